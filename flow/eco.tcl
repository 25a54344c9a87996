# Kootenay-SRS timing ECO on the routed design

set start [clock seconds]
read_db build/flow/route.odb
source flow/setup.tcl
source flow/corners.tcl
read_corner_libraries
timing_setup
bar_cells_without_layout
free_delay_cells
set block [ord::get_db_block]

# Extraction
# The kit has one set of extraction rules, so both corners read the same
# parasitics. Each database is extracted from disk in a session of its own
# (flow/eco_extract.tcl), which leaves this session's wires as routed. The
# SDC is read again once they are in, so that the port budgets count from
# the routed tree's mean arrival.
set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
proc extract_routing {database spef} {
  set ::env(ECO_DB) $database
  set ::env(ECO_SPEF) $spef
  exec $::openroad -threads 4 -no_init -exit -log [file rootname $spef]_extract.log flow/eco_extract.tcl > /dev/null 2>@1
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
extract_routing build/flow/route.odb build/flow/eco_before.spef
built_tree_timing

# Figures
# The specification's clock slew limit holds at TT. Here it is applied to
# the slow corner's slews, which are larger.
set clock_slew_limit 60.0
proc clock_pins_over_limit {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $::clock_slew_limit} { lappend pins $pin }
  }
  return $pins
}

# Worst and total negative slack from the paths themselves. After a swap of
# masters (flow/eco_swap.tcl) the timer's running worst slack read -970 ps
# at SS on the fourth pass while no path had a negative slack, so neither
# figure is taken from it.
proc endpoint_slacks {corner side slack_max count} {
  set slacks {}
  foreach path_end [find_timing_paths -corner $corner -path_delay $side -group_path_count $count \
                      -endpoint_path_count 1 -slack_max $slack_max -sort_by_slack] {
    lappend slacks [get_property $path_end slack]
  }
  return $slacks
}

proc worst_slack {corner side} {
  set slacks [endpoint_slacks $corner $side 1e30 1]
  return [tcl::mathfunc::min 1e30 {*}$slacks]
}

proc total_negative_slack {corner side} {
  return [tcl::mathop::+ 0.0 {*}[endpoint_slacks $corner $side 0 1000000]]
}

proc report_figures {stage} {
  puts "$stage"
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "  %-4s setup WNS %7.1f ps TNS %8.1f ps, hold WNS %7.1f ps TNS %8.1f ps" $corner \
      [worst_slack $corner max] [total_negative_slack $corner max] \
      [worst_slack $corner min] [total_negative_slack $corner min]]
  }
  puts [format "  slew violations %d, capacitance %d" [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
  puts [format "  register clock pins over %.0f ps of slew: %d" $::clock_slew_limit [llength [clock_pins_over_limit]]]
  foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -format summary -group_path_count 3
    report_checks -corner $corner -path_delay min -format summary -group_path_count 3
  }
  report_check_types -max_slew -max_capacitance -violators -max_count 10
}
report_figures "before the ECO, on extracted parasitics"

# Threshold-voltage swaps first (flow/eco_swap.tcl): they change no wire,
# so the routed database stands as it is if they mend every miss.
source flow/eco_swap.tcl
swap_round 10 8
# core_clk skew at the slow corner, against the specification's 80 ps less 3
# ps for the difference between this session's two-corner timer and the
# layout check's one-corner sessions
puts "skew swaps: [swap_skew 77.0 10 8]"
report_figures "after the swaps, on the same parasitics"
set spef build/flow/eco_before.spef
set cells_needed [expr {min([worst_slack slow max], [worst_slack fast max]) < 0
  || min([worst_slack slow min], [worst_slack fast min]) < 0
  || [sta::max_slew_violation_count] || [llength [clock_pins_over_limit]]}]
if {!$cells_needed} { puts "the swaps leave no miss: no cell is added and no net routed again" }

# ECO_CELLS=0 (make ECO_CELLS=0) ends the stage here, misses or not
set cells_allowed [expr {![info exists ::env(ECO_CELLS)] || $::env(ECO_CELLS) ne "0"}]
if {$cells_needed && !$cells_allowed} {
  puts "ECO_CELLS=0: the misses above stand; no cell is added and no net routed again"
}

