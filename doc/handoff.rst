Hand-off views
==============

``kootenay_srs`` goes to chip integration as a hard block of 246.24 x 164.16 um with 164 signal
pins on M4 and M5 and its supplies on M9. ``make -j4 handoff`` writes every view that
integration receives into ``build/handoff/``, from the final database, its GDS and the sign-off
run's extraction. It starts no flow stage. It stops when one of those inputs is missing, or when
the final database, the GDS or either mode's SDC differs from the file that the sign-off run
recorded in its report. ``make handoff-check`` reads every view back.

The views below come from the final database of release 1.0: ``make signoff`` on a clean
checkout of commit cababb2 (RTL 0fb48f3, flow of 8229962), whose whole ``signoff run`` and
``signoff run --release`` both gave SIGNOFF PASS (run record "Release run on a clean checkout
(1.0)"). ``make -j 3 handoff`` wrote them in 4 min 40 s.

Views
-----

===========================  ================================================  ==========
file                         contents                                          size
===========================  ================================================  ==========
kootenay_srs.gds             layout with fillers and decaps, cells as           152.2 MB
                             instances
kootenay_srs.lef             abstract: outline, pins, obstructions              28.4 kB
kootenay_srs.v               netlist as signed off (94,836 cells, the ten       24.1 MB
                             macros included)
kootenay_srs_physical.v      netlist with taps, fillers, decaps and supplies    37.1 MB
                             (249,177 cells)
kootenay_srs_SS.lib          timing view, functional mode, SS 0.63 V 100 C      143.6 kB
kootenay_srs_TT.lib          timing view, functional mode, TT 0.70 V 25 C       143.4 kB
kootenay_srs_FF.lib          timing view, functional mode, FF 0.77 V 0 C        143.3 kB
kootenay_srs_SS.spef         parasitics at SS                                   156.8 MB
kootenay_srs_TT.spef         parasitics at TT                                   156.8 MB
kootenay_srs_FF.spef         parasitics at FF                                   156.8 MB
kootenay_srs_func.sdc        functional mode after the clock tree               75.6 kB
kootenay_srs_shift.sdc       scan shift after the clock tree                    72.4 kB
===========================  ================================================  ==========

The whole set takes five to eight minutes with ``make -j3`` or ``-j4``, one thread per OpenROAD
session.

GDS
   The flow's KLayout merge already streams the final DEF with the platform's layer map
   (``KLayout/asap7.lyt``), every cell kept as an instance under the top cell, so the hand-off
   copies ``build/flow/final.gds``. It holds 60,387 fillers, 89,128 decaps and 4,826 taps beside
   the logic. The ASAP7 flow has no metal density fill. The SRAM macros are empty cells, because
   the kit's fakeram and fakeregfile macros have no layout.

LEF
   ``write_abstract_lef -bloat_occupied_layers`` obstructs the whole outline on every layer that
   the block draws on: M1 to M9 and the threshold-voltage layers. M8 and M9 are included because
   their straps carry the block's supplies. The west (stream) and east (report) pins are on M4,
   the north (ring) and south (clock, reset and test) pins on M5, exactly where the final
   database places them. VDD and VSS are the 22 and 23 M9 straps, which the chip's bumps reach
   from above. The abstract carries no antenna data.

Netlists
   ``build/flow/final.v`` is already the netlist without taps, fillers and decaps, as
   ``flow/final.tcl`` writes it, and it is the netlist that sign-off's gate-level runs used. The
   physical netlist is written from the final database with every cell and the supply pins
   (``write_verilog -include_pwr_gnd``).

SPEF
   These are the sign-off run's own extraction (``build/signoff/kootenay_srs/parasitics/``). The
   kit has one rule set, so the three files are identical. Their divider is ``|``, since the
   flattened names hold slashes. OpenSTA reads them onto the Verilog netlist with its default
   divider and annotates every driver.

Liberty
   ``write_timing_model`` runs once per corner, each in its own session, on the final database
   with that corner's extraction and ``constraints/func.sdc`` read with ``clock_tree_built`` set
   and propagated clocks. The SDC's ``set_driving_cell`` and ``set_load`` lines are left out. A
   driver on the clock port adds its delay to every arc (8.0 ps for the BUFx4 at SS), and the
   output tables add the load at the top to an arrival that would already hold the SDC's 10 fF.
   The views are nominal (see below). The supplies appear as plain input pins without arcs. The
   test controls ``scan_en`` and ``test_mode`` have no arcs, because the functional mode holds
   them at 0, and no shift-mode view is written. Each output has one table per edge, so its
   early and late arrivals at the top are the same.

SDC
   Each mode is read in one OpenROAD session with SS, TT and FF loaded on their extraction,
   ``clock_tree_built`` set and clocks propagated, and written with ``write_sdc``. The port
   budgets then count from the register whose arrival is nearest the mean at all three corners
   (within 0.4 ps at each). The written file names that register's clock pin, so it applies to
   the netlist and SPEF, not to the Liberty view. The reasons for the exceptions stay in
   ``constraints/``.

=====  ========  ==================================================  ======  ======  ======
mode   clock     reference register                                  SS, ps  TT, ps  FF, ps
=====  ========  ==================================================  ======  ======  ======
func   core_clk  ``u_estimator/u_fifo/gen_entry[1].value[29]$_DFF_P_``  271.5   213.8   182.8
shift  core_clk  ``u_ue_port/ram_write_data[66]$_DFF_P_``            267.7   211.8   182.2
both   ring_clk  ``u_ring_node/address[2]$_DFFE_PP_``                78.4    58.0    47.4
=====  ========  ==================================================  ======  ======  ======

The shift register's arrival is within 0.7 ps of the shift mean at each corner (268.3, 211.8 and
181.7 ps). In shift the clock gates' test enable is held at 1, and the platform's ICG view then
passes no clock edge in OpenSTA. The registers behind a gate drop out of the mean, which is
therefore 3.2 ps earlier at SS than in func (it was 22 ps later in the second pass, before the
tree was redesigned). Sign-off times those registers in shift and takes its reference from the
whole tree, and it picks one register for each corner in a session of its own. Its shift budgets
therefore start up to 4 ps later at SS than the hand-off SDC's, against 4 ns budgets in a 10 ns
period.

