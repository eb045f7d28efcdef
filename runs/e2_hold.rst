Derivative hold repair by endpoint class
========================================

Release E2-1.0 repaired hold at the tree stage and at global route to one
margin of 25 ps for every endpoint, 10 ps above the FF floor of 15 ps, and
carried 14,255 (base) and 12,971 (flow-hash) hold cells. The margin was set
from the one-engine releases' routing loss of 3.4 and 6.6 ps. The floor is
unchanged here. What the repair adds above it now follows the loss of each
class of endpoint from global route to the final parasitics.

Scan hops in E2-1.0
-------------------

``scripts/scan_hops.tcl`` on E2-1.0's final databases (FF, final SPEF) traced
every scan hop back through its hold cells:

.. list-table::
   :header-rows: 1

   * - hops
     - base
     - flow-hash
   * - within one leaf net
     - 15,935, 8,469 of them with one hold cell
     - 16,158, 8,741 with cells (8,745 cells)
   * - between leaf nets
     - 1,168, 826 with cells (981 cells)
     - 1,007, 713 with cells (872 cells)
   * - least slack of a hop without a cell, within / between leaves
     - 23.3 / 23.1 ps
     - 22.3 / 21.9 ps

A hop within a leaf is two flops on one leaf buffer, 1.7 um apart at the
median. Its hold check at FF reads the same everywhere (``u_csr.counter[27]``
to ``u_csr.counter[155]``, E2-1.0 base)::

      41.4  232.8 v u_csr.counter[27]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
       0.2  233.0 v u_csr.counter[155]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
      10.0  233.1   clock uncertainty
     -31.0  202.0   clock reconvergence pessimism
       6.5  208.5   library hold time
            24.5   slack (MET)

The capture clock reaches its pin 0.7 ps after the launch clock once the
shared tree is credited, the wire costs nothing, and the slack is the flop's
own clock-to-QN less the hold uncertainty and the scan input's hold time:
about 24.5 ps. A margin of 25 ps pads every such hop by one HB1xp67, which is
where 8,469 of the base revision's 9,272 scan hold cells went. The chain
order by leaf (``flow/scan_restitch.tcl``) leaves no hop within a leaf whose
capture clock comes later than its launch by more than a few tenths of a ps,
so the order is not the cause, and it was kept.

Classes and their loss
----------------------

The repair sorts every hold endpoint into one class
(``flow/e2/hold_repair.tcl``): scan inputs fed from a flop on the same leaf
net (scan within leaf), other scan inputs and lockup latches (scan between
leaves), flop data inputs that an input port reaches through logic (port
input), other flop data inputs (register to register), memory inputs (macro
input), clock gate enables, and output ports. Each class is repaired in a pass
of its own at its margin, the other classes held out by hold false paths that
the pass takes back, so the constraints and the hand-off SDC are unchanged.
The global route stage writes the repair's own FF view of every endpoint
under 45 ps (``build/e2/global_route/hold_endpoints.csv``), and
``scripts/hold_endpoints.tcl`` lists the same on the final database with its
SPEF at FF alone, as sign-off reads it. ``scripts/hold_loss.py`` then gives
each class's worst loss between the two.

A margin must cover the loss of the endpoints that the repair leaves near
it. Endpoints far above their margin can lose more, a long wire being slower
at global route than routed, but they end above the floor by their own
slack. Each class's margin is therefore the floor and the largest loss among
its endpoints within 5 ps of its margin at global route, in either revision,
rounded up.

Runs
----

Each run was built from the placement through the routed round at eight
threads in both revisions, and judged after that round. The routed round
repairs hold only under the floor, and then pads every endpoint under 20 ps,
so one endpoint under the floor costs thousands of cells.