# Placement and connectivity before a round's changes
# Both are kept by name, since a new object can take a deleted one's id.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}

proc record_layout {} {
  set ::placed {}
  foreach inst [$::block getInsts] {
    dict set ::placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set ::connected {}
  foreach net [$::block getNets] {
    if {[$net getWire] ne "NULL"} { dict set ::connected [$net getName] [net_pins $net] }
  }
}

# Clock leaves over the slew limit are split in two (flow/clock_split.tcl).
source flow/clock_split.tcl

# Loads over the slew limit behind a sharp driver
# repair_design judges a net by its driver and its own wire estimate, and so
# leaves long M2 and M3 nets whose extracted wire alone takes the far loads
# past the limit. On such a net the loads within a tenth of the limit get a
# buffer of their own, placed at their middle.
set slew_buffers 0
proc repair_load_slew {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set lines [split [utl::teeStringEnd] "\n"]
  set nets {}
  foreach line $lines {
    if {![regexp {^(\S+)\s+([\d.]+)\s+[\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> name limit]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin] || [get_property $pin direction] ne "input"} continue
    dict set nets [get_full_name [get_nets -of_objects $pin]] $limit
  }
  dict for {name limit} $nets {
    set loads {}
    set sx 0.0
    set sy 0.0
    foreach pin [get_pins -of_objects [get_nets $name] -filter "direction==input"] {
      if {[get_property $pin slew_max] < 0.9 * $limit} continue
      lappend loads $pin
      set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
      set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
      set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    if {![llength $loads]} continue
    set dbu [$::block getDbUnitsPerMicron]
    set x [expr {$sx / [llength $loads] / $dbu}]
    set y [expr {$sy / [llength $loads] / $dbu}]
    set index [incr ::slew_buffers]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $loads -location [list $x $y] \
      -buffer_name slew_buffer_$index -net_name slew_net_$index
    puts [format "  %s: %d loads to slew_buffer_%d at (%.1f, %.1f)" $name [llength $loads] $index $x $y]
  }
  puts "nets with loads over the slew limit: [dict size $nets]"
}

# Legal placement of new and resized cells only
proc place_changes {} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::placed $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[lindex [dict get $::placed $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Supply pins of the new cells, before they are routed around: left open,
  # the 220 pins of the fourth pass's first round stood as fixed M1 and M2
  # spacing violations against the rails that no router iteration removed
  # (528 on M1 and 1,046 on M2 after each of two iterations).
  global_connect
}

# Wires of every net whose pins changed or moved, then the new routing
proc destroy_wire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

proc count_violations {path} {
  set f [open $path]
  set n [regexp -all -line {^\s*violation type:} [read $f]]
  close $f
  return $n
}

proc nets_in_message {message} {
  set nets {}
  foreach word [regexp -all -inline {[^\s(),']+} $message] {
    set net [$::block findNet $word]
    if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> inst_name pin_name]} {
      set inst [$::block findInst $inst_name]
      if {$inst ne "NULL"} {
        set iterm [$inst findITerm $pin_name]
        if {$iterm ne "NULL"} { set net [$iterm getNet] }
      }
    }
    if {$net ne "NULL" && $net ne ""} { dict set nets [$net getId] $net }
  }
  return [dict values $nets]
}

proc route_changes {round} {
  set added 0
  set resized 0
  set moved 0
  set changed {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::placed $name]} {
      incr added
      dict set changed $name 1
      continue
    }
    lassign [dict get $::placed $name] master location orient
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
      dict set changed $name 1
    } elseif {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      incr moved
      dict set changed $name 1
    }
  }
  set removed [expr {[dict size $::placed] + $added - [llength [$::block getInsts]]}]
  puts "round $round: cells added $added, removed $removed, resized $resized, moved $moved"

  set rerouted 0
  foreach net [$::block getNets] {
    if {[$net getWire] eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set touched [expr {![dict exists $::connected $name] || [dict get $::connected $name] ne [net_pins $net]}]
    if {!$touched} {
      foreach iterm [$net getITerms] {
        if {[dict exists $changed [[$iterm getInst] getName]]} { set touched 1; break }
      }
    }
    if {$touched} {
      destroy_wire $net
      incr rerouted
    }
  }
  puts "round $round: routed nets that lose their wires: $rerouted"
  global_route -end_incremental -congestion_report_file build/flow/eco_congestion_$round.rpt

  # A pin without an access point (DRT-1231) can stop the router on a net
  # that was not changed. Such nets lose their wires too, and the route
  # starts again. The pin is named only in the router's message, not in the
  # error that it raises, so the messages are captured.
  set report build/flow/eco_drc_$round.rpt
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -droute_end_iter 64 -output_drc $report -verbose 1} message]
    set messages [utl::teeStringEnd]
    if {!$failed} break
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $messages]
    set nets [nets_in_message "$message [join [lmap {line pin} $pins {set pin}]]"]
    if {![string match *DRT-1231* $message] || ![llength $nets] || $attempt == 3} { error $message }
    puts "detailed route stopped without pin access on [llength $nets] nets; their wires are destroyed"
    foreach net $nets { destroy_wire $net }
  }
  set left [count_violations $report]
  puts "round $round: detailed route left $left violations"
  if {$left > 0} { error "detailed route left $left violations" }
  global_connect
}

