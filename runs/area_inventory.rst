Area inventory
==============

The release 1.0 layout misses the base revision's routed utilization target
of 46% by five points (51.1%). To find where the standard-cell area goes, each
cell of the synthesized and of the routed netlist is given a unit and a class
by ``scripts/area_inventory.py`` (``make area-inventory``). Areas are LEF
footprints, the figure that the utilization check counts, and a point is 1% of
the core less the macro footprints (193.0 um2 in the release floorplan).

Classes
-------

.. list-table::
   :header-rows: 1

   * - class
     - cells counted
   * - flop
     - DFF and SDF cells, split by the kind synthesis gave them (plain, with
       an enable, with a synchronous reset)
   * - hold mux at D
     - a cell at the D pin of a flop with an enable that reads the flop's
       own output, directly or through one or two cells
   * - other D logic
     - every other cell at a flop's D pin
   * - QN inverter
     - an inverter on a flop's QN output
   * - read select
     - a cell off the D pins with two or more inputs from one register
       array, or from other read-select cells
   * - clock gate, clock tree
     - ICG cells; buffers on ``clknet`` nets, memory clock and ``lite_clk``
       delay buffers
   * - repair buffer, hold buffer
     - buffers named by the layout's repair steps; ``hold<N>`` cells, split
       as ``scripts/hold_classes.tcl`` splits them
   * - tap / tie, other logic
     - tap and tie cells; everything else

A combinational cell belongs to the unit of the nearest register, clock gate
or macro in its fan-out.

Release 1.0, base revision
--------------------------

Read from the release build of commit 453bce8 (synthesized netlist and
``final/ppe_tile.v``).

.. list-table::
   :header-rows: 1

   * - class
     - synthesis (um2)
     - routed (um2)
     - routed (points)
   * - flop
     - 3,874.8
     - 4,861.7
     - 25.19
   * - hold mux at D
     - 105.5
     - 91.1
     - 0.47
   * - other D logic
     - 647.0
     - 535.2
     - 2.77
   * - QN inverter
     - 232.2
     - 235.2
     - 1.22
   * - read select
     - 2,091.4
     - 1,822.7
     - 9.44
   * - other logic
     - 588.4
     - 937.1
     - 4.85
   * - clock gate
     - 62.2
     - 102.1
     - 0.53
   * - clock tree
     - 0
     - 290.9
     - 1.51
   * - repair buffer
     - 0
     - 608.3
     - 3.15
   * - hold buffer
     - 0
     - 267.1
     - 1.38
   * - tap / tie
     - 0
     - 119.5
     - 0.62
   * - total
     - 7,601.5
     - 9,870.9
     - 51.13

The flops grow by 987 um2 from synthesis to routing, because every DFFHQNx1
(0.29 um2) becomes an SDFHx1 (0.36 um2) in the scan swap. The hold buffers
split into 855 on scan shift paths, 1,504 on port inputs, 1,621 behind logic,
156 into memories and 39 between flops (0.27, 0.55, 0.51, 0.05 and 0.01
points).

Three findings decide what can be recovered:

* Arrays written a slot or a word at a time already have a clock gate for
  each slot or word in the RTL. The descriptor store, the register sets, the
  shadow sets, the window, the lookup queue and the CSR copies all load
  their flops from a gated clock, so their D pins carry no recirculating mux.
  Only 881 flops (1.67 points, including their scan swap) have an enable in
  synthesis, and their hold muxes take 0.47 points.
* The egress descriptor store is the largest single group: 4,096 flops of
  1,493 um2 routed (7.7 points), whose 64-to-1 read selects add most of the
  egress unit's 315 um2 of read-select cells. Synthesis also gives every
  descriptor flop a gate of its own at D (358 um2 in synthesis, 13 um2 at
  the routed D pins, where repair has rebuilt the net).
* The 5,050 QN inverters (1.22 points) sit where a reader needs the true
  value, spread over many register groups. Synthesis keeps every register's
  polarity so that the equivalence check can pair registers one for one, so
  folding them means storing each chosen register inverted in the RTL and
  rewriting its readers.

Clock gating has nothing left to take, and QN polarity and the port-input
hold buffers could give under two points together, while 46% needs five. The
descriptor store therefore moved first into the kit's two-port 64x64 register
file (Descriptor store record). The QN polarity change was not attempted.

The flow-hash revision was not inventoried. Its synthesis differs from the
base by 1.6% of the cells (Flow-hash revision record).
