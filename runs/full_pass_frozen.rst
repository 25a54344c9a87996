Full pass of the frozen RTL
===========================

This pass takes the frozen RTL (0fb48f3, 91,867 synthesized cells) on the frozen outline (die
246.24 x 164.16 um) from synthesis to GDS, with the flow of commit a5e489a, and runs the whole
sign-off on the result. It follows the first full pass (``first_full_pass.rst``), whose detailed
route had not converged after five hours, and it changes the flow only where that pass showed a
reason.

Changes from the first pass
---------------------------

The first pass's detailed route left 35,939 violations after its first iteration. We ran that
iteration again on the first pass's global-route database, this time with the report by type (metal layers only)::

    Viol/Layer      M1     M2     M3     V3     M4     V4     M5
    Metal Spacing  224    870   1803      0    451      0     72
    Recheck         15   5560   3222      0    728      0    115
    Short            0   2948    599     14    370     12     78
    eolKeepOut       0  13344   1146      0    619      0     36
    EOL              0   2541    316      0    136      0     10

Nine in ten of them are on M2 and M3, where the pins are reached and where the rails' via
stacks land. Global route had derated every layer by 0.25 only, so it had filled M2 to 40% of a
generous capacity, and the M5 straps stood every 5.4 um, each with a V2-V3-V4 stack on every row
rail it crosses. The second pass changes three things:

- The M5 straps stand every 10.8 um, at the M7 to M9 pitch, which halves the stacks. With the
  layers' own resistance, the M1 and M2 rails between two stacks drop about 0.5 mV at the bank
  cluster's 3.3 W/mm2, and a stack about 0.6 mV, against the IR-drop limit of 3% (21 mV at
  0.7 V). That estimate holds for load spread along the rails, and not
  for the two clock buffers of the macros at a row's end (see Sign-off). A bank is narrower than the new pitch, so each macro now has M5 straps of
  its own over its M4 supply pins.
- Global route derates M2 by 0.55, M3 by 0.40, M4 by 0.25 and M5 to M7 by 0.15.
- Detailed route runs on 14 threads, alone on the machine, and writes a database and a violation
  report after its first twelve iterations.

The dry run of the last stages on the global-route database also found that the filler placer
needs every flavor's fillers (it stopped with DPL-0050 when given only LVT ones), and that the GDS
merge needs the flow's log folder. Both are fixed in the flow.

Stages
------

=================================  ========  =========  =========  ==========  ===========
stage                              WNS, ps   TNS, ns    hold, ps   cells       utilization
=================================  ========  =========  =========  ==========  ===========
placement (ideal clocks)           +4.3      0.0        not timed  88,757      45.3%
tree, before repair                -53.3     -0.36      -294.0
tree, after repair                 -32.3     -0.22      -148.4     94,251
global route, before repair        -50.8     -2.97      -144.9
global route, after repair         0.0       0.0        +6.0       94,599      47.3%
=================================  ========  =========  =========  ==========  ===========

Cells are placed standard cells without the 4,826 taps. Slack is from the flow's own timing with
both corners loaded and estimated parasitics. SLVT is 1.7% of the cells (1,572) after global
route, and the standard-cell area is 13,252 um2.

The hold misses left by the tree stage are the ring node's scan chain. Chain 15 now runs on
``ring_clk``, whose 300 ps hold uncertainty asks for about that much delay between neighbouring
flops, and the tree stage's repair stopped at 89 buffers while the ring node's write data still
missed setup into the register block. Global route's repair closed setup first and then hold with
263 buffers.

Global route used 20.7% of the resource, with no overflow on any layer (M2 50.3%, M3 35.5%, M4
29.0%, M5 7.4%, M6 11.4%, M7 0.3%).

Clock tree
----------

The tree is built as in the first pass. On placement estimates of the global-route database (own
layout check, each corner in a session of its own, 10,592 sinks):

======  ==============  ==========  ======================================
corner  insertion, ps   skew, ps    latest sink
======  ==============  ==========  ======================================
SS      383.7           89.3        ``u_ue_port/ram_write_data[90]``
FF      242.0           57.2        ``u_ue_port/ram_write_data[90]``
======  ==============  ==========  ======================================

