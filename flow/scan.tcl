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
# both ends are near the scan ports on the south edge. The ring domain gets
# its share of the 16 chains, at least one.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set total [llength $flops]
set ring_chains [expr {max(1, round(16.0 * [llength [dict get $domains ring_clk]] / $total))}]
set chain_counts [dict create core_clk [expr {16 - $ring_chains}] ring_clk $ring_chains]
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

# A chain never ends on a synchronizer's first stage, whose output would then
# reach a port.
proc first_stage {flop} {
  return [regexp {(^|/)stage1[^/]*$} [$flop getName]]
}

# Stitching
# SDFH has only QN, so the data inverts at every link.
set chains [lsort -integer -index 0 $chains]
set released {}
set index 0
foreach chain $chains {
  set order [lindex $chain 2]
  if {[first_stage [lindex $order end]]} {
    set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
  }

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
  utl::info FLW 13 "chain $index: [lindex $chain 1], [llength $order] flops"
  incr index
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
