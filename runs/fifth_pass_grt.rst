Fifth pass to global route
==========================

The fifth pass carries two changes against the fourth (flow of af44035), each at the cause of a
miss that the fourth pass's sign-off and layout check found. It ran from the power grid to
global route on the fourth pass's synthesis and floorplan, on 6 threads beside the fourth
pass's ECO, to judge the changes before a detailed route. It has not been routed.

Changes
-------

The bank grids (``flow/pdn.tcl``, record "IR drop at the bank macros"): each bank has a macro
grid of its own with no halo toward a neighbouring bank, and M5 straps of 0.216 um. Rebuilt on
the fourth pass's final database, sign-off's ``ir`` check read 2.47% on VDD and 2.57% on VSS,
against 3.26% and 3.47%.

The corner RAMs' clock (``flow/cts.tcl``): the UE RAM's clock pin set the fourth pass's skew at
SS in our layout check, 84.0 ps against 80 ps. Fed one level above the leaves' parents, as the
tree was built to keep those heavy pins from coming late, it arrived at 254.1 ps on the
extraction, 6 ps before the earliest flop (260.3 ps) and 84 ps before the latest (338.1 ps).
Both RAMs now take two BUFx4f in SLVT ahead of their own BUFx12. On placement estimates at SS
each buffer adds about 13 ps.

Figures
-------

Arrivals of ``core_clk`` at SS on placement estimates (clock wires on M5), over the flops and
macro clock pins, in ps:

=================================  =====================  =====================
figure                             fourth pass, GRT       fifth pass, GRT
=================================  =====================  =====================
flops, earliest / mean / latest    262.7 / 296.9 / 329.4  262.7 / 297.1 / 329.4
UE RAM clock pin                   273.5                  300.7
SRAM (sequence) clock pin          283.5                  312.2
=================================  =====================  =====================

The same flops read 260.3 to 338.1 ps on the fourth pass's extraction, and the UE RAM 19 ps
earlier there than on its estimate. With the same offset the UE RAM lands near 281 ps and the
sequence RAM near 300 ps, both inside the flops' spread, so the skew at SS is set by the flops
again (77.8 ps on the fourth pass's extraction, before its ECO split the slowest leaves).

Global route after repair, from ``build/flow/grt.log``:

============================  =====================  =====================
figure                        fourth pass            fifth pass
============================  =====================  =====================
overflow                      0                      0
usage M2 / M3 / M4 / M5       49.72 / 34.72 / 28.70  49.84 / 34.79 / 28.65
                              / 7.71%                / 7.70%
setup WNS / TNS at SS         -0.4 / -0.4 ps         -0.6 / -0.6 ps
hold WNS at FF                +8.0 ps                +3.6 ps
hold buffers inserted         186 (645 endpoints)    481 (497 endpoints)
utilization                   47.4%                  47.4%
SLVT share                    1.8%                   1.9%
============================  =====================  =====================

The wider bank straps cost no measurable routing resource at global route. The later RAM
clocks cost hold at the RAMs' inputs: global route's hold repair put in 295 more buffers and
stopped at +3.6 ps, on the sequence RAM's write data (``u_regs/gen_hold[0].held_part[24]`` to
``u_seq_ram/u_macro/wd_in[24]``), short of its 8 ps margin. The ECO stage repairs hold on the
extraction.

The CI gates ran on this pass's placement (timing-driven, where CI places without timing):
``ci_checks`` in both modes and the floorplan check pass, and ``signoff run --early`` on
``place.odb`` passes its five checks.

Not run
-------

Detailed route, the ECO stage and sign-off of this pass, and so the IR drop, skew and hold on
its own extraction.
