First full pass to GDS
======================

This pass was to take the trial netlist (the RTL of fceb55c, 93,306 synthesized cells) on the
trial outline (die 249.48 x 166.32 um) from placement through the clock tree, repair at both
corners, global and detailed routing, fill and GDS. The flow scripts and the sign-off
configuration are those of commit 94b9a47, and the stages are ``make cts grt route``. The clock
tree and global route are done. Detailed routing was stopped during its fifth iteration, so fill,
GDS and the whole sign-off run were never run on this pass, and the checks that need no routing
were run on the global-route database instead. The second pass (``full_pass_frozen.rst``) took
the frozen RTL to GDS.

Clock tree
----------

The first tree was the builder's own, with BUFx12 and BUFx8 in LVT, the clock gates as synthesized
(ICGx1 in RVT) and the SRAM clock pins left on the clock net. It came out far too slow. The
builder put the gates on a tree of their own and delayed the ungated registers to match, with six
BUFx12 in a row ahead of their tree::

    core_clk (in)                         36.9   36.9
    delaybuf_47_core_clk/Y (BUFx12)       43.3   80.2
    ...
    delaybuf_52_core_clk/Y (BUFx12)       26.4  217.1
    clkbuf_regs_0_core_clk/Y (BUFx12)     25.1  242.2
    ...
    clkbuf_leaf_15_core_clk_regs/Y        48.3  439.8
    u_core_reset_sync/stage2_n/CLK         0.2  440.1

A gated branch spends about 170 ps in the ICGx1 and its subtree at SS, and that sets the whole
tree's insertion delay. We swapped the 127 gates to ICGx4 in SLVT (same pins and function), built
the tree from BUFx12 and BUFx8 in SLVT, and took the 18 SRAM clock pins off the clock net before
the builder ran. Each SRAM pin then gets a BUFx12 of its own beside it, fed from the net that
feeds the nearest leaf buffer of the ungated tree (one level higher for the two 256x128 RAMs,
whose clock pins load four times as much). Hung on leaves directly, the RAMs came 60 ps after the
flops with 134 ps of slew.

Arrival of ``core_clk`` at the flops' and RAMs' clock pins at SS, on placement estimates, mean of
early and late:

=======================================  ========  ========  ========
tree                                     min, ps   mean, ps  max, ps
=======================================  ========  ========  ========
LVT buffers, ICGx1 RVT gates             351       404       479
SLVT buffers, ICGx4 SLVT gates           275       313       365
=======================================  ========  ========  ========

SLVT stays a small share of the cells (2.2% after global route).

Repair
------

The tree stage repairs setup and then hold at SS and FF together, with the HB delay cells
freed, and legalizes. Global route then repairs slew, setup and hold again on its own
parasitics.

=================================  ===========  ==========  ===========  ===========
stage                              WNS, ps      TNS, ns     hold, ps     cells
=================================  ===========  ==========  ===========  ===========
placement (ideal clocks)           -3.6         -0.008      not timed    95,947
tree, before repair                -64.7        -3.80       -294.4       not counted
tree, after repair                 -48.5        -0.11       +2.1         101,402
global route, before repair        -78.3        -5.33       -12.8        101,402
global route, after repair         -0.0         -0.0        +8.0         101,630
=================================  ===========  ==========  ===========  ===========

The worst hold misses at the tree were the ring inputs, whose 300 ps uncertainty at FF asks for
about that much delay; 15 HB buffers and 38 resized cells closed them. After the tree the
worst setup paths were the ring node's held write data into the register block, which the
crossing's 904 ps bound times from its launch flop without clock latency; global route's
repair closed them.

.. image:: grt_layout.png

The picture shows the cells after global route by unit: engine green, window yellow, registers
cyan, estimator red, ingest magenta, UE port dark magenta and ring node blue. The banks and their
logic are dark green, and the corner RAMs are outlined. ``grt_clock.png`` marks the tree's buffers
(green) and the clock gates (yellow). The gates that crowd together north-west of the cluster stand
among the register block's cells.

Global route used 19% of the routing resource, with no overflow on any layer (M2 40%, M3 29%,
M4 18%, M5 5%, M6 11%, M7 0.4%).

Detailed route
--------------

Detailed routing runs with 8 threads on M2 to M7. Each of its first iterations sweeps the whole
die and takes about an hour, and it peaks at 37 GB:

============  ===========  ============
iteration     violations   time, min
============  ===========  ============
0             35,939       64
1             5,927        76
2             4,216        57
3             390          45
4             unfinished
============  ===========  ============

