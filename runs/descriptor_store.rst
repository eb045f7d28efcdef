Descriptor store
================

The area inventory (Area inventory record) found the egress descriptor store
to be the largest register group of the release 1.0 layout: 4,096 flops, each
swapped for a scan flop, and a 64-to-1 read select of 64 bits, 7.7 points of
the 51.1% routed utilization. The store now sits in the kit's two-port 64x64
register file (``fakeregfile_64x64``, 8.36 x 28.00 um, 0.218 ns from clock to
read data). The egress unit writes the descriptor with the first beat, as
before, and reads the head slot in every cycle, so that the word waits at the
macro's output a cycle ahead of the release that takes it. The plan's
Memories section gives the argument that the early read returns the word a
release would read.

The locked bench passes unchanged with the new RTL, at one engine (all
twelve runs) and at two and three engines (four runs each,
``make bench-engines``), and the workload stays at 26.00 cycles per packet.

Placement
---------

The register file's pins lie on M4 along its west edge, on the same 48 nm
grid as the SRAMs' pins only where its origin sits a whole number of M4
pitches from theirs, and a macro must be flush with a core edge or another
macro, or 15 um away. That leaves few places. Each was judged by the first
global route of both revisions, counted in gcell edges over the router's
reserve (the flow stops above 10). Builds at four threads, in scratch
clones, except the first two rows (eight threads, this tree). A dash marks a
revision not built.

.. list-table::
   :header-rows: 1

   * - store
     - other change
     - base, first route / after repair
     - flow-hash, first route / after repair
   * - south-east corner, 15 um in from the east edge
     -
     - 12 / stopped
     - \-
   * - on bank 3, two M4 pitches above it
     -
     - 1 / 2
     - 44 / stopped
   * - on bank 3
     - placement density 0.70, then 0.50 in place of 0.60
     - \-
     - 73 and 287 / stopped
   * - on bank 3
     - repair only real hold misses
     - \-
     - 55 / stopped
   * - on bank 0
     -
     - \-
     - 150 / stopped
   * - on bank 3
     - the store's own M5 grid
     - 4 / 4
     - 116 / 116
   * - east edge, under egress bank 1
     -
     - \-
     - 1 / 3
   * - east edge
     - the store's own M5 grid
     - 1,002 / 1,352
     - 0 / 3
   * - on bank 3
     - own grid, engine channel at 30% density
     - 8 / 8
     - 3 / 3
   * - east edge
     - own grid, engine channel at 30% density
     - 0 / 1
     - 3 / 1

Four more builds repaired hold only at real misses, through a layout hook
that was later taken out (Hold repair at its causes record), and are left out
of the table. One of them, east edge with the channel at 30%, brought the
flow-hash revision to 7 edges after repair but left fast-corner hold at
-7.6 ps on 36 ends.

The congestion sat in two places. On top of bank 3 the register file cut the
rows above the bank column that carry the engine's wires east, and the
flow-hash revision's wires crowded M6 over bank 0's west edge instead. At the
east edge the base revision's placement filled the engine channel, which
carries the pins of the context and result memories and of bank 0, and
demand reached 145% near the context memory's corner (79.8, 51.3 um).
Changing the placement density moved the trouble rather than curing it. A
partial blockage that holds the engine channel's cells to 30% density during
global placement cured both places. The last row (east edge) routed best,
with setup +88.9 ps (SS) and hold +10.0 ps (FF) at global route in the base
revision and +65.6 ps and +10.4 ps in the flow-hash revision, but its
sign-off failed the drop check (next section). The layout kept is the row
before it: the store on bank 3 with the channel limit, at +26.7 ps and
+8.8 ps in the base revision and +36.7 ps and +10.4 ps in the flow-hash
revision on global routes.

Both clock pins of the register file hang on the register tree with the other
memories, about 50 ps ahead of the mean register.

Drop
----

The first sign-off of the store (on bank 3, commit 1eec7f3) failed the drop
check only: 6.78% (47.4 mV) on VDD and 4.99% on VSS, both at the register
file. Two causes were found. The register file is 8.36 um wide, less than
two M5 pitches, so a single M5 strap of each net crossed it and carried its
whole current. And its assumed power had been set to 4.7 mW, the figure of
its Liberty view, although sign-off adds the assumed figure to the Liberty
power, which made 9.4 mW. The store now has a power grid of its own with M5
straps at a fifth of the pitch, and an assumed array power of 0.5 mW (plan,
IR drop budget).

The second sign-off, with the store flush with the east edge, passed VDD and
failed VSS at 6.43% (45 mV at the register file). The M9 straps of the two
nets alternate every 12.3 um, the east edge lies under a VDD strap, and the
nearest VSS strap is 10 um west of the store's centre with none beyond it, so
the ground current ran along two M6 straps (3.7 mA each). On bank 3 the store
lies under a VSS strap and 5 um from a VDD one. The drop check alone, run by
sign-off on the four-thread trial build of that floorplan
(``--only ir``), read 2.77% (19.4 mV) for the base revision.
The same sign-off also failed the electrical check on ``rst_n``, which
reached logic without a port buffer. The tree stage had left the port alone
because it met only a repair buffer, and later repairs put logic on it again,
so the repair round on the routed database now buffers such ports.

Before and after
----------------

Base revision, eight threads, both from clean checkouts: before is the
release 1.0 build of commit 453bce8, after the release 1.1 build of commit
3aa95e4.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - synthesized cells, registers
     - 46,899, 13,287
     - 40,213, 9,191
   * - standard cells in synthesis (LEF area)
     - 7,601.5 um2
     - 6,063.0 um2
   * - macros, footprint
     - 9, 13,398.4 um2
     - 10, 13,632.5 um2
   * - planned utilization (floorplan log)
     - 46.0%
     - 37.1%
   * - global route: gcell edges over the reserve, first route / after repair
     - 3 / 7
     - 8 / 8
   * - routed: setup at SS, hold at FF (sign-off)
     - +120.1 ps, +10.8 ps
     - +49.8 ps, +9.3 ps
   * - routed: hold buffers
     - 4,175
     - 3,641
   * - routed: utilization
     - 51.1%
     - 41.4%
   * - workload power (sign-off)
     - 55.8 mW
     - 60.0 mW
   * - static drop, worst rail
     - 1.07%
     - 2.77%

The routed area by class (``make area-inventory``) moves as follows:

.. list-table::
   :header-rows: 1

   * - class
     - before (um2)
     - after (um2)
   * - flop
     - 4,861.7
     - 3,364.2
   * - read select
     - 1,822.7
     - 1,539.5
   * - clock tree
     - 290.9
     - 174.2
   * - repair buffer
     - 608.3
     - 608.0
   * - hold buffer
     - 267.1
     - 246.1
   * - all standard cells
     - 9,870.9
     - 7,903.4

The sign-off figures of the new layout are in the Release 1.1 sign-off record.
