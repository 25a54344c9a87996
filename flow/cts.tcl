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

# Large clock gates cloned by location
# A gate with more than 256 registers gets one copy of itself for every 256,
# on the same CLK, ENA and SE nets. Its registers are split by k-means on
# their places, and each copy goes to the centre of its own group, so that
# no gated branch spans the die behind one gate.
proc split_by_location {points count} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]} {
    set axis 1
  } else {
    set axis 2
  }
  set sorted [lsort -real -index $axis $points]
  set centres {}
  for {set k 0} {$k < $count} {incr k} {
    set point [lindex $sorted [expr {int(($k + 0.5) * [llength $sorted] / $count)}]]
    lappend centres [lrange $point 1 2]
  }
  for {set round 0} {$round < 30} {incr round} {
    set groups [lrepeat $count {}]
    foreach point $points {
      lassign $point iterm x y
      set best 0
      set best_distance 1e18
      for {set k 0} {$k < $count} {incr k} {
        lassign [lindex $centres $k] cx cy
        set distance [expr {($x - $cx) ** 2 + ($y - $cy) ** 2}]
        if {$distance < $best_distance} { set best_distance $distance; set best $k }
      }
      lset groups $best [linsert [lindex $groups $best] end $point]
    }
    set centres {}
    foreach group $groups {
      set sx 0.0
      set sy 0.0
      foreach point $group { set sx [expr {$sx + [lindex $point 1]}]; set sy [expr {$sy + [lindex $point 2]}] }
      set n [expr {max(1, [llength $group])}]
      lappend centres [list [expr {$sx / $n}] [expr {$sy / $n}]]
    }
  }
  return [list $groups $centres]
}

proc place_at {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

set cluster_size 256
set clones 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ICGx4_ASAP7_75t_SL"} continue
  set gated [[$inst findITerm GCLK] getNet]
  set points {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $iterm $x $y]
  }
  set count [expr {([llength $points] + $cluster_size - 1) / $cluster_size}]
  if {$count < 2} continue
  lassign [split_by_location $points $count] groups centres
  set gate_name [$inst getName]
  set net_name [$gated getName]
  puts [format "  %s: %d registers in %d groups of %s" $gate_name [llength $points] $count [join [lmap group $groups {llength $group}] /]]
  for {set k 0} {$k < $count} {incr k} {
    if {$k == 0} {
      set gate $inst
    } else {
      set gate [odb::dbInst_create $block $gate_master ${gate_name}_clone$k]
      foreach pin {CLK ENA SE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block ${net_name}_clone$k]
      $net setSigType [$gated getSigType]
      [$gate findITerm GCLK] connect $net
      foreach point [lindex $groups $k] {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr clones
    }
    place_at $gate {*}[lindex $centres $k]
  }
}
puts "clock gate clones: $clones"

set_placement_padding -global -left 0 -right 0
detailed_placement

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

# M5 supply straps, for the macros' clock buffers below
set strap_x {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
    lappend strap_x [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set strap_x [lsort -integer -unique $strap_x]

set macro_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set feed_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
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
  # level higher up, through two BUFx4f of their own ahead of the pin's
  # buffer. Without them the UE RAM's pin came 6 ps before the earliest flop
  # and 84 ps before the latest at SS in the fourth pass (254.1 ps), which
  # set the tree's skew. On placement estimates each BUFx4f adds about 13 ps
  # at SS, which puts both RAMs near the flops' mean.
  set feeds {}
  if {[[[$iterm getInst] getMaster] getName] eq "fakeram_256x128"} {
    foreach driver [$parent getITerms] {
      if {[$driver isOutputSignal]} { set parent [[[$driver getInst] findITerm A] getNet] }
    }
    foreach stage {0 1} {
      set feed [odb::dbInst_create $block $feed_buffer clkbuf_macro_feed_${index}_$stage]
      set feed_net [odb::dbNet_create $block clknet_macro_feed_${index}_$stage]
      $feed_net setSigType CLOCK
      [$feed findITerm A] connect $parent
      [$feed findITerm Y] connect $feed_net
      set parent $feed_net
      lappend feeds $feed
    }
  }
  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  # Beside the pin, outside the macro's halo, and centred on the nearest M5
  # strap within 6 um. These buffers switch the banks' clock pins at the
  # full rate and drew the deepest IR drop of the second pass from a row's
  # end 9 um away from a strap. Legalised below.
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {3 * $dbu}]
  set width [$macro_buffer getWidth]
  if {$px - [$box xMin] < [$box xMax] - $px} {
    set bx [expr {[$box xMin] - $halo - $width}]
    set side -1
  } else {
    set bx [expr {[$box xMax] + $halo}]
    set side 1
  }
  set centre [expr {$bx + $width / 2}]
  set nearest [expr {6 * $dbu + 1}]
  foreach x $strap_x {
    set offset [expr {($x - $centre) * $side}]
    if {$offset >= 0 && $offset < $nearest} {
      set nearest $offset
      set bx [expr {$x - $width / 2}]
    }
  }
  $buffer setLocation $bx $py
  $buffer setPlacementStatus PLACED
  set fx [expr {$bx + $side * $width}]
  foreach feed [lreverse $feeds] {
    $feed setLocation $fx $py
    $feed setPlacementStatus PLACED
    set fx [expr {$fx + $side * [$feed_buffer getWidth]}]
  }
  puts [format "  %s/%s on %s by %s" [$inst getName] [[$iterm getMTerm] getName] [$parent getName] [$buffer getName]]
  incr index
}