Read-back check
---------------

``make handoff-check`` (``checks/handoff/readback.sh``) reads each view once, in OpenSTA, OpenROAD
or KLayout, and holds it to the ports and directions of ``kootenay_srs.v``. A reader that ends
without its verdict counts as failed. ``HANDOFF_CHECK`` points the check at another folder of
views.

=====================  =======================================================================
view                   check
=====================  =======================================================================
netlist                reads and links, 164 ports
physical netlist       every cell of the netlist on the same master, only taps, fillers and
                       decaps besides, the same ports plus VDD and VSS
Liberty (3)            pins and directions, an arc on every port but the test controls
SPEF (3)               the ``*PORTS`` list, and every driver annotated on the netlist
SDC (2)                read without a warning, ``check_setup`` clean (in shift, apart from the
                       registers behind clock gates)
LEF                    pins, directions and sides, the same shapes as in the final database,
                       VDD and VSS on M9 alone, the outline obstructed on M1 to M7
GDS                    top cell, a label for every port and supply (VDD and VSS on M9), and
                       per master as many instances as in the physical netlist
=====================  =======================================================================

All 12 readers pass on the views above (``HANDOFF CHECK PASS: 12 readers``, in 2 min). On a copy with the pin ``rpt_data[5]`` removed from the
LEF and ``rpt_ready`` misspelt once in the func SDC, the check failed as it should::

    SDC_func FAIL: sdc func: Warning 366: kootenay_srs_func.sdc line 35, port 'rpt_readi' not found.
    LEF FAIL: port rpt_data[5] has no pin
    HANDOFF CHECK FAIL: 2 of 12 readers failed (/tmp/kh/broken)

The check takes three to four minutes, readers and the comparison below together.

Liberty view against the block's own timing
-------------------------------------------

The same check times the netlist on the SS extraction with ``kootenay_srs_func.sdc`` in
OpenSTA, without the port drivers, once with every derate set to 1 (nominal) and once with the
SDC's 5% (OCV, as in sign-off). An input's setup is the path from the pin to its register plus
the register's setup less the capture clock's latency, and its hold is the latency less the
shortest path plus the hold time. An output's arc is its arrival from the clock pin, read from
the Liberty table at the SDC's 10 fF plus the pin capacitance that the view gives, which is the
wire inside the block. Figures are in ps, at SS, from the views of release 1.0.

