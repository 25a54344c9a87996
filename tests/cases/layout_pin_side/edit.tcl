# s_axis_tvalid moved to the east edge
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
place_pin -pin_name s_axis_tvalid -layer M4 -pin_size {0.192 0.024} -force_to_die_boundary \
  -location [list [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / 2.0 / $dbu + 0.012}]]
write_db $::env(CASE_OUT)
