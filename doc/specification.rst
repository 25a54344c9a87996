Kootenay-SRS specification
==========================

Kootenay-SRS estimates the uplink timing and frequency offset of up to 48 users per slot from
their sounding reference signals. One block serves one 100 MHz carrier with eight receive
antennas. Frequency-domain resource elements arrive on the west edge, are multiplied by the
conjugate base sequence, turned into delay profiles by a 1,024-point IFFT and reduced to three
sums per user. A CORDIC and a first-order loop per UE turn the sums into timing-advance commands
and frequency-offset reports, which leave on the east edge. Configuration arrives on a byte-wide
register ring on its own clock.

Ports, registers, the ring packet format and the outcome of every meeting of requests are in the
interface description (Kootenay-SRS interface). This document fixes the data flow, the arithmetic
to the bit, the timing of the engine, the floorplan and the clocking. The reference model in
``model/`` implements the arithmetic below and is the arbiter of any doubt about a bit.

Slot structure
--------------

The front end sends one antenna and one comb at a time, the first symbol of a repeated pair and
then its repetition, each in subcarrier order. We call the two symbols of one antenna and comb an
antenna-comb pass. A slot is 64 passes in this order::

    for comb in 0..3
      for pair in 0..1
        for antenna in 0..7
          symbol 2*pair     (L elements, TLAST on the last)
          symbol 2*pair + 1 (L elements, TLAST on the last)

L is the sequence length (register ``SEQ_LEN``, 1 to 1,024, reset value 816, which is 272 PRBs on
comb 4). Each pass is processed in five phases that do not overlap:

=========  ====================================================  ==============
phase      work                                                  cycles (L=816)
=========  ====================================================  ==============
ingest A   first symbol, one element a cycle into half-word A    816
ingest B   second symbol into half-word B                        816
IFFT A     transform of half-word A in place                     1,361
IFFT B     transform of half-word B in place                     1,361
window     each user of this comb reads its window of taps       sum of window lengths
=========  ====================================================  ==============

``s_axis_tready`` is high only while the ingest phases can accept an element, so the front end
holds its stream during the transforms and the window phase. After the last pass of a comb (pair
1, antenna 7) the estimator works through that comb's users while the next passes run.

A slot boundary is the state in which the block waits for the first element of a slot. It is
reached after the window phase of the slot's last pass, after core reset, and after an order
error. A pending commit of the user table is carried out only at a slot boundary, and only once
the estimator has finished every user of the previous slot, so a slot is always finished with the
table it started with. The first element of the next slot is not accepted until then.

Arithmetic conventions
----------------------

All values are two's complement integers. ``x >>> n`` is an arithmetic shift right (floor
division by 2^n). ``rhe(x, n)`` is x / 2^n rounded to the nearest integer with ties to even, and
``rhe(x, 0) = x``::

    q = x >>> n;  r = x - q * 2^n;  h = 2^(n-1)
    rhe(x, n) = q + 1   if r > h or (r == h and q is odd)
              = q       otherwise

``sat16(x)`` clamps x to [-32768, 32767]. A complex value is written (I, Q). Bank points and taps
are 32 bits with I in [15:0] and Q in [31:16].

Ingest
------

Element k (0 to L-1) of a symbol is multiplied by the conjugate of base-sequence value r[k] and
written to IFFT bin k. With x = (xI, xQ) from ``s_axis_tdata`` and r = (rI, rQ) at 12 bits::

    yI = sat16(rhe(xI*rI + xQ*rQ, 11))
    yQ = sat16(rhe(xQ*rI - xI*rQ, 11))

The sequence RAM holds r[k] in word k >>> 2, bits [24*(k mod 4) +: 24], with I in the low 12 bits
and Q in the high 12 bits. Bits [127:96] of each word are unused and written as zero.

Bins L to 1,023 are not written. They hold the taps of the previous transform, or unknown data
after reset, so the engine's first pass reads zero for every bin at or above L.

The slot's length L is loaded from ``SEQ_LEN`` in every cycle at the slot boundary, the last time
at the edge that transfers the slot's first element, so a ``SEQ_LEN`` write that lands at that
edge or earlier is used by the slot. L then holds for the whole slot, and ``SEQ_LEN`` writes are
answered with NACK from the next edge until the slot's last element is ingested (Kootenay-SRS
interface, Meetings).

For each symbol the ingest records two peak flags over the saturated values it writes: ``flag13``
when any component lies outside [-8192, 8191] and ``flag14`` when any lies outside
[-16384, 16383]. They set the first pass's exponent shift (see below).

Order checking
~~~~~~~~~~~~~~

The ingest knows which antenna, symbol and comb come next and checks ``s_axis_tuser`` on every
element. These are order errors:

* an element whose TUSER differs from the expected one,
* TLAST on element k < L-1 (short symbol),
* element L-1 without TLAST (long symbol).

An order error abandons the slot. The erroneous element is accepted and discarded, the order-error
counter is incremented once and the block returns to the slot boundary. Elements discarded at the
slot boundary are not counted, and ``SLOTS`` does not count the abandoned slot.

Combs of the abandoned slot whose last pass had ended are reported in full, from that slot's sums.
The next slot's passes of such a comb can follow at once, and the window phase of its first pass
(pair 0, antenna 0) would write the comb's sums from zero. That window phase therefore waits while
the estimator still serves the same comb, including while the estimator waits for room in the
report FIFO. The element stream is held meanwhile, after that pass's last element. The sums of
the comb in progress are never reported, and the next slot's first pass of that comb starts them
from zero.