===============  =============  ========  =======  =======  ======  =============
port             arc            clock     Liberty  nominal  OCV 5%  OCV - Liberty
===============  =============  ========  =======  =======  ======  =============
s_axis_tdata[0]  setup rise     core_clk  -102.6   -102.6   -83.3   19.3
s_axis_tdata[0]  setup fall     core_clk  -81.1    -81.1    -60.5   20.6
s_axis_tdata[0]  hold rise      core_clk  127.6    127.7    147.2   19.6
s_axis_tdata[0]  hold fall      core_clk  114.2    114.3    135.2   21.0
rpt_ready        setup rise     core_clk  27.8     27.8     46.3    18.5
rpt_ready        setup fall     core_clk  22.6     22.6     40.8    18.2
rpt_ready        hold rise      core_clk  187.7    187.7    205.4   17.7
rpt_ready        hold fall      core_clk  167.8    167.8    185.6   17.8
ring_in_valid    setup rise     ring_clk  741.7    741.7    782.8   41.1
ring_in_valid    setup fall     ring_clk  908.6    908.6    958.5   49.9
ring_in_valid    hold rise      ring_clk  -675.4   -675.4   -636.3  39.1
ring_in_valid    hold fall      ring_clk  -842.5   -842.4   -794.2  48.3
rpt_data[0]      clock to rise  core_clk  503.6    504.6    529.8   26.2
rpt_data[0]      clock to fall  core_clk  496.1    497.0    521.9   25.8
s_axis_tready    clock to rise  core_clk  501.4    503.2    528.4   27.0
s_axis_tready    clock to fall  core_clk  504.5    506.1    531.4   26.9
ring_out_valid   clock to rise  ring_clk  999.6    1001.2   1051.2  51.6
ring_out_valid   clock to fall  ring_clk  832.2    833.6    875.3   43.1
===============  =============  ========  =======  =======  ======  =============

The views equal the block's nominal timing: the input checks to 0.1 ps, and the clock-to-output
arcs to within 1.8 ps below it. The table holds the output buffer's delay against capacitance
alone, and we take the rest to be the delay along the wire from that buffer to the pin, which we
have not traced further.

``write_timing_model`` ignores the SDC's derates: on the second pass's database, with every
derate set to 1 it wrote a byte-identical SS view (not repeated on the release database). The block's own timing, as sign-off runs it, applies 5% late and early
on cells and wires, so at SS the views' input checks are 18 to 21 ps short on ``core_clk`` and 39
to 50 ps on ``ring_clk``, where the paths run through hold buffers, and the clock-to-output arcs
are 26 to 27 ps short on ``core_clk`` and 43 to 52 ps on ``ring_clk``. A 5% cell derate on the
block's instance at the top would scale the clock-to-output arcs about as the block's own timing
does (1.05 x 503.6 = 528.8 ps against 529.8 ps on ``rpt_data[0]``), but setup and hold values are checks, which a delay derate does not
reach. Integration should therefore time the block flat from the netlist, the SPEF and the SDC,
or add these margins to the views' checks. We compared at SS alone. The FF view comes from the
same writer, so we expect its hold checks to lack the derate as well.

The SDC's BUFx4 on ``core_clk`` delays the clock inside the block by 8.0 ps at SS (243.5 ps to the
register behind ``s_axis_tdata[0]``, 251.5 ps with it); it was 31 ps in the second pass, before the tree was
redesigned with a root buffer at the pin. That is the delay which the views would
otherwise carry in every arc.

Not covered
-----------

- The SRAM macros have no layout in the kit, so the GDS holds empty cells for them.
- The 1.0 and 1.1 hand-offs have no shift-mode timing view; the grades' hand-offs have them from
  release 1.2.
- The abstract has no antenna values, so the top's antenna check does not see the gates behind
  the block's pins.
- The physical netlist is not compared with the GDS by LVS here. The kit has no LVS deck, and
  sign-off's lvs check traces the final database.

Release 1.1
-----------

At commit 7e6e5ea, ``make -j 3 eco-handoff`` writes the same twelve views of release 1.1 into ``build/eco/handoff/``
from the ECO's final database, its GDS and the extraction of its whole sign-off run
(``build/signoff/kootenay_srs_eco``), in 3 min 50 s, and ``make eco-handoff-check`` reads them
back (``HANDOFF CHECK PASS: 12 readers``, 94 s). Ports, pins, LEF and SDC are those of 1.0. The
netlists hold the ECO's 73 new cells, and the GDS 249,234 instances of 194 masters. The release run of
1.1, on a clean clone of 3c56a00, built them again from its own build and read them back with the
same result; its Liberty views, LEF, SDC files and netlists equal those above byte for byte
(runs/release_1_1_run.rst).

