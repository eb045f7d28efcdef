Release 1.2 sign-off
====================

Both revisions were built and signed off from a clean checkout of commit
2f2f607 with ``build/`` empty, at eight threads: ``make signoff`` for the
base revision and then ``make hash-signoff`` for the flow-hash revision, each
with ``--record``, followed by ``make pin-order-check``. The layouts carry a
clock gate at every memory clock pin, the register file's conditional read,
the tree builder's skew limit of 60 ps and the scan-enable repair with the
scan ports free (Power inventory record, Flow-hash clock tree record).

Both runs end in ``SIGNOFF PASS``::

    SIGNOFF PASS ppe_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ppe_tile-hash: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The lock check is not applicable in a checkout that has no locked limits
beside it. The same layouts, built in the working tree at commit c9ef761
(whose layout inputs equal those of 2f2f607), passed it there with 28 and 29
checks and gave the same figures to the last digit of every sign-off report.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - flow-hash
     - base, release 1.1
     - flow-hash, release 1.1
   * - synthesized cells
     - 40,433
     - 41,470
     - 40,203
     - 40,991
   * - setup slack, worst mode and corner
     - +87.0 ps (SS)
     - +85.6 ps (SS)
     - +49.8 ps
     - +42.5 ps
   * - hold slack, worst mode and corner
     - +10.5 ps (FF)
     - +5.8 ps (FF)
     - +9.3 ps
     - +8.9 ps
   * - standard-cell utilization, routed
     - 41.9%
     - 42.2%
     - 41.4%
     - 43.3%
   * - hold buffers, routed
     - 3,786
     - 3,077
     - 3,641
     - 5,054
   * - clock check at SS, ``clk`` skew / insertion
     - 74.2 / 335.8 ps
     - 70.6 / 350.9 ps
     - 76.3 / 337.2 ps
     - 89.5 / 424.2 ps
   * - sign-off's clock figures, skew / latency
     - 54.4 / 321.9 ps
     - 51.0 / 319.2 ps
     - 56.5 / 302.4 ps
     - 64.9 / 400.3 ps
   * - static IR drop, ``VDD``
     - 0.75% (5.24 mV)
     - 0.75% (5.22 mV)
     - 2.77% (19.4 mV)
     - 2.78% (19.5 mV)
   * - static IR drop, ``VSS``
     - 0.75% (5.23 mV)
     - 0.75% (5.23 mV)
     - 1.74% (12.2 mV)
     - 1.75% (12.3 mV)
   * - power on the bench workload (estimate)
     - 40.07 mW
     - 40.64 mW
     - 60.02 mW
     - 61.10 mW
   * - routed wire
     - 842.8 mm
     - 859.9 mm
     - 807.6 mm
     - 838.4 mm
   * - SLVT share of the cells
     - 0.6%
     - 0.7%
     - 1.2%
     - 0.9%
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
   * - mutants, all and control
     - 93.3% (28 of 30), 95%
     - 96.7% (29 of 30), 95%
     - 93.3%, 95%
     - 96.7%, 95%
   * - DRC markers judged, sampled windows
     - 0 (72 of 360)
     - 0
     - 0
     - 0

Both power targets are met: the workload power is below release 1.0's
55.8 mW (base) and 56.3 mW (flow-hash). Both drop targets are met: each rail
of each revision stays under 2.0% of the supply, so that at least a third of
the 3% budget is left to the chip.

Power by class
--------------

From ``scripts/power_inventory.py`` on the sign-off runs (Power inventory
record), in mW:

.. list-table::
   :header-rows: 1

   * - class
     - base
     - flow-hash
     - base, release 1.1
     - flow-hash, release 1.1
   * - memory clock pins
     - 5.76
     - 5.76
     - 25.21
     - 25.21
   * - memory arrays, assumed
     - 22.50
     - 22.50
     - 22.50
     - 22.50
   * - memory outputs and leakage
     - 1.58
     - 1.57
     - 1.77
     - 1.76
   * - clock tree
     - 2.29
     - 2.41
     - 2.71
     - 3.27
   * - clock gates
     - 0.15
     - 0.14
     - 0.11
     - 0.11
   * - flops
     - 3.29
     - 3.34
     - 3.29
     - 3.36
   * - hold buffers
     - 0.12
     - 0.12
     - 0.10
     - 0.18
   * - repair buffers
     - 1.92
     - 2.17
     - 1.90
     - 2.07
   * - logic
     - 2.46
     - 2.62
     - 2.44
     - 2.65
   * - total
     - 40.07
     - 40.64
     - 60.02
     - 61.10

The memory clock pins fell by 19.44 mW. Each now has as many rising edges as
its memory has enabled cycles, from 0.038 a cycle (the register file's write
clock) to 0.423 (the context and result memories). The register file's read
clock runs in 11.5% of the cycles instead of every cycle. The clock tree fell
by 0.42 and 0.86 mW with the skew limit of 60 ps and without the ten memory
buffers of release 1.1.