# Global route as in its own stage
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15

if {$cells_needed && $cells_allowed} {
  # First round: slew, setup and hold, then the clock leaves
  # The leaves are split after timing repair, so that repair sees the tree
  # with its extracted wires. The second round repairs what the split moved.
  # Ties are left as placement split them: run here, the tie repair took out
  # the fourth pass's 227 placed ties and put in 560, all of them new nets for
  # the detailed route, with no slew miss on a tie net to repair.
  global_route -start_incremental
  record_layout
  repair_design -slew_margin 10 -cap_margin 10
  repair_load_slew
  repair_timing -setup -setup_margin 10 -repair_tns 100
  repair_timing -hold -hold_margin 8 -repair_tns 100

  set leaves {}
  foreach pin [clock_pins_over_limit] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict set leaves [$net getId] $net
  }
  puts "clock leaves over [format %.0f $clock_slew_limit] ps of slew: [dict size $leaves]"
  set index 0
  dict for {id net} $leaves {
    split_leaf $net $index
    incr index
  }

  place_changes
  route_changes 1
  write_db build/flow/eco_1.odb
  set spef build/flow/eco_1.spef
  extract_routing build/flow/eco_1.odb $spef
  report_figures "after the first round, on extracted parasitics"

  # Second round, on the first round's extraction, where a slack or a slew
  # still fails
  if {min([worst_slack slow max], [worst_slack fast max]) < 0 || min([worst_slack slow min], [worst_slack fast min]) < 0
      || [sta::max_slew_violation_count]} {
    global_route -start_incremental
    record_layout
    repair_load_slew
    repair_timing -setup -setup_margin 10 -repair_tns 100
    repair_timing -hold -hold_margin 8 -repair_tns 100
    place_changes
    route_changes 2
    write_db build/flow/eco_2.odb
    set spef build/flow/eco_2.spef
    extract_routing build/flow/eco_2.odb $spef
    report_figures "after the second round, on extracted parasitics"
  }
}

write_db build/flow/eco.odb

# Scan shift hold, before and after
foreach {stage database parasitics} [list before build/flow/route.odb build/flow/eco_before.spef after build/flow/eco.odb $spef] {
  set ::env(ECO_DB) $database
  set ::env(ECO_SPEF) $parasitics
  set log build/flow/eco_shift_$stage.log
  exec $openroad -threads 3 -no_init -exit -log $log flow/eco_shift.tcl > /dev/null 2>@1
  set handle [open $log]
  puts "scan shift mode, $stage the ECO"
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^shift } $line]} { puts "  $line" }
  }
  close $handle
}

set handle [open /proc/self/status]
regexp {VmHWM:\s+(\d+)} [read $handle] -> peak
close $handle
puts [format "eco: %d s, peak memory %.1f GB" [expr {[clock seconds] - $start}] [expr {$peak / 1048576.0}]]
