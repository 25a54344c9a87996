Release 1.2: the 1,228.8 MHz grade, estimate and attempts
=========================================================

The grade is release 1.1's function (the patched copy under ``build/eco/tree``) implemented anew
at an 813 ps ``core_clk`` (specification, Release 1.2). It builds under ``build/g1229`` by the
shared stage rules, run in a work folder whose ``build/flow`` is the grade's own, whose
``constraints/func.sdc`` is ``constraints/func_1229.sdc`` (written by ``grade/sdc.py``) and whose
``design.json`` is ``build/g1229/design.json`` (written by ``grade/design.py``). Where
``grade/flow`` holds a script of a stage's name, that script runs the shared stage and then the
grade's own step. No input of the 1.0 or 1.1 build changed: their stage stamps were rewritten
by ``make`` with the grade in place and came out byte-identical (``build/flow/*.stamp``, checked
by md5 before and after), and the 1.1 final database matched the new committed digest
(``make eco-final-check``: ``FINAL MATCHES eco/final.digest``; a digest with one character
changed gave ``BASE DIFFERS``, exit 1).

All runs here were on one machine with the thread counts of the Makefile (placement, clock tree
and global route on 8 threads). Slack is at SS (0.63 V, 100 C) with 5% OCV and 27 ps setup
uncertainty; hold at FF with 10 ps.

Synthesis at 813 ps
-------------------

``make grade-synth`` runs the flow's synthesis on the patched copy with
``ABC_CLOCK_PERIOD_IN_PS=813``. The netlist came out byte-identical to 1.1's synthesis at 904 ps
(``cmp build/g1229/flow/1_synth.v build/eco/flow/1_synth.v``; md5 ec1d81d8...): the flow's ABC
script maps for delay whatever the target, so synthesis gives the grade nothing, and the
equivalence reference of the grade is the same netlist as 1.1's.

Function at 813 ps (G1)
-----------------------

``signoff run signoff/kootenay_srs_1229.toml --only lock,design,bench,mutants,coverage -j 4`` on
the grade's description (core_clk 0.813 ns, so the bench runs at 12.3 core cycles a ring cycle):
lock 3 of 3, design 14 of 14, bench 16 of 16 (1,361 cycles a transform, 364,080 a slot), coverage
3 of 3, mutants 2 of 2 with 1.1's two survivors (the CORDIC's valid bit without reset, bank 7's
read enable stuck at 1). No bench run failed at 813 ps, so nothing went into the pending list.

Estimate (step 1)
-----------------

The shared placement stage on the 1.0 floorplan and grid, with the flow's threshold rules (LVT
and RVT; SLVT only by repair), at 813 ps: WNS -2.2 ps, TNS -14.4 ps on ideal clocks and
placement parasitics (``place.log`` of every attempt prints these before the grade's own step),
SLVT 0.2% (158 cells), 97,837 cells with taps. ``grade/estimate.tcl`` (``make grade-estimate``)
timed that database and sorted the 200 worst endpoints by class:

=================  =========  ========  ==========  ============
class              endpoints  worst ps  wire delay  path length
=================  =========  ========  ==========  ============
twiddle multiply   103        -2.2      1.1%        55.6 um
window             97         -2.0      1.0%        48.5 um
=================  =========  ========  ==========  ============

Over the 20,000 worst endpoints, the worst of each other class: ports +9.7 ps (almost all of
them ``scan_en`` and ``test_mode``, which only the flow times), estimator +17.0, engine +20.6,
ingest +26.1, register block +39.4, butterfly +41.3, UE port +127.6, crossings +168.6 (before
hold repair), crossbar +348.9. Wire delay is 1 to 2% of every core class's paths, and 20 to 28%
only on port paths.

Decisions taken from it:

- No macro or region moves (step 3, G5): the worst classes are bound by cell delay, not wire,
  so the 1.0 floorplan, tree and grid stay, and insertion and skew keep 1.0's margins.
- SLVT is left to repair (step 2): the deep multiply and window paths are what it buys, and the
  repairs at placement, clock tree and global route took it to 3.8% in the first attempt.
- The crossing's hold delay cells are removed at their cause before the tree (step 4, below).

The ring node's crossing (step 4)
---------------------------------

On the 1.0 release database the worst setup path (``u_ring_node/address[12]`` to
``u_regs/address_q[12]``, +15.9 ps at 904 ps) runs from the flop's QN through eight HB4 delay
cells, then the inverter that feeds the register block. The crossing's hold is false in both
modes, but the same QN net feeds the next flop's scan input on chain 15 and ring_clk logic in the
ring node, whose hold carries the ring clock's 300 ps uncertainty, and the inverter itself also
drives ring_clk logic. Hold repair (in the clock tree and global-route stages) puts its delay
cells at the driver for every load whose hold fails, and the inverter's input is such a load, so
the crossing inherits the chain. The check that put them there is the ring_clk hold of the scan
and ring-node paths, not the crossing.

The grade's placement gives each crossing register a private fan-in: every ring-node gate
between a ring_clk register and a core_clk register that also drives other loads gets a copy
that drives only the crossing's side (``grade/flow/place.tcl``). The first attempt copied only
single gates (50 copies) and left ``u_regs/ue_write``, behind an inverter and an AND2, on five
HB4 cells (-1.6 ps against 813 ps after global-route repair); from the second attempt the fan-in
is made private back to the flops (51 copies). After the tree and global-route repair of the
first attempt the address crossing took 108 ps (+671.5 ps), against 850 ps in 1.0.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - commit
     - change
     - judged at
     - result
   * - 1
     - 74c7042
     - crossing copies (single gates); 1.0 floorplan
     - global route
     - after repair WNS -24.0 ps, TNS -1,703.8 ps (flow's figures, test ports free); hold +1.3
       ps; 529 hold buffers at global route; SLVT 3.8%. Worst: ``rpt_ready`` to
       the report FIFO's entry clock gates (ENA) and entry registers; on the same database with
       functional constraints alone, -46.8 ps. Not routed.
   * - 2a
     - (not committed)
     - report FIFO in an 814 um2 fence by the report pins
     - placement
     - WNS -27.2 ps after placement repair (against -3.3), 100,370 cells with taps; stopped.
   * - 2b
     - (not committed)
     - timing-driven placement's resizer changes kept virtual (cell budget)
     - placement
     - 92,723 cells with taps, but WNS -116.3 ps and TNS -83.3 ns: every class lost 70 to 90
       ps. The placer's kept rebuffering is what closes 813 ps at placement; stopped.
   * - 2
     - 57bfb50
     - private crossing fan-ins back to the flops; report FIFO entries 1 to 7 clocked 40 ps
       later after the tree
     - global route
     - after repair WNS -1.3 ps, TNS -2.0 ps, hold +8.0 ps (flow's figures); all five worst on
       ``rpt_ready`` (entry 1's clock gate ENA, ``u_fifo/rpt_data[10]``). The clock tree stage
       ended at -29.3 ps (TNS -0.58 ns) with the FIFO's buffers, against -34.8 ps (TNS -1.95 ns)
       before them. Not routed (gate: not negative).
   * - 3
     - e7f03ae
     - rpt_ready's port buffer beside its pin (moved from (208.7, 105.0) to (243.8, 66.9) um);
       FIFO entries 1 to 7 about 65 ps later (21 buffers: three rounds of 20 to 22 ps)
     - global route; routed
     - global route: overflow 0 on every layer; after repair WNS +4.8 ps, TNS 0, hold +7.7 ps
       (the same in the route gate's functional view); worst: ``rpt_ready`` to entry 0's clock
       gate (+4.8) and the FIFO's ``rpt_data`` registers (+6.7 to +8.8). SLVT 4.1%. Detailed
       route started; see Route.
   * - 4
     - ecfe507
     - FIFO entries 1 to 7 clocked later only within two limits, measured after the tree: each
       entry's registers within the port-register spread (5% of 813 ps from the mean arrival of
       all ``core_clk`` registers, at both corners) and the skew limit (80 ps), both less 6 ps;
       one clock buffer a round, and a buffer that crosses a bound is taken out again
     - global route
     - 12 buffers: entries 1 to 5 two (registers 42 to 44 ps later at SS), entries 6 and 7 one
       (20 to 24 ps). Clock tree stage -29.3 ps (flow's figure). Global route: overflow 0; after
       repair WNS +5.4 ps, TNS 0, hold +8.0 ps; route gate (functional) +5.4 ps on entry 6's
       clock gate ENA, then entry 0's (+6.2) and ``rpt_data[15]`` (+14.8). 103,884 cells with
       taps, SLVT 4.5%. Routed in the release run (below).

Why rpt_ready limits: its input budget is 470 ps from the mean clock arrival, which leaves
813 - 470 = 343 ps, against 434 ps at 904 ps; in the first attempt the FIFO's clock gates sat 131
ps ahead of that mean (their setup is 40.5 ps), and the port buffer stood 75 um from the pin,
so the port's external driver drove that wire (40 ps). Entries 1 to 7 launch only into the
next entry and take the estimator's writes, which had 185 ps to spare; entry 0 drives rpt_data
(23 ps to spare) and keeps its clock.

Cells against the ceiling (step 2, G3)
--------------------------------------

``grade/cell_budget.tcl`` (``make grade-budget``) counts placed cells with and without taps in
each stage's database and sorts the cells that a stage added by cause:

=========================  =================  ==========================================
database                   cells with taps    added by cause
=========================  =================  ==========================================
1.0 release, placement     93,687             placement buffers 4,304, ties 227, ports 161
1.0 release, clock tree    99,308             hold 4,119, tree 1,490, slew 14
grade 2, placement         97,888             (placement buffers 10,917 in attempt 2a's count)
grade 2, clock tree        103,319            hold 3,860, tree 1,530, setup 35, slew 9
grade 3, clock tree        103,355            (as attempt 2, with 21 FIFO clock buffers)
grade 3, global route      103,952            hold 522, setup 53, slew 23, removed 1
grade 4, clock tree        103,346            hold 3,860, tree 1,528 (12 FIFO buffers), setup 65, slew 9
grade 4, global route      103,884            hold 463, setup 55, slew 21, removed 1
=========================  =================  ==========================================

The grade's placement holds about 4,200 more buffers than 1.0's: the placer's timing-driven
iterations rebuffer for timing and keep the result, and at 813 ps they rebuffer more. Keeping
them virtual (attempt 2b) saves the cells and loses 90 ps, so the budget is spent there, and the
ceiling of 104,000 leaves under 700 cells for global-route repair, where attempt 1 added 529
hold buffers. Attempt 3 ended global route 48 cells under the ceiling; its timing ECO swaps only,
so the final count is that of global route.

Attempt 4: the FIFO's later clock inside the limits
---------------------------------------------------

Attempt 3's two misses (skew 88.7 ps at SS in our layout check, port-register spread 52.9 ps
against 40.65 ps in sign-off) both came from a later clock that was set as a fixed 65 ps. The
mean that both the port budgets and the spread count from is that of all ``core_clk`` registers
(``/opt/signoff/sdc.tcl``: ``::clock_arrival::measure``), so the FIFO's 448 registers barely move
it, and the FIFO's registers sat within 7 ps of it before the shift. The fourth attempt's clock
tree step (``grade/flow/cts.tcl``) therefore bounds the shift by the limits themselves, measured
on the tree: after each round of one buffer an entry, each entry's registers must stay within
34.7 ps of the mean midway arrival at both corners (40.65 ps less 6) and within 74 ps of the
earliest sink's late arrival at SS (80 less 6); a buffer that crosses either is taken out again
and the entry is closed. On the clock-tree database (``cts.log``; the release build's came out
byte-identical to this run's, as did its placement):

=======  =======  =====================================  =================================
entry    buffers  registers' late arrival at SS (ps)     largest distance from the mean
=======  =======  =====================================  =================================
1        2        287.2 -> 331.4                         17.2 -> 25.6 ps
2        2        299.0 -> 341.0                         5.9 -> 34.7 ps
3        2        298.8 -> 340.9                         6.7 -> 34.7 ps
4        2        298.4 -> 340.4                         6.4 -> 34.2 ps
5        2        287.8 -> 332.0                         15.8 -> 26.2 ps
6        1        301.0 -> 324.5                         4.6 -> 18.8 ps
7        1        299.4 -> 319.7                         6.1 -> 14.5 ps
=======  =======  =====================================  =================================

(mean midway arrival 283.5 ps at SS and 188.9 ps at FF, earliest sink 275.9 ps at SS). A third
buffer would have put entries 2 to 4 at 54.6 ps from the mean, and a second one entry 6 at 39.2.

``make grade-check-layout GRADE_CHECK_DB=grt GRADE_CHECK_PARASITICS=placement`` on attempt 4's
global-route database (clock wires estimated on M5): insertion 341.8 ps and skew 63.4 ps at SS,
231.7 ps and 49.4 ps at FF, 103,884 cells with taps, SLVT 4.5% (the items that need routing or
extraction fail there, as they must). The largest distance of a port register of the FIFO from
the mean on the same database with global-route parasitics, one corner a session: 35.4 ps at SS
and 21.3 ps at FF (entries 3 and 4). Only the extracted figures of the final database decide.

What is left in ``rpt_ready``'s paths: the report pins stand at y = 66.7 to 72.9 um on the east
edge, and the placer puts the FIFO at y = 123 to 145 um (its entry 0 at (216.8, 133.0)), between
the pins and the estimator's UE word register by the UE RAM in the north-east, so the port
buffer's net runs about 100 um to the FIFO's pop logic: 32.5 ps of wire delay and 100 ps of slew
at its end on the clock-tree database, on the placer's average layer resistance.

One experiment on attempt 4's clock-tree database, not adopted: the same global-route stage with
``global_route -resistance_aware`` (a wrapper around the command; with
``-critical_nets_percentage 10`` as well the figures were the same) gave -39.6 ps before repair
(against -50.4 ps), +13.5 ps after repair (against +5.4), hold +8.0 ps, and 469 added buffers
(against 533), overflow 0. It came in after the release run of attempt 4 had started, so that run
uses the stock command; it is the first change for a next pass.

Clock tree of attempt 3 (G5)
----------------------------

``make grade-check-layout GRADE_CHECK_DB=cts GRADE_CHECK_PARASITICS=placement`` on the clock-tree
database, with the tree's wires estimated on M5: insertion 368.9 ps and skew 90.5 ps at SS
(limits 350 and 80), 241.6 ps and 59.3 ps at FF; 103,355 cells with taps, SLVT 2.6%. The latest
sinks are the report FIFO's entries 1 to 7, which the grade's clock-tree step made about 65 ps
later (the target was 50 ps; the third buffer overshot). In 1.0 the extracted insertion at SS came
out 26 ps below the clock-tree stage's own figure; the extracted figures of the final database are
in the layout check below. The route was started on the global-route gate (setup and overflow),
with these two estimates over their limits.

Route of attempt 3
------------------

``make grade-gds`` started the detailed route on the global-route database of attempt 3 at
18:51, on 14 threads (the Makefile's ``ROUTE_CORES``). Violations after each iteration, against
1.0's release run (26,834 / 3,877 / 2,794 / 96 / 3 / 0):

=========  ==========
iteration  violations
=========  ==========
0          26,779
1          3,814
2          2,514
3          88
4          9 (20.9 min)
5          3
6          3
7          15 (8.4 min)
8          0
=========  ==========

The detailed route ended clean after nine iterations in 1 h 33 min 37 s, peak 39.4 GB.

Timing ECO of attempt 3
-----------------------

The timing ECO stage (``ECO_CELLS=0``: threshold swaps only) extracted the routed database in a
session of its own and timed it at both corners:

==================================  ==============  ============  ============  ===========
database                            setup SS        hold SS       setup FF      hold FF
==================================  ==============  ============  ============  ===========
after the route, extracted          +17.1 ps        +15.3 ps      +119.7 ps     +0.8 ps
after 157 hold swaps                +16.1 ps        +23.3 ps      +119.7 ps     +7.6 ps
==================================  ==============  ============  ============  ===========

Setup went from +4.8 ps after global-route repair to +17.1 ps after the route (+12.3 ps), inside
the span of the 1.0 passes (G4). No cell was added: the final cell count is global route's,
103,952 with taps. These are the flow's own figures; the sign-off's are below where they exist.

Own checks on the final database of attempt 3
---------------------------------------------

The steps of ``checks/signoff.sh grade`` were run side by side on the final database (not through
the script, to fit the time), with the grade's sign-off beside them:

=====================  ======  ================================================================
step                   time    result
=====================  ======  ================================================================
layout                 223 s   FAIL, 1 of 14 items: ``core_clk`` skew 88.7 ps at SS (limit 80);
                               insertion 349.1 ps at SS (limit 350), 230.6 ps and skew 58.2 ps
                               at FF; 99,126 placed cells (103,952 with taps, limit 104,000);
                               SLVT 4.3%; utilization 48.4%; signals on M1 to M7, none on M8
                               and M9; clock parasitics extracted
scan_shift             227 s   PASS
fourstate_rtl          4 s     PASS
fourstate_netlist      24 s    PASS
bank_latency           216 s   PASS
=====================  ======  ================================================================

The skew miss is the grade's own doing: the report FIFO's entries 1 to 7 were clocked about 65 ps
later to give ``rpt_ready`` its budget, and they are now the latest sinks (insertion 349.1 ps, 0.9
ps under its limit). The next attempt should give them only what the paths need: attempt 2 ended
global-route repair at -1.3 ps with about 45 ps and the port buffer away from the pin, and the
port buffer at the pin gains on the same paths, so about 45 ps with the port buffer, or a later
clock for the FIFO's clock gates alone, should hold both the paths and the skew limit. That is
not run yet.

Sign-off of attempt 3 (partial)
-------------------------------

``signoff run signoff/kootenay_srs_1229.toml -j 11`` on the final database and GDS of attempt 3,
started beside our own checks; it was stopped at the hand-in while ``drc`` ran, so it has no
verdict. Of the checks that ended, 23 passed and one failed:

- passed: lock, placement, size, design, structure, grid, equiv (6 of 6, against the grade's
  synthesis), bench (16 of 16 at 813 ps), coverage, lvs, crossings (10 of 10), parasitics,
  electrical (13 of 13), slack (36 of 36 in both modes and all corners), corners, macros,
  constrained, exceptions, sdc, power (4 of 4), ir (2 of 2, with the grade's SRAM figures; its
  drop figures were not read before the run was stopped), rtl (6 of 6), gatesim (24 of 24); not
  applicable: rebuilt, frozen, antenna;
- failed: clocks, 15 of 16 items: ``port_skew/func/SS/core_clk`` 52.9 ps, against at most
  40.65 ps (5% of 813 ps): ``u_estimator/u_fifo/gen_entry[6].value[13]`` is clocked at 326.5 ps
  against the mean of 273.6 ps, and 353 of the 529 port registers are over. These are the report
  FIFO's entries that the grade clocked later.

So the later FIFO clock, which gave ``rpt_ready`` its budget, breaks two limits: the port
registers' spread (sign-off) and the skew at SS (our layout check). The FIFO's entries are port
registers, so a later clock for them is bounded by the port spread (40.65 ps from the mean, of
which the tree already uses up to about 23 ps), and ``rpt_ready``'s paths need their delay cut
instead: the port buffer at the pin (done in attempt 3), and the FIFO's pop logic placed by the
pin without the cost that the fence of attempt 2a had, or the RTL change that registers
``rpt_ready`` before it fans out (the FIFO would then pop one cycle later). Not run yet.

Shift-mode timing view (step 8)
-------------------------------

``flow/handoff_model.tcl`` writes a shift-mode view with ``HANDOFF_MODEL_MODE=shift``
(``kootenay_srs_shift_CORNER.lib``, library of that name), and ``checks/handoff/readback.sh``
reads the corners that ``HANDOFF_SHIFT_CORNERS`` names, holding a shift view to the ports and to
an arc on every scan port (the data ports have no paths with ``scan_en`` at 1). The defaults leave
the 1.0 and 1.1 views and their read-back as before. Both new inputs were seen to fail:
``HANDOFF_SHIFT_CORNERS=XX`` stops the read-back (``HANDOFF CHECK FAIL: HANDOFF_SHIFT_CORNERS
holds XX``), and so does a folder without the named view (``kootenay_srs_shift_SS.lib missing``).

A trial of the writer on attempt 4's global-route database (global-route parasitics, SS, the
shift SDC without port drivers and loads, one session) wrote the view, but only chain 15, on
``ring_clk``, has arcs in it: the 15 ``core_clk`` chains' ``scan_in`` ports and several
``scan_out`` ports have none, and in the same session ``report_checks -from scan_in[0]`` found no
path. ``scan_in[0]`` reaches its chain through a hold cell and a port buffer, so the path is
there; with ``test_mode`` held at 1 the clock gates' test enable is 1, through which the timer
passes no clock edge, which would leave the gated chains without a clock in that session (the
cause is inferred, not traced to each chain's first register). The read-back's Liberty reader
fails the view: ``LIBERTY_shift_SS FAIL: liberty shift_SS: no timing arc on scan_in[14] ...
scan_in[0] scan_out[5] ...``. Sign-off times shift mode by its own means and passed it in
attempt 3. So the writer does not give a usable shift view of this block: the grade's hand-off
leaves it out (``GRADE_SHIFT_VIEWS`` empty; ``GRADE_SHIFT_VIEWS="SS TT FF"`` writes it for a
further try), and it stays open.

Release run of attempt 4
------------------------

``make signoff-1229 SIGNOFF_JOBS=12`` started at 22:56 UTC on a clean clone of main at ecfe507
(a sibling of the working checkout), with ``build/`` linked to an empty folder, the Makefile's
thread counts (8 for the stages, 14 for the detailed route), under ``/usr/bin/time -v``. CI ran
beside it at ``nice -n 19`` during synthesis, placement and the clock tree. Stage ends (the
databases' modification times):

=======================================  ========  ====================================
stage                                    ended     against the working build
=======================================  ========  ====================================
patched copy, grade description          22:56
synthesis                                23:03     (its netlist holds the clone's paths)
floorplan, power grid, scan              23:04     ``scan.odb`` byte-identical
placement                                23:17     ``place.odb`` byte-identical
clock tree (with the FIFO's step)        23:36     ``cts.odb`` byte-identical
global route and repair                  23:56     ``grt.odb`` byte-identical
=======================================  ========  ====================================

The detailed route started at 23:56 on 14 threads. Violations after each iteration, against
attempt 3 (26,779 / 3,814 / 2,514 / 88 / 9 / 3 / 3 / 15 / 0):

=========  ==========
iteration  violations
=========  ==========
0          26,447
1          3,721
2          2,395
3          115
4          1
5          0
=========  ==========

The detailed route ended clean after six iterations at 02:52: 2 h 50 min 44 s of elapsed time on
14 threads (31 h 8 min of CPU), peak 39.5 GB, against 1 h 34 min for attempt 3's nine iterations
on the machine of the previous session; iterations 0 and 1 alone took about 38 and 60 minutes.
Signal wires on M2 to M7 (604,040 um; 2,127 um on M7), none on M8 and M9.

The timing ECO stage (``ECO_CELLS=0``) extracted the routed database and timed both corners (the
flow's figures, not the sign-off's):

==================================  ==============  ============  ============  ===========
database                            setup SS        hold SS       setup FF      hold FF
==================================  ==============  ============  ============  ===========
after the route, extracted          +13.3 ps        +13.8 ps      +118.8 ps     -0.2 ps
after 179 hold swaps                +13.3 ps        +21.2 ps      +118.7 ps     +5.5 ps
==================================  ==============  ============  ============  ===========

Setup went from +5.4 ps after global-route repair to +13.3 ps after the route (+7.9 ps; G4). No
cell was added, so the final count is global route's, 103,884 with taps.

Fill and GDS ended at 03:04, and ``checks/signoff.sh grade`` started the whole sign-off
(``signoff run signoff/kootenay_srs_1229.toml -j 12``) at 03:05. It was stopped at 03:26 for the
hand-in, before ``ir``, ``rtl``, ``gatesim``, ``drc`` and the record had ended and before our own
checks had started, so it has no verdict. The checks that had ended, in its own output:

- passed: lock 3 of 3, placement 4 of 4, size 2 of 2, structure 6 of 6, grid 7 of 7, design 14 of
  14, equiv 6 of 6 (against the grade's synthesis), bench 16 of 16 (813 ps), coverage 3 of 3,
  crossings 10 of 10, macros 11 of 11, lvs 7 of 7, parasitics 3 of 3, electrical 13 of 13, slack
  36 of 36 (both modes, every corner), corners 11 of 11, exceptions 3 of 3, constrained 19 of 19,
  clocks 16 of 16 (so the port-register spread and clock slew are inside their limits at every
  corner; the figures were not read before the stop), sdc 21 of 21, power 4 of 4;
- not applicable: frozen, rebuilt, antenna;
- failed: none.

The two limits that attempt 3 broke in sign-off therefore hold in attempt 4 as far as sign-off
read them (clocks); the skew at SS on extracted wires is our layout check's, which did not run.

Release run of attempt 4: the end of the run
--------------------------------------------

The session ended there, with the clone and its build folder kept. In the next session
``make signoff-1229 SIGNOFF_JOBS=12`` was started again in the same clone at ecfe507 at 03:59
(log ``release-resume``); every stage's content stamp was unchanged, so make redid no stage and
ran ``checks/signoff.sh grade`` on the final database and GDS of the run above. It took 53 min 36
s (peak 11.3 GB):

- ``signoff run signoff/kootenay_srs_1229.toml -j 12`` (2,231 s): ``SIGNOFF FAIL
  kootenay_srs_1229 (not signed off): 28 passed; failed: record; not applicable: frozen,
  antenna, rebuilt, levels, faults``. The only failure was the record, ``runs/signoff.csv has no
  row for kootenay_srs_1229: run once with --record, and commit it``: the grade's configuration
  had never been recorded. Every other check passed, among them ir, rtl, gatesim and drc, which
  the first session had not reached.
- our own checks on the final database, all passed: layout 14 of 14 (305 s), scan shift (342 s),
  four-state on the RTL (8 s) and on the netlist (44 s), bank latency (282 s).

``signoff run signoff/kootenay_srs_1229.toml --record -j 10 --out build/signoff/record_1229`` on
the same build then wrote the grade's 15 figures to ``runs/signoff.csv`` (committed in 0c72bd0)
and ended ``SIGNOFF PASS kootenay_srs_1229: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record``, with the same figures as the run before it.

Figures of the grade (whole sign-off of the final database, the run of ecfe507's build above;
``report.json``):

==================================  ==========================================================
figure                              value
==================================  ==========================================================
setup, func, SS / TT / FF           +12.5 / +84.0 / +118.6 ps
hold, func, SS / TT / FF            +21.2 / +12.1 / +5.5 ps
setup, shift, SS / TT / FF          +4,056 / +4,457 / +4,676 ps (``ring_out_data[1]``)
hold, shift, SS / TT / FF           +21.2 / +12.1 / +5.5 ps
core_clk mean arrival SS / TT / FF  275.6 / 216.5 / 184.9 ps
port-register spread SS / TT / FF   31.7 / 23.8 / 21.6 ps (limit 40.65)
clock slew                          35.1 ps worst, at TT (limit 60)
signal slew                         275.5 ps worst, at SS (limit 320)
static IR drop                      VDD 2.74% (19.2 mV, bank 2), VSS 2.85% (20.0 mV, bank 5)
power                               106.7 mW on the workload at TT (macros 90.1 mW)
coverage, mutants                   98.3% lines, 96.8% branches; 29 of 30 caught, 18 of 20 in control
wire length                         604,040 um, signals on M2 to M7, 0 router violations
drc                                 passed on 85 of the 425 windows it draws; 47,330 markers in the 17 rules that stock blocks break too, not judged
==================================  ==========================================================

The worst setup paths at SS, the five of sign-off's ``core_clk`` group (``timing/func/SS/
setup.rpt``), by the estimate's classes:

========  =========  ==================================================================
slack     class      path
========  =========  ==================================================================
+12.5 ps  ports      ``rpt_ready`` to ``u_estimator/u_fifo/gen_entry[6].u_gate`` (ENA)
+17.2 ps  ports      ``rpt_ready`` to ``u_estimator/u_fifo/gen_entry[0].u_gate`` (ENA)
+20.7 ps  ingest     ``u_ingest/multiply_sequence[6]`` to ``u_ingest/product_i[14]``
+21.0 ps  ingest     ``u_ingest/multiply_sequence[16]`` to ``u_ingest/product_i[9]``
+21.8 ps  ports      ``rpt_ready`` to ``u_estimator/u_fifo/gen_entry[3].value[54]``
========  =========  ==================================================================

``grade/estimate.tcl`` on the final database with sign-off's SS extraction (``ESTIMATE_DB``,
``ESTIMATE_SPEF``, ``ESTIMATE_PROPAGATED``) read WNS +20.7 ps, 8.2 ps above sign-off's (it
times with the flow's settings, not sign-off's), and sorted the 200 worst endpoints: ingest 36
(worst +20.7 ps), ports 23 (+24.9), twiddle multiply 58 (+25.5), register block 10 (+26.0, six
of them counted under other by the script's rule), engine 4 (+28.5), window 65 (+28.6),
estimator 4 (+32.9). Wire delay is at most 16% of any class's delay.

Our layout check on the final database with the clock's wires extracted: ``core_clk`` insertion
331.6 ps and skew 68.7 ps at SS, 227.3 ps and 52.6 ps at FF; 99,058 placed cells, 103,884 with
taps (limit 104,000); SLVT 4.5%; utilization 48.4%; signals on M1 to M7, none on M8 and M9.

The hand-off views were then written from this build's sign-off (``make grade-handoff``, scripts
of 7aefd34, no shift views) and read back (``make grade-handoff-check``): 9 of 12 readers passed
and the three SPEF readers failed, each with ``Found 1 unannotated drivers``. The driver is
``u_regs/_07962_/Y``, an inverter of the register block whose net ``seq_length[10]`` has no load
from the scan database on (the ingest unit does not read that bit, and the patched synthesis
keeps the inverter inside the register block's boundary); sign-off's extraction writes no net
without a load (99,898 nets for the netlist's 99,899), and its parasitics check counts loaded
nets only.

Three changes followed, none of them to a stage that the release build had run:

- 0c72bd0: the record row.
- 0e36883: the grade's final stage (``grade/flow/final.tcl``, the shared final stage written out
  with one step more) takes a signal net that holds a driver and nothing else off the database
  ahead of the fill: in this build that is ``seq_length[10]`` alone. The inverter stays, with its
  output open. Run on the release build's ECO database, the final DEF and netlist differed from
  the earlier ones in that net alone (``NETS 99898``, ``.Y()`` open), the fill being the same.
  ``GRADE_SHARED`` now hashes only the overrides that source a shared script, so its value
  (551d71943e7a0edf) and every earlier stage's stamp stayed as they were; the final stamp alone
  changed.
- b3e51f7: shift-mode Liberty views (below).

The clone was moved to b3e51f7 (``git pull --ff-only``; its build folder kept) and ``make
signoff-1229 SIGNOFF_JOBS=7`` started at 05:22 (log ``release-pass``). Before it, the stamp
commands of every stage were run against the stamps on disk: synthesis, floorplan, power grid,
scan, placement, clock tree, global route, route and ECO the same, final different. The run redid
the final stage (``driver-only nets taken off: 1``, ``seq_length\[10\] (u_regs/_07962_/Y)``)
and the GDS, then ``checks/signoff.sh grade``:

- ``signoff run signoff/kootenay_srs_1229.toml -j 7`` (3,113 s): ``SIGNOFF PASS
  kootenay_srs_1229: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, the
  record's 17 items within 2% of the row; every figure of its ``report.json`` equal to the
  record run's but the RTL simulation's time; routing and parasitics now count 99,898 signal
  nets;
- our own checks on the final database, all passed: layout 14 of 14 (261 s; insertion 331.6 ps
  and skew 68.7 ps at SS, 227.3 and 52.6 ps at FF, 99,898 signal nets on M1 to M7), scan shift
  (248 s), four-state on the RTL (8 s) and on the netlist (41 s), bank latency (288 s).

``6 passed, 0 failed``; 1 h 6 min 57 s, peak 11.3 GB (the largest single process).

Shift-mode views, second try (b3e51f7)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first try held ``scan_en`` and ``test_mode`` at 1, as the shift SDC does, and so the clock
gates' test enable (``scan_en | test_mode``); the platform's clock gate then passes no rising edge
in OpenSTA, which left the gated chains unclocked in the writer's session. The writer now frees
both ports and holds the scan flops' SE pins at 1 instead (10,691 pins on 10,691 ``SDFH`` flops):
the chains still shift in the timer and the clock gates pass the clock. A view so written also
holds the data ports' paths at the shift clocks, a superset of what shift mode times. Written at
SS from the final database of ecfe507's build and the sign-off's extraction, it read back with
every port an arc (``LIBERTY_shift_SS PASS: 164 pins match the ports, every scan port has an arc
(164 pins with arcs)``); ``scan_in[0]``, for one, has a hold constraint of 152.6 ps (rise) to
``core_clk``. On a database without scan flops (the grade's floorplan database) the writer stops
(``0 scan enable pins on 0 scan flops``) and writes no view. ``GRADE_SHIFT_VIEWS`` now defaults
to SS TT FF. The views' arcs were not compared with the block's own shift timing, since the
timer cannot time the gated chains with the shift SDC as it stands; sign-off's shift mode is the
reference for shift timing.

Releases 1.0 and 1.1 unchanged (content stamps)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` for 1.0 and 1.1 was not run again; instead their content stamps were compared.
In two clean clones, one at 5392800 (whose ``make signoff`` on a clean clone gave SIGNOFF PASS
for both) and one at 7aefd34, ``make -n signoff`` listed every stage's stamp command (the file
lists and stamp strings) and stage command. With the clone's path taken out, the two lists are
the same but for the new check of ``eco/final.digest`` (its stamp and digest commands) and the
Makefile's line number in make's closing message. The 190 source files that those stamp commands
hash (RTL, model, bench, cases, flow scripts, constraints, ECO scripts and digests) have the same
sha256 at both commits; the one more, ``eco/final.digest``, exists only at 7aefd34. The commits
since (0c72bd0 to the release commit) touch none of those 190 files: they add a row to
``runs/signoff.csv`` (which the 1.0 and 1.1 sign-offs read only for their own rows, unchanged),
the grade's own final stage, the hand-off model's shift branch, CI and documents. So a 1.0 or 1.1
build from the release commit runs the stages of 5392800 on the same inputs. The dry runs, as a
side effect of ``$(MAKE)`` in the recipe, also ran ``checks/signoff.sh`` in both clones,
whose sign-offs failed on the empty build folders after 669 and 707 s; nothing of them is used.

Hand-off views of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make grade-handoff`` (b3e51f7, with ``GRADE_SHIFT_VIEWS`` at its default SS TT FF) wrote the
fifteen views from the final database of the passing run and its sign-off's extraction, and
``make grade-handoff-check`` read them back: ``HANDOFF CHECK FAIL: 3 of 15 readers failed``.
Passed: netlist (164 ports, 99,068 cells), physical netlist, LEF, GDS (166 pin labels, 254,294
instances of 228 masters), Liberty SS, TT and FF (every data port an arc), Liberty shift_SS,
shift_TT and shift_FF (every port an arc), SDC func and shift. Failed: SPEF SS, TT and FF, each
``Found 1 unannotated drivers``, ``u_regs/_07962_/Y``. The final stage's step took the
inverter's single-pin net off, but OpenSTA still counts its open output as a driver without
parasitics. So 0e36883 did not cure the SPEF read-back; removing the inverter itself needs its
input net ``u_regs/_00101_`` routed again (its wire reaches the inverter's pin), and was not
tried in this session. The same three readers had failed on the views of ecfe507's build before
the step.

The read-back stops at the failed readers, before it compares the SS Liberty view with the
block's own timing. That comparison was run by hand on the same views (``compare_model.tcl`` with
``HANDOFF_TIMING`` nominal, ocv and driven, then ``compare_table.py``): every compared arc lies
within 1.5 ps of the block's nominal timing, for example ``rpt_ready`` setup rise -13.1 ps in
both, ``rpt_data[0]`` clock to rise 433.6 ps against 434.2, ``ring_out_valid`` clock to rise
1,025.3 ps against 1,026.8; OCV adds 17.7 to 52.9 ps, as for 1.0's nominal views.

Release bars
~~~~~~~~~~~~

``signoff run signoff/kootenay_srs_1229.toml --release -j 7 --out build/signoff/release_1229``
was first started at 05:25, beside the make run's sign-off (also ``-j 7``). Its ``rtl`` check
failed: ``276 of 10824 registers' next states differ from the RTL`` and ``80 registers of the RTL
have no partner`` (``rounding_a_q[18]`` and the like in the butterflies). Its first RTL read
(``read_slang-written``) had ended within a minute with an empty log while the make run's own
read of the same RTL was under way (it took 22 minutes and passed), its second
(``read_verilog-written``) cannot parse the SystemVerilog, and its third
(``read_slang-optimised``) optimises the RTL before the comparison and merged those registers.
The first read's end is inferred to be the machine's memory with two sign-offs side by side; no
kernel log was readable to confirm it. The run was stopped, and started again alone at 06:17 with
``-j 10``: ``SIGNOFF PASS kootenay_srs_1229: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults``, ``release`` true in its ``report.json`` and nothing not run; ``rtl`` 6 of 6 in
1,900 s. 37 min 57 s, peak 11.4 GB.