# Root buffer at the pin
# The port's own driver would otherwise carry the wire up to the tree's root
# in the middle of the die, which cost 50 ps and a 105 ps slew at SS. A
# BUFx24 at the pin drives that wire instead.
set port_net [[$block findBTerm core_clk] getNet]
set root_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL] clkbuf_root_core_clk]
set root_net [odb::dbNet_create $block clknet_root_core_clk]
$root_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $root_net
}
[$root_buffer findITerm A] connect $port_net
[$root_buffer findITerm Y] connect $root_net
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
place_at $root_buffer [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {[[$block getCoreArea] yMin] + [[$root_buffer getMaster] getHeight] / 2}]

# Balancing delay off the latest branches
# The builder pads a branch with delay buffers (delaybuf_*) until it meets
# the latest one it estimates, and at SS it overshoots: four of them in a
# row put the ungated registers 40 ps behind the latest gated register. So,
# while the latest sink's path has a delay buffer, the one nearest the root
# is taken out and its loads go to its driver, if no sink below it then
# comes more than 15 ps before the tree's earliest sink and the merged net
# stays under 60 fF. Over 30 fF its driver becomes a BUFx24.
proc clock_sinks {root} {
  set sinks {}
  set nets [list $root]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set cell [get_cells -of_objects $pin]
        set ref [get_property $cell ref_name]
        if {[regexp {^(DFF|SDF|fake)} $ref]} {
          lappend sinks $pin
        } elseif {[regexp {^(BUF|ICG)} $ref] && [get_property $pin lib_pin_name] in {A CLK}} {
          foreach out [get_pins -of_objects $cell -filter "direction==output"] {
            set out_net [get_nets -quiet -of_objects $out]
            if {$out_net ne ""} { lappend next $out_net }
          }
        }
      }
    }
    set nets $next
  }
  return $sinks
}

proc clock_pins {root} {
  set pins {}
  set nets [list $root]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
        lappend pins $pin
        set cell [get_cells -of_objects $pin]
        if {[regexp {^(BUF|ICG)} [get_property $cell ref_name]] && [get_property $pin lib_pin_name] in {A CLK}} {
          foreach out [get_pins -of_objects $cell -filter "direction==output"] {
            set out_net [get_nets -quiet -of_objects $out]
            if {$out_net ne ""} { lappend next $out_net }
          }
        }
      }
    }
    set nets $next
  }
  return $pins
}

proc arrival_extremes {pins} {
  set late -1e9
  set early 1e9
  set latest ""
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival > $late} { set late $arrival; set latest $pin }
    if {$arrival < $early} { set early $arrival }
  }
  return [list $early $late $latest]
}

# Estimated load of a net once a buffer between it and its child net is
# gone: the loads of both, on a wire of 1.2 times their bounding box on M5.
proc merged_load {buffer} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs {}
  set ys {}
  set loads 0
  foreach net [list [[$buffer findITerm A] getNet] [[$buffer findITerm Y] getNet]] {
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $buffer} continue
      if {![$iterm isOutputSignal]} { incr loads }
      lassign [$iterm getAvgXY] ok x y
      lappend xs $x
      lappend ys $y
    }
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  return [expr {1.2 * $span * 0.1716 + $loads}]
}

proc removable_delay_buffer {sink floor} {
  set pin $sink
  set found ""
  while {1} {
    set net [get_nets -quiet -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$driver eq ""} break
    set cell [get_cells -of_objects $driver]
    set input [get_pins -of_objects $cell -filter "direction==input"]
    if {[llength $input] != 1} { set pin [get_pins -of_objects $cell -filter "lib_pin_name==CLK"]; continue }
    if {[string match *delaybuf_* [get_full_name $cell]]} {
      set delay [expr {[get_property $driver arrival_max_rise] - [get_property $input arrival_max_rise]}]
      set below [lindex [arrival_extremes [clock_sinks [get_nets -of_objects $driver]]] 0]
      if {[merged_load [sta::sta_to_db_inst $cell]] <= 60 && $below - $delay >= $floor - 15} { set found $cell }
    }
    set pin $input
  }
  return $found
}

