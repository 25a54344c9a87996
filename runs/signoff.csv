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
