Kootenay-SRS integration notes
==============================

``kootenay_srs`` is placed as one hard block for each 100 MHz carrier, four on the chip. The
front end feeds it resource elements on its west edge, the scheduler takes its reports on the east
edge, the register ring passes along the north edge, and the clock, the resets and the test ports
come in on the south edge. The block holds ten SRAM macros and about 95,000 placed standard cells,
laid out flat and signed off as one level.

The block is signed off as release 1.0. The layout and sign-off figures on this page come from
its release run: ``make signoff`` on a clean checkout of commit cababb2, which ran the frozen RTL
(0fb48f3) through the flow of commit 8229962, from the whole ``signoff run`` on its final
database and GDS (SIGNOFF PASS, and again with ``--release``), and from our own layout and
gate-level checks on that database. The run record is Release run on a clean checkout (1.0).
Figures of earlier passes are named as such.

From release 1.1 the block carries the timing loop's dead zone, made as a functional ECO on the
1.0 layout: 73 cells were added, and no 1.0 cell, pin or part of the outline moved (run records
Release 1.1 ECO run, and Release run on a clean checkout (1.1), which gave the same layout and
figures from an empty build folder). Pins, ports, clocks, constraints and port budgets are those of 1.0. The
whole sign-off of the ECO's database gave the same figures as 1.0 within 0.4 ps for setup, hold,
the ``core_clk`` arrivals and the port-register spread, and the same IR drop and power, so the
tables on this page stand for both releases unless they say otherwise.

