IR drop at the bank macros
==========================

Each of the eight data banks (``fakeregfile_128x64``, 8.36 x 33.6 um) draws about 8.6 mW in
the sign-off's workload, 12.3 mA on each rail, through 44 VDD and 44 VSS rails on M4 that run
across its whole width at a pitch of 0.768 um. The power grid joins those rails to the core
grid's M6 through M5 straps of the banks' own macro grid (0.12 um wide, 2.7 um pitch), and M6
(5.4 um pitch per rail) reaches the bumps through M7 to M9. The banks sit in four stacked pairs.
Banks 2 and 3 abut banks 4 and 5 side by side, 10 nm apart (x = 114.75 to 131.48 um).

The whole sign-off of the fourth pass without its ECO failed the IR-drop limit of 3% per rail,
at the pins of banks 3 and 5::

    fail drop/VDD: 3.2621 % (at most 3), 22.8 mV at u_banks/gen_bank[3].u_bank/u_macro (118.93, 99.024)
    fail drop/VSS: 3.4653 % (at most 3), 24.3 mV at u_banks/gen_bank[5].u_bank/u_macro (127.3, 98.64)

Cells within 4 um of banks 2 to 5 were at 7 to 8 mV (median) and at most 11.3 mV (VDD) and
12.7 mV (VSS), so about 10 mV were lost between a bank's pins and the core grid.

Cause
-----

pdngen leaves out a macro grid's shapes where they enter the halo (2.16 um) of another macro.
With one grid for all banks, each bank of an abutting pair lost the straps inside its
neighbour's halo: banks 2 to 5 had two strap pairs in place of three, and at every stacked seam
the straps of both banks stop 2.3 to 2.8 um short of it. The three rails of each supply on
either side of a seam had no via, and the upper bank's straps missed the M6 strap just above the
seam. Over bank 3 each VDD strap met M6 five times, so the bank's whole VDD current went through
10 crossings of V5. pdngen's V5 via for a strap of 0.12 um on M6 of 0.288 um
is an array of two bar cuts, 5.9 ohm in the sign-off's extraction (11.8 ohm per cut).

The sign-off's own current file (``ir/VDD.current.csv`` of the baseline run below) gives the
drop of each element between bank 3's pins and M6. In that network a bank's current enters each
M4 rail on the macro's centre line.

================================  ======  ================  ==============
element (bank 3, VDD)             count   largest current   largest drop
================================  ======  ================  ==============
M5 to M6 crossing (V5, 2 cuts)    10      1.41 mA           8.3 mV
M4 rail between the straps        41      0.24 mA           3.3 mV
M4 to M5 crossing (V4, 2 cuts)    82      0.42 mA           2.5 mV
M6 strap segment over the bank    5       0.58 mA           2.1 mV
M5 strap segment (0.768 um)       80      0.54 mA           1.6 mV
================================  ======  ================  ==============

So V5 carries most of the loss, and its cut count follows the number of straps and M6
crossings, which the halo took away.

Method
------

Each idea was judged with the sign-off's own ``ir`` check. A copy of the fourth pass's final
database (flow of af44035) lost its VDD and VSS special wiring and supply pins, and the grid
definitions of a modified copy of ``flow/pdn.tcl`` were run on it with ``pdngen`` and
``global_connect``. The project's sign-off configuration of 46e82ea, with only the database
changed (absolute paths, the limits file included), then ran with ``signoff run ... --only ir
-j 4`` (sign-off 1.6d, about 20 minutes a run). Rebuilt from the unchanged ``flow/pdn.tcl``,
the database's VDD and VSS wiring and pins equalled the original shape for shape (76,039
shapes), and the check gave 3.2621% and 3.4653% as above.

The rebuilt straps were laid over the routed signal wires and may short them, which this check
does not see. The count of routed M5 and M6 segments that a new strap touches, from the final
DEF, stands beside each result.

Results
-------

Worst drop of each rail, and the bank where it is:

=================================================  ==============  ==============  ============
grid                                               VDD             VSS             signal
                                                                                   segments hit
