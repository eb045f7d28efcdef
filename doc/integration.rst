Merlon-PPE integration notes
============================

Merlon-PPE is delivered as one hard block, ``ppe_tile``, built flat in ASAP7 at
850 MHz. It holds one VLIW engine of 16 threads (``ENGINES`` = 1), the shared
instruction store of four 256x128 banks, the engine's three 64x256 memories,
two 64x256 egress banks and a 64x64 register file for the egress descriptors,
ten macros in all. Headers enter on the west edge and leave on the east edge in
arrival order, lookups leave and return on the north edge, and the AXI4-Lite
port, scan, clocks and resets sit on the south edge. What the block does at its
ports is specified in the Merlon-PPE interface, and its implementation in the
Merlon-PPE plan. A two-engine tile with the same ports, releases E2-1.0 and E2-1.1, is a
block of its own with a larger outline (section Two-engine tile).

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - top module and parameters
     - ``ppe_tile``, ``ENGINES`` = 1, ``QUIET_CYCLES`` = 512
   * - die
     - 231.552 x 144.720 um (1.6:1), origin at the south-west corner
   * - core
     - 229.392 x 142.560 um, 1.08 um inside the die on each side
   * - macros
     - 4 fakeram_256x128, 5 fakeram7_64x256, 1 fakeregfile_64x64
   * - signal layers
     - M2 to M7, with one third of the M7 tracks reserved for the chip
   * - supply
     - ``VDD`` and ``VSS`` on M8 and M9
   * - throughput
     - one packet per 32 cycles or less, 26.00 measured on the bench's
       forwarding program

The die and core are from the floorplan log
(``build/flow/floorplan/floorplan.log``) and the throughput from the sign-off
bench's ``+test=workload`` run, the same for both revisions.

Line rate
---------

The chip's 800 Gb/s full duplex at minimum-size packets (64 bytes and 20 bytes
of preamble and gap, 672 bits on the line) is 1.19 billion packets a second
each way and 2.38 billion in all. Shared over 48 tiles that is 49.6 million
packets a second for each tile, one packet every 17.1 cycles at 850 MHz.

.. list-table::
   :header-rows: 1

   * - tile
     - cycles a packet
     - packets a second, one tile
     - packets a second, 48 tiles
     - share of the line rate
   * - one engine, measured
     - 26.0
     - 32.7 million
     - 1.57 billion
     - 66%
   * - two engines, the goal
     - 16.0
     - 53.1 million
     - 2.55 billion
     - 107%

The one-engine tile therefore carries about two thirds of the line rate, and a
chip that needs all of it from 48 tiles takes the two-engine tile (section
Two-engine tile). The one-engine figure is the bench's ``+test=workload`` run.

Revisions
---------

The block ships in two revisions with the same top module, outline, pins and
pin order, so either fits the same slot of the tile array and takes the same
chip wiring. The base revision is the one to instantiate while hashing stays
in the traffic manager. The flow-hash revision adds a hash operation for ECMP
and link-aggregation member selection, and it replaces the base revision once
the line-card customer approves moving that hashing into the tile. Software
tells the two apart by ``FEATURES.HASH``.

.. list-table::
   :header-rows: 1

   * - item
     - base
     - flow-hash
   * - compare/ALU op 15 in slot 0
     - reserved, no effect
     - ``HASH``, the CRC-32 of {slot 0 ``a``, slot 0 ``b``, slot 1 ``a``,
       slot 1 ``b``} from ``HASH_SEED`` into r[slot 0 ``dst``], no flag set,
       slot 1 idle
   * - ``HASH_SEED`` (0x0040)
     - reads 0, writes ignored
     - read and write, 0xFFFFFFFF after a core reset
   * - ``FEATURES`` (0x0008) bit 0
     - 0
     - 1
   * - RTL
     - the frozen RTL
     - the frozen RTL with ``eco/hash.patch``
   * - views
     - ``build/flow/views/``
     - ``build/hash/views/``, same file names

The CRC uses the polynomial 0x04C11DB7, takes the bits most significant first,
and has no reflection and no final inversion. The Merlon-PPE interface, section
Flow-hash revision, gives the operation in full.

Metal revisions
~~~~~~~~~~~~~~~

From release 1.3 each revision's layout carries spare cells and the
``REVISION`` register (0x000C), which reads 0 in these base layers. Metal
revision 1 (release 1.3-M1) of either revision is the same layout with the
AXI4-Lite error responses made in the metal and via masks alone: the
instances, their places, the fill, the pins and the outline are those of
release 1.3, and ``REVISION`` reads 1. A chip that has taped out with the base
layers of release 1.3 can take metal revision 1 without a new base mask set.

