# Kootenay-SRS global route, and repair on its parasitics

read_db build/flow/cts.odb
source flow/setup.tcl
source flow/corners.tcl
read_corner_libraries
timing_setup
bar_cells_without_layout
built_tree_timing

# Global route
# Lower layers derated most: M2 carries the rails and most pin access, and a
# crowded M2 and M3 is where detailed routing spends its iterations. Set only
# here, so that the placer's own routability estimate does not inflate cells.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
global_route -congestion_report_file build/flow/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
puts "global route, before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Slew and capacitance, then setup and hold at both corners
# Routed wires came out longer than the global route's estimate: the second
# pass left 74 long engine and register-block nets over the 320 ps slew
# limit and lost 5.2 ps of setup against extraction. Repair here keeps
# margins of that size.
repair_design -slew_margin 20 -cap_margin 15
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file build/flow/grt_congestion_design.rpt
estimate_parasitics -global_routing

repair_timing -setup -setup_margin 15 -repair_tns 100
free_delay_cells

# The ring clock's 300 ps of hold uncertainty makes its scan input's path a
# long chain of delay cells, whose routed wires took 21 ps more than
# estimated. That clock alone is repaired with 25 ps more, and its
# uncertainty is then restored.
set_clock_uncertainty -hold 325 [get_clocks ring_clk]
repair_timing -hold -hold_margin 8 -repair_tns 100
set_clock_uncertainty -hold 300 [get_clocks ring_clk]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file build/flow/grt_congestion_timing.rpt

# Antennas
repair_antennas -iterations 3
check_placement -verbose
estimate_parasitics -global_routing
global_connect

write_db build/flow/grt.odb

puts "global route, after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
foreach corner {slow fast} {
  puts "corner $corner"
  report_checks -corner $corner -path_delay max -format summary -group_path_count 5
  report_checks -corner $corner -path_delay min -format summary -group_path_count 5
}
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
source flow/reports.tcl