# Clock slew
# A clock net whose loads see more than 45 ps at SS gets a driver one size
# up. Where the wire itself still makes more than 50 ps, the driver gets a
# BUFx12 on the same input net, which takes the half of the loads that lies
# further away, so that no level is added. Each of the two then moves half
# way from the driver's place towards the centre of its own loads. The
# delay buffers are taken out (below) between the first sizing and the
# split.
set stronger {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
proc slow_clock_drivers {limit} {
  set drivers [dict create]
  foreach pin [clock_pins [get_nets core_clk]] {
    if {[get_property $pin slew_max] <= $limit} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {$driver ne ""} { dict set drivers [get_full_name $driver] [get_cells -of_objects $driver] }
  }
  return [dict values $drivers]
}

proc size_up_clock_drivers {limit} {
  set sized 0
  foreach cell [slow_clock_drivers $limit] {
    set master [get_property $cell ref_name]
    if {[dict exists $::stronger $master]} {
      replace_cell $cell [dict get $::stronger $master]
      incr sized
    }
  }
  estimate_parasitics -placement
  return $sized
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set sized [size_up_clock_drivers 45]

set sinks [clock_sinks [get_nets core_clk]]
lassign [arrival_extremes $sinks] floor late latest
puts [format "clock sinks %d, arrival at SS %.1f to %.1f ps" [llength $sinks] $floor $late]
set removed 0
set upsized 0
set early $floor
while {1} {
  set buffer [removable_delay_buffer $latest $floor]
  if {$buffer eq ""} break
  if {[merged_load [sta::sta_to_db_inst $buffer]] > 30} {
    set input [get_pins -of_objects $buffer -filter "direction==input"]
    set parent [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $input] -filter "direction==output"]]
    if {[string match BUF* [get_property $parent ref_name]]} {
      replace_cell $parent BUFx24_ASAP7_75t_SL
      estimate_parasitics -placement
      incr upsized
    }
  }
  remove_buffers $buffer
  incr removed
  estimate_parasitics -placement
  lassign [arrival_extremes $sinks] early late latest
}
puts [format "delay buffers taken out: %d (%d drivers to BUFx24), arrival at SS %.1f to %.1f ps, latest %s" $removed $upsized $early $late [get_full_name $latest]]

# Leaves (nets that drive only flops) whose loads span more than 60 um, as
# half the perimeter of their box, are split as well. On the fourth pass the
# user table's gated leaves drove 12 to 16 flops over 65 to 80 um. Their
# estimated slew (40 to 45 ps at SS) held on most of them once routed, but
# three were routed round and read 68 to 104 ps at SS after extraction,
# against 34 to 44 ps estimated.
proc wide_clock_drivers {span} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set nets [dict create]
  foreach pin [clock_pins [get_nets core_clk]] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} { dict set nets [get_full_name $net] $net }
  }
  set drivers {}
  foreach net [dict values $nets] {
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} continue
    set cell [get_cells -of_objects $driver]
    if {![string match BUF* [get_property $cell ref_name]]} continue
    set xs {}
    set ys {}
    set leaf 1
    foreach iterm [[sta::sta_to_db_net $net] getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {![regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} { set leaf 0; break }
      lassign [$iterm getAvgXY] ok x y
      lappend xs $x
      lappend ys $y
    }
    if {!$leaf || [llength $xs] < 2} continue
    set hpwl [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$hpwl > $span} { lappend drivers $cell }
  }
  return $drivers
}

set split 0
set wide [wide_clock_drivers 60]
set to_split [dict create]
foreach cell [concat [slow_clock_drivers 50] $wide] { dict set to_split [get_full_name $cell] $cell }
puts "clock leaves over 60 um wide: [llength $wide]"
foreach cell [dict values $to_split] {
  if {![string match BUF* [get_property $cell ref_name]]} continue
  set driver [sta::sta_to_db_inst $cell]
  set net [[$driver findITerm Y] getNet]
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] ok x y
    lappend points [list $iterm $x $y]
  }
  if {[llength $points] < 2} continue
  lassign [split_by_location $points 2] groups centres
  lassign [$driver getLocation] dx dy
  set far 1
  if {hypot([lindex $centres 0 0] - $dx, [lindex $centres 0 1] - $dy) > hypot([lindex $centres 1 0] - $dx, [lindex $centres 1 1] - $dy)} { set far 0 }
  set copy [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL] [$driver getName]_split]
  set copy_net [odb::dbNet_create $block [$net getName]_split]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  foreach point [lindex $groups $far] {
    [lindex $point 0] disconnect
    [lindex $point 0] connect $copy_net
  }
  lassign [lindex $centres $far] fx fy
  lassign [lindex $centres [expr {1 - $far}]] nx ny
  place_at $copy [expr {($dx + $fx) / 2}] [expr {($dy + $fy) / 2}]
  place_at $driver [expr {($dx + $nx) / 2}] [expr {($dy + $ny) / 2}]
  incr split
}
estimate_parasitics -placement
incr sized [size_up_clock_drivers 45]
puts "clock drivers sized up: $sized, cloned for slew: $split"
lassign [arrival_extremes $sinks] early late latest
puts [format "arrival at SS %.1f to %.1f ps, latest %s" $early $late [get_full_name $latest]]

# Legal placement of the tree's buffers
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
