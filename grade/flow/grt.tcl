# Kootenay-SRS 1,228.8 MHz grade: global route
# The shared stage, then the route gate's figure. The flow times scan_en and
# test_mode from the clock edge, so that their trees get the period, but both
# are held constant in both sign-off modes, and their paths into the ring
# node through the reset synchronizers' test bypass are the flow's alone. The
# gate for a detailed route is setup at SS in functional mode, with both held
# at 0 as sign-off holds them, after the global-route repair.

source flow_shared/grt.tcl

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
