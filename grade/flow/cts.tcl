# Kootenay-SRS grades: clock tree
# The shared stage (tree, repair at both corners), then the grade's own steps:
# the report FIFO's clock gates, which global-route repair then times, and,
# where the grade asks for it, the scan chains in clock-leaf order.

# GRADE_FIFO_TRIAL=1 runs the grade's step alone on the shared stage's
# database of an earlier run and writes no database.
set fifo_trial [expr {[info exists ::env(GRADE_FIFO_TRIAL)] && $::env(GRADE_FIFO_TRIAL)}]
if {$fifo_trial} {
  read_db build/flow/cts_shared.odb
  source flow/setup.tcl
  source flow/corners.tcl
  read_corner_libraries
  timing_setup
  bar_cells_without_layout
  built_tree_timing
} else {
  source flow_shared/cts.tcl
  # the shared stage's database, kept for a trial of the grade's step
  file copy -force build/flow/cts.odb build/flow/cts_shared.odb
}

# Later clock for the report FIFO's entries 1 to 7, within the limits
# At 813 ps the report stream's rpt_ready input limits the grade: its input
# budget leaves 813 - 470 = 343 ps from the mean clock arrival. Entries 1 to
# 7 launch only into the next entry and take the estimator's writes, which
# had 185 ps to spare; entry 0 drives rpt_data and keeps its clock. A later
# clock for entries 1 to 7 gives rpt_ready's paths into them that time, but
# their registers are port registers, so it is bounded by two limits: each
# port register's clock within 5% of the period of the mean arrival of all
# core_clk registers at every corner (the clocks check of sign-off, midway
# between early and late arrival), and a skew of at most 80 ps at every
# corner (our layout check: latest minus earliest late arrival of the
# sinks). A fixed 65 ps in the third attempt broke both (52.9 ps from the
# mean, skew 88.7 ps at SS). Here each entry's clock gate gets clock buffers
# in front of its CLK pin, one a round, while its registers stay inside both
# limits less a margin for the route; a buffer that crosses a bound is taken
# out again.
set fifo_spread_limit [expr {0.05 * [get_property [get_clocks core_clk] period]}]
set fifo_spread_margin 6.0
set fifo_skew_limit 80.0
set fifo_skew_margin 6.0
set fifo_skew_buffer BUFx4_ASAP7_75t_SL
proc fifo_gate_clock_pin {k} {
  set pins [get_pins -hierarchical "u_estimator/u_fifo/gen_entry?$k?.u_gate/u_cell/CLK"]
  if {[llength $pins] != 1} { utl::error FLW 211 "report FIFO entry $k: [llength $pins] clock gate CLK pins" }
  return [lindex $pins 0]
}
# The registers' names hold escaped brackets, which a pin pattern misses.
proc fifo_entry_clock_pins {k} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells -hierarchical "u_estimator/u_fifo/gen_entry?$k?.value*"]] {
    if {[get_property $pin lib_pin_name] eq "CLK"} { lappend pins $pin }
  }
  if {[llength $pins] != 64} { utl::error FLW 212 "report FIFO entry $k: [llength $pins] register clock pins, not 64" }
  return $pins
}

# Entry k's registers: the largest distance of a midway arrival from the mean
# over the corners, and the latest late arrival (ps)
proc fifo_entry_state {k means} {
  set spread 0.0
  set late -1e9
  foreach pin [fifo_entry_clock_pins $k] {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising core_clk]} { utl::error FLW 214 "[get_full_name $pin] has no core_clk arrival" }
    dict for {corner time} [dict get $rising core_clk] {
      set spread [expr {max($spread, abs([sta::time_sta_ui [expr {$time - [dict get $means $corner]}]]))}]
    }
    set late [expr {max($late, [get_property $pin arrival_max_rise])}]
  }
  return [list $spread $late]
}

proc fifo_means {} {
  lassign [::clock_arrival::measure core_clk] name pins means
  if {![dict size $means]} { utl::error FLW 213 "core_clk has no propagated arrival" }
  return $means
}

