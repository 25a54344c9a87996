# Kootenay-SRS functional mode, in ps and fF

# core_clk
create_clock -name core_clk -period 904 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# ring_clk
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 300 [get_clocks ring_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have only a typical view, so they carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# Functional mode holds both test controls low. The layout flow releases
# them after reading this file, because OpenSTA passes no edge through a
# clock gate whose test enable is held at 1.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Element stream, west
set stream_in [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast}]
set_input_delay {*}$core_outside -max 400 $stream_in
set_input_delay {*}$core_outside -min 0 $stream_in
set_output_delay {*}$core_outside -max 400 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_tready]

# Report stream, east
set_input_delay {*}$core_outside -max 470 [get_ports rpt_ready]
set_input_delay {*}$core_outside -min 0 [get_ports rpt_ready]
set report_out [get_ports {rpt_valid rpt_data[*]}]
set_output_delay {*}$core_outside -max 470 $report_out
set_output_delay {*}$core_outside -min 0 $report_out

# Register ring, north
set ring_in [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_outside -max 4500 $ring_in
set_input_delay {*}$ring_outside -min 0 $ring_in
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -max 4500 $ring_out
set_output_delay {*}$ring_outside -min 0 $ring_out

# Test ports, south
# Scan enable and test mode are held in both sign-off modes. Only the layout
# flow times them, from the clock edge, so that their trees get the period.
set_input_delay {*}$core_outside 0 [get_ports {scan_en test_mode}]

# Chain 15 holds the ring node's flops, so its ports are timed on ring_clk.
set core_scan_in {}
set core_scan_out {}
for {set k 0} {$k < 15} {incr k} {
  lappend core_scan_in "scan_in\[$k\]"
  lappend core_scan_out "scan_out\[$k\]"
}
set_input_delay {*}$core_outside -max 400 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 400 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring_outside -max 400 [get_ports {scan_in[15]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_outside -max 400 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[15]}]

# Resets
# The reset pins get an input delay only to be timed from a clocked start;
# the bound below replaces their clock relation.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set resets [get_ports {core_rst_n ring_rst_n}]
# Both reset pins are asynchronous and enter two-flop synchronizers in both
# domains, so they are bounded by one core period.
set_max_delay 904 -ignore_clock_latency -from $resets
# An asynchronous pin has no hold relation to either clock.
set_false_path -hold -from $resets

# Clock crossings
# core_clk and ring_clk are asynchronous. Every crossing enters a synchronizer
# or is held data qualified by one, so one core period bounds it.
set_max_delay 904 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Same bound from the ring node into the core domain
set_max_delay 904 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Same for the ring node into the core domain
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
