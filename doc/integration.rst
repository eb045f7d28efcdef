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
Merlon-PPE plan.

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

Layout figures
~~~~~~~~~~~~~~

The figures below depend on the layout and change with each build. They are
from the release runs of commit 3aa95e4 (Release 1.1 sign-off record), whose
views the sections below read.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - base, release run
     - flow-hash, release run
   * - synthesized cells
     - about 48,000, at most 96,000
     - 40,213
     - 41,001
   * - routed standard cells
     -
     - 54,981
     - 58,021
   * - standard-cell utilization, routed
     - at most 46.0% (base), at most 52.0% (flow-hash)
     - 41.4%
     - 43.3%
   * - mean register arrival of ``clk`` at SS, TT, FF
     -
     - 282.8, 210.6, 170.2 ps
     - 360.9, 268.8, 216.5 ps
   * - mean register arrival of ``lite_clk`` at SS, TT, FF
     -
     - 293.3, 207.9, 158.8 ps
     - 390.9, 275.1, 208.8 ps
   * - latest register arrival of ``clk`` at SS
     - 300 ps (the plan's)
     - 337.2 ps
     - 424.2 ps
   * - latest register arrival of ``lite_clk`` at SS
     - 300 ps (the plan's)
     - 307.8 ps
     - 406.1 ps
   * - register skew of ``clk`` at SS
     - 40 ps (the plan's)
     - 76.3 ps
     - 89.5 ps
   * - setup slack at SS, hold slack at FF, every mode
     - no negative slack
     - +49.8 ps, +9.3 ps
     - +42.5 ps, +8.9 ps
   * - static IR drop, worst rail
     - 3%
     - 2.77% (19.4 mV)
     - 2.78% (19.5 mV)
   * - power on the bench workload (estimate)
     -
     - 60.0 mW
     - 61.1 mW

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

``lite_clk`` must be ``clk`` divided by two on the chip, with its rising edges
on every other rising edge of ``clk`` at the block's pins. The block times the
two clocks together from their pins, and every crossing between them is an
ordinary timed path, so any skew that the chip leaves between the two pins
comes out of the crossings' slack. A later ``lite_clk`` takes slack from the
hold of ``clk`` to ``lite_clk`` paths and from the setup of the paths the
other way, and an earlier one from the other two.

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` to ``lite_clk``, hold / setup (ps)
     - ``lite_clk`` to ``clk``, hold / setup (ps)
     - ``lite_clk`` may lag by (ps)
     - ``lite_clk`` may lead by (ps)
   * - SS
     - +40.3 / +519.3
     - +134.7 / +161.3
     - 40.3
     - 134.7
   * - TT
     - +30.6 / +688.5
     - +81.8 / +464.2
     - 30.6
     - 81.8
   * - FF
     - +27.8 / +781.9
     - +42.5 / +630.3
     - 27.8
     - 42.5

The slacks are register to register, after the uncertainty above, from the
views of the base release run. The chip must therefore bring ``lite_clk`` to
its pin no more than 27.8 ps after ``clk`` and no more than 42.5 ps before it,
at every corner. The flow-hash revision's views allow at least 34.6 ps of lag
(at SS) and 59.7 ps of lead (at FF), so the base revision's limits serve both.

The chip's clock tree is balanced against the block's insertion delay. The
port budgets count from the mean arrival of each clock at the block's
registers, from an ideal edge at the clock pin, as the layout figures give it
for each corner. The timing models carry the spread as well, in their clock
tree path arcs. By the base revision's SS model a rising ``clk`` edge reaches
the registers between 217.7 and 321.1 ps after an ideal edge at the pin, and
``lite_clk`` between 287.6 and 298.7 ps.

Inside the base revision the ``lite_clk`` registers are 10.5 ps later than the
``clk`` registers at SS, 2.7 ps earlier at TT and 11.4 ps earlier at FF, and
inside the flow-hash revision 30.0 ps later, 6.3 ps later and 7.7 ps earlier.
The clock tree stage delays ``lite_clk`` at its root with RVT buffers until its
mean register arrival is no more than 8 ps ahead of that of ``clk``, because an
early ``lite_clk`` failed hold on the crossings to ``clk`` at FF (Clock tree
and hold study record). On estimated wiring that stage left ``lite_clk`` 2.7 ps
early at SS after six buffers in the base revision and 21.1 ps late after ten
in the flow-hash revision (``cts/cts.log``). The offset is already in the
slacks above, so the chip balances the two clock pins, not the two sets of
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

.. list-table:: Setup at SS, mean arrival 282.8 ps (``clk``) and 293.3 ps (``lite_clk``)
   :header-rows: 1

   * - ports
     - worst pin
     - model setup or clock-to-output (ps)
     - delay the model allows (ps)
     - locked (ps)
     - margin (ps)
   * - ``hdr_in_*`` inputs (322)
     - ``hdr_in_tvalid``
     - 178.1
     - 715.1
     - 530
     - +185.1
   * - ``hdr_out_tready``
     -
     - 144.1
     - 749.1
     - 530
     - +219.1
   * - ``hdr_in_tready``
     -
     - 666.4
     - 792.4
     - 530
     - +262.4
   * - ``hdr_out_*`` outputs (322)
     - ``hdr_out_tvalid``
     - 663.3
     - 795.5
     - 530
     - +265.5
   * - ``lkup_req_ready``
     -
     - 121.8
     - 771.4
     - 650
     - +121.4
   * - ``lkup_rsp_*`` (137)
     - ``lkup_rsp_data[93]``
     - -13.1
     - 906.3
     - 650
     - +256.3
   * - ``lkup_req_*`` outputs (161)
     - ``lkup_req_valid``
     - 700.0
     - 758.8
     - 470
     - +288.8
   * - ``s_axil_*`` inputs (65)
     - ``s_axil_wvalid``
     - 51.9
     - 2,006.8
     - 1,180
     - +826.8
   * - ``s_axil_*`` outputs (37)
     - ``s_axil_rvalid``
     - 561.2
     - 2,084.1
     - 1,180
     - +904.1

.. list-table:: Hold at FF, mean arrival 170.2 ps (``clk``) and 158.8 ps (``lite_clk``)
   :header-rows: 1

   * - ports
     - worst pin
     - model hold or earliest clock-to-output (ps)
     - margin over a minimum delay of 0 (ps)
   * - ``hdr_in_*`` inputs (322)
     - ``hdr_in_tuser[43]``
     - 141.2
     - +29.0
   * - ``hdr_out_tready``
     -
     - 106.9
     - +63.3
   * - ``hdr_in_tready``
     -
     - 306.3
     - +136.1
   * - ``hdr_out_*`` outputs (322)
     - ``hdr_out_tdata[95]``
     - 231.6
     - +61.4
   * - ``lkup_req_ready``
     -
     - 108.2
     - +62.0
   * - ``lkup_rsp_*`` (137)
     - ``lkup_rsp_data[90]``
     - 121.2
     - +49.0
   * - ``lkup_req_*`` outputs (161)
     - ``lkup_req_data[29]``
     - 233.5
     - +63.3
   * - ``s_axil_*`` inputs (65)
     - ``s_axil_araddr[13]``
     - 130.9
     - +27.9
   * - ``s_axil_*`` outputs (37)
     - ``s_axil_rdata[6]``
     - 226.9
     - +68.1

The figures are from the views of the base release run (``python3
scripts/model_budgets.py --views build/flow/views --corners ss,tt,ff``). Every
budget holds at every corner, the smallest setup margin being +121.4 ps at SS
(``lkup_req_ready``) and the smallest hold margin +27.9 ps at FF
(``s_axil_araddr[13]``). The flow-hash revision's views meet every budget at
every corner as well, with the smallest margins +116.4 ps of setup at SS
(``lkup_req_ready``) and +29.1 ps of hold at FF (``s_axil_wdata[2]``). The
models give no arc for the twelve AXI4-Lite pins that the block ignores or ties
(``s_axil_awaddr[1:0]``, ``s_axil_araddr[1:0]``, ``s_axil_wstrb``,
``s_axil_bresp`` and ``s_axil_rresp``). No timing session looked for paths
between the ports and the macro pins on the release databases, so it is not
known whether any of these figures rests on the macros' typical-only views.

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
     - base, release run
     - flow-hash, release run
     - left of 3% for the chip's grid
   * - ``VDD``
     - 2.77% (19.4 mV)
     - 2.78% (19.5 mV)
     - 0.22% (1.5 mV)
   * - ``VSS``
     - 1.74% (12.2 mV)
     - 1.75% (12.3 mV)
     - 1.25% (8.7 mV)

The drops of the two levels add, so the chip's grid up to the M9 pins gets only
what the block leaves of the 3% on each rail, counted from the larger drop of
the two revisions. On both rails and in both revisions the worst point is the
descriptor store, which stands on instruction bank 3 at x 165.49 to 173.85 um
and y 85.18 to 113.18 um. The analysis takes the power of the bench workload
with 3 mW added for each 256x128 bank and 2 mW for each 64x256 macro, the
specification's figures, and 0.5 mW for the register file (Merlon-PPE plan,
section IR drop budget), each on top of the macro's Liberty power. That comes
to 60.0 mW for the base revision and 61.1 mW for the flow-hash revision, so the
drop is an estimate.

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

Both revisions have passed the whole sign-off from the committed sources in the
release runs of commit 3aa95e4 (Release 1.1 sign-off record). The base revision
passed 27 checks and the flow-hash revision 28, the extra one being its
``frozen`` check, which found no change of outline, pin or pin order against
the base revision. The project's own checks run ahead of the sign-off command.
In both runs two of them failed, the clock targets and the floorplan check, so
``make signoff`` and ``make hash-signoff`` end with an error status even though
the sign-off command passes. Every item of the floorplan check passed, but the
script stopped on an error in its closing line before it gave its verdict. That
line was corrected in commit 2648c11, where the own checks were run again on
both release layouts. There the floorplan check passes, and only the clock
check fails in each revision.

The release carries one miss, listed in ``signoff/pending`` and shown in the
layout figures above: the register clock skew and latest register arrival at
SS against the plan's 40 ps and 300 ps. The clock check also misses at TT and
FF. In the base revision ``clk`` reads 53.6 ps of skew at TT and 43.5 ps at FF,
and its insertion at TT (247.4 ps) meets the target. In the flow-hash revision
it reads 67.7 ps of skew and 316.3 ps of insertion at TT and 56.8 ps of skew at
FF. The skew comes from the spread between clock-gate groups, and no tree
structure tried met either clock target (Clock tree and hold study record,
section Structural attempts). Placing each clock gate at the centre of its
registers was tried and taken out again, because on extracted parasitics it
read 135.0 ps of skew and 422.4 ps of insertion at SS.

The routed utilization is no longer a miss. The standard cells take 7,903 um2
of the 19,070 um2 of core less macros in the base revision and 8,250 um2 in the
flow-hash revision. Release 1.0 routed at 51.1% and 51.8% (Release 1.0 sign-off
record), and the egress descriptor store, whose 4,096 flops took 7.7 points,
has since moved into the register file (Descriptor store record).

Some figures were not judged in full. The DRC deck ran on 72 of the 360 windows
of the die, and markers in 15 rules (14 in the flow-hash revision) that stock
blocks break as well are not judged. Power and IR drop rest on the macros'
stated power and their typical-only views, so they are estimates. In the
flow-hash revision the RTL comparison is not a full proof, because 1,024 of its
30,222 compare points rest on 64 random runs of 20,000 cycles. Three mutants
of the bench's draw survive in the base run (28 of 30 caught in the full draw,
19 of 20 in the control draw) and two in the flow-hash run (29 of 30 and 19 of
20).