set block [ord::get_db_block]
set master [[ord::get_db] findMaster $fifo_skew_buffer]
estimate_parasitics -placement
set earliest 1e9
foreach pin [all_registers -clock_pins -edge_triggered -clock core_clk] {
  set earliest [expr {min($earliest, [get_property $pin arrival_max_rise])}]
}
set means [fifo_means]
set late_bound [expr {$earliest + $fifo_skew_limit - $fifo_skew_margin}]
set spread_bound [expr {$fifo_spread_limit - $fifo_spread_margin}]
puts [format "report FIFO bounds: midway arrival within %.1f ps of the mean (%s), late arrival at most %.1f ps (earliest sink %.1f ps)" \
  $spread_bound [join [lmap {c t} $means {format "%s %.1f" $c [sta::time_sta_ui $t]}] ", "] $late_bound $earliest]
set start {}
for {set k 1} {$k <= 7} {incr k} { dict set start $k [fifo_entry_state $k $means] }
set open [dict keys $start]
set added 0
set buffers {}
for {set round 1} {$round <= 4 && [llength $open]} {incr round} {
  set trial {}
  foreach k $open {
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
    dict set trial $k [list $buffer $new_net $net]
  }
  estimate_parasitics -placement
  set means [fifo_means]
  set undone 0
  dict for {k parts} $trial {
    lassign [fifo_entry_state $k $means] spread late
    if {$spread <= $spread_bound && $late <= $late_bound} {
      incr added
      dict incr buffers $k
      continue
    }
    # over a bound: take the buffer out and close the entry
    lassign $parts buffer new_net net
    set iterm [sta::sta_to_db_pin [fifo_gate_clock_pin $k]]
    $iterm disconnect
    $iterm connect $net
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $new_net
    set open [lsearch -all -inline -not -exact $open $k]
    puts [format "report FIFO entry %d: buffer %d taken out (%.1f ps from the mean, late %.1f ps)" $k $round $spread $late]
    incr undone
  }
  if {$undone} {
    estimate_parasitics -placement
    set means [fifo_means]
  }
}
dict for {k before} $start {
  lassign $before spread0 late0
  lassign [fifo_entry_state $k $means] spread late
  set count [expr {[dict exists $buffers $k] ? [dict get $buffers $k] : 0}]
  puts [format "report FIFO entry %d: %d buffers; registers' late arrival at SS %.1f -> %.1f ps, distance from the mean %.1f -> %.1f ps" \
    $k $count $late0 $late $spread0 $spread]
}
puts "report FIFO clock buffers added: $added"
if {$fifo_trial} {
  report_worst_slack -max -digits 1
  exit
}

# Scan chains in clock-leaf order, where the grade asks for it
# (GRADE_SCAN_ORDER=1 from the Makefile, the 1229 grade). The core_clk chains
# are restitched on the repaired tree (grade/scan_order.tcl), so that a link
# runs within a clock leaf or from a later to an earlier arrival where it
# can; the delay cells of an old link go with it once they lose their last
# load, and hold repair then serves the new links. On the 1229 grade's tree
# before repair, the order took the repair's hold cells from 4,771 to 3,367
# (runs/release_1_3.rst).
if {[info exists ::env(GRADE_SCAN_ORDER)] && $::env(GRADE_SCAN_ORDER) eq "1"} {
  source grade/scan_order.tcl
  proc hold_cell_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[regexp {^hold\d+$} [lindex [split [$inst getName] /] end]]} { incr count }
    }
    return $count
  }
  set hold_before [hold_cell_count]
  estimate_parasitics -placement
  scan_order::restitch_all 10.0
  set hold_restitched [hold_cell_count]
  estimate_parasitics -placement
  repair_timing -hold -hold_margin 8 -repair_tns 100
  puts "scan order: hold cells $hold_before before, $hold_restitched after the restitch, [hold_cell_count] after hold repair"
}
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
write_db build/flow/cts.odb
puts "grade clock tree, after the FIFO's clock buffers"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
