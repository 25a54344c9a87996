Release 1.3: four port mends, and the 1,228.8 MHz grade of the mended RTL
=========================================================================

Releases 1.1 and 1.2 carry four faults that show at the ports of ``kootenay_srs``. Release 1.3
mends them in the patched copy (``eco/dead_zone.patch``, which now holds the dead zone and the
mends), adds a check of each to the bench, and lays the mended RTL out anew at both clocks: the
1106 grade at 904 ps and the 1229 grade at 813 ps. This record covers the mends, their checks, the
first build of the 1229 grade with a stopped run of its ECO cell round, the first build of the
1106 grade, the second build of the 1106 grade, which is signed off, the scan chains in
clock-leaf order for the 1229 grade, taken into its flow, and the build of the 1229 grade with
them, which is signed off; then the release bars and hand-off views of both grades.

Faults and mends
----------------

============================  ===================================================  ==========================================================
fault                         cause                                                mend
============================  ===================================================  ==========================================================
after an abandoned slot, the  the window phase of a comb's first pass takes the    the sequencer holds that window phase while the estimator
waiting users of a comb       stored sums as zero, and nothing kept it from users  is busy on the same comb (``srs_sequencer.sv``); the element
report the next slot's sums   whose estimator step was still due                   stream is held meanwhile
a ring read of the sequence   ``seq_port_busy`` was high for the whole ingest      the ingest claims the port only in the cycle before and the
RAM waits for the whole       phase, and a pending access makes the node drop      cycle of the read of an element that starts a word
ingest phase, and can hang    every burst                                          (``srs_ingest.sv``)
the ring
a ``SEQ_LEN`` write that      the length reached the ingest through two            the ingest loads the length straight from the register
lands at edges E-1 to E+1 of  registers, and the NACK rose two edges after the     block's next value at the transfer edge; SEQ_LEN writes are
the first element's transfer  transfer                                             NACKed from the next edge (``srs_regs.sv``,
is ACKed but not used                                                              ``srs_ingest.sv``)
a NACKed read returns the     the DECODE response loaded ``decode_value`` for      a NACKed read loads 0 (``srs_regs.sv``)
register that the low         every read
address bits select
============================  ===================================================  ==========================================================

The twelve runs of the bench passed on the mended copy before the new checks were written (bench
16 of 16, slot 364,077 cycles, unchanged).

Checks
------

The bench has its twelve runs already, the most that sign-off takes, so the checks extend two of
them (Kootenay-SRS testbench description, Abandoned slot; Slot start and stalled symbols). They run
in a process of their own. In a first version the checks sat in the bench's main sequence, with a
second call site of ``test_case`` and a fork that wrote a task's automatic variable (which stops
the bench from being inlined), and the bench's C++ build in sign-off took over 20 minutes of CPU,
against under 2 before. As committed it took about 3 minutes beside other runs.

=====================  ===============  ==========================================================  ===========
fault                  run              unmended RTL (``signoff run --only bench`` on a copy)       mended RTL
=====================  ===============  ==========================================================  ===========
NACKed read data       ring_meetings    ``NACKed read of 0x0010 returns 4b535253 instead of 0``,     pass
                                        also 0x0011, 0x0014, 0x0130, 0x4007 (with +keep_going)
stalled sequence read  ring_meetings    ``read of 0x41d1 while the front end pauses in a symbol:    pass
                                        no response within 200 ring cycles``
``SEQ_LEN`` at the     ring_meetings    with the stalled phase taken out of a copy of the bench,     pass
first element                           an ACK with ``SEQ_LEN`` 3 and the slot at L = 2
abandoned slot         order_errors     ``report 8: expected 664e0001f9f67c1c, got                   pass
                                        66cc00010b0c7c1c``
=====================  ===============  ==========================================================  ===========

