# Supply straps and vias on M9 removed
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} { set via [$sbox getBlockVia] }
        set layer [$via getTopLayer]
      } else {
        set layer [$sbox getTechLayer]
      }
      if {[$layer getName] eq "M9"} { odb::dbSBox_destroy $sbox; incr removed }
    }
  }
}
puts "removed $removed shapes"
write_db $::env(CASE_OUT)
