Kootenay-SRS interface
======================

This page gives what is seen at the ports and registers of ``kootenay_srs``, fully enough to
verify the block from outside. The arithmetic behind the reports is in the specification
(Kootenay-SRS specification).

Ports
-----

=====================  ===  =====  ==========  ===============================================
port                   dir  width  clock       meaning
=====================  ===  =====  ==========  ===============================================
``core_clk``           in   1                  core clock, 1,105.92 MHz, south edge centre
``core_rst_n``         in   1      async       core reset, active low
``s_axis_tvalid``      in   1      core_clk    element valid
``s_axis_tready``      out  1      core_clk    element accepted when both are high
``s_axis_tdata``       in   32     core_clk    Q in [31:16], I in [15:0], signed
``s_axis_tuser``       in   7      core_clk    antenna [2:0], symbol [4:3], comb [6:5]
``s_axis_tlast``       in   1      core_clk    last element of a symbol
``rpt_valid``          out  1      core_clk    report valid
``rpt_ready``          in   1      core_clk    report taken when both are high
``rpt_data``           out  64     core_clk    report word
``ring_clk``           in   1                  ring clock, 100 MHz
``ring_rst_n``         in   1      async       ring node reset, active low
``ring_in_valid``      in   1      ring_clk    byte valid; one burst is one packet
``ring_in_data``       in   8      ring_clk    packet byte
``ring_out_valid``     out  1      ring_clk    byte valid
``ring_out_data``      out  8      ring_clk    packet byte
``scan_en``            in   1      both        scan shift enable
``test_mode``          in   1      static      test mode: reset synchronizers bypassed
``scan_in``            in   16     both        scan chain inputs
``scan_out``           out  16     both        scan chain outputs
=====================  ===  =====  ==========  ===============================================

Both streams follow the AXI4-Stream rules: a transfer happens on a rising edge of ``core_clk``
with valid and ready high, and valid, once raised, is held with its data until the transfer.
``s_axis_tready`` and ``rpt_valid`` are low from the third ``core_clk`` edge after ``core_rst_n``
falls until the UE RAM clear ends. An element taken before that edge is lost with the reset.

Element stream
--------------

The order of symbols in a slot and the checks on TUSER and TLAST are in the specification (Slot
structure and Order checking). ``s_axis_tready`` is high only while ``CONTROL.enable`` is set, in
the ingest phases and at the slot boundary. At the slot boundary ready stays high while
mismatching elements are discarded. An element that breaks the order is accepted, discarded,
counted in ``ORDER_ERRORS``, and sends the block back to the slot boundary. An order error on a
slot's first element is counted and starts no slot.

A commit is carried out only at the slot boundary, and a new slot never starts past a pending
commit. At the slot boundary with a commit pending, ready is low until the commit has been carried
out. In an ingest phase with a commit pending, ready drops for one cycle after every element with
TLAST, because an order error on that element would make the next element a possible first
element of a slot.

Report stream
-------------

One 64-bit report leaves for each enabled user of a comb after that comb's last pass. Reports of
one comb leave in user-table order, and combs in slot order. The field map is in the specification
(Report). The FIFO holds 8 reports, counting the one on ``rpt_data``.

While ``rpt_ready`` is low the FIFO fills, and the estimator then waits with its comb unfinished.
It takes the UE RAM for a user only when the FIFO has room, so while it waits it holds no
read-modify-write open, and the window unit and the ring keep their access to the UE RAM. The
rest of the datapath runs on until it needs the estimator or the comb that the estimator serves.
A held report stream therefore holds the element stream (ready low) in three places:

* After the window phase of a comb's last pass, the next pass's ingest, or after comb 3 the slot
  boundary, waits until the estimator has finished its previous comb and taken this one. Ready
  stays low after that pass's last element meanwhile.
* At the slot boundary with a commit pending, ready stays low until the estimator has finished the
  previous slot's users and the commit has been carried out.
* After an abandoned slot, the window phase of a comb's first pass (pair 0, antenna 0) waits while
  the estimator still serves the same comb. Ready stays low after that pass's last element until
  the estimator has finished the comb and the window phase has run. The abandoned slot's users of
  that comb are thus reported from that slot's sums (Kootenay-SRS specification, Order checking).

Register ring
-------------

The ring is a daisy chain of nodes, one per block, closed back to the host. A packet is one burst
of ``ring_in_valid``: consecutive cycles with the bytes below. A node stores each burst, checks its
length against its header when the burst ends, and then consumes, forwards or drops it.

Packet format
~~~~~~~~~~~~~

====  ===============================================================================
byte  contents
====  ===============================================================================
0     header: command [7:6], hop count [5:0]
1     address [15:8]
2     address [7:0]
3-6   data [31:24], [23:16], [15:8], [7:0] (write requests and responses only)
====  ===============================================================================

