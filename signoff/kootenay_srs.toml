include = "signoff/kootenay_srs.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

# Port budgets of the test ports, and of every port in scan shift

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["s_axis_*"]
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["rpt_*"]
modes = ["shift"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Port drivers and loads

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by the layout flow after placement"

# Clock-domain crossings
# core_clk and ring_clk are asynchronous, and only the ring node runs on ring_clk
# (Kootenay-SRS specification, Clocks, resets and modes).

# Resets and their test bypass
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
to = ["u_core_reset_sync.stage1_n", "u_ring_reset_sync.stage1_n", "u_core_reset_ring_sync.stage1_n", "u_ring_reset_core_sync.stage1_n"]
modes = ["func"]
reason = "both reset pins are asynchronous, and each enters a two-flop synchronizer in its own domain and one in the other domain; the second stage drives the synchronous resets (Kootenay-SRS specification, Clocks, resets and modes)"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in test, test_mode hands each reset pin straight to the synchronous resets past its synchronizer, for capture control, so the pins are driven by the tester and not synchronized (Kootenay-SRS specification, Clocks, resets and modes)"

# Handshake levels
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request"]
to = ["u_regs.u_request_sync.stage1"]
reason = "request is a level from a ring_clk register; the node raises it with address, data and direction already held, and lowers it only once it has seen acknowledge (Kootenay-SRS specification, Register handshake)"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge"]
to = ["u_ring_node.u_acknowledge_sync.stage1"]
reason = "acknowledge is a level from a core_clk register, raised with the response held and lowered only after request has been seen low (Kootenay-SRS specification, Register handshake)"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_resetting"]
to = ["u_ring_node.u_resetting_sync.stage1"]
reason = "core_resetting is a level from a core_clk register, held high from a core reset until the node's echo is seen, so a short core reset still reaches the ring (Kootenay-SRS specification, Register handshake)"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_resetting_sync.data_out"]
to = ["u_regs.u_echo_sync.stage1"]
reason = "the echo of core_resetting is the last stage of the node's own synchronizer, a ring_clk level that the core waits on high and then low before it serves requests (Kootenay-SRS specification, Register handshake)"

# Held access and response
[[crossing]]
scheme = "qualified"
from = ["u_ring_node.address", "u_ring_node.write_data", "u_ring_node.buffer"]
reason = "address, write data and the direction bits of the header are held in the node's packet buffer, which takes no new packet while its access is pending; the core registers them through u_capture_gate only when the synchronized request is high, at least two core cycles after request rose (Kootenay-SRS specification, Register handshake)"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_data", "u_regs.response_nack"]
reason = "the response is loaded in the core cycle in which acknowledge rises and is held until the next access, which cannot start before request has fallen; the node takes it only when its synchronized acknowledge is high (Kootenay-SRS specification, Register handshake)"

# Ring scan chain output
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["func"]
reason = "the last flop of the ring_clk scan chain drives its scan output, which the SDC times on core_clk; in mission mode the scan outputs are not read, and in scan shift the chain is shifted and unloaded on ring_clk alone"

# Power
# Static IR drop is fed at the chip's power bumps, one per rail on a 40 um grid over the block,
# each along the M9 strap of its rail under its pad (Kootenay-SRS design review, R8). The activity
# is that of the testbench's workload run.
[power]
workload = "test=workload"

# Bump feeds, generated by signoff/bumps.py
sources.VDD = [
  ["M9", 18.26, 5.96], ["M9", 18.26, 7.56], ["M9", 18.26, 9.16], ["M9", 18.26, 10.76], ["M9", 18.26, 12.36], ["M9", 18.26, 13.96], ["M9", 18.26, 15.56], ["M9", 18.26, 17.16], ["M9", 18.26, 18.76], ["M9", 18.26, 20.36],
  ["M9", 50.66, 5.96], ["M9", 50.66, 7.56], ["M9", 50.66, 9.16], ["M9", 50.66, 10.76], ["M9", 50.66, 12.36], ["M9", 50.66, 13.96], ["M9", 50.66, 15.56], ["M9", 50.66, 17.16], ["M9", 50.66, 18.76], ["M9", 50.66, 20.36],
  ["M9", 93.86, 5.96], ["M9", 93.86, 7.56], ["M9", 93.86, 9.16], ["M9", 93.86, 10.76], ["M9", 93.86, 12.36], ["M9", 93.86, 13.96], ["M9", 93.86, 15.56], ["M9", 93.86, 17.16], ["M9", 93.86, 18.76], ["M9", 93.86, 20.36],
  ["M9", 137.06, 5.96], ["M9", 137.06, 7.56], ["M9", 137.06, 9.16], ["M9", 137.06, 10.76], ["M9", 137.06, 12.36], ["M9", 137.06, 13.96], ["M9", 137.06, 15.56], ["M9", 137.06, 17.16], ["M9", 137.06, 18.76], ["M9", 137.06, 20.36],
  ["M9", 169.46, 5.96], ["M9", 169.46, 7.56], ["M9", 169.46, 9.16], ["M9", 169.46, 10.76], ["M9", 169.46, 12.36], ["M9", 169.46, 13.96], ["M9", 169.46, 15.56], ["M9", 169.46, 17.16], ["M9", 169.46, 18.76], ["M9", 169.46, 20.36],
  ["M9", 212.66, 5.96], ["M9", 212.66, 7.56], ["M9", 212.66, 9.16], ["M9", 212.66, 10.76], ["M9", 212.66, 12.36], ["M9", 212.66, 13.96], ["M9", 212.66, 15.56], ["M9", 212.66, 17.16], ["M9", 212.66, 18.76], ["M9", 212.66, 20.36],
  ["M9", 18.26, 45.96], ["M9", 18.26, 47.56], ["M9", 18.26, 49.16], ["M9", 18.26, 50.76], ["M9", 18.26, 52.36], ["M9", 18.26, 53.96], ["M9", 18.26, 55.56], ["M9", 18.26, 57.16], ["M9", 18.26, 58.76], ["M9", 18.26, 60.36],
  ["M9", 50.66, 45.96], ["M9", 50.66, 47.56], ["M9", 50.66, 49.16], ["M9", 50.66, 50.76], ["M9", 50.66, 52.36], ["M9", 50.66, 53.96], ["M9", 50.66, 55.56], ["M9", 50.66, 57.16], ["M9", 50.66, 58.76], ["M9", 50.66, 60.36],
  ["M9", 93.86, 45.96], ["M9", 93.86, 47.56], ["M9", 93.86, 49.16], ["M9", 93.86, 50.76], ["M9", 93.86, 52.36], ["M9", 93.86, 53.96], ["M9", 93.86, 55.56], ["M9", 93.86, 57.16], ["M9", 93.86, 58.76], ["M9", 93.86, 60.36],
  ["M9", 137.06, 45.96], ["M9", 137.06, 47.56], ["M9", 137.06, 49.16], ["M9", 137.06, 50.76], ["M9", 137.06, 52.36], ["M9", 137.06, 53.96], ["M9", 137.06, 55.56], ["M9", 137.06, 57.16], ["M9", 137.06, 58.76], ["M9", 137.06, 60.36],
  ["M9", 169.46, 45.96], ["M9", 169.46, 47.56], ["M9", 169.46, 49.16], ["M9", 169.46, 50.76], ["M9", 169.46, 52.36], ["M9", 169.46, 53.96], ["M9", 169.46, 55.56], ["M9", 169.46, 57.16], ["M9", 169.46, 58.76], ["M9", 169.46, 60.36],
  ["M9", 212.66, 45.96], ["M9", 212.66, 47.56], ["M9", 212.66, 49.16], ["M9", 212.66, 50.76], ["M9", 212.66, 52.36], ["M9", 212.66, 53.96], ["M9", 212.66, 55.56], ["M9", 212.66, 57.16], ["M9", 212.66, 58.76], ["M9", 212.66, 60.36],
  ["M9", 18.26, 85.96], ["M9", 18.26, 87.56], ["M9", 18.26, 89.16], ["M9", 18.26, 90.76], ["M9", 18.26, 92.36], ["M9", 18.26, 93.96], ["M9", 18.26, 95.56], ["M9", 18.26, 97.16], ["M9", 18.26, 98.76], ["M9", 18.26, 100.36],
  ["M9", 50.66, 85.96], ["M9", 50.66, 87.56], ["M9", 50.66, 89.16], ["M9", 50.66, 90.76], ["M9", 50.66, 92.36], ["M9", 50.66, 93.96], ["M9", 50.66, 95.56], ["M9", 50.66, 97.16], ["M9", 50.66, 98.76], ["M9", 50.66, 100.36],
  ["M9", 93.86, 85.96], ["M9", 93.86, 87.56], ["M9", 93.86, 89.16], ["M9", 93.86, 90.76], ["M9", 93.86, 92.36], ["M9", 93.86, 93.96], ["M9", 93.86, 95.56], ["M9", 93.86, 97.16], ["M9", 93.86, 98.76], ["M9", 93.86, 100.36],
  ["M9", 137.06, 85.96], ["M9", 137.06, 87.56], ["M9", 137.06, 89.16], ["M9", 137.06, 90.76], ["M9", 137.06, 92.36], ["M9", 137.06, 93.96], ["M9", 137.06, 95.56], ["M9", 137.06, 97.16], ["M9", 137.06, 98.76], ["M9", 137.06, 100.36],
  ["M9", 169.46, 85.96], ["M9", 169.46, 87.56], ["M9", 169.46, 89.16], ["M9", 169.46, 90.76], ["M9", 169.46, 92.36], ["M9", 169.46, 93.96], ["M9", 169.46, 95.56], ["M9", 169.46, 97.16], ["M9", 169.46, 98.76], ["M9", 169.46, 100.36],
  ["M9", 212.66, 85.96], ["M9", 212.66, 87.56], ["M9", 212.66, 89.16], ["M9", 212.66, 90.76], ["M9", 212.66, 92.36], ["M9", 212.66, 93.96], ["M9", 212.66, 95.56], ["M9", 212.66, 97.16], ["M9", 212.66, 98.76], ["M9", 212.66, 100.36],
  ["M9", 18.26, 125.96], ["M9", 18.26, 127.56], ["M9", 18.26, 129.16], ["M9", 18.26, 130.76], ["M9", 18.26, 132.36], ["M9", 18.26, 133.96], ["M9", 18.26, 135.56], ["M9", 18.26, 137.16], ["M9", 18.26, 138.76], ["M9", 18.26, 140.36],
  ["M9", 50.66, 125.96], ["M9", 50.66, 127.56], ["M9", 50.66, 129.16], ["M9", 50.66, 130.76], ["M9", 50.66, 132.36], ["M9", 50.66, 133.96], ["M9", 50.66, 135.56], ["M9", 50.66, 137.16], ["M9", 50.66, 138.76], ["M9", 50.66, 140.36],
  ["M9", 93.86, 125.96], ["M9", 93.86, 127.56], ["M9", 93.86, 129.16], ["M9", 93.86, 130.76], ["M9", 93.86, 132.36], ["M9", 93.86, 133.96], ["M9", 93.86, 135.56], ["M9", 93.86, 137.16], ["M9", 93.86, 138.76], ["M9", 93.86, 140.36],
  ["M9", 137.06, 125.96], ["M9", 137.06, 127.56], ["M9", 137.06, 129.16], ["M9", 137.06, 130.76], ["M9", 137.06, 132.36], ["M9", 137.06, 133.96], ["M9", 137.06, 135.56], ["M9", 137.06, 137.16], ["M9", 137.06, 138.76], ["M9", 137.06, 140.36],
  ["M9", 169.46, 125.96], ["M9", 169.46, 127.56], ["M9", 169.46, 129.16], ["M9", 169.46, 130.76], ["M9", 169.46, 132.36], ["M9", 169.46, 133.96], ["M9", 169.46, 135.56], ["M9", 169.46, 137.16], ["M9", 169.46, 138.76], ["M9", 169.46, 140.36],
  ["M9", 212.66, 125.96], ["M9", 212.66, 127.56], ["M9", 212.66, 129.16], ["M9", 212.66, 130.76], ["M9", 212.66, 132.36], ["M9", 212.66, 133.96], ["M9", 212.66, 135.56], ["M9", 212.66, 137.16], ["M9", 212.66, 138.76], ["M9", 212.66, 140.36],
]
sources.VSS = [
  ["M9", 37.26, 25.96], ["M9", 37.26, 27.56], ["M9", 37.26, 29.16], ["M9", 37.26, 30.76], ["M9", 37.26, 32.36], ["M9", 37.26, 33.96], ["M9", 37.26, 35.56], ["M9", 37.26, 37.16], ["M9", 37.26, 38.76], ["M9", 37.26, 40.36],
  ["M9", 69.66, 25.96], ["M9", 69.66, 27.56], ["M9", 69.66, 29.16], ["M9", 69.66, 30.76], ["M9", 69.66, 32.36], ["M9", 69.66, 33.96], ["M9", 69.66, 35.56], ["M9", 69.66, 37.16], ["M9", 69.66, 38.76], ["M9", 69.66, 40.36],
  ["M9", 112.86, 25.96], ["M9", 112.86, 27.56], ["M9", 112.86, 29.16], ["M9", 112.86, 30.76], ["M9", 112.86, 32.36], ["M9", 112.86, 33.96], ["M9", 112.86, 35.56], ["M9", 112.86, 37.16], ["M9", 112.86, 38.76], ["M9", 112.86, 40.36],
  ["M9", 156.06, 25.96], ["M9", 156.06, 27.56], ["M9", 156.06, 29.16], ["M9", 156.06, 30.76], ["M9", 156.06, 32.36], ["M9", 156.06, 33.96], ["M9", 156.06, 35.56], ["M9", 156.06, 37.16], ["M9", 156.06, 38.76], ["M9", 156.06, 40.36],
  ["M9", 199.26, 25.96], ["M9", 199.26, 27.56], ["M9", 199.26, 29.16], ["M9", 199.26, 30.76], ["M9", 199.26, 32.36], ["M9", 199.26, 33.96], ["M9", 199.26, 35.56], ["M9", 199.26, 37.16], ["M9", 199.26, 38.76], ["M9", 199.26, 40.36],
  ["M9", 231.66, 25.96], ["M9", 231.66, 27.56], ["M9", 231.66, 29.16], ["M9", 231.66, 30.76], ["M9", 231.66, 32.36], ["M9", 231.66, 33.96], ["M9", 231.66, 35.56], ["M9", 231.66, 37.16], ["M9", 231.66, 38.76], ["M9", 231.66, 40.36],
  ["M9", 37.26, 65.96], ["M9", 37.26, 67.56], ["M9", 37.26, 69.16], ["M9", 37.26, 70.76], ["M9", 37.26, 72.36], ["M9", 37.26, 73.96], ["M9", 37.26, 75.56], ["M9", 37.26, 77.16], ["M9", 37.26, 78.76], ["M9", 37.26, 80.36],
  ["M9", 69.66, 65.96], ["M9", 69.66, 67.56], ["M9", 69.66, 69.16], ["M9", 69.66, 70.76], ["M9", 69.66, 72.36], ["M9", 69.66, 73.96], ["M9", 69.66, 75.56], ["M9", 69.66, 77.16], ["M9", 69.66, 78.76], ["M9", 69.66, 80.36],
  ["M9", 112.86, 65.96], ["M9", 112.86, 67.56], ["M9", 112.86, 69.16], ["M9", 112.86, 70.76], ["M9", 112.86, 72.36], ["M9", 112.86, 73.96], ["M9", 112.86, 75.56], ["M9", 112.86, 77.16], ["M9", 112.86, 78.76], ["M9", 112.86, 80.36],
  ["M9", 156.06, 65.96], ["M9", 156.06, 67.56], ["M9", 156.06, 69.16], ["M9", 156.06, 70.76], ["M9", 156.06, 72.36], ["M9", 156.06, 73.96], ["M9", 156.06, 75.56], ["M9", 156.06, 77.16], ["M9", 156.06, 78.76], ["M9", 156.06, 80.36],
  ["M9", 199.26, 65.96], ["M9", 199.26, 67.56], ["M9", 199.26, 69.16], ["M9", 199.26, 70.76], ["M9", 199.26, 72.36], ["M9", 199.26, 73.96], ["M9", 199.26, 75.56], ["M9", 199.26, 77.16], ["M9", 199.26, 78.76], ["M9", 199.26, 80.36],
  ["M9", 231.66, 65.96], ["M9", 231.66, 67.56], ["M9", 231.66, 69.16], ["M9", 231.66, 70.76], ["M9", 231.66, 72.36], ["M9", 231.66, 73.96], ["M9", 231.66, 75.56], ["M9", 231.66, 77.16], ["M9", 231.66, 78.76], ["M9", 231.66, 80.36],
  ["M9", 37.26, 105.96], ["M9", 37.26, 107.56], ["M9", 37.26, 109.16], ["M9", 37.26, 110.76], ["M9", 37.26, 112.36], ["M9", 37.26, 113.96], ["M9", 37.26, 115.56], ["M9", 37.26, 117.16], ["M9", 37.26, 118.76], ["M9", 37.26, 120.36],
  ["M9", 69.66, 105.96], ["M9", 69.66, 107.56], ["M9", 69.66, 109.16], ["M9", 69.66, 110.76], ["M9", 69.66, 112.36], ["M9", 69.66, 113.96], ["M9", 69.66, 115.56], ["M9", 69.66, 117.16], ["M9", 69.66, 118.76], ["M9", 69.66, 120.36],
  ["M9", 112.86, 105.96], ["M9", 112.86, 107.56], ["M9", 112.86, 109.16], ["M9", 112.86, 110.76], ["M9", 112.86, 112.36], ["M9", 112.86, 113.96], ["M9", 112.86, 115.56], ["M9", 112.86, 117.16], ["M9", 112.86, 118.76], ["M9", 112.86, 120.36],
  ["M9", 156.06, 105.96], ["M9", 156.06, 107.56], ["M9", 156.06, 109.16], ["M9", 156.06, 110.76], ["M9", 156.06, 112.36], ["M9", 156.06, 113.96], ["M9", 156.06, 115.56], ["M9", 156.06, 117.16], ["M9", 156.06, 118.76], ["M9", 156.06, 120.36],
  ["M9", 199.26, 105.96], ["M9", 199.26, 107.56], ["M9", 199.26, 109.16], ["M9", 199.26, 110.76], ["M9", 199.26, 112.36], ["M9", 199.26, 113.96], ["M9", 199.26, 115.56], ["M9", 199.26, 117.16], ["M9", 199.26, 118.76], ["M9", 199.26, 120.36],
  ["M9", 231.66, 105.96], ["M9", 231.66, 107.56], ["M9", 231.66, 109.16], ["M9", 231.66, 110.76], ["M9", 231.66, 112.36], ["M9", 231.66, 113.96], ["M9", 231.66, 115.56], ["M9", 231.66, 117.16], ["M9", 231.66, 118.76], ["M9", 231.66, 120.36],
  ["M9", 37.26, 145.96], ["M9", 37.26, 147.56], ["M9", 37.26, 149.16], ["M9", 37.26, 150.76], ["M9", 37.26, 152.36], ["M9", 37.26, 153.96], ["M9", 37.26, 155.56], ["M9", 37.26, 157.16], ["M9", 37.26, 158.76], ["M9", 37.26, 160.36],
  ["M9", 69.66, 145.96], ["M9", 69.66, 147.56], ["M9", 69.66, 149.16], ["M9", 69.66, 150.76], ["M9", 69.66, 152.36], ["M9", 69.66, 153.96], ["M9", 69.66, 155.56], ["M9", 69.66, 157.16], ["M9", 69.66, 158.76], ["M9", 69.66, 160.36],
  ["M9", 112.86, 145.96], ["M9", 112.86, 147.56], ["M9", 112.86, 149.16], ["M9", 112.86, 150.76], ["M9", 112.86, 152.36], ["M9", 112.86, 153.96], ["M9", 112.86, 155.56], ["M9", 112.86, 157.16], ["M9", 112.86, 158.76], ["M9", 112.86, 160.36],
  ["M9", 156.06, 145.96], ["M9", 156.06, 147.56], ["M9", 156.06, 149.16], ["M9", 156.06, 150.76], ["M9", 156.06, 152.36], ["M9", 156.06, 153.96], ["M9", 156.06, 155.56], ["M9", 156.06, 157.16], ["M9", 156.06, 158.76], ["M9", 156.06, 160.36],
  ["M9", 199.26, 145.96], ["M9", 199.26, 147.56], ["M9", 199.26, 149.16], ["M9", 199.26, 150.76], ["M9", 199.26, 152.36], ["M9", 199.26, 153.96], ["M9", 199.26, 155.56], ["M9", 199.26, 157.16], ["M9", 199.26, 158.76], ["M9", 199.26, 160.36],
  ["M9", 231.66, 145.96], ["M9", 231.66, 147.56], ["M9", 231.66, 149.16], ["M9", 231.66, 150.76], ["M9", 231.66, 152.36], ["M9", 231.66, 153.96], ["M9", 231.66, 155.56], ["M9", 231.66, 157.16], ["M9", 231.66, 158.76], ["M9", 231.66, 160.36],
]
# End of bump feeds
