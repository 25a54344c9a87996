Kootenay-SRS testbench
======================

The testbench (``tb/kootenay_srs_tb.sv``) drives ``kootenay_srs`` at its ports alone. It acts as
the front end on the element stream, as the host on the register ring and as the sink of the
report stream, and compares what it sees with cases that the reference model generates into
``tests/cases/``. The sign-off command runs it once for each ``+test=`` entry of ``design.json``,
and its bench, coverage, mutant and gate-level checks all use these runs. A run passes when its
last line is ``BENCH PASS``. Any check that fails stops the run with ``BENCH FAIL`` and its reason.

Runs
----

=====================  ============  ==============================================================
run                    case          what the run adds to streaming its case
=====================  ============  ==============================================================
``workload``           workload      the full slot of 48 users at full rate, with the slot and
                                     transform cycle figures
``backpressure``       workload      element gaps, long report stalls, the FIFO full, a commit and
                                     an order error while the estimator waits, ring resets during
                                     RAM accesses
``core_reset``         short         a core reset in mid-symbol with ring traffic, an access in the
                                     first ring cycle after it, and the case run again
``core_reset_short``   short         short core resets while idle, during pending writes and in a
                                     slot's first symbol, with the tables, counters and held RAM
                                     parts checked after each
``ring_reset``         short         ring resets in mid-packet and during a pending access, with
                                     the core running on
``ring_meetings``      short         meetings of requests (Kootenay-SRS interface, Meetings) on
                                     the ring, the RAMs and the user tables during a slot
``order_errors``,      their own     the case's slot, every report and counter, and the UE words
``fullscale``,                       at the end
``zeros``,
``r1_gain``,
``r2_leak``,
``exact``
=====================  ============  ==============================================================

Checks in every run
-------------------

Besides the comparisons that each test makes, these monitors run in every run and in every
cycle.

=================================  ==============================================================
monitor                            fails when
=================================  ==============================================================
quiet streams                      ``s_axis_tready`` or ``rpt_valid`` is high from the third edge
                                   of a core reset until 256 cycles after it ends
report sink                        a report differs from the case's next one, or is withdrawn or
                                   changed before it is taken
idle report word                   ``rpt_data`` changes while ``rpt_valid`` stays low, or its UE or
                                   comb field is not zero between a core reset and the first
                                   report
ring output                        ``ring_out_valid`` is high from the third edge of a ring reset
watchdog                           a run outlasts 1 ms of simulated time (2.5 ms for
                                   ``workload`` and ``backpressure``)
=================================  ==============================================================

The interface description leaves ``rpt_data`` open while ``rpt_valid`` is low, so the idle report
word check holds the RTL to what its FIFO does rather than to a requirement. Entry 0 of the FIFO
loads only on a push or a shift, and while a core reset lasts it loads the estimator's reset UE
number and comb. The check starts three edges after the reset pin rises, once the reset
synchronizer has released the core.

Checks at the bank pins
-----------------------

The bank pin check (``make gatelevel-latency``) has a bench of its own, which drives the ports of
the RTL or of a netlist in Verilator. It writes the configuration of the ``short`` case over the
ring, streams the case's first antenna-comb pass and logs every enabled read and write at the pins
of the eight bank macros until the window phase has ended. The script then holds the log to two
rules, and fails on the netlist too if its figures differ from the RTL's.

Every point that the engine reads is written back at most 9 cycles later, the bound of the
Kootenay-SRS specification, Engine, Pipeline.

Each transform reads bank b 9P + n_b times, where P is the number of read cycles in a pass (128 at
8 lanes) and n_b is the number of bins below L that the bank map places in bank b, since the
engine reads every point once in each pass and skips the zero-filled bins of pass 0. The window
phase reads each tap of every enabled user of the comb once, and no bank is read at any other
time. The script takes the schedule, the bank map and the user table from the reference model.

At L = 96 the ``short`` case gives these counts, which the RTL and the final netlist of the full
pass of the frozen RTL both meet (``make gatelevel-latency`` with the check of e60c8fa):

==============  ========================================================
phase           reads of banks 0 to 7
==============  ========================================================
transform A     1,164 each
transform B     1,164 each
window phase    64, 64, 50, 62, 64, 64, 50, 62 (four users, 480 taps)
other times     none
==============  ========================================================

A copy of the RTL with bank 7's read enable tied to 1 at its bank wrapper failed the check with
1,352 reads of bank 7 in each transform, 1,275 in the window phase and 29,185 at other times.
The bad input ``tests/cases/gatelevel_extra_reads`` ties the macro pin of the final netlist
instead, and ``checks/gatelevel/bad_inputs.sh latency`` gave the same counts on it.

The count covers one pass of one case (comb 0, L = 96). It counts the reads of each bank within
a transform, not the edge or address of each read, so a read moved to another edge or word of
the same transform would pass it.

Mutants
-------

The sign-off's mutant check runs the twelve runs on mutants drawn from the RTL (30 over all
modules and 20 in control logic). The figures below are from ``signoff run
signoff/kootenay_srs.toml --only lock,design,bench,mutants -j 4``, on the frozen RTL of 0fb48f3.

=================  ====================  ====================
draw               testbench of 93f800d  testbench of 5003d2e
=================  ====================  ====================
all modules        28 of 30 (93.3%)      29 of 30 (96.7%)
control logic      19 of 20 (95%)        19 of 20 (95%)
=================  ====================  ====================

Mutant 0 set the estimator's comb register to 2 at reset instead of 0. The comb is loaded when
the estimator starts, before anything reads it, but the FIFO loads it into entry 0 during the
reset, so the idle report word check now catches it in every run.

Survivors
~~~~~~~~~

Two mutants survive. We found no difference at the ports for either, and the sign-off's
equivalence proof did not finish on either within its time limit.

Mutant 11 (all modules) takes the reset away from bit 12 of the CORDIC's valid chain, so the bit
keeps its value while a core reset lasts. When a reset meets a CORDIC input at that stage, the
bit reaches ``output_valid`` two cycles after the reset ends, and stages 13 and 14 load once more.
The only reader of ``output_valid`` is the estimator in its state that waits for the angles, which
is at least nine edges away from its idle state, and the reset leaves the estimator idle. The
stray pulse is therefore never taken, and the stage registers that it loads are loaded again by
the next input before that input's valid bit reaches the output. We reset the core in
simulation at the moment stages 8 to 13 held a valid input, saw the stray pulse inside, and found
every port identical to the unmutated RTL in every core and ring cycle of the run. The
reset had to be timed on the CORDIC's internal valid bits, which the bench cannot see.

Mutant 92 (control logic) holds bank 7's read enable at 1, so the bank reads in every cycle.
Bank data is taken in two places, the engine's capture register beside the bank and the window
unit's word register, and each takes it only at the edge after a scheduled read or while a core
reset lasts. The read address register loads in every cycle whatever the enable, so the read
before a capture is the same scheduled read, at the same address, in both designs, and the
schedule keeps it apart from writes to its word. What a reset loads is never used. In the engine
it reaches at most the butterflies, whose results are written only for a point in flight and
whose peak flags start afresh with each transform. In the window unit it reaches at most the
accumulators, which restart on the first tap of every window. We compared every port in
every cycle of the twelve runs and of core resets at twenty points of a transform and of the
window reads of bank 7, and found no difference.

The extra reads show only at the bank's read-enable pin, which the bench cannot reach, since it
sees the ports alone and the final netlist has no bank wrappers. The read count of the bank pin
check fails on the same fault, so the mutant stays a survivor of the draw alone.
