# Measurements of the finished layout against the specification's limits

proc input {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}
# Inputs
# CHECK_PARASITICS=placement times the clock on placement estimates, which
# serves development before the routing exists and always fails the
# parasitics item.
if {![info exists ::env(FLOW_HOME)]} { set ::env(FLOW_HOME) /opt/orfs/flow }
set database [input CHECK_DB build/flow/final.odb]
set limits_file [input CHECK_LIMITS signoff/kootenay_srs.limits.toml]
set parasitics [input CHECK_PARASITICS extracted]
set session_corner [input CHECK_CORNER ""]

# Limits
# The floorplan sizes the core for 46% at global placement (Kootenay-SRS
# specification, Floorplan), and the clock tree, timing repair and hold
# buffers come on top of that. We let the cells and macros grow by half over
# that figure (46% x 1.5 = 69%, taken as 70%). A fuller layout has outgrown
# its outline and needs a new floorplan.
set utilization_ceiling 70.0
set slvt_ceiling 28.0
set insertion_ceiling 350.0
set skew_ceiling 80.0
set aspect_target 1.5
set aspect_tolerance 0.01
set corner_timeout 3600

set rcx_rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set corner_tags {slow SS fast FF}

# Corner libraries
# Each corner is timed in a session of its own, because with two corners
# loaded OpenSTA mixes them in the clock arrivals.
proc read_corner {tag} {
  set liberty $::platform/lib/NLDM
  foreach vt {LVT RVT SLVT} {
    read_liberty $liberty/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $liberty/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty $liberty/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $liberty/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    read_liberty $liberty/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  }
  read_liberty $liberty/fakeram_256x128.lib
  read_liberty $liberty/fakeregfile_128x64.lib
}

# Clock sinks: every flop and macro clock pin on core_clk. Every sink must
# take the rising edge, which is the edge measured.
proc clock_sinks {} {
  set sinks {}
  foreach pin [all_registers -clock_pins -edge_triggered -clock core_clk] {
    lappend sinks [get_full_name $pin]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin] != 1} { error "no timing pin for [$inst getName]/[[$iterm getMTerm] getName]" }
      lappend sinks [get_full_name $pin]
    }
  }
  return [lsort -unique $sinks]
}

# Drivers that read_spef left without parasitics, as {clock data}. A driver
# whose net has no load (an unused output) has no wire and is left out.
proc unannotated_kind {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    set pin [get_ports -quiet $name]
    if {![llength $pin]} { error "unknown driver '$name' in the annotation report" }
  }
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net] || $net eq "NULL"} { return none }
  if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} { return none }
  if {[sta::is_clock $pin]} { return clock }
  return data
}
proc unannotated_drivers {} {
  utl::teeStringBegin
  report_parasitic_annotation -report_unannotated
  set lines [split [utl::teeStringEnd] "\n"]
  set sections 0
  set counts [dict create clock 0 data 0 none 0]
  foreach line $lines {
    if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
      incr sections
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
      dict incr counts [unannotated_kind $name]
    } elseif {[string trim $line] ne ""} {
      error "unparsed line in the annotation report: $line"
    }
  }
  if {$sections != 2} { error "annotation report has $sections of 2 sections" }
  return [list [dict get $counts clock] [dict get $counts data]]
}

