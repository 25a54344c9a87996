Timing ECO on the routed design
===============================

The ECO stage (``flow/eco.tcl``, ``make eco``) runs between detailed route and fill. It extracts
the routed database with OpenRCX and the platform's rules, times it at SS and FF in one session
(each corner reads the same SPEF, since the kit has one set of rules), and repairs on those
parasitics. Only new and resized cells move: every unchanged cell is locked around the detailed
placement. Every net whose pins changed or moved loses its wires, and global and detailed route
then run incrementally. The figures before and after go to ``build/flow/eco.log``, and fill and
GDS start from ``eco.odb``. The stamp of the stage covers the route database, the two ECO scripts,
the corner and setup scripts and both SDC files, so a change to the ECO restarts at the route
database.

Cause
-----

The flow's last timing repair runs at global route, on estimated wires. The second pass's sign-off
(a5e489a) then found on the extracted final database a setup miss of -5.2 ps at SS
(``u_regs/address_q[5]`` to ``u_regs/response_data[4]``), a hold miss of -14.9 ps at FF in both
modes from ``scan_in[15]`` into the ring node's chain, 388 pins over the 320 ps slew limit at SS,
and 82.9 ps of clock slew at TT on a leaf of the user table. Our own extraction of the same route
database, with the functional SDC and the test controls released as in the flow, reads the same::

    before the ECO, on extracted parasitics
      slow setup WNS    -5.2 ps TNS     -5.2 ps, hold WNS    14.9 ps TNS      0.0 ps
      fast setup WNS   145.5 ps TNS      0.0 ps, hold WNS   -14.9 ps TNS    -23.5 ps
      slew violations 389, capacitance 0
      register clock pins over 60 ps of slew: 58

Sign-off put 314 of its 388 slew violations on the 351-pin tie net ``transform_cycles[13]``. Most
of the rest are on crossbar and write-select nets whose drivers are too weak, and 15 are on one
net of the register block, which its wire limits: ``u_regs/net9853`` is driven by a BUFx10 at
23 ps, and its loads up to 45 um away see 387 ps through 31 fF of wire. ``repair_design`` judges a
net by its driver and its own wire estimate, so it leaves such a net alone. The 58 clock pins sit
on nine leaves of the user table's gated clocks, each a BUFx12 driving 13 to 16 flops.

Fix
---

The first round makes these changes, in this order:

=====================================  ======================================================
step                                   result on the second pass's route database
=====================================  ======================================================
``repair_tie_fanout``, as placement    560 TIELO cells in place of 17
now does
``repair_design``, 10% margins         17 slew violations, 20 buffers on 15 nets, 6 cells
                                       resized
buffer at the far loads of a           one net (``u_regs/net9853``, 18 loads)
wire-limited net
``repair_timing -setup``, 10 ps        2 cells resized (one larger, one to a faster flavor)
margin
``repair_timing -hold``, 8 ps margin,  149 endpoints, 134 hold buffers
HB delay cells free
clock leaves over 60 ps at SS split    9 leaves, each with a second buffer of its own cell on
                                       the same parent net for the farther half of its sinks
=====================================  ======================================================

The leaves are split after timing repair, so that repair sees the tree as routed. A split leaf
keeps its sinks' depth, and the rest of the tree is untouched. In all, 724 cells were added, 18
removed and 8 resized, no existing cell moved, and 184 routed nets lost their wires besides the
new nets. The stage then routes the changes, extracts again, and runs a second round of repair
and routing if any setup or hold slack, or any slew, still fails. Scan shift mode is timed in a
session of its own before and after (``flow/eco_shift.tcl``), since the flow's repair works on
the functional constraints.

Figures
-------

