# Signal routing removed, supply straps kept
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire]; incr removed }
}
puts "removed $removed wires"
write_db $::env(CASE_OUT)
