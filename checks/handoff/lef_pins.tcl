# LEF abstract read back against the netlist's ports and the final database's pins

source flow/pin_sides.tcl
set views $::env(HANDOFF_VIEWS)
set faults {}

set ports {}
set listing [open $::env(HANDOFF_PORTS)]
while {[gets $listing line] >= 0} { dict set ports [lindex $line 0] [string toupper [lindex $line 1]] }
close $listing

read_db [expr {[info exists ::env(HANDOFF_STAGES)] ? $::env(HANDOFF_STAGES) : "build/flow"}]/final.odb
read_lef -library $views/kootenay_srs.lef
set block [ord::get_db_block]
set master [[ord::get_db] findMaster kootenay_srs]
if {$master eq "NULL"} {
  puts "LEF FAIL: no macro kootenay_srs in $views/kootenay_srs.lef"
  exit 1
}

# Outline
set die [$block getDieArea]
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  lappend faults "size [$master getWidth] x [$master getHeight], the die is [$die dx] x [$die dy]"
}

# Pins against the ports and the placed pins
proc shapes {pins} {
  set found {}
  foreach pin $pins {
    if {[catch { $pin getBoxes } boxes]} { set boxes [$pin getGeometry] }
    foreach box $boxes {
      lappend found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $found]
}

set seen {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set use [$mterm getSigType]
  set geometry [shapes [$mterm getMPins]]
  dict set seen $name 1
  if {$use in {POWER GROUND}} {
    set layers [lsort -unique [lmap shape $geometry { lindex $shape 0 }]]
    if {$layers ne "M9"} { lappend faults "$name has shapes on $layers, expected M9 alone" }
    if {($name eq "VDD" && $use ne "POWER") || ($name eq "VSS" && $use ne "GROUND")} {
      lappend faults "$name has USE $use"
    }
    continue
  }
  if {![dict exists $ports $name]} {
    lappend faults "pin $name is no port of the netlist"
    continue
  }
  if {[$mterm getIoType] ne [dict get $ports $name]} {
    lappend faults "$name is [$mterm getIoType], the netlist has [dict get $ports $name]"
  }
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || $geometry ne [shapes [$bterm getBPins]]} {
    lappend faults "$name is not where the final database places it"
  }
  lassign [lindex $geometry 0] layer x_min y_min x_max y_max
  if {$x_min == 0} {
    set side west
  } elseif {$x_max == [$master getWidth]} {
    set side east
  } elseif {$y_max == [$master getHeight]} {
    set side north
  } elseif {$y_min == 0} {
    set side south
  } else {
    set side inside
  }
  if {$side ne [expected_pin_side $name]} { lappend faults "$name on the $side edge, expected [expected_pin_side $name]" }
}
foreach name [dict keys $ports] {
  if {![dict exists $seen $name]} { lappend faults "port $name has no pin" }
}
foreach name {VDD VSS} {
  if {![dict exists $seen $name]} { lappend faults "supply pin $name is missing" }
}

# Obstructions over the whole outline on every routing layer of the block
set covered {}
foreach box [$master getObstructions] {
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
    lappend covered [[$box getTechLayer] getName]
  }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {$layer ni $covered} { lappend faults "no obstruction over the outline on $layer" }
}

foreach fault [lrange $faults 0 19] { puts "LEF FAIL: $fault" }
if {[llength $faults]} {
  puts "LEF FAIL: [llength $faults] faults"
  exit 1
}
puts "LEF PASS: [dict size $ports] signal pins match the netlist's ports, their sides and the placed shapes, VDD and VSS on M9, obstructions over the outline on [join [lsort -unique $covered] { }]"
