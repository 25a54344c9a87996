# Pins by side, clear of the corner RAMs

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
  return $names
}

# The corner RAMs cover M1 to M4 up to the die's north corners, so the west and
# east pins stay below them and the north pins between them.
set ram_bottom [$die yMax]
set ram_inner_left [$die xMin]
set ram_inner_right [$die xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set box [$inst getBBox]
  set ram_bottom [expr {min($ram_bottom, [$box yMin])}]
  if {[$box xMin] < [$die xMax] / 2} {
    set ram_inner_left [expr {max($ram_inner_left, [$box xMax])}]
  } else {
    set ram_inner_right [expr {min($ram_inner_right, [$box xMin])}]
  }
}
set keep_clear [expr {5 * $dbu}]
set side_top [expr {($ram_bottom - $keep_clear) / double($dbu)}]
set side_bottom [expr {([$die yMin] + $keep_clear) / double($dbu)}]
set north_left [expr {($ram_inner_left + $keep_clear) / double($dbu)}]
set north_right [expr {($ram_inner_right - $keep_clear) / double($dbu)}]

# Clock at the middle of the south edge, on an M5 track
set middle [expr {round(([$die xMin] + [$die xMax]) / 2.0 / $dbu / 0.048) * 0.048 + 0.012}]
place_pin -pin_name core_clk -layer M5 -location [list $middle 0] -pin_size {0.024 0.192} \
  -force_to_die_boundary

# Element stream west, report stream east, ring north, test and reset south
set_io_pin_constraint -pin_names [port_names s_axis_*] -region left:$side_bottom-$side_top
set_io_pin_constraint -pin_names [port_names rpt_*] -region right:$side_bottom-$side_top
set_io_pin_constraint -pin_names [port_names ring_*] -region top:$north_left-$north_right
set_io_pin_constraint -pin_names [port_names {core_rst_n scan_* test_mode}] -region bottom:*

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks \
  -corner_avoidance 5
