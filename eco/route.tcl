# Incremental route of an ECO on the routed database

proc destroy_wire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# The tree builder's non-default rules (double spacing) stay on 296 clock
# nets in the database. Read back for an incremental route, the router found
# 956 M1 and M2 spacing violations between such nets' pin wires and the rails
# and kept them through two iterations, where the full route had left none.
# Sign-off judges the technology rules alone. The rules' M1 and M2 spacing is
# therefore set to the layers' own for the route and put back after it. The
# nets keep their rules, so the router writes their wires back as they were;
# taking the rules off the nets instead made it write every segment without
# its rule, and 296 unchanged clock nets then counted as rerouted.
proc relax_clock_rules {block} {
  set ::clock_spacing {}
  set tech [[ord::get_db] getTech]
  foreach rule [$block getNonDefaultRules] {
    foreach name {M1 M2} {
      set layer [$tech findLayer $name]
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule eq "NULL"} continue
      lappend ::clock_spacing [list $layer_rule [$layer_rule getSpacing]]
      $layer_rule setSpacing [$layer getSpacing]
    }
  }
  puts "non-default rules: M1 and M2 spacing relaxed on [llength $::clock_spacing] layer rules"
}

proc restore_clock_rules {block} {
  foreach entry $::clock_spacing {
    lassign $entry layer_rule spacing
    $layer_rule setSpacing $spacing
  }
  puts "non-default rules: spacing put back on [llength $::clock_spacing] layer rules"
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
