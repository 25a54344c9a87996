Design review
=============

The plan was reviewed against the statement of work before any design work, by reading concrete
cases through it and recomputing its budgets. A second review of the plan added cases C1 to C6.
Each row gives the failing case, its severity, the fix now in the specification or the interface
description, and the test or run that covers it. Bench runs are named by their ``+test`` value.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A UE's sums over 1,376 terms need about 217 bits at one fixed scale, against a 128-bit word,
       and antennas with different block exponents would enter at the wrong weight.
     - high
     - A 6-bit shared exponent, five 18-bit mantissas and 32 bits of loop state per word. Each
       window's sums are normalized and added at the UE's exponent, products shifted by twice the
       exponent difference.
     - Reference model field map; bench run ``r1_gain`` (antennas 6 dB apart, full-scale taps)
   * - R2
     - Bins at or above the sequence length keep the previous transform's taps, or X after reset,
       and leak one antenna's energy into the next.
     - medium
     - The engine's first pass reads zero for every bin at or above ``SEQ_LEN``.
     - Bench run ``r2_leak``; the four-state run after reset
   * - R3
     - A reset of one domain alone leaves the register handshake out of step, so the core runs a
       phantom access or the ring completes a read with reset data.
     - high
     - A four-phase handshake in which a new request waits for acknowledge low; each reset is
       synchronized into the other domain; the core announces its reset until the ring echoes
       it, and the node answers NACK meanwhile.
     - Bench runs ``core_reset``, ``core_reset_short`` and ``ring_reset``, and ring resets while
       a RAM read waits in the core (``backpressure``, ``core_reset_short``). The last of these
       found that the core could serve the node's old request again after a ring reset; the
       core end now waits for request low first.
   * - R4
     - A commit waiting for the slot boundary can copy a torn user table when a write for the next
       slot lands in the copy cycle.
     - high
     - Staging and committed tables are both on ``core_clk``; staging writes between the commit
       request and the copy are answered with NACK.
     - Bench run ``ring_meetings``
   * - R5
     - A synchronous reset never reaches a flop behind a closed clock gate.
     - medium
     - Every clock gate's enable is its functional enable OR the synchronized reset; reset
       synchronizers are never gated.
     - Four-state run; gate-level simulation from random and all-ones starts
   * - R6
     - A packet straddling the end of a ring reset is misframed and forwarded truncated.
     - medium
     - After reset the node does nothing until ``ring_in_valid`` has been low; one burst is one
       packet; a burst whose length disagrees with its header is dropped and counted.
     - Bench run ``ring_reset``
   * - R7
     - With 1,250 ring-domain flops, 300 ps of hold uncertainty would cost thousands of delay cells.
     - high
     - Only the ring node is on ``ring_clk``; the HB delay cells are allowed; hold cells at the RAM
       pins are counted in the cell budget.
     - Hold slack in both modes at FF and the placed cell count by type in the first full run
   * - R8
     - The IR-drop budget rests on an average density; the bank cluster reaches about 3.3 W/mm2.
     - medium
     - The M8 and M9 mesh is sized for the cluster; the feed model is one bump per rail on a 40 um
       grid, each fed along the M9 strap under its pad.
     - ``signoff`` ir check with those sources, and the drop map in the run record
   * - R9
     - Only M6 crosses a bank column, with about 680 usable tracks against 420 to 680 nets.
     - medium
     - Crossbars and butterflies in bands north and south of the cluster, reached through the pin
       channels on M5 and M7, with the half-word selected in the channel.
     - Global-route overflow and the congestion map at the first placement
   * - C1
     - A commit at the slot boundary changes the user table while the estimator still works on the
       previous slot's last comb, so it reports a new UE from sums the slot never formed.
     - high
     - The commit and the next slot's first element wait until the estimator has finished the
       previous slot's users. Idle after reset is a slot boundary.
     - Bench run ``backpressure`` (commit requested while the estimator waits on held reports)
   * - C2
     - A core reset shorter than two ring cycles is missed by the ring, and a held write is
       repeated when the core comes out of reset.
     - high
     - The core holds ``core_resetting`` until the ring has echoed it, and the four-phase
       handshake never starts an access from a reset end.
     - Bench run ``core_reset_short``
   * - C3
     - A ring write to a UE word lands between the window unit's read and its write-back and is
       then overwritten.
     - high
     - Ring accesses to the UE RAM wait while any datapath read-modify-write is open, even when
       the port is free.
     - Bench run ``ring_meetings`` (loop-state writes during window phases, read back after each
       ACK)
   * - C4
     - A response and a forwarded packet meet on the ring output, which has no back-pressure.
     - medium
     - One packet outstanding on the whole ring; a burst that meets a busy output or a pending
       access is dropped and counted.
     - Bench run ``ring_meetings``
   * - C5
     - After a core reset in mid-slot the element stream hangs, or an element in mid-symbol is
       taken as bin 0.
     - medium
     - Elements that break the order are accepted and discarded until an aligned slot-first
       element; TLAST at any other count than the sequence length is an order error.
     - Bench runs ``core_reset`` and ``order_errors``
   * - C6
     - Loading the next slot's base sequence during a slot de-spreads part of the slot with the new
       values.
     - medium
     - Writes to the sequence RAM and ``SEQ_LEN`` are answered with NACK from a slot's first
       element until its last element is ingested; ``STATUS[1]`` shows when they are allowed.
     - Bench run ``ring_meetings``

