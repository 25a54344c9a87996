Clock tree redesign
===================

The clock tree stage (``flow/cts.tcl`` of commit f05c141) now builds ``core_clk`` in four steps
around the tree builder. Ahead of the builder, every clock gate with more than 256 registers is
cloned by location. The builder then builds the tree as before. After it, a BUFx24 root buffer
goes at the ``core_clk`` pin, the builder's delay buffers come off the latest branches, and the
clock drivers are sized and split for slew. The repair after the tree and the report section are
unchanged. All figures below come from the placement of the second full pass (``place.odb``),
with the stage's own wire model (``set_wire_rc -clock -layer M5``, ``estimate_parasitics
-placement``). Each corner was timed in a session of its own on the tree database written by the
stage, from the arrival of the late (max) path at every register and macro clock pin. There are
10,592 sinks: 10,574 flip-flops and 18 SRAM clock pins on the ten macros.

Results
-------

==========================  ============  ============  ============  ============
figure (placement est.)     SS before     SS after      FF before     FF after
==========================  ============  ============  ============  ============
insertion delay, ps         383.7         322.6         242.0         217.1
skew, ps                    89.3          63.2          57.2          48.0
worst clock slew, ps        105.7         76.5          82.6          68.5
clock pins over 50 ps       256           5             53            3
worst slew at a sink, ps    54.4          47.4          not taken     42.3
clock gate inputs, ps       180.6-301.1   179.3-248.0   112.4-187.7   119.0-164.8
ungated registers, ps       339.5-383.7   289.6-315.5   208.8-242.0   188.9-213.4
gated registers, ps         294.3-368.8   259.4-322.6   184.8-231.5   169.1-217.1
SRAM clock pins, ps         336.6-382.6   277.8-318.9   211.8-241.2   189.2-216.7
==========================  ============  ============  ============  ============

"Before" is the stage as committed at cca8fef, run on the same placement. The limits of the
specification (350 ps insertion, 80 ps skew and 60 ps slew at every corner) apply on extracted
wires after routing, and the last pass's extracted SS insertion was 26 ps below its placement
estimate. The SS insertion now meets the 325 ps we aimed for at placement, the skew misses
the 60 ps aim by 3 ps, and the clock slew still misses the 60 ps limit on five pins at SS.

Before the stage's repair, setup WNS was -286.5 ps (before: -53.3 ps), on the enables of the
engine's moved and cloned gates. Each enable now reaches gates up to 100 um apart, and a clone
that sits with its registers takes its clock 70 to 100 ps before the registers that launch its
enable. The repair closed those paths. After it, setup WNS is -30.4 ps and TNS -0.13 ns, and hold WNS is -148.4 ps, with both
corners loaded (before: -32.3 ps, -0.22 ns and -148.4 ps). The worst setup path is again the
ring node's write data into the register block, and the hold misses are the ring node's scan
chain, which global route's repair closed in the second pass. The stage has 98,972 cells
with taps (before: 99,077): 16 more clock gates and 121 fewer buffers. It took 15 min with four
threads (before: 8 min), the extra time going to the removal of the delay buffers and the slew
work, which re-time the design at every step.

Tree as built
-------------

========================  ======================================================================
part                      cells
========================  ======================================================================
root                      ``clkbuf_root_core_clk`` (BUFx24, SLVT) at the pin, driving the
                          gate tree's and the register tree's roots
gate tree                 four to six buffers below the root buffer to each of the 143 clock
                          gates (ICGx4, SLVT), up to two of them delay buffers (before: four to
                          eight below the port)
gated subtrees            two or three buffers below each gate (before: two to four)
register tree             eight buffers below the root buffer to each of the 960 ungated
                          registers, two of them delay buffers that also carry the trunk north
                          from the pin (before: ten below the port), and a BUFx12 beside each
                          SRAM clock pin
clock buffers             1,364 (1,373 before), of which 27 delay buffers (38 before), 7
                          split copies and 60 drivers sized up
========================  ======================================================================

The eight gates with more than 256 registers got 16 clones::

    u_engine/gen_butterfly[0..3].u_butterfly/u_clock_gate/u_cell: 527 registers in 3 groups each
    u_engine/u_clock_gate/u_cell: 272 registers in 2 groups of 100/172
    u_regs/u_committed_gate/u_cell: 1344 registers in 6 groups of 264/193/201/231/193/262
    u_window/u_finish_gate/u_cell: 338 registers in 2 groups of 165/173
    u_window/u_taps/gen_stage_gate[6].u_gate/u_cell: 366 registers in 2 groups of 154/212
    clock gate clones: 16

The stage's own lines on the tree (SS, both corners loaded)::

    clock sinks 10592, arrival at SS 273.0 to 350.9 ps
    delay buffers taken out: 7 (1 drivers to BUFx24), arrival at SS 267.4 to 321.3 ps
    clock drivers sized up: 60, cloned for slew: 7
    arrival at SS 259.6 to 318.5 ps, latest u_ingest/read_element[10]$_DFF_P_/CLK

