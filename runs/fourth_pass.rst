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
