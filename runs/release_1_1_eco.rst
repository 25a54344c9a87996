Release 1.1 ECO run
===================

The dead-zone change (specification, Release 1.1) was made as a functional ECO on the 1.0
release build of cababb2, in the same build folder: ``make eco-gds`` and then the whole sign-off
of ``signoff/kootenay_srs_eco.toml`` and our own checks on the ECO's database. The 1.0 stages
were not rebuilt, since their inputs had not changed by content. The figures below are those of
the third ECO run, with the ECO scripts of 69102e6. The two runs before it differed only in how
the clock nets' non-default rules were handled during the route (see Earlier runs).

Base and change
---------------

``make eco-base`` wrote the DEF of ``build/flow/eco.odb`` and compared it with the committed
digest::

    BASE MATCHES eco/base.digest
    placement c9ab7d8f... 99664 lines
    wiring 94d88471... 2137140 lines

``eco/dead_zone.tcl`` then found its objects and made the change::

    scan: u_regs/control[6] and [7] after u_regs/control\[4\]$_SDFFE_PN0P_, before u_regs/control\[1\]$_SDFFE_PN0P_
    read-back: control[6] into u_regs/_12015_/A2 of response_data[6]
    read-back: control[7] into u_regs/_11909_/A1 of response_data[7]
    scan: u_estimator/report_residual[14] and [15] after u_estimator/report_residual\[13\]$_DFFE_PP_, before u_estimator/report_residual\[11\]$_DFFE_PP_
    control[6]: 2 far loads behind a buffer at (182.7, 126.5)
    control[7]: 2 far loads behind a buffer at (180.0, 126.5)
    u_estimator/eco_dead_zone_update_y: 37 loads behind 5 buffers
    eco: cells added 73, 1.0 nets rewired 69, nets without wires 142

The legalizer moved the 73 new cells by 1.4 um at most with every 1.0 cell locked. The new
``CONTROL`` flops stand beside bit 4 at about (104, 124) um in the register block, and the
compare and hold selects beside the slope-angle and report flops at about (178 to 190, 125 to
135) um in the estimator, so each ``d`` net runs about 78 um from the register block to a buffer
at the estimator's end. Before routing, the change's netlist passed sign-off's equivalence check
against the patched synthesis (6 of 6 items), on the first try.

Route
-----

The M1 and M2 spacing of the clock nets' non-default rules was set to the layers' own for the
route (``eco/route.tcl``), global route ended incrementally, and the detailed router routed the
142 nets without wires on 12 threads:

=========  ==========  =========
iteration  violations  time, min
=========  ==========  =========
0          390         14.0
1          39          13.6
2          28          0.3
3          6           0.2
4          0           0.0
=========  ==========  =========

The route took 28.2 minutes (peak 38.0 GB), and the whole script, from reading the base to
writing ``build/eco/flow/route.odb``, 1,883 s. The violations left by the first iterations were
shorts and spacing around the new cells (after iteration 1 of an earlier run: 20 shorts, 5 metal
spacing, 6 end-of-line keep-out, 7 rechecks and one end-of-line spacing), for example between
``u_regs/control_n[6]`` and a neighbour. No DRT-1231 stop occurred, and ``check_antennas`` found
0 net and 0 pin violations. The rules' spacing went back after the route. Comparing the DEFs of
the base and of the routed ECO database net by net, 381 nets differ: the 73 new nets, the 69 nets
of 1.0 whose pins changed, 89 neighbours that the router laid again, and 150 clock nets whose
shapes are unchanged but whose pin segments the router now writes with the net's rule instead of
the default rule (``TAPER`` in the DEF).

The fallback (every signal wire removed, guides kept, a full route) was not needed.

Timing ECO, fill and GDS
------------------------

The 1.0 timing ECO stage ran unchanged on the ECO's database in ``build/eco/work``::

    before the ECO, on extracted parasitics
      slow setup WNS    15.9 ps TNS      0.0 ps, hold WNS    24.5 ps TNS      0.0 ps
      fast setup WNS   146.9 ps TNS      0.0 ps, hold WNS     8.0 ps TNS      0.0 ps
    threshold-voltage swaps: clock slew 0, slew 0, setup 0, hold 0
    the swaps leave no miss: no cell is added and no net routed again
    scan shift mode, after the ECO
      shift slow setup WNS  4034.0 ps TNS      0.0 ps, hold WNS    25.9 ps TNS      0.0 ps
      shift fast setup WNS  4665.4 ps TNS      0.0 ps, hold WNS     7.9 ps TNS      0.0 ps

