# Holds the placed design and the flow's settings to the floorplan and scan
# targets. Any miss, missing file or unreadable setting ends with exit 1.
# CHECK_STAGES, CHECK_SETUP and CHECK_FLOORPLAN point it at other inputs.

proc input {name default} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return $default
}
set stages [input CHECK_STAGES build/flow]
set setup [input CHECK_SETUP flow/setup.tcl]
set floorplan [input CHECK_FLOORPLAN flow/floorplan.tcl]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc pass {message} {
  puts "ok   $message"
}

proc setting {file pattern} {
  if {![file readable $file]} {
    puts "FAIL cannot read $file"
    exit 1
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  set found [regexp -inline -line -- $pattern $text]
  if {![llength $found]} {
    puts "FAIL no line in $file matches '$pattern'"
    exit 1
  }
  return [lrange $found 1 end]
}

foreach file [list $stages/scan.odb $stages/place.odb] {
  if {![file readable $file]} {
    puts "FAIL cannot read $file"
    exit 1
  }
}

# Flow settings
lassign [setting $setup {^\s*set_routing_layers -signal M(\d)-M(\d) -clock M(\d)-M(\d)\s*$}] \
  signal_low signal_high clock_low clock_high
if {$signal_high <= 7 && $clock_high <= 7} {
  pass "signals and clocks route on M$signal_low to M$signal_high and M$clock_low to M$clock_high"
} else {
  fail "routing reaches M[expr {max($signal_high, $clock_high)}], above M7"
}
set halo [lindex [setting $floorplan {^\s*set halo ([0-9.]+)\s*$}] 0]

# Utilization of the scan-inserted cells and macros, before placement repair
set scan_db [odb::dbDatabase_create]
odb::read_db $scan_db $stages/scan.odb
set block [[$scan_db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
proc um2 {box} {
  return [expr {[$box dx] * double([$box dy]) / $::dbu / $::dbu}]
}
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
set utilization [expr {100 * $area / [um2 [$block getCoreArea]]}]
if {abs($utilization - 46) <= 1.5} {
  pass [format "utilization %.1f%% at global placement" $utilization]
} else {
  fail [format "utilization %.1f%% at global placement, target 46%%" $utilization]
}

# The placed design
read_db $stages/place.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# Outline
set aspect [expr {[$die dx] / double([$die dy])}]
if {abs($aspect - 1.5) <= 0.01} {
  pass [format "outline %.3f x %.3f um, %.3f:1" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $aspect]
} else {
  fail [format "outline aspect %.3f:1, target 1.5:1" $aspect]
}

# Macros
proc plain {name} {
  regsub -all {[\\/.]} $name " " name
  return $name
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {[llength $macros] != 10} {
  fail "[llength $macros] macros, expected 10"
}
set banks {}
foreach macro $macros {
  set name [plain [$macro getName]]
  set box [$macro getBBox]
  set orient [$macro getOrient]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED}} {
    fail "$name is [$macro getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  if {[$box yMin] % round(0.048 * $dbu) != 0} {
    fail "$name pins are off the M4 tracks (y [expr {[$box yMin] / double($dbu)}])"
  }
  if {([$box xMin] - [$core xMin]) % round(0.054 * $dbu) != 0 && [$box xMax] != [$core xMax]} {
    fail "$name is off the site grid (x [expr {[$box xMin] / double($dbu)}])"
  }
  if {[regexp {u_seq_ram\W+u_macro$} $name]} {
    if {$orient ne "MY" || [$box xMin] != [$core xMin] || [$box yMax] != [$core yMax]} {
      fail "sequence RAM is $orient at ([$box xMin], [$box yMax]), not MY in the north-west corner"
    } else {
      pass "sequence RAM in the north-west corner, pins east"
    }
  } elseif {[regexp {u_ue_ram\W+u_macro$} $name]} {
    if {$orient ne "R0" || [$box xMax] != [$core xMax] || [$box yMax] != [$core yMax]} {
      fail "UE RAM is $orient at ([$box xMax], [$box yMax]), not R0 in the north-east corner"
    } else {
      pass "UE RAM in the north-east corner, pins west"
    }
  } elseif {[regexp {u_banks\W+gen_bank\D*(\d)\D+u_bank\W+u_macro$} $name -> k]} {
    dict set banks $k $macro
  } else {
    fail "unexpected macro $name"
  }
}

# Bank columns: 1 and 2 face channel A, 3 and 4 channel B, 2 and 3 back to back
if {[dict size $banks] == 8} {
  set columns {}
  for {set column 0} {$column < 4} {incr column} {
    set lower [dict get $banks [expr {2 * $column}]]
    set upper [dict get $banks [expr {2 * $column + 1}]]
    set expected [lindex {MY R0 MY R0} $column]
    foreach bank [list $lower $upper] {
      if {[$bank getOrient] ne $expected} {
        fail "[plain [$bank getName]] is [$bank getOrient], column [expr {$column + 1}] needs $expected"
      }
    }
    if {[[$lower getBBox] xMin] != [[$upper getBBox] xMin]} {
      fail "banks [expr {2 * $column}] and [expr {2 * $column + 1}] do not share a column"
    }
    lappend columns [$lower getBBox]
  }
  set channel_a [expr {([[lindex $columns 1] xMin] - [[lindex $columns 0] xMax]) / double($dbu)}]
  set back [expr {([[lindex $columns 2] xMin] - [[lindex $columns 1] xMax]) / double($dbu)}]
  set channel_b [expr {([[lindex $columns 3] xMin] - [[lindex $columns 2] xMax]) / double($dbu)}]
  if {abs($channel_a - 20) > 2 || abs($channel_b - 20) > 2 || $back > 0.1 || $back < 0} {
    fail [format "bank channels %.2f and %.2f um, back to back %.2f um" $channel_a $channel_b $back]
  } else {
    pass [format "bank columns face channels of %.2f and %.2f um" $channel_a $channel_b]
  }
} else {
  fail "[dict size $banks] of 8 banks found"
}

# Macros overlap nothing, and no cell stands in a halo
set grown {}
foreach macro $macros {
  set box [$macro getBBox]
  set margin [expr {round($halo * $dbu) - 1}]
  lappend grown [list $macro [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
set intruders 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  foreach entry $grown {
    lassign $entry macro x0 y0 x1 y1
    if {$inst eq $macro} continue
    set inside [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
    if {!$inside} continue
    if {[[$inst getMaster] isBlock]} {
      set other [$inst getBBox]
      set mbox [$macro getBBox]
      if {[$other xMin] < [$mbox xMax] && [$other xMax] > [$mbox xMin] && [$other yMin] < [$mbox yMax] && [$other yMax] > [$mbox yMin]} {
        fail "[plain [$inst getName]] overlaps [plain [$macro getName]]"
      }
      continue
    }
    if {[incr intruders] <= 5} {
      fail "[$inst getName] stands in the halo of [plain [$macro getName]]"
    }
  }
}
if {$intruders == 0} {
  pass "no cell within $halo um of a macro"
} else {
  fail "$intruders cells in macro halos"
}

# Pin sides
source flow/pin_sides.tcl
lassign [pin_side_faults $block] signal_pins pin_faults
foreach fault $pin_faults { fail $fault }
if {![llength $pin_faults]} {
  pass "$signal_pins pins on their sides, core_clk at the middle of the south edge"
}

# Scan chains
# Each chain is followed from scan_in through buffers and SI pins to scan_out.
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set clock [$driver findITerm CLK]
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs $iterm }
    }
    if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
      set net [$clock getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc next_flop {net} {
  set frontier [list $net]
  for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
    set ahead {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} { return $inst }
        if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend ahead [$out getNet] }
          }
        }
      }
    }
    set frontier $ahead
  }
  return ""
}

