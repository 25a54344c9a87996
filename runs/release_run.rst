Release run on a clean checkout (1.0)
=====================================

``make signoff SIGNOFF_JOBS=12`` ran on a clean clone of main at commit cababb2, with ``build/``
linked to an empty folder, so that every stage was rebuilt from committed files: synthesis,
floorplan, power grid, scan, placement, clock tree, global route, detailed route, the ECO stage,
fill, GDS, the whole ``signoff run`` and our own layout and gate-level checks. The flow is that of
8229962 (the sixth pass: the tree stage splits every flop leaf wider than 60 um), the RTL is frozen
at 0fb48f3, and ``signoff/pending`` is empty. ``ECO_CELLS`` kept its default, so the ECO stage was
free to add cells; its swaps left no miss, so it added none. ``signoff run
signoff/kootenay_srs.toml --release`` then ran on the same checkout and build, and passed. It
passed again, with the same figures, on a checkout of 959350f (tagged ``v1.0``) with the same
build: that commit adds only documents, run records and the worst-path script with its two test cases
to cababb2, and
every stage's stamp still matched the content of its inputs.

Stages
------

Times from the files' modification times in the build folder (start 17:53:28 UTC):

======================================  ==========  =================================
stage                                   ended       time
======================================  ==========  =================================
synthesis                               17:58:07    4 min 39 s
floorplan, power grid, scan             17:58:57    under 1 min
placement                               18:05:35    6 min 38 s
clock tree                              18:12:03    6 min 28 s
global route with repair                18:18:24    6 min 21 s
detailed route and antenna check        19:36:18    1 h 17 min 54 s
ECO stage                               19:43:04    6 min 46 s
fill, final database, GDS               19:43:43    under 1 min
whole ``signoff run`` (``-j 12``)       20:02:34    18 min 57 s
own layout and gate-level checks        20:12:15    9 min 41 s
``signoff run --release`` (``-j 12``)   20:44:02    about 19 min 30 s
the same on 959350f                     21:21:30    about 19 min
======================================  ==========  =================================

``make signoff`` took 2 h 19 min from an empty build folder to its last check.

The tree stage's own lines (``build/flow/cts.log``)::

    clock sinks 10592, arrival at SS 273.3 to 358.0 ps
    delay buffers taken out: 9 (1 drivers to BUFx24), arrival at SS 274.6 to 324.3 ps, latest u_engine/gen_butterfly[2].u_butterfly/sine[7]$_DFF_P_/CLK
    clock leaves over 60 um wide: 97
    clock drivers sized up: 58, cloned for slew: 105
    arrival at SS 262.8 to 323.7 ps, latest u_regs/gen_entry[35].entry[18]$_DFF_P_/CLK

Global route (``build/flow/grt.log``), both corners loaded, estimated parasitics:

=================================  ===========  ===========
figure                             before       after
                                   repair       repair
=================================  ===========  ===========
setup WNS at SS, ps                -33.2        +5.4
hold WNS at FF, ps                 -114.1       +8.0
=================================  ===========  ===========

Repair inserted 34 buffers on 20 nets for slew and 300 hold buffers; no overflow on any layer
(20.79% of the routing resource used). 94,826 cells after repair.

Detailed route ran on 14 threads alone on the machine (``build/flow/route.log`` and the make
output):

=========  ===========  ==========  ===========
iteration  violations   time, min   memory, GB
=========  ===========  ==========  ===========
0          26,834       15.3        32.8
1          3,877        23.3        36.4
2          2,794        16.9        35.2
3          96           10.1        34.6
4          3            8.3         34.4
5          0            1.3         34.4
=========  ===========  ==========  ===========

Peak memory 39.8 GB; ``check_antennas`` found 0 net and 0 pin violations.

The ECO stage's own lines (``build/flow/eco.log``)::

    before the ECO, on extracted parasitics
      slow setup WNS    15.9 ps TNS      0.0 ps, hold WNS    17.5 ps TNS      0.0 ps
      fast setup WNS   147.0 ps TNS      0.0 ps, hold WNS    -0.3 ps TNS     -0.3 ps
      slew violations 0, capacitance 0
      register clock pins over 60 ps of slew: 0
    threshold-voltage swaps: clock slew 0, slew 0, setup 0, hold 100
    after the swaps, on the same parasitics
      slow setup WNS    15.9 ps TNS      0.0 ps, hold WNS    24.5 ps TNS      0.0 ps
      fast setup WNS   147.0 ps TNS      0.0 ps, hold WNS     8.0 ps TNS      0.0 ps
    the swaps leave no miss: no cell is added and no net routed again

