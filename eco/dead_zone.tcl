# Release 1.1 timing-advance dead zone, as a functional ECO on the 1.0 database
#
# The start is the 1.0 database after its timing ECO and before fill. Every
# object is found by a query on that database, and each query checks the
# structure that it relies on, so a different base stops the script. New
# cells are placed in free sites beside their loads with every 1.0 cell
# locked, the nets whose pins changed lose their wires, and the change is
# routed incrementally.

set start [clock seconds]
set out $::env(ECO_OUT)
read_db build/flow/eco.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source eco/route.tcl

# Routing as in the 1.0 flow
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
relax_clock_rules $block
global_route -start_incremental

# Queries
# Bus bits keep their escaped brackets in the database's names.
proc bit_name {base bit} { return "$base\\\[$bit\\\]" }

proc one_inst {prefix} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string first $prefix [$inst getName]] == 0} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "[llength $found] instances start with $prefix" }
  return [lindex $found 0]
}

# A flop of a register bit, named as synthesis names it (bit, then $ and the cell kind)
proc flop_of {base bit} { return [one_inst "[bit_name $base $bit]\$"] }

proc master_of {inst} { return [[$inst getMaster] getName] }

proc expect_master {inst pattern} {
  if {![string match $pattern [master_of $inst]]} {
    error "[$inst getName] is a [master_of $inst], not $pattern"
  }
}

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "[$inst getName]/$pin is not connected" }
  return [$iterm getNet]
}

proc driving_cell {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc driver_of {net} {
  set inst [driving_cell $net]
  if {$inst eq ""} { error "net [$net getName] has no driving cell" }
  return $inst
}

# A net's source through buffers and hold delay cells
proc unbuffered {net} {
  while {[set inst [driving_cell $net]] ne "" && [regexp {^(BUF|HB)} [master_of $inst]]} {
    set net [net_of $inst A]
  }
  return $net
}

# Input pins on a net and on the buffers that it drives
proc loads_through_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [master_of $inst]]} {
      lappend loads {*}[loads_through_buffers [net_of $inst Y]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# The flop whose scan input follows a flop's output
proc scan_successor {flop} {
  set found {}
  foreach iterm [loads_through_buffers [net_of $flop QN]] {
    if {[[$iterm getMTerm] getName] eq "SI"} { lappend found $iterm }
  }
  if {[llength $found] != 1} { error "[$flop getName] feeds [llength $found] scan inputs" }
  return [lindex $found 0]
}

# Combinational cells within a few levels of a flop's data pin
proc data_cone {flop depth} {
  set cone {}
  set front [list [net_of $flop D]]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach net $front {
      set inst [driving_cell $net]
      if {$inst eq "" || [regexp {^(SDF|fake)} [master_of $inst]] || [dict exists $cone [$inst getName]]} continue
      dict set cone [$inst getName] $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend next [$iterm getNet] }
      }
    }
    set front $next
  }
  return [dict values $cone]
}

# Connectivity before the change, kept by name
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}
set connected {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { dict set connected [$net getName] [net_pins $net] }
}
set cells_before [llength [$block getInsts]]

# New cells and nets
set added {}
proc add_cell {master name} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} { error "no master $master" }
  if {[$::block findInst $name] ne "NULL"} { error "instance $name exists already" }
  set inst [odb::dbInst_create $::block $cell $name]
  lappend ::added $inst
  return $inst
}

proc add_net {name} {
  if {[$::block findNet $name] ne "NULL"} { error "net $name exists already" }
  return [odb::dbNet_create $::block $name]
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}

# A gate on new nets: gate MASTER NAME OUTPUT_NET {PIN NET ...}. Verilog keeps
# nets and instances in one name space, so an output named as its gate gets
# a suffix.
proc gate {master name output inputs} {
  if {$output eq $name} { set output ${name}_y }
  set inst [add_cell $master $name]
  dict for {pin net} $inputs { connect $inst $pin $net }
  set net [add_net $output]
  connect $inst Y $net
  return $net
}

# CONTROL bits 7:6
# The new flops copy bit 4, which also resets to 0: the same clock leaf and
# scan enable, and the same keep-or-write gate on the same write strobe and
# reset. Write data bits 6 and 7 are the register block's own nets to the
# sequence RAM, which carry write_data_q there.
set control4 [flop_of u_regs/control 4]
set control4_data [driver_of [net_of $control4 D]]
expect_master $control4_data OA211*
set control_keep [net_of $control4_data A2]
set control_reset [net_of $control4_data C]
expect_master [driver_of [net_of $control4_data B]] NAND2*

