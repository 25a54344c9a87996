# Buffers added until the placed cells are one above the ceiling
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set handle [open signoff/kootenay_srs.limits.toml]
regexp -line {^cells = (\d+)} [read $handle] -> ceiling
close $handle
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  incr cells
}
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set core [$block getCoreArea]
for {set k $cells} {$k <= $ceiling} {incr k} {
  set inst [odb::dbInst_create $block $master extra_$k]
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
}
puts "cells $cells, ceiling $ceiling, added [expr {$ceiling + 1 - $cells}]"
write_db $::env(CASE_OUT)
