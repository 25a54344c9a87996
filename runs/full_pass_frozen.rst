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
iteration again on the first pass's global-route database, this time with the report by type::

    Viol/Layer      M1     M2     M3     V3     M4     V4     M5
    Metal Spacing  224    870   1803      0    451      0     72
    Recheck         15   5560   3222      0    728      0    115
    Short            0   2948    599     14    370     12     78
    eolKeepOut       0  13344   1146      0    619      0     36
    EOL              0   2541    316      0    136      0     10

Three quarters of them are on M2 and M3, where the pins are reached and where the rails' via
stacks land. Global route had derated every layer by 0.25 only, so it had filled M2 to 40% of a
generous capacity, and the M5 straps stood every 5.4 um, each with a V2-V3-V4 stack on every row
rail it crosses. The second pass changes three things:

- The M5 straps stand every 10.8 um, at the M7 to M9 pitch, which halves the stacks. With the
  layers' own resistance, the M1 and M2 rails between two stacks drop about 0.5 mV at the bank
  cluster's 3.3 W/mm2, and a stack about 0.6 mV, so the IR-drop limit (3%, 19 mV at SS) does not
  rest on that pitch. A bank is narrower than the new pitch, so each macro now has M5 straps of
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
row ahead of the ungated tree, and one or two ahead of some gates. With those 34 buffers taken out
of a copy of the tree database, the gates' inputs spread over 69 ps only (205.9 to 274.5 ps), the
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
=========  ===========  ============  ===========================

Most of what is left after the first iteration is still on M2 (1,497 end-of-line keep-out, 378
recheck and 286 end-of-line violations of 3,587). The route was running its later iterations when
this record was written.

Own checks on the netlist after global route
--------------------------------------------

The final netlist does not exist yet, so the gate-level checks ran on the netlist that the fill
stage wrote from the global-route database (the same cells, apart from any antenna diodes that
the route adds):

===============================================  =============================================
check                                            result
===============================================  =============================================
scan shift through all 16 chains                 passes; chains of 704 to 706 flops, 113 (ring)
four-state run of the netlist after reset        passes; control outputs known within 3,331 cycles
bank read to bank write at the bank pins         8 cycles (limit 9) on RTL and netlist
===============================================  =============================================

Not run
-------

Antennas on routed wires, the routing, power, IR-drop, DRC and LVS checks and timing with
extracted parasitics in both modes have no figure yet. The sign-off run on the global-route
database stopped at extraction for every timing, power and IR check, as it must without routing.
