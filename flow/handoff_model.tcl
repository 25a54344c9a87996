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
set_propagated_clock [all_clocks]

write_timing_model -library_name $view -cell_name kootenay_srs $handoff/$view.lib