At the slot boundary every accepted element is discarded until one arrives that is aligned and
carries antenna 0, symbol 0, comb 0. That element starts the slot as its element 0. An element is
aligned when the previous accepted element had TLAST or when no element has been accepted since
core reset. After an error on an element without TLAST the ingest is not aligned until it has
discarded a TLAST. The front end is not reset with the core, so after a core reset in mid-slot the
stream drains through this rule. A slot whose first symbol was cut by the reset ends in a short
symbol error and is dropped.

Banks and bank map
------------------

Eight two-port banks of 128 words of 64 bits hold the pair of one antenna and comb: bin or tap
index i of symbol A in bits [31:0] and of symbol B in bits [63:32] of one word. The bank and word
of index i are::

    bank = { ^i[9:2], i[1], i[0] }      (bit 2 is the parity of i[9:2])
    word = i[9:3]

Writes use the bit mask, so each symbol's half-word is written alone.

Engine
------

The engine runs a radix-2 decimation-in-frequency IFFT of 1,024 points in place, on one half-word
at a time. Input is in natural order and output in bit-reversed order, so tap n of the delay
profile is at index ``bitrev10(n)``. ``LANES`` points move through the engine each cycle, in
``LANES/2`` butterflies. ``LANES`` is 8 in this build, and only 8 lanes meet the slot bound for
every user table (see Throughput).

Address schedule
~~~~~~~~~~~~~~~~

There are 10 passes s = 0..9, each of P = 1,024/LANES read cycles c = 0..P-1. In pass s the span
is h = 512 >>> s. Lane l = 0..LANES/2-1 in cycle c takes butterfly q = (LANES/2)*c + l (9 bits)
and the index pair::

    i    = q with a 0 inserted at bit position 9-s      (10 bits)
    i+h  = the same with a 1 at that position
    t    = (q mod h) << s                               (twiddle index, 10 bits)

At LANES = 8 the eight points of every read cycle fall in eight different banks in every pass. The
reference model checks this, and that no point is read before the previous pass has written it.

Pass s starts its first read at T_s = T_0 + s*(P + 8). Read cycle c of pass s drives the read
address in cycle T_s + c and the point is written back at the clock edge that ends cycle
T_s + c + 8. Each pass therefore starts 9 cycles after the previous pass's last read, and the last
write of a pass lands one edge before the next pass's first read of the same point at the latest.
A read and a write of one address never fall in the same cycle (the bank's result would be
undefined). A transform takes 9*(P+8) + P + 9 cycles: 1,361 at 8 lanes and 2,641 at 4.

Butterfly
~~~~~~~~~

With inputs a (index i) and b (index i+h), twiddle W = W[t] and exponent shift sh of this pass::

    a' = sat16(rhe(a + b, sh))                    per component
    d  = a - b                                    (17 bits a component)
    p  = (dI*WI - dQ*WQ, dI*WQ + dQ*WI)
    b' = sat16(rhe(p, 13 + sh))                   per component

a' goes back to index i and b' to index i+h. The twiddles are 14-bit values of e^(+j*2*pi*t/1024)::

    WI[t] = clamp(round(8192*cos(2*pi*t/1024)), -8192, 8191)
    WQ[t] = clamp(round(8192*sin(2*pi*t/1024)), -8192, 8191)

where round is to the nearest integer (no value of t gives a tie). So W[0] = (8191, 0).

Block floating point
~~~~~~~~~~~~~~~~~~~~

Each pass's shift sh is 2 if ``flag14`` was set over the previous pass's outputs (for pass 0,
over the values that the ingest wrote), 1 if only ``flag13`` was set, and 0 otherwise. The flags
are those of the Ingest section, taken over every output component of the pass. The transform's
block exponent E is the sum of the ten shifts. Taps then stand for the IFFT output divided by 2^E.
Zero-filled bins count as zeros.

Pipeline
~~~~~~~~

Bank read to bank write is 8 edges, within the 9-cycle bound:

=====  ===========================================================================
cycle  stage
=====  ===========================================================================
0      read address register drives the bank
1      bank read data captured beside the bank, half-word selected, zero fill
2      read crossbar, captured at the butterfly
3      add and subtract
4      twiddle multiply, partial products
5      twiddle multiply, final addition
6      exponent shift, round half even, saturation, peak flags
7      write crossbar, captured beside the bank
8      registered write into the bank
=====  ===========================================================================

Window unit
-----------

After both transforms of a pass on comb c, the window unit serves each enabled user of the
committed table whose comb is c, in table order. User u has a window start S (tap index) and a
length N (1 to 128). Its taps are n = (S + d) mod 1,024 for d = 0..N-1, read one word a cycle at
index ``bitrev10(n)``, with a from half-word A and b from half-word B.

The two symbols' exponents EA and EB are aligned to e = max(EA, EB)::

    a = rhe(a, e - EA)        b = rhe(b, e - EB)           per component

For each tap the unit forms, with H = N >>> 1 and phasor index t = (4*(d - H)) mod 1,024::

    power   P  = aI^2 + aQ^2 + bI^2 + bQ^2                 (at most 2^32)
    slope   SI = rhe(P*WI[t], 13)    SQ = rhe(P*WQ[t], 13)
    offset  OI = bI*aI + bQ*aQ       OQ = bQ*aI - bI*aQ

The phasor turns once per 256 taps, so the slope's angle is the power-weighted mean delay from the
window's centre in units of 256/2^16 taps. The five terms are added over the window in 48-bit
accumulators at scale 2^(2e).

