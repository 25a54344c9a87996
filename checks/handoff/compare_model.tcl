# Liberty arcs on a few ports against the block's own timing at the slow
# corner: the netlist on the sign-off extraction with the hand-off SDC

set views $::env(HANDOFF_VIEWS)
set timing $::env(HANDOFF_TIMING)
set liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set inputs {s_axis_tdata[0] rpt_ready ring_in_valid}
set outputs {rpt_data[0] s_axis_tready ring_out_valid}

foreach vt {LVT RVT SLVT} {
  read_liberty $liberty/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $liberty/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $liberty/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $liberty/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $liberty/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $liberty/fakeram_256x128.lib
read_liberty $liberty/fakeregfile_128x64.lib
read_verilog $views/kootenay_srs.v
link_design kootenay_srs

# Without the drivers, the constraints are those that the Liberty view was
# written from. The nominal run also sets every derate to 1.
set source [open $views/kootenay_srs_func.sdc]
set constraints [read $source]
close $source
if {$timing ne "driven"} { regsub -all -line {^set_driving_cell .*$} $constraints {} constraints }
set copy $::env(HANDOFF_OUT)/func_$timing.sdc
set target [open $copy w]
puts $target $constraints
close $target
read_sdc $copy
if {$timing eq "nominal"} {
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set_timing_derate -early -cell_delay 1.0 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
  set_timing_derate -late -cell_delay 1.0 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
}
read_spef $views/kootenay_srs_SS.spef

proc ps {seconds} { format %.1f [sta::time_sta_ui $seconds] }

# Inputs: delay from the port to the register, check margin and the capture
# clock's own latency, which give the register's setup or hold at the port
foreach port $inputs {
  foreach side {max min} {
    foreach edge {rise fall} {
      set ends [find_timing_paths -path_delay $side -${edge}_from [get_ports $port] -group_path_count 1]
      if {![llength $ends]} { error "no $side path from $edge of $port" }
      set end [lindex $ends 0]
      set path [$end path]
      set start [$path start_path]
      set delay [expr {[$end data_arrival_time] - [$start arrival]}]
      puts [format "BLOCK %s %s %s %s slack %s delay %s margin %s clock %s" $port $side $edge \
        [get_name [$end target_clk]] [ps [$end slack]] [ps $delay] [ps [$end margin]] [ps [$end target_clk_delay]]]
    }
  }
}

# Outputs: arrival at the port from the clock edge at the clock pin
foreach port $outputs {
  foreach edge {rise fall} {
    set ends [find_timing_paths -path_delay max -${edge}_to [get_ports $port] -group_path_count 1]
    if {![llength $ends]} { error "no path to $edge of $port" }
    set end [lindex $ends 0]
    puts [format "BLOCK %s out %s %s slack %s arrival %s" $port $edge [get_name [$end target_clk]] \
      [ps [$end slack]] [ps [$end data_arrival_time]]]
  }
}
