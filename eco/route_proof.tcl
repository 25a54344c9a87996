# Route proof on the 1.0 database: nets that the dead-zone ECO rewires lose
# their wires and are routed again, with no other change

set start [clock seconds]
set out $::env(ECO_OUT)
read_db build/flow/eco.odb
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
source eco/route.tcl
set block [ord::get_db_block]
relax_clock_rules $block

# Data nets of the loop's report registers, 14 residual and 6 command flops
set flops {}
foreach pattern {u_estimator/report_residual* u_estimator/report_advance*} {
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} { lappend flops $inst }
  }
}
global_route -start_incremental
set count 0
foreach inst $flops {
  set net [[$inst findITerm D] getNet]
  destroy_wire $net
  incr count
}
puts "route proof: $count flops, their data nets lose their wires"
global_route -end_incremental -congestion_report_file $out/proof_congestion.rpt
set left [route_missing $block $out/proof_drc.rpt 64]
restore_clock_rules $block
write_db $out/proof.odb
puts [format "route proof: %d violations left, %d s" $left [expr {[clock seconds] - $start}]]
