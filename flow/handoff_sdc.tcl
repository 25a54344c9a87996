# Constraints of one mode as the block is timed after its clock tree, with
# the port budgets tied to the register nearest the mean clock arrival at
# every corner

source flow/handoff_design.tcl
set mode $::env(HANDOFF_MODE)
set tags {SS TT FF}

define_corners {*}$tags
foreach tag $tags { read_corner $tag $tag }
read_final_database
foreach tag $tags { read_extraction $tag $tag }

# Clock tree built
set clock_tree_built 1
read_sdc [mode_sdc $mode]
set_propagated_clock [all_clocks]

write_sdc -no_timestamp -digits 4 $handoff/kootenay_srs_$mode.sdc

# Reference registers against the mean arrival, in ps
foreach clock {core_clk ring_clk} {
  foreach {key pin} [array get ::clock_arrival::chosen $clock,*] {
    set means [lmap tag $tags { mean_clock_arrival $clock $tag }]
    set arrivals [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $clock]
    foreach tag $tags mean $means {
      set at [sta::time_sta_ui [dict get $arrivals $tag]]
      puts [format "reference %s %s %s: arrival %.1f, mean %.1f, offset %+.1f" $clock [get_full_name $pin] $tag $at $mean [expr {$at - $mean}]]
    }
  }
}
