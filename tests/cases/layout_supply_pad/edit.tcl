# A VDD strap on the Pad layer, above M9
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set net [$block findNet VDD]
set swire [odb::dbSWire_create $net ROUTED]
odb::dbSBox_create $swire [[[ord::get_db] getTech] findLayer Pad] 20000 80000 60000 82000 STRIPE
write_db $::env(CASE_OUT)
