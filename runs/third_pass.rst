Third full pass
===============

This pass takes the frozen RTL (0fb48f3) through the flow again from the power grid on, with the
changes that the second pass's sign-off asked for in the grid, the placement and the repair
margins (flow of commit 707ae78, with the clock tree of the second pass). Synthesis and the
floorplan were not rerun, since their inputs did not change. The clock tree redesign
(``cts_redesign.rst``) was not ready when the global route had to start, so this pass still has
the second pass's tree.

Changes from the second pass
----------------------------

The second pass's worst IR-drop node was the left end of a short row in the channel east of
bank column 2, 9.2 um from the nearest via stack, where the two BUFx12 that drive the banks'
clock pins sit. The grid now lays a second set of M5 straps half a pitch over the first, only
across the bank cluster and its channels (nine straps from 83.46 um, found from the banks'
positions), so that no row in a channel ends more than about 5 um from a stack. The 10.8 um
pitch stays elsewhere for the M2 and M3 routing.

The 354 pins over the slew limit at global route all hung on tie nets, which ``repair_design``
leaves alone. Placement now gives every constant load a tie cell of its own
(``repair_tie_fanout``), 227 of them. The 34 other slew misses appeared only on the routed
wires, and the routed design lost 5.2 ps of setup and 21 ps of hold on the ring clock's input
chain against global route's estimates. Global route's repair now keeps margins of that size:
20 ps of slew and 15 fF of capacitance in ``repair_design``, 15 ps of setup, and 25 ps more hold
on ``ring_clk`` alone (its uncertainty is raised to 325 ps for the hold repair and set back).

Stages
------

=================================  ========  =========  =========  ==========  ===========
stage                              WNS, ps   TNS, ns    hold, ps   cells       utilization
=================================  ========  =========  =========  ==========  ===========
placement (ideal clocks)           -0.4      0.0        not timed  88,861      45.3%
tree, before repair                -51.1     -1.02      -293.0
tree, after repair                 -13.3     -0.02      -146.8     94,526      47.3%
global route, before repair        -63.4     -5.37      -145.1
global route, after repair         +5.8      0.0        +8.0       94,832      47.4%
=================================  ========  =========  =========  ==========  ===========

Cells are placed standard cells without the 4,826 taps, from the flow's own timing with both
corners loaded and estimated parasitics. SLVT is 1.7% of the cells (1,680) after global route,
and the standard-cell area is 13,267 um2. Global route's repair stopped at +5.8 ps, short of
its 15 ps margin, on the ring node's address into the register block. The hold misses after
the tree are again the ring node's scan chain, which global route's repair closed.

Global route used 20.6% of the resource with no overflow (M2 49.8%, M3 34.7%, M4 28.7%, M5
7.5%, M6 12.4%, M7 0.6%), as in the second pass. Over the gcells of the bank cluster's band,
the mean M2 usage is 87% of the derated capacity against 85% elsewhere, M3 72% against 65%,
so the added stacks did not crowd the cluster's lower layers beyond the rest of the die.

Detailed route
--------------

Detailed route started at 11:10 on 14 threads, while other work shared the machine (a load of
about 22 on the 15 cores for most of the run, with the route's threads at a higher priority).
Pin access took 11 minutes. The iterations so far, with the second pass's for comparison:

=========  ===========  ============  ===========================
iteration  violations   time, min     second pass
=========  ===========  ============  ===========================
0          26,493       65            26,214 in 37 min
1          3,644        62            3,587 in 48 min
2          2,154        43            2,219 in 28 min
3          76           29            86 in 16 min
4          5            35            14 in 9 min
5          3            13            9 in 2 min
6          1            14            9 in 2 min
7          1            11            0 in 8 min
8          running
=========  ===========  ============  ===========================

The violations fall as in the second pass, so the added M5 straps over the bank cluster did not
make the lower layers harder to route. Iterations 0 to 3 took 30 to 80% longer than in
the second pass, on a busier machine. From iteration 4 on, the few violations left sit
in one region, which a single worker routes: iteration 4 used 40 minutes of CPU in its
35, and iteration 5 13 of 13. The route had not ended when this record was written (iteration
8, from 16:01, with one violation left), so its database, the ECO stage, fill, GDS and the sign-off of this pass
have not run. The peak memory was 38.7 GB.

The antenna loop and ``check_antennas`` were run once on the second pass's routed database
(``route_first.odb``) to see what the end of the route stage costs: ``repair_antennas``
returned at once with nothing to repair (the kit has no diode cell and its LEF no antenna
rules), and ``check_antennas`` found 0 net and 0 pin violations in 2 minutes 22 seconds.
