# Kootenay-SRS 1,228.8 MHz grade: clock tree
# The shared stage (tree, repair at both corners), then the grade's own step
# on the report FIFO's clock gates, which global-route repair then times.

source flow_shared/cts.tcl

# Later clock for the report FIFO's entries 1 to 7
# At 813 ps the report stream's rpt_ready input limits the grade: after
# global-route repair its paths to the FIFO's entry clock gates (ENA) and
# entry registers missed by 24 ps at SS (the flow's figure; -47 ps on the
# same database with functional constraints alone), since the input budget
# leaves 813 - 470 = 343 ps from the mean clock arrival, and the FIFO's clock
# gates sat 131 ps ahead of that mean, its registers 67 ps ahead. Entries 1
# to 7 launch only into the next entry and take the estimator's writes, which
# had 185 ps to spare; entry 0 drives rpt_data and keeps its clock. Each of
# the seven clock gates gets clock buffers in front of its CLK pin, one a
# round, until its arrival at SS is 50 ps later than the tree left it. With
# 40 ps the second attempt ended global-route repair at -1.3 ps on entry 1's
# clock gate.
set fifo_skew_target 50.0
set fifo_skew_buffer BUFx4_ASAP7_75t_SL
proc fifo_gate_clock_pin {k} {
  set pins [get_pins -hierarchical "u_estimator/u_fifo/gen_entry?$k?.u_gate/u_cell/CLK"]
  if {[llength $pins] != 1} { utl::error FLW 211 "report FIFO entry $k: [llength $pins] clock gate CLK pins" }
  return [lindex $pins 0]
}
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $fifo_skew_buffer]
estimate_parasitics -placement
set start {}
for {set k 1} {$k <= 7} {incr k} {
  dict set start $k [get_property [fifo_gate_clock_pin $k] arrival_max_rise]
}
set added 0
for {set round 1} {$round <= 4} {incr round} {
  set short {}
  dict for {k before} $start {
    set pin [fifo_gate_clock_pin $k]
    if {[get_property $pin arrival_max_rise] - $before < $fifo_skew_target} { lappend short $k }
  }
  if {![llength $short]} break
  foreach k $short {
    set iterm [sta::sta_to_db_pin [fifo_gate_clock_pin $k]]
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $block $master "fifo_skew_${k}_$round"]
    set new_net [odb::dbNet_create $block "fifo_skew_clock_${k}_$round"]
    $new_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    $iterm disconnect
    $iterm connect $new_net
    [$buffer findITerm Y] connect $new_net
    lassign [[$iterm getInst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr added
  }
  estimate_parasitics -placement
}
dict for {k before} $start {
  puts [format "report FIFO entry %d clock gate: arrival at SS %.1f -> %.1f ps" $k $before [get_property [fifo_gate_clock_pin $k] arrival_max_rise]]
}
puts "report FIFO clock buffers added: $added"
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
write_db build/flow/cts.odb
puts "grade clock tree, after the FIFO's clock buffers"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
