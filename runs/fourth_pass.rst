Fourth full pass
================

This pass takes the frozen RTL (0fb48f3) through the flow of commit af44035 from placement on:
the third pass's power grid, tie split and repair margins, with the redesigned clock tree
(``cts_redesign.rst``) and the timing ECO stage (``eco_stage.rst``). Synthesis, floorplan, power
grid and scan were not rerun, since the content of their inputs did not change. Placement was
rerun because ``flow/place.tcl`` changed (dc56b76, which only changes CI's placement); its result
equals the third pass's (88,861 cells, WNS -0.4 ps).

Stages to global route
----------------------

=================================  ========  =========  =========  ==========  ===========
stage                              WNS, ps   TNS, ns    hold, ps   cells       utilization
=================================  ========  =========  =========  ==========  ===========
placement (ideal clocks)           -0.4      0.0        not timed  88,861      45.3%
tree, before repair                -316.8    -4.41      -293.2     90,251
tree, after repair                 -10.5     -0.02      -118.8     94,199      47.2%
global route, before repair        -34.4     -2.13      -114.3     94,229
global route, after repair         -0.4      -0.0004    +8.0       94,819      47.4%
=================================  ========  =========  =========  ==========  ===========

Figures are the flow's own (``build/flow/cts.log``, ``grt.log``), with both corners loaded and
estimated parasitics; cells are placed standard cells without the taps. After global route
SLVT is 1.8% of the cells (1,789) and the standard-cell area is 13,265.8 um2.

The tree's own lines::

    clock sinks 10592, arrival at SS 273.3 to 358.0 ps
    delay buffers taken out: 9 (1 drivers to BUFx24), arrival at SS 274.6 to 324.3 ps
    arrival at SS 262.8 to 326.3 ps, latest u_regs/gen_entry[35].entry[17]$_DFF_P_/CLK

Measured on the global-route database with the clock wires estimated on M5, as in
``cts_redesign.rst``: insertion 329.4 ps and skew 66.7 ps at SS, 218.6 ps and 44.0 ps at FF,
the same as the tree on this placement before the macros' clock buffers were moved onto a strap.

Before repair after the tree, the worst path is a crossing from the ring clock into the core
clock (``u_ring_node/buffer[6]`` to ``u_regs/ue_write``), timed against its 904 ps maximum
delay. The one endpoint left at -0.4 ps after global route is another such crossing,
``u_ring_node/write_data[19]`` to ``u_regs/write_data_q[19]``: the hold repair put a chain of six
HB4 delay cells (750 ps) on the register's output ahead of the branch to the core-clock
register, so the crossing carries delay that only the ring clock's own hold paths need.

Global route used 20.7% of the resource with no overflow (M2 49.7%, M3 34.7%, M4 28.7%, M5
7.7%, M6 12.5%, M7 0.6%), as in the third pass.

Detailed route
--------------

Detailed route started at 16:58 on 14 threads, alone on the machine. Pin access took 5 minutes
(11 in the third pass on a loaded machine). The iterations, with the earlier passes' for
comparison:

=========  ===========  ============  ==================  ==================
iteration  violations   time, min     second pass         third pass
=========  ===========  ============  ==================  ==================
0          27,668       37            26,214 in 37 min    26,493 in 65 min
1          3,700        48            3,587 in 48 min     3,644 in 62 min
2          2,247        39            2,219 in 28 min     2,154 in 43 min
3          62           31            86 in 16 min        76 in 29 min
4          3            30            14 in 9 min         5 in 35 min
5          2            5             9 in 2 min          3 in 13 min
6          1            4             9 in 2 min          1 in 14 min
7          1            4             0 in 8 min          1 in 11 min
8          0            6                                 stopped in iteration 8
=========  ===========  ============  ==================  ==================

Iterations 2 and 3 ended on a single worker for their last minutes: the machine's load fell to
about 1.5 while the route's 14 threads waited on it. The 62 violations after iteration 3 are
spread over the die (29 end-of-line keep-outs, 18 spacing, 10 shorts), 35 of them on nets of
the engine's butterflies and 5 on a root net of the register block's staging clocks.

The route was clean after iteration 8, at 20:26, 3 hours 28 minutes after it started, with a
peak of 40.1 GB. The last violation to go, from iteration 4 to 7, was a spacing of 48 nm short
on M4 between the root net of a staging clock's gate (``clknet_0_u_regs/staging_clock[17]``) and
a VDD landing pad of the M2-to-M5 via stack under the M5 strap pair at x = 99.6 to 99.9 um. The
tree builder gives each clock root net a non-default rule of double spacing (48 nm on M4 and
M5, 64 nm on M6 and M7; 296 nets), and the cloned gate ``u_regs/u_committed_gate/u_cell_clone3``
sits 1.7 um west of that stack. The third pass's last violation was of the same kind at the
same strap pair (``clknet_0_u_regs/staging_clock[11]`` against a VSS pad, y = 142.5 um).

The route stage then ran to its end inside ``make`` for the first time: ``repair_antennas`` found
nothing to repair (the kit has no diode cell), ``check_antennas`` found 0 net and 0 pin
violations, and ``route.odb`` was written at 20:27. The ECO stage started on it at once.

ECO stage
---------

The stage's own extraction of the routed database (OpenRCX, the functional SDC, both corners in
one session) gave, before any change::

    before the ECO, on extracted parasitics
      slow setup WNS     9.7 ps TNS      0.0 ps, hold WNS    13.0 ps TNS      0.0 ps
      fast setup WNS   132.8 ps TNS      0.0 ps, hold WNS    -4.5 ps TNS     -4.5 ps
      slew violations 9, capacitance 0
      register clock pins over 60 ps of slew: 18

