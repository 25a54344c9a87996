# Kootenay-SRS clock leaf split, sourced by the timing ECO (flow/eco.tcl) and
# by the grades' global-route stage (grade/flow/grt.tcl). The procedures use
# ::block, which the caller sets.

# Clock leaves over the slew limit
# A leaf is split in two: a second buffer of the leaf buffer's cell, fed from
# the same net, drives the half of the sinks that lies farther from it. Every
# sink keeps its depth, and the rest of the tree is left as built.
proc pin_center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_leaf {net index} {
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend sinks $iterm }
  }
  set buffer [$driver getInst]
  lassign [pin_center $driver] dx dy

  # Halves along the longer side of the sinks' box
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [pin_center $sink] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set ordered {}
  foreach sink $sinks {
    lappend ordered [list [lindex [pin_center $sink] $axis] $sink]
  }
  set ordered [lsort -integer -index 0 $ordered]
  set half [expr {[llength $ordered] / 2}]
  set low [lrange $ordered 0 [expr {$half - 1}]]
  set high [lrange $ordered $half end]
  set middle [lindex $ordered $half 0]
  set moved [expr {[lindex [list $dx $dy] $axis] < $middle ? $high : $low}]

  set master [$buffer getMaster]
  set clone [odb::dbInst_create $::block $master clkbuf_leaf_split_$index]
  set clone_net [odb::dbNet_create $::block clknet_leaf_split_$index]
  $clone_net setSigType CLOCK
  [$clone findITerm A] connect [[$buffer findITerm A] getNet]
  [$clone findITerm Y] connect $clone_net
  set sx 0
  set sy 0
  foreach entry $moved {
    set sink [lindex $entry 1]
    lassign [pin_center $sink] x y
    incr sx $x
    incr sy $y
    $sink disconnect
    $sink connect $clone_net
  }
  set count [llength $moved]
  $clone setLocation [expr {$sx / $count - [$master getWidth] / 2}] [expr {$sy / $count}]
  $clone setPlacementStatus PLACED
  puts "  [$net getName]: [llength $sinks] sinks, $count moved to [$clone getName]"
}

