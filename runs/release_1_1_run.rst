Release run on a clean checkout (1.1)
=====================================

``make signoff SIGNOFF_JOBS=12`` ran on a clean clone of main at commit 3c56a00, with ``build/``
linked to an empty folder. It rebuilt the 1.0 base from committed files (synthesis through the
timing ECO stage, fill and GDS), signed off 1.0 with ``signoff/kootenay_srs.toml`` and our own
checks, compared the base with the committed digest, made the dead-zone change and its route,
ran the 1.0 timing ECO stage, fill and GDS on the ECO's database, built and synthesized the
patched copy, and signed off 1.1 with ``signoff/kootenay_srs_eco.toml`` and our own checks on the
ECO's database. The flow, the 1.0 RTL and the ECO scripts are those of 69102e6; 3c56a00 adds only
documents and run records to it. ``signoff/pending`` is empty. Thread counts were the Makefile's:
8 for the flow stages, 14 for the 1.0 detailed route, 12 for the ECO's script and timing stage.

``make signoff`` ended with exit status 0 after 3 h 19 min 16 s (peak resident memory 40.8 GB,
in a detailed route). ``signoff run signoff/kootenay_srs_eco.toml --release -j 10`` then ran on the
same checkout and build, with an output folder of its own, and ``make eco-handoff`` and ``make
eco-handoff-check`` rebuilt and read back the hand-off views.

Stages
------

Times from the files' modification times in the build folder and the make output (start
05:12:12 UTC):

============================================  ==========  =================================
stage                                         ended       time
============================================  ==========  =================================
synthesis                                     05:16:18    4 min 6 s
floorplan, power grid, scan                   05:17:09    under 1 min
placement                                     05:24:05    6 min 56 s
clock tree                                    05:29:34    5 min 29 s
global route with repair                      05:35:23    5 min 49 s
detailed route and antenna check              06:46:17    1 h 10 min 54 s
1.0 timing ECO stage                          06:52:49    6 min 32 s
fill, final database, GDS                     06:53:25    under 1 min
whole ``signoff run`` of 1.0 (``-j 12``)      07:13:14    19 min 57 s
own checks on the 1.0 database                07:22:59    9 min 45 s
base digest (``make eco-base``)               07:23:05    5 s
dead-zone change and its route                07:53:49    30 min 44 s
timing ECO stage on the ECO's database        07:58:27    4 min 38 s
fill, final database, GDS                     07:58:59    under 1 min
patched copy and its synthesis                08:02:39    3 min 40 s
whole ``signoff run`` of 1.1 (``-j 12``)      08:23:07    20 min 37 s
own checks on the ECO's database              08:31:28    8 min 21 s
============================================  ==========  =================================

The 1.0 base
------------

Every stage repeated the release run of 1.0 (runs/release_run.rst): the detailed route on 14
threads went through the same violation counts, 26,834 / 3,877 / 2,794 / 96 / 3 / 0, in
13.3 / 20.1 / 14.7 / 10.4 / 8.6 / 1.3 minutes (peak 39.7 GB); ``check_antennas`` found 0 net and 0
pin violations; the timing ECO stage found slow setup +15.9 ps and fast hold -0.3 ps before its
swaps and swapped 100 cells for hold, as in 1.0. The 1.0 sign-off ended::

    PASS signoff (1197 s)
    SIGNOFF PASS kootenay_srs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +15.9 ps at SS and hold +8.0 ps at FF, and our own checks passed 6 of 6 (layout,
scan shift, four-state on the RTL and the netlist, bank latency), with insertion 324.0 ps and
skew 72.6 ps at SS, 222.0 ps and 54.7 ps at FF.

``make eco-base`` then wrote the DEF of ``build/flow/eco.odb`` and compared it with the committed
digest::

    BASE MATCHES eco/base.digest
    placement c9ab7d8ff7c444b5d1c295a688fa0f831a86fff0df153033b60c0bf52225c47f 99664 lines
    wiring 94d884715c0ea3f7a4221547460b4d395decda31aae1649f86bfd76084dce5e1 2137140 lines

The ECO
-------

``eco/dead_zone.tcl`` found the same objects as in the ECO run (runs/release_1_1_eco.rst) and
wrote the same change::

    eco: cells added 73, 1.0 nets rewired 69, nets without wires 142

Its detailed route, on 12 threads:

=========  ==========  =========
iteration  violations  time, min
=========  ==========  =========
0          390         13.6
1          39          13.3
2          28          0.3
3          6           0.2
4          0           0.0
=========  ==========  =========

The route took 27.4 minutes (peak 39.9 GB) and the whole script 1,841 s; no DRT-1231 stop
occurred, no fallback was needed, and ``check_antennas`` found 0 net and 0 pin violations. The
timing ECO stage found no miss on extracted parasitics (slow setup +15.9 ps, hold +24.5 ps; fast
setup +146.9 ps, hold +8.0 ps; shift mode slow setup +4,034 ps, fast hold +7.9 ps), swapped no
cell and added none.

