# Kootenay-SRS

Kootenay-SRS is the uplink sounding-reference timing and frequency estimator of a 5G base-station
baseband chip, one block per 100 MHz carrier with eight receive antennas. Resource elements from
the OFDM front end are de-spread against the base sequence, turned into delay profiles by a
1,024-point block-floating-point IFFT over eight register-file banks, and reduced to per-user sums
of power, delay slope and frequency offset. A pipelined CORDIC and a first-order loop per UE turn
them into 6-bit timing-advance commands and 16-bit frequency-offset reports. The block runs at
1,105.92 MHz on ASAP7 with two 256x128 SRAMs and eight 128x64 register files, and is configured
over a byte-wide register ring on its own 100 MHz clock.

![release run, final layout by unit: engine green, window yellow, registers cyan, estimator red, ingest magenta, banks dark green, UE port dark magenta, ring node blue](runs/release_final_layout.png)

The block is **signed off as release 1.0**. The release run (runs/release_run.rst) was one `make
signoff` on a clean checkout of commit cababb2 with an empty build folder (RTL frozen at 0fb48f3,
flow of 8229962): every stage rebuilt from committed files, detailed route clean after six
iterations, the ECO stage's threshold-voltage swaps (100 cells; they left no miss, so no cell was
added), fill, GDS, the whole sign-off in both modes and our own checks. The whole `signoff run`
ended `SIGNOFF PASS kootenay_srs: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults`, and `signoff run signoff/kootenay_srs.toml --release` on the same build gave the same
verdict with nothing open; `signoff/pending` is empty. Our layout check and the three gate-level
checks passed on the release database, and `make handoff` built all twelve views from it, which
`make handoff-check` read back. Layout and sign-off figures below come from the release run;
function figures come from 0fb48f3 and the testbench of 93f800d (5003d2e for the mutants), as the
sign-off run repeated them.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, OCV 5%, setup uncertainty 27 ps | 904 ps, no negative slack | WNS +15.9 ps at SS, +115.0 at TT, +147.5 at FF, TNS 0, on extracted parasitics | whole `signoff run`, release run 1.0, cababb2 |
| hold at FF, uncertainty 10 ps | no negative slack | +8.0 ps at FF, +12.9 at TT, +24.5 at SS, in both modes | whole `signoff run`, release run 1.0, cababb2 |
| ring clock | 100 MHz, uncertainty 300 ps | setup +4,034 ps at SS (`ring_out_data[2]`), hold at the ring ports +19.0 ps at FF; insertion 78.4 ps at SS | whole `signoff run`, release run 1.0 |
| signal slew | at most 320 ps | no pin over; worst 303.2 ps at SS | whole `signoff run`, release run 1.0 |
| layout rules | no DRC or LVS error | sign-off's drc passes on the 85 of 425 windows it draws; LVS by tracing metal to the cells' pins (the kit has no LVS deck); 0 antenna violations in `check_antennas` (the kit has no antenna rules) | whole `signoff run`, release run 1.0, cababb2 |
| clock insertion and skew of `core_clk` | at most 350 ps and 80 ps at every corner | 324.0 ps and 72.6 ps at SS, 222.0 ps and 54.7 ps at FF, on extracted wires; sign-off's flop skew 67.8 ps, port-register spread 22.5 ps, mean arrival 271.5 / 213.8 / 182.8 ps at SS / TT / FF | `make check-layout` and whole `signoff run`, release run 1.0 |
| clock slew | at most 60 ps | 52.8 ps worst, at TT | whole `signoff run`, release run 1.0 |
| port budgets | stream 400 ps, report 470 ps, ring 4.5 ns | held by the SDC; the sdc, constrained and exceptions checks pass; worst port slack +47.0 ps setup (`rpt_ready`), +8.4 ps hold (`s_axis_tuser[1]`) | whole `signoff run`, release run 1.0 |
| outline | 1.5:1 at 46% | die 246.24 x 164.16 um, 47.4% utilization in the final database | `make check-layout`, release run 1.0 |
| routing layers | signals M1 to M7, M8 and M9 power only | signals on M2 to M7, none on M8 and M9; detailed route clean after six iterations | `make check-layout`, release run 1.0 |
| SLVT share | at most 28% of cells | 2.0% in the final database | `make check-layout`, release run 1.0 |
| static IR drop | at most 3% per rail | 2.47% on VDD (17.3 mV, bank 2) and 2.57% on VSS (18.0 mV, bank 5) | whole `signoff run`, release run 1.0 |
| power | from the workload | 95.8 mW | whole `signoff run`, release run 1.0 |
| bank read to write | at most 9 cycles | 8 cycles at the bank pins, on RTL and on the final netlist; every bank's reads per transform equal the schedule's (1,164 at L = 96) | `make gatelevel-latency` on the final netlist of release run 1.0 |
| transform | at most 1,370 cycles | 1,361 cycles | testbench run `workload`, 0fb48f3 |
| slot | at most 553,000 cycles | 364,077 cycles | testbench run `workload`, 0fb48f3 |
| size | about 92,000 synthesized and 95,000 placed cells at 8 lanes (doc/specification.rst, Size), ceiling 104,000 placed | 91,857 synthesized beside the ten macros at the frozen RTL; 94,826 placed (99,652 with taps) in the final database | synthesis and `make check-layout`, release run 1.0 |
| scan | 16 chains, clocks never mixed | 16 chains over 10,687 flops, the ring node's always chain 15; all 16 shift a pattern in gate-level simulation of the final netlist | `make check-floorplan` (second pass), `make gatelevel-scan` (release run 1.0) |
| coverage | 90% of lines and branches | 98.3% of lines, 96.6% of branches, nothing excluded | `signoff run ... --only coverage`, 0fb48f3 |