Sums in the UE RAM
~~~~~~~~~~~~~~~~~~

A UE's sums run over 8 antennas and 2 pairs with different exponents, so they are kept as five
18-bit mantissas M[k] with one shared exponent X, standing for M[k] * 2^X. At the end of each
window the accumulators A[k] are normalized and added to the UE's stored sums:

1. r is the smallest r >= 0 for which every ``A[k] >>> r`` lies in [-2^17, 2^17);
   m[k] = A[k] >>> r and x = 2e + r.
2. The stored sums (M, X) are read from the UE word. On the comb's first pass of the slot (pair
   0, antenna 0) they are taken as zero with X = 0, and the loop state is kept.
3. Y = max(X, x); S[k] = (M[k] >>> (Y - X)) + (m[k] >>> (Y - x)).
4. If any S[k] lies outside [-2^17, 2^17), every S[k] becomes S[k] >>> 1 and Y becomes Y + 1.
5. (S, Y) is written back with the loop state unchanged.

The last pass always uses W[0], so tap components stay within 2^14, a tap's power within 2^30
and a window's within 2^37. The exponent field is 6 bits and is not saturated. Over every case
that the reference model runs, E stays at most 10 and Y well below 63, and the model checks that
Y never passes 63.

UE word
~~~~~~~

=========  =====================================================
bits       field
=========  =====================================================
[17:0]     power mantissa
[35:18]    slope mantissa, I
[53:36]    slope mantissa, Q
[71:54]    offset mantissa, I
[89:72]    offset mantissa, Q
[95:90]    shared exponent
[111:96]   timing loop residual, signed, 1/256 tap
[127:112]  frequency loop state, signed angle, 2^16 to a turn
=========  =====================================================

After core reset a sequencer writes zero to all 256 words, one a cycle. The element stream is not
ready until it finishes.

Estimator
---------

After the window phase of the last pass of comb c, the estimator serves each enabled user of that
comb in table order. It reads the UE word, runs the CORDIC on the slope mantissas and on the
offset mantissas, updates the loop state, writes the word back with the sums unchanged and pushes
one report into the report FIFO (8 entries). When the FIFO is full the estimator waits.

CORDIC
~~~~~~

The CORDIC works in vectoring mode on an 18-bit (I, Q) with 21-bit internal values and returns a
16-bit angle z, 2^16 to a turn::

    if I < 0:  x = -I, y = -Q, z = 0x8000       else:  x = I, y = Q, z = 0
    for i in 0..13:
      if y >= 0:  x, y, z = x + (y >>> i), y - (x >>> i), z + ATAN[i]
      else:       x, y, z = x - (y >>> i), y + (x >>> i), z - ATAN[i]
    angle = z mod 2^16

with ATAN = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1. Both updates of one
step read the values before the step. An input of exactly (0, 0) is taken apart and gives angle 0
(the iterations alone would give 18,181).

Loops
~~~~~

The timing loop keeps a residual R in 1/256 tap. With the slope angle θs as a signed 16-bit value
(1/256 tap, since the phasor turns once per 256 taps) and gain shift g_t (``CONTROL`` bits [3:2])::

    v  = R + (θs >>> g_t)                         (17 bits)
    c  = clamp(rhe(v, 13), -31, 32)               (one step is 32 taps)
    R' = sat16(v - c*8192)
    TA = c + 31                                   (6 bits; 31 means no change)

From release 1.1 the timing loop has a dead zone of d steps, with d from 0 to 3 in ``CONTROL``
bits [7:6]. Where the measured angle is inside it, ``|θs| < d*8192``, the loop holds: c = 0,
R' = R and TA = 31. Elsewhere it makes the step above. With d = 0 nothing is held and the loop
is that of release 1.0. The test is made on θs and not on v. Held errors would otherwise be
added into R slot after slot and leave later as a run of commands that overshoots.

The CORDIC gives odd angles only, so θs never equals the threshold d*8192 itself. The power and
the cosine of each tap's phasor are never negative, so the slope angle of a real window lies
within a quarter turn of zero (θs within ±16,385). A dead zone of 3 therefore holds every user,
and one of 2 holds every user but one whose energy sits almost wholly on the first tap of a
128-tap window. Angles beyond a quarter turn reach the loop only from sums written over the ring.

The frequency loop keeps a filtered angle F. With the offset angle θf and gain shift g_f
(``CONTROL`` bits [5:4])::

    diff = (θf - F) mod 2^16, read as signed
    F'   = (F + (diff >>> g_f)) mod 2^16

F' is the frequency-offset report, an angle of the phase advance between the two symbols of a
pair. The loop state is kept across slots; only a core reset (through the UE RAM clear) or a ring
write of the UE word changes it otherwise. With 17-bit v the command stays within 23 to 39, so the
clamp and the saturation are guards that do not act.

Report
~~~~~~

==========  ======================================
bits        field
==========  ======================================
[7:0]       UE number
[9:8]       comb
[15:10]     timing-advance command TA
[31:16]     frequency-offset report F'
[47:32]     slope angle θs
[53:48]     shared exponent Y of the sums
[63:54]     power mantissa bits [17:8]
==========  ======================================

The power mantissa is never negative, so bit 63 is always zero. A user with no energy in its window
has a power field of zero and TA 31.

Registers and ring
------------------

