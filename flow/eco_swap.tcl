# Kootenay-SRS ECO: threshold-voltage swaps on the routed design
#
# Each cell of the library comes in three flavours (SLVT, LVT and RVT, from
# fastest to slowest) with one footprint and the same pin shapes, so a swap
# between flavours changes no wire, and the routed database takes it without
# a detailed route. The ECO stage swaps first and adds cells only for what the
# swaps leave. Each swap is kept only if it mends what it was made for and
# the worst setup and hold slack at both corners stay at or above the lower
# of their value before the swaps and their margin; these two are read from
# the paths (worst_slack in flow/eco.tcl), not from the timer's running
# worst slack, which went stale after swaps.
#
# A cell is swapped only to a flavour whose pins match its own shape for
# shape (same_pins). The bar on the weak xp and x1p cells keeps new cells out
# of the routing; a swap adds none, so it does not apply here.

set ::vt_order {SL L R}

proc vt_flavor {name step} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> stem vt]} { return "" }
  set index [expr {[lsearch -exact $::vt_order $vt] + $step}]
  if {$index < 0 || $index >= [llength $::vt_order]} { return "" }
  return $stem[lindex $::vt_order $index]
}

proc master_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend pins [list [$mterm getName] [$mterm getSigType] [$mterm getIoType] [lsort $shapes]]
  }
  return [list [$master getWidth] [$master getHeight] [lsort -index 0 $pins]]
}

proc same_pins {a b} {
  set key "[$a getName] [$b getName]"
  if {![info exists ::same_pins_cache($key)]} {
    set ::same_pins_cache($key) [expr {[master_pins $a] eq [master_pins $b]}]
  }
  return $::same_pins_cache($key)
}

# The master one flavour slower (step 1) or faster (step -1), or ""
proc swap_master {inst step} {
  set master [[sta::sta_to_db_inst $inst] getMaster]
  set name [vt_flavor [$master getName] $step]
  if {$name eq "" || ![llength [get_lib_cells -quiet */$name]]} { return "" }
  set other [[ord::get_db] findMaster $name]
  if {$other eq "NULL" || ![same_pins $master $other]} { return "" }
  return $other
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

# Worst slack over an instance's output pins, in ps (setup: max, hold: min).
# inst is the timer's instance; its database twin is swapped.
proc output_slack {inst side} {
  set worst 1e30
  foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
    set slack [get_property $pin slack_$side]
    if {[finite $slack] && $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc pin_slack {pin side} {
  set slack [get_property $pin slack_$side]
  return [expr {[finite $slack] ? $slack : 1e30}]
}

proc timing_floor {setup_floor hold_floor} {
  foreach corner {slow fast} {
    if {[worst_slack $corner max] < $setup_floor - 0.001 || [worst_slack $corner min] < $hold_floor - 0.001} {
      return 0
    }
  }
  return 1
}

# Swaps inst to master and keeps it if the check holds; returns 1 if kept
proc try_swap {inst master check setup_floor hold_floor} {
  set db_inst [sta::sta_to_db_inst $inst]
  set old [$db_inst getMaster]
  $db_inst swapMaster $master
  if {[uplevel 1 [list expr $check]] && [timing_floor $setup_floor $hold_floor]} {
    return 1
  }
  $db_inst swapMaster $old
  return 0
}

# Endpoints whose worst slack is under the margin. A path found before a
# swap is stale after it (the timer crashed on one), so only the pins are
# kept, and each endpoint's path is found again when its turn comes.
proc failing_endpoints {side margin} {
  set pins {}
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 5000 -endpoint_path_count 1 \
                      -slack_max [expr {$margin - 0.001}] -sort_by_slack] {
    lappend pins [get_property $path_end endpoint]
  }
  return $pins
}

# Driver instances along an endpoint's worst path, from its startpoint on
# (ports left out)
proc path_drivers {endpoint side} {
  set insts {}
  set path_end [lindex [find_timing_paths -to $endpoint -path_delay $side -endpoint_path_count 1] 0]
  if {$path_end eq ""} { return {} }
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[string first / [get_full_name $pin]] < 0} continue
    if {[get_property $pin direction] ne "output"} continue
    lappend insts [get_cells -of_objects $pin]
  }
  return $insts
}

proc floors {setup_margin hold_margin} {
  set setup [expr {min([worst_slack slow max], [worst_slack fast max], $setup_margin)}]
  set hold [expr {min([worst_slack slow min], [worst_slack fast min], $hold_margin)}]
  return [list $setup $hold]
}

