# The clock leaf buffer with the most flops swapped to a delay cell. Only the
# ring node is on ring_clk, so its leaves are passed over.
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set slow [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set best ""
set best_flops 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set out [$inst findITerm Y]
  if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
  if {[string match *ring* [[$out getNet] getName]]} continue
  set flops 0
  foreach iterm [[$out getNet] getITerms] {
    if {[regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} { incr flops }
  }
  if {$flops > $best_flops} { set best $inst; set best_flops $flops }
}
if {$best eq "" || ![$best swapMaster $slow]} { error "no leaf buffer swapped" }
puts "[$best getName] drives $best_flops flops, now [[$best getMaster] getName]"
write_db $::env(CASE_OUT)