=======  =========  ======  ===========================================================
command  meaning    length  handling
=======  =========  ======  ===========================================================
0        read       3       hop count 0: consumed; else forwarded with hop count - 1
1        write      7       hop count 0: consumed; else forwarded with hop count - 1
2        ACK        7       forwarded unchanged
3        NACK       7       forwarded unchanged
=======  =========  ======  ===========================================================

A consumed request is answered with a response packet (command ACK or NACK, hop count 0, the
request's address, and the read data, or for a write the written data) sent from this node's
output. The host reaches the n-th node on the ring with hop count n-1.

A node forwards or answers one packet at a time. The host keeps one packet outstanding on the
whole ring and waits for it to return, or for a time-out, before sending the next one. Bursts are
separated by at least one idle cycle. A forwarded packet's first byte is driven at most 3
``ring_clk`` edges after the edge that samples its last byte. A response leaves when the core has
answered, at most 30 ring cycles from the request's last byte to the response's first byte for a
register, and at most 200 for a RAM access. A RAM access can wait for the ingest's sequence
reads or for an open read-modify-write on the UE RAM (see Meetings).

Bursts that the node drops, and counts in its drop counter (address 0xFFFF):

* a burst whose length differs from the one its command gives, or longer than 7 bytes,
* a burst that arrives while the node is still sending a forwarded packet or a response, that
  is, one whose first byte is sampled before the edge that samples the node's last output byte (a
  burst whose first byte is sampled at or after that edge is taken),
* a burst that arrives while an access of its own is pending in the core.

After a ring reset the node parses and forwards nothing until ``ring_in_valid`` has been low for
one cycle, so a burst cut by the reset is never taken for a packet. Such a burst is ignored, not
counted. ``ring_out_valid`` is low from the third ``ring_clk`` edge after ``ring_rst_n`` falls.

Register map
~~~~~~~~~~~~

Addresses are 16 bits and data 32 bits. An access to an address not in the table, a write to a
read-only register or a write out of range is answered with NACK and changes nothing.

===================  ====  ===========  =============================================================
address              kind  reset        contents
===================  ====  ===========  =============================================================
0x0000 ``ID``        RO    0x4B535253   block identifier
0x0001 ``CONTROL``   RW    0x00000028   [0] enable, [3:2] timing gain shift g_t, [5:4] frequency
                                        gain shift g_f, [7:6] timing dead zone d, 0 to 3 steps
                                        (from release 1.1)
0x0002 ``SEQ_LEN``   RW    816          [10:0] sequence length L, 1 to 1,024. A write is in range
                                        when its whole 32-bit value is 1 to 1,024
0x0003 ``COMMIT``    WO                 any write requests a commit of the staging table. A read is
                                        answered with ACK and 0
0x0004 ``STATUS``    RO                 [0] commit pending, [1] sequence writes allowed, [2] UE RAM
                                        clear running, [3] slot in progress, from the slot's first
                                        element until its last element is ingested (the
                                        complement of [1]), [4] estimator busy
0x0005               RO    0            ``ORDER_ERRORS``, [15:0], saturating
0x0006               RO    0            ``SLOTS``, [15:0], completed slots, wrapping. A slot is
                                        counted at the end of its last window phase
0x0007               RO    0            ``REPORTS``, [15:0], reports pushed, wrapping
0x0008               RO    0            ``TRANSFORM_CYCLES``, [15:0], length of the last transform
0x0100 + u           RW    0            staging user entry u, u = 0 to 47
0x0200 + u           RO    0            committed user entry u
0x4000 + 4w + j      RW                 sequence RAM word w = 0 to 255, part j = 0 to 2
0x8000 + 4u + j      RW    0            UE RAM word u = 0 to 255, part j = 0 to 3
0xFFFF               RO    0            node drop counter, [15:0], saturating, answered by the node
===================  ====  ===========  =============================================================

``TRANSFORM_CYCLES`` counts the clock edges of a transform, from the edge that loads its first
read address into the address register to the edge that writes its last point into a bank, both
included: 1,361 at 8 lanes.

``CONTROL`` keeps bits [7:0] and returns them on a read. Other bits written are ignored. Release
1.0 kept bits [5:0]. From release 1.1 bits [7:6] hold the dead zone of the timing loop, with reset
value 0, which behaves as release 1.0 (Kootenay-SRS specification, Loops). A response to a write
carries the written data, for NACK as well as ACK, and a NACKed read returns 0.

User entry:

=========  =====================================================
bits       field
=========  =====================================================
[7:0]      UE number, 0 to 255
[9:8]      comb
[19:10]    window start S, tap index
[26:20]    window length minus one (N = 1 to 128)
[30:27]    ignored on a write, read as zero
[31]       enable
=========  =====================================================

