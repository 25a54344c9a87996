# Kootenay-SRS 1,228.8 MHz grade: placement
# The shared placement stage, then the grade's own step on its result, before
# the clock tree's hold repair sees it.

source flow_shared/place.tcl

# Crossing loads off the ring node's shared nets
#
# The ring node's held address, write data and header bits reach the register
# block through one or two gates (an inverter after the flop's QN, and for
# ue_write an AND2 behind it), and those gates also feed ring_clk logic. Hold
# repair works on ring_clk paths with the clock's 300 ps of hold uncertainty,
# and puts its delay cells on the flop's net ahead of the gate, so the
# crossing, whose hold is false in both modes, went through five to eight
# HB4 cells: the worst setup paths of release 1.0 (+15.9 ps at 904 ps against
# the crossing's one-period bound). Here the fan-in of each core_clk register
# that a ring_clk register in the ring node reaches is made private: every
# gate in it whose output also drives other loads gets a copy that drives only
# the crossing's side, on the same inputs, back to the ring node's flops. The
# copies hang on the flops' nets beside the loads that need hold delay, and
# the hold repair leaves them alone. They change no function.

proc grade_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Gives the load pin a driver of its own, copying shared gates back to the
# registers; returns the number of copies.
proc grade_make_private {load depth} {
  set net [$load getNet]
  if {$net eq "NULL"} { return 0 }
  set driver [grade_net_driver $net]
  if {$driver eq "NULL"} { return 0 }
  set gate [$driver getInst]
  set master [$gate getMaster]
  # Registers end the fan-in; gates outside the ring node are not copied.
  if {[$master isSequential] || [$master isBlock]} { return 0 }
  if {![string match u_ring_node/* [$gate getName]]} { return 0 }
  if {$depth > 4} {
    utl::error FLW 201 "crossing fan-in deeper than four gates at [[$load getInst] getName]"
  }
  set copies 0
  set signal_loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { incr signal_loads }
  }
  if {$signal_loads > 1} {
    set block [ord::get_db_block]
    set copy [odb::dbInst_create $block $master "[$gate getName]_crossing$::grade_copies"]
    foreach iterm [$gate getITerms] {
      if {[$iterm isOutputSignal] || [$iterm getSigType] ne "SIGNAL"} continue
      if {[$iterm getNet] ne "NULL"} { [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet] }
    }
    set new_net [odb::dbNet_create $block "[$net getName]_crossing$::grade_copies"]
    incr ::grade_copies
    [$copy findITerm [[$driver getMTerm] getName]] connect $new_net
    $load disconnect
    $load connect $new_net
    lassign [$gate getLocation] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    set gate $copy
    incr copies
  }
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getSigType] eq "SIGNAL"} {
      incr copies [grade_make_private $iterm [expr {$depth + 1}]]
    }
  }
  return $copies
}

proc split_crossing_loads {} {
  set ::grade_copies 0
  set endpoints {}
  set ports 0
  foreach path [find_timing_paths -from [get_clocks ring_clk] -to [get_clocks core_clk] \
                  -group_path_count 10000 -endpoint_path_count 1] {
    set start [sta::sta_to_db_pin [get_property $path startpoint]]
    # Only register-to-register crossings out of the ring node: the reset
    # pins are ports, bounded apart.
    if {$start eq "NULL" || ![string match u_ring_node/* [[$start getInst] getName]]} {
      incr ports
      continue
    }
    lappend endpoints [sta::sta_to_db_pin [get_property $path endpoint]]
  }
  set copies 0
  foreach endpoint $endpoints {
    incr copies [grade_make_private $endpoint 0]
  }
  puts "crossing loads: $copies gates copied for [llength $endpoints] crossing registers, $ports crossings from ports left alone"
  return $copies
}

split_crossing_loads

# rpt_ready's port buffer at its pin
# The timing-driven placement put the port buffer of rpt_ready 75 um from its
# pin, beside the FIFO's control logic, so that the port's external driver
# drove that wire: 40 ps at SS before the buffer, on paths with 343 ps from
# the mean clock arrival. The buffer goes beside the pin, on the core's east
# edge, and drives the wire itself; the clock tree's and global route's repair
# then size and buffer that net.
proc grade_port_buffer_to_pin {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { utl::error FLW 221 "no port $port" }
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1} { utl::error FLW 222 "$port: [llength $loads] loads, expected its port buffer alone" }
  set buffer [[lindex $loads 0] getInst]
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  set width [[$buffer getMaster] getWidth]
  set x [expr {min([$core xMax] - $width, max([$core xMin], [$pin xMin] - $width))}]
  set y [expr {min([$core yMax] - [[$buffer getMaster] getHeight], max([$core yMin], ([$pin yMin] + [$pin yMax]) / 2))}]
  lassign [$buffer getLocation] old_x old_y
  $buffer setLocation $x $y
  puts [format "port buffer %s of %s: (%.1f, %.1f) -> (%.1f, %.1f) um" [$buffer getName] $port \
    [expr {$old_x / 1000.0}] [expr {$old_y / 1000.0}] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
grade_port_buffer_to_pin rpt_ready
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
write_db build/flow/place.odb
puts "grade placement, after the crossing split"
report_worst_slack -max -digits 1
report_tns -digits 1