.. list-table::
   :header-rows: 1

   * - run
     - tree
     - margins: scan within / between, register, macro, port in / out (ps)
     - hold cells before the routed round, base / flow-hash
     - routed round
   * - E2-1.0
     - one-engine settings
     - 25 for every endpoint
     - 14,255 / 12,971
     - no hold cell; 173 / 164 port buffers
   * - 1
     - T5
     - 20 / 24, 23, 23, 17 / 16, read on E2-1.0 in the sign-off's view
     - 5,025 / 7,518
     - base: 11.7 ps at ``u_axil_slave.w_data[8]`` (port input), 3,634
       cells; flow-hash: 131 port buffers
   * - 2
     - T5, ``lite_clk`` spares
     - 20 / 24, 23, 23, 27 / 16
     - 7,660 / 5,922
     - base: no cell; flow-hash: 11.3 ps on a scan hop between leaves of
       the lookup queue, which lost 15.6 ps, 3,526 cells
   * - 3
     - T5, spares
     - 20 / 31, 26, 18, 21 / 16, read on run 2 in the repair's own view
     - 8,483 / 6,577
     - no cell in either
   * - 4
     - one-engine settings, spares
     - as run 3
     - 7,109 / 7,388
     - no cell in either, but flow-hash output ports at 13.4 ps in the
       sign-off's one-corner view
   * - 5
     - one-engine settings, spares
     - as run 3, port outputs 33
     - not counted
     - flow-hash: a bank write data input at 14.7 ps, which lost 13.4 ps
       from 28.1 ps; stopped
   * - 6
     - one-engine settings, spares
     - 20 / 31, 26, 29, 21 / 33
     - not counted
     - base: ``u_ingress.first_data[86]`` at 14.8 ps in the repair's view,
       39.2 ps in the sign-off's; stopped
   * - 7
     - as run 6, parasitics read for each corner in the final and routed
       round sessions
     - as run 6
     - not counted
     - base: the same 14.8 ps; stopped
   * - 8
     - as run 7
     - 20 / 31, 26, 29, 28 / 33
     - 7,031 / 7,730
     - no cell in either, but flow-hash ``hdr_out_tdata[121]`` at 14.65 ps
       in the sign-off's view (33.4 ps at global route)
   * - 9
     - as run 7
     - 20 / 31, 26, 29, 28 / 35
     - 6,917 / 8,374
     - no cell in either, but flow-hash ``hdr_out_tdata[145]`` at 14.57 ps
       in the sign-off's view; margins of run 8 taken back

Run 1 took its margins from E2-1.0 in a view of the sign-off's kind (FF
alone, a fresh global route), which read some endpoints 2 to 5 ps lower than
the repair's own two-corner view and missed the AXI4-Lite write data
registers, whose long input wires lost up to 11.2 ps in E2-1.0 but sat above
25 ps there. From run 2 on, the global route stage writes the repair's own
view, and runs 3 and 4 take their margins from it. Run 4 found the flow-hash
revision's ``hdr_out_tdata`` outputs 31.2 ps at global route and 13.4 ps on
the final parasitics: their launch registers' clock moved 18 ps against the
reference register of the output delays. No margin near the floor covers
such a loss, so the output class was raised to the floor and that loss
(33 ps) for run 5.

Two views of port hold
~~~~~~~~~~~~~~~~~~~~~~

The repair sessions load both corners, as the flow's timing has always done,
and sign-off times one corner at a time. The port delays count from one
register's clock pin near the mean register arrival, so the two sessions
can pick reference registers of different arrival at FF, and the port paths
then read differently: ``u_ingress.first_data[86]`` from ``hdr_in_tdata[86]``
read 14.8 ps in run 6's final session and 39.2 ps in the sign-off's view of
the same layout, and run 4's ``hdr_out_tdata[105]`` 15.5 ps against 13.4 ps.
Reading the final parasitics once for each corner (run 7) did not change it.
The margins of the port classes therefore cover the loss in both views, and
the routed round, which judges in the repair's view, decides on it. A repair
that reads the port classes one corner at a time, as sign-off does, was not
tried.

Result
------

Run 8 is the derivative's flow at this commit: one-engine tree settings,
``lite_clk`` spares, and margins of 20 ps (scan within a leaf), 31 ps (scan
between leaves), 26 ps (register to register), 29 ps (memory inputs), 28 ps
(port inputs), 33 ps (port outputs) and 25 ps (clock gate enables). Its
routed round found nothing in either revision::

    eco: round 1, 0 pins over their slew limit, setup 52.7 ps, hold 18.7 ps, 0 ports on logic
    eco: round 1, 0 pins over their slew limit, setup 48.8 ps, hold 15.4 ps, 0 ports on logic

.. list-table:: Hold cells by class (``scripts/hold_classes.tcl``, final databases)
   :header-rows: 1

   * - class
     - E2-1.0 base
     - run 8 base
     - E2-1.0 flow-hash
     - run 8 flow-hash
   * - scan
     - 9,272
     - 1,977
     - 9,473
     - 2,531
   * - port input
     - 1,299
     - 1,005
     - 1,403
     - 1,358
   * - macro input
     - 393
     - 739
     - 584
     - 420
   * - register to register
     - 3,175
     - 3,119
     - 1,508
     - 3,412
   * - port output
     - 116
     - 191
     - 3
     - 9
   * - all
     - 14,255
     - 7,031
     - 12,971
     - 7,730

