# Kootenay-SRS: trial of the scan chains in clock-leaf order (grade/scan_order.tcl)
#
# Runs in a grade's work folder (build/gNAME/work) on the clock tree stage's
# database before repair (build/flow/tree.odb), restitches the core_clk
# chains unless SCAN_ORDER=0, and then runs the clock tree stage's repair as
# flow/cts.tcl does, to count the hold cells that it adds. Writes no
# database; its figures are for the run records.
#
#   cd build/g1229/work && SCAN_ORDER=1 openroad -threads 4 -no_init -exit ../../../grade/scan_order_trial.tcl

set restitch [expr {![info exists ::env(SCAN_ORDER)] || $::env(SCAN_ORDER)}]
read_db build/flow/tree.odb
source flow/setup.tcl
source flow/corners.tcl
read_corner_libraries
timing_setup
bar_cells_without_layout
source grade/scan_order.tcl

proc count_cells {} {
  set cells 0
  set hold 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[regexp {^hold\d+$} [lindex [split [$inst getName] /] end]]} { incr hold }
  }
  return [list $cells $hold]
}

built_tree_timing
estimate_parasitics -placement
set reach [expr {[info exists ::env(SCAN_REACH)] ? $::env(SCAN_REACH) : 10.0}]
if {$restitch} {
  scan_order::restitch_all $reach
  estimate_parasitics -placement
} else {
  puts "scan chains left in their order"
}
lassign [count_cells] cells0 hold0
puts "before repair: cells $cells0 (without taps and macros)"
report_worst_slack -min -digits 1
repair_design
repair_timing -setup -repair_tns 100
free_delay_cells
repair_timing -hold -hold_margin 8 -repair_tns 100
lassign [count_cells] cells1 hold1
puts "after repair: cells $cells1, added [expr {$cells1 - $cells0}], hold cells [expr {$hold1 - $hold0}]"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Hold endpoints that the repair left below zero, by capturing clock
set left {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                    -slack_max 0 -sort_by_slack] {
  set clock [get_name [get_property $path_end endpoint_clock]]
  set slack [get_property $path_end slack]
  if {![dict exists $left $clock]} { dict set left $clock [list 0 0.0 0.0] }
  lassign [dict get $left $clock] count worst total
  dict set left $clock [list [incr count] [expr {min($worst, $slack)}] [expr {$total + $slack}]]
}
if {![dict size $left]} { puts "hold endpoints below zero after repair: none" }
dict for {clock figures} $left {
  lassign $figures count worst total
  puts [format "hold endpoints below zero after repair, %s: %d, worst %.1f ps, total %.1f ps" $clock $count $worst $total]
}
