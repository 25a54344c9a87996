# Pin sides of the outline, shared by the floorplan and layout checks

proc pin_side {bterm die} {
  set box [$bterm getBBox]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  return inside
}

proc expected_pin_side {name} {
  switch -glob -- $name {
    s_axis_* { return west }
    rpt_* { return east }
    ring_* { return north }
    default { return south }
  }
}

# Returns the number of signal pins and a list of faults, empty when every
# pin is on its side, on M1 to M7, and core_clk is within 2 um of the middle
# of the south edge.
proc pin_side_faults {block} {
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set faults {}
  set signal_pins 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signal_pins
    set name [$bterm getName]
    set expected [expected_pin_side $name]
    if {[$bterm getBBox] eq "NULL" || [$bterm getFirstPinPlacementStatus] eq "NONE"} {
      lappend faults "$name is not placed"
      continue
    }
    set found [pin_side $bterm $die]
    if {$found ne $expected} {
      lappend faults "$name on the $found edge, expected $expected"
    }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {![regexp {^M([1-7])$} $layer]} {
          lappend faults "$name has a pin on $layer"
        }
      }
    }
  }

  set clock [$block findBTerm core_clk]
  if {$clock eq "NULL" || [$clock getBBox] eq "NULL"} {
    lappend faults "no placed core_clk pin"
    return [list $signal_pins $faults]
  }
  set box [$clock getBBox]
  set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
  set offset [expr {(([$box xMin] + [$box xMax]) / 2.0 - $middle) / $dbu}]
  if {abs($offset) > 2} {
    lappend faults "core_clk is $offset um from the middle of the south edge"
  }
  return [list $signal_pins $faults]
}
