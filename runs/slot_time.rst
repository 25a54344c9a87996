Slot time
=========

The specification states the slot time and the pass overhead at 8 and at 4 lanes (Kootenay-SRS
specification, Throughput). ``checks/slot_time.sh`` measures them by RTL simulation. It copies the
patched RTL from ``build/eco/tree`` to ``build/slot_time``, sets the top's ``LANES`` default to 8
or 4 in the copy, and builds each copy in Verilator with ``checks/slot_time_tb.sv``, a bench that
drives the ports as the interface description gives them (Kootenay-SRS interface). The testbench's
own ``workload`` run does not serve here: its case folder is fixed, it holds ``TRANSFORM_CYCLES``
to its case's 1,361 and to the bound of 1,370 and the slot to 553,000 cycles, and it does not time
the gaps between passes.

``checks/slot_time_cases.py`` writes the cases with the patched copy's case generator and model.
Each case is one slot at L = 816, with the same received signal. In ``windows128`` and
``windows85`` there are 48 users, 12 on each comb, with windows of 128 or 85 taps. ``empty`` has no
user on any comb. Every run streams the slot at full rate with ``rpt_ready`` high, compares each
report with the model's, and reads ``ORDER_ERRORS`` 0, ``SLOTS`` 1, ``REPORTS`` and
``TRANSFORM_CYCLES`` over the ring. The script checks that ``TRANSFORM_CYCLES`` is 1,361 at
8 lanes and 2,641 at 4 in every run, so the lane count of each build is seen at the ports.

Cycles are core clock edges counted from one transfer to the other: from the slot's first element
to its last report, and from a pass's last element to the next pass's first element. The pass
overhead is the least and the greatest of the 63 gaps of the ``empty`` slot.

Run
---

``checks/slot_time.sh`` at 5071e52, with the patched copy current (its stamp matches the
sources). The script took 58 s with at most four simulations at a time and 4 build jobs, and no
process took more than 0.5 GB.

========================  ================  ================  ===========================
figure                    specification     measured          run
========================  ================  ================  ===========================
slot, 8 lanes, 128 taps   396,844           396,844           ``lanes8/windows128``
slot, 4 lanes, 128 taps   560,684           560,684           ``lanes4/windows128``
slot, 4 lanes, 85 taps    527,660           527,660           ``lanes4/windows85``
pass overhead, 8 lanes    2,788 to 2,789    2,788 to 2,789    ``lanes8/empty``
pass overhead, 4 lanes    5,348 to 5,349    5,348 to 5,349    ``lanes4/empty``
========================  ================  ================  ===========================

Every figure agrees with the specification. Counted with both end edges, as the testbench's
``workload`` run counts its slot, the three slots read one more: 396,845, 560,685 and 527,661.
The slot at 4 lanes with 128-tap windows is above the bound of 553,000 cycles, as the
specification says. With users on the comb the gaps between passes are 4,564 to 4,565 at 8 lanes
with 128 taps and 6,608 to 6,609 at 4 lanes with 85 taps. That is the pass overhead plus 148 and
105 cycles a user, each user's window and 20 cycles.

Bad input
---------

``SLOT_TIME_CASES`` names a folder of cases to run in place of fresh ones. In a copy of the cases
with the TUSER of element 50,000 of ``windows128`` changed from antenna 6 to antenna 7, the run
``lanes8/windows128`` stopped with ``SLOTS 0 and 12 of 48 reports after the last element`` and
the script ended with ``SLOT_TIME FAIL`` and status 1.

Not run
-------

One received signal was run. The 85-tap windows were not run at 8 lanes, and the gap from a slot's
last pass to the next slot's first element was not measured. The script's paths for a missing
tool, a missing patched copy and a time-out were not exercised.