===========================  ==========
file                         size
===========================  ==========
kootenay_srs.gds             152.4 MB
kootenay_srs.lef             28.4 kB
kootenay_srs.v               24.1 MB
kootenay_srs_physical.v      37.1 MB
kootenay_srs_SS.lib          143.6 kB
kootenay_srs_TT.lib          143.4 kB
kootenay_srs_FF.lib          143.3 kB
kootenay_srs_SS.spef         157.0 MB
kootenay_srs_TT.spef         157.0 MB
kootenay_srs_FF.spef         157.0 MB
kootenay_srs_func.sdc        75.6 kB
kootenay_srs_shift.sdc       72.4 kB
===========================  ==========

The Liberty views of 1.1 are nominal like those of 1.0, and there is still no shift-mode view.

Release 1.2: the 1,228.8 MHz grade
----------------------------------

``make grade-handoff`` writes the grade's views into ``build/g1229/handoff/`` from its final
database, its GDS and the extraction of its whole sign-off run
(``build/signoff/kootenay_srs_1229``), and ``make grade-handoff-check`` reads them back. The
hand-off scripts take the functional mode's constraints from ``HANDOFF_SDC_func`` (default
``constraints/func.sdc``, so the 1.0 and 1.1 views are written as before), and the grade's
target sets it to ``constraints/func_1229.sdc``, so that the grade's SDC and Liberty views carry
813 ps; ``flow/handoff_inputs.py`` holds that file to the one the grade's sign-off judged. Ports,
pins, layers and the M8 and M9 straps are 1.1's; the LEF abstract may differ from 1.1's only in
its obstructions.

From release 1.2 the grade's hand-off also holds shift-mode Liberty views,
``kootenay_srs_shift_SS.lib``, ``_TT`` and ``_FF`` (``GRADE_SHIFT_VIEWS``, default SS TT FF).
With ``scan_en`` and ``test_mode`` at 1, as the shift SDC holds them, the clock gates' test enable
is 1 and the platform's clock gate passes no clock edge in OpenSTA, so ``flow/handoff_model.tcl``
writes a shift view with both ports free and the scan flops' SE pins held at 1 instead: the
chains shift and the clock gates pass the clock. The view then also holds the data ports' paths at
the shift clocks (100 MHz), a superset of what shift mode times; at the top, read it with the
top's shift-mode constraints. The read-back holds each shift view to the ports and to an arc on
every scan port.

The grade's views were written from the final database of its release build and the extraction of
its whole sign-off run (b3e51f7; ``make grade-handoff``), and read back by ``make
grade-handoff-check``: 12 of the 15 readers passed (netlist, physical netlist, LEF, GDS, the three
functional and three shift-mode Liberty views, both SDCs). The three SPEF readers fail, each on
one driver without parasitics: ``u_regs/_07962_/Y``, an inverter of the register block whose
output drives nothing (the bit ``seq_length[10]``, which the ingest unit does not read; the
patched synthesis keeps the inverter). Sign-off's extraction writes no net without a load, and
the grade's final stage takes that single-pin net off the database, but the reader still counts
the open output as a driver. The SPEF views hold every net with a load (99,898); the cure, not yet
made, is to remove the inverter itself (and route its input net again) or to sweep unloaded cells
before placement. The read-back script stops at the failed readers, before its comparison of
the SS Liberty view with the block's own timing; that comparison, run by hand on the same views
(``checks/handoff/compare_model.tcl`` and ``compare_table.py``), put every compared arc within
1.5 ps of the block's nominal timing (``rpt_ready`` setup rise -13.1 ps in both,
``ring_out_valid`` clock to rise 1,025.3 ps against 1,026.8), and the sign-off's OCV adds 17.7
to 52.9 ps to them, as in 1.0: the grade's views are nominal too.

Release 1.3: both grades
------------------------

Release 1.3 hands off both grades of the mended RTL by the same targets: ``make
grade-1106-handoff`` and ``make grade-1229-handoff`` write each grade's fifteen views into
``build/g1106/handoff/`` and ``build/g1229/handoff/`` from its signed-off final database and the
extraction of its whole sign-off run, and ``make grade-1106-handoff-check`` and ``make
grade-1229-handoff-check`` read them back. On the signed-off builds both read-backs passed all 15
readers, the SPEF readers included (runs/release_1_3.rst, Hand-off views of the 1106 grade and of
the 1229 grade). The 1106 grade's views carry 904 ps from ``constraints/func.sdc``, the 1229
grade's 813 ps from ``constraints/func_1229.sdc``; both are nominal, as in earlier releases.
