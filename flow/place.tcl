# Kootenay-SRS placement

read_db build/flow/scan.odb
source flow/setup.tcl
read_libraries
timing_setup

# Pins, ordered against the chains' trial placement
source flow/pins.tcl

# Port buffers
# Synthesis buffers are taken out first, so that timing-driven placement
# sizes and buffers from the start.
remove_buffers
buffer_ports

# Global placement
# CI places by wirelength alone and skips setup repair to stay near its time
# budget; none of its checks depends on timing.
set timing_driven $::env(PLACE_TIMING_DRIVEN)
if {$timing_driven} {
  global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1
} else {
  global_placement -routability_driven -density 0.60 -pad_left 1 -pad_right 1
}
estimate_parasitics -placement

# Slew, capacitance and fanout
repair_design

# Setup repair before the clock tree
if {$timing_driven} {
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
