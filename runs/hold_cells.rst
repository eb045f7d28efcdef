Hold cells by class and stage
=============================

In release 1.3 the flow-hash revision carried 6,109 hold cells against 3,077
in release 1.2, and its setup slack fell from +85.6 to +52.0 ps. The base
revision went from 3,786 to 4,038 (Release 1.3 sign-off record). The final
databases of both revisions of both releases were read again to find which
endpoints the new cells serve and which stage added them. The builds are those
of the release records: ``build/flow`` and ``build/hash`` of the release 1.2
checkout (commit 2f2f607) and of the release 1.3 checkout (commit 3672757,
whose layout inputs are those of release 1.3 at 0744c0b). Nothing was rebuilt.

Method
------

``scripts/hold_classes.tcl`` now sorts every ``hold<N>`` cell of a database by
the capture pins behind it and the launch points ahead of it, following hold
cells and logic in both directions up to 2,000 nets:

.. list-table::
   :header-rows: 1

   * - class
     - rule, first match
   * - macro input
     - a memory or register file pin is behind the cell
   * - scan
     - a scan input or scan enable pin is behind it, or ``scan_in``,
       ``scan_en`` or ``scan_mode`` is ahead of it
   * - port input
     - a register is behind it and a functional input port is ahead of it
   * - register to register
     - a register is behind it and only registers or memory outputs are
       ahead of it
   * - clock gate enable, port output, no load
     - the rest, none found in these databases

The stage is the first of ``place``, ``cts``, ``global_route`` and
``detail_route`` whose DEF in the same build folder holds the cell's name, and
a cell in none of them was added by the routed round (``flow/eco.tcl``). In
all four builds the counts per stage equal the hold cells that each stage's
log reports inserted, so no name was reused. These classes are not those of
the release 1.2 record, whose rows followed only the first cell ahead of a
chain. ::

    HOLD_DESIGN=build/hash/final/ppe_tile.odb FLOW_BUILD=build/hash $PNR scripts/hold_classes.tcl

Results
-------

.. list-table:: Hold cells of the final databases by class
   :header-rows: 1

   * - class
     - base 1.2
     - base 1.3
     - flow-hash 1.2
     - flow-hash 1.3
   * - scan
     - 591
     - 1,192
     - 590
     - 2,539
   * - port input
     - 1,623
     - 1,260
     - 1,120
     - 1,813
   * - macro input
     - 341
     - 76
     - 409
     - 90
   * - register to register
     - 1,231
     - 1,510
     - 958
     - 1,667
   * - all
     - 3,786
     - 4,038
     - 3,077
     - 6,109

.. list-table:: Hold cells of the final databases by the stage that added them
   :header-rows: 1

   * - stage
     - base 1.2
     - base 1.3
     - flow-hash 1.2
     - flow-hash 1.3
   * - placement
     - 6
     - 10
     - 9
     - 12
   * - clock tree
     - 1,218
     - 2,085
     - 1,375
     - 2,078
   * - global route
     - 2,562
     - 1,943
     - 1,693
     - 1,714
   * - routed round
     - 0
     - 0
     - 0
     - 2,305

The 2,305 cells of the routed round serve 1,308 scan ends, 956 register to
register ends, 33 port inputs and 8 macro inputs. Besides the hold cells,
release 1.3 has 219 delay cells among the spares (``spare_*``), which the
script counts apart, and the flow-hash revision two repair buffers that its
routed round resized into delay cells. Metal revision 1 of the flow-hash
revision (``build/hash_metal``) has the same 6,109 hold cells in the same
classes.

Cause
-----

Between the two releases the hash patch changed only by its rebase, and
commit f73644c changed hold repair in two ways. The margin of the repair at
the clock tree and at global route (``hold_margin``) rose from 10 to 20 ps,
and the routed round now repairs hold whenever fast-corner hold is below the
15 ps floor, to a margin of 20 ps, where it had repaired only a miss, to 5 ps.

