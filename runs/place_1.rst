First placement
===============

The first run of the flow through detailed placement on the one-engine RTL
(``make place``, RTL of commit 7f91e63) met the placed-timing target of
-59 ps with room to spare.

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - die, core
     - 231.55 x 144.72 um, 229.39 x 142.56 um (1.6:1)
   * - utilization
     - 47.0% placed, 46.0% planned
   * - setup WNS, clk
     - +3.2 ps after global placement, +81.1 ps after repair and detailed
       placement
   * - setup WNS, lite_clk and reset bounds
     - +389.9 ps, +987.9 ps
   * - hold WNS, ideal clocks
     - -8.6 ps, pin registers behind inputs with a minimum delay of 0
   * - global placement overflow
     - 0.0995
   * - threshold mix
     - RVT 26.0%, LVT 73.4%, SLVT 0.6%
   * - scan
     - 13,027 flops, 15 clk chains of 860 or 861, lite_clk chain of 116

The worst path is the critical loop that the plan expected, from the compare
operand register through the compares and the branch target to the fetch
address::

  Startpoint: g_engine[0].u_engine.u_datapath.x_a[33]$_DFF_P_
  Endpoint: g_engine[0].u_engine.u_branch.fetch_pc[1]$_DFFE_PP_
  ...
  81.1   slack (MET)

The core at 46% is 142.6 um tall, which is too low for the plan's three-high
stack of engine memories (155.4 um) or for the instruction banks over the
egress banks (145.8 um). The one-engine floorplan therefore stands the macros
in one row of columns from west to east: header windows by the ingress strip,
lookup results over contexts facing the engine, the engine channel, the two
instruction bank pairs on the south edge with the lookup strip above them, and
the egress banks on the east edge by the header-out pins.

Hold at this stage is indicative only: the input pin registers behind a
minimum input delay of 0 miss by up to 8.6 ps with ideal clocks, and hold is
repaired after the clock tree. Routing, the clock tree and sign-off were not
run.