Release 1.1
-----------

The release 1.1 plan (the timing-advance dead zone as a functional ECO, see the specification's
Release 1.1 section) had the same kind of review against the requirements and the released
project, across ordinary operation, limits and mode changes, and budgets.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A dead zone on v (suppress c where abs(rhe(v, 13)) <= d, keep all of v in R) makes the
       loop overshoot. A user steadily one step late with g_t = 2 and d = 3 gets TA 31 for 13
       slots, then TA 35, then TA 27, every 16 slots; lowering d to 0 after 10 slots
       (R = 20,480) gives a three-step command.
     - high
     - The decision is on the measured angle, abs(θs) < d*8192, and a held loop keeps R and
       sends TA 31. Otherwise the 1.0 update.
     - Reference model; bench run ``r1_gain`` with θs on both sides of each threshold for d = 1 to 3
       and d = 0 equal to 1.0 in every other run. A copy of the RTL with the dead zone tested on v
       fails ``r1_gain`` (testbench description, Dead zone)
   * - E2
     - No sign-off run exercised d other than 0: every ``CONTROL`` write kept bits [7:6] at 0 and
       coverage was reached at d = 0, so E1 would have passed sign-off.
     - high
     - d in the model and in the bench's loop check, folded into an existing run, with a
       ``CONTROL`` write during an estimator phase.
     - Bench run ``r1_gain``, with a ``CONTROL`` write while the estimator waits in comb 3; mutants
       and coverage of the ECO configuration, drawn over the patched RTL
   * - E3
     - No ECO detailed route had finished here, and the timing ECO script reads the route
       database by a fixed path, so run as it was it would time the 1.0 database and drop the
       change. The ``d`` nets from the register block to the estimator are long.
     - high
     - Buffers on the ``d`` nets in the ECO script; the timing ECO stage run on the ECO's database
       in a work folder of its own; the route proven on the 1.0 database first; a stated fallback
       (remove every signal wire, keep the guides, route in full).
     - Route proof and ECO run records (each route iteration), whole sign-off of the ECO
       configuration
   * - E4
     - The frozen start would have been the filled database, where new cells can only take sites
       that fillers and decaps hold, and the frozen placement item allows no start cell to move
       or go.
     - medium
     - The start is the 1.0 database after its timing ECO and before fill.
     - The frozen check of the ECO's sign-off
   * - E5
     - The 1.0 base was to be rebuilt from history, unnamed and unchecked: a clone holds no tag, a
       shallow checkout has no history, and nothing showed that the rebuilt base equals the
       signed-off one.
     - medium
     - The 1.0 sources stay as they are and the change is a patch applied to a copy; a committed
       digest of the base's placement and wiring stops the ECO build on a difference; the release
       commits are named by hash.
     - ``make signoff`` on a clean clone of release 1.1 (3c56a00): ``BASE MATCHES eco/base.digest``
       before the ECO, and both sign-offs passed (Release run on a clean checkout (1.1))

