# Kootenay-SRS

Kootenay-SRS is the uplink sounding-reference timing and frequency estimator of a 5G base-station
baseband chip, one block per 100 MHz carrier with eight receive antennas. Resource elements from
the OFDM front end are de-spread against the base sequence, turned into delay profiles by a
1,024-point block-floating-point IFFT over eight register-file banks, and reduced to per-user sums
of power, delay slope and frequency offset. A pipelined CORDIC and a first-order loop per UE turn
them into 6-bit timing-advance commands and 16-bit frequency-offset reports. The block runs at
1,105.92 MHz on ASAP7 with two 256x128 SRAMs and eight 128x64 register files, and is configured
over a byte-wide register ring on its own 100 MHz clock.

![first full pass after global route: engine green, window cyan, registers red, estimator yellow, ingest magenta, UE port blue](runs/grt_layout.png)

The block is **not signed off**. The second full pass, from the frozen RTL on the frozen outline
with the flow of commit a5e489a, has been through the clock tree and global route, and its
detailed route was still running when this was written, so there is no GDS and no whole
sign-off run yet. Layout figures below come from that pass; function figures come from commit
0fb48f3, at which the RTL is frozen, and from the testbench of 93f800d. The records are
runs/full_pass_frozen.rst and, for the first pass on the trial netlist, runs/first_full_pass.rst.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, OCV 5%, setup uncertainty 27 ps | 904 ps, no negative slack | WNS 0.0 ps, TNS 0.0 ps after global route, on estimated parasitics | runs/full_pass_frozen.rst, a5e489a |
| hold at FF, uncertainty 10 ps | no negative slack | +6.0 ps after global route, on estimated parasitics | runs/full_pass_frozen.rst, a5e489a |
| ring clock | 100 MHz, uncertainty 300 ps | about +4 ns of setup slack after global route | runs/full_pass_frozen.rst, a5e489a |
| clock insertion and skew of `core_clk` | at most 350 ps and 80 ps at every corner | **383.7 ps and 89.3 ps at SS (missed)**, 242.0 ps and 57.2 ps at FF, on placement estimates | `make check-layout` on the global-route database, a5e489a |
| port budgets | stream 400 ps, report 470 ps, ring 4.5 ns | held by the SDC; early sign-off sdc and constrained pass | `make early` |
| outline | 1.5:1 at 46% | die 246.24 x 164.16 um, 45.3% after placement and 47.3% after global route | doc/specification.rst (RTL freeze), runs/full_pass_frozen.rst |
| routing layers | signals M1 to M7, M8 and M9 power only | held by the flow and checked at placement; not yet on routed wires | `make check-floorplan` |
| SLVT share | at most 28% of cells | 1.7% after global route | runs/full_pass_frozen.rst, a5e489a |
| static IR drop | at most 3% per rail | not run (needs the routed design) | |
| bank read to write | at most 9 cycles | 8 cycles at the bank pins, on RTL and on the netlist after global route | `make gatelevel-latency`, a5e489a |
| transform | at most 1,370 cycles | 1,361 cycles | testbench run `workload`, 0fb48f3 |
| slot | at most 553,000 cycles | 364,077 cycles | testbench run `workload`, 0fb48f3 |
| size | about 52,000 placed cells, ceiling 104,000 | 91,867 synthesized at the frozen RTL; 94,599 placed (99,425 with taps) after global route | doc/specification.rst, runs/full_pass_frozen.rst |
| scan | 16 chains, clocks never mixed | 16 chains over 10,687 flops, the ring node's always chain 15; all 16 shift a pattern in gate-level simulation of the netlist after global route | `make check-floorplan`, `make gatelevel-scan`, a5e489a |
| coverage | 90% of lines and branches | 98.3% of lines, 96.6% of branches, nothing excluded | `signoff run ... --only coverage`, 0fb48f3 |

## What is closed and what is open

Closed:
- Specification with the arithmetic to the bit, the interface with every meeting of requests, and
  the design review table (`doc/`).
- The bit-accurate reference model, the proof of the bank schedule, and the generated test
  vectors (`model/`, `tests/cases/`).
- The full RTL at 8 lanes (`rtl/`), frozen at 0fb48f3, with our own models of the SRAM, register
  file and clock gate cells (`models/`). Later RTL changes need a reason from a report, a review
  or a failing test.
- The self-checking testbench, twelve runs that pass under `signoff run ... --only
  lock,design,bench,mutants,coverage`. The mutant draw catches 28 of 30 over all modules and 19 of
  20 in control logic (93f800d).
