# Kootenay-SRS

Kootenay-SRS is the uplink sounding-reference timing and frequency estimator of a 5G base-station
baseband chip, one block per 100 MHz carrier with eight receive antennas. Resource elements from
the OFDM front end are de-spread against the base sequence, turned into delay profiles by a
1,024-point block-floating-point IFFT over eight register-file banks, and reduced to per-user sums
of power, delay slope and frequency offset. A pipelined CORDIC and a first-order loop per UE turn
them into 6-bit timing-advance commands and 16-bit frequency-offset reports. The block runs at
1,105.92 MHz on ASAP7 with two 256x128 SRAMs and eight 128x64 register files, and is configured
over a byte-wide register ring on its own 100 MHz clock.

![release run, final layout by unit: engine green, window cyan, registers red, estimator yellow, ingest magenta, UE port blue](runs/release_final_layout.png)

The block is **not signed off** and 1.0 is not released, but no target is missed. The release
run (runs/release_run.rst) rebuilt everything from a clean checkout of adaf1e8 (flow of
8229962, RTL frozen at 0fb48f3): detailed route clean after six iterations, the ECO stage's
threshold-voltage swaps (which left no miss, so no cell was added), fill, GDS and the whole
sign-off in both modes. It ended in `SIGNOFF FAIL kootenay_srs (not signed off): 26 passed;
failed: clocks, record`, where both failures are bookkeeping: the clock slew miss of the fifth
pass is gone (worst 52.8 ps against 60 ps), so its pending row had nothing left to cover, and
the excepted endpoints moved by two against `runs/signoff.csv`. The row is removed and the
figures recorded (`--only exceptions --record`); `signoff/pending` is empty. What remains for
sign-off is one whole `signoff run --release` with nothing pending, which has not been run, and
then the v1.0 tag. Our layout check and the three gate-level checks passed on the release run's
database. Layout and sign-off figures below come from the release run unless a row names
another; function figures come from 0fb48f3 and the testbench of 93f800d (5003d2e for the
mutants).

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, OCV 5%, setup uncertainty 27 ps | 904 ps, no negative slack | WNS +15.9 ps at SS, +115.0 at TT, +147.5 at FF, on extracted parasitics | whole `signoff run`, release run, adaf1e8 |
| hold at FF, uncertainty 10 ps | no negative slack | +8.0 ps at FF, +12.9 at TT, +24.5 at SS, in both modes | whole `signoff run`, release run, adaf1e8 |
| ring clock | 100 MHz, uncertainty 300 ps | about +4 ns of setup slack after global route | runs/full_pass_frozen.rst, a5e489a |
| signal slew | at most 320 ps | no pin over | whole `signoff run`, release run, adaf1e8 |
| layout rules | no DRC or LVS error | sign-off's drc passes on the 85 of 425 windows it draws; LVS by tracing metal to the cells' pins (the kit has no LVS deck); 0 antenna violations in `check_antennas` (the kit has no antenna rules) | whole `signoff run`, release run, adaf1e8 |
| clock insertion and skew of `core_clk` | at most 350 ps and 80 ps at every corner | 324.0 ps and 72.6 ps at SS, 222.0 ps and 54.7 ps at FF, on extracted wires; sign-off's clock skew 67.8 ps, port skew 22.5 ps | `make check-layout` and whole `signoff run`, release run |
| clock slew | at most 60 ps | 52.8 ps worst (fifth pass: 102.2 ps at TT) | whole `signoff run`, release run |
| port budgets | stream 400 ps, report 470 ps, ring 4.5 ns | held by the SDC; the sdc, constrained and exceptions checks pass | whole `signoff run`, release run |
| outline | 1.5:1 at 46% | die 246.24 x 164.16 um, 47.4% utilization in the final database | `make check-layout`, release run |
| routing layers | signals M1 to M7, M8 and M9 power only | signals on M2 to M7, none on M8 and M9; detailed route clean after six iterations | `make check-layout`, release run |
| SLVT share | at most 28% of cells | 2.0% in the final database | `make check-layout`, release run |
| static IR drop | at most 3% per rail | 2.47% on VDD (17.3 mV, bank 2) and 2.57% on VSS (18.0 mV, bank 5) | whole `signoff run`, release run |
| power | from the workload | 95.8 mW | whole `signoff run`, release run |
| bank read to write | at most 9 cycles | 8 cycles at the bank pins, on RTL and on the final netlist; every bank's reads per transform equal the schedule's (1,164 at L = 96) | `make gatelevel-latency` on the final netlist of the release run |
| transform | at most 1,370 cycles | 1,361 cycles | testbench run `workload`, 0fb48f3 |
| slot | at most 553,000 cycles | 364,077 cycles | testbench run `workload`, 0fb48f3 |
| size | about 92,000 synthesized and 95,000 placed cells at 8 lanes (doc/specification.rst, Size), ceiling 104,000 placed | 91,857 synthesized beside the ten macros at the frozen RTL; 94,826 placed (99,652 with taps) in the final database | synthesis of the second pass and `make check-layout`, release run |
| scan | 16 chains, clocks never mixed | 16 chains over 10,687 flops, the ring node's always chain 15; all 16 shift a pattern in gate-level simulation of the final netlist | `make check-floorplan` (second pass), `make gatelevel-scan` (release run) |
| coverage | 90% of lines and branches | 98.3% of lines, 96.6% of branches, nothing excluded | `signoff run ... --only coverage`, 0fb48f3 |

