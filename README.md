# Kootenay-SRS

Kootenay-SRS is the uplink sounding-reference timing and frequency estimator of a 5G base-station
baseband chip, one block per 100 MHz carrier with eight receive antennas. Resource elements from
the OFDM front end are de-spread against the base sequence, turned into delay profiles by a
1,024-point block-floating-point IFFT over eight register-file banks, and reduced to per-user sums
of power, delay slope and frequency offset. A pipelined CORDIC and a first-order loop per UE turn
them into 6-bit timing-advance commands and 16-bit frequency-offset reports. The block runs at
1,105.92 MHz on ASAP7 with two 256x128 SRAMs and eight 128x64 register files, and is configured
over a byte-wide register ring on its own 100 MHz clock.

![fourth full pass, final placement by unit: engine green, window cyan, registers red, estimator yellow, ingest magenta, UE port blue](runs/pass4_final_layout.png)

The block is **not signed off**. The latest whole `signoff run` is that of the fourth full pass
(runs/fourth_pass.rst): the frozen RTL through the flow of commit af44035, with the redesigned
clock tree, detailed route clean after nine iterations, and fill and GDS on the route database
(`make final-without-eco`, added in e76acc9 with the same fill), because the timing ECO stage
had not produced a database. It ends in `SIGNOFF FAIL
kootenay_srs (not signed off): 24 passed; failed: slack, record; open: ir, clocks, electrical`.
The misses, each in `signoff/pending`: IR drop (3.26% on VDD and 3.47% on VSS against 3%), hold
(-4.5 ps at FF on one scan endpoint), clock slew at TT (101.7 ps on 15 pins) and signal slew
(9 pins, worst 329 ps). Record failed because the excepted endpoints moved from 5,072 to 5,104
against the second pass's recorded figures; the slack and exception figures in
`runs/signoff.csv` are now this pass's (`--only exceptions,slack --record`). Our layout check on
the same database misses only `core_clk` skew at SS (84.0 ps against 80). Layout and sign-off
figures below come from that pass unless a row names the second pass (a5e489a); function
figures come from commit 0fb48f3, at which the RTL is frozen, and from the testbench of 93f800d
(that of 5003d2e for the mutants).