Every figure above, the violation count of every route iteration, and the layout and clock
pictures (byte for byte) equal those of the earlier release run of adaf1e8 on another machine of
the same kind (below): at a pinned thread count the flow repeats exactly.

The layout picture kept in ``runs/`` (``release_final_layout.png``) was drawn again from this run's
final database after a legend was added to ``flow/images_final.tcl``. The legend names each unit
beside its colour, in a strip east of the die: engine green, window yellow, registers cyan, ingest
magenta, estimator red, banks dark green, UE port dark magenta and ring node blue. Over the die the
picture matches the run's own pixel for pixel, and the clock picture is the run's, byte for byte.

Sign-off
--------

The whole run in ``make signoff`` and the release run gave the same verdict and figures::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   13 of 13 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 85 of the die's 425 windows; --seed draws others
    PASS  lvs          7 of 7 items passed
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  mutants      2 of 2 items passed
            note: survivor 11 (all): rtl/srs_cordic.sv:42: u_estimator.u_cordic.rst_n inverted in 'valid[s] <= 1'b0', in the logic of u_estimator.u_cordic.valid
            note: survivor 92 (control): rtl/srs_bank_array.sv:75: u_banks.gen_bank[7].read_enable stuck at 1
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_slot_cycles=3.6408e+05 bench_transform_cycles=1361 synth_cells=91857 die_area_um2=40423 core_area_um2=38668 cell_area_um2=13139 wire_length_um=6.0684e+05 power_mw=95.775 period_ns=0.904 setup_slack_ns=0.015857 hold_slack_ns=0.008008 timed_endpoints=45876 exceptions=14 excepted_endpoints=5104 max_delays_ns=10.904
    SIGNOFF PASS kootenay_srs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

(an excerpt: every class passed; the lines above are those that carry a figure or a note on
what was left out). ``signoff run signoff/kootenay_srs.toml --release -j 12 --out
build/signoff/release`` wrote ``"verdict": "PASS"`` and ``"release": true`` with nothing left
unrun. Not applicable: ``frozen`` (the configuration freezes nothing), ``antenna`` (the kit has no
antenna rules), ``rebuilt`` (no committed view is listed), ``levels`` (no macro is a hardened
block), ``faults`` (no project fault is listed).

=========================================  ==========================================
figure (sign-off extraction)               release run
=========================================  ==========================================
setup WNS, SS / TT / FF (func)             +15.9 / +115.0 / +147.5 ps, TNS 0
setup WNS, SS / TT / FF (shift)            +4,034 / +4,443 / +4,665 ps
hold, SS / TT / FF (both modes)            +24.5 / +12.9 / +8.0 ps
``core_clk`` mean arrival, SS / TT / FF    271.5 / 213.8 / 182.8 ps over 10,574 flops
``core_clk`` latest flop, SS / TT / FF     303.0 / 239.3 / 207.7 ps
flop clock skew, SS / TT / FF              67.8 / 54.8 / 50.6 ps
port registers from the mean, SS/TT/FF     22.5 / 20.7 / 19.6 ps (limit 45.2)
``ring_clk`` mean arrival, SS / TT / FF    78.4 / 58.0 / 47.4 ps
clock slew                                 52.8 ps worst (TT), against 60
signal slew                                0 pins over 320 ps; worst 303.2 ps at SS
IR drop                                    2.47% VDD (17.3 mV, bank 2), 2.57% VSS (18.0 mV, bank 5)
power (workload, TT)                       95.8 mW, 1.4 mW of it leakage
wire                                       606,843 um, 1,006,893 vias, none on M1, M8, M9
routing                                    0 opens of 95,667 nets, 0 shorts, 0 violations
=========================================  ==========================================

Skew and latest arrival are taken over the flop clock pins in each corner's ``sta.tsv``; the
sign-off clock check reports the mean and the port-register spread.

Five worst setup paths at SS (func), from ``timing/func/SS/setup.rpt`` (five paths of each of
its three groups) by ``python3 flow/worst_paths.py``. The first four are the ring node's held
address and write data into the register block, which cross from ``ring_clk`` and are timed by
the crossing's one-period ``set_max_delay`` through the hold repair's delay cells; the worst
path within ``core_clk`` is the fifth:

