# Core cut to its lower 55%
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set core [$block getCoreArea]
set smaller [odb::Rect]
$smaller init [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + round(0.55 * [$core dy])}]
$block setCoreArea $smaller
write_db $::env(CASE_OUT)
