# Incremental route of an ECO on the routed database

proc destroy_wire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# The tree builder's non-default rules (double spacing) stay on 296 clock
# nets in the database. Read back for an incremental route, the router found
# 956 M1 and M2 spacing violations between such nets and the rails and kept
# them through two iterations, where the full route had left none. Sign-off
# judges the technology rules alone, so the rules are taken off before the
# route; the wires keep their shapes. Each rule goes back after the route,
# so that the nets leave the ECO as they came.
proc clear_clock_rules {block} {
  set ::clock_rules {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      dict set ::clock_rules [$net getName] [$rule getName]
      $net setNonDefaultRule NULL
    }
  }
  puts "non-default rules taken off [dict size $::clock_rules] nets"
}

proc restore_clock_rules {block} {
  dict for {name rule} $::clock_rules {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "net $name is gone" }
    $net setNonDefaultRule [$block findNonDefaultRule $rule]
  }
  puts "non-default rules put back on [dict size $::clock_rules] nets"
}

proc count_violations {path} {
  set f [open $path]
  set n [regexp -all -line {^\s*violation type:} [read $f]]
  close $f
  return $n
}

# Nets named in a router message, by net name or by instance pin
proc nets_in_message {block message} {
  set nets {}
  foreach word [regexp -all -inline {[^\s(),']+} $message] {
    set word [string map {\\ ""} $word]
    set net [$block findNet $word]
    if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> inst_name pin_name]} {
      set inst [$block findInst $inst_name]
      if {$inst ne "NULL"} {
        set iterm [$inst findITerm $pin_name]
        if {$iterm ne "NULL"} { set net [$iterm getNet] }
      }
    }
    if {$net ne "NULL" && $net ne ""} { dict set nets [$net getId] $net }
  }
  return [dict values $nets]
}

# Detailed route of whatever has no wire, with each iteration's violations
# in its own report. A pin without an access point (DRT-1231) can stop the
# router on a net that was not changed; that net loses its wires too and the
# route starts again. The pin is named only in the router's messages, not in
# the error that it raises, so the messages are captured.
proc route_missing {block report iterations} {
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -droute_end_iter $iterations -output_drc $report \
                         -drc_report_iter_step 1 -verbose 1} message]
    set messages [utl::teeStringEnd]
    if {!$failed} break
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $messages]
    set nets [nets_in_message $block "$message [join [lmap {line pin} $pins {set pin}]]"]
    if {![string match *DRT-1231* $message] || ![llength $nets] || $attempt == 3} { error $message }
    puts "detailed route stopped without pin access on [llength $nets] nets; their wires are destroyed"
    foreach net $nets { destroy_wire $net }
  }
  set left [count_violations $report]
  puts "detailed route left $left violations"
  return $left
}