The stage of d785fcb ran on the second pass's route database (the one its final database was
made from), by hand and cut after the first round's placement, since its detailed route could
not finish (see below). The figures after are from that round's database with its changes placed
but the changed and new nets still without wires, so the changed clock leaves carry no wire at
all there::

    round 1: cells added 724, removed 18, resized 8, moved 0
    round 1: routed nets that lose their wires: 184
    after the first round, on extracted parasitics
      slow setup WNS    19.9 ps TNS      0.0 ps, hold WNS    -4.1 ps TNS    -10.0 ps
      fast setup WNS   145.7 ps TNS      0.0 ps, hold WNS   -12.7 ps TNS   -272.2 ps
      slew violations 0, capacitance 0
      register clock pins over 60 ps of slew: 0

==========================  ======================  ==========================  ====================
figure                      before, extracted       after the first round,      sign-off of a5e489a
                                                    changed nets unrouted
==========================  ======================  ==========================  ====================
setup WNS / TNS, SS         -5.2 / -5.2 ps          +19.9 / 0 ps                -5.2 ps
setup WNS, FF               +145.5 ps               +145.7 ps
hold WNS / TNS, SS          +14.9 / 0 ps            -4.1 / -10.0 ps
hold WNS / TNS, FF          -14.9 / -23.5 ps        -12.7 / -272.2 ps           -14.9 ps
hold WNS / TNS, FF, shift   -14.9 / -23.5 ps        not run
hold WNS, SS, shift         +28.6 ps                not run
slew violations, SS         389                     0                           388
clock pins over 60 ps, SS   58                      0                           37 at TT
==========================  ======================  ==========================  ====================

The chain from ``scan_in[15]`` and the ring node's inputs now hold by 7.9 ps and more at FF. The
hold misses left after the first round are all scan paths out of flops on the nine split leaves
(worst ``u_regs/gen_entry[20].entry[17]`` to ``u_regs/committed[1109]``, -12.7 ps). With no wire
on those leaves their clock arrives early, so these figures overstate the misses. Routed leaves
will arrive later, though still earlier than before the split, and the stage's second round
repairs what is left on the new extraction. On placement estimates of both databases (clock
wires on M5), the split brings those sinks' clock 0.8 to 1.0 ps earlier and their slew from 16
to 14 ps. The extracted slews of the same leaves are five times the estimate, so the routed shift
will be larger than that, but it should stay within a few picoseconds.

The first round took 11 minutes on 6 threads up to the extraction after it, with a peak of 4.8 GB.
Reading the database and libraries takes about a minute, and each extraction with its SPEF
written and read at both corners about two and a half. Fill on that database (``final.tcl``)
placed 150,333 filler and decap cells in 14 seconds.

Detailed route
--------------

An earlier run of the same round (with the leaves split before timing repair, 769 cells added)
reached detailed route. The router read the existing wires and routed only what was missing, but
it still works through the whole block: reading the design and pin access took about 10 minutes,
and 10.5 minutes into its first iteration it reported 10% done with 0 violations, at 19.5 GB on 6
threads. We stopped it there, because the full route of another database had started beside it
and the two would not fit in memory together. At that pace a round's detailed route takes well
over an hour and a half on 6 threads of a loaded machine, and a second round doubles that. The
stage runs alone on ``ROUTE_CORES`` threads in the make flow.

Not run
-------

- Detailed route of either round to the end, and so the check for DRT-1231 and its retry, the
  second round, the extraction after routing and the scan shift figures after the ECO.
- ``make eco`` itself (the recipe was only read back with ``make -n``), and the GDS of an ECO
  database.
- ``signoff run --only slack,electrical,clocks`` on a final database made from the ECO.
- The TT clock slew. The stage holds the slow corner to the 60 ps limit, which is stricter, but
  no TT figure has been taken after the split.

On the fourth pass
------------------

``make signoff`` ran the stage for the first time, on the fourth pass's route database
(``fourth_pass.rst``, "ECO stage"). Its extraction read +9.7 ps of setup at SS, -4.5 ps of hold
at FF on one endpoint, 9 slew misses and 18 clock pins over 60 ps, as sign-off did on the same
routing. Its first round added 670 cells (560 of them ties) and removed 227, and its detailed
route held 44.6 GB on 14 threads during its first iteration, which filled the machine's memory
beside a sign-off run; the stage was stopped there.