proc reaches_port {net port} {
  set frontier [list $net]
  for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
    set ahead {}
    foreach net $frontier {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} { return 1 }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend ahead [$out getNet] }
          }
        }
      }
    }
    set frontier $ahead
  }
  return 0
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} { incr scan_flops }
}
set chained 0
set chain_faults 0
for {set k 0} {$k < 16} {incr k} {
  set port [$block findBTerm "scan_in\[$k\]"]
  if {$port eq "NULL"} {
    fail "no port scan_in\[$k\]"
    incr chain_faults
    continue
  }
  set flop [next_flop [$port getNet]]
  set domains {}
  set length 0
  set last ""
  while {$flop ne ""} {
    incr length
    set last $flop
    set domain [clock_port [[$flop findITerm CLK] getNet]]
    if {$domain ni $domains} { lappend domains $domain }
    set output [[$flop findITerm QN] getNet]
    if {$output eq "NULL" || [reaches_port $output "scan_out\[$k\]"]} break
    set flop [next_flop $output]
    if {$length > $scan_flops} break
  }
  incr chained $length
  if {$last eq "" || ![reaches_port [[$last findITerm QN] getNet] "scan_out\[$k\]"]} {
    fail "chain $k does not reach scan_out\[$k\] ($length flops traced)"
    incr chain_faults
  } elseif {[llength $domains] != 1 || [lindex $domains 0] ni {core_clk ring_clk}} {
    fail "chain $k mixes or loses its clock: $domains"
    incr chain_faults
  } elseif {[regexp {(^|/)stage1[^/]*$} [$last getName]]} {
    fail "chain $k ends on the synchronizer stage [$last getName]"
    incr chain_faults
  } else {
    puts "     chain $k: $domains, $length flops"
  }
}
if {$chained != $scan_flops} {
  fail "$chained of $scan_flops scan flops are on chains"
  incr chain_faults
}
if {$chain_faults == 0} {
  pass "16 chains hold all $scan_flops scan flops, each in one clock domain"
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: passed"