Since then three faults of the ECO stage on that route database were found and fixed (6e655cc,
fa184eb, cc80037; runs/eco_stage.rst, "Extraction and the router"), but no ECO detailed route
has finished yet. The flow also gained fixes at the cause of the IR drop and of the skew at SS
(a53321d), judged with sign-off's `ir` check on the rebuilt grid and at global route, and not
yet routed (runs/ir_grid.rst, runs/fifth_pass_grt.rst). The flow at the head of main is
therefore not the flow that made the figures below.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, OCV 5%, setup uncertainty 27 ps | 904 ps, no negative slack | WNS +9.8 ps in func at SS (the report port's ready input) on extracted parasitics (second pass: -5.2 ps) | whole `signoff run`, fourth pass, flow af44035 |
| hold at FF, uncertainty 10 ps | no negative slack | **-4.5 ps (missed)** on one scan endpoint in the register block, at FF in both modes; the ring node's inputs now hold | whole `signoff run`, fourth pass, flow af44035 |
| ring clock | 100 MHz, uncertainty 300 ps | about +4 ns of setup slack after global route | runs/full_pass_frozen.rst, a5e489a |
| signal slew | at most 320 ps | **9 pins over at SS (missed)**, worst 329 ps, 8 on the engine's write crossbar (second pass: 388) | whole `signoff run`, fourth pass, flow af44035 |
| layout rules | no DRC or LVS error | none in the 85 of 425 windows that the DRC check drew; LVS by tracing metal to the cells' pins (the kit has no LVS deck); 0 antenna violations in `check_antennas` (the kit has no antenna rules) | whole `signoff run`, fourth pass, flow af44035 |
| clock insertion and skew of `core_clk` | at most 350 ps and 80 ps at every corner | 338.1 ps and **84.0 ps (missed)** at SS, 240.6 ps and 67.3 ps at FF, on extracted wires; sign-off's clock checks pass at every corner except clock slew, **101.7 ps at TT against 60 ps** on 15 pins | `make check-layout` and whole `signoff run`, fourth pass, flow af44035 |
| port budgets | stream 400 ps, report 470 ps, ring 4.5 ns | held by the SDC; the sdc, constrained and exceptions checks pass | whole `signoff run`, fourth pass, flow af44035 |
| outline | 1.5:1 at 46% | die 246.24 x 164.16 um, 45.3% after placement and 47.4% after global route | doc/specification.rst (RTL freeze), runs/fourth_pass.rst |
| routing layers | signals M1 to M7, M8 and M9 power only | signals on M2 to M7, none on M8 and M9; detailed route clean after nine iterations | `make check-layout`, fourth pass |
| SLVT share | at most 28% of cells | 1.9% in the final database | `make check-layout`, fourth pass |
| static IR drop | at most 3% per rail | **3.26% on VDD and 3.47% on VSS (missed)**, at the pins of bank macros 3 and 5 | whole `signoff run`, fourth pass, flow af44035 |
| bank read to write | at most 9 cycles | 8 cycles at the bank pins, on RTL and on the final netlist; every bank's reads per transform equal the schedule's (1,164 at L = 96) | `make gatelevel-latency` on the final netlist of the fourth pass |
| transform | at most 1,370 cycles | 1,361 cycles | testbench run `workload`, 0fb48f3 |
| slot | at most 553,000 cycles | 364,077 cycles | testbench run `workload`, 0fb48f3 |
| size | about 92,000 synthesized and 95,000 placed cells at 8 lanes (doc/specification.rst, Size), ceiling 104,000 placed | 91,857 synthesized beside the ten macros at the frozen RTL; 94,819 placed (99,645 with taps) in the final database, 47.4% utilization | synthesis of the second pass and `make check-layout`, fourth pass |
| scan | 16 chains, clocks never mixed | 16 chains over 10,687 flops, the ring node's always chain 15; all 16 shift a pattern in gate-level simulation of the final netlist | `make check-floorplan` (second pass), `make gatelevel-scan` (fourth pass) |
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
  route eco final gds`), with the floorplan on the frozen outline, the power grid, the scan chains, a
  clock tree in SLVT with the RAMs' clock pins on the register tree, and repair at SS and FF.
- Our own checks, each seen to fail on a bad input in `tests/cases/`: the layout check
  (`make check-layout`: utilization, placed cells, SLVT share, insertion and skew at SS and FF,
  aspect ratio, pin sides, routing layers), the scan-shift simulation, the four-state run on RTL
  and netlist, and the gate-level bank check (`make gatelevel`), which holds the bank pins to the
  read-to-write bound and to the address schedule's read count per transform and bank. All three
  gate-level checks pass on the final netlist of the second pass, and the layout check has
  extracted its routed database (its SS clock items fail there).
- The second full pass to GDS (a5e489a): detailed route clean after eight iterations in 2 h 30
  min, fill, GDS, and the whole `signoff run` with `--record` (`runs/signoff.csv`). Lock,
  placement, size, structure, grid, design, equiv, bench, crossings, coverage, lvs, macros,
  parasitics, corners, exceptions, constrained, sdc, gatesim, routing, rtl, drc, power, mutants
  and goals pass. Our layout check on the extracted final database and the three gate-level
  checks on the final netlist ran too.
- The fourth full pass to GDS (flow of af44035, runs/fourth_pass.rst): the redesigned clock tree,
  the denser M5 grid over the bank cluster, the tie split and the repair margins; global route
  with no overflow, detailed route clean after nine iterations in 3 h 28 min, and the route stage
  to its end (0 antenna violations). Its whole `signoff run`, with fill and GDS made by `make
  final-without-eco` on the route database, passes lock, placement, size, structure, design,
  grid, equiv (the cloned clock gates included), bench, crossings, lvs, macros, coverage, power,
  exceptions, constrained, sdc, gatesim, rtl, drc, corners, parasitics, mutants, routing and
  goals; `core_clk`
  insertion and skew pass there at every corner. The three gate-level checks pass on its final
  netlist.

Open:
- Four sign-off checks fail on the fourth pass, which was judged without its ECO stage, each in
  `signoff/pending` with its figure and cause: IR drop (3.26% on VDD and 3.47% on VSS against
  3%, now at the pins of bank macros 3 and 5, no longer at their clock buffers), hold (-4.5 ps
  at FF on one scan endpoint in the register block), clock slew at TT (101.7 ps against 60 ps on
  15 pins of the staging clocks' leaves) and signal slew (9 pins, worst 329 ps, on the engine's
  write crossbar). Against the second pass, setup (-5.2 ps to +9.8 ps), the ring node's hold
  misses and 379 of the 388 slew misses are gone, from the tie split and the repair margins at
  global route. The remaining misses are what the ECO stage repairs: on the same route
  database its first round's repair reached +8.0 ps of hold and 0 slew misses on estimates
  and split the three clock leaves over the limit.
- The ECO stage has not yet produced a database. On the fourth pass its detailed route read
  1.09 million violations a third into its first iteration, because the session's own
  extraction had reordered the wires that the router then read; each database is now extracted
  in a session of its own. The next attempt stopped after its first iteration on a pin without
  an access point (DRT-1231), which the stage's retry could not name; it now reads the router's
  messages. The route of fa184eb then passed that pin on its retry, but kept 528 M1 and 1,046
  M2 spacing violations through two iterations, because the 110 new cells' supply pins were
  left unconnected until after the route; the stage now connects them first (cc80037). Each ECO
  route works through the whole block, about 40 minutes an iteration on 12 threads
  (runs/eco_stage.rst).
- `core_clk` skew at SS is 84.0 ps against 80 ps in our layout check (insertion 338.1 ps passes,
  and both FF figures pass): the UE RAM's clock pin arrives first (254.1 ps), 84 ps before the
  register block's latest flops. Sign-off's own insertion and skew items pass. The flow now feeds
  both corner RAMs through two more buffers, which moved the UE RAM from 273.5 to 300.7 ps on
  global-route estimates (runs/fifth_pass_grt.rst). The flops alone span 77.8 ps on the fourth
  pass's extraction, which leaves little margin until the ECO splits the slowest leaves.
- IR drop: pdngen left out the bank grid's straps inside each neighbouring bank's halo, so the
  banks' few M5 to M6 crossings carried most of the drop. The flow now gives each bank a grid
  of its own with 0.216 um straps; sign-off's `ir` check on the fourth pass's final database
  with its grid rebuilt that way reads 2.47% on VDD and 2.57% on VSS (runs/ir_grid.rst). No
  routed pass has the new grid yet; at global route it cost no measurable routing resource.
- Detailed route's last violation in the third and fourth passes was a clock root net's
  double-spacing rule against a via landing pad on M4 under the same M5 strap pair, which took
  four iterations to clear in the fourth pass.
- The DRC check drew 85 of the die's 425 windows; the other 340 have not been checked.
- The release run (`make signoff` on a clean checkout), the hand-off views from an ECO
  database and the v1.0 tag have not been made. `make handoff` built all twelve views from the
  fourth pass's final database without the ECO, and `make handoff-check` passed on them
  (runs/fourth_pass.rst).
- Two mutant survivors remain (run on 0fb48f3 with the testbench of 5003d2e). Over all modules:
  bit 12 of the CORDIC's valid chain without its reset. In control logic: bank 7's read enable
  held at 1. We found no difference at the ports for either, by reasoning and by comparing every
  port in every cycle against the unmutated RTL: the stray valid pulse after a reset meets an
  idle estimator, and the extra bank reads are never captured. Only a count of reads at the bank
  macro's pins shows the second, and the sign-off bench sees the ports alone; our gate-level
  bank check now makes that count and fails on a copy with bank 7's read enable tied to 1
  (1,352 reads a transform against 1,164), though the sign-off draw still counts the mutant as
  a survivor. The tool's
  equivalence proof did not finish on either within its time limit, so they stay listed, with
  the reasoning in the testbench description. The third survivor of the earlier draw, the
  estimator's comb register reset to 2, is caught since 5003d2e, because the report FIFO loads
  it during a reset and the bench now checks `rpt_data` while `rpt_valid` is low.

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