==========  ==========================================================================================
slack       path
==========  ==========================================================================================
+15.9 ps    ``u_ring_node/address[12]$_DFFE_PP_`` to ``u_regs/address_q[12]$_DFF_P_``
+21.6 ps    ``u_ring_node/write_data[19]$_DFFE_PP_`` to ``u_regs/write_data_q[19]$_DFF_P_``
+24.8 ps    ``u_ring_node/address[9]$_DFFE_PP_`` to ``u_regs/address_q[9]$_DFF_P_``
+28.5 ps    ``u_ring_node/address[10]$_DFFE_PP_`` to ``u_regs/address_q[10]$_DFF_P_``
+28.9 ps    ``u_window/window_user_index[3]$_SDFFE_PN0P_`` to ``u_window/entry[14]$_SDFFE_PN0P_``
==========  ==========================================================================================

Five worst hold paths at FF (func), from ``timing/func/FF/hold.rpt`` (five of each of its two
groups). All five end on a scan input (``SI``) of the next flop on a chain, held to the ECO's
margin of 8 ps:

==========  ==========================================================================================
slack       path
==========  ==========================================================================================
+8.0 ps     ``u_regs/gen_entry[32].entry[1]$_DFF_P_`` to ``u_regs/gen_entry[14].entry[1]$_DFF_P_``
+8.0 ps     ``u_banks/gen_bank[3].read_data[24]$_SDFF_PP0_`` to ``u_banks/gen_bank[2].read_data[31]$_SDFF_PP0_``
+8.0 ps     ``u_regs/gen_entry[12].entry[22]$_DFF_P_`` to ``u_regs/committed[526]$_DFF_P_``
+8.0 ps     ``u_regs/gen_entry[46].entry[25]$_DFF_P_`` to ``u_regs/gen_entry[47].entry[25]$_DFF_P_``
+8.1 ps     ``u_estimator/timing_sum[6]$_DFFE_PP_`` to ``u_window/word[106]$_DFF_P_``
==========  ==========================================================================================

``flow/worst_paths.py`` fails on a report cut inside a path
(``tests/cases/worst_paths/truncated.rpt``: "the last path has no slack line") and when a report
holds fewer paths than asked.

Own checks
----------

``checks/signoff.sh`` ended ``6 passed, 0 failed``:

=====================  ======  ================================================================
step                   time    result
=====================  ======  ================================================================
signoff                1137 s  SIGNOFF PASS, as above
layout                 188 s   PASS, 14 items: ``core_clk`` insertion 324.0 ps and skew 72.6 ps
                               at SS, 222.0 ps and 54.7 ps at FF (10,592 sinks, macros
                               included); utilization 47.4%; 94,826 placed cells (99,652 with
                               taps); SLVT 2.0%; aspect 1.500:1; 164 pins on their sides;
                               signals M1 to M7, none on M8 and M9
scan_shift             180 s   PASS, 16 chains (15 of 704 to 706 flops, one of 113) shift their
                               pattern
fourstate_rtl          5 s     PASS, control outputs known 3,331 core cycles after reset
fourstate_netlist      27 s    PASS, the same on the final netlist
bank_latency           175 s   PASS, read to write 8 cycles (limit 9), 1,164 reads per
                               transform in every bank as scheduled, on netlist and RTL
=====================  ======  ================================================================

Hand-off views
--------------

``make -j 3 handoff`` on the same build wrote all twelve views in 4 min 40 s, and ``make
handoff-check`` passed all 12 readers in 2 min (``HANDOFF CHECK PASS: 12 readers``); sizes and
the Liberty comparison are in the hand-off description.

Earlier release run of adaf1e8
------------------------------

The same flow ran once before on a clean clone of adaf1e8 (RTL, flow, constraints and limits
equal to cababb2's; cababb2 only changed documents, run records, ``signoff/pending`` and
``runs/signoff.csv``), on another machine of this kind, with ``ECO_CELLS=0``. Its stages gave the
figures above, detailed route in 1 h 7 min (13.2, 18.7, 14.8, 9.7, 9.1 and 1.5 min per
iteration, peak 40.2 GB). Its whole sign-off ended ``SIGNOFF FAIL kootenay_srs (not signed off):
26 passed; failed: clocks, record``, both bookkeeping: the pending row on clock slew had nothing
left to cover (52.8 ps against 60), and the excepted endpoints were 5,104 against 5,106 recorded.
cababb2 removed the row and recorded the figures with ``signoff run --only exceptions --record``;
the run above is the first whole run with both.

Not run
-------

- DRC on the 340 windows that the sign-off did not draw.
- The ECO stage's cell rounds, which this database did not need (none has yet finished a detailed
  route; ``eco_stage.rst``).