Global route left 81% of the resource free, so the violations do not come from congestion. The
router's report by type is written only at the end, so their cause is not known yet. The flat
59,000-cell blocks we compared with routed in about 50 minutes on 8 cores; this one is at more
than four hours. The next pass must find the cause at the first iteration (``-droute_end_iter 1``
with the violation report) before a full route is started.

Checks on the global-route database
-----------------------------------

We ran the checks that need no routing with ``[files] odb`` pointed at ``build/flow/grt.odb``
(``signoff run ... --only lock,design,size,equiv,rtl,structure,crossings,placement,macros,grid,gatesim``).
The lock check found no lock folder from that checkout and was not applied. The tool's lines::

    PASS  placement    4 of 4 items passed, 48 s
    PASS  size         2 of 2 items passed, 57 s
    PASS  design       14 of 14 items passed, 64 s
    PASS  structure    6 of 6 items passed, 64 s
    PASS  grid         7 of 7 items passed, 102 s
    PASS  macros       11 of 11 items passed, 121 s
    PASS  equiv        6 of 6 items passed, 143 s
    PASS  crossings    11 of 11 items passed, 156 s
    FAIL  rtl          5 of 6 items passed, 1245 s
            fail registers: 273 of 10920 registers' next states differ from the RTL:
            u_window.u_taps.difference_norm[10], ... and 268 more
    PASS  gatesim      24 of 24 items passed, 1497 s
    figures: synth_cells=93296 die_area_um2=41494 core_area_um2=39716 cell_area_um2=13317

The ``rtl`` failure is a naming fault, not a logic one. The window's six squares were declared
as an unpacked array, which Yosys turns into a memory. Its memory pass drops the carry row's bit
34, which is always zero, and then names every flop above it one bit low (``square[k][b]`` holds
the RTL's bit b+1 for b of 35 and above). A gate-level simulation of the module over 1.6 million
squares found the netlist's values equal to the RTL's with that renaming, and the bench passes on
both netlists. Declaring the array packed (commit 0fb48f3) stops the memory inference, and the
``rtl`` check then passes (6 of 6) on the new synthesis.

Our own checks
--------------

These ran on netlists written from the placed and clock-tree databases, since no final netlist
exists yet:

===============================================  =============================================
check                                            result
===============================================  =============================================
scan shift through all 16 chains                 passes; chains of 706, 701 and 113 (ring) flops
four-state run of the netlist after reset        fails: ``scan_out[15:14]`` unknown
bank read to bank write at the bank pins         8 cycles (limit 9) on RTL and both netlists
core_clk insertion at SS / FF                    387.5 / 249.8 ps (limit 350)
core_clk skew at SS / FF                         96.0 / 65.9 ps (limit 80)
utilization, cells with taps, SLVT               46.6%, 101,402, 1.9% (clock-tree database)
aspect ratio, pin sides, supply layers           1.500:1, 164 of 164 pins, M9
===============================================  =============================================

The insertion and skew figures are from placement estimates on the clock-tree database, with the
SDC's 5% late derate, over 10,603 clock pins (flops and the 18 SRAM pins); they are not yet from
extracted wires. The four-state failure came from chains 14 and 15 ending on datapath flops
without reset, whose scan outputs stay unknown in functional mode. The flow now ends every chain
on a flop that the synchronized reset sets (commit e9f22f9), and the four-state run passes on the
netlist placed by the new flow.

Findings and fixes
------------------

- The ring node's chain sat at a run-dependent index, and both SDCs timed its ports on
  ``core_clk``. It is now always chain 15, with its ports on ``ring_clk`` (commit f3bf072).
- Global-route repair warned of 192 nets that drive nothing (``RSZ-0104``), module outputs that
  their parents never read. Their logic was removed from the RTL (commit 27af254), which took the
  synthesized netlist from 93,306 to 91,695 cells.
- The RTL froze after these two changes and the packed squares, and the outline was derived again
  from the frozen netlist (specification, RTL freeze). The flow uses it from the next pass on
  (commit f34cc2d).
- The tree still misses the insertion and skew limits at SS. The gated branches set its depth,
  and the builder balances them coarsely against the ungated registers. The next pass should try
  a planned trunk from the south pin, as the floorplan intends, with the gates cloned near their
  registers.

Not run
-------

Fill, GDS, antennas on routed wires, the routing, power, IR-drop, DRC and LVS checks, timing with
extracted parasitics in both modes, and the own checks on a final netlist. None of these has a
figure yet.
