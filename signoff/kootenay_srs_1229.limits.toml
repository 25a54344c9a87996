# Kootenay-SRS sign-off limits of the 1,228.8 MHz grade, from the specification

kind = "block"
kit = "asap7"

# ceiling: twice the planned 52,000 placed cells
cells = 104000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# 2.5 mW for each data bank and 3 mW for the sequence and UE RAMs at 1,105.92 MHz,
# times 10/9 for the faster clock, rounded up
[power]
macro_mw.fakeregfile_128x64 = 2.8
macro_mw.fakeram_256x128 = 3.4

# Clocks by mode

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.813
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.300, 0.300]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = ["ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.300, 0.300]

# Port budgets outside the block, from the mean clock arrival at the registers

[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["rpt_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Throughput, from the testbench's full-slot workload

[[goal]]
figure = "bench_slot_cycles"
max = 553000

[[goal]]
figure = "bench_transform_cycles"
max = 1370

# Outline of release 1.1, kept so that the grade is a drop-in: die 246.24 x 164.16 um (1.5:1), from the frozen
# netlist at 46% utilization (Kootenay-SRS specification, Floorplan)

[[goal]]
figure = "die_area_um2"
min = 40400
max = 40430
