# Abstract and physical netlist of the final database

set handoff [expr {[info exists ::env(HANDOFF)] ? $::env(HANDOFF) : "build/handoff"}]
read_db [expr {[info exists ::env(HANDOFF_STAGES)] ? $::env(HANDOFF_STAGES) : "build/flow"}]/final.odb

# Every layer that the block draws on is obstructed over the whole outline,
# M8 and M9 included. Their straps carry the supplies, and the chip reaches
# the M9 supply pins from its bumps above.
write_abstract_lef -bloat_occupied_layers $handoff/kootenay_srs.lef

# With fillers, decaps and taps, and the supply connections
write_verilog -include_pwr_gnd $handoff/kootenay_srs_physical.v
