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
                                     transform cycle figures, and from release 1.3 each element
                                     of a symbol after the first taken in the cycle after the one
                                     before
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
                                     the ring, the RAMs and the user tables during a slot, and
                                     from release 1.3 refused reads, the meetings of Slot start
                                     and stalled symbols, and a sequence RAM read inside a word
                                     (see Held sequence word)
``order_errors``       order_errors  as the cases below, and from release 1.3 the case
                                     ``abandoned_slot`` after a core reset (see Abandoned slot)
``fullscale``,         their own     the case's slot, every report and counter, and the UE words
``zeros``,                           at the end
``r2_leak``
``exact``              exact         as the cases above, and from release 1.3 a UE RAM read swept
                                     across the estimator's request (see UE port lock)
``r1_gain``            r1_gain       as the cases above, and from release 1.1 a full slot whose
                                     combs 1 to 3 check the timing loop's dead zone (see Dead zone)
=====================  ============  ==============================================================

Dead zone
---------

From release 1.1 the ``r1_gain`` run also checks the dead zone of the timing loop (Kootenay-SRS
specification, Loops). Its case streams a full slot. Comb 0 carries the two users of release 1.0 at
d = 0 and must give exactly their release 1.0 reports. Combs 1 to 3 carry zero elements, so every
tap and window sum is zero, and their users have windows of one tap. During each of these combs,
after its first window phase, the bench writes ``CONTROL`` and then the whole UE word of each of
the comb's users over the ring. The slope sums of the word set θs exactly, its residual sets R, and
the zero windows leave the sums as written until the estimator reads them. The case file
``stream_writes.hex`` lists these writes with the number of reports before each. The generator
checks that the reports and UE words stay the same when every such write lands as late as the last
element of its comb, which the bench enforces.

Comb 3 changes ``CONTROL`` in its estimator phase. The bench holds ``rpt_ready`` low from the last
report of comb 2, so the FIFO is full after eight users of comb 3 and the estimator waits for room.
With ``REPORTS`` at 22 and ``STATUS`` showing the estimator busy, the bench writes ``CONTROL``,
reads ``REPORTS`` again to see that no user has moved on, and lets the reports flow. The first
eight users of comb 3 must then report with the old value and the rest with the new one. A write
that lands between the two cycles of one user's loop step (Kootenay-SRS interface, Meetings) cannot
be aimed at from the ports, and the run does not cover it.

The bench reads ``CONTROL`` back after each write, bits [7:6] included. Before the case it writes a
dead zone of 3, resets the core and reads the reset value 0x28. Its loop check recomputes TA and R'
of every report from the θs in the report, the ``CONTROL`` in force and the residual written
before, holding the loop where the magnitude of θs is below d*8192, and compares them with the
case's report and with the UE word read back. The model's reports are compared in the report sink
as in every run.

The cases below lie just inside and just outside each threshold on both sides. The CORDIC gives odd
angles only, so 8,191 and 8,193 are the nearest angles to a threshold of 8,192. In every row the
held and the stepped loop differ in TA or R'. In 15 rows, the held ones among them, v lies on the
other side of the threshold from θs, so a dead zone tested on v would fail them. Combs 1 to 3 run
at ``CONTROL`` 0x69, 0x91 and 0x35, and comb 3 at 0xCD after the write, which is of 0x3C0001CD so
that the bits above [7:0] are seen to be dropped.

====  ==  ===  =======  =======  ===  =======  =====
comb  d   g_t  θs       R        TA   R'       loop
====  ==  ===  =======  =======  ===  =======  =====
1     1   2    8,191    8,000    31   8,000    held
1     1   2    -8,191   -8,000   31   -8,000   held
1     1   2    8,193    -6,000   31   -3,952   step
1     1   2    -8,193   -7,000   30   -857     step
1     1   2    8,193    6,200    32   56       step
1     1   2    -8,193   3,000    31   951      step
2     2   0    16,383   1        31   1        held
2     2   0    -16,383  -3,000   31   -3,000   held
2     2   0    16,385   -14,000  31   2,385    step
2     2   0    -16,385  -2,000   29   -2,001   step
2     2   0    16,385   9,000    34   809      step
2     2   0    -16,385  15,000   31   -1,385   step
3     0   1    0        8,000    32   -192     step
3     0   1    1        4,097    32   -4,095   step
3     0   1    -1       -4,097   30   4,094    step
3     0   1    8,191    2,000    32   -2,097   step
3     0   1    -16,383  0        30   0        step
3     0   1    24,575   0        32   4,095    step
3     0   1    -24,575  -4,000   29   96       step
3     0   1    32,767   16,000   35   -385     step
3     3   3    24,575   22,000   31   22,000   held
3     3   3    -24,575  -23,000  31   -23,000  held
3     3   3    24,577   -3,072   31   0        step
3     3   3    -24,577  -9,000   30   -3,881   step
3     3   3    24,577   30,000   35   304      step
3     3   3    -24,577  500      31   -2,573   step
3     3   3    32,767   -20,000  29   479      step
3     3   3    -32,767  0        31   -4,096   step
====  ==  ===  =======  =======  ===  =======  =====

