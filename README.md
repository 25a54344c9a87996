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

The block was **signed off as release 1.0** by one `make signoff` on a clean checkout of cababb2
(runs/release_run.rst). **Release 1.1** adds a dead zone to the timing loop (`CONTROL` bits
[7:6], d = 0 to 3 steps: where the measured slope angle is inside d steps the loop holds and
reports TA 31), made as a functional ECO on the 1.0 database, and **is signed off** by one `make
signoff` on a clean clone of 3c56a00 (runs/release_1_1_run.rst). **Release 1.2**, a second grade
of the block at 1,228.8 MHz (813 ps) with 1.1's function on the same outline, pins and straps,
**is signed off** by `make signoff-1229` at b3e51f7 (runs/release_1_2_grade.rst).

Releases 1.0 to 1.2 carry four faults that show at the ports: after an abandoned slot the waiting
users of a comb report the next slot's sums; a ring read of the sequence RAM waits for a whole
ingest phase, and with the stream stopped inside a symbol it can hang the ring; a `SEQ_LEN` write
that meets a slot's first element can be ACKed and not used; and a NACKed read returns register
data. **Release 1.3** mends them in the patched copy (the 1.0 sources with `eco/dead_zone.patch`,
which now holds the dead zone and the mends), checks each in the bench, and lays the mended RTL
out anew at both clocks by one grade machinery: the 1106 grade at 904 ps and the 1229 grade at 813
ps (runs/release_1_3.rst). **Both grades are signed off.** `make signoff-1106` at ff97a3b on a
build of the grade from an empty build folder gave `SIGNOFF PASS kootenay_srs_1106: 28 passed`,
and `make signoff-1229` at e4fc423 on a build of the grade with its scan chains in clock-leaf
order (grade stage inputs of e814fd7) gave `SIGNOFF PASS kootenay_srs_1229: 29 passed`; on each,
our own layout, scan-shift, four-state and bank-latency checks passed (`6 passed, 0 failed`), and
`signoff run --release` passed. The figures below are those of the signed-off releases 1.0 to
1.2, each with its run; release 1.3's are in its section.

## Targets and results