# Hold: cells on a failing path one flavour slower, those with the most setup
# slack first, while the cell keeps setup_margin of setup slack
proc swap_hold {hold_margin setup_margin} {
  set swaps 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set ends [failing_endpoints min $hold_margin]
    if {![llength $ends]} break
    lassign [floors $setup_margin $hold_margin] setup_floor hold_floor
    set before $swaps
    foreach endpoint $ends {
      if {[pin_slack $endpoint min] >= $hold_margin} continue
      set order {}
      foreach inst [path_drivers $endpoint min] {
        lappend order [list [output_slack $inst max] $inst]
      }
      foreach entry [lsort -real -decreasing -index 0 $order] {
        lassign $entry slack inst
        if {$slack < $setup_margin} break
        set master [swap_master $inst 1]
        if {$master eq ""} continue
        set end_slack [pin_slack $endpoint min]
        set check "\[pin_slack $endpoint min\] > $end_slack && \[output_slack $inst max\] >= $setup_margin"
        if {[try_swap $inst $master $check $setup_floor $hold_floor]} {
          incr swaps
          puts [format "  hold: %s to %s, %s %.1f -> %.1f ps" [get_full_name $inst] [$master getName] \
            [get_full_name $endpoint] $end_slack [pin_slack $endpoint min]]
          if {[pin_slack $endpoint min] >= $hold_margin} break
        }
      }
    }
    if {$swaps == $before} break
  }
  return $swaps
}

# Setup: cells on a failing path one flavour faster, while the cell keeps
# hold_margin of hold slack
proc swap_setup {setup_margin hold_margin} {
  set swaps 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set ends [failing_endpoints max $setup_margin]
    if {![llength $ends]} break
    lassign [floors $setup_margin $hold_margin] setup_floor hold_floor
    set before $swaps
    foreach endpoint $ends {
      if {[pin_slack $endpoint max] >= $setup_margin} continue
      foreach inst [path_drivers $endpoint max] {
        if {[output_slack $inst min] < $hold_margin} continue
        set master [swap_master $inst -1]
        if {$master eq ""} continue
        set end_slack [pin_slack $endpoint max]
        set check "\[pin_slack $endpoint max\] > $end_slack && \[output_slack $inst min\] >= $hold_margin"
        if {[try_swap $inst $master $check $setup_floor $hold_floor]} {
          incr swaps
          puts [format "  setup: %s to %s, %s %.1f -> %.1f ps" [get_full_name $inst] [$master getName] \
            [get_full_name $endpoint] $end_slack [pin_slack $endpoint max]]
          if {[pin_slack $endpoint max] >= $setup_margin} break
        }
      }
    }
    if {$swaps == $before} break
  }
  return $swaps
}

# Slew: the driver of a net with a load over its limit one flavour faster,
# kept if the count of slew misses falls
proc slew_nets {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set lines [split [utl::teeStringEnd] "\n"]
  set nets {}
  foreach line $lines {
    if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net]} { dict set nets [get_full_name $net] $net }
  }
  return [dict values $nets]
}

# The cell that drives a net, or ""
proc net_driver {net} {
  set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $drivers] != 1} { return "" }
  return [get_cells -of_objects $drivers]
}

proc swap_slew {setup_margin hold_margin} {
  set swaps 0
  lassign [floors $setup_margin $hold_margin] setup_floor hold_floor
  foreach net [slew_nets] {
    set inst [net_driver $net]
    if {$inst eq ""} continue
    set master [swap_master $inst -1]
    if {$master eq ""} continue
    set count [sta::max_slew_violation_count]
    if {[try_swap $inst $master "\[sta::max_slew_violation_count\] < $count" $setup_floor $hold_floor]} {
      incr swaps
      puts "  slew: [get_full_name $inst] to [$master getName] on [get_full_name $net], misses $count -> [sta::max_slew_violation_count]"
    }
  }
  return $swaps
}

# Clock slew: the buffer that drives a register clock pin over the limit one
# flavour faster, kept if the count of such pins falls
proc swap_clock_slew {setup_margin hold_margin} {
  set swaps 0
  lassign [floors $setup_margin $hold_margin] setup_floor hold_floor
  set nets {}
  foreach pin [clock_pins_over_limit] {
    set net [get_nets -of_objects $pin]
    dict set nets [get_full_name $net] $net
  }
  foreach net [dict values $nets] {
    set inst [net_driver $net]
    if {$inst eq ""} continue
    set master [swap_master $inst -1]
    if {$master eq ""} {
      puts "  clock slew: [get_full_name $inst] ([get_property $inst ref_name]) has no faster twin"
      continue
    }
    set count [llength [clock_pins_over_limit]]
    if {[try_swap $inst $master "\[llength \[clock_pins_over_limit\]\] < $count" $setup_floor $hold_floor]} {
      incr swaps
      puts "  clock slew: [get_full_name $inst] to [$master getName] on [get_full_name $net], pins over the limit $count -> [llength [clock_pins_over_limit]]"
    }
  }
  return $swaps
}