The mended bench passed 16 of 16 at 904 ps (``signoff run signoff/kootenay_srs_1106.toml --only
design,bench``, 154 s on 6 jobs). The run stops at its first fatal failure, so on the unmended RTL
``ring_meetings`` stops at the refused reads. The later phases were each seen to fail there in a
scratch copy of the bench that skips the phases before them (not kept): the read with
``CONTROL.enable`` cleared (``read of 0x41d2 ... no response within 200 ring cycles``) and the
sweep (ACK with L = 2 at offsets 35 to 37 at 904 ps and 39 to 41 at 813 ps; the mended RTL gives
28 ACK and 36 NACK at 904 ps, 24 and 40 at 813 ps). ``ring_meetings`` grows from 151,246 to
209,388 simulated cycles at 904 ps and ``order_errors`` from 381,799 to 482,142. On the unmended RTL the sweep's later tries also report ``ORDER_ERRORS``
one lower than the bench expects, which was not traced. The sweep finds a fault confined to one
edge only at the offsets that meet it.

The 1229 grade
--------------

Built by ``make grade-gds`` on a clean clone of b002f1c with an empty build folder (18:52 to
22:37, thread counts as committed). The clone was then moved to 6d73ecd, whose grade stage
commands and stamps are those of b002f1c, and ``make signoff-1229`` ran the sign-off and our own
checks without redoing a stage. Its bench is that of 6d73ecd, before the new checks.