The ring node is the only logic on ``ring_clk``. It parses packets, forwards those for other
nodes, and passes accesses for this node to the core one at a time through a four-phase
request and acknowledge handshake with held address and data. Every register, both user tables
and the status counters are on ``core_clk``. The user table has a staging copy, written by the
ring, and a committed copy, used by the datapath. A commit copies the staging copy into the
committed copy in one core cycle at the next slot boundary (see Slot structure).

Clocks, resets and modes
------------------------

=============  =====================  ==========================================
clock          frequency              logic
=============  =====================  ==========================================
``core_clk``   1,105.92 MHz (904 ps)  everything but the ring node
``ring_clk``   100 MHz, asynchronous  the ring node
=============  =====================  ==========================================

Every flip-flop has a synchronous reset or none, because the kit's scan flops have no
asynchronous reset. ``core_rst_n`` and ``ring_rst_n`` are asynchronous at the pins. Each goes
through a two-flop synchronizer in its own domain, bypassed by ``test_mode``, and is also
synchronized into the other domain. A clock gate's enable is its functional enable OR the domain's
synchronized reset, so every gated flop sees the reset, and the test enable is ``scan_en`` OR
``test_mode``. The reset synchronizers are never gated.

A core reset alone clears the engine, the FIFO, the registers and both user tables, clears the UE
RAM, and holds ``s_axis_tready`` and ``rpt_valid`` low until the UE RAM is cleared. The sequence
RAM keeps its contents. A ring reset alone clears the ring node and holds ``ring_out_valid`` low;
the core keeps running on its committed configuration.

Register handshake
~~~~~~~~~~~~~~~~~~

The ring node raises ``request`` with address, data and direction held, the core performs the
access and raises ``acknowledge`` with the response held, the node lowers ``request`` and the core
lowers ``acknowledge``. The node raises a new request only when it sees ``acknowledge`` low, so a
reset of either end can never start an access of its own.

A short core reset must still be seen by the ring. The core therefore announces each reset: from
its reset it holds a ``core_resetting`` level high until the node has echoed it back through its
synchronizer, then low until the echo is low again, and only then serves requests. While the node
sees ``core_resetting`` high it answers every core access with a NACK, including one that was
pending. A pending write met by a core reset is answered with NACK whether or not it took effect,
and the reset clears what it wrote except in the sequence RAM.

The ring reset reaches the core through its own synchronizer and clears the core's end of the
handshake. The node's own reset comes up to two ring cycles later than the core sees the pin, so
the node's old request can still be high when the core end is released. The core end therefore
takes no request after a reset until it has seen request low. Each reset pin must be held low for
at least two cycles of its own clock. A request is never lost to a ring reset in a way that the host could observe, because
the ring reset also discards the packet that carried it.

Clock tree
~~~~~~~~~~

``core_clk`` enters through a BUFx24 at its pin, which drives two trees: one to the clock gates
and one to the ungated registers. The SRAM clock pins hang on the register tree, each with a
BUFx12 of its own. A bank's buffer is fed from the net that feeds its nearest leaf buffer. The two
256x128 SRAMs load their buffers about four times as much, so theirs are fed one level higher
up, through two BUFx4f, which brings their pins near the flops' mean arrival (flow of a53321d). A clock gate with more than 256 registers is cloned before the tree is built,
one clone for every 256, each on the gate's own CLK, ENA and SE nets and placed at the centre of
its share of the registers. The eight such gates (the four butterflies', the engine's, the
committed user table's, and the window's finish and tap stage 6 gates) have 16 clones. All clock buffers and
gates are SLVT. Below the root buffer a gate sees four to six buffers and its registers two or
three more, and an ungated register sees eight.

On placement estimates (tree stage of commit f05c141 on the second full pass's placement, run
record "Clock tree redesign"):

======  ==============  ==========  ================
corner  insertion, ps   skew, ps    clock slew, ps
======  ==============  ==========  ================
SS      322.6           63.2        76.5
FF      217.1           48.0        68.5
======  ==============  ==========  ================

Modes
~~~~~

``func`` is the mission mode. ``shift`` is scan shift with both clocks at 10 ns, ``scan_en`` and
``test_mode`` high. There are 16 scan chains. A chain never mixes the two clocks and never ends on
a synchronizer's first stage.

Size
----

The block is planned at about 92,000 cells after synthesis and about 95,000 placed cells without
taps, with ``LANES`` at 8. The statement of work estimated about 52,000 placed cells, with 8 lanes
planned and 4 to 8 accepted (statement of work, Function). We keep 8 lanes, since they set the
transform length. At 4 lanes a transform takes 2,641 cycles (see Address schedule) against the
bound of 1,370, and the slot bound holds only for smaller window sets (see Throughput). An earlier
synthesis put the engine at 18,657 cells with 4 lanes, which would have brought the block to about
75,500 cells, still far above the estimate (run record Size and lane count).

The breakdown below is the synthesis of the frozen RTL (0fb48f3) in the second full pass, with
the flow's settings of commit a5e489a (the slow corner, LVT and RVT cells, ``-noabc`` and every
module boundary kept). Yosys's statistics by module are added up by unit. Clock
gates are counted in the unit that they gate, and the ten macros are left out.

=======================================  ========  ========  ==========  ==========  ======
unit                                     first     cells     flip-flops  area, um2   share
                                         estimate
