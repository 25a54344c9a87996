# Kootenay-SRS scan insertion: 16 chains, stitched by location

read_db build/flow/pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]

# Scan flops
# Every DFFHQNxN becomes the SDFHxN of the same threshold voltage. The stock
# scan_replace fails on this kit, and swapMaster refuses a master with more
# pins, so each flop is rebuilt under its own name.
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    if {[regexp {^(DFF|DHL|DLL|SDF)} $master]} {
      utl::warn FLW 10 "[$inst getName] ($master) has no scan equivalent and stays off the chains"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
  }
  lappend flops $flop
}
utl::info FLW 11 "[llength $flops] flops replaced by scan flops"

# Scan enable
set scan_enable [[$block findBTerm scan_en] getNet]
foreach flop $flops {
  [$flop findITerm SE] connect $scan_enable
}

# Clock domains
# A flop's clock is traced back through buffers, inverters and clock gates to
# its port.
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs $iterm }
    }
    set clock [$driver findITerm CLK]
    if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
      set net [$clock getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set domains {}
foreach flop $flops {
  set port [clock_port [[$flop findITerm CLK] getNet]]
  if {$port ni {core_clk ring_clk}} {
    utl::error FLW 12 "[$flop getName] is clocked from '$port', not a clock port"
  }
  dict lappend domains $port $flop
}

# Locations
# A quick wirelength-driven placement gives every flop a location to order the
# chains by; placement proper starts afresh from the stitched netlist.
global_placement -density 0.6 -skip_io

# Chains by domain
# Chains go up one half of a vertical strip and back down the other, so that
# both ends are near the scan ports on the south edge. The ring node's flops
# form one chain of their own at index 15, which the SDCs time on ring_clk.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set ring_chain 15
set chain_counts [dict create core_clk 15 ring_clk 1]
set core_length [expr {int(ceil([llength [dict get $domains core_clk]] / 15.0))}]
if {[llength [dict get $domains ring_clk]] > $core_length} {
  utl::warn FLW 15 "ring chain of [llength [dict get $domains ring_clk]] flops is longer than the core chains ($core_length)"
}
set chains {}
dict for {domain members} $domains {
  set placed {}
  foreach flop $members { lappend placed [list $flop {*}[centre $flop]] }
  set placed [lsort -integer -index 1 $placed]
  set count [dict get $chain_counts $domain]
  set size [expr {int(ceil([llength $placed] / double($count)))}]
  for {set k 0} {$k < $count} {incr k} {
    set strip [lrange $placed [expr {$k * $size}] [expr {($k + 1) * $size - 1}]]
    set half [expr {[llength $strip] / 2}]
    set up [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
    set order {}
    foreach entry [concat $up $down] { lappend order [lindex $entry 0] }
    lappend chains [list [lindex $strip 0 1] $domain $order]
  }
}

# Chain ends
# A chain ends on a flop that the reset sets, so that its scan output is known
# in mission mode, and never on a synchronizer's first stage, whose output
# would then reach a port. A reset flop is one that synthesis names for an
# active-low synchronous reset and whose data input is at most three gates
# from a synchronized reset.
proc first_stage {flop} {
  return [regexp {(^|/)stage1[^/]*$} [$flop getName]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# The synchronized resets leave the test-mode bypass, the one gate with a
# reset pin at its input, and may be buffered or inverted on their way.
set reset_nets {}
foreach port {core_rst_n ring_rst_n} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} continue
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend reset_nets [$out getNet] }
    }
  }
}
set reset_names {}
while {[llength $reset_nets]} {
  set net [lindex $reset_nets 0]
  set reset_nets [lrange $reset_nets 1 end]
  if {[dict exists $reset_names [$net getName]]} continue
  dict set reset_names [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend reset_nets [$out getNet] }
    }
  }
}
if {![dict size $reset_names]} {
  utl::error FLW 16 "no synchronized reset found"
}