## What is closed and what is open

Closed:
- Specification with the arithmetic to the bit and the planned size by unit, the interface with
  every meeting of requests, the integration notes, the hand-off description, the design review
  table and the testbench description (`doc/`).
- The bit-accurate reference model, the proof of the bank schedule, and the generated test
  vectors (`model/`, `tests/cases/`).
- The full RTL at 8 lanes (`rtl/`), frozen at 0fb48f3, with our own models of the SRAM, register
  file and clock gate cells (`models/`).
- The self-checking testbench, twelve runs that pass under `signoff run ... --only
  lock,design,bench,mutants,coverage`. The mutant draw catches 29 of 30 over all modules and 19 of
  20 in control logic (testbench of 5003d2e on the RTL of 0fb48f3).
- Constraints by mode (`constraints/`) and the flow from synthesis to GDS (`flow/`, `make cts grt
  route eco final gds`), with the floorplan on the frozen outline, the power grid with a grid of
  its own over the bank cluster, the scan chains, a designed clock tree (root buffer at the pin,
  cloned gates, leaves split at 60 um) with the RAMs' clock pins on the register tree, repair at SS
  and FF with margin, and the timing ECO stage on the extracted route.
- Our own checks, each seen to fail on a bad input in `tests/cases/`: the layout check
  (`make check-layout`), the scan-shift simulation, the four-state run on RTL and netlist, the
  gate-level bank check (`make gatelevel`), the hand-off read-back (`make handoff-check`) and the
  worst-path listing for run records (`flow/worst_paths.py`).
- Sign-off: release run 1.0 on a clean checkout, whole `signoff run` and `signoff run --release`
  both SIGNOFF PASS (runs/release_run.rst). Every class that the closure work set out to burn down
  (clock insertion, skew and slew; static IR drop; setup; hold at the ring and scan ports; signal
  slew; the route stage to its end) passes; the records of each pass are in `runs/`.
- Hand-off views: `make handoff` builds all twelve from the release database in under five
  minutes, and `make handoff-check` passes all 12 readers (doc/handoff.rst, with sizes and the
  Liberty views against the block's own timing).

Open (none of these keeps the block from sign-off):
- The DRC check draws 85 of the die's 425 windows; the others have not been checked.
- The ECO stage's cell rounds: none has finished a detailed route (runs/eco_stage.rst). Neither release run
  needed them.
- Two mutant survivors remain (run on 0fb48f3 with the testbench of 5003d2e). Over all modules:
  bit 12 of the CORDIC's valid chain without its reset. In control logic: bank 7's read enable
  held at 1. We found no difference at the ports for either, by reasoning and by comparing every
  port in every cycle against the unmutated RTL: the stray valid pulse after a reset meets an
  idle estimator, and the extra bank reads are never captured. Only a count of reads at the bank
  macro's pins shows the second, and the sign-off bench sees the ports alone; our gate-level
  bank check makes that count and fails on a copy with bank 7's read enable tied to 1 (1,352
  reads a transform against 1,164), though the sign-off draw still counts the mutant as a
  survivor. The tool's equivalence proof did not finish on either within its time limit, so they
  stay listed, with the reasoning in the testbench description.

## Release 1.0

Contents: the RTL of 0fb48f3 with its models, testbench, reference model and vectors; the
constraints of both modes; the flow from synthesis through the ECO stage to GDS; the sign-off
configuration with the locked limits; our own checks; the hand-off scripts, which build the GDS,
LEF abstract, Liberty views at SS, TT and FF, both netlists, SPEF at each corner and the SDC of
each mode from the final database; the specification, interface, integration notes and hand-off
description; and the run records in `runs/`.