=======================================  ========  ========  ==========  ==========  ======
engine (8 lanes)                         27,000    35,025    2,441       4,317       38.1%
window                                   7,000     24,362    2,082       3,007       26.5%
estimator                                6,000     10,555    1,552       1,410       11.5%
registers and ring node                  5,000     10,552    3,062       1,634       11.5%
ingest                                   3,000     6,164     578         779         6.7%
bank registers                                     4,008     760         481         4.4%
UE RAM port                                        854       150         106         0.9%
sequencer, reset synchronizers, top      1,000     337       62          41          0.4%
hold and clock buffers                   4,000
total                                    53,000    91,857    10,687      11,775      100%
=======================================  ========  ========  ==========  ==========  ======

The first estimate is the plan's split by unit. Each unit's share comes from the following:

* Engine. Each of the four butterflies forms its rotation from three real products (18 x 14 and
  twice 17 x 15 bits), kept as Booth partial products reduced to two carry-save rows so that the
  multiply fits two cycles (see Pipeline). The twelve multipliers take 15,716 cells. The
  butterflies' adders, rounding, saturation and peak flags, with 2,108 pipeline flops, take
  12,202, and each butterfly has a twiddle table of its own (2,357 in all). The two crossbars
  move eight 32-bit points each way (1,472 cells each), and the two address generators and the
  engine's control, which carries a copy of the pass and cycle counters along with every point,
  take 1,801.
* Window. The tap pipeline takes one tap a cycle and forms six 17-bit squares for power and
  offset, two 48-bit products of power and phasor for the slope, and five 48-bit sums, pipelined
  so that every stage fits 904 ps, with 1,515 flops (17,468 cells, and 653 in its phasor table).
  The window's own 6,221 cells walk the user table and, at the end of each user, normalize the five sums and add them to
  the stored ones with a shift on each side (see Sums in the UE RAM).
* Estimator. The CORDIC has 15 stages on 21-bit values, one iteration a stage, because two
  dependent 21-bit additions do not fit one cycle (7,214 cells, 751 flops). The report FIFO keeps
  eight 64-bit reports in flops (1,715 cells, 520 flops), and the loops and the held UE word take
  1,602.
* Registers and ring node. The staging and committed user tables keep 48 entries of 28 bits each
  in flops on ``core_clk``, 2,688 of the 3,062 flops. The committed table is read by the window
  unit and the estimator, and the ring reads both tables, so four 48-way read multiplexers follow
  them. The ring node takes 747 cells.
* Ingest. The conjugate multiply takes four 16 x 12 products with round-half-even and
  saturation, beside the order check of every element and the held sequence word.
* Bank registers. Every bank pin is driven from a register beside the bank, engine reads are
  captured there with the half-word selected and zero fill applied, and the multiplexers for the
  engine, the ingest and the window unit sit in front of the registers.
* UE RAM port. Every RAM pin is driven from a register, with the lock arbiter and the clear after
  reset.

Placement removes the 7,670 buffers of synthesis, and repair and the clock tree add their own.
In the final database of the second pass the units hold 84,186 cells, the same as synthesis
without its buffers and one tie cell. Setup, slew and capacitance repair added 4,583 buffers,
hold repair 4,457 cells and the clock tree 1,373 buffers, 94,599 placed cells in all, and 99,425
with the 4,826 taps. That is within the sign-off's ceiling of 104,000 placed cells.

Floorplan
---------

The outline is a rectangle 1.5 times as wide as it is tall, sized so that the standard cells after
scan insertion plus the macros fill 46% of the core at global placement. Data flows from west to
east. The sequence RAM stands in the north-west corner with its pins facing east, the UE RAM in the
north-east corner with its pins facing west, and the eight banks in a cluster in the middle: four
columns of two, columns 1 and 3 mirrored, columns 1 and 2 facing pin channel A (banks 0 to 3) and
columns 3 and 4 facing channel B (banks 4 to 7). No unit is fenced, so the placer decides where
each one lies, and Release layout below gives where it put them. Signal wires route on M2 to M7,
M1 carries only pin access, and M8 and M9 carry power only.

The trial outline was derived from the first synthesis of the full RTL:

==========================================  ===============
item                                        area, um2
==========================================  ===============
standard cells (97,495 cells)               12,360
scan flops, 10,714 x 0.0729 um2 more        781
taps                                        100
macros (2 x 1,404.5 + 8 x 280.9)            5,056
total                                       18,300
core at 46%                                 39,780
==========================================  ===============

The core height is a whole number of 2.16 um steps (75), so that the corner RAMs stand flush with
the core edges and their pins fall on M4 tracks. That gives a core of 245.16 x 162.00 um, and a
2.16 um margin on every side gives a die of 249.48 x 166.32 um. Every macro has a 2.16 um halo, and
each pin channel of the bank cluster is 20 um wide. The first estimate of 52,000 cells would
have given a core of about 190 x 127 um, and Size gives the reasons for the larger design. The
first full pass was laid out on this outline.

Release layout
~~~~~~~~~~~~~~

The figures below come from the final database of the release run of release 1.0. That run
uses the frozen outline (see RTL freeze), a die of 246.24 x 164.16 um with its origin at the
south-west corner and a core from (2.16, 2.16) to (244.08, 162.00) um. The macros stand at:

=================================  ==================  ==================
macro                              x, um               y, um
=================================  ==================  ==================
sequence RAM                       2.16 to 18.88       78.00 to 162.00
UE RAM                             227.36 to 244.08    78.00 to 162.00
bank column 1 (banks 0 and 1)      86.40 to 94.76      48.48 to 115.68
bank column 2 (banks 2 and 3)      114.75 to 123.11    48.48 to 115.68
bank column 3 (banks 4 and 5)      123.12 to 131.48    48.48 to 115.68
bank column 4 (banks 6 and 7)      151.47 to 159.83    48.48 to 115.68
=================================  ==================  ==================