.. list-table::
   :header-rows: 1

   * - item
     - base layers (``REVISION`` = 0)
     - metal revision 1 (``REVISION`` = 1)
   * - ``s_axil_bresp``, ``s_axil_rresp``
     - always OKAY
     - SLVERR (``2'b10``) for an undefined offset, and for a write with any
       strobe clear; OKAY otherwise
   * - ``s_axil_wstrb``
     - not connected inside the block
     - sampled with the write data
   * - a write that gets SLVERR
     - not possible
     - changes nothing; answered by the slave without a core access
   * - views
     - ``build/flow/views/``, ``build/hash/views/``
     - ``build/metal/views/``, ``build/hash_metal/views/``, same file names

The pins, their order and the outline are the same in all four layouts. The
timing models of the metal revisions gain arcs from ``lite_clk`` to
``s_axil_bresp[1]`` and ``s_axil_rresp[1]`` and setup and hold checks on
``s_axil_wstrb``, which the base layers' models lack because those ports are
constant or unconnected there. The AXI4-Lite budgets of the Port budgets
section apply to them unchanged. Software tells the layouts apart by
``REVISION`` and ``FEATURES.HASH``.

Layout figures
~~~~~~~~~~~~~~

The figures below depend on the layout and change with each build. They are
from the release 1.3 runs (Release 1.3 sign-off record). The mean register
arrivals were read again from each release database's views. The clock
crossings, the port budgets in the timing models and the drop table of the
sections below are from the release 1.2 views and say so. Metal revision 1
moves the setup slack by -0.1 ps (base) and +2.1 ps (flow-hash) and leaves
hold at FF, power and drop as in its release (Metal revision 1 sign-off
record). It leaves the ``clk`` arrivals as in release 1.3 and moves the
``lite_clk`` arrivals to 303.1, 214.9 and 164.9 ps (base) and 309.9, 220.1 and
168.5 ps (flow-hash) at SS, TT and FF.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - base, release run
     - flow-hash, release run
   * - synthesized cells
     - about 48,000, at most 96,000
     - 40,426
     - 41,333
   * - routed standard cells, spares included
     -
     - 57,201
     - 60,655
   * - standard-cell utilization, routed
     - at most 46.0% (base), at most 52.0% (flow-hash)
     - 42.6%
     - 44.1%
   * - mean register arrival of ``clk`` at SS, TT, FF
     -
     - 288.1, 216.1, 175.4 ps
     - 265.7, 198.9, 161.4 ps
   * - mean register arrival of ``lite_clk`` at SS, TT, FF
     -
     - 301.6, 213.9, 164.1 ps
     - 307.7, 218.6, 167.5 ps
   * - latest register arrival of ``clk`` at SS
     - 300 ps (the plan's)
     - 350.8 ps
     - 322.0 ps
   * - latest register arrival of ``lite_clk`` at SS
     - 300 ps (the plan's)
     - 316.6 ps
     - 323.5 ps
   * - register skew of ``clk`` at SS
     - 40 ps (the plan's)
     - 73.4 ps
     - 67.5 ps
   * - setup slack at SS, hold slack at FF, every mode
     - no negative slack
     - +83.0 ps, +15.1 ps
     - +52.0 ps, +19.8 ps
   * - static IR drop, worst rail
     - 3%
     - 0.94% (6.57 mV)
     - 0.90% (6.29 mV)
   * - power on the bench workload (estimate)
     -
     - 40.65 mW
     - 40.97 mW

Synthesized cells come from the synthesis log and the routed cells from
``scripts/utilization.py`` on the final DEF. The outline is the tile's slot in
the array, so the routed utilization is bounded from above. The flow-hash
revision's target of about 50% is taken as 50% with a band of 2 points, and a
figure under the target is reported and passes. The utilization, latest arrival
and skew are those of the project's own checks in each release run's log,
the clock figures from ``scripts/clock_report.sh`` on the final SPEF with
the functional SDC's driver on the clock pin. The mean register arrivals are
from the views, counted from an ideal edge at the clock pin. Slack, IR drop
and power are the sign-off command's. The views were written after the ECO
round, one corner a session.

Views
-----

``make views`` builds every hand-off view from the final routed database, and
runs the routing, ``final`` and ``gds`` stages first where their inputs have
changed. Each view is written under ``build/flow/``, and ``make hash-views``
writes the flow-hash revision's views under ``build/hash/`` with the same
names.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - make target
   * - layout
     - ``final/ppe_tile.gds``, merged with the cells' layouts
     - ``gds``
   * - database and DEF
     - ``final/ppe_tile.odb``, ``final/ppe_tile.def``
     - ``final``
   * - netlist, without fillers
     - ``final/ppe_tile.v``, copied to ``views/``
     - ``final``
   * - abstract, with the reserved M7 tracks free and the rest of M1 to M7
       obstructed outside the pin cut-outs
     - ``views/ppe_tile.lef``
     - ``views``
   * - timing models at SS, TT and FF
     - ``views/ppe_tile_ss.lib``, ``views/ppe_tile_tt.lib``,
       ``views/ppe_tile_ff.lib``
     - ``views``
   * - mean register clock arrival of each clock, in ps
     - ``views/ppe_tile_ss.arrival`` and its TT and FF twins
     - ``views``
   * - worst paths and the crossings between the clocks
     - ``views/checks_ss.rpt`` and its TT and FF twins
     - ``views``
   * - pin order
     - ``views/ppe_tile.pins.csv``
     - ``views``
   * - parasitics
     - ``final/ppe_tile.spef``, and ``views/ppe_tile_ss.spef`` and its TT and
       FF twins
     - ``final``, ``views``
   * - constraints
     - ``views/ppe_tile.func.sdc``, ``views/ppe_tile.shift.sdc``, and
       ``views/ppe_tile.views.sdc`` (the functional SDC without
       ``set_driving_cell``, from which the models are written)
     - ``views``
   * - scan chains
     - ``cts/scan_chains.txt``, restitched by clock leaf after the clock tree
     - ``cts``

Each timing model is written in a session with only its own corner loaded,
and without a driving cell on the clock pins, so its arcs count from an ideal
clock edge at the block's clock pin and include the block's clock tree. The
kit has one set of extraction rules, so the three parasitic files come from
one extraction. The macros have a typical Liberty view only, which serves
every corner, so every model figure that rests on a macro is an estimate.

Pins
----

Every signal pin is a 0.084 x 0.024 um rectangle at the die edge, on M4 on the
west and east edges and on M5 on the north and south edges. The pins of an
edge are spread evenly over a fixed span in the order below, each moved to the
nearest routing track of its layer, so their positions depend only on the die
and the port list.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - span (um)
     - pins
     - order, from the first position
   * - west, south to north
     - M4
     - y 1.08 to 143.64
     - 323
     - ``hdr_in_tdata[0]`` to ``[255]``, ``hdr_in_tuser[0]`` to ``[63]``,
       ``hdr_in_tlast``, ``hdr_in_tvalid``, ``hdr_in_tready``
   * - east, south to north
     - M4
     - y 1.08 to 143.64
     - 323
     - ``hdr_out_tdata[0]`` to ``[255]``, ``hdr_out_tuser[0]`` to ``[63]``,
       ``hdr_out_tlast``, ``hdr_out_tvalid``, ``hdr_out_tready``
   * - north, west to east
     - M5
     - x 100.332 to 182.212
     - 299
     - ``lkup_req_data[0]`` to ``[159]``, ``lkup_req_valid``,
       ``lkup_req_ready``, ``lkup_rsp_valid``, ``lkup_rsp_tag[0]`` to ``[7]``,
       ``lkup_rsp_data[0]`` to ``[127]``
   * - south, west to east
     - M5
     - x 1.08 to 100.332
     - 152
     - ``scan_in[0]`` to ``[15]``, ``s_axil_awaddr[0]`` to ``[15]``,
       ``s_axil_awready``, ``s_axil_awvalid``, ``s_axil_wdata[0]`` to ``[31]``,
       ``s_axil_wready``, ``s_axil_wstrb[0]`` to ``[3]``, ``s_axil_wvalid``,
       ``s_axil_bready``, ``s_axil_bresp[0]`` to ``[1]``, ``s_axil_bvalid``,
       ``rst_n``, ``lite_rst_n``, ``scan_en``, ``scan_mode``, ``clk``,
       ``lite_clk``, ``s_axil_araddr[0]`` to ``[15]``, ``s_axil_arready``,
       ``s_axil_arvalid``, ``s_axil_rdata[0]`` to ``[31]``, ``s_axil_rready``,
       ``s_axil_rresp[0]`` to ``[1]``, ``s_axil_rvalid``, ``scan_out[0]`` to
       ``[15]``

Within a group of the settings' pin order (for example ``s_axil_aw*``) the ports
are sorted by name and then by bit, lowest bit first. The north span is the
width of the instruction bank column and the south span runs from the core's
west edge to that column.

Pin order file
~~~~~~~~~~~~~~

``scripts/pin_order.py`` writes ``views/ppe_tile.pins.csv`` from the final
DEF. It has one header line and then one line for each pin shape that lies on
a die edge, in the order west, east, north, south and, within an edge, by
layer and then along the edge. A supply strap reaches two opposite edges and
so has a line at each. The file holds no path or date, so the two revisions'
files must be identical byte for byte, which ``make pin-order-check`` checks on
the files of ``build/flow`` and ``build/hash``.

.. list-table::
   :header-rows: 1

   * - column
     - content
   * - ``pin``
     - port name, with the bit in brackets
   * - ``direction``
     - ``input``, ``output`` or ``inout``
   * - ``use``
     - ``signal``, ``power`` or ``ground``
   * - ``edge``
     - ``west``, ``east``, ``north`` or ``south``
   * - ``layer``
     - M4 or M5 for signals, M8 (west and east) or M9 (north and south) for
       the supply straps
   * - ``x_um``, ``y_um``
     - the middle of the shape's side on the edge, in um from the die origin
   * - ``width_um``
     - the length of that side
   * - ``order``
     - position along the edge among the shapes of that edge and layer,
       from 0, counted northward on the west and east edges and eastward on
       the north and south edges

In the base release run the file lists 1,097 signal pins and 90 strap ends
(26 on M8 at each of the west and east edges, 19 on M9 at each of the north
and south edges). The first signal pins lie at y = 1.284 um on the west and
east edges, x = 100.476 um on the north edge and x = 1.404 um on the south
edge, and the clock pins at x = 53.628 um (``clk``) and 54.300 um
(``lite_clk``). The placed and the final DEF of that run give the same file.
The pin order check (``scripts/pin_order_check.py``, which ``make
pin-order-check`` runs) passed on the files of the two release runs, which are
identical in all 1,187 edge shapes.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup uncertainty
     - hold uncertainty
   * - ``clk``
     - 1.176 ns (850 MHz)
     - 35 ps
     - 10 ps
   * - ``lite_clk``
     - 2.352 ns (425 MHz)
     - 70 ps
     - 10 ps
   * - between the two, both ways
     -
     - 70 ps
     - 10 ps

The crossings take the larger setup uncertainty by two inter-clock lines of
the functional constraints. A timer otherwise gives a path from ``lite_clk``
to ``clk`` the 35 ps of its capturing clock, so the chip's constraints must
set the same inter-clock value.

``lite_clk`` must be ``clk`` divided by two on the chip, with its rising edges
on every other rising edge of ``clk`` at the block's pins. The block times the
two clocks together from their pins, and every crossing between them is an
ordinary timed path, so any skew that the chip leaves between the two pins
comes out of the crossings' slack. A later ``lite_clk`` takes slack from the
hold of ``clk`` to ``lite_clk`` paths and from the setup of the paths the
other way, and an earlier one from the other two.

.. list-table::
   :header-rows: 1

   * - revision
     - ``clk`` to ``lite_clk``, worst hold / setup (ps)
     - ``lite_clk`` to ``clk``, worst hold / setup (ps)
     - ``lite_clk`` may lag by (ps)
     - ``lite_clk`` may lead by (ps)
   * - base, release 1.3
     - +25.9 (FF) / +514.7 (SS)
     - +46.9 (FF) / +133.1 (SS)
     - 25.9 (FF)
     - 46.9 (FF)
   * - flow-hash, release 1.3
     - +30.3 (FF) / +533.2 (SS)
     - +43.3 (FF) / +131.1 (SS)
     - 30.3 (FF)
     - 43.3 (FF)
   * - base, metal revision 1
     - +25.1 (FF) / +340.3 (SS)
     - +47.5 (FF) / +130.4 (SS)
     - 25.1 (FF)
     - 47.5 (FF)
   * - flow-hash, metal revision 1
     - +29.2 (FF) / +512.6 (SS)
     - +44.7 (FF) / +126.0 (SS)
     - 29.2 (FF)
     - 44.7 (FF)

The slacks are register to register, after the uncertainty above, from the
worst paths of each revision's views (``views/checks_ss.rpt`` and its twins,
read by ``scripts/lite_crossings.py``), built with the functional constraints
from the databases that the sign-off runs of commit 8812cdd judged. Every
limit falls at FF. The chip must therefore bring ``lite_clk`` to its pin no
more than 25.1 ps after ``clk`` and no more than 43.3 ps before it, at every
corner, so that every one-engine revision fits.

The chip's clock tree is balanced against the block's insertion delay. The
port budgets count from the mean arrival of each clock at the block's
registers, from an ideal edge at the clock pin, as the layout figures give it
for each corner. The timing models carry the spread as well, in their clock
tree path arcs. By the base revision's release 1.2 SS model a rising ``clk``
edge reaches the registers between 215.7 and 315.6 ps after an ideal edge at
the pin, and ``lite_clk`` between 307.7 and 318.6 ps.

Inside the base revision of release 1.3 the ``lite_clk`` registers are
13.5 ps later than the ``clk`` registers at SS, 2.2 ps earlier at TT and
11.3 ps earlier at FF, and inside the flow-hash revision 42.0 ps, 19.7 ps and
6.1 ps later. In metal revision 1 they are 15.0 ps later, 1.2 ps earlier and
10.5 ps earlier (base), and 44.2 ps, 21.2 ps and 7.1 ps later (flow-hash).
The clock tree stage delays ``lite_clk`` at its root with RVT buffers until its
mean register arrival is no more than 8 ps ahead of that of ``clk``, because an
early ``lite_clk`` failed hold on the crossings to ``clk`` at FF (Clock tree
and hold study record). In the release 1.2 runs, on estimated wiring, that
stage left ``lite_clk`` 6.9 ps late at SS in the base revision and 0.3 ps
early in the flow-hash revision, after eight buffers in each
(``cts/cts.log``). Each layout's offset is already in the crossing slacks of
its own views, so the chip balances the two clock pins, not the two sets of
registers.

Resets and the quiet period
---------------------------

``rst_n`` (core) and ``lite_rst_n`` (AXI4-Lite) are active low and asynchronous
to the block. Each is synchronized by two flops in its own domain, must stay
low for at least four cycles of its domain, and may be asserted alone at any
time. The path from each pin to its synchronizer is bounded to 1.176 ns, and no
hold check applies. What each reset does at the ports is given in the
Merlon-PPE interface, section Resets.

The lookup engine is not reset with the block, so after a core reset the block
keeps its lookup port quiet for ``QUIET_CYCLES`` core cycles (512). During that
time ``lkup_req_valid`` stays low and every response is dropped and counted.
``QUIET_CYCLES`` is the maximum lookup latency of the integration, from a
request taken at ``lkup_req`` to its response. A chip whose lookup engine can
take longer needs the block rebuilt with a larger value, since a late response
could otherwise reach a new request with the same tag. The lookup engine must
return each request's tag (``lkup_req_data[159:152]``) unchanged with its
response. With one engine, a tag whose engine field (bits 7:6) is not 0 is
dropped and counted.

Port budgets
------------

The budgets are the specification's, in every mode where the port is active,
with the outside delay counted from the block's mean register clock arrival.
Every input is driven by a BUFx2_ASAP7_75t_R, and every output drives 10 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay (ps)
     - output delay (ps)
   * - ``hdr_in_*``, ``hdr_out_*``
     - ``clk``
     - 530
     - 530
   * - ``lkup_req_*``, ``lkup_rsp_*``
     - ``clk``
     - 650
     - 470
   * - ``s_axil_*``
     - ``lite_clk``
     - 1,180
     - 1,180
   * - ``scan_in``, ``scan_out``, functional mode
     - ``clk``
     - 588
     - 588
   * - ``scan_in``, ``scan_out``, shift mode
     - ``clk``
     - 2,000
     - 2,000

``hdr_in_tready`` and ``hdr_out_tready`` take the header budgets, and
``lkup_req_ready`` the 650 ps input budget of the lookup interface, because it
comes from the lookup engine across the array as the response does. Every
minimum delay is 0. The scan budgets are the project's own. The chip holds
``scan_en`` and ``scan_mode`` low in functional use.

Budgets in the timing models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/model_budgets.py`` reads each timing model against these budgets. It
takes the period T of the port's clock and the mean register arrival L of
that clock at the model's corner, and evaluates the model's tables in the
port environment above (the driver from an ideal edge on every input and on
the clock pins, 10 fF on every output). For an input with model setup s and
hold h, the chip may deliver data up to T - s - L after the mean arrival and
must hold it until h - L. For an output with clock-to-output c, the chip may
take up to T - c + L as its output delay, and the data changes at the earliest
c - L after the mean arrival. The margin is the difference from the locked
delay, for the worst pin of each group. It comes before the clock
uncertainty, the delay of the chip's own driver and the on-chip variation of
the block's clock tree, which the chip's timing adds.

.. list-table:: Setup at SS, release 1.2 views, mean arrival 274.2 ps (``clk``) and 313.3 ps (``lite_clk``)
   :header-rows: 1

   * - ports
     - worst pin
     - model setup or clock-to-output (ps)
     - delay the model allows (ps)
     - locked (ps)
     - margin (ps)
   * - ``hdr_in_*`` inputs (322)
     - ``hdr_in_tvalid``
     - 210.5
     - 691.3
     - 530
     - +161.3
   * - ``hdr_out_tready``
     -
     - 174.4
     - 727.4
     - 530
     - +197.4
   * - ``hdr_in_tready``
     -
     - 672.6
     - 777.6
     - 530
     - +247.6
   * - ``hdr_out_*`` outputs (322)
     - ``hdr_out_tvalid``
     - 693.2
     - 757.0
     - 530
     - +227.0
   * - ``lkup_req_ready``
     -
     - 85.7
     - 816.1
     - 650
     - +166.1
   * - ``lkup_rsp_*`` (137)
     - ``lkup_rsp_data[119]``
     - 21.8
     - 880.0
     - 650
     - +230.0
   * - ``lkup_req_*`` outputs (161)
     - ``lkup_req_data[138]``
     - 698.3
     - 751.9
     - 470
     - +281.9
   * - ``s_axil_*`` inputs (65)
     - ``s_axil_wvalid``
     - -1.0
     - 2,039.7
     - 1,180
     - +859.7
   * - ``s_axil_*`` outputs (37)
     - ``s_axil_rvalid``
     - 561.2
     - 2,104.1
     - 1,180
     - +924.1

.. list-table:: Hold at FF, release 1.2 views, mean arrival 165.9 ps (``clk``) and 167.7 ps (``lite_clk``)
   :header-rows: 1

   * - ports
     - worst pin
     - model hold or earliest clock-to-output (ps)
     - margin over a minimum delay of 0 (ps)
   * - ``hdr_in_*`` inputs (322)
     - ``hdr_in_tuser[9]``
     - 124.7
     - +41.2
   * - ``hdr_out_tready``
     -
     - 100.6
     - +65.3
   * - ``hdr_in_tready``
     -
     - 304.9
     - +139.0
   * - ``hdr_out_*`` outputs (322)
     - ``hdr_out_tdata[80]``
     - 225.1
     - +59.2
   * - ``lkup_req_ready``
     -
     - 108.1
     - +57.8
   * - ``lkup_rsp_*`` (137)
     - ``lkup_rsp_data[7]``
     - 110.4
     - +55.5
   * - ``lkup_req_*`` outputs (161)
     - ``lkup_req_data[158]``
     - 231.9
     - +66.0
   * - ``s_axil_*`` inputs (65)
     - ``s_axil_araddr[8]``
     - 139.6
     - +28.1
   * - ``s_axil_*`` outputs (37)
     - ``s_axil_rdata[14]``
     - 234.8
     - +67.1

The figures are from the views of the base revision's release 1.2 run
(``python3 scripts/model_budgets.py --views build/flow/views --corners
ss,tt,ff``), with that release's mean arrivals. Every
budget holds at every corner, the smallest setup margin being +161.3 ps at SS
(``hdr_in_tvalid``) and the smallest hold margin +28.1 ps at FF
(``s_axil_araddr[8]``). The flow-hash revision's views (``build/hash/views``)
meet every budget at every corner as well, with the smallest margins being
+161.3 ps of setup at SS (``lkup_req_ready``) and +10.1 ps of hold at FF
(``hdr_in_tuser[62]``). The models give no arc for the twelve AXI4-Lite pins
that the block ignores or ties (``s_axil_awaddr[1:0]``, ``s_axil_araddr[1:0]``,
``s_axil_wstrb``, ``s_axil_bresp`` and ``s_axil_rresp``). No timing session
looked for paths between the ports and the macro pins on the release
databases, so it is not known whether any of these figures rests on the
macros' typical-only views.

Routing over the block
----------------------

The block routes its signals on M2 to M7. The chip owns one third of the M7
tracks over the whole block for the lookup bus that crosses the array. M7 is
vertical with tracks at x = 0.016 + 0.064 i um, and the chip's tracks are
i = 192k to 192k + 63 for k = 0 to 18, in 19 groups of 4.096 um every
12.288 um from the west edge, 1,216 tracks in all (33.6% of the M7 width by the
floorplan log). The block keeps them free as routing blockages, and the
abstract leaves them free.

The abstract obstructs everything else that the chip must not use. On M7 it
covers each open part between the groups over the full height. M1, M2, M3 and
M6 are covered over the whole die. M4 and M5 are covered over the whole die
except a cut-out around each signal pin of the layer, the pin bloated by 24 nm
(the layer's minimum spacing), which is open to the die edge. The chip reaches
a pin only on its own layer from outside the die. M8 and M9 hold the supply
pins and the block's own straps.

Supply and IR drop
------------------

``VDD`` and ``VSS`` pins are the block's own M8 and M9 power straps, extended to
the die edge, and they cover the whole block. M9 straps are 1.6 um wide and
alternate between the nets every 12.288 um, each in the open part of an M7
group so that no via stack lands on a reserved track. M8 straps are 1.6 um
wide and alternate every 5.4 um. The descriptor store (fakeregfile_64x64) is
narrower than two M5 pitches, so it has M5 straps of its own at a fifth of the
block's pitch. The abstract gives every pin shape, and the pin order file gives
each strap's position at the die edge.

The chip must feed the block at its M9 supply pins. The block's static drop was
judged with each net held at the full supply on those pins.

.. list-table::
   :header-rows: 1

   * - rail
     - base, release 1.2 run
     - flow-hash, release 1.2 run
     - left of 3% for the chip's grid
   * - ``VDD``
     - 0.75% (5.24 mV)
     - 0.75% (5.22 mV)
     - 2.25% (15.76 mV)
   * - ``VSS``
     - 0.75% (5.23 mV)
     - 0.75% (5.23 mV)
     - 2.25% (15.77 mV)

The drops of the two levels add, so the chip's grid up to the M9 pins gets only
what the block leaves of the 3% on each rail, counted from the larger drop of
the two revisions. The ``VSS`` drop is worst at instruction bank 2
(x 157.13 um, y 42.98 um) in both revisions. The ``VDD`` drop is worst in the
clock network west of the bank column, at a clock gate of the control registers
(x 85.24 um, y 66.69 um) in the base revision and at a ``clk`` leaf buffer
(x 95.96 um, y 75.87 um) in the flow-hash revision. The drops and places are
those of the sign-off command's IR check.

On the bench workload the block draws 40.1 mW in the base revision and
40.6 mW in the flow-hash revision at release 1.2 (sign-off power check, TT).
Of this, 22.5 mW is the macros' assumed array power, which is added on top of
their Liberty power: 3 mW for each 256x128 bank and 2 mW for each 64x256 macro,
the specification's figures, and 0.5 mW for the register file (Merlon-PPE
plan, section IR drop budget). Each memory's clock is gated by its access, so
the memory clock pins draw power only in cycles that access the memory. The IR
drop analysis takes this power, so the drop is an estimate.

Scan
----

.. list-table::
   :header-rows: 1

   * - port
     - function
   * - ``scan_en``
     - shift enable, and the test enable of every clock gate
   * - ``scan_mode``
     - test mode, takes both synchronized resets from their pins
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - chain k runs from ``scan_in[k]`` to ``scan_out[k]``

In shift mode ``scan_en`` and ``scan_mode`` are high, ``rst_n`` and
``lite_rst_n`` are held high, and ``clk`` and ``lite_clk`` both run at 100 MHz in
phase. The chip's test clocking must therefore drive ``lite_clk`` at the shift
rate rather than divided.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each
     - ``scan_out`` against the bit shifted in
   * - 0 to 10
     - ``clk``
     - 605
     - inverted
   * - 11 to 14
     - ``clk``
     - 604
     - true
   * - 15
     - ``lite_clk``
     - 116
     - true

The lengths are those of the chain file of the base release run, 9,187 scan
flops in all. Every scan flop drives the chain from its inverting output, so a
chain of odd length inverts. A load takes 605 shift cycles, 6.05 us at 100 MHz.
The flow-hash revision has 9,220 scan flops, 607 in each of chains 0 to 13 and
606 in chain 14, so chains 0 to 13 invert and a load takes 607 shift cycles.
The four reset synchronizer flops are not scanned. The layout stitches the
chains by location at placement and deals the core flops out again by clock
leaf after the clock tree, so their contents and order change with every
layout, while their ends and lengths stay. The chain file of the delivered
layout (``cts/scan_chains.txt``) lists, for each chain, its ports, clock,
length and inversions, and then every flop in shift order.

Sign-off status
---------------

Both revisions of release 1.3 and both metal revisions of release 1.3-M1
have passed the whole sign-off (Release 1.3 sign-off and Metal revision 1
sign-off records), and passed it again on the same layouts with the
crossings between ``clk`` and ``lite_clk`` timed as in section Clocks
(Crossing uncertainty record). Release 1.3 was built from a clean checkout. The base
revision passed 27 checks and the flow-hash revision 28, its ``frozen`` check
holding outline, pins and pin order to the base revision. Each metal revision
passed 28, its ``frozen`` check finding no change of base layers, pins, pin
order or outline against its release 1.3 database, which matched the
committed digest. The project's own checks run ahead of the sign-off command.
In every run all but the clock check passed, so every
``make`` sign-off target ends with an error status even though the sign-off
command passes.

The release carries one miss, listed in ``signoff/pending`` and shown in the
layout figures above: the register clock skew and latest register arrival at
SS against the plan's 40 ps and 300 ps. The clock check also misses at TT and
FF. In the base revision ``clk`` reads 51.8 ps of skew at TT and 40.9 ps at FF,
and in the flow-hash revision 49.9 ps and 40.7 ps. The skew comes from the spread
between clock-gate groups, and no tree structure tried met either clock target
(Clock tree and hold study record, section Structural attempts). Placing each
clock gate at the centre of its registers was tried and taken out again,
because on extracted parasitics it read 135.0 ps of skew and 422.4 ps of
insertion at SS.

The routed utilization is no longer a miss. The standard cells, spares
included, take 8,127 um2 of the 19,070 um2 of core less macros in the base
revision and 8,400 um2 in the flow-hash revision. Release 1.0 routed at 51.1%
and 51.8% (Release 1.0 sign-off record), and the egress descriptor store,
whose 4,096 flops took 7.7 points, has since moved into the register file
(Descriptor store record).

Some figures were not judged in full. The DRC deck ran on 72 of the 360 windows
of the die, and markers in 15 rules that stock blocks break as well are not
judged in either revision. Power and IR drop rest on the macros' stated power
and their typical-only views, so they are estimates. In the flow-hash revision
the RTL comparison is not a full proof, because 1,024 of its 30,233 compare
points rest on random runs of 20,000 cycles. Three mutants of the
bench's draws survive in each release 1.3 run (28 of 30 caught in the full
draw, 19 of 20 in the control draw). The two registers that metal revision 1
builds from spare flops are on no scan chain.

Two-engine tile
---------------

Releases E2-1.0 and E2-1.1 are ``ppe_tile`` built with two engines (``ENGINES`` = 2) in an
outline of its own, for a chip that needs the full line rate from 48 tiles
(section Line rate). It has the top module, ports, pin names, pin edges and
pin order of the one-engine tile, and its clocks, resets, modes, port budgets,
M7 reserve, supply layers and scan ports. It ships in a base and a flow-hash
revision of one outline, which differ as the one-engine revisions do. Its base
layers answer the AXI4-Lite error responses of metal revision 1, with
``REVISION`` reading 0 and ``STATUS.ENGINES`` reading 2, and software tells
the tiles apart by these two registers (Merlon-PPE interface, section Error
responses). The tile does not fit the one-engine tile's slot of the array.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - top module and parameters
     - ``ppe_tile``, ``ENGINES`` = 2, ``QUIET_CYCLES`` = 512
   * - die
     - 293.760 x 183.600 um (1.6:1, 53,934.3 um2), origin at the south-west
       corner
   * - core
     - 291.600 x 181.440 um, 1.08 um inside the die on each side
   * - macros
     - 4 fakeram_256x128, 8 fakeram7_64x256, 1 fakeregfile_64x64
   * - throughput
     - one packet per 16 cycles or less, 14.08 cycles measured in both
       revisions on the bench's forwarding program
   * - views
     - ``build/e2/views/`` (base) and ``build/e2_hash/views/`` (flow-hash),
       with the file names of the one-engine views

The die and core are those of the derivative's floorplan log
(``build/e2/floorplan/floorplan.log``), and the die area goes into the tile's
locked limits once both revisions have routed in it; both have, in the
release E2-1.0 runs. The instruction banks stand in a column in the middle of
the die with the egress banks under them (x 101.628 to 183.508 um), each
engine's three memories stand
against its own side, and the descriptor store stands east of the column. The
Merlon-PPE plan, section Two-engine derivative, gives the floorplan.

The tile's lookup tags carry engine 0 or 1 in bits 7:6, and the lookup engine
must return them unchanged as for the one-engine tile. A tag whose engine
field is 2 or 3 is dropped and counted. The two engines share the lookup
request port, and the Merlon-PPE interface, section Lookup ports, gives the
order of their requests.

Pins of the two-engine tile
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pins have the names, layers, edges and order of the one-engine tile
(section Pins), and each edge's pins are spread evenly over a fixed span by
the same rule. The spans follow the larger die, so the positions differ from
the one-engine tile's.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - span (um)
     - pins
   * - west, south to north
     - M4
     - y 1.08 to 182.52, the core height
     - 323
   * - east, south to north
     - M4
     - y 1.08 to 182.52, the core height
     - 323
   * - north, west to east
     - M5
     - x 101.628 to 183.508, over the bank column
     - 299
   * - south, west to east
     - M5
     - x 73.44 to 220.32, the middle half of the die
     - 152

The pin order file of each release run (``views/ppe_tile.pins.csv``) gives
every position. The flow-hash revision's sign-off holds its outline, pins and
pin order to the base revision's (``frozen`` check), so both revisions fit one
slot of the array.

Layout figures of the two-engine tile
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures below are from the release E2-1.1 run (one ``make signoff`` in
a clean checkout; Release E2-1.1 sign-off record), read as for the
one-engine tile. Release E2-1.0's are in the Release E2-1.0 sign-off record;
E2-1.1 keeps its outline, pins and pin order, so it takes the same slot of
the array. The setup figures are those of the same layouts signed off again
with the crossings between ``clk`` and ``lite_clk`` timed as in section
Clocks (Crossing uncertainty record); every other figure is unchanged by it.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - base, release run
     - flow-hash, release run
   * - synthesized cells
     - setting 96,000, at most 144,000
     - 76,070
     - 77,604
   * - placed cells (sign-off's count)
     -
     - 99,007
     - 100,278
   * - spare cells
     - the plan's rule, about 2% of the cell area
     - 2,051, 225.6 um2, 1.51%
     - 2,037, 222.8 um2, 1.47%
   * - hold cells
     -
     - 7,031
     - 7,730
   * - standard-cell utilization, routed
     - at most 46.0% (base), at most 52.0% (flow-hash)
     - 43.7%
     - 44.5%
   * - mean register arrival of ``clk`` at SS, TT, FF
     -
     - 318.2, 237.2, 191.8 ps
     - 321.3, 244.3, 200.8 ps
   * - mean register arrival of ``lite_clk`` at SS, TT, FF
     -
     - 351.4, 254.7, 199.5 ps
     - 327.6, 231.5, 176.1 ps
   * - latest register arrival of ``clk`` at SS
     - 300 ps (the plan's)
     - 369.4 ps
     - 373.8 ps
   * - register skew of ``clk`` at SS
     - 40 ps (the plan's)
     - 71.8 ps
     - 62.0 ps
   * - setup slack at SS, every mode
     - no negative slack
     - +53.3 ps
     - +26.9 ps, a crossing from ``lite_clk`` (Crossing uncertainty record)
   * - hold slack at FF, every mode
     - at least 15 ps (the plan's floor)
     - +15.4 ps
     - +12.8 ps, at two memory inputs (open)
   * - static IR drop, worst rail
     - 3%
     - 0.85% (``VSS``)
     - 0.84% (``VSS``)
   * - power on the bench workload (estimate)
     -
     - 62.40 mW
     - 62.70 mW

Against E2-1.0 the mean ``clk`` arrival is 9.1 ps (base) and 27.4 ps
(flow-hash) earlier at SS, and the chip's clock plan should take these
figures for the derivative. In the base revision ``lite_clk`` arrives 33.2
ps after ``clk`` at SS (15.9 ps in E2-1.0), because the spare flops added to
``lite_clk`` changed its tree and the root delay buffers that balance it
come in steps of about 35 ps; in the flow-hash revision it arrives 6.3 ps
after.

The tile's own crossing slacks between ``clk`` and ``lite_clk``, timed as in
section Clocks, set how far the chip may let ``lite_clk`` lag (up to 6.6 ps)
or lead (up to 52.3 ps) ``clk`` at the tile's pins. The lag limit is the
flow-hash revision's ``lite_clk`` to ``clk`` setup at SS, from
``u_axil_slave.req`` into ``u_csr.select_control``, and the lead limit the
base revision's ``lite_clk`` to ``clk`` hold at FF. The base revision alone
would allow 31.8 ps of lag (``clk`` to ``lite_clk`` hold at FF). The limits are
the worst of both revisions' views at every corner, read by
``scripts/lite_crossings.py`` from the views that the sign-off runs of commit
8812cdd judged. The budgets of section Port budgets apply unchanged. The
macros have typical views only, so power, drop and every model figure that
rests on a macro are estimates. Both revisions pass the whole sign-off; the register
skew and insertion targets stay open, as in the one-engine tile, and so does
the flow-hash revision's FF hold at two memory inputs, 2.2 ps under the
plan's floor in the sign-off's view.