Signed-off figures: release run 1.0, `make signoff` on a clean checkout of cababb2 (flow of
8229962), with `signoff run --release` passing on that build. The commit tagged `v1.0` adds only run records, documents and the worst-path listing script with its two test
cases to cababb2, so no flow stage's inputs
differ (the stages are stamped by content), and `signoff run --release` passed again on a
checkout of the tagged commit with the same build. The layout repeats exactly at a pinned thread
count: an earlier clean run of adaf1e8, on another machine, gave the same violation count at every
route iteration and byte-identical layout pictures.

Known limitations:
- The SRAM macros have typical-only timing models and no layout in the kit: every slack through a
  macro pin, the macros' clock arrivals, the power and the IR drop are estimates, and the GDS
  holds empty cells for them.
- DRC ran on 85 of 425 windows, and 47,588 markers in 18 rules that stock blocks also break were
  not judged; the kit has no LVS deck (sign-off traces metal to the cells' pins) and no antenna
  rules, and the LEF abstract carries no antenna data.
- The Liberty views are nominal and lack the 5% derate of the block's own timing (18 to 21 ps on
  `core_clk` input checks at SS, 39 to 50 ps on `ring_clk`); there is no shift-mode view.
- No capture mode is constrained and no test patterns were generated.
- Power (95.8 mW) comes from a zero-delay simulation of the workload, without glitches.
- Two mutant survivors stay listed (above).
- The block is about 92,000 synthesized cells against the statement of work's estimate of 52,000;
  the specification's Size section gives the planned size by unit and its reasons.

## Building and testing

The project needs these tools on the machine: `signoff` (the sign-off command), OpenROAD and
OpenROAD-flow-scripts (`FLOW_HOME`, default `/opt/orfs/flow`) with its ASAP7 platform, Yosys with
the slang front end, Verilator 5, Icarus Verilog and Python 3. CI runs `.ci/run`, which checks
for them and runs the test command:

    make ci

`make ci` runs eight steps in three groups side by side, on fixed core counts that add up to the
machine's 15 cores:

- the lock comparison, the schedule proof, the vector check and the four-state simulation, one
  after another on one core,
- `signoff run signoff/kootenay_srs.toml --only lock,design,bench,mutants,coverage -j 8`,
- the flow through placement on 7 threads (`make ci-place`), after which its three gates (`make
  ci-checks`, one core each) and `signoff run --early` on the placed database (`-j 4`) run
  together.

Each step prints a PASS or FAIL line when it ends and keeps its log in `build/ci/`, and CI fails
if any step fails or leaves no result. The flow is the longest group, as synthesis and placement
repair run on one thread. A clean run at commit 90cf2dc took 30 minutes at a median load of 21 on
the 15 cores, against 45 minutes at a load of 14 when every step ran one after another
(cca8fef). Since dc56b76 CI's placement skips `repair_design` too, which none of its gates
needs. The CI run that landed fd1c6e1, on a clean clone on this machine, passed all eight steps in
966 s (16.1 minutes), under the aim of 20 (runs/ci_time.rst); the CI run that landed cababb2 took
476 s, and `.ci/run` with an empty HOME on a clean clone of 511a0ba passed all eight steps in
399 s (6.7 minutes). Other targets:

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `scan`, `place`, `cts`, `grt`, `route`, `eco`, `final` | one flow stage each, saved as a database under `build/flow/` |
| `make gds` | streams `build/flow/final.gds` from the final database |
| `make final-without-eco` | fill, final database and GDS on the route database, skipping the timing ECO, to judge a pass at sign-off while its ECO is not done; the next `make final` builds from the ECO again |
| `make signoff` | builds through GDS, then runs the whole `signoff run` and our own layout and gate-level checks (hours) |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make check-layout` | utilization, cells, SLVT share, insertion and skew at SS and FF, aspect ratio, pin sides and routing layers of a database (`CHECK_DB`, default the final one) |
| `make gatelevel` | scan shift, four-state run, and bank read-to-write latency and read count on a netlist (`GATE_NETLIST`, default the final one) |
| `make handoff`, `make handoff-check` | the views for chip integration (GDS, LEF, Liberty at SS, TT and FF, both netlists, SPEF, SDC of each mode) from the final database and sign-off's extraction into `build/handoff/`, and their read-back against the netlist (doc/handoff.rst) |
| `make check-layout-cases`, `make gatelevel-bad` | the same checks on their bad inputs, which must fail |
| `make images`, `make images-final` | pictures of the placed and of the routed design for `runs/` |
| `make bench` | the testbench under `signoff` |
| `make early` | the early sign-off run on the placed database |
| `make ci-flow` | CI's flow alone, placement by wirelength (`make ci-place`) and then its three gates (`make ci-checks`) |
| `make fourstate` | Icarus four-state run of the RTL after reset |
| `make model-check` | the schedule proof and the vector check |
| `make vectors` | regenerates `tests/cases/` from the reference model |

`build/` holds every generated file and is never committed.
