Flow-hash clock tree
====================

In release 1.1 the flow-hash revision's ``clk`` tree came out 87 ps later
than the base revision's (424.2 ps of insertion against 337.2 ps at SS on
extracted parasitics), with more skew (89.5 ps against 76.3 ps) and 1,413 more
hold buffers (Release 1.1 sign-off record). The two trees were compared level
by level, and the clock tree stage was then run again from the release
placements with one change at a time.

Compared runs and files
-----------------------

Both revisions come from the release 1.1 builds of commit 3aa95e4. The routed
trees were read from ``final/ppe_tile.odb`` with ``final/ppe_tile.spef`` at SS,
without derates, as the clock check reads them. The clock tree stage was read
from ``cts/ppe_tile.odb`` on placement estimates, together with
``cts/cts.log`` and ``cts/cts.rpt``. The tree builder's own lines from these
logs are kept in ``tools/excerpts/clock_tree_hash.txt``.

``scripts/clock_levels.tcl`` walks the ``clk`` tree from the port and writes
every register, clock gate and memory clock pin with the buffers and gates in
front of it, its arrival and its leaf net, and every tree cell with its level,
fanout and the span of the net it drives. ``scripts/clock_levels.py`` compares
two or more such tables. ``scripts/hold_classes.tcl`` now also lists each
class of hold buffer by the unit of the pin that it protects. ::

    LEVELS_DESIGN=final/ppe_tile.odb LEVELS_SPEF=final/ppe_tile.spef LEVELS_OUT=levels/base \
      FLOW_BUILD=build/flow $PNR scripts/clock_levels.tcl
    python3 scripts/clock_levels.py levels/base levels/hash --labels base hash
    HOLD_DESIGN=final/ppe_tile.odb FLOW_BUILD=build/flow $PNR scripts/hold_classes.tcl

The latest register arrivals that the scripts read on the routed trees equal
those of the clock check (337.2 ps and 424.2 ps), and the hold classes equal
those of the release record.

The trees level by level
------------------------

Every register of the flow-hash revision sits two to three tree cells deeper
than in the base revision. Cells are counted from the clock port and include
the clock gates.

.. list-table:: Registers by tree cells from the port, routed, SS
   :header-rows: 1

   * - cells
     - base registers
     - base mean arrival (ps)
     - flow-hash registers
     - flow-hash mean arrival (ps)
   * - 8
     - 4,092
     - 297.7
     - 0
     -
   * - 9
     - 4,894
     - 312.8
     - 0
     -
   * - 10
     - 87
     - 313.2
     - 5,096
     - 396.5
   * - 11
     - 0
     -
     - 3,086
     - 376.2
   * - 12
     - 0
     -
     - 624
     - 389.2
   * - 13
     - 0
     -
     - 300
     - 394.2

Buffers are counted by their level below the port, gates included in the
count. A single buffer has a fanout of one on a net shorter than 5 um, so it
only adds delay.

.. list-table:: Buffers by level, routed, SS
   :header-rows: 1

   * - level
     - base buffers (single)
     - base cells
     - base input (ps)
     - flow-hash buffers (single)
     - flow-hash cells
     - flow-hash input (ps)
   * - 1
     - 1 (0)
     - x16f
     - 9.5
     - 1 (0)
     - x16f
     - 12.8
   * - 2
     - 1 (0)
     - x16f
     - 44.0
     - 1 (0)
     - x8
     - 49.6
   * - 3
     - 4 (0)
     - 4 x12f
     - 84.5
     - 2 (0)
     - 2 x12f
     - 100.2
   * - 4
     - 12 (1)
     - 7 x12f, 4 x8, 1 x4
     - 115.0
     - 5 (1)
     - 4 x4, 1 x8
     - 130.3
   * - 5
     - 22 (4)
     - 12 x12f, 6 x4, 4 x8
     - 148.5
     - 8 (2)
     - 4 x12f, 2 x4, 2 x8
     - 180.3
   * - 6
     - 57 (13)
     - 18 x16f, 17 x12f, 16 x4, 6 x8
     - 193.3
     - 17 (7)
     - 13 x12f, 2 x8, 2 x4
     - 214.7
   * - 7
     - 161 (15)
     - 64 x12f, 35 x16f, 34 x4, 28 x8
     - 225.3
     - 18 (1)
     - 13 x12f, 3 x4, 1 x8, 1 x16f
     - 232.3
   * - 8
     - 384 (7)
     - 188 x4, 94 x8, 93 x12f, 9 x16f
     - 259.6
     - 74 (8)
     - 31 x16f, 19 x12f, 14 x4, 10 x8
     - 282.1
   * - 9
     - 318 (0)
     - 144 x4, 134 x8, 36 x12f, 4 x16f
     - 274.1
     - 180 (24)
     - 75 x12f, 45 x8, 35 x4, 25 x16f
     - 317.9
   * - 10
     - 9 (0)
     - 6 x4, 3 x8
     - 276.1
     - 483 (50)
     - 240 x12f, 111 x8, 108 x4, 24 x16f
     - 352.0
   * - 11
     -
     -
     -
     - 217 (36)
     - 110 x12f, 59 x4, 43 x8, 5 x16f
     - 345.4
   * - 12
     -
     -
     -
     - 28 (6)
     - 25 x12f, 2 x8, 1 x4
     - 362.3
   * - 13
     -
     -
     -
     - 12 (0)
     - 12 x12f
     - 367.0

