Release 1.1 sign-off
====================

Both revisions were built and signed off from a clean checkout of commit
3aa95e4 with ``build/`` empty, at eight threads: ``make signoff`` for the
base revision and then ``make hash-signoff`` for the flow-hash revision, each
with ``--record``. The layouts carry the descriptor store in the 64x64
register file on instruction bank 3, its own M5 straps, the engine channel's
density limit in global placement and the port buffers of the routed repair
round (Descriptor store record).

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
     - base, release 1.0
   * - synthesized cells
     - 40,203
     - 40,991
     - 46,890
   * - setup slack, worst mode and corner
     - +49.8 ps (SS)
     - +42.5 ps (SS)
     - +120.1 ps
   * - hold slack, worst mode and corner
     - +9.3 ps (FF)
     - +8.9 ps (FF)
     - +10.8 ps
   * - standard-cell utilization, routed
     - 41.4%
     - 43.3%
     - 51.1%
   * - hold buffers, routed
     - 3,641
     - 5,054
     - 4,175
   * - clock check at SS, ``clk`` skew / insertion
     - 76.3 / 337.2 ps
     - 89.5 / 424.2 ps
     - 92.1 / 398.5 ps
   * - sign-off's clock figures, skew / latency
     - 56.5 / 302.4 ps
     - 64.9 / 400.3 ps
     - 73.4 / 373.5 ps
   * - static IR drop, worst rail
     - 2.77% (19.4 mV)
     - 2.78% (19.5 mV)
     - 1.07% (7.46 mV)
   * - power on the bench workload (estimate)
     - 60.0 mW
     - 61.1 mW
     - 55.8 mW
   * - routed wire
     - 807.6 mm
     - 838.4 mm
     - 870.6 mm
   * - SLVT share of the cells
     - 1.2%
     - 0.9%
     - 0.3%
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
   * - mutants, all and control
     - 93.3% (28 of 30), 95%
     - 96.7% (29 of 30), 95%
     - 93.3%, 95%
   * - DRC markers judged, sampled windows
     - 0 (72 of 360)
     - 0
     - 0
   * - scan shift, bits checked
     - 11,197, none wrong
     - 11,228, none wrong
     - 15,837

The worst setup path of the base revision runs from the input port
``lkup_req_ready`` (0.650 ns of the cycle taken outside) to the enable of
the lookup request's clock gate. The engine's branch loop follows at
+129.5 ps. None of the five worst paths touches the register file, and
setup is 70 ps lower than in release 1.0 with the placement that changed
around it and the engine channel. Hold is closest at FF.

In the flow-hash revision the worst setup path is the same port path
(+42.5 ps), followed by scan inputs into the shadow context and a CSR
counter. Its clock tree came out deeper than the base's (insertion 424.2 ps
at SS against 337.2 ps), and its hold buffers split into 350 on scan shift
paths, 1,622 on port inputs, 2,346 behind logic, 604 into memories and 132
between flops. The flow-hash revision's mutant draw is taken from its own
RTL and does not contain the base's survivor at ``ppe_ingress.sv:159``, so it
lists two survivors, at ``ppe_engine.sv:256`` and the control survivor at
``ppe_sched.sv:588``.

The hold buffers of the base revision split into 385 on scan shift paths, 1,213 on port inputs,
1,439 behind logic, 504 into memories and 100 between flops (base, from
``make area-inventory``). The memory class grew from 156 because the
register file's 64 write data and 12 address inputs need hold like the
SRAMs' inputs.

Power rose by 4.2 mW. The register file's Liberty view charges 1.345 pJ on
every edge of both of its clock pins (4.6 mW at 850 MHz), and 0.5 mW is
assumed for its array, while the 4,096 flops it replaced were clock gated
and drew little. The drop is highest at the register file, 2.77% against 3%,
where one VSS strap on M9 and a VDD one 5 um away feed it.

Own checks
----------

``scripts/own_checks.sh`` ran in both ``make`` targets before the sign-off
command. The shift simulation, the reset check, the SLVT share, the
utilization bound, the abstract check and the rejections of the edited pin
order file and of the over-full utilization case pass. The clock check fails
on the targets that stay in ``signoff/pending``::

    FAIL clock ss: clk skew 76.3 ps, clk insertion 337.2 ps, lite_clk insertion 307.8 ps
    FAIL clock ss: clk skew 89.5 ps, clk insertion 424.2 ps, lite_clk insertion 406.1 ps  (flow-hash)

The floorplan check crashed in both runs on its closing line, after every
item had passed, because the removal of its utilization bound had left a
name behind. It was fixed in commit 2648c11, which changes no input of any
layout stage, and the own checks were run again at that commit on the same
two builds, with the synthesis and layout commands of the make include in
the environment: 8 of 9 checks pass in each revision, and the clock check
fails as above. ``make pin-order-check`` at that commit found the two pin
order files identical (1,187 edge shapes, 1,097 signal pins).

Both ``make`` targets end with an error after the sign-off command's verdict
because of the clock check.

Not run
-------

DRC ran on the sign-off's sample of 72 of the 360 windows. No chip-level
router was run on the abstract. The mutant draw was the sign-off's default
seed only.
