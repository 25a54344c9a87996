# Kootenay-SRS

Kootenay-SRS is the uplink sounding-reference timing and frequency estimator of a 5G base-station
baseband chip, one block per 100 MHz carrier with eight receive antennas. Resource elements from
the OFDM front end are de-spread against the base sequence, turned into delay profiles by a
1,024-point block-floating-point IFFT over eight register-file banks, and reduced to per-user sums
of power, delay slope and frequency offset. A pipelined CORDIC and a first-order loop per UE turn
them into 6-bit timing-advance commands and 16-bit frequency-offset reports. The block runs at
1,105.92 MHz on ASAP7 with two 256x128 SRAMs and eight 128x64 register files, and is configured
over a byte-wide register ring on its own 100 MHz clock.

![placed design](runs/place_layout.png)

The block is **not signed off**. The design is placed with timing nearly met; the clock tree,
routing, GDS and the whole sign-off run are the next work. The figures below come from commit
94e3ff0, whose RTL is that of fceb55c (`make place`, `make bench` and `make signoff-function`).

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, OCV 5%, setup uncertainty 27 ps | 904 ps, no negative slack | WNS -3.6 ps, TNS -8.1 ps after placement, ideal clocks | runs/runs.rst, 94e3ff0 |
| hold at FF, uncertainty 10 ps | no negative slack | not run (no clock tree yet) | |
| ring clock | 100 MHz, uncertainty 300 ps | about +5 ns of setup slack after placement | runs/first_placement.rst |
| clock insertion and skew | at most 350 ps and 80 ps | not run | |
| port budgets | stream 400 ps, report 470 ps, ring 4.5 ns | held by the SDC; early sign-off sdc and constrained pass | `make early` |
| outline | 1.5:1 at 46% | core 245.16 x 162.00 um, die 249.48 x 166.32 um, 44.7% placed | runs/runs.rst, 94e3ff0 |
| routing layers | signals M1 to M7, M8 and M9 power only | held by the flow and `check_floorplan` | `make check-floorplan` |
| SLVT share | at most 28% of cells | 0.2% | runs/runs.rst, 94e3ff0 |
| static IR drop | at most 3% per rail | not run | |
| transform | at most 1,370 cycles | 1,361 cycles | testbench run `workload` |
| slot | at most 553,000 cycles | 364,077 cycles | testbench run `workload` |
| size | about 52,000 placed cells, ceiling 104,000 | 93,306 synthesized, 95,947 placed | runs/size_and_lanes.rst, 94e3ff0 |
| scan | 16 chains, clocks never mixed | 16 chains over 10,698 flops, one of them the ring clock's | `make check-floorplan`, 94e3ff0 |

## What is closed and what is open

Closed:
- Specification with the arithmetic to the bit, the interface with every meeting of requests, and
  the design review table (`doc/`).
- The bit-accurate reference model, the proof of the bank schedule, and the generated test
  vectors (`model/`, `tests/cases/`).
- The full RTL at 8 lanes (`rtl/`), with our own models of the SRAM, register file and clock gate
  cells (`models/`).
- The self-checking testbench, twelve runs (about 28 s together) that pass under `signoff run ...
  --only lock,design,bench,mutants`. Every run ends by comparing its users' UE words bit for bit
  with the reference model. The mutant draw catches 26 of 30 over all modules and 18 of 20 in
  control logic; line coverage is 98.3% and branch coverage 96.6% (not yet a gate, since the RTL
  is not frozen).
- Constraints by mode (`constraints/`) and the flow from synthesis through detailed placement,
  with the floorplan, power grid and scan chains scripted (`flow/`).

Open:
- Gate-level simulation, equivalence, crossings, the clock tree, hold, routing, GDS, power, IR
  drop, DRC and LVS have not been run; they need the routed design. The scan-shift simulation and
  the gate-level count of the 9-cycle read-to-write bound are not written yet.
- RTL freeze has not been declared, so the outline is not frozen either.
- Six mutant survivors remain, four in the draw over all modules and two in control logic. Four
  change nothing that the ports show (reset values that are always overwritten, a valid chain
  that the estimator does not read while idle, extra reads whose data is unused); a staging-write
  decode and the frequency-loop hold path were tried with extra tests that did not catch them.
- The block is 1.8 times its planned size (runs/size_and_lanes.rst).

## Building and testing

The project needs these tools on the machine: `signoff` (the sign-off command), OpenROAD and
OpenROAD-flow-scripts (`FLOW_HOME`, default `/opt/orfs/flow`) with its ASAP7 platform, Yosys with
the slang front end, Verilator 5, Icarus Verilog and Python 3. CI runs `.ci/run`, which checks
for them and runs the test command:

    make ci

`make ci` runs the lock comparison, the schedule proof, the vector check, the four-state
simulation, `signoff run signoff/kootenay_srs.toml --only lock,design,bench,mutants`, the flow
through placement with its checks (`make ci-flow`) and `signoff run --early` on the placed
database. Other targets:

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `scan`, `place` | one flow stage each, saved as a database under `build/flow/` |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make bench` | the testbench under `signoff` |
| `make early` | the early sign-off run on the placed database |
| `make fourstate` | Icarus four-state run of the RTL after reset |
| `make model-check` | the schedule proof and the vector check |
| `make vectors` | regenerates `tests/cases/` from the reference model |

`build/` holds every generated file and is never committed.
