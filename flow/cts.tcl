# Kootenay-SRS clock tree, and repair at both corners

read_db build/flow/place.odb
source flow/setup.tcl
source flow/corners.tcl
read_corner_libraries
timing_setup
bar_cells_without_layout
set block [ord::get_db_block]

# SRAM clock pins off the tree
# The tree builder puts macros on a tree of their own, balanced apart from
# the flops. Their clock pins are taken off the clock net here and hung on
# the register tree's nearest leaf net once it is built.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    set net [$iterm getNet]
    lappend macro_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "macro clock pins taken off the tree: [llength $macro_clock_pins]"

# Clock gates
# The wrapper's ICGx1 in RVT takes about 170 ps with its subtree at SS, and
# every gated branch sets the tree's insertion delay. The gates are swapped
# to ICGx4 in SLVT, which has the same pins and function.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICGx1_ASAP7_75t_* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "clock gates swapped to ICGx4_ASAP7_75t_SL: $gates"

# Tree
# Its wires are estimated on M5, where the tree is routed (M4 to M7), not at
# the platform's average clock resistance. BUFx12 in SLVT drives it, which
# takes about a fifth off each stage at SS against LVT. Dummy
# loads are left out: with two corners loaded the builder looks for the SLVT
# CKINVDCx20 and finds no layout for it (CTS-0118).
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_SL -buf_list {BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL} \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# The macros' clock pins on the register tree
# Each pin gets a BUFx12 of its own beside it, fed from the net that feeds
# the nearest leaf buffer of the ungated register tree, so that it sits at
# the flops' depth and its large pin capacitance loads no leaf. With the
# stock tree the macros came 150 ps before the flops, and hung on leaves
# directly they came 60 ps after with 134 ps of slew.
proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The port that a buffer's input comes from through buffers alone; empty
# behind a clock gate or any other cell.
proc ungated_root {inst} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    set ports [$net getBTerms]
    if {[llength $ports]} { return [[lindex $ports 0] getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return "" }
    set inst $driver
  }
}

set leaf_drivers {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set out [$inst findITerm Y]
  if {$out eq "NULL"} continue
  set net [$out getNet]
  set leaf 0
  foreach sink [$net getITerms] {
    set master [[$sink getInst] getMaster]
    if {[string match {DFF*} [$master getName]] || [string match {SDF*} [$master getName]]} { set leaf 1; break }
  }
  if {$leaf && [ungated_root $inst] eq "core_clk"} { lappend leaf_drivers $inst }
}
puts "leaf clock buffers: [llength $leaf_drivers]"

set macro_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set index 0
foreach entry $macro_clock_pins {
  lassign $entry iterm root_name
  if {$root_name ne "core_clk"} { error "macro clock pin on $root_name, not core_clk" }
  lassign [pin_center $iterm] px py
  set best ""
  set best_distance 1e18
  foreach driver $leaf_drivers {
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $px) + abs($dy - $py)}]
    if {$distance < $best_distance} { set best_distance $distance; set best $driver }
  }
  set parent [[$best findITerm A] getNet]

  # The corner RAMs' clock pins load their buffers about four times as much
  # as a bank's and came out 30 to 50 ps late at SS, so they are fed one
  # level higher up.
  if {[[[$iterm getInst] getMaster] getName] eq "fakeram_256x128"} {
    foreach driver [$parent getITerms] {
      if {[$driver isOutputSignal]} { set parent [[[$driver getInst] findITerm A] getNet] }
    }
  }
  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  # beside the pin, outside the macro's halo; legalised below
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set halo [expr {3 * [$block getDbUnitsPerMicron]}]
  if {$px - [$box xMin] < [$box xMax] - $px} {
    set bx [expr {[$box xMin] - $halo - [$macro_buffer getWidth]}]
  } else {
    set bx [expr {[$box xMax] + $halo}]
  }
  $buffer setLocation $bx $py
  $buffer setPlacementStatus PLACED
  puts [format "  %s/%s on %s by %s" [$inst getName] [[$iterm getMTerm] getName] [$parent getName] [$buffer getName]]
  incr index
}

# Legal placement of the tree's buffers
set_placement_padding -global -left 0 -right 0
detailed_placement

write_db build/flow/tree.odb

# Port budgets after the tree, and propagated clocks
built_tree_timing
estimate_parasitics -placement
puts "after the tree, before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1

# Repair: setup first, then hold with the delay cells free, at both corners
repair_design
repair_timing -setup -repair_tns 100
free_delay_cells
repair_timing -hold -hold_margin 8 -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
global_connect

write_db build/flow/cts.odb

puts "after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
foreach corner {slow fast} {
  puts "corner $corner"
  report_checks -corner $corner -path_delay max -format summary -group_path_count 5
  report_checks -corner $corner -path_delay min -format summary -group_path_count 5
}
report_clock_skew -digits 1
source flow/reports.tcl
