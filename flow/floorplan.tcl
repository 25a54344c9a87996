# Kootenay-SRS floorplan

set platform $::env(FLOW_HOME)/platforms/asap7

# Netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_128x64.lef
source flow/setup.tcl
read_libraries
read_verilog build/flow/1_synth.v
link_design kootenay_srs

# Outline
# From the frozen netlist: 12,525 um2 of standard cells after scan, about
# 142 um2 of taps and 5,056 um2 of macros make 17,723 um2, which fills 46% of
# 38,529 um2. A die of 1.5:1 with a 2.16 um margin then has a core 159.5 um
# high. The core height is a whole number of 2.16 um steps (eight rows, 45 M4
# tracks), so that a RAM flush with the north edge has its pins on track, and
# 74 steps give a core of 241.92 x 159.84 um in a die of 246.24 x 164.16 um.
set margin 2.16
set core_height [expr {74 * 2.16}]
set core_width [expr {4480 * 0.054}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set core_left $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]

# Macros by master and instance name. Yosys may escape or separate the
# hierarchy differently, so names are compared with the separators removed.
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    regsub -all {[\\/.]} [$inst getName] " " plain
    if {[regexp $pattern $plain]} { lappend found $inst }
  }
  if {[llength $found] != 1} {
    utl::error FLW 1 "$master matching '$pattern': [llength $found] instances"
  }
  return [lindex $found 0]
}

proc on_grid {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# Sequence RAM, north-west corner, mirrored so that its pins face east
set seq_ram [find_macro fakeram_256x128 {u_seq_ram\W+u_macro$}]
place_macro -macro_name [$seq_ram getName] -orientation MY \
  -location [list $core_left [expr {$core_top - 84.0}]]

# UE RAM, north-east corner, pins facing west
set ue_ram [find_macro fakeram_256x128 {u_ue_ram\W+u_macro$}]
place_macro -macro_name [$ue_ram getName] -orientation R0 \
  -location [list [expr {$core_right - 16.72}] [expr {$core_top - 84.0}]]

# Bank cluster in the middle, two banks a column. Columns 1 and 2 face
# channel A (banks 0 to 3), columns 3 and 4 channel B (banks 4 to 7), and
# columns 2 and 3 stand back to back.
set bank_width 8.36
set bank_height 33.6
set channel 20.0
set cluster_width [expr {4 * $bank_width + 2 * $channel}]
set cluster_x [on_grid [expr {($core_left + $core_right - $cluster_width) / 2}] 0.054]
set cluster_y [on_grid [expr {$margin + ($core_height - 2 * $bank_height) / 2}] 0.048]
set column_x [list $cluster_x]
lappend column_x [on_grid [expr {$cluster_x + $bank_width + $channel}] 0.054]
lappend column_x [expr {[lindex $column_x 1] + ceil($bank_width / 0.054) * 0.054}]
lappend column_x [on_grid [expr {[lindex $column_x 2] + $bank_width + $channel}] 0.054]
set column_orient {MY R0 MY R0}
for {set k 0} {$k < 8} {incr k} {
  set bank [find_macro fakeregfile_128x64 "u_banks\\W+gen_bank\\D*$k\\D+u_bank\\W+u_macro$"]
  set column [expr {$k / 2}]
  set y [expr {$cluster_y + ($k % 2) * $bank_height}]
  place_macro -macro_name [$bank getName] -orientation [lindex $column_orient $column] \
    -location [list [lindex $column_x $column] $y]
}

# Rows, halos and taps
# Rows are cut 2.16 um around every macro, which keeps cells out of the halo
# and leaves room for the pin escapes.
set halo 2.16
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# Pins
source flow/pins.tcl

write_db build/flow/floorplan.odb
