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
