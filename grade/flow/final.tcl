# Kootenay-SRS 1,228.8 MHz grade: fill, final database, DEF and netlist
#
# The shared final stage (flow/final.tcl) with one step more ahead of the
# fill, written out in full rather than sourced, so that the 1.0 and 1.1
# builds and the grade's earlier stages keep their stamps: a signal net that
# holds a driver and nothing else is taken off the database. The patched
# synthesis leaves one, seq_length[10] from the register block's inverter
# u_regs/_07962_, since the ingest unit does not read that bit. Sign-off's
# extraction writes no net without a load, so the hand-off SPEF views lacked
# it and their read-back counted the inverter as an unannotated driver. The
# inverter stays where it is, with its output open; a net with a wire, a
# port or a load is never touched.

proc take_off_driver_only_nets {} {
  set block [ord::get_db_block]
  set taken {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[llength [$net getBTerms]] || [$net getWire] ne "NULL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1 || ![[lindex $iterms 0] isOutputSignal]} continue
    set iterm [lindex $iterms 0]
    lappend taken "[$net getName] ([[$iterm getInst] getName]/[[$iterm getMTerm] getName])"
    $iterm disconnect
    odb::dbNet_destroy $net
  }
  puts "driver-only nets taken off: [llength $taken]"
  foreach entry $taken { puts "  $entry" }
}

# The ECO stage's database; FINAL_SOURCE names another, such as the route
# database when the ECO has not run (a pass judged without it)
set source build/flow/eco.odb
if {[info exists ::env(FINAL_SOURCE)]} { set source $::env(FINAL_SOURCE) }
puts "final: fill on $source"
read_db $source
take_off_driver_only_nets

# Filler and decap cells
# The filler placer fills each threshold voltage's gaps from its own flavor
# (DPL-0050 with only LVT fillers), so every flavor's fillers are listed.
set fill_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLERxp5|FILLER|DECAPx(1|2|4|6|10))_ASAP7_75t_(L|R|SL)$} [$master getName]]} {
      lappend fill_masters [$master getName]
    }
  }
}
filler_placement [lsort $fill_masters]
check_placement -verbose
global_connect

write_db build/flow/final.odb
write_def build/flow/final.def

# The netlist leaves out taps, fillers and decaps, which have no function
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical_only [$master getName] }
  }
}
write_verilog build/flow/final.v -remove_cells $physical_only
