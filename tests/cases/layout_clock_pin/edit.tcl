# core_clk moved 10 um east along the south edge
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set box [[$block findBTerm core_clk] getBBox]
set dbu [$block getDbUnitsPerMicron]
place_pin -pin_name core_clk -layer M5 -pin_size {0.024 0.192} -force_to_die_boundary \
  -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu + 10.032}] 0]
write_db $::env(CASE_OUT)