set control_qn {}
foreach bit {6 7} {
  set write_data [$block findNet [bit_name seq_ram_write_data [expr {64 + $bit}]]]
  if {$write_data eq "NULL"} { error "no net [bit_name seq_ram_write_data [expr {64 + $bit}]]" }
  set source [driver_of [unbuffered $write_data]]
  expect_master $source INV*
  if {[string first "[bit_name u_regs/write_data_q $bit]\$" [[driver_of [unbuffered [net_of $source A]]] getName]] != 0} {
    error "seq_ram_write_data\[[expr {64 + $bit}]\] does not come from write_data_q\[$bit\]"
  }
  set flop [add_cell SDFHx1_ASAP7_75t_L "[bit_name u_regs/control $bit]\$_SDFFE_PN0P_"]
  connect $flop CLK [net_of $control4 CLK]
  connect $flop SE [net_of $control4 SE]
  set qn [add_net [bit_name u_regs/control_n $bit]]
  connect $flop QN $qn
  dict set control_qn $bit $qn
  set keep [gate NAND2x1_ASAP7_75t_R u_regs/eco_control_keep_$bit u_regs/eco_control_keep_$bit [list A $qn B $control_keep]]
  set next [gate OA211x2_ASAP7_75t_R u_regs/eco_control_next_$bit u_regs/eco_control_next_$bit \
              [list A1 $write_data A2 $control_keep B $keep C $control_reset]]
  connect $flop D $next
}

# Scan: bits 6 and 7 follow bit 4 in its chain
set successor [scan_successor $control4]
connect [flop_of u_regs/control 6] SI [net_of $control4 QN]
connect [flop_of u_regs/control 7] SI [dict get $control_qn 6]
connect [$successor getInst] SI [dict get $control_qn 7]
puts "scan: u_regs/control\[6\] and \[7\] after [$control4 getName], before [[$successor getInst] getName]"

# Read-back of bits 7:6
# Bit 4's read value enters an OA222 term (address nibble is 1, bit 4 set),
# whose product goes through an AO21 with the select of the register values.
# Bits 6 and 7 get the same term, ANDed into the gate that meets the same
# select in their own data cone.
set read4 ""
foreach iterm [loads_through_buffers [net_of $control4 QN]] {
  if {[string match OA222* [master_of [$iterm getInst]]]} { set read4 $iterm }
}
if {$read4 eq ""} { error "no OA222 reads [$control4 getName]" }
set read4_pin [[$read4 getMTerm] getName]
set partner [dict get {A1 A2 A2 A1 B1 B2 B2 B1 C1 C2 C2 C1} $read4_pin]
set nibble_not_one [net_of [$read4 getInst] $partner]
set select_join ""
foreach iterm [[net_of [$read4 getInst] Y] getITerms] {
  if {[string match AO21* [master_of [$iterm getInst]]]} { set select_join [$iterm getInst] }
}
if {$select_join eq ""} { error "bit 4's read term meets no AO21" }
set register_select_n [unbuffered [net_of $select_join B]]

foreach bit {6 7} {
  set response [flop_of u_regs/response_data $bit]
  set joins {}
  foreach inst [data_cone $response 6] {
    if {[regexp {^(BUF|HB)} [master_of $inst]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [unbuffered [$iterm getNet]] eq $register_select_n} {
        lappend joins [list $inst [[$iterm getMTerm] getName]]
      }
    }
  }
  if {[llength $joins] != 1} { error "response_data\[$bit\]: [llength $joins] gates meet the register select: [lmap j $joins {list [[lindex $j 0] getName] [master_of [lindex $j 0]] [lindex $j 1]}]" }
  lassign [lindex $joins 0] join select_pin
  switch -glob "[master_of $join] $select_pin" {
    "OA21* A1" { set value_pin A2 }
    "OA21* A2" { set value_pin A1 }
    "AO21* B" { set value_pin A1 }
    default { error "response_data\[$bit\]: the select meets [master_of $join] pin $select_pin" }
  }
  set value [net_of $join $value_pin]
  set read [gate OA21x2_ASAP7_75t_R u_regs/eco_read_control_$bit u_regs/eco_read_control_$bit \
              [list A1 $nibble_not_one A2 [dict get $control_qn $bit] B $value]]
  connect $join $value_pin $read
  puts "read-back: control\[$bit\] into [$join getName]/$value_pin of response_data\[$bit\]"
}