Both RAMs stand flush with the core's north edge and reach down to about the middle of the die. In
each bank column the even bank takes the lower half (48.48 to 82.08 um) and the odd bank the upper
half. Columns 2 and 3 abut, so the cluster is centred on the core with channel A from 94.76 to
114.75 um and channel B from 131.48 to 151.47 um, and every bank's pins face its channel.

Each unit's region below is the span in x and in y that holds the middle 90% of its cell area,
with the centre of that area. Tie cells are not counted.

=================  ========  ==========  ============  ============  ============
unit               cells     area, um2   x, um         y, um         centre, um
=================  ========  ==========  ============  ============  ============
``u_engine``       33,308    4,348       19 to 173     7 to 84       (90, 39)
``u_window``       23,235    3,086       163 to 232    26 to 120     (196, 70)
``u_estimator``    9,842     1,462       138 to 217    106 to 156    (172, 135)
``u_regs``         9,712     1,768       43 to 136     122 to 155    (88, 139)
``u_ingest``       5,696     785         26 to 78      79 to 114     (53, 95)
``u_banks``        4,671     601         89 to 149     42 to 102     (123, 66)
``u_ue_port``      763       114         130 to 224    120 to 146    (191, 129)
``u_ring_node``    758       104         29 to 46      122 to 135    (37, 128)
=================  ========  ==========  ============  ============  ============

The engine lies south and west of the cluster. It takes the whole south of the core from the west
edge to about x = 200 um, and north of that it fills the west side of the cluster up to about
y = 80 um, below the ingest. Butterflies 1 to 3 lie in the south band, with their twiddle tables
near the south edge of the core. Butterfly 0 lies west of the cluster (x 5 to 77 um, y 50 to
77 um), and its twiddle table sits beside the ingest, west of bank column 1. The read crossbar lies
at the south mouth of channel A (x 85 to 122 um, y 33 to 42 um). The write crossbar sits in the
channels, about two thirds of it in channel A, and both address generators sit in channel A.

The window fills the east of the core between the cluster and the east edge, from below the UE RAM
down to about y = 20 um, with its tap pipeline in the southern part. North of the cluster the
register block takes the west part, from the ring node to about x = 136 um, and the estimator the
east part up to the UE RAM. The UE RAM port's few cells are spread through the estimator's region
toward the UE RAM. The ingest lies west of the cluster, between the sequence RAM and bank column 1,
and the ring node sits north of the ingest beside the sequence RAM. Nearly two thirds of the bank
logic sits in the two channels, and most of the rest along the cluster's south side.

RTL freeze
----------

The RTL is frozen at the commit named in the README. Any later change to ``rtl/`` needs a reason
from a report, a review or a failing test, and the commit that makes it cites that reason.

The frozen outline is derived from the frozen netlist after scan insertion, in the same way. The
frozen RTL synthesizes to 91,857 standard cells of 11,775 um2 beside the ten macros, and scan adds
0.0729 um2 to each of its 10,687 flops:

==========================================  ===============
item                                        area, um2
==========================================  ===============
standard cells after scan (91,857 cells)    12,554
taps (4,880 on the trial outline)           142
macros                                      5,056
total                                       17,752
core at 46%                                 38,591
==========================================  ===============

The die is 1.5 times as wide as it is tall, and the core is the die less the 2.16 um margin on each
side, so a die height of H gives a core of (1.5 H - 4.32) x (H - 4.32). Setting that to the core
area gives H = 164.00 um. The core height must be a whole number of 2.16 um steps, and the
nearest is 74 steps, 159.84 um. The frozen outline is then:

==========================================  ===================
item                                        size
==========================================  ===================
die                                         246.24 x 164.16 um
core                                        241.92 x 159.84 um
utilization at global placement             45.9%
==========================================  ===================

The layout flow uses this outline from the second pass to GDS on.

Throughput
----------

The ingest takes one element a cycle, so the two symbols of a pass take 2L cycles at full rate.
From a pass's last element to the next pass's first element the block takes 2T + 66 to 67 cycles
when no user is on the comb, T being the transform length (see Address schedule; run record Slot
time). That is 2,788
to 2,789 cycles at 8 lanes and 5,348 to 5,349 at 4. The window phase does not overlap the
transforms. It adds each user's window length and about 20 cycles for the read-modify-write of
the user's UE word.

A slot must take at most 553,000 cycles (0.5 ms). With L = 816 and 48 users, 12 on each comb, a
slot takes these times from its first element to its last report (run record Slot time):

=====  =======================  ============
lanes  window of every user     slot, cycles
=====  =======================  ============
8      128 taps                 396,844
4      128 taps                 560,684
4      85 taps                  527,660
=====  =======================  ============

For example, at 8 lanes with 128-tap windows a pass takes about 1,632 + 2,789 + 12 * 148 = 6,197
cycles, so the 64 passes take about 396,600 of the slot's 396,844 cycles. At 4 lanes the bound
holds only for smaller window sets. The workload slot of 48 users, with 1,024 taps on each comb,
takes 364,077 cycles at 8 lanes in the testbench's workload run.

Release 1.1
-----------

