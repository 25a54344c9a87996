# Slow and fast corners for the stages from the clock tree on
#
# Placement works at the slow corner alone (setup.tcl). From the clock tree
# on, repair sees both corners: setup binds at SS, hold at FF. The SRAM macros
# have only a typical view, which stands in both corners with twice the cell
# derate (constraints/func.sdc).

proc read_corner_libraries {} {
  set liberty $::platform/lib/NLDM
  define_corners slow fast
  foreach {corner tag} {slow SS fast FF} {
    foreach vt {LVT RVT SLVT} {
      read_liberty -corner $corner $liberty/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
      read_liberty -corner $corner $liberty/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
      read_liberty -corner $corner $liberty/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
      read_liberty -corner $corner $liberty/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
      read_liberty -corner $corner $liberty/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    }
    read_liberty -corner $corner $liberty/fakeram_256x128.lib
    read_liberty -corner $corner $liberty/fakeregfile_128x64.lib
  }
}

# Constraints once the tree is built: the SDC is read again with
# clock_tree_built set, so that the port budgets count from the tree's mean
# arrival at every corner, and the clocks are propagated.
proc built_tree_timing {} {
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
  unset_case_analysis [get_ports {scan_en test_mode}]
  set_propagated_clock [all_clocks]
}

# The HB delay cells are freed for hold repair; the platform's xp bar
# holds them otherwise.
proc free_delay_cells {} {
  unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
                  HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
}

# Liberty cells without a layout (such as the SLVT CKINVDCx20) are barred,
# or the tree builder picks one as a dummy load and stops (CTS-0118).
proc bar_cells_without_layout {} {
  set barred {}
  foreach cell [get_lib_cells */*] {
    set name [get_name $cell]
    if {[[ord::get_db] findMaster $name] eq "NULL"} { lappend barred $name }
  }
  set barred [lsort -unique $barred]
  if {[llength $barred]} { set_dont_use $barred }
  puts "liberty cells without a layout, barred: [llength $barred] ([join [lrange $barred 0 5] { }])"
}
