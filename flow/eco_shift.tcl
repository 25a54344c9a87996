# Kootenay-SRS scan shift timing of an ECO database
#
# The ECO session holds the functional constraints, so shift mode is timed in
# a session of its own, on the database and parasitics that ECO_DB and
# ECO_SPEF name. Registers behind clock gates go untimed here, since OpenSTA
# passes no edge through an ICG whose test enable is held at 1. Their shift
# paths are timed in the ECO session, where the test controls are released.

read_db $::env(ECO_DB)
source flow/setup.tcl
source flow/corners.tcl
read_corner_libraries
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]

foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "shift %-4s setup WNS %7.1f ps TNS %8.1f ps, hold WNS %7.1f ps TNS %8.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
report_checks -corner fast -path_delay min -format summary -group_path_count 5