From release 1.1 the timing loop has a dead zone (see Loops). The make targets that this section
names are those of commit 7e6e5ea, the last whose Makefile builds the ECO. The change is made as
a functional ECO on the signed-off 1.0 layout, as the statement of work asks for (Verification and sign-off).
The 1.0 RTL, constraints and flow scripts are left as they are, so make still rebuilds the 1.0
database from them. The RTL, model and testbench change is one patch (``eco/dead_zone.patch``)
that ``make eco-tree`` applies to a copy under ``build/eco/tree``. That copy is synthesized with
the 1.0 settings (``make eco-synth``), and its netlist is the reference of the equivalence check.

Base
~~~~

The ECO starts from the 1.0 database after its timing ECO and before fill
(``build/flow/eco.odb``). Fillers and decaps are placed after the change, so the sites that new
cells take are not counted as moved cells. ``eco/base.digest`` holds SHA-256 digests of that
database's placement (the DEF components) and wiring (regular and special nets) as it was
released. ``make eco-base`` recomputes both from the rebuilt base, and the ECO build stops on any
difference.

Change
~~~~~~

``eco/dead_zone.tcl`` finds every object by a query on the base and checks the structure that it
relies on, so a different base stops the script instead of patching the wrong gate.

=======================  =====  ==========================================================
part                     cells  how it is made
=======================  =====  ==========================================================
``CONTROL`` bits [7:6]   6      two scan flops beside bit 4, on bit 4's clock leaf and scan
                                enable, each with a NAND2 and an OA211 that copy bit 4's
                                keep-or-write gate on the same write strobe and reset
read-back                2      one OA21 a bit, which ANDs "address nibble is 1 and bit set"
                                into the gate where the bit's register value meets the
                                register select, as bit 4's read term does
residual bits [15:14]    6      1.0 synthesis merged residual bits [15:13], which were all
                                the rounded step's sign. A held residual keeps all 16 bits,
                                so bits 14 and 15 get flops beside bit 13, each with an
                                inverter and a copy of bit 13's load gate, and the UE port's
                                write-data gates of bits 110 and 111 move to them
compare                  12     beside the slope-angle flops (see below)
update select            2      hold in the update state (NOR2) and its complement (OR2)
hold selects             38     a NAND2 and an OA21 on each residual bit, an OR2 on command
                                bits [4:0] and an AND2 on bit 5, since TA 31 is 011111
buffers                  7      five BUFx4 on the update select (37 loads, by place in groups
                                of eight), one on each ``d`` net at its estimator end, where
                                those loads are over 40 um from the flop
=======================  =====  ==========================================================

The compare works on the slope angle's inverted flop outputs. With u the angle's bits [14:13],
inverted for a positive angle, ``|θs| < d*8192`` holds exactly when u + d >= 4, except for a
negative angle whose bits [12:0] are zero (an exact multiple of 8,192), which needs u + d >= 5. For
example, θs = -8,191 with d = 1 has u = 3 and holds, while θs = -8,192 also has u = 3 but its
magnitude is not below 8,192, so the loop makes its 1.0 update. Twelve cells do this: two XOR2
for u, an OR2, a MAJ and three XOR2/XNOR2 for the sum's carry and low bits, three AND5 for the
zero test of bits [12:0], a NOR3 and an AO21. We checked the gates against ``|θs| < d*8192`` for
every θs and d before they went into the script.

New cells start at the middle of the 1.0 pins on their nets and are legalized with every 1.0 cell
locked, so no 1.0 cell moves. The four new flops join the chains of their neighbours, ``CONTROL``
bits 6 and 7 after bit 4 and residual bits 14 and 15 after bit 13, so two chains grow by two
flops each. The chains' new lengths are those of the scan-shift check on the ECO's netlist.

Goals
~~~~~

The plan above adds 73 cells. The sign-off configuration of release 1.1 allows 100, which leaves
27 for the timing ECO stage, no moved cell, and 400 rerouted nets: the 69 nets of 1.0 whose pins
change, the 73 new ones and room for the router's repairs around them.

Route and sign-off
~~~~~~~~~~~~~~~~~~

The ECO runs global route incrementally, and the detailed router then routes every net without a
wire. The router works through the whole block in such a route (pin access and a pass over every
region). The M1 and M2 spacing of the tree builder's non-default rules is set to the layers' own
for the route and put back after it, since the router held the clock nets' doubled spacing
against the rails as violations that it could not repair. Where the route does not converge, the
fallback is to remove every signal wire, keep the guides and route in full, which the frozen
items (placement, pins and outline) allow. The 1.0 timing ECO stage, fill and GDS then run
unchanged on the ECO's database, in a work folder whose ``build/flow`` is ``build/eco/flow``.
``signoff/kootenay_srs_eco.toml`` is the 1.0 configuration with the copy's design, the ECO's files,
a ``[frozen]`` table and the goals above. ``eco/signoff_config.py`` writes it, and CI checks that
it is current.

Release 1.2: the 1,228.8 MHz grade
----------------------------------

From release 1.2 the block has a second grade, for a chip variant that clocks its baseband at ten
times the 122.88 MHz sample clock. The grade has the function of release 1.1, unchanged, and is
implemented anew at an 813 ps ``core_clk`` (1/1,228.8 MHz = 813.8 ps, rounded down as 904 was)
as a drop-in for the same place on the chip. The 1,105.92 MHz releases stay as they are.

Where the grade differs:

- ``core_clk`` is 813 ps in the functional mode, with the same corner, OCV and uncertainties;
  the three bounds of one core period (the reset pins and both crossing directions) are 813 ps.
  Its functional constraints are ``constraints/func_1229.sdc``, written from
  ``constraints/func.sdc`` by ``grade/sdc.py``; the shift mode is 1.0's.