# One corner, in its own session: writes the figures to CHECK_RESULT
proc measure_corner {corner} {
  set tag [dict get $::corner_tags $corner]
  read_db $::database
  uplevel #0 {
    source flow/setup.tcl
    source flow/corners.tcl
  }
  read_corner $tag
  timing_setup

  # Parasitics after the clocks are propagated: before that, the placement
  # estimate leaves the clock nets out. The estimate puts the tree's wires on
  # M5, as the tree was built.
  built_tree_timing
  if {$::parasitics eq "extracted"} {
    read_spef $::env(CHECK_SPEF)
  } else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }

  set latencies {}
  set faults {}
  set registers [llength [all_registers -clock_pins -edge_triggered]]
  set core [llength [all_registers -clock_pins -edge_triggered -clock core_clk]]
  set ring [llength [all_registers -clock_pins -edge_triggered -clock ring_clk]]
  if {$core + $ring != $registers} {
    lappend faults "[expr {$registers - $core - $ring}] of $registers registers on neither clock or on both"
  }
  foreach name [clock_sinks] {
    set pin [get_pins $name]
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![regexp {^(SDFH|DFFH|ASYNC_DFFH|fakeram|fakeregfile)} $master]} {
      lappend faults "$name ($master) is not a known rising-edge sink"
      continue
    }
    set clocks {}
    foreach clock [get_property $pin clocks] { lappend clocks [get_name $clock] }
    if {$clocks ne "core_clk"} {
      lappend faults "$name is clocked by {$clocks}, not core_clk alone"
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      lappend faults "$name has no clock arrival ($arrival)"
      continue
    }
    lappend latencies [list $arrival $name]
  }
  if {![llength $latencies]} { error "no core_clk sinks with an arrival" }
  set latencies [lsort -real -index 0 $latencies]
  lassign [lindex $latencies 0] early_figure early_pin
  lassign [lindex $latencies end] late_figure late_pin

  # Cross-check in the session log
  report_clock_latency -clock core_clk -digits 1
  report_clock_skew -digits 1

  # Only the clock network's parasitics bear on the figures.
  lassign [unannotated_drivers] missing missing_data

  set result [dict create corner $corner tag $tag sinks [llength $latencies] faults $faults \
    unannotated $missing unannotated_data $missing_data latest $late_figure late_pin $late_pin \
    earliest $early_figure early_pin $early_pin skew [expr {$late_figure - $early_figure}]]
  set handle [open $::env(CHECK_RESULT) w]
  puts $handle $result
  close $handle
}

if {$session_corner ne ""} {
  if {[catch {measure_corner $session_corner} message]} {
    puts "Error: $message"
    exit 1
  }
  exit 0
}

# Items
set failures 0
set items 0
proc report {passed name figure limit {note ""}} {
  incr ::items
  if {!$passed} { incr ::failures }
  puts [format "%s  %-24s %-30s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $figure $limit]
  foreach line [split $note "\n"] {
    if {$line ne ""} { puts "      $line" }
  }
}

# The body gives {figure passed ?note?}; an error in it is an item that
# could not be measured, which fails.
proc check {name limit body} {
  set code [catch {uplevel #0 $body} result]
  if {$code == 1} {
    report 0 $name "not measured" $limit $result
  } else {
    lassign $result figure passed note
    report $passed $name $figure $limit $note
  }
}

proc first_lines {items {count 5}} {
  set lines [lrange $items 0 [expr {$count - 1}]]
  if {[llength $items] > $count} { lappend lines "and [expr {[llength $items] - $count}] more" }
  return [join $lines "\n"]
}

# Limits
proc read_limits {file} {
  if {![file readable $file]} { error "cannot read $file" }
  set script {
import sys, tomllib
with open(sys.argv[1], "rb") as handle:
    limits = tomllib.load(handle)
print(limits["cells"], limits["routing"]["top_layer"], limits["routing"]["top_supply_layer"])
}
  if {[catch {exec python3 -c $script $file} text]} { error "$file: [lindex [split $text \n] end]" }
  lassign $text cells top_layer top_supply_layer
  if {![string is integer -strict $cells] || $cells <= 0} { error "$file: cells is '$cells'" }
  foreach layer [list $top_layer $top_supply_layer] {
    if {![regexp {^M\d$} $layer]} { error "$file: layer '$layer'" }
  }
  return [dict create cells $cells top_layer $top_layer top_supply_layer $top_supply_layer]
}
if {[catch {read_limits $limits_file} limits]} {
  set limits_error $limits
  set limits {}
}
proc limit {key} {
  if {![dict exists $::limits $key]} { error "no limit '$key': $::limits_error" }
  return [dict get $::limits $key]
}
proc shown {key} {
  if {![dict exists $::limits $key]} { return "(unreadable)" }
  return [dict get $::limits $key]
}
proc level {layer} {
  return [[[[ord::get_db] getTech] findLayer $layer] getRoutingLevel]
}
proc layer_name {level} {
  return [[[[ord::get_db] getTech] findRoutingLayer $level] getName]
}

set start [clock seconds]
puts "database $database"
puts "limits   $limits_file"
set have_database [file readable $database]
if {$have_database} {
  read_db $database
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
}
proc need_database {} {
  if {!$::have_database} { error "cannot read $::database" }
}

# Cell counts
# Taps, fillers and decaps are physical only: they have no signal pin.
proc physical_only {master} {
  if {[dict exists $::physical $master]} { return [dict get $::physical $master] }
  set found [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}}]
  if {!$found} {
    set found 1
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { set found 0 }
    }
  }
  dict set ::physical $master $found
  return $found
}
set physical {}
if {$have_database} {
  set cells 0
  set taps 0
  set other_physical 0
  set slvt 0
  set unplaced {}
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {![$inst isPlaced]} { lappend unplaced [$inst getName] }
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP" || [string match ENDCAP* [$master getType]]} {
      incr taps
      set cell_area [expr {$cell_area + $area}]
    } elseif {[physical_only $master]} {
      incr other_physical
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
}