=================================================  ==============  ==============  ============
baseline, one grid for all banks                   3.26% (bank 3)  3.47% (bank 5)  0
M5 straps of 0.216 um, one grid                    2.86% (bank 3)  3.14% (bank 5)  4 on M5
a grid per bank, no halo toward a neighbour        2.67% (bank 2)  2.76% (bank 5)  0
a grid per bank, straps of 0.216 um (chosen)       2.47% (bank 2)  2.57% (bank 5)  4 on M5
a grid per bank, and M6 at 2.7 um over the banks   1.95% (bank 3)  2.01% (bank 5)  233 on M6
=================================================  ==============  ==============  ============

The runs are ``ir_base``, ``ir_basewide``, ``ir_halo``, ``ir_wide`` and ``ir_m6band``. The M6
idea adds core M6 straps half a pitch over from the
existing ones, over the banks' height and across the whole core width, since pdngen gives a
horizontal strap no horizontal bounds. Its 233 hits are those inside the bank cluster alone, on
a layer that signal routing uses to 39% over banks 2 to 5. It gives the most margin, at the
highest routing cost.

Drop at each bank's pins in mV, VDD / VSS:

===========  ===========  ===========  ===========
bank         baseline     own grids    chosen
===========  ===========  ===========  ===========
0            10.2 / 13.7  10.3 / 13.8  8.7 / 12.5
1            11.3 / 16.0  9.5 / 14.5   7.9 / 13.2
2            20.2 / 18.5  18.7 / 17.0  17.3 / 15.8
3            22.8 / 23.7  18.4 / 19.2  17.0 / 17.9
4            18.2 / 20.3  16.3 / 18.0  14.7 / 16.6
5            20.5 / 24.3  15.9 / 19.3  14.3 / 18.0
6            11.4 / 10.0  11.5 / 9.9   9.9 / 8.5
7            12.7 / 13.5  11.1 / 11.7  9.5 / 10.3
===========  ===========  ===========  ===========

Wider straps under the shared grid still fail VSS (3.14%), since banks 2 to 5 keep two strap
pairs and the seams keep their gaps. Own grids alone pass the limit, with VSS at 2.76%. Wider
straps on top double the V5 cuts of each crossing (four bar cuts in place of two) and take the
worst rail to 2.57%, which leaves 0.43 points to the limit.

Change
------

``flow/pdn.tcl`` gives each bank a macro grid of its own, with a halo of 2.16 um except on a
side that touches another bank, and M5 straps of 0.216 um at the same pitch of 2.7 um. The
SRAMs of the sequence and UE memories keep the shared grid. The core grid is unchanged. On the
rebuilt database, every supply shape other than the banks' M5 straps and their V4 and V5
arrays, and every supply pin, equals the baseline's. The committed file gives the supply wiring
of the ``ir_wide`` database shape for shape, both on the routed database and run as the flow
runs it, on the floorplan database.

Routing cost is on M5 over the banks only. A strap pair takes about 10 tracks of M5 (0.048 um
pitch) with its spacing at 0.12 um and about 14 at 0.216 um, of the 174 over a bank: banks 2 to
5 go from 20 tracks to 42, and the other banks from 30 to 42. Signal routing uses 3.3% of M5
over banks 2 to 5 in the routed database (770 um of 23,400 um), and four routed M5 segments
(four nets) touch the wider straps. M6, which signal routing uses to 39% over those banks, is
untouched. The banks' signal pins are M4 shapes on the pin edge, 24 nm deep, and the nearest
strap lies 0.89 um (R0) or 1.56 um (MY) from that edge.

Not checked
-----------

- The change has not been routed. Its cost to routing and timing is unproven until a pass
  builds the grid from the floorplan and routes on it.
- The kit's DRC deck was not run on the new straps or on the V5 arrays of four bar cuts. The
  width of 0.216 um is one of M5's allowed widths, and the arrays keep the cut pitch of the
  existing two-cut arrays.
- The check ran on the fourth pass's workload power, with the bump feeds of the sign-off
  configuration. Only the static drop was judged, and no current density, for which the kit
  gives no limit.
