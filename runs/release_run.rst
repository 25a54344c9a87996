Release run on a clean checkout
===============================

``make build/flow/route.odb`` ran on a clean clone of main at commit adaf1e8, whose flow is that
of 8229962 (the sixth pass: the tree stage splits every flop leaf wider than 60 um), with
``build/`` linked to an empty folder, so that every stage was rebuilt from committed files. Once
its route database exists, ``make signoff SIGNOFF_JOBS=12 ECO_CELLS=0`` follows in the same
checkout: the ECO stage with its threshold-voltage swaps only, since no ECO cell round has yet
finished its detailed route (``eco_stage.rst``), then fill, GDS, the whole sign-off and our own
checks.

Stages
------

Times from the files' modification times in the build folder (start 14:16:11 UTC):

======================================  ==========  =================================
stage                                   ended       time
======================================  ==========  =================================
synthesis                               14:19:28    3 min 17 s
floorplan, power grid, scan             14:20:12    under 1 min
placement                               14:26:11    6 min
clock tree                              14:31:29    5 min 18 s
global route with repair                14:36:50    5 min 21 s
detailed route: pin access                          1 min 19 s
detailed route: iteration 0             15:10:37    13 min 12 s
======================================  ==========  =================================

The rebuilt stages to global route equal the sixth pass's judgement at global route
(``sixth_pass_grt.rst``), made from the same flow on a side build:

The tree stage's own lines (``build/flow/cts.log``)::

    clock gate clones: 16
    clock sinks 10592, arrival at SS 273.3 to 358.0 ps
    delay buffers taken out: 9 (1 drivers to BUFx24), arrival at SS 274.6 to 324.3 ps, latest u_engine/gen_butterfly[2].u_butterfly/sine[7]$_DFF_P_/CLK
    clock leaves over 60 um wide: 97
    clock drivers sized up: 58, cloned for slew: 105
    arrival at SS 262.8 to 323.7 ps, latest u_regs/gen_entry[35].entry[18]$_DFF_P_/CLK

Global route (``build/flow/grt.log``), both corners loaded, estimated parasitics:

=================================  ===========  ===========
figure                             before       after
                                   repair       repair
=================================  ===========  ===========
setup WNS at SS, ps                -33.2        +5.4
setup TNS at SS, ns                -1.86        0.0
hold WNS at FF, ps                 -114.1       +8.0
=================================  ===========  ===========

Repair inserted 34 buffers on 20 nets for slew and 300 hold buffers (481 in the fifth pass). No
overflow on any layer; usage M2 49.78%, M3 34.72%, M4 28.62%, M5 7.98%, M6 12.59%, M7 0.75%,
20.79% in all; 767,861 um of global wire. Cells by threshold voltage: LVT 41.5%, RVT 56.6%,
SLVT 1.9%; utilization 47.4%.

Detailed route
--------------

Detailed route ran on 14 threads alone on the machine (``build/flow/route.log``), against the
fifth pass on the flow of b370af8:

=========  ===========  ==========  =====================
iteration  violations   time, min   fifth pass
=========  ===========  ==========  =====================
0          26,834       13.2        27,597 in 32.3 min
1          3,877        18.7        3,801 in 48.7 min
2          2,794        14.8        2,405 in 31.6 min
=========  ===========  ==========  =====================

Iteration 0 ended with 609,111 um of wire and a peak of 36.1 GB, its violations mostly on M2
(9,561 end-of-line keep-outs, 5,348 rechecks, 1,460 end-of-line spacings, 1,267 shorts). The
iterations ran in under half the fifth pass's time with the same thread count; the fifth pass
ran on an earlier machine.

Iterations 3 to 5 then read 96, 3 and 0 violations (9.7, 9.1 and 1.5 min): clean after six
iterations, 1 h 7 min in all, peak 40.2 GB; ``check_antennas`` found 0 nets and 0 pins.

ECO, final and sign-off
-----------------------

``make signoff SIGNOFF_JOBS=12 ECO_CELLS=0`` started at 15:46. The ECO stage's own lines
(``build/flow/eco.log``)::

    before the ECO, on extracted parasitics
      slow setup WNS    15.9 ps TNS      0.0 ps, hold WNS    17.5 ps TNS      0.0 ps
      fast setup WNS   147.0 ps TNS      0.0 ps, hold WNS    -0.3 ps TNS     -0.3 ps
      register clock pins over 60 ps of slew: 0
    threshold-voltage swaps: clock slew 0, slew 0, setup 0, hold 100
    after the swaps, on the same parasitics
      slow setup WNS    15.9 ps TNS      0.0 ps, hold WNS    24.5 ps TNS      0.0 ps
      fast setup WNS   147.0 ps TNS      0.0 ps, hold WNS     8.0 ps TNS      0.0 ps
    the swaps leave no miss: no cell is added and no net routed again

Shift mode at FF went from +0.2 to +7.6 ps of hold. Since the swaps left no miss,
``ECO_CELLS=0`` changed nothing here. The sign-off run's verdict::

    SIGNOFF FAIL kootenay_srs (not signed off): 26 passed; failed: clocks, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    fail pending/slew/*: nothing fails under the pending row kootenay_srs:clocks:slew/*: remove the row
    fail excepted_endpoints: 5104, recorded as 5106 (within 0.02)

Both failures are bookkeeping: the clock slew miss of the fifth pass is gone (worst 52.8 ps
against 60), so its pending row had nothing left to cover, and the excepted endpoints moved back
by two. ``lock`` is not applicable because the clean clone has no locked copy beside it. The row
was removed and ``signoff run --only exceptions --record`` wrote the figures now in
``runs/signoff.csv`` (``SIGNOFF PARTIAL``, exceptions pass). Every other class passed: slack,
clocks' other 16 items, electrical, ir, drc, lvs, equiv, gatesim, mutants and the rest.

=========================================  ==========================================
figure (sign-off extraction)               release run
=========================================  ==========================================
setup WNS, SS / TT / FF (func)             +15.9 / +115.0 / +147.5 ps
hold, SS / TT / FF (both modes)            +24.5 / +12.9 / +8.0 ps
clock slew                                 52.8 ps worst, against 60
clock skew / port skew                     67.8 / 22.5 ps
IR drop                                    2.47% VDD (17.3 mV), 2.57% VSS (18.0 mV)
power                                      95.8 mW
wire length                                606,840 um
placed cells                               94,826 (99,652 with taps), 47.4%, SLVT 2.0%
=========================================  ==========================================

Our own checks (``checks/signoff.sh``): layout PASS 14 items (``core_clk`` insertion 324.0 ps
and skew 72.6 ps at SS, 222.0 and 54.7 ps at FF), scan shift PASS (16 chains), four-state on
RTL and netlist PASS, bank latency PASS (8 cycles, 1,164 reads per bank); ``5 passed, 1
failed``, the failed step being the sign-off command above. The pictures are
``release_final_layout.png`` and ``release_final_clock.png``.

Not run: ``signoff run --release``, which needs a whole run with nothing open (about 36
minutes); the hand-off views from this database; and the five-worst-path listings.