It took 367 s. In the two earlier runs it swapped two cells for hold. Fill and the GDS followed as in 1.0.

Earlier runs
------------

The first run took the non-default rules off the clock nets for the route, as the route proof
did. Its route took 13.1 minutes (380 / 39 / 28 / 6 / 0 violations), and its whole sign-off
passed 28 checks and failed two:

- ``goals``: ``nets_rerouted: 454 (at most 400)``. The count took in the 296 clock nets whose
  rule had been taken off, although their shapes had not moved: the router writes every segment
  of a net without a rule as a default-rule segment, and sign-off compares segments with their
  rule.
- ``record``: ``runs/signoff.csv has no row for kootenay_srs_eco``.

Our own checks passed on that database. The second run (ab8581f) put the rules back after the
route, which left the segments as the router had written them, and its sign-off with
``--record`` (which wrote the row) again counted 454 rerouted nets, with every other check
passing. The third run keeps the rules on the nets and relaxes only their M1 and M2 spacing for
the route. Its router works the clock nets' regions again (14 minutes an iteration against 6)
and writes 150 of them back with their pin segments on the rule, as described above.

Sign-off
--------

``signoff run signoff/kootenay_srs_eco.toml --release -j 10`` on the final database and GDS::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       3 of 3 items passed
    PASS  goals        7 of 7 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS kootenay_srs_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The report says release true. Its figures: cells added 73, removed 0, resized 0, moved 0, nets
rerouted 372 (goals 100, 0 and 400). The record check compared the figures with the row that a
``--record`` run on the second run's database wrote into ``runs/signoff.csv``.

==========================  ===================  ===================  ===================
figure                      SS                   TT                   FF
==========================  ===================  ===================  ===================
setup WNS, func             +15.9 ps             +114.8 ps            +146.9 ps
hold WNS, func and shift    +24.5 ps             +12.9 ps             +8.0 ps
setup WNS, shift            +4,076 ps            +4,475 ps            +4,692 ps
``core_clk`` mean arrival   271.6 ps             213.8 ps             182.9 ps
port-register spread        22.5 ps              20.7 ps              19.5 ps
==========================  ===================  ===================  ===================

Clock slew 52.8 ps at TT (limit 60); no signal pin over 320 ps (worst 303.2 ps at SS); IR drop
2.47% on VDD and 2.57% on VSS; power 95.8 mW; wire 607,841 um; routing 0 opens, 0 shorts, 0 rule
violations; drc passes on the windows it draws; ``equiv`` proved all 10,691 registers against
the patched synthesis and ``rtl`` against the patched RTL. The function checks ran the patched
copy's testbench: bench 16 of 16 items, coverage 98.3% of lines and 96.7% of branches, mutants
29 of 30 (all modules) and 19 of 20 (control logic), gate simulation 24 of 24 runs.

Our own checks on the ECO's database:

=====================  ======  ====================================================
check                  result  figures
=====================  ======  ====================================================
layout                 PASS    14 items; insertion 324.0 ps and skew 72.6 ps at SS,
                               222.0 ps and 54.7 ps at FF; 94,899 placed cells
                               (99,725 with taps); 47.4%; SLVT 2.0%
scan shift             PASS    16 chains, 10,691 flops
four-state, RTL        PASS    patched RTL
four-state, netlist    PASS    final netlist
bank latency           PASS    8 cycles; 1,164 reads per transform and bank
=====================  ======  ====================================================

The scan-shift check traced 10,691 flops on 16 chains. Chain 5 grew from 704 to 706 flops with
``CONTROL`` bits 6 and 7, and chain 12 from 705 to 707 with residual bits 14 and 15. Both keep
their inversion.

Not run
-------

- ``make signoff`` on a clean clone of release 1.1 was not part of this run. It ran afterwards
  on a clean clone of 3c56a00 (runs/release_1_1_run.rst), rebuilt the 1.0 base from an empty
  build folder, and gave the same figures and the same final placement and wiring digest as this
  run.
