# Kootenay-SRS 1,228.8 MHz grade: placement
# The shared placement stage, then the grade's own step on its result, before
# the clock tree's hold repair sees it.

source flow_shared/place.tcl

# Crossing loads off the ring node's shared nets
#
# The ring node's held address and write data reach the register block
# through one gate each (an inverter after the flop's QN), and that gate also
# feeds ring_clk logic. Hold repair works on ring_clk paths with the clock's
# 300 ps of hold uncertainty, and puts its delay cells on the flop's net ahead
# of the gate, so the crossing, whose hold is false in both modes, went through
# six to eight HB4 cells: the worst setup paths of release 1.0 (+15.9 ps at
# 904 ps against the crossing's one-period bound). Here each gate between a
# ring_clk register and a core_clk register that also drives other loads gets
# a copy of itself that drives only the core_clk register, so that the copy
# hangs on the flop's net beside the loads that need hold delay, and the hold
# repair leaves it alone. The copies change no function.
#

proc split_crossing_loads {} {
  set block [ord::get_db_block]
  set paths [find_timing_paths -from [get_clocks ring_clk] -to [get_clocks core_clk] \
    -group_path_count 10000 -endpoint_path_count 1]
  set split 0
  set direct 0
  set other 0
  foreach path $paths {
    set start [get_property $path startpoint]
    set start_iterm [sta::sta_to_db_pin $start]
    # Only register-to-register crossings out of the ring node: the reset
    # pins are ports, bounded apart.
    if {$start_iterm eq "NULL" || ![string match u_ring_node/* [[$start_iterm getInst] getName]]} {
      incr other
      continue
    }
    set outputs {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} { lappend outputs [sta::sta_to_db_pin $pin] }
    }
    set end_iterm [sta::sta_to_db_pin [get_property $path endpoint]]
    # outputs: the flop's Q or QN, then one output per gate on the path
    set gates [lrange $outputs 1 end]
    if {[llength $gates] == 0} {
      incr direct
      continue
    }
    if {[llength $gates] != 1} {
      utl::error FLW 201 "crossing [[$start_iterm getInst] getName] -> [[$end_iterm getInst] getName] has [llength $gates] gates; only one is split"
    }
    set gate_out [lindex $gates 0]
    set gate [$gate_out getInst]
    set net [$gate_out getNet]
    if {[llength [$net getITerms]] <= 2} {
      incr direct
      continue
    }
    # Copy of the gate beside it, on the same inputs
    set name "[$gate getName]_crossing"
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach iterm [$gate getITerms] {
      if {[$iterm isOutputSignal] || [$iterm getSigType] ne "SIGNAL"} continue
      set input_net [$iterm getNet]
      if {$input_net ne "NULL"} { [$copy findITerm [[$iterm getMTerm] getName]] connect $input_net }
    }
    set new_net [odb::dbNet_create $block "[$net getName]_crossing"]
    [$copy findITerm [[$gate_out getMTerm] getName]] connect $new_net
    $end_iterm disconnect
    $end_iterm connect $new_net
    lassign [$gate getLocation] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr split
  }
  puts "crossing loads: $split gates copied, $direct crossings with no shared gate, $other from ports"
  return $split
}

split_crossing_loads
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
write_db build/flow/place.odb
puts "grade placement, after the crossing split"
report_worst_slack -max -digits 1
report_tns -digits 1