- The static IR analysis takes the SRAMs at 2.8 mW a data bank and 3.4 mW a 256x128 RAM (2.5 and
  3 mW times 10/9, rounded up); the limit is 3% per rail as before.
- The throughput bounds stay in cycles: 1,370 a transform and 553,000 a slot, which is 0.45 ms
  at 813 ps; the bank read to write bound stays 9 cycles. The ring clock, scan shift, port
  budgets (absolute, from the mean clock arrival), insertion and skew limits, layers, SLVT share,
  cell ceiling and outline are 1.0's.

The grade keeps 1.1's outline, pin positions and layers, and the M8 and M9 straps at the same
pitch and offsets, so that the chip's bumps and routes to the block serve either grade; the 1.0
floorplan and grid are kept whole (the grade's worst paths are bound by cell delay, not wire).

Build
~~~~~

The grade's RTL is the patched copy of release 1.1 (``build/eco/tree``). Its design description
``build/g1229/design.json`` is written by ``grade/design.py`` from the copy's and differs only in
``core_clk`` (0.813 ns) and the flow's SDC. It builds under ``build/g1229`` by the same stage
rules as 1.0, run in a work folder (``build/g1229/work``) whose ``build/flow`` is the grade's,
whose ``constraints/func.sdc`` is the grade's SDC and whose ``design.json`` is the grade's. Where
``grade/flow`` has a script of a stage's name, that script runs the shared stage and then the
grade's own step:

- placement: a private fan-in for each register that the ring node's crossing reaches (copies of
  the ring node's shared gates), so that hold repair on the ring clock's paths puts no delay cells
  on the crossing; and ``rpt_ready``'s port buffer beside its pin;
- clock tree: the report FIFO's entries 1 to 7 clocked later, through clock buffers ahead of
  their clock gates, since ``rpt_ready`` reaches them with 343 ps from the mean arrival. The
  entries are port registers, so the shift is bounded by the limits themselves: buffers are
  added one a round while each entry's registers stay within 5% of the period of the mean
  arrival of all ``core_clk`` registers at both corners and within the 80 ps skew limit, each
  less 6 ps (in the release build, two buffers on entries 1 to 5 and one on entries 6 and 7, 20
  to 44 ps); and, in the 1229 grade alone, the scan chains restitched in clock-leaf order
  (``grade/scan_order.tcl``): each ``core_clk`` chain keeps its flops and its ends, and the flops
  between follow by nearest neighbour, preferring the same clock leaf and then a flop whose clock
  arrives no later, so that fewer links need a hold delay; the delay cells of old links go, and a
  hold repair serves the new ones;
- global route: each clock leaf with a register clock pin over 50 ps of slew at SS on the
  global route's parasitics is split in two, a second buffer of the leaf buffer's cell driving
  the farther half of its sinks (the timing ECO's split, applied ahead of the detailed route so
  that it needs no reroute of the die; the ECO still applies its own limit of 60 ps at SS after
  the route); then the route gate's figures in the functional mode, with the test controls held
  at 0 as sign-off holds them;
- final: the shared final stage written out with one step more ahead of the fill: a signal net
  that holds a driver and nothing else is taken off the database (in the release build one,
  ``seq_length[10]``, whose inverter in the register block feeds a bit that the ingest unit
  does not read; the inverter stays with its output open). Sign-off's extraction writes no such
  net. The hand-off read-back still counts the inverter's open output as a driver without
  parasitics, so the grade's SPEF views fail it (README, Release 1.2).

Synthesis at 813 ps gives the same netlist as at 904 ps. In release 1.2 the timing ECO stage of
the grade swapped threshold voltages only (``ECO_CELLS=0``); from release 1.3 it also adds cells
where a miss remains, as the 1.0 flow's does, and, where the swaps leave ``core_clk``'s skew at
SS over 77 ps (the 80 ps limit less 3), it swaps clock cells one flavour faster on the latest
sink's clock path or one slower on the earliest's, keeping a swap only if the skew falls and the
timing holds (``swap_skew`` in ``flow/eco_swap.tcl``). ``make signoff-1229`` builds all of this from a
clean checkout and signs off ``signoff/kootenay_srs_1229.toml``, which ``grade/signoff_config.py``
writes from the 1.0 configuration with the grade's locked limits, description, files and SDC.
``make grade-handoff`` writes the grade's views with its 813 ps constraints, and shift-mode
Liberty views besides.

The 1.1 final database's placement and wiring digest is committed (``eco/final.digest``) beside
the 1.0 base's, with the ECO's other scripts.

Release 1.3: port mends at both grades
--------------------------------------

Release 1.3 mends four faults at the ports in the patched copy, which therefore holds the dead
zone and the mends: the window hold after an abandoned slot (Order checking), the sequence RAM
port claims of the ingest and the load edge of the slot's length (Ingest; Kootenay-SRS interface,
Meetings), and the zero data of a NACKed read. The function is otherwise release 1.1's.

The mended RTL is laid out anew, not by ECO, at both clocks, by the grade build above: the 1229
grade at 813 ps as described, and the 1106 grade at 904 ps with ``constraints/func.sdc``, the
locked limits of 1.0 and ``signoff/kootenay_srs_1106.toml``, under ``build/g1106``. Both take the
same ``grade/flow`` steps. ``make signoff`` builds and signs off 1.0 and then the 1106 grade;
``make signoff-1229`` does the same for the 1229 grade. Release 1.1's ECO scripts stay in
``eco/`` outside the build.