The final DEF of the ECO's database has the same placement and wiring digest as that of the ECO
run on the 1.0 release build (``python3 eco/base_digest.py build/eco/flow/final.def``, run by
hand on both builds)::

    placement da65b8f4f63aed266f07e42a6a76b0d6b32833019d3a8f234b63578434ec6b39 249236 lines
    wiring 298546dd1450bf3e2dd5b48aa80c4fb73a4b89187119c9459ea4e4ad3effa20a 2140032 lines

Sign-off of 1.1
---------------

The whole ``signoff run signoff/kootenay_srs_eco.toml -j 12``::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       3 of 3 items passed
    PASS  goals        7 of 7 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS kootenay_srs_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Of its 99 figures in ``report.json``, 98 equal those of the ECO run's sign-off; the one that
differs is the RTL simulation's run time (17.3 s against 18.6 s).

==============================  ===================  ===================  ===================
figure                          SS                   TT                   FF
==============================  ===================  ===================  ===================
setup WNS, func                 +15.9 ps             +114.8 ps            +146.9 ps
hold WNS, func and shift        +24.5 ps             +12.9 ps             +8.0 ps
setup WNS, shift, registers     +4,076 ps            +4,475 ps            +4,692 ps
setup WNS, shift, outputs       +4,034 ps            +4,443 ps            +4,665 ps
``core_clk`` mean arrival       271.6 ps             213.8 ps             182.9 ps
==============================  ===================  ===================  ===================

Port-register spread 22.5 ps; clock slew 52.8 ps worst (limit 60); IR drop 2.57% (18.0 mV) as
the worse rail; power 95.8 mW; wire 607,841 um; cells added 73, moved 0, removed 0, resized 0;
nets rerouted 372; 94,899 placed cells; coverage 98.3% of lines and 96.7% of branches; mutants
29 of 30 and 19 of 20, with the same two survivors as before.

Our own checks on the ECO's database, from ``checks/signoff.sh eco``:

=====================  ======  ====================================================
check                  result  figures
=====================  ======  ====================================================
layout                 PASS    14 items; insertion 324.0 ps and skew 72.6 ps at SS,
                               222.0 ps and 54.7 ps at FF; 94,899 placed cells
                               (99,725 with taps); 47.4%; SLVT 2.0%
scan shift             PASS    16 chains; chain 5 of 706 flops, chain 12 of 707
four-state, RTL        PASS    patched RTL
four-state, netlist    PASS    final netlist
bank latency           PASS    8 cycles; 1,164 reads per transform and bank
=====================  ======  ====================================================

Release bars and hand-off
-------------------------

``signoff run signoff/kootenay_srs_eco.toml --release -j 10 --out
build/signoff/kootenay_srs_eco_release`` ran on the same checkout and build from 08:24 to 08:48,
beside our own checks and the hand-off build::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS kootenay_srs_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its report says release true, with nothing left unrun; its figures are those of the sign-off
above.

``make eco-handoff`` built the twelve views from the ECO's final database, its GDS and the
extraction of the sign-off run in ``build/signoff/kootenay_srs_eco`` (08:34 to 08:42, on a shared
machine), and ``make eco-handoff-check`` read them back::

    HANDOFF CHECK PASS: 12 readers on .../build/eco/handoff

The Liberty views, LEF, SDC files and both netlists are byte for byte those that the ECO run
built (compared by checksum); the GDS and SPEF files have the same sizes, 152.4 MB and 157.0 MB.

More DRC draws
--------------

The sign-off's drc check runs the deck on 85 of the die's 425 windows. On the same build,
``signoff run signoff/kootenay_srs_eco.toml --only drc --seed N -j 14 --out
build/signoff/drc_seedN`` ran for N = 1 to 12, one after another (257 to 313 s each):

====  ======  ===============================================
seed  result  markers in rules that stock blocks also break,
              not judged
====  ======  ===============================================
1     PASS    50,873 in 18 rules
2     PASS    49,728 in 17 rules
3     PASS    51,911 in 17 rules
4     PASS    46,849 in 17 rules
5     PASS    49,832 in 18 rules
6     PASS    51,619 in 17 rules
7     PASS    50,956 in 18 rules
8     PASS    51,000 in 18 rules
9     PASS    50,385 in 17 rules
10    PASS    51,514 in 18 rules
11    PASS    48,883 in 17 rules
12    PASS    48,331 in 18 rules
====  ======  ===============================================

Each ended ``SIGNOFF PARTIAL``, as ``--only`` runs do, with the drc check's three items passed
(GDS wires, GDS cells, deck) and no judged marker. To count the windows, each draw's window GDS
files were read with klayout's Python module by hand, and each window was placed by the centre of
its shapes smaller than 2 um: the thirteen draws (the sign-off's and these twelve) held 340
distinct windows of the 425, 304 after the first seven and 36 more from the last six; draws of 85
windows uniform over all 425 would have held about 400. The other 85 were not checked.

Not run
-------

- The 1.0 release bars (``--release`` on ``signoff/kootenay_srs.toml``) were not run again on
  this build; they passed on the release run of 1.0, whose figures this run repeated.
- The hand-off views of 1.0 were not rebuilt.
- DRC on 85 of the 425 windows, which none of the thirteen draws held.