Abandoned slot
--------------

An order error abandons the slot, but the users of a comb whose passes have all ended must still
be reported from that comb's sums (Kootenay-SRS specification, Order checking). From release 1.3
the ``order_errors`` run checks this against the case ``abandoned_slot`` once its own case and UE
words are done. A core reset clears the UE RAM first. The case has L = 2, ``CONTROL`` 0x29 and
twelve users on comb 0 (UE 20 to 31) with windows of one to eight taps.

The bench holds ``rpt_ready`` low from the configuration on and streams comb 0 at one element a
cycle. The estimator pushes eight reports and then waits for FIFO room, which the bench sees as
``REPORTS`` at 8 and ``STATUS`` showing the estimator busy. The bench then sends antenna 1 where
antenna 0 of comb 1 is due, and after that order error the next slot's first four passes. The
block may hold those elements until the four waiting reports are out. The bench therefore lets
the reports flow once the four passes have been processed, or after the time that four passes
take. The last four users must report from the abandoned slot's sums over all 16 passes, exactly
as the model gives, and the UE words at the end must hold the next slot's four passes summed from
zero.

Slot start and stalled symbols
------------------------------

From release 1.3 the ``ring_meetings`` run ends with three more phases. None of them completes a
pass, so the case's UE words are left as they were.

Each of eight reads that the register map refuses (0x0009, 0x0010, 0x0011, 0x0014, 0x0130,
0x4003, 0x4007 and 0xFFFE) must be answered with NACK and data 0. Every one follows a read of
``ID``, so that data left in the node from the previous response would show.

The next phase reads the sequence RAM while the ingest waits in a symbol, which it does without a
time-out. At the slot boundary the bench writes sequence word 116 and sets L = 64. It sends ten
elements of the slot's first symbol, holds ``s_axis_tvalid`` low and reads part 1 of the word
(0x41D1) 200 cycles later. It then leaves that slot through an order error and starts the next
one with ``s_axis_tvalid`` high, while it writes ``CONTROL`` with enable clear. The symbol starts
as the write's last byte goes out, so the write lands some elements in, and the bench checks that
it does. It then reads part 2. Each read must return the written data within 200 ring cycles, the
interface's bound for a RAM access that waits for the ingest. After the second, a write of
``CONTROL`` with enable set must be answered, the symbol must go on, and the drop counter must not
have moved.

The last phase writes ``SEQ_LEN`` as a slot starts. With L = 2 at the boundary, the bench holds
back the slot's first element, whose symbol has two elements, and writes ``SEQ_LEN`` = 3. It
releases the element 0 to 63 core cycles after the ring edge that takes the write's last byte,
one offset a try, and each try starts at a slot boundary with L = 2. The bench cannot see the edge
at which the write lands, so the sweep carries the element across it. An ACK must come with
``SEQ_LEN`` reading 3 and a short-symbol error on the two-element symbol, and a NACK with
``SEQ_LEN`` reading 2 and no error. The sweep must give both answers at least once. Which offsets
meet the landing edge depends on the phase of the two clocks, so a fault confined to one edge is
found only by the tries that happen to meet it.

Held sequence word
------------------

The ingest reads one sequence RAM word for every four elements, at the word's first element, and
keeps values 1 to 3 for the next three. From release 1.3 a ring read of the sequence RAM can be
served between those elements, so the RAM's read data then changes under the kept word. In the
``ring_meetings`` run the front end pauses after the element with index 28 in the second symbol of
pass 6, the first of word 7, and the bench reads part 2 of word 8 over the ring before it lets the
stream go on. The two words differ in values 2 and 3, which the bench checks in the case before it
pauses. The read must return the written part, and the reports and UE words of the case must come
out as the model gives them.

UE port lock
------------

A client of the UE RAM port keeps it from its grant until it drops its request (Kootenay-SRS
interface, Meetings). For the register block that is two cycles, the cycle in which it sees the
grant and the cycle of its access, and only a request of the estimator or the window unit in the
first of them can meet the access. From release 1.3 the ``exact`` run aims the estimator's request
at that cycle.