# Report residual bits 15:14
# Synthesis of 1.0 merged bits 15:13, which were all the rounded step's sign.
# A held residual keeps all 16 bits, so bits 14 and 15 get flops of their
# own beside bit 13, with bit 13's load gate: keep the flop, or take the new
# value in the update state.
set residual13 [flop_of u_estimator/report_residual 13]
set residual13_data [driver_of [net_of $residual13 D]]
expect_master $residual13_data AO21*
set not_update ""
set update_step [net_of $residual13_data B]
foreach pin {A1 A2} {
  set source [driver_of [unbuffered [net_of $residual13_data $pin]]]
  if {[string match INV* [master_of $source]] && [net_of $source A] eq [net_of $residual13 QN]} {
    set residual13_q [net_of $residual13_data $pin]
  } else {
    set not_update [net_of $residual13_data $pin]
  }
}
set update_flop [driver_of [unbuffered $not_update]]
if {![string match u_estimator/state* [$update_flop getName]]} {
  error "the residual's load select comes from [$update_flop getName], not a state flop"
}

# RAM write data of bits 109 to 111, by the UE port's write register that each gate feeds
set port_gates {}
foreach iterm [$residual13_q getITerms] {
  set inst [$iterm getInst]
  if {![string match u_ue_port/* [$inst getName]]} continue
  foreach next [[net_of $inst Y] getITerms] {
    set output [[$next getInst] findITerm Y]
    if {[$next isOutputSignal] || $output eq "NULL" || [$output getNet] eq "NULL"} continue
    foreach load [[$output getNet] getITerms] {
      if {[regexp {ram_write_data\\\[(\d+)\\\]} [[$load getInst] getName] -> index]} {
        dict set port_gates $index [list $inst [[$iterm getMTerm] getName]]
      }
    }
  }
}
if {[lsort [dict keys $port_gates]] ne {109 110 111}} { error "UE port gates of residual bit 13 feed bits [dict keys $port_gates]" }

set residual_data {}
foreach bit {14 15} {
  set flop [add_cell SDFHx1_ASAP7_75t_L "[bit_name u_estimator/report_residual $bit]\$_DFFE_PP_"]
  connect $flop CLK [net_of $residual13 CLK]
  connect $flop SE [net_of $residual13 SE]
  set qn [add_net [bit_name u_estimator/report_residual_n $bit]]
  connect $flop QN $qn
  set q [gate INVx1_ASAP7_75t_R u_estimator/eco_residual_out_$bit [bit_name estimator_ue_write_data [expr {96 + $bit}]] [list A $qn]]
  lassign [dict get $port_gates [expr {96 + $bit}]] port_gate port_pin
  connect $port_gate $port_pin $q
  dict set residual_data $bit [gate AO21x1_ASAP7_75t_R u_estimator/eco_residual_load_$bit u_estimator/eco_residual_load_$bit \
                                 [list A1 $q A2 $not_update B $update_step]]
}

# Scan: bits 14 and 15 follow bit 13 in its chain
set successor [scan_successor $residual13]
connect [flop_of u_estimator/report_residual 14] SI [net_of $residual13 QN]
connect [flop_of u_estimator/report_residual 15] SI [net_of [flop_of u_estimator/report_residual 14] QN]
connect [$successor getInst] SI [net_of [flop_of u_estimator/report_residual 15] QN]
puts "scan: u_estimator/report_residual\[14\] and \[15\] after [$residual13 getName], before [[$successor getInst] getName]"

# Dead-zone compare
# hold = |slope| < d * 8192. With u the slope's bits 14:13, inverted for a
# positive slope, the test is u + d >= 4, and u + d >= 5 for a negative
# slope whose bits 12:0 are zero (an exact multiple of a step). The slope
# flops and the new CONTROL flops give inverted outputs.
set slope_n {}
for {set bit 0} {$bit < 16} {incr bit} {
  dict set slope_n $bit [net_of [flop_of u_estimator/slope_angle $bit] QN]
}
proc slope {bit} { return [dict get $::slope_n $bit] }
set dead_zone_n0 [dict get $control_qn 6]
set dead_zone_n1 [dict get $control_qn 7]

set prefix u_estimator/eco_dead_zone
set u1_n [gate XOR2x1_ASAP7_75t_R ${prefix}_u1 ${prefix}_u1_n [list A [slope 14] B [slope 15]]]
set u0_n [gate XOR2x1_ASAP7_75t_R ${prefix}_u0 ${prefix}_u0_n [list A [slope 13] B [slope 15]]]
set carry0_n [gate OR2x2_ASAP7_75t_R ${prefix}_carry0 ${prefix}_carry0_n [list A $u0_n B $dead_zone_n0]]
set sum2_n [gate MAJx2_ASAP7_75t_R ${prefix}_sum2 ${prefix}_sum2_n [list A $u1_n B $dead_zone_n1 C $carry0_n]]
set sum0 [gate XOR2x1_ASAP7_75t_R ${prefix}_sum0 ${prefix}_sum0 [list A $u0_n B $dead_zone_n0]]
set half1 [gate XOR2x1_ASAP7_75t_R ${prefix}_half1 ${prefix}_half1 [list A $u1_n B $dead_zone_n1]]
set sum1 [gate XNOR2x1_ASAP7_75t_R ${prefix}_sum1 ${prefix}_sum1 [list A $half1 B $carry0_n]]
set low_a [gate AND5x1_ASAP7_75t_R ${prefix}_low_a ${prefix}_low_a [list A [slope 0] B [slope 1] C [slope 2] D [slope 3] E [slope 4]]]
set low_b [gate AND5x1_ASAP7_75t_R ${prefix}_low_b ${prefix}_low_b [list A [slope 5] B [slope 6] C [slope 7] D [slope 8] E [slope 9]]]
set low_zero [gate AND5x1_ASAP7_75t_R ${prefix}_low ${prefix}_low_zero [list A $low_a B $low_b C [slope 10] D [slope 11] E [slope 12]]]
set negative_four [gate NOR3x1_ASAP7_75t_R ${prefix}_four ${prefix}_four [list A [slope 15] B $sum1 C $sum0]]
set hold_n [gate AO21x1_ASAP7_75t_R ${prefix}_hold ${prefix}_hold_n [list A1 $negative_four A2 $low_zero B $sum2_n]]
set hold_update [gate NOR2x2_ASAP7_75t_R ${prefix}_update ${prefix}_update [list A $hold_n B $not_update]]
set hold_update_n [gate OR2x2_ASAP7_75t_R ${prefix}_update_n ${prefix}_update_n [list A $hold_n B $not_update]]

# Hold selects
# A held residual takes the UE word's residual, and a held command is 31.
set selects {}
for {set bit 0} {$bit < 16} {incr bit} {
  set word_n [net_of [flop_of u_estimator/word [expr {96 + $bit}]] QN]
  if {$bit >= 14} {
    set flop [flop_of u_estimator/report_residual $bit]
    set data [dict get $residual_data $bit]
  } else {
    set flop [flop_of u_estimator/report_residual $bit]
    set data [net_of $flop D]
  }
  set take [gate NAND2x1_ASAP7_75t_R ${prefix}_take_$bit ${prefix}_take_$bit [list A $hold_update B $word_n]]
  set next [gate OA21x2_ASAP7_75t_R ${prefix}_residual_$bit ${prefix}_residual_$bit [list A1 $hold_update A2 $data B $take]]
  connect $flop D $next
}
for {set bit 0} {$bit < 6} {incr bit} {
  set flop [flop_of u_estimator/report_advance $bit]
  set data [net_of $flop D]
  if {$bit < 5} {
    set next [gate OR2x2_ASAP7_75t_R ${prefix}_advance_$bit ${prefix}_advance_$bit [list A $hold_update B $data]]
  } else {
    set next [gate AND2x2_ASAP7_75t_R ${prefix}_advance_$bit ${prefix}_advance_$bit [list A $hold_update_n B $data]]
  }
  connect $flop D $next
}

# Placement
# Each new cell starts at the middle of the 1.0 pins on its nets, or of the
# new cells around it, and is legalized with every 1.0 cell locked. The
# dead-zone nets are left out of that middle for the estimator's cells, so
# that the compare stays beside the step logic.
proc pin_center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set new_names {}
foreach inst $added { dict set new_names [$inst getName] 1 }

# The new flops start on their 1.0 neighbours
set located {}
foreach {flop neighbour} [list [flop_of u_regs/control 6] $control4 [flop_of u_regs/control 7] $control4 \
                           [flop_of u_estimator/report_residual 14] $residual13 \
                           [flop_of u_estimator/report_residual 15] $residual13] {
  $flop setLocation {*}[$neighbour getLocation]
  $flop setPlacementStatus PLACED
  dict set located [$flop getName] 1
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $added {
    if {[dict exists $located [$inst getName]]} continue
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[[$iterm getMTerm] getName] in {CLK SE SI}} continue
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      if {[string match u_estimator/* [$inst getName]] && $net in [dict values $control_qn]} continue
      foreach other [$net getITerms] {
        set name [[$other getInst] getName]
        if {$name eq [$inst getName]} continue
        if {[dict exists $new_names $name] && ![dict exists $located $name]} continue
        if {[string match SDF* [master_of [$other getInst]]] && [[$other getMTerm] getName] in {SI SE}} continue
        lassign [pin_center $other] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} continue
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set located [$inst getName] 1
  }
}
foreach inst $added {
  if {![dict exists $located [$inst getName]]} { error "no place found for [$inst getName]" }
}

# Dead-zone nets from the register block: a buffer at the estimator's end
# where the wire would be long
foreach bit {6 7} {
  set net [dict get $control_qn $bit]
  lassign [pin_center [[driver_of $net] findITerm QN]] dx dy
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [pin_center $iterm] x y
    if {abs($x - $dx) + abs($y - $dy) > 40 * $dbu} { lappend far $iterm }
  }
  if {![llength $far]} continue
  set buffer [add_cell BUFx4_ASAP7_75t_R u_estimator/eco_dead_zone_buffer_$bit]
  set buffered [add_net u_estimator/eco_dead_zone_n$bit]
  connect $buffer A $net
  connect $buffer Y $buffered
  set xs {}
  set ys {}
  foreach iterm $far {
    lassign [pin_center $iterm] x y
    lappend xs $x
    lappend ys $y
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$inst findITerm $pin] connect $buffered
  }
  $buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $buffer setPlacementStatus PLACED
  puts [format "control\[%d\]: %d far loads behind a buffer at (%.1f, %.1f)" $bit [llength $far] \
    [expr {[lindex $xs 0] / double($dbu)}] [expr {[lindex $ys 0] / double($dbu)}]]
}

# The hold selects' fanout, in groups of eight by place, each behind a buffer
proc split_fanout {net prefix} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [pin_center $iterm] x y
    lappend loads [list $x $y $iterm]
  }
  set loads [lsort -integer -index 1 [lsort -integer -index 0 $loads]]
  set groups [expr {([llength $loads] + 7) / 8}]
  if {$groups < 2} return
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * 8}] [expr {$group * 8 + 7}]]
    set buffer [add_cell BUFx4_ASAP7_75t_R ${prefix}_buffer_$group]
    set buffered [add_net ${prefix}_$group]
    connect $buffer A $net
    connect $buffer Y $buffered
    set sx 0
    set sy 0
    foreach member $members {
      lassign $member x y iterm
      incr sx $x
      incr sy $y
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      $iterm disconnect
      [$inst findITerm $pin] connect $buffered
    }
    $buffer setLocation [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]
    $buffer setPlacementStatus PLACED
  }
  puts "[$net getName]: [llength $loads] loads behind $groups buffers"
}
split_fanout $hold_update ${prefix}_update

foreach inst $added { dict set new_names [$inst getName] 1 }
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $new_names [$inst getName]]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
global_connect

# Figures of the change
set cells_added [expr {[llength [$block getInsts]] - $cells_before}]
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[dict exists $connected $name] && [dict get $connected $name] eq [net_pins $net]} continue
  if {[dict exists $connected $name]} {
    destroy_wire $net
    incr rerouted
  }
}
set new_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} { incr new_nets }
}
puts "eco: cells added $cells_added, 1.0 nets rewired $rerouted, nets without wires $new_nets"
write_db $out/functional.odb

# Route
global_route -end_incremental -congestion_report_file $out/eco_congestion.rpt
set left [route_missing $block $out/route_drc.rpt 64]
if {$left > 0} { error "the ECO's detailed route left $left violations" }
restore_clock_rules $block
check_antennas -report_file $out/route_antennas.rpt
write_db $out/route.odb
puts [format "eco: routed, %d s" [expr {[clock seconds] - $start}]]
