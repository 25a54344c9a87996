# Kootenay-SRS power grid

read_db build/flow/floorplan.odb

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# M8 and M9 carry only power and meet the bumps, so the block's supply pins
# are on M9. M7 straps are there only to join M6 to M8.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 straps at the M7 to M9 pitch. Each M5 strap takes a V2-V3-V4 stack at
# every row rail it crosses, and those stacks fence the M3 and M4 tracks.
# The rails between two stacks drop about 0.5 mV at the cluster's 3.3 W/mm2
# (I*R*L^2/8 over 10.8 um of M1 and M2), and each stack about 0.6 mV, so the
# straps' pitch is not what holds the IR-drop limit.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3

# Bank cluster band
# The cluster's channels carry the macros' clock buffers and the crossbars,
# the densest load of the die, and their rows end at the banks' halos, up to
# 9 um from the nearest stack at the 10.8 um pitch. A second set of M5 straps
# half a pitch over, across the cluster and its channels only, halves that.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cluster_left 1e9
set cluster_right -1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  set box [$inst getBBox]
  set cluster_left [expr {min($cluster_left, [$box xMin] / double($dbu))}]
  set cluster_right [expr {max($cluster_right, [$box xMax] / double($dbu))}]
}
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set band_first [expr {0.3 + 5.4 + 10.8 * floor(($cluster_left - $core_left - 5.7) / 10.8)}]
set band_straps [expr {int(ceil(($cluster_right - $core_left - $band_first) / 10.8)) + 1}]
puts [format "cluster band: %d M5 straps from %.2f um" $band_straps [expr {$core_left + $band_first}]]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset $band_first \
  -number_of_straps $band_straps
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.352 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen packs the V6 and V8 arrays closer than the layout rules allow
# (45 nm between V6 cuts), so their pitch is given.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM grids
# The macros' supply pins are M4 rails across their whole width. A bank is
# 8.36 um wide, narrower than the core's M5 pitch, so each macro has M5
# straps of its own, joined to the core grid's M6.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram_256x128} -halo {2.16 2.16 2.16 2.16}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Bank grids
# pdngen leaves out a macro grid's straps where they enter another macro's
# halo. Under one grid for all banks, banks 2 to 5, which abut side by side,
# lost one strap in three, and every stacked pair lost its straps' ends at the
# seam. So each bank has a grid of its own, with no halo on a side that
# touches another bank. The bank's M5 to M6 vias then still carry most of
# its drop, and a strap of 0.216 um takes four bar cuts there, where one of
# 0.12 um takes two. On the fourth pass's final database the two changes took
# the worst drop from 3.26% to 2.47% on VDD and from 3.47% to 2.57% on VSS (run
# record "IR drop at the bank macros").
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} { lappend banks $inst }
}
set touch [expr {0.1 * $dbu}]
set index 0
foreach bank $banks {
  set box [$bank getBBox]
  set halo {2.16 2.16 2.16 2.16}
  foreach other $banks {
    if {$other eq $bank} continue
    set near [$other getBBox]
    set beside [expr {min([$box yMax], [$near yMax]) > max([$box yMin], [$near yMin])}]
    set stacked [expr {min([$box xMax], [$near xMax]) > max([$box xMin], [$near xMin])}]
    if {$beside && abs([$near xMax] - [$box xMin]) < $touch} { lset halo 0 0 }
    if {$stacked && abs([$near yMax] - [$box yMin]) < $touch} { lset halo 1 0 }
    if {$beside && abs([$near xMin] - [$box xMax]) < $touch} { lset halo 2 0 }
    if {$stacked && abs([$near yMin] - [$box yMax]) < $touch} { lset halo 3 0 }
  }

  # -instances takes glob patterns, so the brackets and backslashes of the
  # bank's name are escaped.
  set pattern [string map {\\ \\\\ [ \\[ ] \\]} [$bank getName]]
  set grid bank[incr index]
  define_pdn_grid -name $grid -voltage_domains CORE -macro -instances [list $pattern] -halo $halo
  add_pdn_stripe -grid $grid -layer M5 -width 0.216 -spacing 0.072 -pitch 2.7 -offset 1.0
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
}

pdngen

write_db build/flow/pdn.odb