In the case's second slot the bench holds ``rpt_ready`` low until the estimator has pushed eight
reports and waits for FIFO room, with its next user found. Each of 14 tries then reads part 1 of
UE word 255, which the bench has written beforehand, and lets one report go. The estimator
requests the port a fixed number of core cycles after that report is taken. The core takes the
read's request at the first core edge after the ring edge at which the node raises it, whatever
the phase of the two clocks, so the bench lets the report go 6 core cycles before that edge in the
first try and one cycle later in each next one. Where the estimator requests first, the read waits
for the estimator's read-modify-write and is answered two ring cycles later. The sweep must give
both groups with one change between them, and every read must return the written part. In the
first try answered early, the estimator requests in the cycle after the register block's grant.

In the function sign-off of both grades' configurations at 56cb9d8 (``signoff run
signoff/kootenay_srs_1106.toml --only lock,design,bench,mutants,coverage``, and the same for
1229), tries 0 to 6 were answered 139.2 to 139.9 ns after the core edge that takes the request and
tries 7 to 13 119.3 to 120.0 ns after it, at 904 ps and at 813 ps. A copy of the bench whose
first try lets the report go 3 cycles after that edge found only early answers and failed the
crossing check.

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

From release 1.1, with the dead zone in the RTL and the ``r1_gain`` run above, ``signoff run
signoff/kootenay_srs.toml --only lock,design,bench,mutants,coverage -j 6`` catches 29 of 30 mutants
over all modules (96.7%) and 19 of 20 in control logic (95%). The two survivors are mutants 11 and
92 below. Coverage reaches 98.3% of lines and 96.7% of branches. No mutant of this draw falls in
the dead zone logic, so the ``r1_gain`` run was also run on faulty copies of the RTL, and it fails
on each:

===========================================  =====================================================
copy of the RTL                              first failure
===========================================  =====================================================
release 1.0, without the dead zone           ``CONTROL`` reads 0x08 after a write of 0xC8
dead zone tested on v instead of θs          report 2 (UE 64) carries TA 32 where the loop holds
dead zone tested on θs without its sign      report 3 (UE 65, θs = -8,191) carries TA 30, not 31
===========================================  =====================================================

Mutant 0 of release 1.0 set the estimator's comb register to 2 at reset instead of 0. The comb is
loaded when the estimator starts, before anything reads it, but the FIFO loads it into entry 0
during the reset, so the idle report word check now catches it in every run.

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

One-line faults at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Besides the draw, the bench is run on three faults of one line each, made in the 1.0 sources that
the patched copy takes over. In the first, the ingest's held sequence word also loads at a word's
second element (``select_index[1:1]`` for ``select_index[1:0]`` in ``srs_ingest``). In the second,
the last AND of ``port_free`` in ``srs_ue_port`` is an OR, so the port counts as free while the
register block holds it, and a request of the estimator or the window unit takes it over. The third
is mutant 95 of the draw, ``remaining == 10'd1`` stuck at 1 in ``last_next``, which drops ready
after every element of a pass's second symbol. Each is found only by the check named in the table.
The third slows the stream of ``ring_meetings``, but that run still makes more than the 20
loop-state writes it requires, so its count does not find it.

===============  ==================  ============================================================
fault            run that fails      first failure
===============  ==================  ============================================================
held word        ``ring_meetings``   report 0 (UE 200) is 7f5bfe7301c27cc8, expected
                                     7f9bfe7301bb7cc8
UE port lock     ``exact``           sweep try 7 reads 5980c946 from part 1 of UE word 255,
                                     expected c3a52f11
mutant 95        ``workload``        element 2 of a symbol taken 2 cycles after the one before
===============  ==================  ============================================================

Each fault was run alone through all twelve runs at 904 ps and at 813 ps, with the bench of 56cb9d8
built by Verilator as the sign-off builds it, and every other run passed. With the same bench, the
function sign-off of both grades' configurations catches 29 of 30 mutants over all modules and 19 of
20 in control logic, with mutants 11 and 92 the survivors as before, and coverage reaches 98.7% of
lines and 97.1% of branches. The bench of release 1.0 is kept as it was released and passes all
twelve runs with either of the first two faults. The first cannot show at the ports of release 1.0,
where the ingest claims the sequence RAM port for the whole of an ingest phase. Only the ingest's
own word reads then drive the RAM, so its read data cannot change between a word's first and second
element, and the held word is loaded again with the same value. The second would show in release 1.0
as in release 1.3, and release 1.0's bench does not find it.