Both SS figures still miss their limits (350 and 80 ps). Of the 10,584 flops, 9,624 sit behind
the 127 clock gates. At SS the gates' clock inputs arrive between 180.6 and 301.1 ps, and the 960
ungated flops between 339.5 and 383.7 ps. The builder balances by delay buffers: four BUFx12 in a
row ahead of the ungated tree, and one or two ahead of some gates. With 34 of its 38 delay buffers
taken out of a copy of the tree database (``remove_buffers``), the gates' inputs spread over 69 ps only (205.9 to 274.5 ps), the
ungated flops arrive between 257.5 and 301.6 ps, and the latest sinks are the committed user
table's, whose single gate drives 1,536 flops through four levels of buffers (359.9 ps). The
clock port itself takes 50 ps with its driving cell and the wire to the first buffer. The next
tree should put its root buffer at the pin, clone the large gates near their registers, and
balance with much less delay than the builder adds.

Detailed route
--------------

=========  ===========  ============  ===========================
iteration  violations   time, min     first pass (8 threads)
=========  ===========  ============  ===========================
0          26,214       37            35,939 in 64 min
1          3,587        48            5,927 in 76 min
2          2,219        28            4,216 in 57 min
3          86           16            390 in 45 min
4          14           9             not finished
5, 6       9            2 each
7          0            8
=========  ===========  ============  ===========================

The route ended clean after eight iterations, in 2 h 30 min on 14 threads with a peak of 39.5 GB:
607,781 um of wire and 1,002,232 vias. After the first iteration most of what was left was still on
M2 (1,497 end-of-line keep-out, 378 recheck and 286 end-of-line violations of 3,587), so M2 and
the pin access on it are still the layer to watch. The stage saves the database after its first
twelve iterations (``route_first.odb``) and then runs the antenna loop. We stopped the stage once
that database was written and made the fill and GDS from it, so the antenna loop and
``check_antennas`` did not run in this pass. The kit has no antenna rules, and the sign-off's
antenna check has nothing to judge.

Fill placed 150,211 filler and decap cells of all three flavors, and the GDS was streamed by the
flow's own merge from the final DEF.

.. image:: pass2_final_layout.png

The picture shows the final placement by unit: engine green, window yellow, registers cyan,
estimator red, ingest magenta, UE port dark magenta and ring node blue. The banks and their logic
are dark green, and the corner RAMs are outlined.

Clock tree on extracted wires
-----------------------------

