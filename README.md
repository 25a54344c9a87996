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

The block is **not signed off**. The first full pass has been through the clock tree and global
route, and its detailed route had not converged when this was written, so there is no GDS and no
whole sign-off run yet. Layout figures below come from that pass, made with the flow of commit
94b9a47 on the RTL of fceb55c and the trial outline; function figures come from commit 0fb48f3,
at which the RTL is frozen. The record is runs/first_full_pass.rst.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, OCV 5%, setup uncertainty 27 ps | 904 ps, no negative slack | WNS -0.0 ps, TNS -0.0 ps after global route, on estimated parasitics | runs/first_full_pass.rst, 94b9a47 |
| hold at FF, uncertainty 10 ps | no negative slack | +8.0 ps after global route, on estimated parasitics | runs/first_full_pass.rst, 94b9a47 |
| ring clock | 100 MHz, uncertainty 300 ps | about +4 ns of setup slack after global route | runs/first_full_pass.rst, 94b9a47 |
| clock insertion and skew of `core_clk` | at most 350 ps and 80 ps at every corner | **387.5 ps and 96.0 ps at SS (missed)**, 249.8 ps and 65.9 ps at FF, on placement estimates | `make check-layout` on the clock-tree database, 94b9a47 |
| port budgets | stream 400 ps, report 470 ps, ring 4.5 ns | held by the SDC; early sign-off sdc and constrained pass | `make early` |
| outline | 1.5:1 at 46% | trial: die 249.48 x 166.32 um, 46.6% after global route; frozen: die 246.24 x 164.16 um, 45.6% | doc/specification.rst (RTL freeze) |
| routing layers | signals M1 to M7, M8 and M9 power only | held by the flow and checked at placement; not yet on routed wires | `make check-floorplan` |
| SLVT share | at most 28% of cells | 2.2% after global route | runs/first_full_pass.rst, 94b9a47 |
| static IR drop | at most 3% per rail | not run (needs the routed design) | |
| bank read to write | at most 9 cycles | 8 cycles at the bank pins, on RTL and on the placed and clock-tree netlists | `make gatelevel-latency`, 94b9a47 |
| transform | at most 1,370 cycles | 1,361 cycles | testbench run `workload`, 0fb48f3 |
| slot | at most 553,000 cycles | 364,077 cycles | testbench run `workload`, 0fb48f3 |
| size | about 52,000 placed cells, ceiling 104,000 | 91,867 synthesized at the frozen RTL; 96,750 placed (101,630 with taps) on the trial netlist after global route | doc/specification.rst, runs/first_full_pass.rst |
| scan | 16 chains, clocks never mixed | 16 chains over 10,687 flops, the ring node's always chain 15; all 16 shift a pattern in gate-level simulation | `make check-floorplan`, `make gatelevel-scan` |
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
  lock,design,bench,mutants,coverage`. The mutant draw catches 28 of 30 over all modules and 18 of
  20 in control logic.
- Constraints by mode (`constraints/`) and the flow from synthesis to GDS (`flow/`, `make cts grt
  route final gds`), with the floorplan on the frozen outline, the power grid, the scan chains, a
  clock tree in SLVT with the RAMs' clock pins on the register tree, and repair at SS and FF.
- Our own checks, each seen to fail on a bad input in `tests/cases/`: the layout check
  (`make check-layout`: utilization, placed cells, SLVT share, insertion and skew at SS and FF,
  aspect ratio, pin sides, routing layers), the scan-shift simulation, the four-state run on RTL
  and netlist, and the gate-level bank read-to-write count (`make gatelevel`). The layout check's
  clock cases have been seen to fail only on placement estimates, since no routed database
  exists yet to extract.
- Sign-off on the global-route database of the first pass, in every check that needs no routing:
  design, size, equiv, structure, crossings, placement, macros, grid and gatesim pass. The rtl
  check failed on a register-naming fault of synthesis, which the RTL now avoids (0fb48f3), and it
  passes on the new synthesis.

Open:
- Detailed routing of the first pass has not converged (390 violations after its fourth
  iteration, about five hours in all), so fill, GDS, antennas, routing, power, IR drop, DRC, LVS
  and timing on extracted parasitics have not been run. The cause of the slow route is not known
  yet.
- `core_clk` insertion delay and skew miss their limits at SS (387.5 ps and 96.0 ps against 350
  and 80 ps, on placement estimates); these stand in `signoff/pending`.
- The frozen outline, the chains that end on reset flops and the ring chain's ports on `ring_clk`
  are in the flow, and have been run only through placement.
- Two mutant survivors remain in each draw (run on 0fb48f3). Over all modules: the estimator's
  comb register reset to a different constant, and the CORDIC's valid chain with its reset
  inverted. In control logic: bank 7's read enable held at 1, and the staging-write decode
  inverted. The last was tried with extra tests in an earlier draw that did not catch it; the
  others have no better test yet.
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