The margin added about 700 to 870 cells at the clock tree in both revisions,
most of them on scan hops (238 to 771 in the base revision, 206 to 883 in the
flow-hash revision). A hop between flops of one leaf carries little more than
the launching flop's clock-to-output delay, so its slack sits close to the
margin. Global route added fewer cells in the base revision (1,943 against
2,562) and about as many in the flow-hash revision (1,714 against 1,693).

The routed round doubled the flow-hash revision. Both revisions left global
route at 20 ps, and routing took fast-corner hold down to 16.6 ps (base) and
13.4 ps (flow-hash). Only the flow-hash revision fell under the floor, so only
its round repaired hold (``build/hash/eco/eco.log``)::

    eco: round 1, 0 pins over their slew limit, setup 58.7 ps, hold 13.4 ps, 160 ports on logic
    eco: 2465 cells added, 4959 nets to route again
    eco: round 2, 0 pins over their slew limit, setup 58.7 ps, hold 20.9 ps, 1 ports on logic

    eco: round 1, 0 pins over their slew limit, setup 85.5 ps, hold 16.6 ps, 167 ports on logic  (base)

On the detail-routed database, extracted afresh with both corners loaded as
the round loads them, one flow-hash endpoint was under 15 ps at FF (a scan
input of ``u_sched.desc_buffer[62]``) and 52 were under 20 ps, 46 of them scan
inputs. The base revision had none under 15 ps and 63 under 20 ps. The round
nevertheless added 2,305 cells, because the layout tool's hold repair also
pads ends that already meet its margin (Hold repair at its causes record).
In release 1.2 the flow-hash revision had 53 ends under 15 ps after routing,
and the round of that release left them alone.

The setup loss comes from the margin, not from the round, which left setup
at 58.7 ps. The worst path of both revisions in release 1.3 runs from
``lkup_req_ready`` to ``u_lookup.request_valid``. Its hold is counted from the
mean register arrival with a minimum input delay of 0, so its padding grows
with the margin. Timed on each final database with its final SPEF at SS and
the functional SDC:

.. list-table:: ``lkup_req_ready`` to ``u_lookup.request_valid`` at SS
   :header-rows: 1

   * - release and revision
     - setup slack (ps)
     - hold cells on the path
     - their delay (ps)
   * - 1.2 base
     - +199.2
     - 2
     - 108.7
   * - 1.3 base
     - +85.5
     - 4
     - 220.4
   * - 1.2 flow-hash
     - +138.5
     - 2
     - 58.1
   * - 1.3 flow-hash
     - +57.6
     - 5
     - 181.9

Three of the flow-hash revision's five cells on that path came from the clock
tree and two from global route. Sign-off reads the same path at +52.0 ps
(flow-hash) and +83.0 ps (base).

Fix
---

Both releases stand as signed off, and no one-engine setting changes. The
reading shows that the routed round fires whenever routing takes more hold
than the 5 ps between the global route margin and the floor. Release 1.3 lost
3.4 ps (base) and 6.6 ps (flow-hash) there. Release 1.2 lost none, leaving
global route at 10.0 and 10.4 ps and reaching the round at 10.2 and 10.6 ps
(the stage logs and ``eco/eco.log``). Any target
set for a later layout has to weigh the round's cells against the setup that
a larger margin takes from the port input paths.

Not checked
-----------

The classes follow the netlist, not timing. A cell ahead of logic that reaches
both a port path and a register path counts as a port input, and a cone cut at
2,000 nets may miss a port. The endpoints under 15 and 20 ps were counted on
the detail-routed database, which lacks the fillers of the final database that
the round read, so the two extractions can differ slightly. The path table
comes from a timing session on the final SPEF, not from sign-off. No trial
layout was built to measure another margin or floor.

The script fails on a bad input, as it should. A missing file and a DEF given
as ``HOLD_DESIGN`` each ended with ``FAIL hold: cannot run (... is not a layout
database)`` and a text file named ``.odb`` with ``FAIL hold: cannot read``,
all with status 2. The placed database of the flow-hash revision, which has no
hold cells yet, ended with ``FAIL hold: no hold cell (hold<N>)`` and status 1.
