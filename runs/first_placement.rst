First placements of the full RTL
================================

We placed the whole design at two states of the RTL: 3f6839d, the first
complete top level, and b66d8d4, in which the window's tap sums have their own
module and the butterflies use carry-save multipliers. Both went through ORFS
synthesis at the slow corner (LVT and RVT, no adder map, ``-noabc``,
hierarchical) and the project's floorplan, power grid, scan and placement
stages. Placement is timing-driven at 904 ps with the scan flops, clock gates,
OCV derates and uncertainty in, and with the test controls released.

Outline
-------

The first synthesis gave 97,495 cells with 12,360 um2 of standard cells. Scan
adds 0.0729 um2 to each of its 10,714 flops (781 um2), the taps take about
100 um2 and the macros 5,056 um2, so 18,300 um2 must fill 46% of the core,
which is 39,780 um2. A die of 1.5:1 with a 2.16 um margin has a core height of
75 steps of 2.16 um (162.0 um), and the width follows as 245.2 um. The die is
249.5 x 166.3 um.

The plan expected 52,000 cells and a core of about 190 x 127 um. The
synthesized design has 1.8 to 1.9 times as many cells, mostly in the engine
(36,100) and the window (23,800), so the core is 65% larger than planned.

At b66d8d4 the standard cells take 11,785 um2, and the same outline is 45.0%
full at global placement. If the outline is fixed at that RTL, a core of
241.9 x 159.8 um (die 246.2 x 164.2 um) gives 45.8%.

Synthesis hierarchy
-------------------

Both netlists of 3f6839d were placed in the same outline, before setup repair
was part of the flow:

============  ======  ===========  ========  ========
synthesis     cells   cells, um2   WNS, ps   TNS, ns
============  ======  ===========  ========  ========
hierarchical  97,495  12,360       -212.0    -263.8
flat          89,006  11,460       -430.8    -641.4
============  ======  ===========  ========  ========

Flat synthesis shares logic across units and saves 7% of the area, but the
window's squares, the worst paths in both, arrive 220 ps later. We keep
``SYNTH_HIERARCHICAL = 1``, which also keeps every cell under its unit's name.

Setup repair
------------

The stage first ended with ``repair_design``. The worst paths were the
window's squares, the ingest's products and the butterflies' sums, up to 27
gates deep. ``repair_timing -setup`` after ``repair_design`` mends them mostly
by threshold swaps:

==========  ===================  ==================  ====  ========
RTL         WNS, ps              TNS, ns             SLVT  time
==========  ===================  ==================  ====  ========
3f6839d     -208.5 to -30.8      -57.2 to -3.7       6.5%  8 min
b66d8d4     -101.9 to -3.9       -3.9 to -0.008      0.2%  1 min
==========  ===================  ==================  ====  ========

The first run also showed a 23 ps miss from ``test_mode`` into the ring node's
write data, through the reset synchronizer's test multiplexer and the crossing
bound. No sign-off mode has that path, because both hold ``test_mode``. The
functional SDC now times the two test controls from the clock edge.

Placement at b66d8d4
--------------------

============================  =====================================
WNS, TNS at SS                -3.9 ps, -8.3 ps (4 endpoints)
utilization                   45.0% at global placement, 44.6% placed
cells                         95,595 (64,871 logic, 10,697 flops,
                              9,366 inverters, 5,631 buffers,
                              4,880 taps, 127 clock gates)
threshold voltages            43.5% LVT, 56.3% RVT, 0.2% SLVT
global route                  no overflow, 18.1% of M2 to M7,
                              745 mm of wire
scan                          15 core chains of 700 to 706 flops
                              and one ring chain of 113
============================  =====================================

The four failing endpoints are in the window's tap pipeline
(``u_window/u_taps``): the offset, the normalized sum and the low half of a
sum, each less than 4 ps short.

The congestion map has its warmest areas over the register block's user
tables north-west of the bank cluster, and at the south mouth of channel A
where the engine's crossbars meet the banks. No tile overflows, so no
placement blockage has been added.

============  =========
stage         time
============  =========
synthesis     9 min
floorplan     20 s
power grid    4 s
scan          66 s
placement     12.5 min
============  =========

The clock tree, hold, routing and IR drop are not reached yet. Every figure
that rests on the SRAMs' typical-only views is an estimate.

Placement at 94e3ff0
--------------------

The last run of the trial netlist places the RTL of fceb55c, which differs from b66d8d4 in the
ingest's port claim at the slot boundary and in the register block's handshake after a ring
reset. It gives 93,306 cells at synthesis and 95,947 placed (65,022 logic, 10,698 flops, 9,439
inverters, 5,758 buffers, 4,880 taps), 44.7% utilization and 0.2% SLVT. The worst paths are
still the window's tap accumulators, each a few picoseconds short::

    u_window/u_taps/gen_sum[4].high_term[0]  ->  gen_sum[4].high[23]   -3.56
    u_window/u_taps/gen_sum[4].high_term[0]  ->  gen_sum[4].high[22]   -1.58
    u_window/u_taps/shift_b[1]               ->  b_i[15]               -1.06
    u_window/u_taps/gen_sum[2].high_first    ->  gen_sum[2].high[12]   -0.76

WNS is -3.6 ps and TNS -8.1 ps. The pictures below are of this run.

The layout picture shows the engine in green, the window in yellow, the
register block in cyan, the ingest in magenta and the estimator in red.

.. image:: place_layout.png

.. image:: place_congestion.png
