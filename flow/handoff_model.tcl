# Liberty view of the block at one corner, from the final database on the
# sign-off extraction, in functional mode, or in shift mode with
# HANDOFF_MODEL_MODE=shift (kootenay_srs_shift_CORNER.lib, from release 1.2)

source flow/handoff_design.tcl
set tag $::env(HANDOFF_CORNER)
set mode [expr {[info exists ::env(HANDOFF_MODEL_MODE)] ? $::env(HANDOFF_MODEL_MODE) : "func"}]
if {$mode ni {func shift}} { error "HANDOFF_MODEL_MODE is $mode, not func or shift" }
set view [expr {$mode eq "func" ? "kootenay_srs_$tag" : "kootenay_srs_${mode}_$tag"}]

read_corner $tag
read_final_database
read_extraction $tag

# Port drivers and loads are left out of the constraints. write_timing_model
# counts the clock port's driver into every arc, and its output tables add
# the load at the top to an arrival that already holds the SDC's 10 fF.
set source [open [mode_sdc $mode]]
set constraints [read $source]
close $source
set dropped [regsub -all -line {^(set_driving_cell|set_load) .*$} $constraints {} constraints]
if {[regexp {set_driving_cell|set_load} $constraints]} { error "a port driver or load is left in the constraints" }
puts "set_driving_cell and set_load lines left out: $dropped"
set unloaded $handoff/logs/${mode}_unloaded_$tag.sdc
set target [open $unloaded w]
puts -nonewline $target $constraints
close $target

# Clock tree built
set clock_tree_built 1
read_sdc $unloaded
# In shift mode the SDC holds scan_en and test_mode at 1, and so the clock
# gates' test enable; the platform's clock gate then passes no clock edge in
# the timer, and write_timing_model gives the gated chains' scan ports no arc.
# The shift view is written with the two ports free and the scan flops' SE
# pins held at 1 instead: the chains still shift, and the clock gates pass
# the clock. The view then also holds the data ports' paths at the shift
# clocks, a superset of what shift mode times.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  set flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
  set enables {}
  foreach pin [get_pins -of_objects $flops] {
    if {[get_property $pin lib_pin_name] eq "SE"} { lappend enables $pin }
  }
  if {[llength $enables] == 0 || [llength $enables] != [llength $flops]} {
    error "[llength $enables] scan enable pins on [llength $flops] scan flops"
  }
  set_case_analysis 1 $enables
  puts "scan enables held at 1: [llength $enables] of [llength $flops] scan flops"
}
set_propagated_clock [all_clocks]

write_timing_model -library_name $view -cell_name kootenay_srs $handoff/$view.lib