.. list-table:: Sinks and leaf nets, routed, SS
   :header-rows: 1

   * - figure
     - base
     - flow-hash
   * - registers, arrival
     - 9,073, 281.0 to 337.2 ps
     - 9,106, 357.0 to 424.2 ps
   * - clock gates, buffers above them, arrival
     - 173, 4 to 8, 132.3 to 269.1 ps
     - 173, 5 to 11, 209.7 to 351.9 ps
   * - memory clock pins, arrival
     - 11, 239.4 to 265.0 ps
     - 11, 304.2 to 349.6 ps
   * - leaf nets, median and largest fanout
     - 681, 11, 48
     - 627, 11, 48
   * - tree buffers (memory clock buffers included), single
     - 969, 40
     - 1,046, 135
   * - registers behind 0 / 1 / 2 / 3 / 4 single buffers
     - 6,627 / 2,407 / 39 / 0 / 0
     - 4,045 / 3,143 / 1,219 / 432 / 267

Below the clock gates the two trees are alike. The register sets behind the
largest gates (shadow contexts and results, register sets, CSR tables, lookup
queue entries) have three or four buffer levels below their gate in both, and
the time from the gate to its latest register is about the same (for example
170.6 ps against 152.8 ps behind the gate of ``g_shadow_context[0]``, and
177.9 ps against 183.9 ps behind that of ``u_lookup.g_queue[0].g_entry[3]``).
The difference lies above the gates, which the flow-hash tree reaches 75 to
105 ps later (266.6 ps against 166.6 ps at the gate of ``g_shadow_context[0]``).

Where the extra levels sit
--------------------------

The extra levels are spread over every unit, because the tree builder balances
all branches to the latest one. The latest branch of the flow-hash tree feeds
the register-set gates in the engine channel (x 82.6 to 100.3 um, between the
context memory and instruction bank 0), which hold 2,862 registers behind 39
gates. It runs from the root buffer (47, 2) um to a BUFx8 of fanout two at
(98, 57), west to (41, 68) and (47, 72) beside the window and context memories,
and back east to (85, 70) in the channel. The base tree reaches the same gates
from a BUFx16f of fanout four at (85, 64) through a node at (86, 79). Every
other flow-hash branch is padded to the late one. BUFx4 cells of fanout one
stand at level 4 on four of the five branches below the top split, at
(85, 72), (145, 55), (145, 32) and (186, 70), and single buffers follow in
chains of two or three at levels 9 to 12 in front of the registers that have
no gate. All 1,403 registers without a gate in the flow-hash tree are behind
at least one single buffer.

The placement of the registers does not explain it. The ``clk`` registers are
centred at (102.3, 72.4) um in the base revision and (103.3, 73.4) um in the
flow-hash revision (``cts/cts.log``), and the engine channel holds 51 and 53
of the 173 gates. No unit's registers are spread wider in the flow-hash
revision. The bounding boxes grow only for the egress (7,245 to 8,359 um2) and
the three fetch registers, and shrink for the branch unit (5,235 to
1,542 um2), the ingress (23,254 to 19,530 um2) and two of the engine's queues.
The 33 registers that the flow-hash revision adds (``hash_seed`` and
``select_seed`` in the control registers) have no clock gate and sit near
(61, 10) um, and the centre of the control registers without a gate moves from
(145.6, 97.2) to (102.3, 41.8).

