ECO route proof on the 1.0 database
===================================

No ECO detailed route had finished in this project before release 1.1: the timing ECO's cell
rounds stopped on DRT-1231 and on open supply pins of new cells (``eco_stage.rst``). Before the
dead-zone change was routed, the route was tried on the 1.0 database alone. ``eco/route_proof.tcl``
(``make eco-route-proof``) reads the 1.0 timing-ECO database (``build/flow/eco.odb``, the release
build of cababb2, whose digest matches ``eco/base.digest``), starts global route incrementally,
destroys the wires of the data nets of the loop's report registers (14 residual and 6 command
flops, the flops that the change rewires), ends the incremental global route and runs the detailed
router with the procedures of ``eco/route.tcl``.

First attempt
-------------

The first run (8 threads, started by hand with the script of 3b00a53) read::

    [INFO DRT-0199]   Number of violations = 961.
    [INFO DRT-0267] cpu time = 02:48:25, elapsed time = 00:21:56, memory = 34994.23 (MB), peak = 36266.41 (MB)
    [INFO DRT-0195] Start 1st optimization iteration.
    [INFO DRT-0199]   Number of violations = 956.

All 956 violations after iteration 1 were metal spacing on M1 and M2, between clock nets
(``clknet_0_u_regs/response_clock``, the butterflies' ``gated_clk`` and the like) and the VDD and
VSS rails, and the count hardly moved, so the run was stopped in its second iteration. None of the
20 rerouted nets was among them. The database keeps the tree builder's non-default rules (double
spacing) on 296 clock nets. Read back for an incremental route, the router judges those nets'
pin-access wires beside the rails by the doubled spacing and cannot repair them, while the full
route had left none and sign-off's routing check, which judges the technology rules, passed on
the same wires.

Fix
---

``eco/route.tcl`` takes the non-default rules off every net before the route
(``clear_clock_rules``). The wires keep their shapes, and the DEF of the routed proof differs from
the base only in the rule and taper attributes of those 296 nets and in the wires of the rerouted
nets.

Second attempt
--------------

``make eco-route-proof`` on 12 threads (``ECO_CORES``), with the script of 40d7d7a:

=========  ==========  =========  =========================
iteration  violations  time, min  memory, peak
=========  ==========  =========  =========================
0          5           6.1        33.8 GB
1          0           5.9        34.2 GB
=========  ==========  =========  =========================

::

    non-default rules taken off 296 nets
    route proof: 20 flops, their data nets lose their wires
    detailed route left 0 violations
    route proof: 0 violations left, 874 s

The whole proof, from reading the database to the routed result, took 14.6 minutes, of which
pin access and reading the guides took about 2.5. Comparing the DEFs of the base and of the
result net by net, 306 nets changed: the 296 clock nets in their rule attribute alone, and 10 of
the 20 nets whose wires were destroyed, which the router laid differently (the other 10 came back
exactly as they were). No other net's wiring moved. No DRT-1231 stop occurred, so the retry in
``route_missing`` was not exercised.

Taking the rules off the nets turned out to have a cost that the proof did not show: the router
writes every segment of a net without a rule as a default-rule segment, so the 296 clock nets
then differ from the base in sign-off's comparison of wires, although their shapes do not. The
ECO therefore keeps the rules on the nets and sets only their M1 and M2 spacing to the layers'
own for the route (``release_1_1_eco.rst``). The proof was not run again with that change.

Not checked on the proof's database: antennas, extraction and timing. It only shows that the
incremental route of a few nets on the 1.0 database ends clean and leaves the rest of the wiring
alone.