- Constraints by mode (`constraints/`) and the flow from synthesis to GDS (`flow/`, `make cts grt
  route final gds`), with the floorplan on the frozen outline, the power grid, the scan chains, a
  clock tree in SLVT with the RAMs' clock pins on the register tree, and repair at SS and FF.
- Our own checks, each seen to fail on a bad input in `tests/cases/`: the layout check
  (`make check-layout`: utilization, placed cells, SLVT share, insertion and skew at SS and FF,
  aspect ratio, pin sides, routing layers), the scan-shift simulation, the four-state run on RTL
  and netlist, and the gate-level bank read-to-write count (`make gatelevel`). All three
  gate-level checks pass on the netlist of the second pass after global route. The layout check's
  clock cases have been seen to fail only on placement estimates, since no routed database
  exists yet to extract.
- Sign-off on the global-route database of the first pass, in every check that needs no routing:
  design, size, equiv, structure, crossings, placement, macros, grid and gatesim pass. The rtl
  check failed on a register-naming fault of synthesis, which the RTL now avoids (0fb48f3), and it
  passes on the new synthesis.

Open:
- The second pass's detailed route had not ended when this was written (3,587 violations after
  its second iteration, against 5,927 in the first pass), so fill, GDS, antennas, routing,
  power, IR drop, DRC, LVS and timing on extracted parasitics have not been run on a routed
  database. Fill, GDS streaming and the sign-off plumbing were run on the global-route database,
  where they showed two flow faults that are now fixed (runs/full_pass_frozen.rst).
- `core_clk` insertion delay and skew miss their limits at SS (383.7 ps and 89.3 ps against 350
  and 80 ps, on placement estimates); these stand in `signoff/pending`. The builder's balancing
  buffers set the depth. With them taken out of a copy of the tree, the clock gates' inputs
  spread over 69 ps instead of 121 ps, and the latest branch is the committed user table's
  single gate with its 1,536 flops, at 360 ps.
- Three mutant survivors remain (run on 0fb48f3 with the testbench of 93f800d). Over all
  modules: the estimator's comb register reset to a different constant, and the CORDIC's valid
  chain with its reset inverted. In control logic: bank 7's read enable held at 1. We found no
  difference at the ports for any of the three: the comb register is loaded before it is read,
  the spurious valid pulse after reset meets an idle estimator, and the extra bank reads are
  never captured. The tool's equivalence proof gave up on all three within its time limit, so
  they stay listed.
- The block is 1.8 times its planned size (runs/size_and_lanes.rst).

## Building and testing

The project needs these tools on the machine: `signoff` (the sign-off command), OpenROAD and
OpenROAD-flow-scripts (`FLOW_HOME`, default `/opt/orfs/flow`) with its ASAP7 platform, Yosys with
the slang front end, Verilator 5, Icarus Verilog and Python 3. CI runs `.ci/run`, which checks
for them and runs the test command:

    make ci

`make ci` runs the lock comparison, the schedule proof, the vector check, the four-state
simulation, `signoff run signoff/kootenay_srs.toml --only lock,design,bench,mutants,coverage`, the flow
through placement with its checks (`make ci-flow`) and `signoff run --early` on the placed
database. Other targets:

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `scan`, `place`, `cts`, `grt`, `route`, `final` | one flow stage each, saved as a database under `build/flow/` |
| `make gds` | streams `build/flow/final.gds` from the final database |
| `make signoff` | builds through GDS, then runs the whole `signoff run` and our own layout and gate-level checks (hours) |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make check-layout` | utilization, cells, SLVT share, insertion and skew at SS and FF, aspect ratio, pin sides and routing layers of a database (`CHECK_DB`, default the final one) |
| `make gatelevel` | scan shift, four-state run and bank read-to-write count on a netlist (`GATE_NETLIST`, default the final one) |
| `make check-layout-cases`, `make gatelevel-bad` | the same checks on their bad inputs, which must fail |
| `make images`, `make images-final` | pictures of the placed and of the routed design for `runs/` |
| `make bench` | the testbench under `signoff` |
| `make early` | the early sign-off run on the placed database |
| `make fourstate` | Icarus four-state run of the RTL after reset |
| `make model-check` | the schedule proof and the vector check |
| `make vectors` | regenerates `tests/cases/` from the reference model |

`build/` holds every generated file and is never committed.
