Release 1.0 sign-off
====================

Both revisions were built and signed off from a clean checkout of commit
453bce8 with ``build/`` empty, at eight threads: ``make signoff`` for the
base revision and then ``make hash-signoff`` for the flow-hash revision, each
with ``--record``. The layouts carry the chains restitched by clock leaf and
the slew guard on delay cells of the hold repair record, and the clock tree
of the second route with none of the clock study's structural attempts.

Both runs end in ``SIGNOFF PASS``::

    SIGNOFF PASS ppe_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ppe_tile-hash: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The lock check is not applicable in a checkout that has no locked limits
beside it. It was run in the working tree on the same limits and passed
(``LOCK PASS``, no locked file missing or changed).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - flow-hash
     - second sign-off (base, run 3)
   * - synthesized cells
     - 46,890
     - 47,643
     - 46,890
   * - setup slack, worst mode and corner
     - +120.1 ps (SS)
     - +112.7 ps (SS)
     - +100.7 ps
   * - hold slack, worst mode and corner
     - +10.8 ps (FF)
     - +10.6 ps (FF)
     - +7.7 ps
   * - hold buffers, routed
     - 4,175
     - n/a
     - 11,487
   * - standard-cell utilization, routed
     - 51.1%
     - 51.8%
     - 53.4%
   * - clock check at SS, ``clk`` skew / insertion
     - 92.1 / 398.5 ps
     - 77.3 / 361.6 ps
     - 83.4 / 391.8 ps
   * - sign-off's clock figures, skew / latency
     - 73.4 / 373.5 ps
     - 57.9 / 335.0 ps
     - n/a
   * - static IR drop, worst rail
     - 1.07% (7.46 mV)
     - 1.06% (7.44 mV)
     - 1.07%
   * - power on the bench workload (estimate)
     - 55.8 mW
     - 56.3 mW
     - 55.7 mW
   * - routed wire
     - 870.6 mm
     - 906.5 mm
     - 834.7 mm
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
   * - mutants, all and control
     - 93.3% (28 of 30), 95%
     - 93.3%, 95%
     - 90%, 95%
   * - DRC markers judged, sampled windows
     - 0 (72 of 360)
     - 0
     - 0
   * - scan shift, bits checked
     - 15,837, none wrong
     - 15,868, none wrong
     - 15,837

The worst setup path of the base revision runs inside the engine's datapath
(``x_a[0]`` to ``g_register[21].value[31]``) and that of the flow-hash
revision from ``lkup_req_ready`` to the request gate's enable. Hold is
closest at FF on AXI4-Lite inputs (``s_axil_wdata[18]``,
``s_axil_araddr[15]``). The 35.9 mm of wire added to the base revision is the
longer scan wire of the restitched chains, less the wire of 7,300 fewer hold
buffers.

Own checks
----------

``scripts/own_checks.sh`` ran in both ``make`` targets before the sign-off
command. The shift simulation, the reset check, the SLVT share (0.3% base,
1.6% flow-hash), the abstract check and the rejection of the edited pin
order file pass. Two checks fail, on the targets that stay in
``signoff/pending``::

    FAIL utilization: 51.1% against 46% +/- 2
    FAIL clock ss: clk skew 92.1 ps, clk insertion 398.5 ps, lite_clk insertion 380.4 ps
    FAIL utilization: 51.8% against 46% +/- 2                (flow-hash)
    FAIL clock ss: clk skew 77.3 ps, clk insertion 361.6 ps  (flow-hash)

The utilization check holds the flow-hash revision to the base's 46% from
the flow settings, while its target is about 50%. Its 51.8% is 1.8 points
over that. Both ``make`` targets therefore end with an error after the
sign-off command's verdict.

Not run
-------

DRC ran on the sign-off's sample of 72 of the 360 windows. No chip-level
router was run on the abstract. The mutant draw was the sign-off's default
seed only.
