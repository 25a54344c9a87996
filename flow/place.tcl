# Kootenay-SRS placement

read_db build/flow/scan.odb
source flow/setup.tcl
read_libraries
timing_setup

# Pins, ordered against the chains' trial placement
source flow/pins.tcl

# Tie cells
# Each constant load gets a tie cell of its own beside it, ahead of the
# buffer removal. repair_design leaves constant nets alone, and in the second
# full pass one synthesized tie drove 351 pins across the die with 1.3 ns of
# slew.
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$port
}

# Port buffers
# Synthesis buffers are taken out first, so that timing-driven placement
# sizes and buffers from the start.
remove_buffers
buffer_ports

# Global placement
# CI places by wirelength alone and skips all repair to stay near its time
# budget. None of its checks depends on timing or on the repair buffers, and
# repair_design alone runs single-threaded for about eight minutes.
set timing_driven $::env(PLACE_TIMING_DRIVEN)
if {$timing_driven} {
  global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1
} else {
  global_placement -routability_driven -density 0.60 -pad_left 1 -pad_right 1
}
estimate_parasitics -placement

# Slew, capacitance and fanout, then setup before the clock tree
if {$timing_driven} {
  repair_design
  repair_timing -setup -repair_tns 100
}

# Detailed placement
set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Supplies of the port and repair buffers
global_connect

write_db build/flow/place.odb

# Reports
source flow/reports.tcl