## What is closed and what is open

Closed:
- Specification with the arithmetic to the bit and the planned size by unit, the interface with
  every meeting of requests, the integration notes, the design review table and the testbench
  description (`doc/`).
- The bit-accurate reference model, the proof of the bank schedule, and the generated test
  vectors (`model/`, `tests/cases/`).
- The full RTL at 8 lanes (`rtl/`), frozen at 0fb48f3, with our own models of the SRAM, register
  file and clock gate cells (`models/`). Later RTL changes need a reason from a report, a review
  or a failing test.
- The self-checking testbench, twelve runs that pass under `signoff run ... --only
  lock,design,bench,mutants,coverage`. The mutant draw catches 29 of 30 over all modules and 19 of
  20 in control logic (`signoff run ... --only lock,design,bench,mutants`, testbench of 5003d2e on
  the RTL of 0fb48f3; 28 of 30 and 19 of 20 with the testbench of 93f800d).
- Constraints by mode (`constraints/`) and the flow from synthesis to GDS (`flow/`, `make cts grt
  route eco final gds`), with the floorplan on the frozen outline, the power grid with a grid of
  its own over each bank, the scan chains, a clock tree in SLVT with the RAMs' clock pins on the
  register tree, repair at SS and FF, and the timing ECO stage on the extracted route.
- Our own checks, each seen to fail on a bad input in `tests/cases/`: the layout check
  (`make check-layout`: utilization, placed cells, SLVT share, insertion and skew at SS and FF,
  aspect ratio, pin sides, routing layers), the scan-shift simulation, the four-state run on RTL
  and netlist, and the gate-level bank check (`make gatelevel`), which holds the bank pins to the
  read-to-write bound and to the address schedule's read count per transform and bank.
- The fifth full pass to GDS (flow of b370af8, runs/fifth_pass.rst): detailed route clean after
  eight iterations in 2 h 48 min, the route stage to its end (0 antenna violations), the ECO
  stage's threshold-voltage swaps (148 flops from LVT to RVT: hold at FF from -4.6 to +6.2 ps,
  shift mode from -1.0 to +1.7 ps), fill and GDS. Its whole `signoff run` passes every class but
  clock slew: IR drop (from 3.26% and 3.47% in the fourth pass to 2.47% and 2.57%), setup, hold
  and signal slew (9 misses in the fourth pass, none now) are closed. Our layout check passes all
  14 items, `core_clk` skew at SS included (79.1 ps, against 84.0 in the fourth pass), and the
  three gate-level checks pass on its final netlist.
- `make handoff` built all twelve views from the fifth pass's final database and `make
  handoff-check` passed on them (doc/handoff.rst).

- The release run on a clean checkout (runs/release_run.rst): every class of the whole
  `signoff run` passes but for two bookkeeping failures since mended (a pending row with nothing
  left to cover, two excepted endpoints against the record). It closed the clock slew miss of
  the fifth pass with the tree stage's split of every flop leaf wider than 60 um (8229962).

Open:
- Sign-off: `signoff run signoff/kootenay_srs.toml --release` has not been run on the release
  run's database with the empty `signoff/pending`; until it passes the block is not signed off,
  and the v1.0 tag and release note are not made.
- The hand-off views have not been rebuilt from the release run's database; the last set,
  which passed `make handoff-check`, came from the fifth pass's (doc/handoff.rst describes the
  second pass's set).
- The DRC check draws 85 of the die's 425 windows; the others have not been checked.
- The ECO stage's cell rounds: none has finished a detailed route (runs/eco_stage.rst). Neither
  the fifth pass nor the release run needed them.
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
966 s (16.1 minutes), under the aim of 20 (runs/ci_time.rst). Other targets:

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
