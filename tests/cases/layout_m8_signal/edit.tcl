# A 20 um M8 wire added to a signal net
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set target ""
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] >= 2} { set target $net; break }
}
set spare [odb::dbNet_create $block m8_spare]
set wire [odb::dbWire_create $spare]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M8] ROUTED
$encoder addPoint 50000 80000
$encoder addPoint 70000 80000
$encoder end
if {[$target getWire] eq "NULL"} { odb::dbWire_create $target }
[$target getWire] append $wire
odb::dbNet_destroy $spare
puts "M8 wire on [$target getName]"
write_db $::env(CASE_OUT)