Figures of release 1.1 come from its release run (runs/release_1_1_run.rst): `make signoff` on a
clean clone of 3c56a00, whose flow, 1.0 RTL and ECO scripts are those of 69102e6. "Whole `signoff
run` of the ECO configuration" is that run's sign-off of `signoff/kootenay_srs_eco.toml`, and
`make check-layout` and the gate-level checks are its own checks on the ECO's database. Function
figures come from the patched copy's testbench in the same sign-off. The earlier ECO run on the
1.0 release build (runs/release_1_1_eco.rst) gave the same figures and the same final placement
and wiring digest. The 1.0 figures of runs/release_run.rst are given where they differ.

| target | specification | measured, release 1.1 | source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, OCV 5%, setup uncertainty 27 ps | 904 ps, no negative slack | WNS +15.9 ps at SS, +114.8 at TT (1.0: +115.0), +146.9 at FF (1.0: +147.5), TNS 0, on extracted parasitics | whole `signoff run` of the ECO configuration |
| hold at FF, uncertainty 10 ps | no negative slack | +8.0 ps at FF, +12.9 at TT, +24.5 at SS, in both modes | whole `signoff run` of the ECO configuration |
| ring clock | 100 MHz, uncertainty 300 ps | setup +4,034 ps at SS at the ring output (`ring_out_data[2]`) and +4,076 ps at registers; every setup slack of the shift mode +4,034 ps or more | whole `signoff run` of the ECO configuration |
| signal slew | at most 320 ps | no pin over; worst 303.2 ps at SS | whole `signoff run` of the ECO configuration |
| layout rules | no DRC or LVS error | sign-off's drc passes on the 85 of 425 windows it draws, and on twelve more draws (`--seed 1` to `12`), 340 distinct windows in all; LVS by tracing metal to the cells' pins; routing 0 opens, 0 shorts, 0 rule violations; 0 antenna violations in `check_antennas` | whole `signoff run` of the ECO configuration; ECO route of the release run |
| clock insertion and skew of `core_clk` | at most 350 ps and 80 ps at every corner | 324.0 ps and 72.6 ps at SS, 222.0 ps and 54.7 ps at FF, on extracted wires; sign-off's port-register spread 22.5 / 20.7 / 19.5 ps and mean arrival 271.6 / 213.8 / 182.9 ps at SS / TT / FF | `make check-layout` and whole `signoff run` of the ECO configuration |
| clock slew | at most 60 ps | 52.8 ps worst, at TT | whole `signoff run` of the ECO configuration |
| port budgets | stream 400 ps, report 470 ps, ring 4.5 ns | held by the SDC; the sdc, constrained and exceptions checks pass | whole `signoff run` of the ECO configuration |
| outline and frozen layout | 1.5:1 at 46%; no 1.0 cell moved or removed, pins and outline kept | die 246.24 x 164.16 um, 47.4% utilization; `frozen` passes placement, pins and outline with 0 changes | `make check-layout`, whole `signoff run` of the ECO configuration |
| ECO size | at most 100 cells added, none moved, at most 400 nets rerouted (specification, Release 1.1) | 73 cells added, 0 moved, removed or resized; 372 nets rerouted | `goals` of the ECO configuration's sign-off |
| ECO route | converges; a stated fallback | 390 / 39 / 28 / 6 / 0 violations over five iterations, 27.4 min on 12 threads (28.2 in the ECO run); no fallback needed; the route was first proven on the 1.0 database (runs/eco_route_proof.rst) | release run of 1.1 |
| routing layers | signals M1 to M7, M8 and M9 power only | signals on M2 to M7, none on M8 and M9 | `make check-layout` |
| SLVT share | at most 28% of cells | 2.0% | `make check-layout` |
| static IR drop | at most 3% per rail | 2.47% on VDD (17.3 mV, bank 2) and 2.57% on VSS (18.0 mV, bank 5) | whole `signoff run` of the ECO configuration |
| power | from the workload | 95.8 mW | whole `signoff run` of the ECO configuration |
| bank read to write | at most 9 cycles | 8 cycles at the bank pins, on the patched RTL and on the final netlist; 1,164 reads per transform and bank | `make gatelevel-latency` on the ECO's final netlist |
| transform | at most 1,370 cycles | 1,361 cycles | testbench run `workload` |
| slot | at most 553,000 cycles | 364,077 cycles | testbench run `workload` |
| size | ceiling 104,000 placed | 92,019 synthesized from the patched RTL; 94,899 placed (99,725 with taps) | synthesis of the patched copy, `make check-layout` |
| scan | 16 chains, clocks never mixed | 16 chains over 10,691 flops; chain 5 grows from 704 to 706 and chain 12 from 705 to 707; all 16 shift a pattern in gate-level simulation | `make gatelevel-scan` on the ECO's final netlist |
| equivalence | final netlist equal to the patched synthesis and RTL | `equiv` 6 of 6 items (10,691 registers), `rtl` 6 of 6 | whole `signoff run` of the ECO configuration |
| dead zone | abs(θs) < d*8192 holds the loop, for d = 0 to 3 | bench run `r1_gain`: θs on both sides of each threshold for d = 1 to 3, and a `CONTROL` write while the estimator waits; every other run gives its 1.0 result at d = 0 | function sign-off of the ECO configuration |
| coverage | 90% of lines and branches | 98.3% of lines, 96.7% of branches, nothing excluded | function sign-off of the ECO configuration |
| mutants | 85% over all modules, 70% in control logic | 29 of 30 caught over all modules, 19 of 20 in control logic | function sign-off of the ECO configuration |

## What is closed and what is open

Closed:
- Release 1.0, signed off by its release run on a clean checkout (runs/release_run.rst), with
  the specification, interface, integration notes, hand-off description, design review, model,
  vectors, RTL, testbench, constraints, flow, own checks and hand-off views described there.
- Release 1.1 as a functional ECO, signed off by its release run on a clean clone of 3c56a00
  (runs/release_1_1_run.rst), with its hand-off views. Its ECO scripts now stand outside the
  build (see Building and testing). The design review's release 1.1 findings E1 to E5 each have
  a row in doc/design_review.rst.
- Release 1.2, the 1,228.8 MHz grade, signed off at b3e51f7 (runs/release_1_2_grade.rst), with
  shift-mode Liberty views. The design review's release 1.2 findings G1 to G5 each have a row in
  doc/design_review.rst.
- Release 1.3: the four port mends in the patch (b002f1c), a bench check of each that
  fails on the unmended RTL and passes on the mended one (c607172), the two grades on one
  machinery with `make signoff` signing off 1.0 and the 1106 grade (5071e52), and the documents
  corrected where they were false of the design or left a reader to guess (6d73ecd), with the
  slot time at 8 and 4 lanes measured by `make slot-time` (runs/slot_time.rst).
- Release 1.3's 1106 grade, signed off at ff97a3b (runs/release_1_3.rst, The 1106 grade, second
  build): the grades' global-route stage splits clock leaves over 50 ps of slew at SS (344df37),
  which closed the first build's clock slew miss (47.2 ps at TT against 60), and the timing ECO's
  skew swaps (ff97a3b) took our skew at SS from 84.2 to 76.1 ps. Its record row in
  `runs/signoff.csv` is this build's (written with `SIGNOFF_ARGS=--record`), and `signoff run
  signoff/kootenay_srs_1106.toml --release` on the same build passed (29 passed, record 17 of
  17, nothing not run). Its fifteen hand-off views, with shift-mode Liberty at SS, TT and FF,
  read back clean (`make grade-1106-handoff-check`: 15 readers passed).
- Release 1.3's 1229 grade, signed off at e4fc423 (runs/release_1_3.rst, The 1229 grade signed
  off): its scan chains are restitched in clock-leaf order after the clock tree (e814fd7), which
  took the hold cells from 4,736 to 3,685 and the placed cells with taps from 104,620 to 103,505
  (ceiling 104,000); the timing ECO's swaps closed hold (+6.6 ps at FF) with no cell added, and
  no signal pin is over the slew limit (worst 319.8 ps against 320). Its record row in
  `runs/signoff.csv` is this build's, and `signoff run signoff/kootenay_srs_1229.toml --release`
  on the same build passed (29 passed, record 17 of 17, nothing not run). Its fifteen hand-off
  views, with shift-mode Liberty at SS, TT and FF, read back clean (`make
  grade-1229-handoff-check`: 15 readers passed, every SPEF driver annotated).
- Release 1.3's bench (from 56cb9d8) reads a sequence word while the stream pauses inside another
  in `ring_meetings`, sweeps the estimator's request across a UE RAM read's grant, one core cycle
  a try, in `exact`, and checks in `workload` that an ingest phase takes one element a cycle
  (doc/testbench.rst, Held sequence word, UE port lock, One-line faults at the ports). These
  checks fail on three one-line faults that no other run finds: the ingest's held sequence word
  loading again at a word's second element, the UE port letting the estimator or the window unit
  take the port from the register block in the cycle after its grant, and mutant 95 of the draw (a
  half-rate second symbol). Each fails its run at 904 and 813 ps, and the function sign-off of
  both grades' configurations at 56cb9d8 passed with coverage 98.7% / 97.1% and mutants 29 of 30
  and 19 of 20.

Open:
- Release 1.3's 1106 grade: the stage inputs at HEAD differ from ff97a3b's in the clock tree
  stage's script (e814fd7 adds a scan-order step that the 1106 grade skips), so `make
  signoff-1106` at HEAD would redo the grade from its clock tree; that was not run. The patched
  RTL at HEAD also differs from ff97a3b's in the estimator's header comment (corrected after
  that sign-off); synthesis of the grade at HEAD gave the signed-off build's netlist, equal but
  for the build folder's path in the source attributes.
- The four faults stay in releases 1.0, 1.1 and 1.2 as built.
- The grades were signed off with the bench before 56cb9d8. The sign-off's gate-level runs of the
  new checks on the grades' netlists, and the whole sign-off at HEAD, were not run; the checks
  ran on the RTL only.
- Release 1.0's bench is kept as released and passes all twelve runs with either one-line fault.
  The held-word fault cannot show at release 1.0's ports, because there the ingest claims the
  sequence RAM port for a whole ingest phase, so the RAM's read data cannot change under the held
  word. The UE port fault would show in release 1.0, whose bench does not find it.
- The sequence RAM port: a stream out of slot order at the boundary (TUSER 0 with TLAST on every
  element) claims the port in every cycle, and a ring access then waits until it stops
  (interface, Meetings).
- Release 1.2's hand-off read-back: the three SPEF views fail on one driver without parasitics,
  an inverter with an open output (see the grade's section below).
- The DRC check draws 85 of the die's 425 windows. On the 1.1 GDS, the sign-off's draw and twelve
  more (`signoff run --only drc --seed 1` to `12`) passed and together held 340 distinct windows;
  the other 85 have not been checked, and the markers in rules that stock blocks also break were
  not judged (46,849 to 51,911 a draw).
- Two mutant survivors remain, as in 1.0: bit 12 of the CORDIC's valid chain without its reset,
  and bank 7's read enable held at 1 (testbench description). No mutant of the draw fell in the
  dead-zone logic, so `r1_gain` was also run on three broken copies of the RTL (no dead zone, a
  dead zone tested on v, a dead zone without the angle's sign), and it failed on each.
- A `CONTROL` write that lands between a user's two loop cycles (old g_t, new d and g_f) is stated
  in the interface but cannot be aimed at from the ports, so no run exercises it.
- The 1229 grade's worst signal slew is 319.8 ps at SS against 320, on the ring node's
  scan-enable pins (a net of 90 pins behind one placement buffer): a margin of 0.2 ps, which
  another route of the grade could lose, in which case the timing ECO's cell round would buffer
  the net and reroute the whole die.

## Release 1.3: port mends, at both grades

| target | specification | measured, 1106 grade of ff97a3b (904 ps) | measured, 1229 grade of e4fc423 (813 ps) | source |
|---|---|---|---|---|
| core clock at SS, OCV 5%, setup uncertainty 27 ps | the grade's period, no negative slack | WNS +19.0 ps at SS, +95.4 at TT, +134.0 at FF | WNS +12.7 ps at SS, +86.5 at TT, +119.9 at FF | whole `signoff run` of the grade |
| hold, uncertainty 10 ps | no negative slack | +8.0 ps at FF, +13.1 at TT, +24.6 at SS, both modes | +6.6 ps at FF, +12.6 at TT, +22.6 at SS, both modes | whole `signoff run` of the grade |
| signal slew | at most 320 ps | no pin over; worst 285.3 ps at SS | no pin over; worst 319.8 ps at SS (scan enable of the ring node) | whole `signoff run` of the grade |
| clock slew | at most 60 ps | 47.2 ps at TT | 42.4 ps at TT | whole `signoff run` of the grade |
| clock insertion and skew | at most 350 ps and 80 ps | 346.0 / 76.1 ps at SS, 223.9 / 53.8 ps at FF; port-register spread 35.9 / 27.2 / 21.9 ps (limit 45.2) | 339.6 / 68.5 ps at SS, 224.1 / 51.2 ps at FF; port-register spread 28.8 / 23.0 / 20.2 ps (limit 40.65) | `make check-layout`; whole `signoff run` |
| size | ceiling 104,000 placed | 91,938 synthesized; 95,397 placed, 100,223 with taps | 91,938 synthesized; 98,679 placed, 103,505 with taps | `make check-layout`, `make grade-budget` |
| static IR drop, power | 3% per rail; from the workload | 2.48% VDD, 2.57% VSS; 96.0 mW | 2.75% VDD, 2.86% VSS; 106.7 mW | whole `signoff run` of the grade |
| equivalence, gate-level, LVS, DRC | pass | pass (DRC on its 85 windows) | pass (DRC on its 85 windows) | whole `signoff run` of the grade |
| coverage, mutants | 90%; 85% and 70% | 98.7% / 97.1%; 29 of 30 and 19 of 20 | 98.7% / 97.1%; 29 of 30 and 19 of 20 | whole `signoff run` of the grade |
| bank read to write, scan | at most 9 cycles; 16 chains | 8 cycles on the final netlist; all 16 chains shift | 8 cycles on the final netlist; all 16 chains shift | `make gatelevel-latency`, `make gatelevel-scan` |
| bench with the new checks | every run passes | 16 of 16 | 16 of 16; each new check fails on the unmended RTL | whole `signoff run` of each grade; `signoff run --only design,bench` on the patched copy of c607172 and on the unmended copies |

![1229 grade of release 1.3, final layout by unit (signed-off build): engine green, window yellow, registers cyan, estimator red, ingest magenta, banks dark green, UE port dark magenta, ring node blue](runs/grade_1229_final_layout.png)

The pictures of the signed-off grades are `runs/grade_1229_final_layout.png` and
`runs/grade_1106_final_layout.png`, with their clock-tree views `runs/grade_1229_final_clock.png`
and `runs/grade_1106_final_clock.png` (`make grade-1229-images`, `make grade-1106-images`).

The 1106 build: `make grade-1106-place` and `make grade-1106-cts` at b587d62 and `make
grade-1106-route` at 344df37 on a clean clone with an empty build folder, then `make
signoff-1106` with `SIGNOFF_ARGS=--record SIGNOFF_JOBS=12` at ff97a3b, which redid the timing ECO
with its skew swaps and ran the sign-off (`SIGNOFF PASS kootenay_srs_1106: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record`, 1,275 s) and our own checks on the
same database. The stages before the ECO have the same inputs at all three commits but the
global-route stage's, which 344df37 changed. The 1229 build: floorplan to placement by `make
grade-1229-cts` on a clean clone of b587d62 with an empty build folder, the clock tree and global
route with e814fd7's scripts, then `make grade-1229-gds` (detailed route, timing ECO, final, GDS)
and `make signoff-1229` with `SIGNOFF_ARGS=--record SIGNOFF_JOBS=12` on a clean clone of 504d50a
over the same build folder, whose grade stage inputs are those of e814fd7 (`SIGNOFF PASS
kootenay_srs_1229: 28 passed`, record written). The clone was then moved to e4fc423, which
corrects a comment of the patched RTL: `make signoff-1229` redid synthesis only, whose netlist
came out byte for byte the same, so no later stage was redone, and signed off the same database
(`SIGNOFF PASS kootenay_srs_1229: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults`, record 17 of 17; our own checks 6 of 6). The grade's stage inputs at HEAD are those of
e4fc423 (runs/release_1_3.rst).

## Release 1.2: the 1,228.8 MHz grade

Release 1.2 is a second grade of the block for a chip variant that clocks its baseband at
1,228.8 MHz: release 1.1's function, unchanged, implemented anew at an 813 ps `core_clk`, as a
drop-in on the same outline, pins and M8/M9 straps (specification, Release 1.2). It builds under
`build/g1229` by the shared stage rules in a work folder of its own, with its own functional SDC
(`constraints/func_1229.sdc`), design description and sign-off configuration
(`signoff/kootenay_srs_1229.toml`, with the locked limits of the grade). At b3e51f7 `make
signoff-1229` builds and signs it off from a clean checkout, and `make grade-handoff` and `make
grade-handoff-check` write and read back its views; from release 1.3 the same targets build the
mended function.

![grade, final layout by unit (release build): engine green, window yellow, registers cyan, estimator red, ingest magenta, banks dark green, UE port dark magenta, ring node blue](runs/grade_final_layout.png)

The picture is the grade's final database from its release build (`make grade-images`, before the
final stage's net step below, which moves no cell); the report pins stand on the east edge at y =
67 to 73 um, and the report FIFO (y = 123 to 145 um) sits in the estimator's region (red) above
them.

**Release 1.2 is signed off** (runs/release_1_2_grade.rst, Release run of attempt 4). Its release
run was `make signoff-1229` on a clean clone of ecfe507 with an empty build folder: it built the
patched copy, synthesis at 813 ps, placement, clock tree, global route (byte-identical to the
working build's), detailed route, timing ECO, fill and GDS, and its sign-off failed only on the
record, since the new configuration had no row in `runs/signoff.csv` yet; every other check and
our own checks passed. Three commits followed: the record row (0c72bd0), a step in the grade's
final stage that takes the one driver-only net, `seq_length[10]`, off the database (0e36883; the
hand-off SPEF read-back had failed on it), and shift-mode Liberty views (b3e51f7). The same clone,
moved to b3e51f7, redid the final stage and GDS alone (every earlier stamp unchanged) and ended `SIGNOFF PASS
kootenay_srs_1229: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`, with
our own layout, scan-shift, four-state and bank-latency checks passing on its final database (`6
passed, 0 failed`, 1 h 7 min). `signoff run signoff/kootenay_srs_1229.toml --release` then passed on the same build
(release true, nothing open; `signoff/pending` is empty). A first `--release` run, started beside
the make run's sign-off, failed its `rtl` check only: its RTL read ended at once with an empty log
while the other run's read was under way (inferred: the machine's memory), and the check's
fallback read merged registers and compared wrongly; run alone, it passed.

Figures of the grade come from that run of b3e51f7 on the release build (flow of ecfe507 to the
timing ECO, final stage of 0e36883):

| target | specification | measured, release 1.2 | source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, OCV 5%, setup uncertainty 27 ps | 813 ps, no negative slack | WNS +12.5 ps at SS, +84.0 at TT, +118.6 at FF, TNS 0, on extracted parasitics | whole `signoff run` of the grade |
| hold at FF, uncertainty 10 ps | no negative slack | +5.5 ps at FF, +12.1 at TT, +21.2 at SS, in both modes | whole `signoff run` of the grade |
| ring clock, shift mode | 100 MHz, uncertainty 300 ps | setup +4,056 / +4,457 / +4,676 ps at SS / TT / FF (`ring_out_data[1]`) | whole `signoff run` of the grade |
| worst setup paths at SS | — | `rpt_ready` to the FIFO's clock gates of entries 6 and 0 (+12.5, +17.2 ps, ports), the ingest multiplier (+20.7, +21.0 ps), `rpt_ready` to entry 3 (+21.8 ps) | `timing/func/SS/setup.rpt` of the sign-off |
| signal slew | at most 320 ps | no pin over; worst 275.5 ps at SS | whole `signoff run` of the grade |
| layout rules | no DRC or LVS error | drc passes on the 85 of 425 windows it draws; lvs 7 of 7; routing 0 opens, 0 shorts, 0 violations | whole `signoff run` of the grade |
| clock insertion and skew of `core_clk` | at most 350 ps and 80 ps at every corner | 331.6 ps and 68.7 ps at SS, 227.3 ps and 52.6 ps at FF, on extracted wires; port-register spread 31.7 / 23.8 / 21.6 ps (limit 40.65) and mean arrival 275.6 / 216.5 / 184.9 ps at SS / TT / FF | `make check-layout` on the final database; whole `signoff run` of the grade |
| clock slew | at most 60 ps | 35.1 ps worst, at TT | whole `signoff run` of the grade |
| port budgets | stream 400 ps, report 470 ps, ring 4.5 ns | held by the SDC; the sdc, constrained and exceptions checks pass | whole `signoff run` of the grade |
| outline, pins, straps | 1.1's | die 246.24 x 164.16 um, 48.4% utilization; pins and M8/M9 straps as 1.1's | `make check-layout`; the grade's floorplan and grid are 1.0's |
| routing layers | signals M1 to M7, M8 and M9 power only | signals on M2 to M7 (2,127 um on M7), none on M8 and M9 | `make check-layout` |
| SLVT share | at most 28% of cells | 4.5% | `make check-layout` |
| size | ceiling 104,000 placed, with taps | 92,019 synthesized; 99,058 placed, 103,884 with taps; added at the clock tree: hold 3,860, tree 1,528 (12 FIFO clock buffers), setup 65, slew 9; at global route: hold 463, setup 55, slew 21; none after | `make check-layout`, `make grade-budget` |
| static IR drop | at most 3% per rail, SRAMs at 2.8 and 3.4 mW | 2.74% on VDD (19.2 mV, bank 2), 2.85% on VSS (20.0 mV, bank 5) | whole `signoff run` of the grade |
| power | from the workload | 106.7 mW at TT (SRAMs 90.1 mW) | whole `signoff run` of the grade |
| route | converges | 26,447 / 3,721 / 2,395 / 115 / 1 / 0 violations, 2 h 51 min on 14 threads, peak 39.5 GB; setup +5.4 ps after global-route repair, +13.3 ps after the route (flow's figures) | release run, detailed route |
| bank read to write | at most 9 cycles | 8 cycles on the final netlist | `make gatelevel-latency` |
| transform, slot | 1,370 and 553,000 cycles | 1,361 and 364,077 cycles (0.30 ms at 813 ps) | bench run `workload` at 813 ps |
| scan | 16 chains, clocks never mixed | all 16 shift a pattern in gate-level simulation | `make gatelevel-scan` on the final netlist |
| equivalence | final netlist equal to synthesis and RTL | `equiv` 6 of 6, `rtl` 6 of 6 | whole `signoff run` of the grade |
| coverage, mutants | 90%; 85% and 70% | 98.3% lines, 96.8% branches; 29 of 30 and 18 of 20 caught | whole `signoff run` of the grade |

What made the grade close, in the order the estimate and the attempts showed it:

- Synthesis at 813 ps gives the same netlist as at 904 ps. The estimate on the 1.0 floorplan put
  the twiddle multiply and the window's norms first, bound by cell delay, so no macro moved.
- The 1.0 worst paths (the ring node's held address into the register block) ran through the
  ring clock's hold delay cells, since the crossing shared gates with ring_clk logic. The grade's
  placement gives each crossing register a private fan-in: 108 ps for that path, against 850.
- `rpt_ready` then limited the grade (-24 ps after global-route repair): its budget is 343 ps from
  the mean arrival at 813 ps, and its port buffer stood 75 um from the pin. The grade puts the
  port buffer at the pin and clocks the report FIFO's entries 1 to 7 later, through clock buffers
  ahead of their clock gates. Attempt 3 gave them a fixed 65 ps and, routed and signed off, broke
  the skew limit at SS (88.7 ps) and the port-register spread (52.9 ps against 40.65), since the
  FIFO's registers are port registers; attempt 4 adds a buffer at a time only while every entry
  stays inside both limits less 6 ps (20 to 44 ps later), and is the release.

The grade's hand-off views were written from that build (`make grade-handoff`) and read back
(`make grade-handoff-check`): 12 of 15 readers pass, and the three SPEF readers fail, so the
hand-off of the grade is **not complete**. Each SPEF view lacks parasitics for one driver,
`u_regs/_07962_/Y`, an inverter of the register block that drives nothing: the bit
`seq_length[10]` that it makes is not read by the ingest unit, and the patched synthesis keeps it
inside the register block's boundary. Sign-off's extraction writes no net without a load and its
parasitics check counts loaded nets only, so sign-off passes; the one attempt so far, the final
stage's step that takes the single-pin net off the database (0e36883), still leaves the reader
counting the open output. The cure is to remove the inverter with an incremental route of its
input net, or to sweep unloaded cells before placement in the grade's flow; neither is made yet.
The grade's views also hold shift-mode Liberty views for the first time, written with the scan
flops' SE pins held at 1 so that the timer passes the clock gates' clock, and all three read back
(hand-off description, Release 1.2).

Release note, 1.2: commit b3e51f7. Contents: release 1.1's function (the 1.0 RTL with
`eco/dead_zone.patch`, unchanged); the grade's SDC (`constraints/func_1229.sdc`, from
`grade/sdc.py`), description (`grade/design.py`) and sign-off configuration
(`grade/signoff_config.py`) with its record row; the grade's placement, clock-tree, global-route
and final stages under `grade/flow`; the shared flow, checks and hand-off scripts, whose defaults
leave 1.0 and 1.1 as they were; `make signoff-1229`, `make grade-handoff` and `make
grade-handoff-check`. Signed-off figures: the run of `make signoff-1229` at b3e51f7 on the
release build (stages through the timing ECO from the clean clone of ecfe507, whose flow files
they share with b3e51f7; final stage and GDS of b3e51f7), with `signoff run --release` passing
on that build. Later commits (ae066a1 and the run records) change CI and documents only. Known
limitations: the SPEF read-back above; the Liberty views, shift views included, are nominal
(OCV adds 18 to 53 ps at the ports), and the SRAMs have typical views only, as in 1.0.

`make signoff` for 1.0 and 1.1 was not run again. The content stamps show that none of their
inputs changed: `make -n signoff` in clean clones of 5392800 (the 1.1 release run, SIGNOFF PASS
for both) and of b3e51f7 gives the same stage and stamp commands for 1.0 and 1.1,
with one step more (the check of `eco/final.digest`), and the 190 files that those stamps hash
are byte-identical at both commits (sha256); the stage scripts of the grade live under `grade/`
and its build under `build/g1229`. `eco/final.digest` was matched (`FINAL MATCHES`) on the 1.1
release build in an earlier session; it was not matched again here, since no 1.1 build is on
this machine.

## Release 1.1

Commit 3c56a00 is release 1.1: its clean clone made every figure above by one `make signoff`
(runs/release_1_1_run.rst). Its flow, 1.0 RTL and ECO scripts are those of 69102e6; the commits
after it add only run records and documents. Contents: everything of release 1.0, unchanged, plus
the dead-zone patch (`eco/dead_zone.patch`: RTL, reference model, vector generator and testbench),
the ECO scripts (`eco/`), the ECO's sign-off configuration (`signoff/kootenay_srs_eco.toml`), the
documents marked "from release 1.1" and the run records `runs/eco_route_proof.rst` and
`runs/release_1_1_eco.rst`; the record of the release run, `runs/release_1_1_run.rst`, came
after it. At that commit `make signoff` signs off 1.0 and then builds and signs off the ECO; the
ECO's targets are in the Makefile up to 7e6e5ea.

ECO figures: 73 cells added (4 flops, 69 gates and buffers), none moved, removed or resized, 372
nets rerouted, five route iterations (390 / 39 / 28 / 6 / 0 violations) in 27.4 minutes on 12
threads, and neither a swap nor a cell round in the timing ECO.

Known limitations: those of release 1.0 below. A dead zone of 2 or 3 holds nearly every real
user, since a real window's slope angle stays within a quarter turn (specification, Loops).

## Release 1.0

Commit 959350f (tagged `v1.0` in the project's own history; a clone of main carries no tags).
Contents: the RTL of 0fb48f3 with its models, testbench, reference model and vectors; the
constraints of both modes; the flow from synthesis through the ECO stage to GDS; the sign-off
configuration with the locked limits; our own checks; the hand-off scripts, which build the GDS,
LEF abstract, Liberty views at SS, TT and FF, both netlists, SPEF at each corner and the SDC of
each mode from the final database; the specification, interface, integration notes and hand-off
description; and the run records in `runs/`.

Signed-off figures: release run 1.0, `make signoff` on a clean checkout of cababb2 (flow of
8229962), with `signoff run --release` passing on that build. Commit 959350f adds only run
records, documents and the worst-path listing script with its two test cases to cababb2, so no
flow stage's inputs differ (the stages are stamped by content), and `signoff run --release`
passed again on a checkout of 959350f with the same build. The layout repeats exactly at a pinned
thread count: an earlier clean run of adaf1e8, on another machine, gave the same violation count
at every route iteration and the same layout pictures (the picture in `runs/` has since had a
legend drawn in).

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

`make ci` runs fifteen steps in three groups side by side, on fixed core counts that add up to
the machine's 15 cores:

- the lock comparison, the schedule proof, the vector check, the four-state simulation and the
  checks that `signoff/kootenay_srs_1106.toml`, `constraints/func_1229.sdc` and
  `signoff/kootenay_srs_1229.toml` are what their generators write, one after another on one
  core,
- `make eco-tree` (the patched copy) and the 1106 grade's description, then `signoff run
  signoff/kootenay_srs_1106.toml --only lock,design,bench,mutants,coverage -j 8` on the patched
  copy, then `signoff run signoff/kootenay_srs.toml --only lock,design,bench -j 8` for 1.0 (1.0's
  mutants and coverage run in its sign-off, `make signoff`, not in CI, to keep CI under its
  20-minute aim),
- the flow through placement on 7 threads (`make ci-place`), after which its three gates (`make
  ci-checks`, one core each) and `signoff run --early` on the placed database (`-j 4`) run
  together; then the 1229 grade's description and `signoff run signoff/kootenay_srs_1229.toml
  --only lock,design,bench` at 813 ps on the flow's 7 cores.

Each step prints a PASS or FAIL line when it ends and keeps its log in `build/ci/`, and CI fails
if any step fails or leaves no result. `.ci/run` with an empty HOME on a clean clone of 18c1799,
on an otherwise idle machine, passed all fifteen steps in 716 s (11.9 minutes; the 1106 function
sign-off 513 s, the flow to placement 445 s, the 1229 bench 133 s). Earlier CI times are in
runs/ci_time.rst.
Other targets:

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `scan`, `place`, `cts`, `grt`, `route`, `eco`, `final` | one flow stage of release 1.0 each, saved as a database under `build/flow/` |
| `make gds` | streams `build/flow/final.gds` from the final database |
| `make final-without-eco` | fill, final database and GDS on the route database, skipping the timing ECO, to judge a pass at sign-off while its ECO is not done; the next `make final` builds from the ECO again |
| `make signoff` | release 1.0 (`make signoff-1.0`: its flow through GDS, the whole `signoff run` and our own layout and gate-level checks) and then the 1106 grade (`make signoff-1106`) (hours) |
| `make eco-tree` | the patched copy under `build/eco/tree`: the 1.0 sources with `eco/dead_zone.patch` |
| `make signoff-1106`, `make signoff-1229` | a grade from a clean checkout: the patched copy, its synthesis at the grade's period, the whole flow under `build/g1106/` or `build/g1229/`, then the whole `signoff run` of its configuration and our own checks on its database; `SIGNOFF_JOBS` sets the sign-off's cores (8) and `SIGNOFF_ARGS` adds options to it, such as `--record` for a configuration with no row in `runs/signoff.csv` yet |
| `make grade-1106-STEP`, `grade-1229-STEP` (`grade-STEP` for 1229) | a grade's stage (`synth`, `place`, `cts`, `grt`, `route`, `eco`, `final`, `gds`), run by the shared stage rules in its work folder; `estimate`, `budget`, `check-layout`, `images` for its worst endpoints at SS by class, its cells against the ceiling stage by stage, the layout check on one of its databases (`GRADE_CHECK_DB`) and its pictures; `signoff`, `handoff`, `handoff-check` for its whole sign-off with our own checks and its hand-off views |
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
| `make slot-time` | slot time and pass overhead of the patched copy at 8 and 4 lanes, by simulation (runs/slot_time.rst) |
| `make vectors` | regenerates `tests/cases/` from the reference model |

Release 1.1's ECO (the dead-zone change on the 1.0 database, with its route proof, base and final
digests and sign-off configuration `signoff/kootenay_srs_eco.toml`) is built by the scripts in
`eco/` at commit 7e6e5ea, whose Makefile has its targets (`make eco-route` to `make
eco-signoff`). The patch at that commit is the dead zone alone. The scripts stay in the tree,
outside the build and CI.

`build/` holds every generated file and is never committed.
