Size and lane count
===================

The plan put the block at about 52,000 placed cells with ``LANES`` at 8, and left the lane
count between 4 and 8 to be set from the first synthesis. The synthesized design is much larger
than planned, and we keep 8 lanes.

Cells by unit
-------------

Synthesis at the slow corner with the flow's settings (``flow/config.mk``), RTL b66d8d4:

=================  ========  ========
unit               planned   cells
=================  ========  ========
engine (8 lanes)   27,000    36,100
window             7,000     23,837
estimator          6,000     10,552
registers          5,000     10,292
ingest             3,000     6,256
banks (registers)            4,017
UE port                      855
ring node                    748
sequencer                    300
total              52,000    92,988
=================  ========  ========

The engine is 34% over its share, in its four butterflies (three carry-save multipliers each,
with the block-floating-point rounding spread over three cycles) and two 8x8 crossbars. The
window is three times its share: one tap a cycle needs six 17-bit squarers, two 33x14 phasor
products and 48-bit accumulators, about 2,000 flops in all, pipelined for 904 ps. The
estimator's 15-stage CORDIC and the two 48-entry user tables with four read ports make up most
of the rest.

Lane count
----------

At 4 lanes the engine synthesizes to 18,657 cells, which would bring the block to about 75,500.
A transform then takes 2,641 cycles. The specification's transform bound is 1,370 cycles, and
that bound is also a locked sign-off goal (``bench_transform_cycles``), so 4 lanes would trade a
size estimate for a missed requirement. We keep ``LANES = 8`` (1,361 cycles, measured by the
workload run) and carry the size as it is. The locked cell ceiling of 104,000 still holds: the
placed design has 95,595 cells including 4,880 taps.

Mapping
-------

One run with Yosys's own ABC pass in synthesis, in place of ``-noabc``, was taken through
placement in a scratch copy of b72cc77 with only ``SYNTH_ARGS`` changed:

==============  ========  =========  ========  =====
synthesis       cells     WNS, ps    TNS, ps   SLVT
==============  ========  =========  ========  =====
``-noabc``      92,988    -3.9       -8.3      0.2%
with ABC pass   90,724    -39.0      -266.5    1.4%
==============  ========  =========  ========  =====

The ABC pass saves 2.4% of the cells and loses 35 ps, so the size comes from the architecture and
not from the mapping, and we keep ``-noabc``. (The ``-noabc`` row is b66d8d4; b72cc77 differs only
in the ingest's port claim at the slot boundary.)

What was not tried: reducing the window's throughput below one tap a cycle, or a CORDIC with
two iterations a stage. Either would change the plan's pipeline and needs its own review.