Cause and fix
-------------

The old tree was late for three reasons. The port's driving cell charged the 94 um wire to the
builder's root in the middle of the die, which cost 50 ps and gave the worst clock slew of the
design (105.7 ps at ``clkbuf_0_core_clk/A``). The committed user table's single gate drove 1,344
registers across 100 um through four levels, and the builder balanced every other branch
against it, so the ungated registers sat behind a chain of four BUFx12 delay buffers (about
105 ps). Finally, the builder's own estimate overshoots at SS, so that its padded branches came
out later than the branch they were padded to meet.

With the root buffer at the pin, the port and that buffer take 32 ps. The clones of the large
gates sit at the centres of their k-means groups, so the committed table's registers are no
longer the latest. The builder still pads the other branches against its estimate, so the stage
then takes delay buffers off the latest sink's path one at a time, as long as no sink below falls
more than 15 ps under the tree's earliest sink and the merged net stays under an estimated 60 fF.
Seven came out, two of them from the chain of four ahead of the register tree.
Clock nets with more than 45 ps at SS get a larger driver, and those with more than 50 ps after
that get a second driver on the same input net for the further half of their loads.

We tried the builder's own settings first, on the tree alone with the root buffer and the
clones in place (SS, ps):

==================================================  ==========  ======  ======
variant                                             insertion   skew    slew
==================================================  ==========  ======  ======
builder defaults                                    370.3       90.5    94.7
``-delay_buffer_derate 0``                          370.3       90.5    94.7
``-no_insertion_delay``                             372.1       158.7   92.5
every delay buffer removed (``remove_buffers``)     342.7       100.7   107.9
delay buffers trimmed, split copies at far centre   336.4       68.0    123.9
delay buffers trimmed, split copies by the driver   325.6       67.7    85.0
trimmed, driver and copy half way (committed)       322.6       63.2    76.5
==================================================  ==========  ======  ======

The derate changed nothing. ``-no_insertion_delay`` left out the padding but deepened the gate
tree, so the gated registers came 100 ps after the ungated ones. Removing every delay buffer hung
their loads on their drivers, up to 59 fF on one BUFx12, and the leaf buffer behind it took 70 ps.

On the third pass's placement, to global route
-----------------------------------------------

We ran the redesigned stage of f05c141 (before the macros' clock buffers were moved onto the
straps) and the global route of the third pass on that pass's placement, beside the third pass's
detailed route, and measured the global-route database as above. The tree took out 9 delay
buffers, sized up 59 drivers and split 9, and its own line read ``arrival at SS 262.8 to 326.3
ps``. After the tree's repair setup WNS was -10.5 ps and hold -118.8 ps (the ring node's chain).
Global route had no overflow (20.7% of the resource), and its repair ended at +1.6 ps of setup
and +8.0 ps of hold, with 94,765 placed cells (99,591 with taps), 1.9% SLVT and 13,260 um2 of
standard cells.

======  ==============  ==========  ===============
corner  insertion, ps   skew, ps    worst slew, ps
======  ==============  ==========  ===============
SS      329.4           66.7        75.6
FF      218.6           44.0        67.2
======  ==============  ==========  ===============

The second pass's tree, on its own global-route database, read 383.7 and 89.3 ps at SS. This
database was not routed in this session, so its extracted figures are still to come.

Open
----

- The clock slew misses 60 ps on buffer inputs of the register tree at SS (76.5 ps at
  ``clkbuf_2_0_0_core_clk_regs_split/A``, 68.5 ps at FF), where the first level's nets, driven
  by ``clkbuf_1_0_0_core_clk_regs`` and ``clkbuf_1_1_0_core_clk_regs``, grew with the split
  copies. All five pins over 50 ps are on those two nets. Every register and SRAM clock pin stays
  under 50 ps (47.4 ps at SS, before 54.4 ps with 49 pins over 50). A second round of splitting
  and sizing made it worse (89.6 ps slew, 331.1 ps insertion and 67.2 ps skew at SS), so it was
  left out. TT was not measured, and sign-off's figure on extracted wires has not been taken.
- The skew is 63.2 ps at SS, against an aim of 60. The earliest registers are behind the
  engine gate's first clone (259.4 ps) and the latest behind the user table's staging gates,
  whose path still holds a delay buffer that drives ten buffers (``delaybuf_21_core_clk``, 322.6
  ps).
- The equivalence check of sign-off, which handles cloned clock gates, was not run on this
  netlist. Each clone has the original's master and its CLK, ENA and SE nets, and only its
  registers' clock pins moved to the clone's output net.
- Insertion and skew on extracted wires wait for the next full pass.