proc swap_round {setup_margin hold_margin} {
  set clock [swap_clock_slew $setup_margin $hold_margin]
  set slew [swap_slew $setup_margin $hold_margin]
  set setup [swap_setup $setup_margin $hold_margin]
  set hold [swap_hold $hold_margin $setup_margin]
  puts "threshold-voltage swaps: clock slew $clock, slew $slew, setup $setup, hold $hold"
  return [expr {$clock + $slew + $setup + $hold}]
}

# Clock skew of core_clk at the slow corner
# The specification holds core_clk's skew, the latest minus the earliest late
# clock arrival of its sinks (every register and macro clock pin on it), to
# 80 ps at every corner; make check-layout measures it on the final database.
# Where the swaps leave more than the target, one clock cell a round changes
# flavour: first a cell on the latest sink's clock path one flavour faster,
# nearest the sink first, and failing that a cell on the earliest sink's
# clock path one flavour slower, nearest the root first. A cell that a sink
# at the other end shares (within 10 ps of the other extreme) is left alone,
# and a swap is kept only if the skew falls, no more register clock pins
# break the ECO's clock slew limit and the timing floors hold.
proc core_clock_sinks {} {
  set sinks [all_registers -clock_pins -edge_triggered -clock core_clk]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
      lappend sinks [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $sinks
}

proc sink_arrivals {} {
  set arrivals {}
  foreach pin $::skew_sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {[finite $arrival]} { lappend arrivals [list $arrival $pin] }
  }
  if {![llength $arrivals]} { error "no core_clk sink has a clock arrival" }
  return [lsort -real -index 0 $arrivals]
}

proc core_clock_skew {} {
  set arrivals [sink_arrivals]
  return [expr {[lindex $arrivals end 0] - [lindex $arrivals 0 0]}]
}

# The cells of a sink's clock path, from the sink up to the port
proc clock_path_cells {pin} {
  set cells {}
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} break
    set inst [net_driver $net]
    if {$inst eq ""} break
    lappend cells $inst
    set next [get_pins -quiet -of_objects $inst -filter "direction==input && name==CLK"]
    if {![llength $next]} { set next [get_pins -quiet -of_objects $inst -filter "direction==input && name==A"] }
    if {[llength $next] != 1} break
    set pin $next
  }
  return $cells
}

# Cells of a sink's clock path that no sink within 10 ps of the other
# extreme shares, in the order given
proc skew_candidates {pin others step} {
  set shared {}
  foreach other $others {
    foreach cell [clock_path_cells $other] { dict set shared [get_full_name $cell] 1 }
  }
  set cells [clock_path_cells $pin]
  if {$step > 0} { set cells [lreverse $cells] }
  set result {}
  foreach cell $cells {
    if {[dict exists $shared [get_full_name $cell]]} continue
    set master [swap_master $cell $step]
    if {$master ne ""} { lappend result [list $cell $master] }
  }
  return $result
}

proc swap_skew {target setup_margin hold_margin} {
  set swaps 0
  lassign [floors $setup_margin $hold_margin] setup_floor hold_floor
  set ::skew_sinks [core_clock_sinks]
  set tried {}
  for {set round 1} {$round <= 16} {incr round} {
    set arrivals [sink_arrivals]
    set early [lindex $arrivals 0 0]
    set late [lindex $arrivals end 0]
    set skew [expr {$late - $early}]
    if {$skew <= $target} break
    set early_sinks {}
    set late_sinks {}
    foreach entry $arrivals {
      if {[lindex $entry 0] <= $early + 10.0} { lappend early_sinks [lindex $entry 1] }
      if {[lindex $entry 0] >= $late - 10.0} { lappend late_sinks [lindex $entry 1] }
    }
    set candidates [concat [skew_candidates [lindex $arrivals end 1] $early_sinks -1] \
                      [skew_candidates [lindex $arrivals 0 1] $late_sinks 1]]
    set kept 0
    foreach candidate $candidates {
      lassign $candidate cell master
      set key "[get_full_name $cell] [$master getName]"
      if {[dict exists $tried $key]} continue
      dict set tried $key 1
      set old [get_property $cell ref_name]
      set check "\[core_clock_skew\] < $skew && \[llength \[clock_pins_over_limit\]\] <= [llength [clock_pins_over_limit]]"
      if {[try_swap $cell $master $check $setup_floor $hold_floor]} {
        incr swaps
        set kept 1
        puts [format "  skew: %s %s to %s, skew %.1f -> %.1f ps" [get_full_name $cell] $old [$master getName] \
          $skew [core_clock_skew]]
        break
      }
      puts [format "  skew: %s %s to %s not kept" [get_full_name $cell] $old [$master getName]]
    }
    if {!$kept} {
      puts [format "  skew: %.1f ps; no swap on the extreme sinks' clock paths lowers it" $skew]
      break
    }
  }
  puts [format "core_clk skew at the slow corner after the skew swaps: %.1f ps (target %.1f ps)" [core_clock_skew] $target]
  return $swaps
}