check utilization "at most $utilization_ceiling%" {
  need_database
  if {$core_area <= 0} { error "empty core area" }
  set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
  list [format "%.1f%%" $utilization] [expr {$utilization <= $utilization_ceiling}] \
    [format "%.0f um2 of cells and taps, %.0f um2 of macros, core %.0f um2; %d fillers and decaps left out" \
      $cell_area $macro_area $core_area $other_physical]
}

check "placed cells" "at most [shown cells]" {
  need_database
  set ceiling [limit cells]
  list $cells [expr {$cells <= $ceiling && ![llength $unplaced]}] \
    [expr {[llength $unplaced] ? "[llength $unplaced] instances unplaced:\n[first_lines $unplaced]" : "standard cells without taps and fillers"}]
}

check "placed cells with taps" "at most [shown cells]" {
  need_database
  list [expr {$cells + $taps}] [expr {$cells + $taps <= [limit cells]}] "$taps taps"
}

check "SLVT share" "at most $slvt_ceiling%" {
  need_database
  if {$cells == 0} { error "no standard cells" }
  set share [expr {100.0 * $slvt / $cells}]
  list [format "%.1f%%" $share] [expr {$share <= $slvt_ceiling}] "$slvt of $cells cells"
}

check "die aspect ratio" "$aspect_target:1 +- $aspect_tolerance" {
  need_database
  set die [$block getDieArea]
  set aspect [expr {[$die dx] / double([$die dy])}]
  list [format "%.3f:1" $aspect] [expr {abs($aspect - $aspect_target) <= $aspect_tolerance}] \
    [format "die %.3f x %.3f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
}

source flow/pin_sides.tcl
check "pin sides" "W s_axis, E rpt, N ring, S rest" {
  need_database
  lassign [pin_side_faults $block] signal_pins pin_faults
  list "[expr {$signal_pins - [llength $pin_faults]}] of $signal_pins" [expr {![llength $pin_faults]}] \
    [expr {[llength $pin_faults] ? [first_lines $pin_faults] : "core_clk at the middle of the south edge"}]
}

# Routing layers
# Every wire, via and special wire is decoded. A signal net with two or more
# pins and no wire counts as unrouted.
proc via_top {via} {
  return [[$via getTopLayer] getRoutingLevel]
}
proc wire_top {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set top 0
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    switch -- $opcode {
      0 - 1 - 2 - 3 { set top [expr {max($top, [[$decoder getLayer] getRoutingLevel])}] }
      6 { set top [expr {max($top, [via_top [$decoder getVia]])}] }
      7 { set top [expr {max($top, [via_top [$decoder getTechVia]])}] }
    }
  }
  return $top
}
proc swire_top {net} {
  set top 0
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} { set via [$sbox getBlockVia] }
        set top [expr {max($top, [via_top $via])}]
      } else {
        set top [expr {max($top, [[$sbox getTechLayer] getRoutingLevel])}]
      }
    }
  }
  return $top
}
if {$have_database} {
  set signal_nets 0
  set routed_nets 0
  set unrouted {}
  set high_signals {}
  set signal_top 0
  set supply_top 0
  foreach net [$block getNets] {
    set top [swire_top $net]
    if {[$net getWire] ne "NULL"} { set top [expr {max($top, [wire_top [$net getWire]])}] }
    if {[$net getSigType] in {POWER GROUND}} {
      set supply_top [expr {max($supply_top, $top)}]
      continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins >= 2} {
      incr signal_nets
      if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] } else { incr routed_nets }
    }
    set signal_top [expr {max($signal_top, $top)}]
    if {$top > 7} { lappend high_signals [list $top [$net getName]] }
  }
}

