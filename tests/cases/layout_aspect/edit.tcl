# Die grown 10% to the north
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set die [$block getDieArea]
set taller [odb::Rect]
$taller init [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + round(0.1 * [$die dy])}]
$block setDieArea $taller
write_db $::env(CASE_OUT)