Against the second pass's route database (-5.2 ps of setup, -14.9 ps of hold, 389 slew
violations and 58 clock pins over 60 ps), the margins at global route and the tie split left
one hold miss, a scan path inside the register block (``u_regs/seq_ram_write_enable`` to
``u_regs/gen_entry[2].entry[16]/SI``, -4.5 ps at FF), and 9 slew misses of up to 329 ps, 8 of
them on the engine's write crossbar. The worst setup endpoint is the report port's ready input
into the estimator's FIFO (+9.7 ps).

The first round then made these changes: ``repair_tie_fanout`` took out the placement's 227 tie
cells and put in 560; ``repair_design`` resized 1 cell and added 3 buffers on 5 nets; setup
repair swapped one cell's flavor (+10.1 ps); hold repair added 104 buffers, for a hold WNS of
+8.0 ps on estimates; and three clock leaves of the staging clocks were split. In all 670 cells
were added, 227 removed and 2 resized, no cell moved, and 113 routed nets lost their wires.

Its detailed route read the design, took 5 minutes for pin access and reported 10% of its first
iteration after 3.5 minutes. About 16 minutes into that iteration the router held 44.6 GB on 14
threads, against a peak of 40.1 GB for the whole detailed route of the block. The machine's
memory was then full, and the kernel stopped two processes of the whole sign-off run that we had
started beside it on the database without the ECO (below). We stopped the stage there, at 21:07,
so no ECO database exists for this pass.

Two causes are plain from the log. The tie step, written for the second pass's 17 ties, now
replaces the placement's split ties and so makes 560 new nets to route; and the incremental
detailed route works through the whole block on every thread, at a memory that grows with the
thread count (19.5 GB on 6 threads in the earlier trial).

Sign-off without the ECO
------------------------

So that the pass is judged at all, fill and GDS were made on the route database itself
(``make final-without-eco``: ``flow/final.tcl`` with ``FINAL_SOURCE`` naming the route
database, then the GDS), and the whole ``signoff run`` ran on that final database and GDS
(12 jobs, 21:07 to 21:43). Its verdict and the lines of the checks that fail::

    SIGNOFF FAIL kootenay_srs (not signed off): 24 passed; failed: slack, record; open: ir, clocks,
    electrical; not applicable: frozen, antenna, rebuilt, levels, faults
    FAIL  record       16 of 17 items passed
          fail excepted_endpoints: 5104, recorded as 5072 (within 0.02)

    OPEN  electrical   11 of 13 items passed
          fail slew/func/SS: 9 pins over; worst u_engine/u_write_crossbar/_1467_/A1 0.329 ns (at most 0.32)
    FAIL  slack        34 of 37 items passed
          fail pending/setup/func/SS: nothing fails under the pending row kootenay_srs:slack:setup/func/SS: remove the row
          fail hold/func/FF: -0.004469 ns (at least 0), u_regs/seq_ram_write_enable$_SDFF_PP0_/QN to
               u_regs/gen_entry[2].entry[16]$_DFF_P_/SI; 1 of 22788 endpoints miss
    OPEN  clocks       14 of 16 items passed
          fail slew/func/TT: 101.66 ps (at most 60), u_regs/gen_entry[5].entry[11]$_DFF_P_/CLK; 15 of 10687 pins over
    OPEN  ir           0 of 2 items passed
          fail drop/VDD: 3.2621 % (at most 3), 22.8 mV at u_banks/gen_bank[3].u_bank/u_macro (118.93, 99.024)
          fail drop/VSS: 3.4653 % (at most 3), 24.3 mV at u_banks/gen_bank[5].u_bank/u_macro (127.3, 98.64)

The run's figures line::

    figures: bench_slot_cycles=3.6408e+05 bench_transform_cycles=1361 synth_cells=91857
    die_area_um2=40423 core_area_um2=38668 cell_area_um2=13125 wire_length_um=6.1009e+05
    power_mw=95.778 period_ns=0.904 setup_slack_ns=0.009812 hold_slack_ns=-0.004469
    timed_endpoints=45876 exceptions=14 excepted_endpoints=5104 max_delays_ns=10.904

The shift mode fails the same hold and slew items. The setup row in ``signoff/pending`` is
removed, since setup now passes. The sign-off hold miss equals the ECO stage's own extraction
(-4.469 ps on the same endpoint), and so do the setup WNS at SS (+9.8 ps against +9.7 ps) and the
slew count (9).

