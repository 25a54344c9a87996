# Kootenay-SRS: scan chains in clock-leaf order
#
# flow/scan.tcl stitches the chains before placement, in strips of a trial
# placement. After the clock tree, the links of a chain run between flops of
# different clock leaves more often than not, and such a link meets the
# skew between the two leaves with no logic in between: in the 1229 grade's
# build of b002f1c, 2,740 of 6,718 links between two leaves got a hold cell,
# and 7 of 3,840 links within a leaf did. These procedures restitch each
# core_clk chain so that a link runs, where it can, between flops of one
# leaf or from a later to an earlier clock arrival. A chain keeps its flops,
# its first flop and its last flop (which flow/scan.tcl chose as one that the
# reset sets); the flops between are taken by nearest neighbours, preferring
# the same leaf within a reach, then a flop whose clock arrives no later
# (scan_order::by_leaf). The ring_clk chain is left as it is.

namespace eval scan_order {}

# A chain's flops from scan input to scan output, traced back from the
# output through buffers. Stops with an error on anything else.
proc scan_order::trace {block index} {
  set out [$block findBTerm "scan_out\[$index\]"]
  if {$out eq "NULL"} { utl::error FLW 300 "no port scan_out\[$index\]" }
  set net [$out getNet]
  set flops {}
  for {set step 0} {$step < 100000} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_in\[$index\]"} { return $flops }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { utl::error FLW 301 "chain $index: net [$net getName] has no driver" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$driver getMTerm] getName] eq "QN"} {
      set flops [linsert $flops 0 $inst]
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      utl::error FLW 302 "chain $index reaches $master [$inst getName] on net [$net getName]"
    }
    if {$net eq "NULL"} { utl::error FLW 303 "chain $index is open at [$inst getName]" }
  }
  utl::error FLW 304 "chain $index does not end"
}

proc scan_order::leaf {flop} {
  return [[[$flop findITerm CLK] getNet] getName]
}

proc scan_order::centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# Links within one leaf, links between leaves whose capturing clock arrives
# later than the launching one, and the links' length from centre to centre
# (um)
proc scan_order::measure {order arrival} {
  set same 0
  set later 0
  set length 0.0
  for {set k 1} {$k < [llength $order]} {incr k} {
    set a [lindex $order [expr {$k - 1}]]
    set b [lindex $order $k]
    if {[leaf $a] eq [leaf $b]} {
      incr same
    } elseif {[dict get $arrival [$b getName]] > [dict get $arrival [$a getName]]} {
      incr later
    }
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    set length [expr {$length + abs($ax - $bx) + abs($ay - $by)}]
  }
  return [list $same $later $length]
}

# The new order of one chain, from its first flop by nearest neighbours:
# the next flop is the nearest one of the same leaf when that is at most
# `reach` um further than the nearest flop of any leaf; otherwise, among the
# flops within `reach` of the nearest, the nearest whose clock arrives no
# later than the present flop's (a link from a later to an earlier clock
# needs no hold delay), or else the nearest. `arrival` maps a flop's name to
# its earliest clock arrival. The last flop stays last.
proc scan_order::by_leaf {order arrival reach} {
  set first [lindex $order 0]
  set last [lindex $order end]
  set pool {}
  foreach flop [lrange $order 1 end-1] {
    lassign [centre $flop] x y
    lappend pool [list $flop $x $y [leaf $flop] [dict get $arrival [$flop getName]]]
  }
  set result [list $first]
  set current $first
  lassign [centre $first] cx cy
  set cleaf [leaf $first]
  set carrival [dict get $arrival [$first getName]]
  while {[llength $pool]} {
    set near 1e18
    set same 1e18
    set k 0
    set distances {}
    foreach entry $pool {
      lassign $entry flop x y name at
      set d [expr {abs($x - $cx) + abs($y - $cy)}]
      lappend distances $d
      if {$d < $near} { set near $d; set near_k $k }
      if {$name eq $cleaf && $d < $same} { set same $d; set same_k $k }
      incr k
    }
    if {$same <= $near + $reach} {
      set pick $same_k
    } else {
      set pick $near_k
      set best 1e18
      set k 0
      foreach entry $pool d $distances {
        if {$d <= $near + $reach && [lindex $entry 4] <= $carrival && $d < $best} {
          set best $d
          set pick $k
        }
        incr k
      }
    }
    lassign [lindex $pool $pick] current cx cy cleaf carrival
    lappend result $current
    set pool [lreplace $pool $pick $pick]
  }
  lappend result $last
  return $result
}