Two changes follow from that log, neither run yet: the round no longer repairs tie fanout,
since placement already gives each constant load its own tie and the step only replaced those
227 ties with 560 new nets to route; and the stage runs on ``ECO_CORES`` (8) threads instead of
the route's 14, to stay inside the machine's memory.

Extraction and the router
-------------------------

With the tie step gone, the stage's first round on the fourth pass's route database added 110
cells (104 hold buffers, 3 slew buffers and 3 split clock leaves), resized 2 and took the wires
of 113 nets. Its detailed route on 8 threads then reported::

    Completing 20% with 0 violations.
    elapsed time = 00:11:28, memory = 33794.79 (MB).
    Completing 30% with 1086982 violations.
    elapsed time = 00:15:13, memory = 38825.47 (MB).

and was stopped at 40 GB. The full route of the same database had 5,145 violations at that
point of its first iteration. Two probes from the same round's database, written just before
its detailed route, found the cause:

=================================================  ==================================
probe                                              first iteration, 30% done
=================================================  ==================================
the ECO round's database, guides of every routed   1,086,949 violations
net removed
the route database itself, no change, routed       295 violations
again
=================================================  ==================================

So the router does not take the fault from the guides, and it does not come from routing a
routed database again. The ECO session extracts its own routing before it repairs, and OpenRCX
reorders the wires of every net it extracts. The net ``net10293``, for example, is 919 entries
of wire code in the route database and 446 after extraction, with its ordered flag set. The
router reads the reordered wires as broken. Since 6e655cc each database is written and
extracted from disk in a session of its own (``flow/eco_extract.tcl``), so the ECO session keeps
its wires as routed. The router on that database then read::

    Completing 30% with 444 violations.
    Completing 90% with 1101 violations.
    elapsed time = 00:41:24, memory = 37548.71 (MB).

on 10 threads, and stopped with::

    [ERROR DRT-1231] Pin u_ingest/sum_i\[7\]$_DFF_P_/SE does not have access point

The stage's retry, which destroys the wires of the nets named in the error and routes again,
found no net, because the Tcl error that ``detailed_route`` raises holds only the message id.
Since fa184eb the stage captures the router's messages and takes the pins from them. It routes
on 12 threads (``ECO_CORES``).

The router works through the whole block in an ECO as in the full route (about 40 minutes for
its first iteration), however few nets it has to route, and a DRT-1231 stop costs that
iteration again.

The route of fa184eb on the same round stopped once more at the same pin after its first
iteration, destroyed the wires of its net (``detailed route stopped without pin access on 1
nets``) and routed again. The second try passed the pin::

    [INFO DRT-0199]   Number of violations = 2472.
    [INFO DRT-0267] cpu time = 07:02:07, elapsed time = 00:37:27, memory = 37936.71 (MB), peak = 40658.39 (MB)

=========  ==========  =========  ==========================================================
iteration  violations  time, min  violation types at the end
=========  ==========  =========  ==========================================================
0          2,472       37         metal spacing 1,776 (528 on M1, 1,058 on M2), shorts 333,
                                  end-of-line keep-out 228, the rest end-of-line and cut
                                  spacing
1          1,997       39         metal spacing 1,678 (528 on M1, 1,046 on M2), shorts 173,
                                  end-of-line keep-out 109, the rest end-of-line and cut
                                  spacing
=========  ==========  =========  ==========================================================

The M1 and M2 spacing violations hardly moved, so the route was stopped in its third iteration
(2 h 9 min after the stage started). The 110 new cells' 220 supply pins were unconnected during
the route, because the stage ran ``global_connect`` only after it, and their rails stood
against the grid's M1 and M2 rails as fixed shapes that no iteration can move. The round's
database has 220 unconnected supply pins, and 0 after ``global_connect``. Since cc80037 the
stage connects them right after the new cells are placed.