The builder's own report in ``cts/cts.log`` (before the memory clocks are hung
back on the tree) gives 300.8 to 323.9 ps of latency and 8 to 10 levels for the
base revision, against 378.5 to 393.0 ps and 10 to 13 levels for the flow-hash
revision. In both it reports that its reserve for what legalizing and routing
add (46 ps and 50 ps) takes up the whole skew limit of 30 ps, and that about
55 ps and 59 ps would leave room. It balanced the flow-hash tree to 14.6 ps of
its own skew and the base tree to 23.0 ps.

After the tree
--------------

The clock tree stage then hangs each memory clock pin on a tree net through a
buffer placed beside the pin, so the wire between the net and that buffer
loads the tree net. The nets that give the memories their 50 ps lead are
driven by the fourth to eighth tree cell from the port, and their span grows
by 21 to 181 um. In the flow-hash revision both egress banks joined the BUFx8
at (47, 72) on the late branch, whose net grew from 40 to 221 um. From the
builder's tree to the stage's database the register arrivals rose by 17.8 ps
on average and by up to 48.7 ps in the flow-hash revision (base: 4.9 ps and
28.9 ps), which took the stage's latest arrival from 393.0 to 436.6 ps (base:
323.9 to 343.6 ps). The window memory of the flow-hash revision also lost most
of its lead when the stage legalized the new buffers (358.3 ps before and
397.2 ps after, against a mean register arrival of 405.9 ps).

Hold buffers
------------

.. list-table:: Hold buffers by class (``scripts/hold_classes.tcl``)
   :header-rows: 1

   * - class
     - base, tree stage
     - flow-hash, tree stage
     - base, routed
     - flow-hash, routed
   * - scan shift
     - 172
     - 160
     - 385
     - 350
   * - port input
     - 830
     - 480
     - 1,213
     - 1,622
   * - flop to flop
     - 10
     - 63
     - 100
     - 132
   * - logic
     - 345
     - 923
     - 1,439
     - 2,346
   * - memory
     - 74
     - 294
     - 504
     - 604
   * - all
     - 1,431
     - 1,920
     - 3,641
     - 5,054

Of the 1,413 extra routed hold buffers, 907 sit behind logic, mostly in front
of the scheduler's registers (1,292 against 785), the control registers (212
against 49) and the engine's ``g_queue[1]`` (221 against 114). The scheduler's
shadow sets and the control tables are behind the engine channel's gates on
the late branch. The port inputs take 409 more
(``hdr_in`` 1,148 against 796). The memory class moves from the instruction
banks (339 to 5) to the window memory (130 to 587), whose routed clock is only
39.5 ps ahead of the mean register.

Cause
-----

The skew limit of the clock tree stage (``clock_max_skew``, 30 ps) is smaller
than the reserve that the tree builder keeps inside it for legalizing and
routing, so no room is left for its own skew. The builder then balances its
tree as tightly as it can, with delay buffers. In the flow-hash revision this
ended with a two-way top whose late branch doubles back through the west half
to the engine channel, 138 single buffers in the builder's tree and 10 to 13
levels, against 42 and 8 to 10 in the base revision. Trial T1 supports this. With
room in the limit both trees come out 7 to 9 levels deep, and the flow-hash
tree loses 49 ps of latency at the builder.

Why the same limit made the flow-hash tree so much deeper than the base's is
not established. The best-supported hypothesis is that the builder's result
under a limit it cannot meet is unstable. The clock tree stage's script was
run up to and including the tree from the release placements, which gave the
release trees again to the buffer, and then once more with the tree built
without regard to the data paths. The base tree then moved from 300.8 to
323.9 ps to 339.2 to 360.8 ps and 13 levels, and the flow-hash tree from
378.5 to 393.0 ps to 355.5 to 380.3 ps.

The memory clocks add a second, smaller cause after the tree. Their wires load
the upper tree nets and delay every register below them by up to 49 ps.

Trials
------

