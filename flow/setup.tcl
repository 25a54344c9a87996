# Slow-corner libraries and timing settings shared by the stages

set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl

# Standard cells come first, so that the SDC is read in their ps and fF.
proc read_libraries {} {
  set liberty $::platform/lib/NLDM
  foreach vt {LVT RVT SLVT} {
    read_liberty $liberty/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $liberty/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $liberty/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $liberty/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $liberty/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  }
  read_liberty $liberty/fakeram_256x128.lib
  read_liberty $liberty/fakeregfile_128x64.lib
}

# Parasitics, repair cells and the functional constraints. The test controls
# are released after the SDC, because an ICG whose test enable is held at 1
# passes no edge in OpenSTA and would leave its registers untimed; shift paths
# then also get hold repair.
proc timing_setup {} {
  source $::platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
  set_routing_layers -signal M2-M7 -clock M4-M7

  # The weak xp and x1p cells crowd the routing. SLVT stays free for repair
  # and is counted after placement.
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}

  read_sdc constraints/func.sdc
  unset_case_analysis [get_ports {scan_en test_mode}]
}