A probe that routed the round's database with its supply pins connected was not valid: that
database had been written by a session that had already extracted it, and the router read
1,086,982 violations again at 40%. The stage of cc80037 was then started by hand on the route
database (``openroad ... flow/eco.tcl``, since ``make eco`` would now rebuild from the power grid,
whose script has changed); where it stood at this record's commit is below.

It reached ``Completing 90% with 1101 violations`` after 28.6 minutes of its first iteration,
the same count as the route of fa184eb there, stopped again with DRT-1231 on
``u_ingest/sum_i[7]$_DFF_P_/SE``, destroyed that net's wires and started its retry, which was
stopped for this commit. The router counts violations by type only at an iteration's end, so the
effect of the connected supply pins has not been seen, and the pin without access point comes
back whether they are connected or not.

Threshold-voltage swaps
-----------------------

Each library cell comes in SLVT, LVT and RVT with one footprint and the same pin shapes, so a
swap between flavours changes no wire, and the routed database takes it without a detailed
route. Since b370af8 the stage swaps first (``flow/eco_swap.tcl``) and adds
cells only for what the swaps leave:

- clock slew: the buffer that drives a register clock pin over 60 ps at SS, one flavour faster;
- slew: the driver of a net with a load over its limit, one flavour faster, kept if the count of
  misses falls;
- setup: the cells of a path under 10 ps, one flavour faster, kept while each keeps 8 ps of hold;
- hold: the cells of a path under 8 ps, one flavour slower, those with the most setup slack
  first, kept while each keeps 10 ps of setup slack.

A swap is also undone if the worst setup or hold slack at SS or FF falls under the lower of its
value before the swaps and its margin. Those two figures are read from the paths: after the
swaps the timer's running worst slack (``sta::worst_slack_scene``) read -970.0 ps at SS and
-725.6 ps at FF while ``report_checks -slack_max 0`` found no path, and a fresh session on the
swapped database read +12.7 and +133.8 ps. The stage's own worst and total slack now come from
``find_timing_paths`` as well.

A probe (``/var/cache``, not committed) ran the four steps on the fourth pass's route database
with the stage's extraction of it (``eco_before.spef``), then wrote the database and timed it
again in a fresh session:

==========================  ====================  ====================
figure                      before the swaps      after, fresh session
==========================  ====================  ====================
setup WNS SS / FF           +9.7 / +132.8 ps      +12.7 / +133.8 ps
hold WNS SS / FF            +13.0 / -4.5 ps       +23.7 / +6.0 ps
TNS setup SS, hold FF       0 / -4.5 ps           0 / 0 ps
slew misses, SS             9                     0
clock pins over 60 ps, SS   18                    18
==========================  ====================  ====================

One inverter went from RVT to LVT (``u_engine/gen_butterfly[3].u_butterfly/_4469_``, which drives
all nine slew misses), one from LVT to SLVT on the only setup path under 10 ps, and 103 flops from
LVT to RVT on hold paths (the launching flop of ``seq_ram_write_enable`` took the one miss from
-4.5 to +6.0 ps; the rest lifted endpoints that stood between +2.6 and +8.0 ps). The swaps took 323 s on 2 threads.
The three clock leaves over the limit are driven by BUFx12 and BUFx16f in SLVT already, so no
swap can mend them; they need the cell rounds or a change to the tree.

The pin that stops the ECO route, ``u_ingest/sum_i[7]$_DFF_P_/SE``, has no new or moved cell
beside it in the round's database written just before its detailed route: the cells within 1 um
are the same as in the route database, and its net (``net13675``, the ingest block's scan
enable, driven by ``place13692``) kept its wires. The router recomputes pin access for the
whole block in an ECO and loses this pin's access point there, though the full route found one.
We have not found why; the stage's retry, which destroys that net's wires and routes again,
passed it in the route of fa184eb.
