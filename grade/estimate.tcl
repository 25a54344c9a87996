# Kootenay-SRS grades: the worst setup endpoints at SS by class
#
# Reads ESTIMATE_DB (the placed database by default) in the grade's work
# folder, times it at the slow corner with the grade's functional constraints
# (scan and clock gates released as in the flow, OCV and uncertainty), and
# sorts the ESTIMATE_COUNT worst endpoints by class. Each path's delay is
# split into cell and wire delay, so that wire-bound classes show. The class
# is the first rule that a path meets:
#   crossing        start and end clocks differ
#   ports           it starts or ends at a port
#   register block  it starts or ends in u_regs
#   crossbar        a point lies in the engine's read or write crossbar
#   twiddle multiply  a point lies in a butterfly's multiplier or the twiddle ROM
#   butterfly       a point lies in a butterfly
#   engine          other engine and bank paths
#   window, estimator, ingest, other: the unit that holds most points
source flow/setup.tcl
set database [expr {[info exists ::env(ESTIMATE_DB)] ? $::env(ESTIMATE_DB) : "build/flow/place.odb"}]
set count [expr {[info exists ::env(ESTIMATE_COUNT)] ? $::env(ESTIMATE_COUNT) : 200}]
read_db $database
read_libraries
timing_setup
if {[info exists ::env(ESTIMATE_PROPAGATED)]} {
  source flow/corners.tcl
  built_tree_timing
}
if {[info exists ::env(ESTIMATE_SPEF)]} {
  read_spef $::env(ESTIMATE_SPEF)
} elseif {[info exists ::env(ESTIMATE_GLOBAL_ROUTE)]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
report_worst_slack -max -digits 1
report_tns -digits 1

proc plain {name} { return [string map {\\ {}} $name] }

# Place of a pin in um: an instance pin's average, or the port's
proc pin_place {pin} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "NULL"} {
    lassign [$iterm getAvgXY] found x y
    if {$found} { return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] }
    return {}
  }
  set bterm [[ord::get_db_block] findBTerm [get_full_name $pin]]
  if {$bterm eq "NULL"} { return {} }
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc classify {start end start_clock end_clock points} {
  if {$start_clock ne $end_clock} { return crossing }
  if {![string match */* $start] || ![string match */* $end]} { return ports }
  if {[string match u_regs/* $start] || [string match u_regs/* $end]} { return "register block" }
  set units {}
  set crossbar 0
  set multiply 0
  set butterfly 0
  foreach point $points {
    if {[regexp {u_(read|write)_crossbar/} $point]} { set crossbar 1 }
    if {[regexp {u_butterfly/u_\w*multiplier|u_twiddle_rom/} $point]} { set multiply 1 }
    if {[regexp {u_butterfly/} $point]} { set butterfly 1 }
    if {[regexp {^([^/]+)/} $point -> unit]} { dict incr units $unit }
  }
  if {$crossbar} { return crossbar }
  if {$multiply} { return "twiddle multiply" }
  if {$butterfly} { return butterfly }
  set top [lindex [lsort -integer -decreasing -stride 2 -index 1 $units] 0]
  switch -- $top {
    u_engine - u_banks { return engine }
    u_window { return window }
    u_estimator { return estimator }
    u_ingest { return ingest }
    default { return "other ($top)" }
  }
}

set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count $count -endpoint_path_count 1]
set rows {}
foreach path $paths {
  set slack [expr {[get_property $path slack]}]
  set start [plain [get_full_name [get_property $path startpoint]]]
  set end [plain [get_full_name [get_property $path endpoint]]]
  set start_clock [get_name [get_property $path startpoint_clock]]
  set end_clock [get_name [get_property $path endpoint_clock]]
  set names {}
  set wire 0.0
  set cell 0.0
  set previous {}
  set length 0.0
  set place {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set name [plain [get_full_name $pin]]
    lappend names $name
    if {$previous ne ""} {
      set step [expr {$arrival - $previous}]
      if {[get_property $pin direction] eq "input"} {
        set wire [expr {$wire + $step}]
        set here [pin_place $pin]
        if {$place ne "" && $here ne ""} {
          set length [expr {$length + abs([lindex $here 0] - [lindex $place 0]) + abs([lindex $here 1] - [lindex $place 1])}]
        }
      } else {
        set cell [expr {$cell + $step}]
      }
    }
    set previous $arrival
    if {[get_property $pin direction] ne "input"} { set place [pin_place $pin] }
  }
  set class [classify $start $end $start_clock $end_clock $names]
  lappend rows [list $slack $class $cell $wire $length $start $end]
}
# Each clock group gives its own worst paths: keep the worst overall.
set rows [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]]

set classes {}
foreach row $rows {
  lassign $row slack class cell wire length
  if {![dict exists $classes $class]} {
    dict set classes $class [list 0 $slack 0.0 0.0 0.0]
  }
  lassign [dict get $classes $class] n worst cells wires lengths
  dict set classes $class [list [incr n] [expr {min($worst, $slack)}] [expr {$cells + $cell}] [expr {$wires + $wire}] [expr {$lengths + $length}]]
}
puts "estimate: [llength $rows] worst endpoints at SS by class"
puts [format "%-24s %9s %9s %12s %12s" class endpoints "worst ps" "wire delay" "mean um"]
foreach {class figures} [lsort -stride 2 -index {1 1} -real $classes] {
  lassign $figures n worst cells wires lengths
  puts [format "%-24s %9d %9.1f %11.1f%% %12.1f" $class $n $worst [expr {100.0 * $wires / max(1e-9, $cells + $wires)}] [expr {$lengths / $n}]]
}
puts "estimate: the 40 worst endpoints"
foreach row [lrange $rows 0 39] {
  lassign $row slack class cell wire length start end
  puts [format "%8.1f  %-16s cell %6.1f wire %5.1f ps %6.1f um  %s -> %s" $slack $class $cell $wire $length $start $end]
}
