name,figure,value
kootenay_srs,bench_slot_cycles,364077
kootenay_srs,bench_transform_cycles,1361
kootenay_srs,cell_area_um2,13110.9
kootenay_srs,core_area_um2,38668.5
kootenay_srs,die_area_um2,40422.8
kootenay_srs,excepted_endpoints,5104
kootenay_srs,exceptions,14
kootenay_srs,hold_slack_ns,0.006156
kootenay_srs,max_delays_ns,10.904
kootenay_srs,period_ns,0.904
kootenay_srs,power_mw,95.9277
kootenay_srs,setup_slack_ns,0.011797
kootenay_srs,synth_cells,91857
kootenay_srs,timed_endpoints,45844
kootenay_srs,wire_length_um,607781
kootenay_srs_1106,bench_slot_cycles,364077
kootenay_srs_1106,bench_transform_cycles,1361
kootenay_srs_1106,cell_area_um2,13220.5
kootenay_srs_1106,core_area_um2,38668.5
kootenay_srs_1106,die_area_um2,40422.8
kootenay_srs_1106,excepted_endpoints,5090
kootenay_srs_1106,exceptions,14
kootenay_srs_1106,hold_slack_ns,0.008005
kootenay_srs_1106,max_delays_ns,10.904
kootenay_srs_1106,period_ns,0.904
kootenay_srs_1106,power_mw,96.0375
kootenay_srs_1106,setup_slack_ns,0.019007
kootenay_srs_1106,synth_cells,91928
kootenay_srs_1106,timed_endpoints,45856
kootenay_srs_1106,wire_length_um,598631
kootenay_srs_1229,bench_slot_cycles,364077
kootenay_srs_1229,bench_transform_cycles,1361
kootenay_srs_1229,cell_area_um2,13497.1
kootenay_srs_1229,core_area_um2,38668.5
kootenay_srs_1229,die_area_um2,40422.8
kootenay_srs_1229,excepted_endpoints,5090
kootenay_srs_1229,exceptions,14
kootenay_srs_1229,hold_slack_ns,0.006628
kootenay_srs_1229,max_delays_ns,10.813
kootenay_srs_1229,period_ns,0.813
kootenay_srs_1229,power_mw,106.666
kootenay_srs_1229,setup_slack_ns,0.012656
kootenay_srs_1229,synth_cells,91928
kootenay_srs_1229,timed_endpoints,45856
kootenay_srs_1229,wire_length_um,606322
kootenay_srs_eco,bench_slot_cycles,364077
kootenay_srs_eco,bench_transform_cycles,1361
kootenay_srs_eco,cell_area_um2,13147.3
kootenay_srs_eco,core_area_um2,38668.5
kootenay_srs_eco,die_area_um2,40422.8
kootenay_srs_eco,excepted_endpoints,5108
kootenay_srs_eco,exceptions,14
kootenay_srs_eco,hold_slack_ns,0.00803
kootenay_srs_eco,max_delays_ns,10.904
kootenay_srs_eco,period_ns,0.904
kootenay_srs_eco,power_mw,95.7841
kootenay_srs_eco,setup_slack_ns,0.015868
kootenay_srs_eco,synth_cells,92019
kootenay_srs_eco,timed_endpoints,45892
kootenay_srs_eco,wire_length_um,607841
