Runs
====

One row for each run that decided something. Slack figures are at the slow
corner (SS, 0.63 V, 100 C) with the functional SDC, 5% derates and the
specification's uncertainty. Before the clock tree the clocks are ideal, and
hold at that stage is only indicative. Area is the placed standard-cell area
over the core less the macros.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area
     - record
   * - cell count
     - synthesis, one to three engines
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 46,231 cells (one engine)
     - `Cell count <cell_count.rst>`_
   * - place 1
     - detailed placement, one engine
     - +81.1
     - 0
     - -8.6
     - placer 0.0995, no route
     - not run
     - 47.0%
     - `First placement <place_1.rst>`_
   * - route 1
     - routed, filled, GDS (runs G1 to F2)
     - +106.0
     - 0
     - +11.8 (FF)
     - 6 edges one track over the 10% reserve, all with free tracks
     - 0 router markers
     - 53.4%
     - `First route <route_1.rst>`_
   * - signoff 1
     - full sign-off on route 1
     - +113.0
     - 0
     - +10.9 (FF)
     - n/a
     - 58 (M7.W.2)
     - 53.4%
     - `First sign-off <signoff_1.rst>`_
   * - bench fix
     - bench, all twelve runs in Verilator
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Random runs in the Verilator build <bench_random.rst>`_
   * - abstract and grid
     - tt views of route 1, floorplan with the new grid
     - n/a
     - n/a
     - n/a
     - n/a
     - M7.W.2 0 on the grid alone (kit deck)
     - n/a
     - `M7 abstract and supply stacks <abstract_grid.rst>`_
   * - route 2
     - routed, ECO round, GDS and views
     - +91.2
     - 0
     - +8.1 (FF)
     - 5 edges one track over the reserve
     - 0 router markers
     - 53.4%
     - `Second route <route_2.rst>`_
   * - clock study
     - clock tree, eleven trials, one taken to global route
     - +101.2 to +119.0
     - 0
     - +6.3 to +10.0 (FF)
     - n/a
     - n/a
     - 50.4% to 52.3% at the tree
     - `Clock tree and hold study <clock_study.rst>`_
   * - signoff 2 and 3
     - full sign-off on route 2, run 3 ``SIGNOFF PASS``
     - +100.7
     - 0
     - +7.7 (FF)
     - n/a
     - 0 judged
     - 53.4%
     - `Second sign-off <signoff_2.rst>`_
   * - flow-hash 1
     - flow-hash revision routed, full sign-off ``SIGNOFF PASS``
     - +129.4
     - 0
     - +6.6 (FF)
     - 1 edge over the reserve
     - 0 judged
     - 53.9%
     - `Flow-hash revision, first build <hash_1.rst>`_
   * - hold repair T3 to T7
     - tree stage and global route; T7 routed (``build/ctsx21``)
     - +57.4 to +112.2
     - 0
     - +10.0 to +10.8 (FF)
     - 3 to 9 edges, 11 before the scan output fix
     - 0 router markers (T7)
     - 51.1% (T7)
     - `Hold repair at its causes <hold_repair.rst>`_
   * - clock attempts A1 to A8
     - tree stage; A3, A6 and A7 routed or taken to global route
     - n/a
     - n/a
     - n/a
     - 117 and 159 edges (A7)
     - n/a
     - n/a
     - `Clock tree and hold study <clock_study.rst>`_
   * - release 1.0
     - both revisions from a clean checkout of 453bce8, ``SIGNOFF PASS``
     - +120.1 (base), +112.7 (flow-hash)
     - 0
     - +10.8, +10.6 (FF)
     - 3 and 7 edges (base)
     - 0 judged
     - 51.1%, 51.8%
     - `Release 1.0 sign-off <release_1.rst>`_
   * - area inventory
     - synthesized and routed netlists of release 1.0, by unit and class
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 51.13 points routed
     - `Area inventory <area_inventory.rst>`_
   * - descriptor store trials
     - global route of both revisions, ten placements and settings; two
       routed sign-offs of the base revision
     - +26.7 to +88.9 (global route)
     - 0
     - +8.8 to +10.7 (FF, global route)
     - 0 to 1,352 edges
     - 0 judged (sign-offs)
     - 41.4% to 41.7%
     - `Descriptor store <descriptor_store.rst>`_
   * - release 1.1
     - both revisions from a clean checkout of 3aa95e4, ``SIGNOFF PASS``
     - +49.8 (base), +42.5 (flow-hash)
     - 0
     - +9.3, +8.9 (FF)
     - 8 and 3 edges
     - 0 judged
     - 41.4%, 43.3%
     - `Release 1.1 sign-off <release_1_1.rst>`_
   * - power inventory
     - workload power of the release 1.1 sign-off runs, by class
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Power inventory <power_inventory.rst>`_
   * - flow-hash clock tree T1 to T3
     - clock tree stage of both revisions from the release 1.1 placements
     - +7.0 to +98.8
     - 0
     - +10.0 to +10.2 (FF)
     - n/a
     - n/a
     - 40.3% to 41.5%
     - `Flow-hash clock tree <hash_tree.rst>`_
   * - memory clock gates, trial
     - base revision signed off with the gates and a skew limit of 30 ps
       (commit 8c2ad03)
     - +102.7
     - 0
     - +7.3 (FF)
     - 6 edges
     - 0 judged
     - 41.8%
     - `Release 1.2 sign-off <release_1_2.rst>`_ (Not checked)
   * - release 1.2
     - both revisions from a clean checkout of 2f2f607, ``SIGNOFF PASS``
     - +87.0 (base), +85.6 (flow-hash)
     - 0
     - +10.5, +5.8 (FF)
     - 7 and 8 edges
     - 0 judged
     - 41.9%, 42.2%
     - `Release 1.2 sign-off <release_1_2.rst>`_
   * - metal revision 1, trial
     - both revisions patched on spares of a trial 1.3 database, judged on
       equivalence, frozen and slack
     - +82.9 (base), +52.4 (flow-hash)
     - 0
     - +15.1, +14.2 (FF)
     - n/a, no cell moved
     - 0 router markers
     - as the trial release
     - `Metal revision on the trial database <metal_revision_trial.rst>`_
   * - release 1.3
     - both revisions with spares, ``REVISION`` and the hold floor, from a
       clean checkout, ``SIGNOFF PASS``
     - +83.0 (base), +52.0 (flow-hash)
     - 0
     - +15.1, +19.8 (FF)
     - 5 and 3 edges
     - 0 judged
     - 42.6%, 44.1%
     - `Release 1.3 sign-off <release_1_3.rst>`_
   * - release 1.3 without spares
     - base revision of release 1.3 with the spare groups left out, judged
       on slack, power and drop
     - +87.0
     - 0
     - +15.4 (FF)
     - not read
     - not run
     - 42.0%
     - `Metal revision 1 sign-off <release_1_3_m1.rst>`_ (The cost of the
       spares)
   * - release 1.3-M1
     - metal revision 1 of both revisions on the release 1.3 databases,
       ``SIGNOFF PASS``
     - +82.9 (base), +54.1 (flow-hash)
     - 0
     - +15.1, +19.8 (FF)
     - n/a, no cell moved
     - 0 judged
     - 42.6%, 44.1%
     - `Metal revision 1 sign-off <release_1_3_m1.rst>`_
   * - hold cells by class
     - release 1.2 and 1.3 final netlists, both revisions, hold cells by
       endpoint class and by stage
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Hold cells by class and stage <hold_cells.rst>`_
   * - whole-DEF digests
     - one-engine releases rebuilt from a clean checkout, and a changed
       routing setting
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Whole-DEF digests of the one-engine releases <release_def_digest.rst>`_
   * - derivative floorplan
     - two-engine derivative, twelve runs to detailed route: fences, egress
       banks, slices, outline
     - +45.3 (global route, run 12)
     - n/a
     - +20.5 (FF, run 12)
     - 7,527 (run 1) to 56 edges
     - 0 router violations
     - 44.7%
     - `Derivative floorplan and first routes <e2_floorplan.rst>`_
   * - release E2-1.0
     - both derivative revisions from a clean checkout, ``SIGNOFF PASS``
     - +76.6 (base), +72.6 (flow-hash)
     - 0
     - +19.6, +16.3 (FF)
     - 56 edges one or two tracks over (base)
     - 0 judged
     - 44.7%, 45.3%
     - `Release E2-1.0 sign-off <release_e2_1_0.rst>`_
   * - derivative lite_clk spares
     - clock tree, both revisions, ``lite_clk`` spare flops by the logic
     - +21.5 (base), +5.7 (flow-hash)
     - 0
     - +24.8, +24.6 (FF)
     - not routed
     - not run
     - 44.1%, 44.8%
     - `Spare lite_clk flops in the derivative <e2_lite_spares.rst>`_
   * - E2-1.0 inventory
     - release E2-1.0 rebuilt, final DEFs and sign-off runs of both
       revisions, area and power by class with hold cells by endpoint
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 44.7%, 45.3%
     - `Area and power by class, release E2-1.0 <e2_inventory.rst>`_
   * - derivative clock tree trials
     - tree stage and global route, base revision, six trials; the best
       through two full builds in both revisions
     - +44.9 (global route, T5)
     - 0
     - n/a
     - 29 to 139 edges
     - n/a
     - n/a
     - `Derivative clock tree trials <e2_clock_trials.rst>`_
   * - derivative hold by endpoint class
     - nine builds of both revisions through the routed round; run 8 is the
       flow at this commit
     - +52.7 (base), +48.8 (flow-hash), final, run 8
     - 0
     - +18.7, +15.4 (FF, repair's view); +14.65 (flow-hash, own one-corner view)
     - 28 and 34 edges, run 8
     - 0 router markers at the final stage
     - n/a
     - `Derivative hold repair by endpoint class <e2_hold.rst>`_
   * - release E2-1.0 rebuilt
     - both revisions from commit 8dc5437 at eight threads, ``SIGNOFF PASS``
     - +76.6 (base), +72.6 (flow-hash)
     - 0
     - +19.6, +16.3 (FF)
     - as released
     - 0 judged
     - 44.7%, 45.3%
     - `Release E2-1.0 rebuilt <e2_1_0_rebuild.rst>`_
   * - release E2-1.1
     - ``make signoff`` in one piece from a clean clone of commit 449c685:
       both derivative revisions and the four one-engine configurations
     - +53.3 (base), +61.9 (flow-hash)
     - 0
     - +15.4, +12.8 (FF, sign-off)
     - as in run 8 of the hold record
     - 0 judged
     - 43.7%, 44.5%
     - `Release E2-1.1 sign-off <release_e2_1_1.rst>`_
   * - crossing uncertainty
     - the six current revisions rebuilt from commit 8812cdd to their
       release digests and signed off with 70 ps on the crossings between
       ``clk`` and ``lite_clk``
     - +83.0, +52.0 (1.3); +53.3, +26.9 (E2-1.1)
     - 0
     - +15.1, +19.8 (1.3); +15.4, +12.8 (E2-1.1) (FF, sign-off)
     - as released
     - 0 judged
     - as released
     - `Crossing uncertainty between clk and lite_clk <crossing_uncertainty.rst>`_
