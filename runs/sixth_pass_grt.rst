Sixth pass to global route: wide clock leaves split
===================================================

The sixth pass carries one change against the fifth (flow of b370af8), at the cause of the clock
slew miss at TT. It ran the clock tree and global route on the fifth pass's placement, on 8
threads beside the fifth pass's detailed route, to judge the change before a detailed route. It
has not been routed.

Cause
-----

The fourth pass's sign-off read 101.7 ps of clock slew at TT on 15 pins, against 60 ps. A probe
on its route database with the ECO stage's extraction listed every net that drives register
clock pins (1,088 nets) with its loads' box, its worst slew at SS on the extraction, and the
same on placement estimates with clock wires on M5, as the tree stage estimates them:

============================================  =====  ======  =========  =========
leaf net                                      flops  box,    estimated  extracted
                                                     um      SS, ps     SS, ps
============================================  =====  ======  =========  =========
``clknet_1_0__leaf_u_regs/staging_clock[5]``  16     67.8    40.1       104.5
``clknet_1_1__leaf_u_regs/staging_clock[5]``  12     70.8    33.7       76.8
``clknet_1_1__leaf_u_regs/staging_clock[44]`` 13     72.4    44.2       68.0
``clknet_1_1__leaf_u_regs/staging_clock[45]`` 13     73.6    39.6       54.1
============================================  =====  ======  =========  =========

(The box is half the perimeter of the loads' bounding box.) Over all 1,088 nets the median ratio
of extracted to estimated slew is 1.00, so the estimate holds in general. The user table's
gated leaves are the exception: each drives 12 to 16 flops spread over 65 to 80 um, their
estimates sit just under the tree stage's split threshold (50 ps), and three of them were
routed round and doubled their slew. Only 4 nets in the block span more than 80 um, and 96 more
than 60 um; every net over 55 ps at SS on the extraction spans more than 65 um. The drivers are
BUFx12 and BUFx16f in SLVT already, so no threshold-voltage swap in the ECO can mend them.

Fix
---

``flow/cts.tcl`` now also splits every leaf (a net that drives only flops) whose loads span more
than 60 um, with the same split as for the slow leaves: a second BUFx12 on the same input net
takes the half of the loads that lies further away, and both move half way towards their own
loads' centre, so no level is added.

Figures
-------

From ``build/flow/cts.log`` and ``build/flow/grt.log``, and clock arrivals at SS on placement
estimates (clock wires on M5) over flops and macro clock pins:

===============================  =====================  =====================
figure                           fifth pass             sixth pass
===============================  =====================  =====================
leaves over 60 um                (not split)            97
clock drivers cloned for slew    9                      105
flops earliest / mean / latest   262.7 / 297.1 / 329.4  262.7 / 296.9 / 326.9
UE RAM / sequence RAM clock pin  300.7 / 312.2          300.7 / 312.2
overflow                         0                      0
usage M2 / M3 / M4 / M5          49.84 / 34.79 / 28.65  49.78 / 34.72 / 28.62
                                 / 7.70%                / 7.98%
setup WNS / TNS at SS            -0.6 / -0.6 ps         +5.4 / 0 ps
hold WNS at FF                   +3.6 ps                +8.0 ps
hold buffers inserted            481                    300
utilization                      47.4%                  47.4%
SLVT share                       1.9%                   1.9%
===============================  =====================  =====================

The split costs 96 BUFx12 and no measurable routing resource. Global route came out better on
setup and hold with fewer hold buffers; the latest flops (``u_regs/gen_entry[35]``) now arrive
2.5 ps earlier. The routed slew of the split leaves, and so whether the miss at TT is gone,
needs the detailed route and extraction of this pass.

Not run
-------

Detailed route, the ECO stage and sign-off of this pass. The CI gates were not run again, since
the placement is the fifth pass's.