From release 1.2 the block also comes in a 1,228.8 MHz grade (``core_clk`` 813 ps), with the
function of release 1.1, as a drop-in for the same place: the same outline, pin positions and
layers, and the M8 and M9 straps at the same pitch and offsets, so the chip's bumps and routes
serve either grade. Its port budgets are the same absolute figures from the mean clock arrival
(400 ps stream, 470 ps report, 4.5 ns ring), which at 813 ps leave the block 91 ps less inside;
its SRAM power figures for the IR analysis are 2.8 mW a data bank and 3.4 mW a 256x128 RAM. Inside
the block, the report FIFO's entries 1 to 7 are clocked 20 to 44 ps later than the tree would put
them, within the port-register spread of 5% of the period, and ``rpt_ready``'s port buffer stands
at its pin. The tables on this page are 1.0's and 1.1's. The grade's own figures, from its
whole sign-off (release 1.2, run on the release build of b3e51f7): ``core_clk`` mean arrival
275.6 / 216.5 / 184.9 ps at SS / TT / FF and port-register spread 31.7 / 23.8 / 21.6 ps; setup
+12.5 ps at SS (``rpt_ready`` to the report FIFO's clock gates) and +55.6 ps at the outputs
(``rpt_data[41]``); hold +5.5 ps at FF; static IR drop 2.74% on VDD and 2.85% on VSS; 106.7 mW
on the workload at TT. Its hand-off views are the same files as 1.0's, with 813 ps in the
functional SDC and Liberty views, and shift-mode Liberty views besides (hand-off description,
Release 1.2).

Outline and pins
----------------

The die is 246.24 x 164.16 um (1.5:1), with its origin at the lower-left corner, and the core
lies 2.16 um inside it on every side (241.92 x 159.84 um). The outline was fixed at RTL freeze
(Kootenay-SRS specification, RTL freeze). The sequence RAM fills the north-west corner and the UE
RAM the north-east corner, each 16.72 x 84.0 um and reaching from y = 78.0 um to the top of the
core. The eight banks form a cluster in the middle, from (86.40, 48.48) to (159.83, 115.68) um.

Signals are routed on M1 to M7, and the release run uses M2 to M7 only. M8 and M9 carry the
block's supply mesh over the whole die. The pin script places every interface on its own edge.
West and east pins stay at least 5 um below the corner RAMs, north pins at least 5 um clear of
them, and no pin comes within 5 um of a die corner. Pins on the west and east edges are on M4,
those on the north and south edges on M5, at least two tracks apart. ``core_clk`` is fixed at the
middle of the south edge on an M5 track. Every other position comes from the pin placer and can
move in the next pass, while the edges and layers are fixed and are held by the floorplan check
and the layout check.

.. list-table:: Pins of the release run's final database
   :header-rows: 1
   :widths: 14 42 6 7 6 25

   * - interface
     - ports
     - pins
     - edge
     - layer
     - placed at (um)
   * - element stream
     - ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tdata[31:0]``, ``s_axis_tuser[6:0]``,
       ``s_axis_tlast``
     - 42
     - west
     - M4
     - y = 68.99 to 72.92
   * - report stream
     - ``rpt_valid``, ``rpt_ready``, ``rpt_data[63:0]``
     - 66
     - east
     - M4
     - y = 66.68 to 72.92
   * - register ring
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data[7:0]``,
       ``ring_out_valid``, ``ring_out_data[7:0]``
     - 20
     - north
     - M5
     - x = 40.57 to 67.26
   * - core clock
     - ``core_clk``
     - 1
     - south
     - M5
     - x = 123.13, fixed
   * - reset and test
     - ``core_rst_n``, ``scan_en``, ``test_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 35
     - south
     - M5
     - x = 11.87 to 219.23
   * - supplies
     - ``VDD``, ``VSS``
     - 2
     - top
     - M9
     - straps over the core height

Supplies and IR drop
--------------------

The block has one supply, ``VDD``, and its ground, ``VSS``: 0.70 V at TT, 0.63 V at SS and
0.77 V at FF. Its supply pins are the M9 straps of its mesh, 1.6 um wide and as tall as the core.
They come in pairs every 10.8 um, 23 for ``VSS`` from x = 4.86 um and 22 for ``VDD``, each 2.6 um
east of a ``VSS`` strap. Below them the mesh has M8 and M7 straps at the same pitch, M6 straps
every 5.4 um, M5 straps every 10.8 um over the rows (5.4 um across the bank cluster) and every
2.7 um over each macro, and M1 and M2 rails on every row. Over the eight banks the M5 straps are
0.216 um wide and run to the banks' shared edges. The flow has this bank grid since a53321d; the
fifth pass and the release run were routed with it.

The static IR-drop analysis of the sign-off takes the chip's bumps as ideal supplies at fixed
places over the block. ``signoff/bumps.py`` writes these feed points into the sign-off
configuration from the die size and the M9 strap pitch of the power grid script:

.. list-table:: Bump feed assumed in the IR-drop analysis
   :header-rows: 1
   :widths: 25 75

   * - item
     - assumption
   * - bumps
     - one for each rail on a 40 um grid, 6 columns by 4 rows, 24 for each rail
   * - ``VDD`` bumps
     - centres at x = 13.12 + 40 i um (i = 0 to 5) and y = 12.08 + 40 j um (j = 0 to 3)
   * - ``VSS`` bumps
     - the ``VDD`` grid moved 20 um east and 20 um north, so both grids together are centred on
       the die
   * - pad
     - 16 um, since no pad size is specified
   * - feed
     - 10 points 1.6 um apart along 16 um of the M9 strap of the bump's rail nearest to its centre,
       240 points for each rail
   * - load
     - the activity of the testbench's workload run at TT, with 2.5 mW for each bank and 3 mW
       for each of the other two RAMs added to the power that the macros' Liberty models give

The limit is 3% of the supply on each rail (statement of work, Targets), 21 mV at 0.70 V. The
feed model follows the design review's finding R8 (Kootenay-SRS design review). The release run
meets it: 2.47% (17.3 mV) on ``VDD``, worst at the macro of bank 2, and 2.57% (18.0 mV) on ``VSS``,
worst at the macro of bank 5, in the whole sign-off run. The second pass, before the bank grid,
had 3.57% and 3.49%, local to two clock buffers of the macros east of bank column 3 and to the
pins of banks 2 to 5 (run record Full pass of the frozen RTL, Sign-off). The macros' power comes
from typical-only models, so these drops are estimates.

Because the feeds are ideal, the analysis spends the whole 3% inside the block, from the M9 straps
under the bumps down to the cell rails, and the block is one sign-off level with nothing below
it. Drops of the levels in a hierarchy add (statement of work, Deliverables and acceptance), and
the drop in the bumps, the package and any chip wiring above the block's M9 is outside this
figure and adds to it. The top level must carry that drop in a budget of its own on top of the
block's 3%. If the chip's total has to stay within 3%, the block's share is 3% less whatever the
top level spends, and the block's IR-drop limit in its sign-off configuration is tightened to
that share and the check is run again. The analysis also assumes that each bump serves this block
alone and stands where the table puts it. Other bump sites, or bumps shared with neighbouring
blocks, need a new feed model and a new run.

Clocks
------

============  =====================  ==============  =====  ==================================
clock         frequency              pin             layer  sinks
============  =====================  ==============  =====  ==================================
``core_clk``  1,105.92 MHz (904 ps)  south, middle   M5     10,574 flops, 18 macro clock pins
``ring_clk``  100 MHz, asynchronous  north           M5     113 flops
============  =====================  ==============  =====  ==================================

The ``core_clk`` tree is built from the south pin in SLVT buffers (BUFx12 and BUFx8), and its
127 clock gates are ICGx4 in SLVT. Each macro clock pin has a buffer of its own, fed from the register
tree at the flops' depth. The two clocks have no timing relation. Every crossing between them is
bounded inside the block by one core period, and the block needs no clock groups from the top
level.

The insertion delay of ``core_clk`` is limited to 350 ps and its skew to 80 ps at every corner
(statement of work, Targets). Our layout check extracts the routed wires with OpenRCX, times SS
and FF each in a session of its own with the functional constraints, and takes the latest and
earliest arrival over all 10,592 clock pins of ``core_clk``. It does not time TT. The whole sign-off run extracts the wires again and reports
the mean arrival over the 10,574 flop clock pins at SS, TT and FF. The latest arrival and skew in
its columns are taken from the arrival of each pin that the run writes, and the last column is the
farthest that any register on a port path lies from the mean. All figures are in ps.

.. list-table:: ``core_clk`` arrival, release run (clean checkout of cababb2, flow of 8229962), extracted wires
   :header-rows: 1
   :widths: 16 14 12 12 12 12 22

   * - corner
     - latest, layout check
     - skew, layout check
     - mean, sign-off
     - latest, sign-off
     - skew, sign-off
     - port registers from the mean, sign-off
   * - SS, 0.63 V, 100 C
     - 324.0
     - 72.6
     - 271.5
     - 303.0
     - 67.8
     - 22.5
   * - TT, 0.70 V, 25 C
     - not timed
     - not timed
     - 213.8
     - 239.3
     - 54.8
     - 20.7
   * - FF, 0.77 V, 0 C
     - 222.0
     - 54.7
     - 182.8
     - 207.7
     - 50.6
     - 19.6
   * - limit
     - 350
     - 80
     -
     - 350
     - 80
     - 45.2 (5% of the period)

Every figure meets its limit; sign-off's insertion and skew items passed at every corner. The
sign-off columns are read from the arrival of each flop clock pin in the run's per-corner timing
tables. Both our layout check and sign-off find the latest arrival in the register block
(``u_regs/gen_entry[35].entry[11]`` at SS) and the earliest in the ingest unit. The layout
check's figures are larger because it takes its own extraction and counts the 18 macro clock
pins as well; the arrivals at those pins rest on the macros' typical-only pin loads and are
estimates.

In the fifth full pass (flow b370af8, before the tree stage split the wide leaves) the columns
were 339.9, 79.1 and 281.2 ps at SS, 222.5 ps (mean) at TT, and 241.0, 68.0 and 191.0 ps at FF;
its clock slew was 102.2 ps at TT on 11 pins, which the split closed (52.8 ps in the release
run).

In the fourth full pass (af44035, fill on the route database without the ECO) the columns were,
at SS: 338.1, 84.0, 280.5, 316.5 and 73.1 ps; at TT: 221.7, 257.0 and 66.1 ps from sign-off;
at FF: 240.6, 67.3, 190.2, 225.7 and 63.1 ps. Both runs there found the latest arrival at the
same flop (``u_regs/gen_entry[5].entry[11]``); the layout check's skew is wider because it counts
the macros' clock pins as well, its earliest pin at SS being the UE RAM's (254.1 ps). The fifth
pass feeds both corner RAMs through two more buffers, which closed that skew.

In the second full pass (a5e489a) the same columns were, at SS: 357.5, 88.1, 292.6, 335.4 and
82.2 ps; at TT: 223.8, 260.2 and 67.1 ps from sign-off; at FF: 235.1, 63.9, 187.6, 220.9 and
59.7 ps.

The front end and the scheduler share the root of ``core_clk`` with this block. The port budgets
below count from the mean arrival at this block's registers, so the top level balances the clock
at the neighbours' port registers to that mean: 271.5 ps after the ``core_clk`` pin at SS,
213.8 ps at TT and 182.8 ps at FF in the release run. Any difference comes out of the port
budgets. The registers on port paths lie within 22.5 ps of the mean at SS (limit 45.2 ps, 5% of
the period).

``ring_clk`` reaches its 113 flops 78.4 ps after its pin at SS, 58.0 ps at TT and 47.4 ps at FF,
on average, with a spread of 3.0, 2.4 and 2.2 ps (release run's sign-off).

Port budgets by mode
--------------------

Each budget is the time outside the block, counted from the mean arrival of the port's clock at
the block's registers. Inputs may change as soon as 0 ps after the edge and outputs need no hold
outside, so the block meets its hold checks on its own. The constraints drive every input with a
``BUFx4_ASAP7_75t_R`` and load every output with 10 fF. The functional mode holds ``scan_en`` and
``test_mode`` low. The shift mode runs both clocks at 10 ns with ``scan_en`` and ``test_mode``
high. The slack columns are the worst of each group in the whole sign-off run of the release run, in
the functional mode, setup at SS and hold at FF: the worst endpoint whose worst path starts or
ends at a port of the group, read from the run's per-endpoint slack tables.

.. list-table:: Port budgets (constraints for the functional and shift modes)
   :header-rows: 1
   :widths: 28 12 12 12 13 13

   * - ports
     - clock
     - functional
     - shift
     - setup slack, ps
     - hold slack, ps
   * - ``s_axis_tvalid``, ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tlast`` in
     - ``core_clk``
     - 400 ps
     - 400 ps
     - 57.8
     - 8.4
   * - ``s_axis_tready`` out
     - ``core_clk``
     - 400 ps
     - 400 ps
     - 225.4
     - 103.5
   * - ``rpt_ready`` in
     - ``core_clk``
     - 470 ps
     - 470 ps
     - 47.0
     - 18.7
   * - ``rpt_valid``, ``rpt_data`` out
     - ``core_clk``
     - 470 ps
     - 470 ps
     - 138.6
     - 69.8
   * - ``ring_in_valid``, ``ring_in_data`` in
     - ``ring_clk``
     - 4.5 ns
     - 4.5 ns
     - 4,076.4
     - 19.0
   * - ``ring_out_valid``, ``ring_out_data`` out
     - ``ring_clk``
     - 4.5 ns
     - 4.5 ns
     - 4,034.0
     - 39.7
   * - ``scan_in[14:0]`` in, ``scan_out[14:0]`` out
     - ``core_clk``
     - 400 ps
     - 4.0 ns
     - 166.2
     - 9.1
   * - ``scan_in[15]`` in, ``scan_out[15]`` out
     - ``ring_clk``
     - 400 ps
     - 4.0 ns
     - 8,352.5
     - 21.7
   * - ``core_rst_n``, ``ring_rst_n`` in
     - asynchronous
     - 904 ps
     - 10 ns
     - 791.9
     - not checked

Every group meets its budget in both checks. The second pass missed hold at FF by 8.6 ps on
``ring_in_data[0]`` and 14.9 ps on ``scan_in[15]``, where the ring clock's hold uncertainty of
300 ps meets an input that may change 0 ps after the edge; repair with margin at those ports
closed both (19.0 and 21.7 ps now). The reset
pins are bounded by one period of the core clock, with the clock latency left out and no hold
check, since they are asynchronous.

Resets
------

Both resets are active low and asynchronous at the pins. Each goes through a two-flop
synchronizer in its own domain and another in the other domain, and every flop in the block has
a synchronous reset or none. Each reset pin must be held low for at least two cycles of its own
clock (Kootenay-SRS specification, Register handshake), and that clock must run meanwhile, since
the resets act only on its edges.

.. list-table:: Reset of one domain alone (Kootenay-SRS specification, Clocks, resets and modes)
   :header-rows: 1
   :widths: 14 43 43

   * - reset
     - cleared
     - at the ports
   * - ``core_rst_n``
     - The engine, the report FIFO, the registers, both user tables and the status counters.
       The UE RAM is then cleared, one word a cycle for 256 cycles, and the sequence RAM keeps
       its contents.
     - ``s_axis_tready`` and ``rpt_valid`` stay low until the UE RAM is cleared. While the core
       is in reset or announcing it, the ring node answers NACK for every access to the core,
       and the drop counter is answered as usual. The front end is not reset with the core, so
       its stream drains through the slot-boundary rule (Kootenay-SRS specification, Order
       checking).
   * - ``ring_rst_n``
     - The ring node and its end of the handshake.
     - ``ring_out_valid`` is low from the third ``ring_clk`` edge after ``ring_rst_n`` falls,
       and after the reset the node takes nothing until ``ring_in_valid`` has been low for one
       cycle. The core runs on with its committed user table. An access pending at the reset may
       complete in the core and gets no response.

The outcome of each reset meeting a pending access is in the interface description
(Kootenay-SRS interface, Meetings).

Register ring
-------------

The ring is a byte-wide daisy chain on ``ring_clk`` with one node in each block, and both of its
ends are at the host. The top level wires each block's ``ring_out_valid`` and ``ring_out_data``
to the next node's ``ring_in_valid`` and ``ring_in_data`` and brings ``ring_clk`` and
``ring_rst_n`` to every node. The ring has no back-pressure, so the host follows these rules
(Kootenay-SRS interface, Register ring):

* The host keeps one packet outstanding on the whole ring and waits for it to return or for a
  time-out. A dropped burst and an access cut by a ring reset get no response.
* One burst of ``ring_in_valid`` is one packet, and bursts are separated by at least one idle
  cycle.
* The n-th node on the ring is reached with hop count n-1, so the hop count of each block follows
  from the order in which the top level chains them.

The wires between two nodes must fit the 4.5 ns on each side of the link in the port budgets
above. The packet format, the forwarding and response times and the register map are in the
interface description.

Scan and test
-------------

=============  =======  ==========  ==============================================================
control        mission  scan shift  effect when high
=============  =======  ==========  ==============================================================
``scan_en``    0        1           every scan flop takes its scan input, and every clock gate
                                    opens
``test_mode``  0        1           every clock gate opens, and each reset pin drives its domain's
                                    synchronous resets directly, past its synchronizers
=============  =======  ==========  ==============================================================

In the shift mode both clocks run at 10 ns (100 MHz). Our scan-shift simulation holds both reset
pins high. For capture, ``scan_en`` goes low and ``test_mode`` stays high, so the reset pins
control the resets of every flop directly. Every flop is a scan flop (10,687). There are 16
chains, and none mixes the two clocks. Chains 0 to 14 run on ``core_clk``, and chain 15 holds
the 113 flops on ``ring_clk``, those of the ring node and of the two reset synchronizers on that
clock. Each chain runs up one half of a vertical strip of the die and back down the other, so
both of its ends are near the south edge.
A chain ends on a flop that the reset sets, so its ``scan_out`` is known in mission mode after a
reset, and never on a synchronizer's first stage.

The scan flops have only an inverted output, so the data inverts at every link. The order of each
chain follows the placement and is stitched again in every pass. The flow writes no separate chain
description, so the order and each chain's inversion are read from the final netlist of the same
pass. In the release run of 1.0 they were, as in the second pass:

=======================  ============  ======  ===============
chains                   clock         flops   output inverted
=======================  ============  ======  ===============
0, 1, 13                 ``core_clk``  706     no
2 to 4, 7 to 10, 12      ``core_clk``  705     yes
5, 6, 11, 14             ``core_clk``  704     no
15                       ``ring_clk``  113     yes
=======================  ============  ======  ===============

From release 1.1 the ECO adds four scan flops (10,691 in all). ``CONTROL`` bits 6 and 7 follow
bit 4 in chain 5, which grows to 706 flops, and report residual bits 14 and 15 follow bit 13 in
chain 12, which grows to 707. Both chains keep their inversion, and every other chain is as in 1.0
(scan-shift check on the final netlist of the release 1.1 ECO run, and again in the release run
of 1.1).

All 16 chains shift a pattern through in a gate-level simulation of the release run's final
netlist (``make gatelevel-scan``).

Power
-----

The power check of the release run's whole sign-off gives 95.8 mW at TT in the functional mode, averaged
over the 519.9 us of the testbench's workload run, which carries a full slot of 48 users. The
activity comes from a simulation without cell delays, so glitches are left out.

=================================================================  ========
part                                                               mW
=================================================================  ========
clock network                                                      5.2
sequential cells                                                   4.2
combinational cells                                                5.5
macros, as their Liberty models give it                            55.0
macros, the figures for the analysis (2.5 a bank, 3 for each RAM)  26.0
total                                                              95.8
=================================================================  ========

The macros have typical-only models, and their power is only what those models and the added
figures state, so the total is an estimate. Leakage is 1.4 mW of the total.

Views and what was not checked
------------------------------

``make handoff`` writes every view that integration receives from the release database: the
GDS with fill, the LEF abstract, Liberty timing views at SS, TT and FF, the netlist with and
without its physical cells, the SPEF at each corner and the SDC of each mode, and ``make
handoff-check`` reads each one back (Kootenay-SRS hand-off views). The Liberty views are nominal:
they lack the 5% derate of the block's own timing, so integration times the block flat from the
netlist, SPEF and SDC, or adds the margins that the hand-off description gives.

These were not checked in the release run:

* The DRC deck ran on 85 of the die's 425 windows, drawn by the sign-off tool, and found nothing
  in them. The other 340 windows were not checked, and 47,588 markers in 18 rules that stock
  blocks also break were not judged. From release 1.1, twelve more draws of the deck on the 1.1 GDS
  (``--seed 1`` to ``12``) also found nothing; with the sign-off's own draw they held 340 distinct
  windows, and the other 85 were not checked (run record Release run on a clean checkout (1.1)).
* The kit has no antenna rules, so the sign-off's antenna check had nothing to judge. The route
  stage's own ``check_antennas`` ran to its end and reported 0 net and 0 pin violations, which
  without antenna rules in the kit says little, and the platform has no diode cell for repair.
* The kit has no LVS deck. The sign-off traced the GDS's metal and vias to the cells' pins and
  extracted no devices, and it took both macros as their LEF pins, in DRC as well.
* The SRAM macros have only typical views. At SS and FF their timing is the typical view with a
  10% derate, so every slack through a macro pin, the arrivals at the macros' clock pins, the
  power and the IR drop are estimates.
* No capture mode is constrained, so capture timing with ``test_mode`` high was not analysed,
  and no test patterns were generated.
* Top-level wiring over the block was not considered.
