CI time
=======

CI runs ``.ci/run`` on an empty build folder, and ``make ci`` then runs the
short checks, the function sign-off, the flow through placement with its
gates and the early sign-off. Until cca8fef these ran one after another, and
our run there took 45 minutes. The flow and the function sign-off share no
file, and the early sign-off needs only the placed database, so from 8078c34
they run side by side in three groups on fixed core counts.

What takes the time
-------------------

We timed every step in one run at cca8fef and then timed the placement stage
and the gates alone, with the CPU time of each part read from ``/proc``.

- Synthesis is serial. Yosys hands the 183 kept modules to ABC one at a time
  (263 of its 381 s). ``YOSYS_MAX_THREADS`` did not change that in a test on
  a small hierarchical design.
- In placement, ``repair_design`` runs on one thread for about 470 s whatever
  the thread count (467 s on 8 threads, 459 s on 12). Global placement is the
  only long part that uses the threads, and on the loaded machine it took
  longer on 12 threads (305 s) than on 8 (193 s).
- The func gate spends about 120 of its 165 s of CPU in ``check_power_grid``,
  which uses one thread. The shift and floorplan gates take about 10 and 16 s.
- The function sign-off spends most of its 17 minutes on mutant runs, which
  its ``-j`` spreads over the cores.

So the flow sets the length of CI, and most of it runs on one core. A higher
``-j`` for the function sign-off would take cores from the flow and gain
nothing, since the function sign-off already ends about 15 minutes before the
flow.

What changed
------------

``checks/ci.sh`` starts three groups and waits for all of them.

.. list-table::
   :header-rows: 1

   * - group
     - steps
     - cores
   * - short checks
     - lock, schedule, vectors, fourstate, one after another
     - 1, taken from the flow's share while synthesis runs
   * - function
     - ``signoff run ... --only lock,design,bench,mutants,coverage -j 8``
     - 8
   * - flow
     - ``make ci-place`` on 7 threads, then ``make ci-checks`` (three gates
       at once, one core each) beside ``signoff run --early ... -j 4``
     - 7

The gates were part of the flow step and are now a step of their own, so CI
counts eight steps instead of seven. Every step still writes its log to
``build/ci/`` and prints its PASS or FAIL line as it ends. After all groups
have ended, CI prints each failed log's FAIL lines and last 25 lines, then the
count. A step that leaves no result line, because its group died, counts as
failed. If the flow fails, its gates and the early sign-off are reported as
failed without being run.

The synthesis settings are untouched. The netlist of each run below equals the
one in the full flow's build at the same inputs, once the source paths in its
``src`` attributes are taken out.

Before and after
----------------

All three runs used ``nice -n 5`` beside other jobs on the machine. The run at
cca8fef was in the working tree, and the two later ones in a clean clone with
``env -i``, as CI runs it. The commit after 8078c34 changes only what CI
prints for a failed step. The load is the one-minute average, read every 30 s
during the run.

.. list-table::
   :header-rows: 1

   * - step
     - cca8fef, s
     - 8078c34, s
     - 90cf2dc, s
   * - lock
     - 1
     - 2
     - 1
   * - schedule
     - 1
     - 0
     - 1
   * - vectors
     - 19
     - 22
     - 22
   * - fourstate
     - 9
     - 15
     - 11
   * - signoff_function
     - 1,038
     - 1,023
     - 906
   * - flow_to_placement
     - 1,491, with the gates
     - 1,704
     - 1,599
   * - synthesis
     - 417
     - 785
     - 665
   * - floorplan, power grid and scan
     - 93
     - 177
     - 205
   * - placement
     - 616
     - 742
     - 728
   * - gates (placement_gates from 8078c34)
     - 366, one after another
     - 211
     - 199
   * - signoff_early
     - 158
     - 230
     - 208
   * - whole CI
     - 2,717 (45 min 17 s)
     - 1,934 (32 min 14 s)
     - 1,808 (30 min 8 s)
   * - load, median and highest
     - 13.8 and 29.0
     - 23.9 and 31.0
     - 20.6 and 27.9

In the run at cca8fef the gates include a stall of about three minutes. Our
load log has no entry for those three minutes, and the floorplan gate took
16 s when we ran it alone. In both later runs CI ended 210 to 230 s after
placement, with the function sign-off long finished, so the whole run is the
flow's group. The runs used 5,900 to 6,300 s of user CPU each.