The base revision meets half of E2-1.0's count (7,127); the flow-hash revision
does not (6,485), and its best figure stands in ``signoff/pending``. Scan
hold cells fell by 7,300 in the base and 6,900 in the flow-hash revision. The
register class is the next largest and did not fall. It is made of save paths
between registers whose clock gates the tree hangs on different branches
(engine 1's shadow registers and their register file in E2-1.0's base,
1,858 cells there against 176 in the flow-hash revision), and which groups
the builder separates moves with small changes of the netlist: in run 8 engine
1's scheduler took 661 of the base revision's 3,119 register cells and 751 of
the flow-hash revision's 3,412.
A trial that moved such gates to tree nets matching their launch registers'
arrival found the groups within 8 ps of their launch registers at the tree
stage; their hold need comes from the unshared branches and their derates,
which an arrival match does not remove, and it was not kept.

In the sign-off's view of run 8 two flow-hash outputs, ``hdr_out_tdata[121]``
and ``[88]``, stand at 14.65 and 14.91 ps at FF, 0.35 ps and 0.09 ps under
the floor, while the repair's view of the same layout reads 15.4 ps or more.
Run 9's margin of 35 ps for the outputs moved the shortfall to other bits
(14.57 ps) and cost 650 cells, so it was taken back. That view was the
project's own one-corner session, not the sign-off command: the release
E2-1.1 run, which rebuilt run 8 to the byte, read these outputs at +45.7 ps
and more, and two memory inputs of the flow-hash revision at +12.8 and
+12.9 ps under the floor (Release E2-1.1 sign-off record). The shortfall
stands in ``signoff/pending``.

Scan chains keep their order by leaf and their 16 lengths; the hold cells
that the chains carry are on the data path of a hop and leave the chain
order alone. The scan shift simulation of the own checks runs in ``make
e2-signoff``.

Pre-release sign-off of the base revision
-----------------------------------------

``make e2-signoff SIGNOFF_JOBS=10`` on run 8's base revision (views built
from its final database, own checks, ``signoff run``) ended::

    PASS slot: die 293.7600 x 183.6000 um and 1211 edge shapes (1097 signal pins) as in eco/e2_1_0_slot.csv
    PASS scan shift: 16 chains, 17135 flops, 20209 bits checked at scan_out, none wrong
    own checks: 9 passed, 1 failed
    SIGNOFF PASS ppe_tile_e2: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The one own check that fails is the open clock target (71.8 ps of skew and
369.4 ps of insertion at SS, against E2-1.0's 74.4 and 385.3 ps). The run's
figures against E2-1.0's base, with ``make e2-class-inventory`` on the run:

.. list-table::
   :header-rows: 1

   * - figure
     - E2-1.0
     - run 8
   * - setup slack at SS
     - +76.6 ps
     - +53.3 ps
   * - hold slack at FF
     - +19.6 ps
     - +15.4 ps
   * - standard-cell area, utilization
     - 15,481.0 um2, 44.7%
     - 15,128.0 um2, 43.7%
   * - hold cells, area, power
     - 14,255, 871.2 um2, 0.323 mW
     - 7,031, 456.3 um2, 0.223 mW
   * - clock buffers and gates, power
     - 5.024 mW
     - 5.148 mW
   * - repair buffers, power
     - 3.395 mW
     - 3.635 mW
   * - workload power
     - 62.22 mW
     - 62.40 mW
   * - SLVT share of cells
     - 1.8%
     - 3.6%

Setup fell by 23.3 ps, more than the 10 ps the rule allows: the worst path
is ``lkup_req_ready`` into the enable of ``u_lookup.u_request_gate``, a gate
that the tree hangs about 200 ps ahead of its registers, through a delay cell
that the port input margin of 28 ps puts on the shared part of the port's
net for the lookup registers behind it. The hold cells save 415 um2 and
0.10 mW, because the scan hops they padded do not toggle in the workload,
while the clock tree (``lite_clk`` with its added spare flops and more delay
buffers) and repair buffers took 0.36 mW more, so the workload power rose by
0.18 mW. Both stand in ``signoff/pending``. The flow-hash revision's sign-off
run was not made.

Not run
-------

No repair that times the port classes one corner at a time, as sign-off does;
no chain order by clock arrival between leaves; the margins were not tried on
a tree other than the two named here. The flow-hash revision's sign-off run
of run 8 was not made; its figures here are the flow's and the project's own
scripts'.