Each trial ran the clock tree stage alone on a copy of a release build folder
of each revision, at four threads. ``flow/settings.tcl`` is an input of every
layout stage from the floorplan on, so make would have rebuilt the placement.
The stage was therefore run directly with the make include's ``run_layout``
environment (``PLATFORM_DIR``, ``FLOW_BUILD`` at the copy, ``NETLIST``,
``OMP_NUM_THREADS=4``) on ``flow/cts.tcl``, and its log was checked for the same
faults that ``run_layout`` rejects. Before the change, the copies' clock tree
stamps equalled the stamp of the clone's inputs, so the copies were current. The
figures are the stage's own. They are the builder's report, the hold buffers of
the stage (``scripts/hold_classes.tcl``), the timing lines after repair, and the
clock check (``scripts/clock_report.sh``) on the stage's database. For the
flow-hash revision's T1, with ``LAYOUT_TOOL`` as in ``tools/tools.mk``::

    cp -a RELEASE/build/hash ../hash_trial1
    env PLATFORM_DIR=$FLOW_HOME/platforms/asap7 FLOW_BUILD=$PWD/../hash_trial1 \
      NETLIST=$PWD/../hash_trial1/synth/ppe_tile.synth.v OMP_NUM_THREADS=4 \
      $LAYOUT_TOOL -threads 4 -exit flow/cts.tcl > ../hash_trial1/cts/cts.log
    CLOCK_WORK=../clock/t1_hash FLOW_BUILD=../hash_trial1 scripts/clock_report.sh ../hash_trial1/cts/ppe_tile.odb

* T1 sets ``clock_max_skew`` to 60 in place of 30. It tests whether the
  builder stops padding once the limit leaves room above its reserve, so that
  the flow-hash tree loses its extra levels.
* T2 is T1 with each memory clock buffer moved beside the driver of the tree
  net that it joins, both while the nets are tried and at the end, so that the
  long wire hangs on the memory's own buffer. It tests whether the register
  arrivals then keep the builder's spread after the memory clocks are hung
  back.
* T3 is T2 with a BUFx12f as memory clock buffer (``memory_clock_buffer``). In
  T2 two memories (egress bank 0 and the descriptor store) missed their lead,
  and T3 tests whether that was because a BUFx4 drove their whole wire.

T2 added this to ``flow/cts.tcl`` and called it after each ``$input connect``
in the memory clock loop::

    proc beside_driver {buffer net} {
      foreach member [$net getITerms] {
        if {[$member isOutputSignal] && [$member getInst] ne $buffer} {
          set box [[$member getInst] getBBox]
          $buffer setLocation [$box xMin] [$box yMin]
          $buffer setPlacementStatus PLACED
          return
        }
      }
    }

.. list-table:: Clock tree stage, flow-hash revision
   :header-rows: 1

   * - figure
     - release
     - T1
     - T2
     - T3
   * - builder's latency (ps), levels
     - 378.5 to 393.0, 10 to 13
     - 315.7 to 344.1, 7 to 9
     - as T1
     - as T1
   * - tree buffers, single
     - 1,036, 138
     - 998, 41
     - as T1
     - as T1
   * - clock check SS: insertion / skew (ps)
     - 436.6 / 80.8
     - 382.2 / 83.2
     - 345.0 / 53.9
     - 350.1 / 56.1
   * - clock check FF: insertion / skew (ps)
     - 269.1 / 55.3
     - 227.7 / 44.7
     - 213.3 / 36.6
     - 213.5 / 34.9
   * - memory lead at SS, at FF (ps)
     - 26.0 to 79.9, 7.4 to 49.2
     - 26.6 to 71.9, 20.3 to 42.6
     - 27.6 to 71.4, -22.3 to 43.6
     - 37.2 to 69.5, 5.3 to 28.4
   * - hold buffers
     - 1,920
     - 1,513
     - 1,854
     - 1,649
   * - of them logic, memory
     - 923, 294
     - 379, 124
     - 238, 515
     - 236, 321
   * - setup SS, hold FF after the stage (ps)
     - +80.7, +10.0
     - +65.3, +10.1
     - +7.0, +10.2
     - +79.1, +10.1
   * - standard-cell utilization
     - 41.9%
     - 41.4%
     - 41.5%
     - 41.4%

.. list-table:: Clock tree stage, base revision
   :header-rows: 1

   * - figure
     - release
     - T1
     - T2
     - T3
   * - builder's latency (ps), levels
     - 300.8 to 323.9, 8 to 10
     - 289.8 to 315.7, 7 to 9
     - as T1
     - as T1
   * - tree buffers, single
     - 959, 42
     - 894, 11
     - as T1
     - as T1
   * - clock check SS: insertion / skew (ps)
     - 343.6 / 62.3
     - 339.0 / 67.0
     - 320.0 / 48.1
     - 321.8 / 48.4
   * - clock check FF: insertion / skew (ps)
     - 212.3 / 39.7
     - 210.5 / 44.3
     - 199.8 / 34.7
     - 200.7 / 33.4
   * - memory lead at SS, at FF (ps)
     - 37.1 to 65.0, 18.6 to 41.1
     - 43.7 to 73.5, 24.7 to 46.7
     - 13.7 to 64.6, -19.0 to 42.1
     - 46.4 to 74.9, -20.5 to 33.5
   * - hold buffers
     - 1,431
     - 1,596
     - 1,283
     - 1,925
   * - of them logic, memory
     - 345, 74
     - 643, 41
     - 313, 181
     - 289, 588
   * - setup SS, hold FF after the stage (ps)
     - +5.7, +10.0
     - +22.2, +10.0
     - +98.8, +10.2
     - +37.3, +10.1
   * - standard-cell utilization
     - 40.4%
     - 40.4%
     - 40.3%
     - 40.7%

