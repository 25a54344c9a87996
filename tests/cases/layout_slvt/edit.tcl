# Cells swapped to their SLVT twins until SLVT is 30% of them
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set cells {}
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  lappend cells $inst
  if {[string match *_SL [$master getName]]} { incr slvt }
}
set goal [expr {int(0.30 * [llength $cells]) + 1}]
foreach inst $cells {
  if {$slvt >= $goal} break
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [[$inst getMaster] getName] -> stem]} continue
  set twin [$db findMaster ${stem}SL]
  if {$twin eq "NULL"} continue
  if {[$inst swapMaster $twin]} { incr slvt }
}
puts "SLVT $slvt of [llength $cells]"
write_db $::env(CASE_OUT)
