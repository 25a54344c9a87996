# Gate on the placed database: constraints that match nothing, unconstrained
# endpoints, illegal macro placement and unconnected supplies. SDC_MODE names
# the mode (func or shift); any finding ends with exit 1.

set mode [expr {[info exists ::env(SDC_MODE)] ? $::env(SDC_MODE) : "func"}]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

if {![file readable build/flow/place.odb]} {
  puts "FAIL cannot read build/flow/place.odb"
  exit 1
}
read_db build/flow/place.odb
source flow/setup.tcl
read_libraries

# Constraints that match nothing
utl::teeStringBegin
read_sdc constraints/$mode.sdc
set messages [utl::teeStringEnd]
foreach line [split $messages "\n"] {
  if {[regexp {WARNING|ERROR|not found} $line]} { fail "constraints/$mode.sdc: $line" }
}

# Unconstrained endpoints, in the flow's own session
# Shift mode holds the clock gates' test enable at 1, which OpenSTA cannot
# time through, so only the functional session is held to this.
if {$mode eq "func"} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set findings [string trim [utl::teeStringEnd]]
  if {$findings ne ""} { fail "check_setup: [lindex [split $findings "\n"] 0]" }
}

# The layout checks below do not depend on the mode.
if {$mode ne "func"} {
  if {$failures} {
    puts "ci_checks $mode: $failures failures"
    exit 1
  }
  puts "ci_checks $mode: passed"
  exit 0
}

# Macro placement
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "[$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "[$inst getName] lies outside the core"
  }
  foreach other $macros {
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$box xMax] > [$obox xMin] && [$box yMin] < [$obox yMax] && [$box yMax] > [$obox yMin]} {
      fail "[$inst getName] overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}

# Supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message] || !$message} {
    fail "check_power_grid $net: $message"
  }
}

if {$failures} {
  puts "ci_checks $mode: $failures failures"
  exit 1
}
puts "ci_checks $mode: passed"
