# The first two levels of the core_clk tree swapped to delay cells
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set slow [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set nets [list [[$block findBTerm core_clk] getNet]]
set swapped 0
for {set level 0} {$level < 2} {incr level} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      lappend next [[$inst findITerm Y] getNet]
      if {[$inst swapMaster $slow]} { incr swapped }
    }
  }
  set nets $next
}
if {!$swapped} { error "no tree buffer swapped" }
puts "$swapped tree buffers swapped to [$slow getName]"
write_db $::env(CASE_OUT)
