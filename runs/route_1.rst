First route
===========

The first pass from the placed database to a routed and streamed layout took
several runs, each decided by one fault (``make final gds``, RTL of commit
7f91e63). The figures are the project's own extraction at SS and FF, with both
corners in one session.

.. list-table::
   :header-rows: 1

   * - run
     - fault seen
     - cause
     - fix
   * - G1
     - 5,700 global-route edges over their adjusted capacity, 4,790 of them
       on M6 over the engine memories; setup -318.9 ps before repair
     - over a memory M6 is the only horizontal layer, and a quarter of it was
       held back though no pin needs it
     - adjustment 0.10 on M5 to M7, 0.25 on M2 to M4
   * - D1
     - detailed routing stopped at once: ``DRT-0073`` no access point for all
       3,024 memory pins
     - every memory pin sits 12 nm off the kit's M4 track grid at the rows the
       memories stand on
     - the M4 track grid is laid through the memory pins (offset 0.036 um)
   * - D2
     - four spacing and short markers at the joints of stacked memories
     - ``rd_out[0]`` of the upper memory lies 48 nm above its edge, and the
       lower memory's obstruction is wide metal held to 72 nm
     - stacked memories stand one M4 pitch (0.048 um) apart
   * - F2
     - 69 ports met logic with no buffer, and 60 slew misses on F1
     - no port buffers; repair estimated long wires across the memory column
       as straight
     - a buffer on every switching port, 30% slew and capacitance margin at
       global route

Result of F2, the layout judged in the first sign-off:

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS / FF (ps)
     - hold SS / FF (ps)
     - other
   * - clock tree
     - +116.2 / +303.5
     - +16.0 / +10.0
     - latency 345.5 to 369.0 ps, 5,878 hold buffers
   * - global route
     - +81.9 / +304.0
     - +24.5 / +10.2
     - 6 edges one track over the reserve after repair, 3,165 hold buffers
   * - final
     - +106.0 / +304.4
     - +29.6 / +11.8
     - 0 router markers, 18 slew pins, 71,141 cells with 3,900 taps

Two ECO rounds on extracted parasitics (E1, E2) cleared slew pins but padded
about 2,400 endpoints each with hold buffers that met hold already, so both
were dropped. The ECO now strengthens buffer drivers first and repairs hold
only on a real miss. A candidate from that rule has no slew, capacitance or
fanout misses in the project's own extraction and is not yet judged by the
sign-off command.

What stays open: the memory column is a wall that only M6 crosses, which is
where the slew misses lie; 13,908 hold buffers, most of them for the 50 ps of
hold at the memory inputs; and the project's clock targets, missed after
routing (SS skew 76.5 ps against 40, insertion 384.2 ps against 300), since
the tree was balanced for M5 wire while part of the leaf wiring runs on M2 and
M3.