==========================  ====================================================================
stage                       figures
==========================  ====================================================================
synthesis                   91,938 cells
placement                   93,412 cells (98,238 with taps)
clock tree                  added: hold 4,155, tree 1,519, setup 22, slew 12
global route                no overflow; setup -2.6 ps at SS after repair (flow's estimate);
                            added: hold 581, setup 73, slew 21
detailed route              26,984 / 3,754 / 2,597 / 130 / 5 / 1 / 1 / 0 violations, 2 h 31 min
                            on 14 threads, peak 40.0 GB
timing ECO (swaps only)     setup 2, hold 173 swaps; after them setup +3.3 ps at SS, hold -8.3 ps
                            at FF, 18 slew pins; ``ECO_CELLS=0`` adds no cell
==========================  ====================================================================

Sign-off: ``SIGNOFF FAIL kootenay_srs_1229: 26 passed; failed: slack, electrical, record``.

- slack: setup +2.9 ps at SS (``rpt_ready`` to the FIFO entry 3 clock gate), +69.7 at TT, +101.9
  at FF; hold -8.3 ps at FF in both modes on one scan path, ``u_regs/seq_ram_write_enable`` to
  ``u_regs/gen_entry[43].entry[25]/SI`` (+5.1 ps at TT, +22.9 at SS).
- electrical: 18 scan-enable pins of the ring node over 320 ps at SS, worst 325.7 ps.
- record: excepted endpoints 5,090 against the 5,108 of release 1.2's row.
- passed: clocks (port-register spread 29.7 / 23.5 / 20.0 ps, limit 40.65; clock slew 53.7 ps at
  TT), IR 2.75% VDD and 2.86% VSS, power 106.7 mW, equiv, rtl, gatesim, lvs, drc on its 85
  windows, coverage 98.3% / 96.7%, mutants 29 of 30 and 19 of 20.

Our own checks: layout FAIL on one item, placed cells with taps 104,620 against 104,000 (99,794
without taps); insertion and skew 345.4 / 71.7 ps at SS and 226.4 / 50.3 ps at FF; SLVT 3.9%.
Scan shift (16 chains), both four-state runs and the bank latency (8 cycles from read to write,
1,164 reads per transform and bank) passed: ``4 passed, 2 failed`` with the sign-off.

Release 1.2 had 4,323 hold cells on the same flow against 4,736 here, and no hold or slew miss
after the route. The misses are listed in ``signoff/pending``. The flow's timing ECO can add cells
(its cell rounds buffer slew loads and repair hold) but the grade runs it with ``ECO_CELLS=0``;
those rounds, and the cell count, are the next work.

The 1229 grade's ECO cell round
-------------------------------

Since 1b098bb the grades run the timing ECO with ``ECO_CELLS=1``, which changes the ECO stage's
stamp. ``make grade-gds`` on the same build (clone at e534a91, no earlier stage redone) ran the
ECO again from the routed database: the same swaps, then round 1 added 2 hold buffers (the
scan path's hold +8.0 ps after it, on the ECO's estimate) and 3 buffers on the ring node's scan
enable (no load over the slew limit on its estimate); 7 nets lost their wires. Its detailed route
reroutes the whole die on this machine: iteration 0 took 34 min, peaked at 40.8 GB and left 994
violations. It was stopped in iteration 1 (02:47) so that the 1106 grade's route, which needs the
same memory, could start; the machine has 47 GB. Nothing of that run is signed off, and the
1229 rows of ``signoff/pending`` stand.

Hold cells by the pins they reach (``python3 grade/hold_sinks.py`` on each grade's final netlist;
a cell that reaches two kinds counts under both):

==========  ===========  ============  ==========  ==========  =========  ============
grade       hold cells   flop SI pins  flop D      SRAM pins   ports      other logic
==========  ===========  ============  ==========  ==========  =========  ============
1229        4,736        3,645         61          1           36         2,402
1106        4,762        3,630         88          2           31         2,080
==========  ===========  ============  ==========  ==========  =========  ============

So most hold cells delay scan links, a flop's QN to the next flop's SI, where a link meets the
clock tree's skew with no logic between. That is where cells can be saved for the 1229 grade's
ceiling; it needs the grade's flow from the clock tree again and was not attempted.

The 1106 grade
--------------

Built by ``make grade-1106-grt`` and then ``make signoff-1106 ECO_CELLS=0`` on a clean clone of
e534a91 with an empty build folder (01:40 to 06:01; during the route the clone was moved to
5f6a84e, which changes only the sign-off script and the README, read by no stage). The sign-off ran with ``SIGNOFF_ARGS=--record
SIGNOFF_JOBS=12``, so that it wrote the configuration's first row of ``runs/signoff.csv``.

==========================  ====================================================================
stage                       figures (``make grade-1106-budget``; the flow's logs)
==========================  ====================================================================
synthesis                   91,938 cells
placement                   89,058 cells (93,884 with taps)
clock tree                  added: hold 4,215, tree 1,534, slew 13
global route                no overflow; setup +15.0 ps at SS and hold +7.8 ps after repair
                            (flow's estimate); added: hold 547, slew 21, setup 3
detailed route              27,752 / 3,825 / 2,628 / 140 / 18 / 0 violations, 2 h 45 min on 14
                            threads, peak 39.9 GB
timing ECO                  160 hold swaps; after them setup +14.9 ps at SS, +133.8 at FF, hold
                            +24.8 at SS, +7.9 at FF, no slew pin (flow's extraction); 4 register
                            clock pins over 60 ps at SS
final                       95,391 cells (100,217 with taps), no cell added after global route
==========================  ====================================================================

The first run of the ECO stage had ``ECO_CELLS=1``. For the 4 clock pins its round 1 split their
clock leaves (2 cells, 2 nets lose their wires), and its detailed route would again have rerouted
the whole die (about 70 min and 41 GB here). That would not have left time for the sign-off before
the run's deadline, so the run was stopped and the stage was run again with ``ECO_CELLS=0``. The
sign-off's clock slew limit holds at TT, and the ECO applies it at SS, so it was not known
beforehand whether the pins would fail sign-off. They did.

Sign-off: ``SIGNOFF FAIL kootenay_srs_1106 (not signed off): 27 passed; failed: clocks; not
applicable: frozen, antenna, rebuilt, levels, faults, record`` (1,762 s on 12 jobs).

- clocks: slew 63.95 ps at TT against 60 on 3 of 10,682 register clock pins, worst
  ``u_regs/gen_entry[11].entry[4]/CLK``, in both modes. Port-register spread 35.6 / 27.3 / 23.0
  ps at SS / TT / FF (limit 45.2), mean arrival 280.7 / 215.9 / 181.5 ps.
- slack: setup +14.9 ps at SS (``u_regs/address_q[5]`` to entry 47's clock gate), +93.8 at TT,
  +133.8 at FF; hold +24.8 / +14.0 / +7.9 ps at SS / TT / FF, in both modes; shift setup +4,087
  ps or more.
- electrical: no pin over; worst signal slew 273.8 ps at SS.
- IR 2.48% VDD (17.3 mV, bank 2), 2.57% VSS (18.0 mV, bank 5); power 96.0 mW on the workload.
- coverage 98.7% of lines, 97.1% of branches; mutants 29 of 30 and 19 of 20, with the two known
  survivors; bench 16 of 16 (slot 364,077, transform 1,361 cycles).
- passed as well: lock, placement, size, structure, grid, design, equiv, crossings, lvs, macros,
  parasitics, corners, power, constrained, exceptions, sdc, gatesim, drc on its 85 windows, rtl,
  routing, ir, goals. record wrote 15 figures (not compared).

Our own checks: layout FAIL on one item, ``core_clk`` skew at SS 82.3 ps against 80 (insertion
344.6 ps), latest sink ``u_regs/gen_entry[11].entry[4]/CLK``, the same leaf; at FF 225.7 / 56.9
ps. Placed cells 95,391 and 100,217 with taps (ceiling 104,000), SLVT 2.0%, utilization 47.6%.
Scan shift (16 chains), both four-state runs (control outputs known 3,331 core cycles after
reset) and the bank latency (8 cycles from read to write, 1,164 reads per transform and bank, on
the netlist and the RTL) passed: ``4 passed, 2 failed`` with the sign-off (06:48).

The fix of the clock slew and of the skew is the ECO's cell round, which splits the overloaded
leaf: ``make signoff-1106`` with the default ``ECO_CELLS=1`` (about 1 h 20 min more than this
run's ECO stage). The misses stand in ``signoff/pending``.

The 1106 grade, second build
----------------------------

The build folders of the first builds were lost with a change of machine, so the 1106 grade was
built again from an empty build folder on a clean clone: ``make grade-1106-place`` and
``make grade-1106-cts`` at b587d62, then ``make grade-1106-route`` at 344df37, whose global-route
stage splits clock leaves over 50 ps of slew at SS before the detailed route (its earlier stages
are those of b587d62). The stages to global route repeated the first build's figures exactly.

==========================  ====================================================================
stage                       figures (``make grade-1106-budget``; the flow's logs)
==========================  ====================================================================
placement                   89,058 cells (93,884 with taps)
clock tree                  added: hold 4,215, tree 1,534, slew 13
global route                no overflow; after repair setup +7.7 ps and hold +7.8 ps (flow's
                            estimate, both modes' constraints); added: hold 547, slew 21, setup 3
clock leaf split            6 leaves with a register clock pin over 50 ps at SS on global-route
                            parasitics, each split in two (6 buffers): ``u_banks`` bank 4 write
                            clock, ``u_engine`` datapath clock, ``u_ingest`` select clock, and
                            the user-table staging clocks 7, 11 and 14 (11 is the leaf of the
                            first build's clock slew miss); worst clock pin after it 47.9 ps;
                            route gate (functional mode) setup +15.0 ps, hold +3.7 ps
detailed route              27,689 / 3,715 / 2,380 / 96 / 19 / 6 / 6 / 0 violations, 1 h 32 min
                            on 14 threads, peak 39.1 GB; 0 antenna violations
final                       95,397 cells (100,223 with taps), no cell added after global route
==========================  ====================================================================

The timing ECO at 344df37 swapped 163 cells for hold and 1 for setup, after which setup was +12.7
ps at SS and hold +7.9 ps at FF on its extraction, with no slew pin and no register clock pin over
60 ps at SS, so it added no cell and rerouted nothing. ``make signoff-1106`` with
``SIGNOFF_ARGS=--record SIGNOFF_JOBS=12`` then gave ``SIGNOFF FAIL kootenay_srs_1106 (not signed
off): 27 passed; failed: clocks``, and clocks failed only on its two pending rows: nothing failed
under them (clock slew 47.2 ps at TT against 60, 0 of 10,682 pins over). Setup +13.4 ps at SS,
hold +7.7 ps at FF; port-register spread 35.3 ps at SS (limit 45.2). Our own layout check failed
on the skew at SS, 84.2 ps against 80 (insertion 346.0 ps): the earliest sink was the report FIFO's
output register ``u_estimator/u_fifo/rpt_data[42]`` at 261.8 ps and the latest
``u_regs/gen_entry[21].entry[13]`` at 346.0 ps, on a user-table leaf whose whole clock path was
already SLVT. Scan shift, both four-state runs and the bank latency passed.

The timing ECO then got a skew step (ff97a3b, ``swap_skew`` in ``flow/eco_swap.tcl``): while
``core_clk``'s skew at the slow corner is over 77 ps (80 less 3 for the ECO's two-corner timer),
one clock cell a round goes one flavour faster on the latest sink's path or one slower on the
earliest's, if no sink at the other extreme shares it, and it is kept only if the skew falls, no
more clock pins break 60 ps and the setup and hold floors hold. ``make signoff-1106`` at ff97a3b
on the same build reran the ECO from the routed database: the same swaps, then 5 skew swaps, all
on the earliest sinks' clock paths and all SLVT to LVT (two ``core_clk`` tree buffers ahead of
the report FIFO, a staging-clock buffer of user-table entry 38, the report FIFO entry 0's clock
gate and the window unit's finish gate; 6 more were tried and not kept). The ECO's estimate of
the skew went from 84.2 to 76.1 ps, with setup +19.0 ps at SS and hold +7.9 ps at FF; no cell
was added.

Sign-off of ff97a3b: ``SIGNOFF PASS kootenay_srs_1106: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record`` (1,275 s on 12 jobs; record wrote the configuration's
15 figures again, not compared, since this build's layout is not the first build's).

- slack: setup +19.0 ps at SS (``u_window/window_user_index[4]`` to ``u_window/entry[15]``),
  +95.4 at TT, +134.0 at FF; hold +24.6 / +13.1 / +8.0 ps at SS / TT / FF, in both modes; shift
  setup +4,087 ps or more.
- clocks: clock slew 47.2 ps at TT, 0 of 10,682 pins over 60; port-register spread 35.9 / 27.2 /
  21.9 ps at SS / TT / FF (limit 45.2), the report FIFO's entry 2 being the farthest from the
  mean; mean arrival 280.7 ps at SS.
- electrical: no pin over; worst signal slew 285.3 ps at SS (a register block scan enable).
- IR 2.48% VDD (17.3 mV, bank 2), 2.57% VSS (18.0 mV, bank 5); power 96.0 mW on the workload.
- coverage 98.7% of lines, 97.1% of branches; mutants 29 of 30 and 19 of 20, with the two known
  survivors; bench 16 of 16.
- passed as well: lock, placement, size, design, structure, grid, equiv, crossings, lvs,
  parasitics, corners, macros, power, exceptions, constrained, sdc, gatesim, drc on its 85
  windows, rtl, routing, goals.

Our own checks on the same database: ``6 passed, 0 failed``. Layout 14 of 14: ``core_clk``
insertion and skew 346.0 / 76.1 ps at SS (earliest sink ``rpt_data[42]`` now at 269.8 ps) and
223.9 / 53.8 ps at FF; placed cells 95,397 and 100,223 with taps (ceiling 104,000); SLVT 2.0%
(1,926 cells); aspect 1.500:1; pins 164 of 164 on their sides; signals on M2 to M7. Scan shift
(16 chains), both four-state runs (control outputs known 3,331 core cycles after reset) and the
bank latency (8 cycles from read to write, 1,164 reads per transform and bank, on the netlist and
the RTL) passed. The pictures ``runs/grade_1106_final_layout.png`` and
``runs/grade_1106_final_clock.png`` are of this database (``make grade-1106-images``).

Scan chains in clock-leaf order: a trial on the 1229 grade's clock tree
----------------------------------------------------------------------

Most hold cells of both grades delay scan links. ``grade/scan_order.tcl`` restitches the 15
``core_clk`` chains after the clock tree: each chain keeps its flops, its first flop and its
last flop, and the flops between are taken by nearest neighbours, preferring a flop of the same
clock leaf within 10 um of the nearest, and otherwise one whose clock arrives no later than the
present flop's, since such a link needs no hold delay. ``grade/scan_order_trial.tcl`` applies it
to the clock tree stage's database before repair (``build/flow/tree.odb``) and then runs that
stage's repair (``repair_design``, setup, then hold with the delay cells free) on placement
parasitics, on 4 threads; ``SCAN_ORDER=0`` runs the same repair on the chains as stitched. The
database is the 1229 grade's, built by ``make grade-1229-cts`` on a clean clone of b587d62 with
an empty build folder (its stages to the clock tree are those of 344df37).

==============================================  ===================  ===================
figure                                          chains as stitched   clock-leaf order
==============================================  ===================  ===================
links within one leaf (of 10,554)               3,836                7,848
links into a leaf whose clock arrives later     3,370                795
link length, centre to centre                   32,700 um            31,948 um
SI pins moved, buffers of old links removed     --                   9,180, 75
hold endpoints before repair                    4,623                2,976
hold cells added by the repair                  4,771                3,367
all cells added by the repair                   4,792                3,404
setup after repair (placement parasitics)       WNS -35.8, TNS -257  WNS -36.0, TNS -334
hold endpoints below zero after repair          none                 44, all ``ring_clk``
                                                                     (worst -148.5 ps)
==============================================  ===================  ===================

The clock-leaf order takes 1,404 hold cells off the clock tree's repair. It leaves 44 of the
ring node's hold endpoints unrepaired (RSZ-0064), as the clock tree stage itself did on 8
threads (hold -147.4 ps after its repair); the global-route stage repairs the ring clock with 25
ps more uncertainty and would have to add those cells there, so the net saving is less than the
table shows. An earlier form, which ordered whole leaves by their flops' mean place in the old
chain, tripled the link length (32.7 to 98.1 mm, on the clock tree of the build of b002f1c):
``repair_design`` then added 167 buffers against 12 and setup failed on 1,555 endpoints (WNS
-160 ps against -120), so it was dropped.

In the flow (e814fd7) the order is a step of the grades' clock tree stage (``grade/flow/cts.tcl``)
that only the 1229 grade takes (``GRADE_SCAN_ORDER_1229 := 1`` in the Makefile). It runs after
the shared stage's repair and the report FIFO step, so that the shared clock tree script stays as
it is: the restitch drops the delay cells of old links once they lose their last load, and a
hold repair then serves the new links. The 1229 grade's build in the clone of the trial (floorplan
to placement of b587d62, clock tree and global route with e814fd7's scripts, whose stage inputs
to global route are those of e814fd7) gave:

==========================  ====================================================================
stage                       figures (``make grade-1229-budget``; the flow's logs)
==========================  ====================================================================
clock tree                  restitch: links within a leaf 3,836 to 7,848, to a later leaf 3,387
                            to 790, 9,293 SI pins moved, 1,964 cells removed; hold cells 4,155
                            after the shared repair, 2,266 after the restitch, 3,363 after the
                            new hold repair; 103,079 cells with taps
global route                no overflow; after repair setup +7.0 ps and hold +8.0 ps; added:
                            hold 322 (581 in the build of b002f1c), setup 75, slew 28; 2 clock
                            leaves split; route gate setup +7.0 ps, hold +2.2 ps; 103,505 cells
                            with taps (98,679 without)
==========================  ====================================================================

The 1229 grade signed off
-------------------------

The same build folder, on a clean clone of 504d50a whose grade stage inputs are those of e814fd7
(every stamp up to global route unchanged), went on by ``make grade-1229-gds`` and then
``make signoff-1229`` with ``SIGNOFF_ARGS=--record SIGNOFF_JOBS=12`` and an empty
``signoff/pending``:

==========================  ====================================================================
stage                       figures (``make grade-1229-budget``; the flow's logs)
==========================  ====================================================================
detailed route              26,802 / 3,898 / 2,947 / 148 / 20 / 16 / 16 / 0 violations, 1 h 57
                            min on 14 threads, peak 39.0 GB; 0 antenna violations
timing ECO                  before it, on extracted parasitics: setup +15.5 ps at SS, hold -3.2
                            ps at FF (``u_regs/seq_ram_write_enable`` to the sequence RAM's
                            ``we_in``), no slew or clock-slew miss; 78 hold swaps, no skew swap
                            (skew at SS 68.5 ps); after them setup +12.7 ps at SS, hold +6.6 ps
                            at FF, scan shift hold +3.0 ps at FF; no cell added, no net routed
                            again (449 s)
final                       98,679 placed cells, 103,505 with taps (ceiling 104,000); 3,685 hold
                            cells, 2,080 of them on scan links (4,736 and 3,645 in the build of
                            b002f1c, ``python3 grade/hold_sinks.py``)
==========================  ====================================================================

Sign-off: ``SIGNOFF PASS kootenay_srs_1229: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record`` (record wrote the configuration's 15 figures to ``runs/signoff.csv``).

- slack: setup +12.7 ps at SS (``u_window/u_taps/slope_rows_i[69]`` to ``slope_product_i[44]``),
  +86.5 at TT and +119.9 at FF (``rpt_ready`` to the report FIFO's clock gates); output setup
  +16.2 ps at SS (``rpt_data[38]``); hold +6.6 ps at FF (the sequence RAM's write enable), +12.6
  at TT, +22.6 at SS, the same in shift mode; shift setup +4,075 ps or more.
- electrical: no pin over; worst signal slew 319.8 ps at SS against 320, on the ring node's
  scan enable pins (``u_ring_node/in_data[1]/SE``), 291.1 ps at TT.
- clocks: clock slew 42.4 ps at TT; port-register spread 28.8 / 23.0 / 20.2 ps at SS / TT / FF
  (limit 40.65).
- IR 2.75% VDD (19.3 mV, bank 2), 2.86% VSS (20.0 mV, bank 5); power 106.7 mW on the workload.
- coverage 98.7% of lines, 97.1% of branches; mutants 29 of 30 and 19 of 20, with the two known
  survivors; bench 16 of 16 with the new checks (slot 364,077, transform 1,361 cycles).
- routing 0 opens, 0 shorts, 0 violations; drc on its 85 windows (48,687 markers in rules that
  stock blocks also break, not judged); lvs, equiv and rtl pass.

Our own checks: ``6 passed, 0 failed``. Layout: placed cells 98,679 and 103,505 with taps
(104,000), utilization 48.3%, SLVT 4.1%, ``core_clk`` insertion and skew 339.6 / 68.5 ps at SS
and 224.1 / 51.2 ps at FF, signals on M2 to M7 only. Scan shift (16 chains), both four-state runs
and the bank latency (8 cycles from read to write) passed.

So the b002f1c build's three misses do not recur in this build, without the ECO's cell round:
the scan path's hold was mended by swaps, and the ceiling by the hold cells that the scan order
saved. The ring node's scan-enable pins are driven by a placement buffer (``place24010``, BUFx6f) on a
net of 90 pins and came out at 319.8 ps, against 325.7 in the b002f1c build; the two builds were
not compared net by net, so the cause of the difference was not traced, and the margin is 0.2 ps. The pictures ``runs/grade_1229_final_layout.png``
and ``runs/grade_1229_final_clock.png`` are of this database (``make grade-1229-images``).

The clone was then moved to e4fc423, which corrects the estimator's header comment in the patched
RTL (same line count). ``make signoff-1229`` (``SIGNOFF_JOBS=12``, no ``--record``) redid the
synthesis, whose netlist was byte for byte the old one (the floorplan stage's stamp, which hashes
it, was not rewritten), so no later stage was redone, and signed off the same database:
``SIGNOFF PASS kootenay_srs_1229: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults``, record 17 of 17 against the row just written, every figure above unchanged; our own
checks ``6 passed, 0 failed``. On a scratch clone of the same commit, the 1106 grade's synthesis
gave the netlist of its signed-off build of ff97a3b, equal but for the build folder's path in the
source attributes.

Release bars of the 1106 grade
------------------------------

``signoff run signoff/kootenay_srs_1106.toml --release -j 12 --out build/signoff/release_1106``
on the same build and clone (ff97a3b, with the record row that the sign-off had just written),
beside CI's run on a clean clone of 38a9adb: ``SIGNOFF PASS kootenay_srs_1106: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults``, ``release`` true in its ``report.json``
and nothing not run; record 17 of 17 against the row; about 24 minutes.

Hand-off views of the 1106 grade
--------------------------------

``make grade-1106-handoff`` (ff97a3b, ``GRADE_SHIFT_VIEWS`` at its default SS TT FF) wrote the
fifteen views from the signed-off final database and the sign-off's extraction, and ``make
grade-1106-handoff-check`` read them back: ``HANDOFF CHECK PASS: 15 readers``. Netlist (164
ports, 95,407 cells), physical netlist, LEF, GDS (166 pin labels, 250,051 instances of 205
masters), SPEF SS, TT and FF (every driver annotated), Liberty SS, TT and FF, the shift-mode
Liberty views at the same corners, and the SDC of both modes. In the comparison of the SS view
with the block's own timing every listed arc lies within 2.2 ps of the nominal figure (for
example ``rpt_data[0]`` clock to rise 438.1 ps against 440.3, ``rpt_ready`` setup rise 79.0 ps
in both), and OCV adds 22.1 to 52.1 ps.

Release bars of the 1229 grade
------------------------------

``signoff run signoff/kootenay_srs_1229.toml --release -j 12 --out build/signoff/release_1229``
on the same build: first on the clone at 504d50a, with the record row that the sign-off had just
written and an empty ``signoff/pending``, alone on the machine (about 21 minutes), and again at
e4fc423 after its sign-off, beside the hand-off below. Both ended ``SIGNOFF PASS
kootenay_srs_1229: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, with
``release`` true in ``report.json``, nothing not run and record 17 of 17 against the row.

Hand-off views of the 1229 grade
--------------------------------

``make grade-1229-handoff`` (e4fc423, ``GRADE_SHIFT_VIEWS`` at its default SS TT FF) wrote the
fifteen views from the signed-off final database and the extraction of the sign-off of e4fc423,
and ``make grade-1229-handoff-check`` read them back: ``HANDOFF CHECK PASS: 15 readers``. Netlist
(164 ports, 98,689 cells), physical netlist, LEF, GDS (166 pin labels, 254,358 instances of 225
masters), SPEF SS, TT and FF (every driver annotated, where release 1.2's read-back had failed
on one driver without parasitics), Liberty SS, TT and FF, the shift-mode Liberty views at the same corners,
and the SDC of both modes. In the comparison of the SS view with the block's own timing every
listed arc lies within 1.6 ps of the nominal figure (for example ``rpt_data[0]`` clock to rise
484.8 ps against 486.4, ``rpt_ready`` setup rise -14.8 ps in both), and OCV adds 17.1 to 52.4 ps.

Not run
-------

``make signoff-1106`` at e814fd7 or later: the clock tree stage's script of the grades changed at
e814fd7 (the scan-order step, which the 1106 grade skips), so at HEAD that target would rebuild the
1106 grade from its clock tree. The 1106 grade's figures are those of its build signed off at
ff97a3b.