Our layout check extracts the routed design (OpenRCX with the platform's rules) and times each
corner in a session of its own:

======  ==============  ==========  ==========================================
corner  insertion, ps   skew, ps    latest sink
======  ==============  ==========  ==========================================
SS      357.5           88.1        ``u_regs/gen_entry[8].entry[1]``
FF      235.1           63.9        ``u_regs/gen_entry[8].entry[1]``
======  ==============  ==========  ==========================================

Routed M4 to M7 wires took 26 ps off the placement estimate's insertion at SS, and the SS figures
still miss their limits (350 and 80 ps). Every other item of the check passes: 47.3%
utilization, 94,599 placed cells, SLVT 1.7%, aspect 1.500:1, all 164 pins on their sides, signal
routing on M2 to M7 only and supply up to M9.

Sign-off
--------

The whole run, ``signoff run signoff/kootenay_srs.toml -j 12 --record``, read the final database
and GDS of this pass and both modes at SS, TT and FF. It took 30 minutes and ended in SIGNOFF
FAIL, with 24 checks passed and four failed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 72 s
    PASS  size         2 of 2 items passed, 88 s
    PASS  structure    6 of 6 items passed, 99 s
    PASS  grid         7 of 7 items passed, 110 s
    PASS  design       14 of 14 items passed, 111 s
    PASS  equiv        6 of 6 items passed, 213 s
    PASS  bench        16 of 16 items passed, 251 s
    PASS  crossings    10 of 10 items passed, 278 s
    PASS  coverage     3 of 3 items passed, 300 s
    PASS  lvs          7 of 7 items passed, 438 s
    PASS  macros       11 of 11 items passed, 455 s
    PASS  parasitics   3 of 3 items passed, 466 s
    FAIL  electrical   7 of 13 items passed, 466 s
    FAIL  slack        33 of 36 items passed, 470 s
    PASS  corners      11 of 11 items passed, 470 s
    PASS  exceptions   3 of 3 items passed, 851 s
    PASS  constrained  19 of 19 items passed, 852 s
    FAIL  clocks       14 of 16 items passed, 852 s
    PASS  sdc          21 of 21 items passed, 852 s
    PASS  gatesim      24 of 24 items passed, 1276 s
    PASS  routing      6 of 6 items passed, 1405 s
    PASS  rtl          6 of 6 items passed, 1411 s
    PASS  drc          3 of 3 items passed, 1507 s
    PASS  power        4 of 4 items passed, 1560 s
    PASS  mutants      2 of 2 items passed, 1659 s
    FAIL  ir           0 of 2 items passed, 1768 s
    PASS  goals        2 of 2 items passed, 0 s

The failures by class:

=============  ===============================================================================
check          what failed
=============  ===============================================================================
ir             static drop 3.57% on VDD (25 mV at a bank macro's clock buffer near 135, 80 um)
               and 3.49% on VSS (at bank 5), against 3%
slack          setup -5.2 ps at SS on one endpoint (``u_regs/address_q[5]`` to
               ``u_regs/response_data[4]``); hold at FF in both modes on two inputs of the ring
               node, -14.9 ps from ``scan_in[15]`` into its chain and -8.6 ps from
               ``ring_in_data[0]``
clocks         ``core_clk`` slew at TT 82.9 ps against 60 ps on 37 of 10,687 clock pins, a leaf
               of the user table (``u_regs/gen_entry[31]``)
electrical     388 pins over the 320 ps slew limit at SS; 314 of them hang on one constant net,
               a TIELO that drives 351 pins across the die with 1.3 ns of slew, and the rest on
               long nets of the engine's crossbar and write selects and of the register block
=============  ===============================================================================

The drop is local. Over the 249,646 nodes of each rail the median is 1.4 mV (VDD) and 1.7 mV
(VSS), the 99th percentile 9.8 and 11.6 mV, and only 17 VDD nodes and 2 VSS nodes exceed 21 mV.
The worst VDD node is the left end of a short row segment just east of bank column 3 (133.7 um,
80.19 um), where two BUFx12 that drive the macros' clock pins sit at 1.1 GHz; the drop falls to
22 mV within 2.6 um along the row. With the M5 straps at 10.8 um, the nearest stack on that rail
is twice as far as before. The inner banks (2 to 5) themselves read 18 to 24 mV at their pins.
The next grid needs straps in the cluster's channels at the old pitch, and the macros' clock
buffers under a strap.

The tie cell was never split: our placement script runs no ``repair_tie_fanout``, and
``repair_design`` leaves constant nets alone. The flow now gives every constant load a tie cell
of its own ahead of placement. The DRC check ran the deck on 85 of the die's 425 windows, drawn
by the tool, and found nothing in them; 44,073 markers in 17 rules that stock blocks also break
are not judged. LVS traced the GDS's metal and vias to the cells' pins, since the kit has no LVS
deck. The power check's figure is 95.9 mW, with the macros' power only as Liberty states it.
The run's main figures are in ``runs/signoff.csv``.

Own checks on the final netlist
-------------------------------

The gate-level checks ran on ``final.v``, which the fill stage writes without taps, fillers and
decaps:

===============================================  =============================================
check                                            result
===============================================  =============================================
scan shift through all 16 chains                 passes; chains of 704 to 706 flops, 113 (ring)
four-state run of the netlist after reset        passes; control outputs known within 3,331 cycles
bank read to bank write at the bank pins         8 cycles (limit 9) on RTL and netlist
===============================================  =============================================

The same three passed earlier on the netlist written from the global-route database, where they
also served as a dry run of the last stages.

The bank pin check now also counts bank reads against the address schedule (e60c8fa).
On this ``final.v`` it counts 1,164 reads of every bank in each transform, as the schedule gives
at L = 96, and the same counts as the RTL in the window phase.

Not run
-------

The antenna loop and ``check_antennas`` of the route stage (stopped, see above). The DRC deck on
the 340 windows that the tool did not draw.