proc near_reset {net depth} {
  if {[dict exists $::reset_names [$net getName]]} { return 1 }
  if {$depth == 0} { return 0 }
  set gate [driver $net]
  if {$gate eq "" || [[$gate getMaster] isSequential]} { return 0 }
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [near_reset [$iterm getNet] [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}

proc reset_flop {flop} {
  if {![regexp {\$_SDFF(C?E)?_PN[01]\w*_$} [$flop getName]]} { return 0 }
  return [near_reset [[$flop findITerm D] getNet] 3]
}

# Stitching order
# The reset flop nearest the end of a chain is moved to its end. A chain
# without one borrows the nearest from another chain of its clock.
set core_chains {}
set ring_chains {}
foreach chain [lsort -integer -index 0 $chains] {
  if {[lindex $chain 1] eq "ring_clk"} { lappend ring_chains $chain } else { lappend core_chains $chain }
}
set chains [concat $core_chains $ring_chains]
for {set index 0} {$index < 16} {incr index} {
  if {($index == $ring_chain) != ([lindex $chains $index 1] eq "ring_clk")} {
    utl::error FLW 18 "chain $index is on [lindex $chains $index 1], and only chain $ring_chain may be on ring_clk"
  }
}

proc ends_well {flop} {
  return [expr {[reset_flop $flop] && ![first_stage $flop]}]
}

set orders {}
set open {}
for {set index 0} {$index < 16} {incr index} {
  set order [lindex $chains $index 2]
  set end ""
  for {set k [expr {[llength $order] - 1}]} {$k >= 0} {incr k -1} {
    if {[ends_well [lindex $order $k]]} {
      set end $k
      break
    }
  }
  if {$end eq ""} {
    lappend open $index
  } else {
    set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]
  }
  lappend orders $order
}

foreach index $open {
  lassign [centre [lindex $orders $index end]] x y
  set best ""
  for {set other 0} {$other < 16} {incr other} {
    if {$other == $index || [lindex $chains $other 1] ne [lindex $chains $index 1]} continue
    set candidates [lindex $orders $other]
    for {set k 0} {$k < [llength $candidates] - 1} {incr k} {
      set flop [lindex $candidates $k]
      if {![ends_well $flop]} continue
      lassign [centre $flop] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $other $k $flop] }
    }
  }
  if {$best eq ""} {
    utl::error FLW 17 "no flop that the reset sets can end chain $index ([lindex $chains $index 1])"
  }
  lassign $best distance other k flop
  lset orders $other [lreplace [lindex $orders $other] $k $k]
  lset orders $index [concat [lindex $orders $index] [list $flop]]
  utl::info FLW 19 "chain $index borrows [$flop getName] from chain $other as its end"
}

# Stitching
# SDFH has only QN, so the data inverts at every link.
set released {}
for {set index 0} {$index < 16} {incr index} {
  set order [lindex $orders $index]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  [[lindex $order 0] findITerm SI] connect [$scan_in getNet]
  for {set k 1} {$k < [llength $order]} {incr k} {
    set previous [[lindex $order [expr {$k - 1}]] findITerm QN]
    if {[$previous getNet] eq "NULL"} {
      $previous connect [odb::dbNet_create $block "[[$previous getInst] getName]_scan"]
    }
    [[lindex $order $k] findITerm SI] connect [$previous getNet]
  }

  set last [[lindex $order end] findITerm QN]
  if {[$last getNet] eq "NULL"} {
    $last connect [odb::dbNet_create $block "[[$last getInst] getName]_scan"]
  }
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  lappend released [[$scan_out getNet] getName]
  $scan_out connect [$last getNet]
  utl::info FLW 13 "chain $index: [lindex $chains $index 1], [llength $order] flops, ending on [[lindex $order end] getName]"
}

# Tie-offs
# The scan outputs were tied low until now. Their buffers and ties lose their
# last load and are removed.
proc loaded {net} {
  if {[llength [$net getBTerms]] > 0} { return 1 }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return 1 }
  }
  return 0
}

set removed 0
while {[llength $released]} {
  set net [$block findNet [lindex $released 0]]
  set released [lrange $released 1 end]
  if {$net eq "NULL" || [loaded $net]} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  odb::dbNet_destroy $net
  if {$driver eq ""} continue
  set inputs {}
  set busy 0
  foreach iterm [$driver getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL"} continue
    if {[$iterm isOutputSignal] && [loaded $other]} { set busy 1 }
    if {[$iterm isInputSignal]} { lappend inputs [$other getName] }
  }
  if {$busy} continue
  odb::dbInst_destroy $driver
  incr removed
  lappend released {*}$inputs
}
utl::info FLW 14 "$removed unloaded cells removed"

write_db build/flow/scan.odb