Five worst setup paths at SS (func), from the run's ``timing/func/SS/setup.rpt`` sorted by
slack (the report lists its paths by group). All five are the report port's ready input into
one entry of the estimator's FIFO, timed against the port's budget; the worst internal paths
are the ring node's held address and write data into the core clock, from +17.7 ps, through
the hold repair's delay chains:

========  ==========================================================================
slack     path
========  ==========================================================================
+9.8 ps   ``rpt_ready`` to ``u_estimator/u_fifo/gen_entry[5].value[12]``
+10.3 ps  ``rpt_ready`` to ``u_estimator/u_fifo/gen_entry[5].value[22]``
+10.6 ps  ``rpt_ready`` to ``u_estimator/u_fifo/gen_entry[5].value[15]``
+10.7 ps  ``rpt_ready`` to ``u_estimator/u_fifo/gen_entry[5].value[14]``
+10.7 ps  ``rpt_ready`` to ``u_estimator/u_fifo/gen_entry[5].value[10]``
========  ==========================================================================

Five worst hold paths at FF (func), from ``timing/func/FF/hold.rpt``:

========  ==========================================================================
slack     path
========  ==========================================================================
-4.5 ps   ``u_regs/seq_ram_write_enable`` to ``u_regs/gen_entry[2].entry[16]`` (SI)
+2.6 ps   ``u_ue_port/ram_address[3]`` to ``u_estimator/u_cordic/gen_stage[9].stage_z[3]``
+3.3 ps   ``u_estimator/read_delay[0]`` to ``u_estimator/u_cordic/gen_stage[9].stage_x[16]``
+3.6 ps   ``u_ue_port/clear_address[0]`` to ``u_estimator/u_cordic/gen_stage[9].stage_y[15]``
+5.0 ps   ``u_ingest/element_data[2]`` to ``u_ingest/word_held[43]``
========  ==========================================================================

Our own checks on the same final database and netlist: ``make check-layout`` fails 1 of 14
items, ``core_clk`` skew at SS (84.0 ps against 80 ps, earliest the UE RAM's clock pin at
254.1 ps, latest ``u_regs/gen_entry[5].entry[11]`` at 338.1 ps); insertion at SS is 338.1 ps,
and FF gives 240.6 ps and 67.3 ps. Utilization is 47.4%, 94,819 placed cells (99,645 with
taps), SLVT 1.9%. ``make gatelevel`` passes all three checks: 16 chains shift their pattern,
control outputs are known 3,331 cycles after reset, and the bank pins show 8 cycles from read
to write with 1,164 reads a transform in every bank.

Before and after
----------------

============================  ========================  ==================================
figure                        second pass (a5e489a)     fourth pass, without the ECO
============================  ========================  ==================================
setup WNS, func, SS           -5.2 ps                   +9.8 ps
hold WNS, FF                  -14.9 ps                  -4.5 ps
signal slew pins over, SS     388                       9
clock slew, TT                82.9 ps on 37 pins        101.7 ps on 15 pins
IR drop VDD / VSS             3.57% / 3.49%             3.26% / 3.47%
insertion / skew SS, own      357.5 / 88.1 ps           338.1 / 84.0 ps
insertion / skew FF, own      235.1 / 63.9 ps           240.6 / 67.3 ps
DRT iterations to clean       8                         9
============================  ========================  ==================================

Pictures
--------

Drawn by ``make images-final`` on the final database of this pass (``flow/images_final.tcl``):
placement by unit, and the clock tree: its buffers and gates highlighted, with the clock nets on
M4 to M7.

.. image:: pass4_final_layout.png

.. image:: pass4_final_clock.png

Hand-off views
--------------

``make -j 4 handoff`` built the views from this pass's final database (without the ECO) and the
sign-off run's extraction, and ``make handoff-check`` passed all 12 readers::

    HANDOFF CHECK PASS: 12 readers on build/handoff

============================  ============
view                          size, bytes
============================  ============
kootenay_srs.gds              152,250,260
kootenay_srs.lef              28,402
kootenay_srs.v                24,086,010
kootenay_srs_physical.v       37,035,199
kootenay_srs_SS.lib           143,657
kootenay_srs_TT.lib           143,430
kootenay_srs_FF.lib           143,305
kootenay_srs_SS.spef (each)   157,394,109
kootenay_srs_func.sdc         75,270
kootenay_srs_shift.sdc        73,154
============================  ============

The netlist holds 94,829 cells and the physical netlist 154,392 taps, fillers and decaps
besides. These views are not the release's: that needs the ECO stage's database.

Recorded figures
----------------

``signoff run ... --only exceptions,slack --record`` on the same final database renewed the
slack and exception figures in ``runs/signoff.csv`` (setup +0.009812 ns, hold -0.004469 ns,
5,104 excepted endpoints), so that the record check follows this pass. The file's other
figures are still the second pass's, each within 2% of this pass's (timed endpoints 45,844
against 45,876, cell area 13,110.9 against 13,125 um2, power 95.93 against 95.78 mW, wire
length 607,781 against 610,090 um). A whole run with ``--record`` will renew them all.
