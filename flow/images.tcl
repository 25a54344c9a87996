# Layout and congestion pictures of the placed design, for runs/

read_db build/flow/place.odb
source flow/setup.tcl
read_libraries
timing_setup

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# Layout: macros, pins and the cells of the main units in colour
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Layers/*" visible true
set colours {u_engine 0 u_window 1 u_regs 2 u_ingest 3 u_estimator 4 u_banks 5 u_ue_port 6 u_ring_node 7}
foreach inst [$block getInsts] {
  if {[regexp {^([^/]+)/} [$inst getName] -> unit] && [dict exists $colours $unit]} {
    gui::highlight_inst [$inst getName] [dict get $colours $unit]
  }
}
save_image -resolution 0.35 -area $area runs/place_layout.png
gui::clear_highlights -1

# Congestion from a trial global route, which is not kept
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -congestion_report_file build/flow/place_congestion.rpt
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
save_image -resolution 0.35 -area $area runs/place_congestion.png
exit
