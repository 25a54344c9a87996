Runs
====

Every run that decided something, newest last. Slack is at the slow corner (SS, 0.63 V,
100 C) with OCV and uncertainty, on ideal clocks before the clock tree and on the built tree after
it. Hold is at the fast corner (FF, 0.77 V, 25 C). Hold, overflow and DRC are given once the run
reaches them. Area is standard-cell area after the stage, without the macros.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS, ps
     - TNS, ns
     - hold
     - overflow
     - DRC
     - cells
     - area, um2
     - record
   * - first full RTL, hierarchical
     - 3f6839d
     - placement, no setup repair
     - -212.0
     - -263.8
     - not run
     - not run
     - not run
     - 97,495 synthesized
     - 12,360 synthesized
     - first_placement.rst
   * - first full RTL, flat
     - 3f6839d
     - placement, no setup repair
     - -430.8
     - -641.4
     - not run
     - not run
     - not run
     - 89,006 synthesized
     - 11,460 synthesized
     - first_placement.rst
   * - first full RTL, setup repair
     - 3f6839d
     - placement
     - -30.8
     - -3.7
     - not run
     - not run
     - not run
     -
     -
     - first_placement.rst
   * - carry-save butterflies, window split
     - b66d8d4
     - placement, trial global route
     - -3.9
     - -0.008
     - not run
     - 0
     - not run
     - 95,595 placed
     - 11,785 synthesized
     - first_placement.rst
   * - synthesis with the ABC pass
     - b72cc77
     - placement
     - -39.0
     - -0.267
     - not run
     - not run
     - not run
     - 90,724 synthesized
     -
     - size_and_lanes.rst
   * - register-block fix, final RTL of the trial netlist
     - 94e3ff0 (RTL of fceb55c)
     - placement
     - -3.6
     - -0.008
     - not run
     - not run
     - not run
     - 93,306 synthesized, 95,947 placed
     - 12,696 placed
     - README.md
   * - first full pass, clock tree
     - 94b9a47 (RTL of fceb55c)
     - clock tree, repair at both corners
     - -48.5
     - -0.109
     - +2.1
     - not run
     - not run
     - 101,402 placed
     -
     - first_full_pass.rst
   * - first full pass, global route
     - 94b9a47 (RTL of fceb55c)
     - global route, repair at both corners
     - -0.0
     - -0.0
     - +8.0
     - 0
     - not run
     - 101,630 placed
     - 13,460 placed
     - first_full_pass.rst
   * - first full pass, detailed route
     - 94b9a47 (RTL of fceb55c)
     - detailed route, not converged
     -
     -
     -
     -
     - 390 after iteration 3
     -
     -
     - first_full_pass.rst
   * - frozen RTL, placement
     - a5e489a (RTL of 0fb48f3)
     - placement
     - +4.3
     - 0.0
     - not run
     - not run
     - not run
     - 93,583 placed with taps
     -
     - full_pass_frozen.rst
   * - frozen RTL, clock tree
     - a5e489a (RTL of 0fb48f3)
     - clock tree, repair at both corners
     - -32.3
     - -0.224
     - -148.4
     - not run
     - not run
     - 99,077 placed with taps
     -
     - full_pass_frozen.rst
   * - frozen RTL, global route
     - a5e489a (RTL of 0fb48f3)
     - global route, repair at both corners
     - 0.0
     - 0.0
     - +6.0
     - 0
     - not run
     - 99,425 placed with taps
     - 13,252 placed
     - full_pass_frozen.rst
   * - frozen RTL, detailed route and sign-off
     - a5e489a (RTL of 0fb48f3)
     - GDS, whole sign-off run (extracted, SS and FF)
     - -5.2
     - -0.005
     - -14.9
     - 0
     - 0 after iteration 7; none in 85 of 425 windows
     - 99,425 placed with taps
     - 13,111 placed
     - full_pass_frozen.rst
   * - frozen RTL, clock tree redesign on the second pass's placement
     - f05c141 (RTL of 0fb48f3)
     - clock tree, repair at both corners
     - -30.4
     - -0.134
     - -148.4
     - not run
     - not run
     - 98,972 placed with taps
     -
     - cts_redesign.rst
   * - third pass, global route
     - 707ae78 (RTL of 0fb48f3)
     - global route, repair at both corners with margins
     - +5.8
     - 0.0
     - +8.0
     - 0
     - not run
     - 99,658 placed with taps
     - 13,267 placed
     - third_pass.rst
   * - clock tree redesign on the third pass's placement
     - f05c141 (RTL of 0fb48f3)
     - global route, repair at both corners with margins
     - +1.6
     - 0.0
     - +8.0
     - 0
     - not run
     - 99,591 placed with taps
     - 13,260 placed
     - cts_redesign.rst
   * - fourth pass, fill on the route database without the ECO
     - af44035 (RTL of 0fb48f3)
     - whole sign-off run on the final database and GDS
     - +9.8
     - 0.0
     - -4.5
     - 0
     - 0 after iteration 8; none in 85 of 425 windows
     - 99,645 placed with taps
     - 13,266 placed
     - fourth_pass.rst
   * - fourth pass, ECO stage on its route database
     - fa184eb (RTL of 0fb48f3)
     - ECO detailed route of the first round, stopped in its third iteration
     - +9.7 before, on extraction
     - 0.0
     - -4.5 before; +8.0 after its first round's repair, new wires estimated
     - 0
     - 1,997 after the route's second iteration, 1,574 of them on the new cells' open supply pins
     - 99,755 with taps
     -
     - eco_stage.rst
   * - fifth pass, power grid to global route
     - a53321d (RTL of 0fb48f3)
     - global route, repair at both corners with margins
     - -0.6
     - -0.0006
     - +3.6
     - 0
     - not run
     - 99,647 placed with taps
     - 13,267 placed
     - fifth_pass_grt.rst
   * - fifth pass, ECO swaps only, whole sign-off
     - b370af8 (RTL of 0fb48f3)
     - whole sign-off run on the ECO's final database and GDS
     - +11.8
     - 0.0
     - +6.2
     - 0
     - 0 after iteration 7; sign-off drc pass
     - 99,647 placed with taps
     -
     - fifth_pass.rst
   * - sixth pass, clock tree to global route (wide leaves split)
     - 8229962 (RTL of 0fb48f3)
     - global route, repair at both corners with margins
     - +5.4
     - 0
     - +8.0
     - 0
     - not run
     - 99,652 placed with taps
     - 13,280 placed
     - sixth_pass_grt.rst
   * - first release run on a clean checkout (sixth pass's flow): SIGNOFF FAIL on bookkeeping only
     - adaf1e8 (flow of 8229962, RTL of 0fb48f3)
     - whole sign-off run on the ECO's final database and GDS
     - +15.9
     - 0.0
     - +8.0
     - 0
     - 0 after iteration 5; sign-off drc pass
     -
     -
     - release_run.rst
   * - release run 1.0 on a clean checkout: SIGNOFF PASS, ``--release`` PASS
     - cababb2 (flow of 8229962, RTL of 0fb48f3)
     - whole sign-off run and release run on the ECO's final database and GDS
     - +15.9
     - 0.0
     - +8.0
     - 0
     - 0 after iteration 5; sign-off drc pass
     - 94,826 placed (99,652 with taps)
     - 13,139 placed
     - release_run.rst
   * - ECO route proof on the 1.0 base: 20 data nets routed again
     - 0fb48f3 (1.0 base)
     - incremental detailed route, 0 after iteration 1 (first attempt stopped at 956 with the clock rules on)
     - not timed
     -
     -
     - 0
     - 0 after iteration 1
     - 94,826 placed
     -
     - eco_route_proof.rst
   * - release 1.1 ECO run on the 1.0 release build: SIGNOFF PASS with ``--release``
     - 1.0 RTL with eco/dead_zone.patch (69102e6)
     - ECO, timing ECO, fill, GDS, whole sign-off of the ECO configuration
     - +15.9
     - 0.0
     - +8.0
     - 0
     - 0 after iteration 4; sign-off drc pass
     - 94,899 placed (99,725 with taps); 73 added
     -
     - release_1_1_eco.rst
   * - release run 1.1 on a clean clone: ``make signoff`` SIGNOFF PASS for 1.0 and for the ECO, ``--release`` PASS on the ECO
     - 1.0 RTL with eco/dead_zone.patch (3c56a00; scripts of 69102e6)
     - 1.0 base from an empty folder, digest match, ECO, timing ECO, fill, GDS, both whole sign-offs
     - +15.9
     - 0.0
     - +8.0
     - 0
     - 0 after iteration 4 of the ECO route; sign-off drc pass
     - 94,899 placed (99,725 with taps); 73 added
     - 13,147 placed
     - release_1_1_run.rst
   * - grade estimate: patched RTL at 813 ps on the 1.0 floorplan, shared placement stage
     - 1.1 patched copy (74c7042)
     - placement
     - -2.2
     - -0.014
     - not run
     - not run
     - not run
     - 93,011 placed (97,837 with taps)
     -
     - release_1_2_grade.rst
   * - grade attempt 1: crossing gates copied
     - 1.1 patched copy (74c7042)
     - global route, not routed
     - -24.0
     - -1.704
     - +1.3
     - 0
     - not run
     -
     -
     - release_1_2_grade.rst
   * - grade attempt 2: private crossing fan-ins, FIFO entries 1 to 7 40 ps later
     - 1.1 patched copy (57bfb50)
     - global route, not routed
     - -1.3
     - -0.002
     - +8.0
     - 0
     - not run
     - 98,493 placed at the tree (103,319 with taps)
     -
     - release_1_2_grade.rst
   * - grade attempt 3: rpt_ready's port buffer at its pin, FIFO entries 1 to 7 65 ps later
     - 1.1 patched copy (e7f03ae)
     - route, timing ECO, GDS, sign-off stopped while drc ran (clocks failed: port spread 52.9 ps)
     - +16.1 (flow, extracted)
     - 0.0
     - +7.6
     - 0
     - 0 after iteration 8
     - 99,126 placed (103,952 with taps)
     -
     - release_1_2_grade.rst
