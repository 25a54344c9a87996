# Routing layers reaching M9, which the floorplan check must refuse
set_routing_layers -signal M2-M9 -clock M4-M9
