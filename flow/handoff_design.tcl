# Final database and sign-off extraction for the hand-off views

set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
set handoff [expr {[info exists ::env(HANDOFF)] ? $::env(HANDOFF) : "build/handoff"}]
set stages [expr {[info exists ::env(HANDOFF_STAGES)] ? $::env(HANDOFF_STAGES) : "build/flow"}]
set extraction [expr {[info exists ::env(HANDOFF_SIGNOFF)] ? $::env(HANDOFF_SIGNOFF) : "build/signoff/kootenay_srs"}]/parasitics

# A mode's constraints: HANDOFF_SDC_func or HANDOFF_SDC_shift names another
# file than constraints/MODE.sdc (the 1,228.8 MHz grade's functional mode).
proc mode_sdc {mode} {
  set name HANDOFF_SDC_$mode
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return constraints/$mode.sdc
}

# One corner's libraries, into a named corner when several are loaded
proc read_corner {tag {corner ""}} {
  set liberty $::platform/lib/NLDM
  set into [expr {$corner eq "" ? {} : [list -corner $corner]}]
  foreach vt {LVT RVT SLVT} {
    read_liberty {*}$into $liberty/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty {*}$into $liberty/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty {*}$into $liberty/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty {*}$into $liberty/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    read_liberty {*}$into $liberty/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  }
  read_liberty {*}$into $liberty/fakeram_256x128.lib
  read_liberty {*}$into $liberty/fakeregfile_128x64.lib
}

# The tree builder escapes the slashes in the names that it makes under a
# kept module (clknet_leaf_8_u_engine\/datapath_clk), while the synthesized
# names and the extraction use plain ones. The names (2,280 in the final
# database) are made plain in the session, or those clock nets would go
# without parasitics.
proc read_final_database {} {
  read_db $::stages/final.odb
  set block [ord::get_db_block]
  set renamed 0
  foreach object [concat [$block getInsts] [$block getNets]] {
    if {[regsub -all {\\/} [$object getName] / plain]} {
      $object rename $plain
      incr renamed
    }
  }
  puts "names made plain: $renamed"
}

# The extraction's divider is |, so that the slashes inside names stay
# part of them.
proc read_extraction {tag {corner ""}} {
  set spef $::extraction/$tag.spef
  if {![file exists $spef]} { error "$spef is missing: run signoff on the final database first" }
  set into [expr {$corner eq "" ? {} : [list -corner $corner]}]
  set header [open $spef]
  set divider /
  while {[gets $header line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
  }
  close $header
  sta::set_path_divider $divider
  read_spef {*}$into $spef
  sta::set_path_divider /
}
