# Kootenay-SRS grades: global route
# The shared stage, the split of clock leaves over the slew limit, then the
# route gate's figure. The flow times scan_en and test_mode from the clock
# edge, so that their trees get the period, but both are held constant in
# both sign-off modes, and their paths into the ring node through the reset
# synchronizers' test bypass are the flow's alone. The gate for a detailed
# route is setup at SS in functional mode, with both held at 0 as sign-off
# holds them, after the global-route repair.

source flow_shared/grt.tcl

# Clock leaves over the slew limit, split before the detailed route
# The specification's clock slew limit is 60 ps at TT. In the 1106 grade's
# first build of the mended RTL, one user-table clock leaf whose sinks lay far
# apart routed to 63.95 ps at TT. The timing ECO splits such a leaf, but its
# detailed route then reroutes the whole die. Here a leaf is split on
# global-route parasitics when one of its register clock pins is over 50 ps
# at the slow corner, whose slews are the larger: the ECO's own limit is 60
# ps there, and 10 ps are left for the routed wires. Only a leaf driven by a
# buffer or an inverter is split; a clock gate's output is reported.
set ::block [ord::get_db_block]
source flow/clock_split.tcl
set grt_clock_slew_limit 50.0
set leaves {}
set gated {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= $grt_clock_slew_limit} continue
  set net [[sta::sta_to_db_pin $pin] getNet]
  set driver_master ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver_master [[$iterm getInst] getMaster] }
  }
  if {$driver_master ne "" && [$driver_master findMTerm A] ne "NULL" && [$driver_master findMTerm Y] ne "NULL"} {
    dict set leaves [$net getId] $net
  } else {
    dict set gated [$net getName] 1
  }
}
puts "clock leaves with a register clock pin over $grt_clock_slew_limit ps: [dict size $leaves] split, [dict size $gated] not split ([join [dict keys $gated] { }])"
if {[dict size $leaves]} {
  global_route -start_incremental
  set index 0
  dict for {id net} $leaves {
    split_leaf $net g$index
    incr index
  }
  detailed_placement
  global_connect
  global_route -end_incremental -congestion_report_file build/flow/grt_congestion_split.rpt
  estimate_parasitics -global_routing

  # No timing repair follows: on the 1229 grade's clock-tree database,
  # repair_timing after the split stopped with EST-0104 (inconsistent
  # parasitics state). The sinks' clocks move by a few ps, and the timing
  # ECO after the detailed route judges and repairs what that changes.
  check_placement -verbose
  write_db build/flow/grt.odb

  set over 0
  set worst 0.0
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} { set worst $slew }
    if {$slew > $grt_clock_slew_limit} { incr over }
  }
  puts [format "after the split: %d register clock pins over %.0f ps, worst %.1f ps" $over $grt_clock_slew_limit $worst]
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}

set_case_analysis 0 [get_ports {scan_en test_mode}]
puts "route gate: functional mode, scan_en and test_mode at 0, global-route parasitics"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
foreach corner {slow fast} {
  puts "route gate, corner $corner"
  report_checks -corner $corner -path_delay max -format end -group_path_count 10 -endpoint_path_count 1
  report_checks -corner $corner -path_delay min -format end -group_path_count 5 -endpoint_path_count 1
}