Drop
----

In release 1.1 the worst point on both rails was the register file, which
drew 5.2 mW with both clock pins running free. It now draws 0.98 mW (0.35 mW
at its clock pins, 0.5 mW assumed for its array), and both rails of both
revisions read 0.75%. The worst ``VSS`` point is instruction bank 2, and the
worst ``VDD`` point a clock gate of the control registers (base) or a leaf
buffer of the tree (flow-hash), both west of the bank column.

Clock tree and hold
-------------------

The flow-hash tree no longer comes out deeper than the base's. At the tree
stage the builder reports paths of 7 to 10 levels (base) and 8 to 9 levels
(flow-hash) with the skew limit of 60 ps, against 8 to 11 (base) with the
limit of 30 ps in a trial build of the memory gates, in which the base's mean
register arrival was 386.0 ps against 332.2 ps now. On
the routed layouts the flow-hash insertion fell from 424.2 ps to 350.9 ps.

The hold buffers split as follows (``scripts/hold_classes.tcl`` on the final
databases):

.. list-table::
   :header-rows: 1

   * - class
     - base
     - flow-hash
     - base, release 1.1
     - flow-hash, release 1.1
   * - scan shift
     - 468
     - 422
     - 385
     - 350
   * - port input
     - 1,529
     - 1,050
     - 1,213
     - 1,622
   * - behind logic
     - 1,468
     - 1,184
     - 1,439
     - 2,346
   * - into memories
     - 205
     - 372
     - 504
     - 604
   * - between flops
     - 116
     - 49
     - 100
     - 132

At the tree stage the memory gates were tapped to tree nets within 40 um of
their pins. Most memories got 45 to 58 ps of lead over the mean register, but
the result memory (-5.6 ps) and instruction banks 1 and 2 (11.4 and 10.0 ps)
found no early enough net in reach. Before hold repair the worst memory input
read +50.0 ps at SS and -15.8 ps at FF (``memory_hold_tree.rpt``), after it
+82.4 and +17.6 ps. The same report on the release 1.1 tree stage reads +89.2
and +20.5 ps after repair. The memory class of hold buffers nevertheless fell
from 504 to 205 (base).

Timing
------

The worst setup path of the base revision runs from ``hdr_in_tlast`` to the
ingress slot count (+87.0 ps), and hold is closest at FF on an AXI4-Lite
write data input (+10.5 ps). The fetch address register reaches the
instruction banks' gate enables with +288.8 to +469.2 ps of slack at global
route, 97 to 124 ps less than at the banks' ``ce_in``, and the X stage to the
fetch address reads +100.0 ps there (Merlon-PPE plan, section Critical loop).
In the flow-hash revision the worst setup path runs from ``lkup_req_ready``
to the enable of the lookup request's clock gate (+85.6 ps), as in release
1.1, and hold is closest at FF on a header input, ``hdr_in_tuser[48]``
(+5.8 ps), the smallest hold margin of the two revisions.

Equivalence
-----------

The placed netlists of both revisions are equivalent to their RTL (``make
equivalence``, ``make hash-equivalence``, and sign-off check ``equiv``). The
change itself cannot be proven: the release 1.1 RTL against the new base
netlist fails at the first memory clock pin, which the new RTL drives from a
gate, and the checker leaves the eleven new gates without partner
(``tools/excerpts/equivalence_memory_gates.txt``).

Own checks
----------

``scripts/own_checks.sh`` ran in both ``make`` targets before the sign-off
command. The shift simulation, the reset check, the SLVT share, the
utilization bound, the floorplan and abstract checks and the rejections of
the edited pin order file and of the over-full utilization case pass. The
clock check fails on the targets that stay in ``signoff/pending``::

    FAIL clock ss: clk skew 74.2 ps, clk insertion 335.8 ps, lite_clk insertion 328.6 ps
    FAIL clock ss: clk skew 70.6 ps, clk insertion 350.9 ps, lite_clk insertion 325.6 ps  (flow-hash)

``make pin-order-check`` found the two pin order files identical (1,187 edge
shapes, 1,097 signal pins).

Not checked
-----------

DRC ran on the sign-off command's sample of 72 of 360 windows. The mutant
draw is one seed. The trial that first built the gates (skew limit of 30 ps,
commit 8c2ad03) failed sign-off's slew check on 14 scan-enable pins, which
led to the repair with the scan ports free. The bench no longer sees a use of
a memory output after a cycle without a read, since a gated memory holds its
output (Merlon-PPE design review, row C11). The flow-hash revision's first
global route left 10 gcell edges over the reserve before repair, at the limit
that now holds only after repair.
