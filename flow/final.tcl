# Kootenay-SRS fill, final database, DEF and netlist

read_db build/flow/route.odb

# Filler and decap cells
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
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
