Release 1.3 sign-off
====================

Release 1.3 adds spare cells, the ``REVISION`` register and a 15 ps hold
floor to both revisions (Merlon-PPE plan, sections Spare cells and Hold
floor). Both layouts were built from a clean checkout of commit 3672757 with
``build/`` empty, at eight threads (``make eco views`` for each revision).
The checkout was then moved to commit 7653842, which adds only the bench's
new checks, the review rows and the plan, so no stage's inputs changed and
none ran again, and ``make signoff`` ran the base and flow-hash
configurations with ``--record``. ``make pin-order-check`` compared the two
pin order files. The project's own checks were run again at commit 0744c0b,
whose floorplan check leaves the spare flops out of chain membership (see
below). Release 1.3 is commit 0744c0b, whose layout inputs, bench, RTL and
sign-off configurations of both revisions are those of the runs.

Both sign-off runs end in ``SIGNOFF PASS``::

    SIGNOFF PASS ppe_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ppe_tile-hash: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The lock check is not applicable in a checkout that has no locked limits
beside it. A trial build of the base revision from the working tree just
before commit f73644c, the same but for the spare flops' names (by index),
gave the same setup, hold, power and drop and passed every check but
``record`` (12 excepted endpoints against 10 recorded, from the spare flops,
which ``--record`` then recorded).

The own checks pass 8 of 9 in each revision. The clock check fails on the
open target (``signoff/pending``)::

    FAIL clock ss: clk skew 73.4 ps, clk insertion 350.8 ps, lite_clk insertion 316.6 ps, skew between clk and lite_clk registers 73.4 ps
    FAIL clock ss: clk skew 67.5 ps, clk insertion 322.0 ps, lite_clk insertion 323.5 ps, skew between clk and lite_clk registers 69.0 ps

In the run at 7653842 the floorplan check also failed, on chain membership,
because it counted every SDFH as a chain flop and the 121 spare flops are
kept off the chains. The check now leaves out the flops named as spares and
reports them (``9187 flops listed, 9187 scan flops placed, 121 spare flops
left off``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - flow-hash
     - base, release 1.2
     - flow-hash, release 1.2
   * - synthesized cells
     - 40,426
     - 41,333
     - 40,433
     - 41,470
   * - setup slack, worst mode and corner
     - +83.0 ps (SS)
     - +52.0 ps (SS)
     - +87.0 ps
     - +85.6 ps
   * - hold slack, worst mode and corner
     - +15.1 ps (FF)
     - +19.8 ps (FF)
     - +10.5 ps
     - +5.8 ps
   * - standard-cell utilization, routed
     - 42.6%
     - 44.1%
     - 41.9%
     - 42.2%
   * - hold buffers, routed
     - 4,038
     - 6,109
     - 3,786
     - 3,077
   * - spare cells
     - 1,441, 157.8 um2
     - 1,441, 157.8 um2
     - none
     - none
   * - workload power
     - 40.65 mW
     - 40.97 mW
     - 40.07 mW
     - 40.64 mW
   * - static drop, ``VDD`` / ``VSS``
     - 0.94% / 0.75%
     - 0.90% / 0.75%
     - 0.75% / 0.75%
     - 0.75% / 0.75%
   * - clock check at SS, ``clk`` skew / insertion
     - 73.4 / 350.8 ps
     - 67.5 / 322.0 ps
     - 74.2 / 335.8 ps
     - 70.6 / 350.9 ps
   * - global route, gcell edges over the reserve after repair
     - 5
     - 3
     - 7
     - 8
   * - mutants caught, all / control
     - 93.3% / 95%
     - 93.3% / 95%
     - 93.3% / 95%
     - 96.7% / 95%

Setup, hold, power and drop are from the sign-off reports, utilization from
``scripts/utilization.py``, hold buffers are the ``hold<N>`` cells of the
final netlist, spares from ``scripts/spare_report.py`` and the power of the
spares from ``scripts/power_inventory.py``. Every release 1.2 target holds:
power below release 1.0's 55.8 and 56.3 mW, drop at most 2.0% on each rail,
setup and hold met, utilization within the project's bounds.

The drop on ``VDD`` rose from 0.75% to 0.94% in the base revision, at a clock
buffer of the ``clk`` tree in the middle of the core (97.6, 77.0 um). The
flow-hash revision's hold buffers doubled, and its setup slack fell from
+85.6 to +52.0 ps. In both revisions the worst setup path runs from the
``lkup_req_ready`` input to the lookup request register
(``u_lookup.request_valid``), a port budget path.

Spares
------

The rule of the plan gave 98 groups (54 on the interior grid, 44 along the
edges, 23 of them on the south edge) in both revisions:

==================================  =====  ========  ==========================
kind                                count  area um2  farthest logic cell (um)
==================================  =====  ========  ==========================
INVx1                                 196      8.57  17.4
NAND2x1                               196     17.15  17.4
NOR2x1                                196     17.15  17.3
AOI21x1                                98     11.43  17.4
OAI21x1                                98     11.43  17.6
XOR2x2                                 98     15.72  17.4
BUFx4                                 121     12.35  17.4
HB1xp67                               121      7.06  17.5
HB3xp67                                98      8.57  17.6
SDFHx1 on ``clk``                      98     35.72  17.8
SDFHx1 on ``lite_clk``                 23      8.38  8.1 (from the AXI4-Lite slave)
TIELOx1                                98      4.29  17.3
all                                  1441    157.81
==================================  =====  ========  ==========================

The figures are the base revision's; the flow-hash revision's differ only in
the distances (at most 17.7 um, and 6.7 um for the ``lite_clk`` flops). The
spares are 1.97% (base) and 1.91% (flow-hash) of the standard-cell area, or
0.83 points of utilization. In the power inventory they draw 0.114 mW of the
workload power, 0.113 mW of it at the spare flops' clock pins, which toggle
with their trees.

Not run or not checked
----------------------

The cost of the spares in setup, hold and drop is not separated from that of
the hold floor in these runs. DRC ran on sign-off's 72-window sample only,
and mutants on one seed.
