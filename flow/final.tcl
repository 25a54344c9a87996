# Kootenay-SRS fill, final database, DEF and netlist

# The ECO stage's database; FINAL_SOURCE names another, such as the route
# database when the ECO has not run (a pass judged without it)
set source build/flow/eco.odb
if {[info exists ::env(FINAL_SOURCE)]} { set source $::env(FINAL_SOURCE) }
puts "final: fill on $source"
read_db $source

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