The load stretched the serial steps. Synthesis took 385 s of CPU in the first
run and 527 s in the last. On a quiet machine the flow's group should take
about 22 minutes. That figure is an estimate from the CPU times of its serial
parts in the first run (synthesis 385 s, floorplan to scan about 90 s,
placement about 680 s, gates about 165 s) and was not measured.

Failure check
-------------

In a scratch copy of the clean clone at 8078c34, with its build kept, we
added a false path from a port that the design lacks to
``constraints/shift.sdc`` and ran ``checks/ci.sh``. The shift gate failed, make
let the other two gates finish, and the early sign-off failed its sdc and
exceptions checks. CI printed FAIL for placement_gates and signoff_early and
ended with 6 passed, 2 failed and exit status 1. The scratch folder had no
lock to compare, so its lock step compared nothing.

::

    FAIL placement_gates (255 s)
    FAIL signoff_early (269 s)
    PASS signoff_function (884 s)
    ...
    6 passed, 2 failed

The shift gate's own lines lay above the last 25 lines of the step's log,
which held the func gate's output, so CI did not print them::

    FAIL constraints/shift.sdc: [WARNING STA-0366] port 'no_such_port' not found.
    ci_checks shift: 2 failures

This is why 90cf2dc prints a failed log's FAIL lines as well. We checked that
printing on the same logs, not in a second failing run.

Placement without repair in CI
------------------------------

None of CI's gates reads the repair buffers: the floorplan gate measures
utilization on the scan-inserted cells before repair, and the two mode gates
check constraints, macros and supplies. From dc56b76 the CI placement
(``PLACE_TIMING_DRIVEN=0``) therefore skips ``repair_design`` as well as the
setup repair, which takes the serial 470 s out of the flow group. A clean
clone at dc56b76 passed all eight steps, but took 72.6 minutes, run at nice
10 beside a 14-thread detailed route at a higher priority and other jobs (the
function sign-off alone took 63 minutes there, against 15 at 90cf2dc). That
run shows that CI still passes; it gives no figure for its time on a quiet
machine.

The CI run that landed fd1c6e1 ran ``.ci/run`` on a clean clone on this
machine and passed all eight steps in 966 s (16 minutes 6 s), under the aim of
20 minutes. Its per-step times were not kept, and the load during it was not
logged.

Open
----

- The flow is still the longest group. Synthesis is serial, and we did not
  change it.
- The early sign-off on 4 cores ends about as late as the func gate. With the
  function sign-off's cores, which are idle by then, it could run its six
  timing sessions at once.

Release 1.0
-----------

``.ci/run`` with an empty HOME on a clean clone of 511a0ba, on an idle machine, passed all eight
steps in 399 s: lock, schedule, vectors and four-state in 13 s, the flow to placement in 313 s,
the function sign-off in 318 s, then the early sign-off (78 s) and the placement gates (86 s).
The CI run that landed cababb2 took 476 s.

Release 1.1
-----------

CI now also checks that the ECO's sign-off configuration is what its generator writes, builds
the patched copy of release 1.1 and runs its function sign-off (lock, design, bench, mutants and
coverage) on the same 8 cores once that of 1.0 has ended. ``.ci/run`` with an empty HOME on a
clean clone of 69102e6 passed all eleven steps in 950 s (15.8 minutes), while the ECO's timing
stage, fill, GDS and a whole sign-off run shared the machine: the function sign-off of 1.0 took
403 s, the copy 11 s, its function sign-off 536 s, and the flow to placement 411 s. The CI run that landed 3c56a00
took 844 s. ``.ci/run`` with an empty HOME on a
clean clone of 194ee3b, on an otherwise idle machine, passed all eleven steps in 791 s (13.2
minutes): the flow to placement took 285 s, the function sign-off of 1.0 300 s, the copy 9 s and
its function sign-off 482 s.

