Clock tree and hold study
=========================

The clock tree stage was run again from the committed placement
(``build/ctsx``, ``make FLOW_BUILD=build/ctsx THREADS=4 cts``), with each
trial's change in a copy of the flow scripts. The baseline reproduced the main
build exactly: 834 hold failures at SS and 2,280 at FF before repair, and 7,758
hold buffers from the second hold pass. The routed layout built from the same
tree reads 83.4 ps of ``clk`` skew and 391.8 ps of insertion at SS on its
extracted parasitics, against targets of 40 ps and 300 ps.

Where the hold buffers go
-------------------------

Every endpoint under the 10 ps hold margin before repair was sorted by its
end pin and its launch. Scan shift hops account for most of them, and the
memory inputs for almost none, so the memory clock lead works as planned.

.. list-table::
   :header-rows: 1

   * - endpoints under 10 ps at FF, before repair
     - count
   * - scan input of a flop, launched by the flop before it in the chain
     - 5,876
   * - data input of a port register (``hdr_in_*``, ``lkup_rsp_*``, ``s_axil_*``)
     - 767
   * - data input of a flop, launched by a flop in the same clock
     - 148
   * - ``lite_clk`` to ``clk`` crossing
     - 50
   * - memory input
     - 6

Of the 7,796 hold buffers in the baseline, 6,277 sit on scan hops, about 760 on
port inputs, 587 in front of flop data inputs behind logic and 68 at the
memories. Repair already takes the smallest delay cell for most of them (5,701
HB1xp67), one to a hop, so better sized cells would not cut the count. A scan
hop has only the clock-to-QN delay of the launching flop (about 36 ps at FF), so
it fails the margin as soon as its capture clock is about 10 ps later than its
launch clock, derates included. The chains are stitched by location at
placement, before the tree exists, and 10,213 of the 13,152 ``clk`` hops join
flops on different leaf nets. Every one of the failing hops was such a hop.

The port registers fail for another reason. Their minimum input delay of 0
counts from the reference register at the mean arrival, and no common clock
path is credited between that reference and the capture register, so the
derates act on the whole insertion delay. At the median the capture clock
arrives about 62 ps after the reference at SS and 35 ps after it at FF,
derates included.

What makes the skew and the insertion delay
-------------------------------------------

The register arrivals were grouped by the clock gate in front of them. Within a
group the spread is small (6 ps median at SS on placement estimates), and the means of the 238 groups
spread over 35 ps. The earliest groups are the small gates (ten flops each) of
the per-thread program counters and the dispatch tables, hung deep in the tree
and driving their flops directly. The latest are the 32-flop register sets
behind ICGx1 to ICGx3 gates hung about 40 ps higher, with buffer levels below
the gate. The tree builder balances these branches by its own delay model, and
by the timer the group means lie from 15 ps early to 20 ps late against the
mean register.

Leaf wiring is not the cause. The wire from a leaf buffer to its flops costs 2 ps
on average, and no leaf spreads by more than 9 ps. After routing, 60% of the
leaf wire is on M2 to M4, because the router holds only the upper nets to the
clock layers, but a leaf's delay is set by its buffer.

The project's clock check counts skew from the earliest early arrival to the
latest late one. With no derate the same pin reads 16 to 19 ps apart between
early and late at SS, so about that much of each skew figure is not spread
between registers (``lite_clk`` reads 12 ps of skew with 2.6 ps between its
registers). On global routes the baseline ``clk`` registers span 54 ps, late
against late.

The insertion delay comes from the depth of the tree: 9 to 13 levels of about
30 ps at SS, with a binary top from the south clock pin to the register
centre. No trial brought it under 300 ps.

The clock check at the clock tree stage prices leaf wire at the platform's mean
clock RC. It read less skew than routing gives on the baseline (59.1 ps against
83.4 ps), and the estimate from the extraction rules (72.5 ps) and the one from
global routes (73.8 ps) came closer. Trials were therefore also judged on global
routes.

Trials
------

Skew and insertion are from the project's clock check on the stage's database
(placement estimates, platform RC) and, in the fifth column, from the same check
at SS on a global route of that database with the extraction rules. Hold counts
are endpoints below 0 ps before repair. Setup and hold after the stage are at
SS, and hold also at FF.