A UE number must appear in at most one enabled entry. With duplicates the block does not hang,
but the duplicated UE's sums mix. Each enabled entry still gets one report with its UE number and
comb, and the other fields of those reports are not defined.

RAM parts
~~~~~~~~~

Part j of a RAM word is bits [32*j +: 32]. A read returns part j of the word as it is in the RAM.
A write of the last part (part 2 of a sequence word, part 3 of a UE word) writes the whole word
from the held parts and this one. A write of any other part is held in the register block on
``core_clk``, cleared by a core reset and kept by a ring reset. There is one holding register for
each part, shared by the two RAMs, so the parts of one word must be written in a run without an
access to the other RAM's parts in between. A read or write of part 3 of a sequence word is
answered with NACK. A sequence-word write of any part during a slot is answered with NACK, and so
is one that is still waiting for the port when a slot starts.

Meetings
--------

Where two requests can meet on one address or resource, the outcome is as follows.

=========================================  ================================================================
meeting                                    outcome
=========================================  ================================================================
ring access to the sequence RAM while the  the ingest claims the port in the two cycles after the transfer
ingest reads it                            of an element that starts a word (index in the symbol a multiple
                                           of 4, and at the slot boundary only an element that can start a
                                           slot), which are the cycle before its sequence read and the
                                           cycle of the read. The access waits for a cycle outside these
                                           claims, at most four core cycles while a stream in slot order
                                           runs at full rate, and none if no element was transferred in
                                           the two cycles before. Reads are served during a slot. A stream
                                           out of slot order can claim the port in every cycle (TUSER 0
                                           and TLAST on every element, for example), and the access then
                                           waits until it stops. A read served between the elements of
                                           one word changes none of their products, because the ingest
                                           keeps the word that it read for the word's first element
ring write to the sequence RAM during a    answered with NACK from a slot's first element until its last
slot                                       element is ingested (``STATUS[1]`` low), and so is a write still
                                           waiting for the port when a slot starts. Writes at the slot
                                           boundary are allowed
ring write to ``SEQ_LEN`` at a slot's      a write that changes ``SEQ_LEN`` at the edge that transfers the
first element or during the slot           slot's first element, or earlier, is used by the slot. From the
                                           next edge until the slot's last element is ingested, writes are
                                           answered with NACK and ``SEQ_LEN`` keeps its value. The NACK
                                           starts after the transfer of any element that can start a slot
                                           (TUSER 0 after an element with TLAST, at the boundary), and
                                           lasts one cycle if that element ends in an order error
ring access to the UE RAM while the        the access waits until no datapath read-modify-write is open on
window unit or estimator uses it           the UE RAM, from its read to its write-back, even in cycles in
                                           which the port is free; the written word is then final
window unit or estimator request while a   the request waits until the ring access has read or written
ring access holds the UE RAM               its word, which it does in the cycle after its grant, and the
                                           read returns that word
UE RAM access during the clear after       waits until the clear has finished
core reset
window unit and estimator on the UE RAM    the window unit goes first; the other waits for the open
                                           read-modify-write to finish
window phase of a comb's first pass while  the window phase waits until the estimator has finished the
the estimator still serves that comb       comb, and the element stream is held meanwhile (see Report
(only after an abandoned slot)             stream)
staging write while a commit is pending    answered with NACK; the entry is unchanged
commit request while one is pending        ACK, no further effect
commit while a slot runs                   waits for the slot boundary and for the estimator to finish the
                                           previous slot's users; the next slot's first element waits too
ring write of ``CONTROL`` during a         from release 1.1: the estimator reads g_t in the first cycle of
comb's estimator phase                     a user's loop step and d and g_f in the second. A user whose
                                           step starts after the write takes the new values and one whose
                                           step has ended the old ones, so the reports of the comb change
                                           over at one user. A write that lands between the two cycles
                                           gives that user the old g_t with the new d and g_f
ring request while the core is in reset    NACK for every access to the core, including one already
or announcing its reset                    pending, while the drop counter is answered as usual. The
                                           NACKs go on for at most 10 ring cycles after ``core_rst_n``
                                           rises, and later requests are served
core reset during a pending write          NACK; whether the write took effect is not defined
ring reset during a pending access         the access may complete in the core; no response is sent
second request to this node while one is   dropped and counted; no response
pending
burst while the node's output is busy      dropped and counted
core reset alone                           core state, tables, counters and UE RAM cleared; ring node and
                                           its drop counter unchanged; streams not ready until UE RAM clear
                                           ends; stream realigned as in Order checking
ring reset alone                           ring node cleared, core runs on with its committed table
``rpt_ready`` low                          FIFO fills to 8, then the estimator waits; see Report stream
TUSER error, short or long symbol          element discarded, ``ORDER_ERRORS`` + 1, slot abandoned
``s_axis_tvalid`` low in a symbol          the ingest waits; there is no time-out
=========================================  ================================================================
