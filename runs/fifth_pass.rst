Fifth full pass
===============

This pass takes the frozen RTL (0fb48f3) through the flow of commit b370af8: the fifth pass's
power grid and corner-RAM clock feed judged at global route (``fifth_pass_grt.rst``), detailed
route, and the ECO stage with its threshold-voltage swaps only (``make signoff ECO_CELLS=0``),
then fill, GDS and the whole sign-off in both modes. Its build folder was on a machine that has
since been replaced; the figures below were read from its logs and reports while the pass ran,
and no log of it is left to read again.

Detailed route
--------------

Detailed route ran on 14 threads alone on the machine:

=========  ===========  ==========
iteration  violations   time, min
=========  ===========  ==========
0          27,597       32.3
1          3,801        48.7
2          2,405        31.6
3          107          22.7
4          10           14.9
5          2            8.3
6          2            3.6
7          0            6.2
=========  ===========  ==========

The route was clean after iteration 7, 2 hours 48 minutes after it started, with a peak of
40.0 GB. The stage ran to its end: ``check_antennas`` reported 0 nets and 0 pins in violation.

ECO stage: threshold-voltage swaps
----------------------------------

The ECO stage (flow of b370af8) extracts the routed design at SS and FF and first swaps the
threshold voltage of cells on failing hold paths, which needs no new wire (``eco_stage.rst``,
"Threshold-voltage swaps"). With ``ECO_CELLS=0`` it stops after the swaps. It took 692 s and
2.5 GB.

==============================  ================  =====================
figure (extracted, ps)          before swaps      after swaps
==============================  ================  =====================
setup, SS / FF                  +12.3 / +166.9    +11.8 / +166.9
hold, SS / FF (func)            +13.8 / -4.6      +22.7 / +6.2
hold TNS at FF, ns              -0.0056           0
hold, FF (shift)                -1.0              +1.7
signal slew misses              0                 0
clock pins over 60 ps at SS     19                no clock cell swapped
==============================  ================  =====================

148 flops went from LVT to RVT. The clock leaves over the slew limit (two leaves of
``u_regs/staging_clock[5]``, and those of ``staging_clock[40]`` and ``[44]``) have SLVT drivers
already, so no swap can mend them; the stage would split them in its cell rounds, which
``ECO_CELLS=0`` leaves out.

Sign-off
--------

``make signoff`` on the ECO's final database and GDS; the ``signoff run`` took 2,148 s:

::

    SIGNOFF FAIL kootenay_srs (not signed off): 24 passed; failed: ir, slack, electrical, record; open: clocks

``ir``, ``slack`` and ``electrical`` failed only because nothing failed any more under their
pending rows ("remove the row"); ``record`` failed because the excepted endpoints moved from
5,104 to 5,106. With those rows removed, ``signoff run --only exceptions,slack,electrical,ir,clocks
--record`` on the same database gave ``SIGNOFF PARTIAL``: 4 passed, open: clocks, and wrote the
slack and exception figures now in ``runs/signoff.csv``.

======================================  =========================================
figure                                  fifth pass (sign-off extraction)
======================================  =========================================
setup WNS, SS / TT / FF                 +11.8 / +124.3 / +167.4 ps
hold, SS / TT / FF, both modes          +22.7 / +14.0 / +6.2 ps
signal slew misses                      0
clock slew at TT                        102.2 ps on 11 pins against 60 ps
                                        (worst ``u_regs/gen_entry[5].entry[11]``)
core_clk mean arrival, SS / TT / FF     281.2 / 222.5 / 191.0 ps
IR drop                                 2.47% on VDD (17.3 mV, bank 2),
                                        2.57% on VSS (18.0 mV, bank 5): pass
DRC                                     pass; router 0 violations
power                                   95.8 mW
placed cells                            94,821 (99,647 with taps)
utilization                             47.4%
SLVT share                              2.0%
wire length                             610,668 um
======================================  =========================================

Our own checks (``checks/signoff.sh``) on the same database: the layout check passed all 14
items, with ``core_clk`` insertion 339.9 ps and skew 79.1 ps at SS and 241.0 ps and 68.0 ps at
FF; scan shift, the four-state checks on RTL and netlist and the bank latency passed (8 cycles
from bank read to bank write, 1,164 reads per bank). The script counted ``5 passed, 1 failed``,
the failed step being the sign-off command above.

The one open class is clock slew at TT, in ``signoff/pending``. Its cause is in the tree, not in
the ECO: the user table's gated leaves of the register block drive 12 to 16 flops spread over
65 to 80 um, which routed round reach 68 to 104 ps at SS against 34 to 44 ps estimated. The
tree stage splits every flop-only leaf wider than 60 um since 8229962 (``sixth_pass_grt.rst``).

The hand-off views were built from this pass's final database (``make handoff``) and their
read-back (``make handoff-check``) passed with its 12 readers; the Liberty's port timing gave a
``core_clk`` latency of 249.5 ps to the ``s_axis_tdata[0]`` register.

No layout picture of the final database was made in this pass.