.. list-table::
   :header-rows: 1

   * - trial
     - SS insertion / skew (ps)
     - TT
     - FF
     - global route, SS
     - hold failing SS / FF
     - hold buffers
     - setup SS, hold SS / FF after (ps)
   * - B0 baseline
     - 386.5 / 59.1
     - 289.9 / 43.2
     - 235.7 / 35.3
     - 381.6 / 73.8
     - 834 / 2,280
     - 7,796
     - +105.9, +22.3 / +10.0
   * - T1 leaf RC from extraction rules
     - 362.0 / 86.0
     - 276.1 / 69.1
     - 228.2 / 59.8
     - T4's tree
     - 765 / 1,641
     - 5,715
     - +110.1, +29.2 / +9.8
   * - T2 hold margin 0
     - 386.5 / 59.1
     - 289.9 / 43.2
     - 235.7 / 35.3
     - as B0
     - 834 / 2,280
     - 6,334
     - +105.9, +22.3 / +6.3
   * - T3 T1 and clusters of at most 25 um
     - 444.0 / 86.3
     - 329.0 / 61.7
     - 265.6 / 49.7
     - 416.8 / 76.2
     - 1,059 / 2,714
     - 7,450
     - +104.9, +24.6 / +10.0
   * - T4 T1 and scan chains by leaf net
     - 362.0 / 85.9
     - 276.1 / 69.0
     - 228.2 / 59.7
     - 368.4 / 97.3
     - 763 / 832
     - 1,247
     - +111.7, +23.9 / +10.0
   * - T5 scan chains by leaf net
     - 388.7 / 61.2
     - 291.8 / 45.1
     - 237.4 / 37.0
     - 384.7 / 76.4
     - 760 / 862
     - 2,054
     - +105.9, +22.2 / +10.0
   * - T6 T4 with a hold margin of 5 ps
     - as T4
     - as T4
     - as T4
     - as T4
     - 763 / 832
     - 1,189
     - +111.7, +28.1 / +7.8
   * - T7 T4 with a leaf slew aim of 60 ps
     - 373.7 / 73.8
     - 282.4 / 59.7
     - 234.1 / 55.1
     - 378.0 / 94.3
     - 747 / 776
     - 1,124
     - +119.0, +30.0 / +10.0
   * - T8 T5 and gates resized by group arrival
     - 399.5 / 72.0
     - 299.1 / 52.4
     - 242.7 / 42.4
     - 402.3 / 90.9
     - 762 / 892
     - 2,109
     - +106.1, +22.3 / +10.0
   * - T9 T5 with a skew limit of 15 ps
     - 411.5 / 56.6
     - 308.2 / 40.9
     - 251.9 / 34.8
     - 410.8 / 71.7
     - 745 / 818
     - 1,986
     - +101.2, +30.0 / +10.0
   * - T10 T5, nearest flop next within a leaf
     - 386.3 / 58.9
     - 288.6 / 41.9
     - 234.7 / 34.3
     - 380.9 / 75.1
     - 762 / 943
     - 2,328
     - +105.9, +22.2 / +10.0

Building the tree on the extraction rules' wire values (T1, T4, T6, T7) gives a
shallower tree (8 to 9 levels) that the placement estimates favour, but global
routes show a wider tail (97.3 ps of skew against 73.8 ps), so the tree stays on
M5's values. A cluster diameter and gate resizing each made the tree worse, and
a slower leaf slew no better. A tighter skew limit (T9) took 4 ps off the routed skew and
added 26 ps of insertion. The hold margin is not the lever either: 0 ps saves
1,462 buffers on the baseline tree, and 5 ps only 58 on the T4 tree once the
chains follow it.

A ``lite_clk`` balance that stopped within half a delay buffer of ``clk``
instead of past it left ``lite_clk`` 13.7 ps early. It saved 76 hold buffers on
T5, but 106 ``lite_clk`` to ``clk`` crossings then failed hold at FF before
repair against 1, so the loop stays as it is.

Chain order after the tree
--------------------------

After the tree and before repair, the clock tree step takes each chain leaf net
by leaf net: the flops of a chain, its ends and its length stay, and the leaf
nets follow in the order in which the stitch first met them. The new order is
written to ``build/cts/scan_chains.txt``. With the baseline tree (T5) the hops
between leaf nets fall from 10,213 to 1,897, the hold failures at FF before repair
from 2,280 to 862, and the hold buffers from 7,796 to 2,054. Setup and hold after
the stage are unchanged, and standard-cell utilization at this stage falls from
52.3% to 50.4%. The scan shift simulation passes through all 16 chains on the
reordered netlist (15,837 bits).

The scan wire between flops grows from 18.6 mm to 61.6 mm, since the leaf nets of
different clock gates interleave. Visiting the nearest flop next within a leaf
(T10) kept it to 47.0 mm and cost 274 more hold buffers. Global routes of the
stage's database were over the reserve on 3 edges for the baseline and 7 for
T5, against 18 for T10 and 21 for T9. The global route stage stops above 10, and the count
varies between netlists by more than these changes explain.

Trial on the flow-hash revision
-------------------------------

The chain order was then put into the clock tree step and the flow-hash
revision was built with it from the tree on (``make hash-final``). The tree
step inserted 1,884 hold buffers, and it ended at +101.1 ps of setup and
+10.0 ps of hold. At global route, before repair, 142 pins broke their slew
limit against 11 in the base revision's run, and setup read -20.5 ps. After
repair two input paths still failed by 61 ps, each through two delay cells of
the hold repair that repair had used as slew buffers on one header input::

    hdr_in_tdata[198] (in)
    load_slew8007/Y (HB1xp67_ASAP7_75t_R)    586.7 ps slew
    load_slew12682/Y (HB1xp67_ASAP7_75t_R)
    u_ingress.second_data[198]$_DFF_P_/D      -61.3 ps slack

