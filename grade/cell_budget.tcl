# Kootenay-SRS grades: cells against the ceiling, stage by stage
#
# Reads the stage databases that BUDGET_STAGES names (in order, in the work
# folder's build/flow) and, for each, counts the placed cells with and without
# taps and sorts the cells that the stage added by cause:
#   tree   the cell drives a clock net (clock buffers, clock gates' copies)
#   hold   a delay cell (HB*) or a cell that hold repair named hold*
#   setup, slew and ports: buffers and inverters named by the repair
#          commands: rebuffer*, split* and clone* (setup), wire*, max_* and
#          load_slew* (slew, capacitance and long wires), input*/output*
#          (port buffers)
#   tie    tie cells
#   crossing copies  the grade's private copies of crossing gates (*_crossing*)
#   other  anything else, by its name's first word
# Removed cells are counted too. Fillers and decaps are not placed cells.
set stages [expr {[info exists ::env(BUDGET_STAGES)] ? $::env(BUDGET_STAGES) : "place cts grt route eco"}]
set ceiling 104000

# Each stage's database is read into a database of its own and destroyed
# after the count: clearing the session's database between reads crashed
# OpenROAD on the third read (malloc_consolidate, signal 6).
proc cells_of {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER}} continue
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set clock 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clock 1 }
    }
    dict set cells [$inst getName] [list [$master getName] $clock]
  }
  odb::dbDatabase_destroy $db
  return $cells
}

proc cause {name master clock} {
  set leaf [lindex [split [string map {\\ {}} $name] /] end]
  if {$clock} { return tree }
  if {[string match HB* $master] || [string match hold* $leaf]} { return hold }
  if {[regexp {^(rebuffer|split|clone)} $leaf]} { return setup }
  if {[regexp {^(wire|max_|load_slew)} $leaf]} { return slew }
  if {[regexp {^(input|output)\d} $leaf]} { return ports }
  if {[string match TIE* $master]} { return tie }
  if {[string match {*_crossing*} $leaf]} { return "crossing copies" }
  if {![regexp {^([A-Za-z]+)} $leaf -> word]} { set word "synthesis gate" }
  return "other ($word)"
}

set previous {}
foreach stage $stages {
  set path build/flow/$stage.odb
  if {![file readable $path]} { utl::error FLW 301 "no database $path" }
  set cells [cells_of $path]
  set taps 0
  dict for {name figures} $cells {
    if {[string match TAPCELL* [lindex $figures 0]]} { incr taps }
  }
  set total [dict size $cells]
  puts [format "budget %-6s %6d cells with taps (%5.1f%% of %d), %6d without" $stage $total \
    [expr {100.0 * $total / $ceiling}] $ceiling [expr {$total - $taps}]]
  if {[llength $previous]} {
    set added {}
    dict for {name figures} $cells {
      if {![dict exists $previous $name]} {
        dict incr added [cause $name {*}$figures]
      }
    }
    set removed 0
    dict for {name figures} $previous {
      if {![dict exists $cells $name]} { incr removed }
    }
    set line "budget $stage added:"
    foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $added] { append line " $kind $count," }
    puts "$line removed $removed"
  }
  set previous $cells
}