Budgets rechecked
-----------------

A conflict-free bank map exists (bank from index bits 0 and 1 and the parity of bits 2 to 9), the
last write of a pass lands one edge before the next pass's first read at the latest, and the slot
fits at 8 lanes (about 347,000 cycles) and at 4 (about 510,000) of the 553,000 available. A pass
is 136 cycles at 8 lanes, so a transform is 1,361 cycles against the bound of 1,370. The reference
model proves the schedule (``model/check_schedule.py``).

Release 1.2
-----------

The release 1.2 plan (a 1,228.8 MHz grade of the block, see the specification's Release 1.2
section) had the same kind of review against the requirements and the released project, across
ordinary operation, limits and mode changes, and budgets. Where the covering run has not been made
yet, the row says so.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The description gives ``core_clk`` 0.904 ns, and sign-off runs the bench and the power
       workload at the description's period, so the grade's bench would run at 904 ps and its
       power and IR checks would fail against an 813 ps SDC.
     - high
     - A generated description for the grade (``grade/design.py``), differing from 1.1's only in
       the clock and the flow's SDC; every bench run, the mutants and coverage at 813 ps.
     - The grade's whole ``signoff run`` in its release run (SIGNOFF PASS, 29 passed): bench 16
       of 16 at 813 ps, mutants, coverage, power on the workload at the SDC's period, ir with the
       grade's SRAM figures (runs/release_1_2_grade.rst); CI's ``grade_bench``
   * - G2
     - The grade and the released builds share every flow input by fixed paths, so a grade built
       in place would change the 1.0 base or hand off 904 ps views; the 1.1 final digest was
       compared by hand.
     - high
     - The grade's own SDC, description and build folder; a work folder in which the grade's
       overrides run the shared stages, so no 1.0 or 1.1 input changes; hand-off scripts take the
       functional SDC from a variable whose default is 1.0's; ``eco/final.digest`` checked by
       ``make eco-final-check``.
     - 1.0 and 1.1 stage and stamp commands the same at 5392800 and at the release commit, and
       the 190 files that their stamps hash byte-identical; ``FINAL MATCHES eco/final.digest`` on
       the 1.1 release build (runs/release_1_2_grade.rst); the grade's views written with 813 ps
       and read back (``make grade-handoff-check``: 12 of 15 readers, the three SPEF readers
       failing on one open inverter output); ``make signoff`` not run again
   * - G3
     - The ceiling leaves about 4,300 cells over 1.1's 99,725 with taps, and repair grows at 813 ps.
     - high
     - Cells with taps counted at every stage with the added cells by cause
       (``grade/cell_budget.tcl``); threshold swaps and sizing before buffers; the timing ECO
       swaps only.
     - The cell table of runs/release_1_2_grade.rst (placement, clock tree, global route; attempt
       4 103,884 with taps at global route, none added after) and the layout check on the final
       database of the release run (99,058 placed, 103,884 with taps, SLVT 4.5%)
   * - G4
     - The route gate of 5% relied on recovery after routing that was never shown.
     - medium
     - Route only with no overflow and SS setup not negative after global-route repair; the
       timing ECO swaps only.
     - The attempts table of runs/release_1_2_grade.rst: setup after global-route repair for
       each attempt, and for the routed attempt 3 +4.8 ps after global-route repair and +17.1 ps
       after the route (extracted); attempt 4 +5.4 ps after global-route repair and +13.3 ps after
       its route in the release run (six iterations), +12.5 ps at sign-off
   * - G5
     - The tree has no threshold lever left and small margins, and moving banks lengthens it.
     - medium
     - No macro or region move (the estimate shows cell-bound paths); the tree and grid of 1.0.
     - The layout check on the grade's clock-tree and final databases at SS and FF: on attempt
       3's final database skew at SS is 88.7 ps, over 80, from the report FIFO's later clock;
       attempt 4 bounds that clock by the skew and port-spread limits: on its final database
       331.6 ps insertion and 68.7 ps skew at SS, 227.3 and 52.6 ps at FF, port-register spread
       31.7 ps at SS in sign-off
