# Placement figures: slack, area, cell counts and threshold voltages

set block [ord::get_db_block]

# Timing at the slow corner
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format summary
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Area and utilization
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
set cell_area 0.0
set macro_area 0.0
set counts {}
set units {}
set thresholds {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  switch -regexp -- $name {
    {^(SDF|DFF)} { set type flop }
    {^ICG} { set type "clock gate" }
    {^(BUF|HB)} { set type buffer }
    {^INV} { set type inverter }
    {^TAPCELL} { set type tap }
    {^TIE} { set type tie }
    default { set type logic }
  }
  dict incr counts $type
  set unit top
  regexp {^([^/]+)/} [string map {\\ {}} [$inst getName]] -> unit
  dict incr units $unit
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} { dict incr thresholds $vt }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
puts [format "core area %.1f um2, standard cells %.1f um2, macros %.1f um2" $core_area $cell_area $macro_area]
puts [format "utilization %.1f%% (cells and macros over the core)" [expr {100 * ($cell_area + $macro_area) / $core_area}]]

puts "cells by type ($cells)"
foreach {type count} [lsort -integer -decreasing -stride 2 -index 1 $counts] {
  puts [format "  %-12s %6d" $type $count]
}
puts "cells by unit"
foreach {unit count} [lsort -integer -decreasing -stride 2 -index 1 $units] {
  puts [format "  %-24s %6d" $unit $count]
}
puts "cells by threshold voltage"
dict for {vt count} $thresholds {
  puts [format "  %-4s %6d  %5.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
}