CI also checks the 1,228.8 MHz grade: that ``constraints/func_1229.sdc`` and
``signoff/kootenay_srs_1229.toml`` are what ``grade/sdc.py`` and ``grade/signoff_config.py`` write
(one short step), and, in the flow's group once the patched copy exists, the grade's description
and ``signoff run signoff/kootenay_srs_1229.toml --only lock,design,bench`` at 813 ps on the
flow's 7 cores. ``.ci/run`` with an empty HOME on a clean clone of 57bfb50, started at the lowest
priority (``nice -n 19``) while the grade's clock-tree stage ran on 8 threads, passed all
fourteen steps in 969 s (16.2 minutes): the function sign-off of 1.0 took 390 s, the flow to
placement 396 s, the copy 9 s, its function sign-off 569 s, the grade's description 0 s and its
bench 112 s.
The CI run that landed 0fdbbc9 took 1,028 s. ``.ci/run`` with an empty HOME on a clean clone of
ecfe507, at ``nice -n 19`` beside the grade's release run (its synthesis, then placement and
clock tree on 8 threads throughout), passed all fourteen steps in 1,365 s (22.8 minutes, over the
aim of 20): the function sign-off of 1.0 took 554 s, the flow to placement 614 s, the early
sign-off 141 s, the placement gates 147 s, the copy 16 s, its function sign-off 796 s, the grade's
description 0 s and its bench 147 s. It was not timed again on an idle machine.
The CI run that landed 7aefd34 took 1,506 s, over the aim, with the function group the longest
(1.0's function sign-off, then the patched copy's). Since ae066a1 that group runs the patched
copy's whole function sign-off (lock, design, bench, mutants, coverage) first and then 1.0's
lock, design and bench alone; 1.0's mutants and coverage run in its sign-off (``make signoff``)
and no longer in CI. ``.ci/run`` with an empty HOME (``env -i``, PATH kept) on a clean clone of
ae066a1, on an otherwise idle machine, passed all fourteen steps in 967 s (16.1 minutes): eco_tree
18 s, signoff_function_eco 825 s, signoff_bench 124 s; flow_to_placement 630 s, placement_gates
123 s, signoff_early 119 s, grade_design 16 s, grade_bench 120 s.

Since 5071e52 the function group signs off the 1106 grade's function (the patched copy at 904 ps:
lock, design, bench, mutants, coverage) in place of the ECO configuration's, and the first group
checks the 1106 configuration's generator; fifteen steps in all. With the bench's checks of the
four port faults (c607172), ``.ci/run`` with an empty HOME on a clean clone of c607172, on a
machine otherwise running only a gate-level latency check on one core, passed all fifteen steps
in 1,048 s (17.5 minutes): eco_tree 15 s, grade_1106_design 0 s, signoff_function_1106 715 s,
signoff_bench 136 s; flow_to_placement 725 s, placement_gates 158 s, signoff_early 151 s,
grade_design 0 s, grade_bench 166 s.

On 38a9adb (the 1106 grade's sign-off and the 1229 grade's scan order, with no change to a CI
step), ``.ci/run`` with an empty HOME on a clean clone, beside a ``signoff run --release`` of the
1106 grade on 12 jobs, passed all fifteen steps in 780 s (13.0 minutes): eco_tree 12 s,
grade_1106_design 11 s, signoff_function_1106 540 s, signoff_bench 97 s; flow_to_placement 567 s,
placement_gates 99 s, signoff_early 89 s, grade_design 0 s, grade_bench 114 s. Why it took less
time than on c607172 with more load beside it was not looked into.

On 05542c5 (both grades signed off, with no change to a CI step since 38a9adb; the patched RTL
differs in a comment), ``.ci/run`` with an empty HOME on a clean clone, on an otherwise idle
machine, passed all fifteen steps in 506 s (8.4 minutes): eco_tree 10 s, grade_1106_design 9 s,
signoff_function_1106 367 s, signoff_bench 86 s; flow_to_placement 328 s, placement_gates 90 s,
signoff_early 83 s, grade_design 1 s, grade_bench 88 s.

On 18c1799 (the bench's held-word, UE port lock and ingest rate checks, in the patched copy's
bench, with no change to a CI step), ``.ci/run`` with an empty HOME on a clean clone, on an
otherwise idle machine, passed all fifteen steps in 716 s (11.9 minutes): eco_tree 13 s,
grade_1106_design 11 s, signoff_function_1106 513 s, signoff_bench 128 s; flow_to_placement
445 s, placement_gates 137 s, signoff_early 104 s, grade_design 1 s, grade_bench 133 s. The
machine was a fresh one of the same kind, so the times are not a like-for-like comparison with
05542c5's.