# Earliest clock arrival of every core_clk register, by instance name (ps)
proc scan_order::arrivals {} {
  set arrival {}
  foreach pin [all_registers -clock_pins -edge_triggered -clock core_clk] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    dict set arrival [[$iterm getInst] getName] [get_property $pin arrival_min_rise]
  }
  return $arrival
}

# Restitches chain `index` in `order`. Each flop's SI goes straight to the
# previous flop's QN net; a buffer of an old link that loses its last load is
# removed. Returns the number of SI pins moved and of cells removed.
proc scan_order::stitch {block order} {
  set moved 0
  set released {}
  for {set k 1} {$k < [llength $order]} {incr k} {
    set qn [[lindex $order [expr {$k - 1}]] findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      utl::error FLW 305 "[[$qn getInst] getName] has no QN net"
    }
    set si [[lindex $order $k] findITerm SI]
    set old [$si getNet]
    if {$old ne "NULL" && [$old getId] == [$net getId]} continue
    $si disconnect
    $si connect $net
    incr moved
    if {$old ne "NULL"} { lappend released [$old getName] }
  }
  set removed 0
  while {[llength $released]} {
    set net [$block findNet [lindex $released 0]]
    set released [lrange $released 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loaded 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { set loaded 1 }
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$loaded || $driver eq ""} continue
    if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} continue
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} { lappend released [$input getName] }
  }
  return [list $moved $removed]
}

# Every core_clk chain (all but the ring node's, index 15) in leaf order.
# Needs propagated clocks and parasitics.
proc scan_order::restitch_all {{reach 10.0}} {
  set block [ord::get_db_block]
  set arrival [arrivals]
  set totals {0 0 0 0 0 0.0 0.0 0 0}
  for {set index 0} {$index < 15} {incr index} {
    set order [trace $block $index]
    if {[llength $order] < 3} { utl::error FLW 306 "chain $index has [llength $order] flops" }
    foreach flop $order {
      if {[string match u_ring_node/* [$flop getName]]} {
        utl::error FLW 307 "chain $index holds the ring node's [$flop getName]"
      }
    }
    set new [by_leaf $order $arrival $reach]
    if {[lsort $new] ne [lsort $order]} { utl::error FLW 308 "chain $index: the new order has other flops" }
    lassign [measure $order $arrival] same0 later0 length0
    lassign [measure $new $arrival] same1 later1 length1
    lassign [stitch $block $new] moved removed
    set check [trace $block $index]
    if {$check ne $new} { utl::error FLW 309 "chain $index does not trace in its new order" }
    puts [format "scan chain %2d: %4d flops, links within a leaf %4d -> %4d, to a later leaf %4d -> %4d, length %6.0f -> %6.0f um, SI pins moved %4d, cells removed %d" \
      $index [llength $order] $same0 $same1 $later0 $later1 $length0 $length1 $moved $removed]
    set totals [lmap t $totals v [list [llength $order] $same0 $same1 $later0 $later1 $length0 $length1 $moved $removed] {expr {$t + $v}}]
  }
  lassign $totals flops same0 same1 later0 later1 length0 length1 moved removed
  puts [format "scan chains 0-14: %d flops, links within a leaf %d -> %d, to a later leaf %d -> %d, length %.0f -> %.0f um, SI pins moved %d, cells removed %d" \
    $flops $same0 $same1 $later0 $later1 $length0 $length1 $moved $removed]
}