T1 confirmed its hypothesis in both revisions. The builder no longer reports
its reserve as taking up the limit, and adds no skew on purpose. The flow-hash
tree reaches the engine channel's gates from buffers at x 87 to 92 um in the
channel, four cells from the port, and its stage figures lose 54 ps of
insertion and 407 hold buffers. The base tree loses one level and 4.6 ps of
insertion, but its skew at the stage rises by 4.7 ps and its hold buffers by
165, mostly behind logic.

T2 confirmed that the memory wires cause the rise after the tree. The register
arrivals then move by at most 5.6 ps from the builder's tree to the stage's
database, and the skew at the stage falls by 29 ps (flow-hash) and 19 ps
(base). It failed as a fix. At FF the wire delay to a memory no longer shrinks
with the cells, and the latest memory clock arrives 19 to 22 ps after the
mean register, which the memory class of hold buffers shows. T3 restored most
of the lead at SS but not at FF, and the base revision took 1,925 hold
buffers.

Recommended change
------------------

Set the tree builder's skew limit above its reserve, in ``flow/settings.tcl``::

    set clock_max_skew 60

This is T1. It applies to both revisions alike, and the plan's Clocking
section lists the builder's settings with it. It removes the extra levels of
the flow-hash tree and leaves the base tree about as it was, at a cost of
165 hold buffers and 4.7 ps of skew there at the stage.

The memory clock hook-up should keep its wire off the shared tree nets, as in
T2, but choose its net by the lead at FF as well as at SS. That change was not
tried. It matters for the next release too, in which each memory clock pin
gets its own clock gate. The step that takes the memories off the tree
disconnects the memory's own clock pin, which then would no longer be behind
its gate, so it must take the gate's clock input off the tree instead, and the
same wire then loads the tree net that the gate joins.

Not checked
-----------

No trial was routed, so the effect of T1 on the routed skew, insertion and
hold buffers of either revision is not known. In the clock study the stage's
check read 59.1 ps of skew where routing gave 83.4 ps, and routed figures
moved by 20 to 30 ps between netlists that differ only in a few repair cells
(Clock tree and hold study record). The release 1.0 builds were not available,
so the growth of the flow-hash insertion from 361.6 ps in release 1.0 was not
traced. Each trial ran once, and the builder's sensitivity to small changes
was seen only in the tree runs without regard to the data paths. The stage's
hold buffer counts move by a few hundred between runs with small changes
(1,283 and 1,925 in the base revision's T2 and T3), so one run each is weak
evidence for them. The ``lite_clk`` balance ended 25 ps after ``clk`` in the
flow-hash trials (21 ps in the release build), which was not looked into.

Adopted
-------

The skew limit of 60 ps was taken into the flow for both revisions (commit
77479d0), together with the memory clock gates, which take the gate's clock
input off the tree and tap it within 40 um of the memory instead of hanging a
buffer with a long wire on an upper tree net. The routed release 1.2 layouts
read, with the project's clock check at SS on the final SPEF:

.. list-table::
   :header-rows: 1

   * - revision
     - release 1.1, skew / insertion
     - release 1.2, skew / insertion
     - hold buffers, 1.1 and 1.2
   * - base
     - 76.3 / 337.2 ps
     - 74.2 / 335.8 ps
     - 3,641 and 3,786
   * - flow-hash
     - 89.5 / 424.2 ps
     - 70.6 / 350.9 ps
     - 5,054 and 3,077

At the tree stage the builder reported paths of 7 to 10 levels (base) and 8
to 9 levels (flow-hash). A trial build with the memory gates and the old limit
of 30 ps had given the base tree 8 to 11 levels and a mean register arrival
of 386.0 ps, against 332.2 ps with the new limit (Release 1.2 sign-off
record). Both revisions still miss the plan's 40 ps and 300 ps targets.