proc nets_above {entries level} {
  set found {}
  foreach entry $entries {
    lassign $entry top name
    if {$top > $level} { lappend found "$name reaches [layer_name $top]" }
  }
  return $found
}

check "signal routing" "M1 to [shown top_layer]" {
  need_database
  if {$signal_nets == 0} { error "no signal nets" }
  if {$routed_nets == 0} { error "no routing: none of $signal_nets signal nets has a wire" }
  set above [nets_above $high_signals [level [limit top_layer]]]
  set notes {}
  if {[llength $unrouted]} { lappend notes "[llength $unrouted] of $signal_nets nets unrouted:" [first_lines $unrouted] }
  if {[llength $above]} { lappend notes "[llength $above] nets above [limit top_layer]:" [first_lines $above] }
  list "top [layer_name $signal_top], $routed_nets nets" [expr {![llength $notes]}] [join $notes "\n"]
}

check "signal on M8 and M9" "none, power only" {
  need_database
  if {$routed_nets == 0} { error "no routing" }
  set power_only [nets_above $high_signals 7]
  list "[llength $power_only] nets" [expr {![llength $power_only]}] [first_lines $power_only]
}

check "supply routing" "up to [shown top_supply_layer]" {
  need_database
  set ceiling [level [limit top_supply_layer]]
  if {$supply_top == 0} { error "no supply straps" }
  list "top [layer_name $supply_top]" [expr {$supply_top == $ceiling}] \
    [expr {$supply_top == $ceiling ? "" : "the mesh must reach [limit top_supply_layer] and go no higher"}]
}

# Clock tree and parasitics
# Without a tree the port drives the flops and clock gates itself, and the
# arrivals would be a placement guess, so no figure is taken.
proc prepare_clock_timing {} {
  need_database
  if {[input CHECK_SKIP_CLOCK 0]} { error "skipped (CHECK_SKIP_CLOCK)" }
  set port [$::block findBTerm core_clk]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "no core_clk port net" }
  set direct 0
  foreach iterm [[$port getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    if {![regexp {^(BUF|HB|CKINV|INV)} [[[$iterm getInst] getMaster] getName]]} { incr direct }
  }
  if {$direct} { error "no clock tree: the core_clk port drives $direct sinks directly" }

  if {$::parasitics eq "placement"} return
  if {$::parasitics ne "extracted"} { error "CHECK_PARASITICS is '$::parasitics', neither extracted nor placement" }
  # A partly routed layout is still extracted: the signal routing item fails
  # on it, and an unrouted clock net leaves its driver without parasitics,
  # which fails the clock items.
  if {$::routed_nets == 0} { error "no routing to extract (none of $::signal_nets signal nets has a wire)" }
  if {![file readable $::rcx_rules]} { error "cannot read $::rcx_rules" }
  set spef $::scratch/layout.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $spef
  if {![file size $spef]} { error "extraction wrote an empty $spef" }
  set ::env(CHECK_SPEF) $spef
}

set scratch [input CHECK_SCRATCH /tmp/check_layout.[pid]]
file mkdir $scratch
set openroad [input OPENROAD openroad]
set clock_fault ""
if {[catch prepare_clock_timing message]} { set clock_fault $message }

