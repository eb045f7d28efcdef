Merlon-PPE integration notes
============================

Merlon-PPE is delivered as one hard block, ``ppe_tile``, built flat in ASAP7 at
850 MHz. It holds one VLIW engine of 16 threads (``ENGINES`` = 1), the shared
instruction store of four 256x128 banks, the engine's three 64x256 memories
and two 64x256 egress banks, nine macros in all. Headers enter on the west
edge and leave on the east edge in arrival order, lookups leave and return on
the north edge, and the AXI4-Lite port, scan, clocks and resets sit on the
south edge. What the block does at its ports is specified in the Merlon-PPE
interface, and its implementation in the Merlon-PPE plan.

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
     - 4 fakeram_256x128, 5 fakeram7_64x256
   * - standard cells
     - 46,231 synthesized, 13,031 of them registers
   * - signal layers
     - M2 to M7, with one third of the M7 tracks reserved for the chip
   * - supply
     - ``VDD`` and ``VSS`` on M8 and M9
   * - throughput
     - one packet per 32 cycles or less, 26.00 measured on the bench's
       forwarding program

The die and core are from the floorplan log
(``build/flow/floorplan/floorplan.log``), the cell counts from
``make cell-counts`` and the throughput from the sign-off bench's
``+test=workload`` run (``build/signoff/try-function/bench/``).

Views
-----

``make views`` builds every hand-off view from the final routed database, and
runs the routing, ``final`` and ``gds`` stages first where their inputs have
changed. Each view is written under ``build/flow/``.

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
     - ``place/scan_chains.txt``
     - ``global_place``

The flow-hash revision's views are built the same way by ``make hash-views``
and stand under ``build/hash/`` with the same names. Its outline, pins and pin
order are those of the base revision, which its sign-off run checks against the
base revision's final DEF, so both abstracts fit one array slot.

The kit has one set of extraction rules, so the three parasitic files come
from one extraction. The macros have a typical Liberty view only, which serves
every corner, so every model figure that rests on a macro is an estimate.

Pins
----

Every signal pin is a 0.084 x 0.024 um rectangle at the die edge, on M4 on the
west and east edges and on M5 on the north and south edges. The pins of an
edge are spread evenly over a fixed span in a fixed order, so their positions
depend only on the die and the port list. Pin k of the n pins of an edge, counted
from 0, is placed at

   position = start + (k + 0.5) x (end - start) / n

along the edge, and then moved to the nearest routing track of its layer.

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
west edge to that column. In the placed design the first pins lie at
y = 1.308 um on the west and east edges, x = 100.476 um on the north edge and
x = 1.404 um on the south edge, and the clock pins at x = 53.628 um (``clk``)
and 54.300 um (``lite_clk``) (``build/flow/place/ppe_tile.def``). The hash
revision keeps the outline, every pin and this order.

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

``lite_clk`` must be ``clk`` divided by two on the chip, with its rising edges
on every other rising edge of ``clk`` at the block's pins. The block times the
two clocks together and balances its ``lite_clk`` tree to its ``clk`` tree
inside, so the chip balances them at the pins only. The port budgets count
from the mean clock arrival at the block's registers. The timing models are
written with the block's clock tree propagated, so their arcs include its
insertion delay.

The chip's clock tree is balanced against the block's insertion delay. From
the clock tree stage, on estimated parasitics, the mean register arrival at SS
is 327.3 ps for ``clk`` and 328.3 ps for ``lite_clk`` (``build/flow/cts/cts.log``).
The project's clock check reads the latest register arrival of ``clk`` as
369.9 ps at SS, 274.1 ps at TT and 221.6 ps at FF
(``build/flow/cts/clock_report.txt``). These are estimates until the models are
written from the extracted layout, which then give the figures to use.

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
wide and alternate every 5.4 um. The abstract gives every pin shape.

The specification allows a static drop of 3% per rail. The block's 3% (21 mV
at the typical 0.7 V) assumes that it is fed at its M9 supply pins at the full
supply. The drop of the chip's own grid up to those pins is outside the block's
budget and must be carried in the chip's, since the drops of the levels add.
The analysis assumes 3 mW for each 256x128 bank and 2 mW for each 64x256
macro, 22 mW for the nine macros, with about 20 mW more for the standard
cells and the clock tree (an estimate, no power run yet).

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
     - 861
     - inverted
   * - 11 to 14
     - ``clk``
     - 860
     - true
   * - 15
     - ``lite_clk``
     - 116
     - true

Every scan flop drives the chain from its inverting output, so a chain of odd
length inverts. The four reset synchronizer flops are not scanned. The chains
are stitched by placement, so their contents change with every layout. The
chain file of the delivered layout lists, for each chain, its ports, clock,
length and inversions, and then every flop in shift order.

Status
------

The block is not signed off. The following has run on the one-engine
layout:

.. list-table::
   :header-rows: 1

   * - step
     - result
     - source
   * - placement
     - 47.0% utilization, setup +81.1 ps at SS with ideal clocks
     - First placement run record
   * - equivalence of the placed netlist with the RTL
     - equivalent
     - ``build/flow/STATUS.txt``
   * - floorplan and scan target check, scan shift simulation
     - pass, 16 chains, 13,027 flops
     - ``build/scan/NOTES.txt``
   * - clock tree and repair, estimated parasitics
     - setup +102.2 ps at SS, hold +21.0 ps at SS and +9.9 ps at FF
     - ``build/flow/cts/cts.log``
   * - project clock check
     - fails its targets: ``clk`` skew 90.3 ps against 40 ps, insertion
       369.9 ps against 300 ps, at SS
     - ``build/flow/cts/clock_report.txt``
   * - global routing
     - 4 gcell edges one track over the adjusted capacity, setup +78.3 ps at
       SS, hold +10.2 ps at FF
     - ``build/flow/global_route/global_route.log``
   * - detailed routing
     - not completed, the last attempt stopped on pin access at the macros
       (DRT-0073)
     - ``build/flow/detail_route/detail_route.log``

Extraction, timing on extracted parasitics in every mode and corner, IR drop,
DRC, LVS, the GDS and the hand-off views have not yet run. The outline and the
pin positions are fixed, and every figure above that comes from before
extraction is an estimate. The README keeps the current status against the targets.
