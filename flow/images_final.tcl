# Pictures of the routed design, or of an earlier stage, for runs/

# The final database unless IMAGE_STAGE names another stage's
set stage final
if {[info exists ::env(IMAGE_STAGE)]} { set stage $::env(IMAGE_STAGE) }
read_db build/flow/$stage.odb

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# Routed layout with the main units in colour
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false
gui::set_display_controls "Layers/V7" visible false
gui::set_display_controls "Layers/V8" visible false
set colours {u_engine 0 u_window 1 u_regs 2 u_ingest 3 u_estimator 4 u_banks 5 u_ue_port 6 u_ring_node 7}
foreach inst [$block getInsts] {
  if {[regexp {^([^/]+)/} [$inst getName] -> unit] && [dict exists $colours $unit]} {
    gui::highlight_inst [$inst getName] [dict get $colours $unit]
  }
}

# Legend in a strip east of the die
# We copy the swatch colours from the GUI's fixed list for highlight groups
# 0 to 7, since it cannot report a group's colour.
set swatches {green yellow cyan magenta red dark_green dark_magenta blue}
gui::set_display_controls "Misc/Labels" visible true
set x [expr {[lindex $area 2] + 6}]
set y [expr {[lindex $area 3] - 8}]
dict for {unit group} $colours {
  add_label -position [list $x $y] -anchor "left center" -color [lindex $swatches $group] -size 11 "\u2588\u2588"
  add_label -position [list [expr {$x + 11}] $y] -anchor "left center" -color white -size 11 $unit
  set y [expr {$y - 9}]
}
set legend_area [lreplace $area 2 2 [expr {[lindex $area 2] + 60}]]
save_image -resolution 0.35 -area $legend_area runs/${stage}_layout.png
gui::clear_highlights -1
gui::clear_labels

# Clock tree: buffers, gates and their nets
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Layers/M4" visible true
gui::set_display_controls "Layers/M5" visible true
gui::set_display_controls "Layers/M6" visible true
gui::set_display_controls "Layers/M7" visible true
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match clkbuf* [$inst getName]] || [string match delaybuf* [$inst getName]]} {
    gui::highlight_inst [$inst getName] 0
  } elseif {[string match ICG* $master]} {
    gui::highlight_inst [$inst getName] 1
  }
}
save_image -resolution 0.35 -area $area runs/${stage}_clock.png
exit