# Each corner runs in its own session; a crash, a time-out or a missing
# result leaves its items unmeasured.
proc run_corner {corner} {
  set log $::scratch/clock_$corner.log
  set ::env(CHECK_CORNER) $corner
  set ::env(CHECK_RESULT) $::scratch/clock_$corner.result
  file delete $::env(CHECK_RESULT)
  set code [catch {
    exec timeout $::corner_timeout $::openroad -threads 3 -no_init -exit -log $log flow/check_layout.tcl > /dev/null 2>@1
  } message]
  unset ::env(CHECK_CORNER)
  if {$code || ![file readable $::env(CHECK_RESULT)]} {
    set tail ""
    if {[file readable $log]} {
      set handle [open $log]
      set tail [lrange [split [string trim [read $handle]] "\n"] end-9 end]
      close $handle
    }
    error "corner session failed: [lindex [split $message \n] 0]\n[join $tail \n]"
  }
  set handle [open $::env(CHECK_RESULT)]
  set result [read $handle]
  close $handle
  foreach key {sinks faults unannotated unannotated_data latest late_pin earliest early_pin skew} {
    if {![dict exists $result $key]} { error "corner result without $key" }
  }
  return $result
}

set label [expr {$parasitics eq "extracted" ? "extracted from routing" : "placement estimate"}]
foreach corner {slow fast} {
  set tag [dict get $corner_tags $corner]
  if {$clock_fault eq ""} {
    if {[catch {run_corner $corner} result]} { set result [dict create error $result] }
  } else {
    set result [dict create error $clock_fault]
  }
  dict set clock_results $corner $result

  check "core_clk insertion $tag" "at most [format %.0f $insertion_ceiling] ps" {
    set result [dict get $clock_results $corner]
    if {[dict exists $result error]} { error [dict get $result error] }
    set notes [list "late arrival over [dict get $result sinks] sinks, latest at [dict get $result late_pin], $label"]
    if {[dict get $result unannotated]} { lappend notes "[dict get $result unannotated] clock drivers without parasitics" }
    if {[dict get $result unannotated_data]} { lappend notes "[dict get $result unannotated_data] data drivers without parasitics, no bearing on the clock" }
    if {[llength [dict get $result faults]]} { lappend notes [first_lines [dict get $result faults]] }
    set figure [dict get $result latest]
    set clean [expr {![dict get $result unannotated] && ![llength [dict get $result faults]]}]
    list [format "%.1f ps" $figure] [expr {$figure <= $insertion_ceiling && $clean}] [join $notes "\n"]
  }

  check "core_clk skew $tag" "at most [format %.0f $skew_ceiling] ps" {
    set result [dict get $clock_results $corner]
    if {[dict exists $result error]} { error [dict get $result error] }
    set figure [dict get $result skew]
    set clean [expr {![dict get $result unannotated] && ![llength [dict get $result faults]]}]
    list [format "%.1f ps" $figure] [expr {$figure <= $skew_ceiling && $clean}] \
      [format "earliest %.1f ps at %s" [dict get $result earliest] [dict get $result early_pin]]
  }
}

check "clock parasitics" "extracted from routing" {
  if {$clock_fault ne ""} { error $clock_fault }
  set notes {}
  set clock_missing 0
  dict for {corner result} $clock_results {
    if {[dict exists $result error]} { error "the $corner corner session failed" }
    incr clock_missing [dict get $result unannotated]
    if {[dict get $result unannotated_data]} {
      lappend notes "[dict get $result unannotated_data] data drivers without parasitics at $corner"
    }
  }
  if {$parasitics ne "extracted"} { lappend notes "placement estimates are for development only" }
  if {$clock_missing} { lappend notes "$clock_missing clock drivers without parasitics" }
  list $label [expr {$parasitics eq "extracted" && !$clock_missing}] [join $notes "\n"]
}

if {![info exists ::env(CHECK_KEEP)]} { file delete -force $scratch }
puts [format "run time %d s" [expr {[clock seconds] - $start}]]
if {$failures} {
  puts "check_layout: FAIL, $failures of $items items"
  exit 1
}
puts "check_layout: PASS, $items items"
