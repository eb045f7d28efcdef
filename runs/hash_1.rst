Flow-hash revision, first build
===============================

The flow-hash revision was built from the base sources with the patch in
``eco/`` (``make hash-final hash-eco hash-views``, sources of commit 3382fa3)
and judged by its own sign-off configuration::

    signoff run signoff/ppe_tile_hash.toml --record -j 10

The first form of the patch computed the CRC in a loop of 128 steps over the
data. Synthesis kept it as a chain and estimated the clock missed by 237 ps::

    the clock of 1176 ps is missed by 237 ps, by an estimate of the layout
    the latest path runs from ...u_datapath.x_a[30]$_DFF_P_/QN to ...g_register[10].value[6]$_DFF_P_/D

The patch now works out at elaboration which input bits feed each result bit,
and each result bit is one reduction over its taps. Synthesis then met the
clock by its estimate and gave 47,652 cells, 753 more than the base revision.

The layout runs with the base flow unchanged, and the floorplan script
rebuilt the base revision's outline, macro places, pins and grid from the
frozen settings (47.2% utilization at the floorplan).

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - hold FF (ps)
     - other
   * - placement
     - +113.6
     - n/a
     - 48.4% utilization
   * - clock tree, after repair
     - +101.0
     - +10.0
     - 2,113 failing hold endpoints at FF before repair
   * - global route, after repair
     - +88.7
     - +10.2
     - 1 edge over the reserve, 65 slew pins
   * - final
     - +125.3
     - +3.9
     - 0 router markers, 47 slew pins
   * - after the ECO round
     - +116.7
     - +3.3
     - no slew pin, 5 cells added

More slew pins reached the final stage than in the base revision (47 against
2), and the ECO round cleared them by its own extraction; the cause of the
difference was not traced. The routed standard cells cover 53.9% of the core less
the macros.

The sign-off run took 42 minutes and ended::

    SIGNOFF PASS ppe_tile-hash: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its ``frozen`` check held the outline, every pin and the pin order to the base
revision's final DEF and passed. The figures are in ``runs/signoff.csv`` under
``ppe_tile-hash``.

.. list-table::
   :header-rows: 1

   * - figure
     - base (run 3)
     - flow-hash
   * - setup slack, SS / TT / FF (func)
     - +100.7 / +222.3 / +279.1 ps
     - +129.4 / +232.7 / +286.5 ps
   * - hold slack, SS / TT / FF (func)
     - +18.8 / +13.3 / +7.7 ps
     - +8.8 / +8.4 / +6.6 ps
   * - power on the workload
     - 55.7 mW
     - 56.2 mW
   * - static IR drop
     - 1.07%
     - 1.06% (7.4 mV)
   * - synthesized cells (sign-off's count)
     - 46,890
     - 47,643
   * - coverage, mutants (all, control)
     - 100%, 100%; 90%, 95%
     - 100%, 100%; 90%, 95%
   * - DRC markers judged
     - 0
     - 0
   * - clock latency and skew (sign-off's figures)
     - 372.6 ps, 62.7 ps
     - 335.1 ps, 54.9 ps

The project's own checks on this layout miss the same two targets as the base
revision: 53.9% routed utilization, and 73.4 ps of skew and 358.3 ps of
insertion at SS by ``scripts/clock_report.sh``. The DRC deck ran on a sample
of 72 windows, and power and IR drop are estimates resting on the macros'
stated power.