The detailed route stage refuses a start below -30 ps, so the run stopped. The
cause of the extra slew pins, which could be the longer scan wires, was not
traced, and the chain order was taken out of the flow again. The sign-off runs
of both revisions use the committed tree step, with the hold buffers of the second
route record.

Not checked
-----------

The chain order was not run through detailed routing or sign-off, so its
effect on routed hold buffers, utilization and the clock figures on extracted
parasitics is not known. The clock targets are still
missed: 388.7 ps of insertion and 61.2 ps of skew at SS by the check. The port
registers' 767 hold failures need the ingress and lookup registers brought near
the mean arrival or a reasoned minimum input delay, and neither was tried.

Structural attempts
-------------------

Further changes to the tree were then tried from the base placement of the
flow with restitched chains (commits 30256b9 to f2ee14a). Each was judged by
the clock check on placement estimates at the tree stage, and the promising
ones again on the extracted parasitics of a routed layout (``build/ctsx*``,
four threads each). Hold buffers are those inserted at the tree stage.

.. list-table::
   :header-rows: 1

   * - attempt
     - tree stage, SS insertion / skew (ps)
     - routed, SS insertion / skew (ps)
     - hold buffers at the tree stage
     - outcome
   * - none (restitched chains), base
     - 386.5 / 59.1 (before the restitch)
     - 398.5 / 92.1
     - 1,857
     - in the flow
   * - none, flow-hash revision
     - n/a
     - 361.7 / 77.3
     - n/a
     - in the flow
   * - A1 a delay cell in front of each clock gate and gate-less leaf, sized
       by the delay below it, the latest units hung one level higher
     - unit means 374.2 to 412.2 against 365.8 to 401.5 (timer, with
       derates)
     - not routed
     - 8,570 against 7,758 (chains by location)
     - worse, not kept
   * - A2 the gates of the input registers (``hdr_in``, ``lkup_rsp``) one
       level higher
     - 386.3 / 61.8
     - not routed
     - 1,782 against 1,860
     - worse on global routes
   * - A3 each clock gate at the centre of its registers
     - 366.3 / 64.2
     - 422.4 / 135.0
     - 1,216
     - worse once routed, taken out
   * - A4 A3 with the builder allowed to copy clock gates
     - 359.8 / 62.5
     - not routed
     - 1,635
     - not kept
   * - A5 the tree evened out after it was built
     - no change
     - not routed
     - n/a
     - the round was undone
   * - A6 at most 60 um between two cells of the tree
     - n/a
     - base 404.0 / 70.3, flow-hash 403.3 / 101.5
     - n/a
     - not kept
   * - A7 A6 or none with a non-default rule on every level above the
       registers
     - n/a
     - global route stopped, 117 and 159 edges over
     - n/a
     - not kept
   * - A8 the tree in SLVT
     - 339.7 / 59.8
     - not routed
     - 1,583 against 1,216 (A3)
     - not kept

A1 missed because the delay cells' own delay varies by input slew and load
far more than the spread they were to remove: a BUFx2 in RVT added 29 ps in
front of one gate, in LVT 15 to 24 ps, a BUFx4 in RVT 27 to 37 ps and an
HB1xp67 46 ps, and a second pass resized only 24 of 247 cells. Balanced at SS
on placement estimates, the tree was not balanced at FF, where 2,679 hold
checks failed before repair against 2,280. A2 cut the header input's hold
buffers at the tree stage from 486 to 364, but on global routes the port
inputs took 1,313 against 1,223 and the whole design 4,635 against 3,957, and
skew rose by 2.7 ps. A4 saved a quarter of the tree's wire (51.5 mm against
66.5 mm) but took 419 more hold buffers and would put copied clock gates into
the equivalence proof. A5 (the router's own tree repair, at a skew aim of
20 ps) found no round that lowered the skew.

A3 looked best at the tree stage, and was in the flow for two builds. A gate
whose registers lie in groups far apart then drives one long net to all of
them from the centre, below the tree's upper levels, and the router puts that
net on the thin layers. The branch of one register set carried 269 um on one
net, and its far leaf buffer took 116 ps at SS::

    g_engine[0].u_engine.u_datapath.g_register[27].u_gate.u_cell/GCLK   25.9
    clkbuf_0__015262_/Y (BUFx16f_ASAP7_75t_L)       4 loads 44.9 fF    26.0
    clkbuf_leaf_0__015262_/Y (BUFx8_ASAP7_75t_L)   11 loads  6.9 fF   115.8

A6 breaks such nets with buffers. It took 22 ps off the base revision's skew
and added 24 ps to the flow-hash revision's, and the base layout's global
route ended at the limit of 10 edges. A7 costs more tracks than the channels
have. A8 gains 27 ps of insertion at the price of SLVT leakage in every clock
buffer and a third more hold buffers, and still misses 300 ps.

Neither target is met. The routed figures move by 20 to 30 ps between
netlists that differ only in a few repair cells, more than most attempts
changed them, so a target of 40 ps would need a tree whose gated branches
are built and routed on the upper layers as one balanced structure. The
insertion is set by the depth of the tree: the latest register sits behind
six buffer levels, its gate and two levels below the gate, each 26 to 51 ps
at SS.
