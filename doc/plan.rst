Merlon-PPE plan
===============

Merlon-PPE is one packet-processing tile of a router network processor, built
flat in ASAP7 at 850 MHz. Its engines are VLIW processors that run one packet
per hardware thread, share one interleaved instruction store, and hand the
rewritten headers back in arrival order. The ports, registers and instruction
set are specified in the Merlon-PPE interface document. This plan gives the
implementation: units, pipeline, memories, clocking, floorplan and budgets.

The thread-per-packet model follows Design and Implementation of the Processing
Element in a Network Processor (abstract and chapter 1). The shared, interleaved
instruction store follows Architecture and Implementation Techniques of a
Multi-PE Network Processor (sections 1.2 and 2.2.3).

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - header ingress
     - ``ppe_ingress``
     - framing, arrival sequence and egress slot, engine choice, header
       transfer to the engine (through one register slice for engine 1)
   * - in-order egress
     - ``ppe_egress``
     - two banks of 64 finished headers by egress slot, a 64 x 64 descriptor
       array in flip-flops, release in arrival order
   * - instruction fetch
     - ``ppe_ifetch``
     - four banks, bank arbitration, bank multiplexer per engine, code access
   * - engine
     - ``ppe_engine``
     - one per engine: scheduler, datapath, branch unit, and its three memories
   * - context store and thread scheduler
     - ``ppe_sched``
     - per-thread state, active and shadow sets, background save and load
   * - engine datapath
     - ``ppe_datapath``
     - operand reads, extract, compare/ALU and rewrite slots
   * - branch unit
     - ``ppe_branch``
     - flags, target choice, the next fetch address
   * - lookup interface
     - ``ppe_lookup``
     - request queues (four per engine), arbitration, tags, response steering,
       the quiet period
   * - control registers
     - ``ppe_csr``
     - registers, tables and counters on ``clk``, the code window
   * - AXI4-Lite slave
     - ``ppe_axil_slave``
     - AXI4-Lite on ``lite_clk``, a four-phase handshake into ``ppe_csr``
   * - wrappers
     - ``ppe_sram_256x128``, ``ppe_sram_64x256``, ``ppe_clock_gate``,
       ``ppe_reset_sync``
     - kit macros and cells

Unit boundaries
---------------

Every boundary signal is on ``clk`` unless stated. ``rst`` is the synchronized
core reset, active high. Widths are for one engine.

Engine and instruction fetch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - width
     - meaning
   * - ``fetch_req``
     - engine
     - 1
     - the engine fetches ``fetch_pc`` in this cycle (F1)
   * - ``fetch_pc``
     - engine
     - 10
     - bundle address, from a flip-flop. Bank ``fetch_pc[1:0]``, row ``fetch_pc[9:2]``
   * - ``fetch_gnt``
     - ifetch
     - 1
     - the bank arbiter served the request in this cycle (combinational)
   * - ``fetch_bundle``
     - ifetch
     - 128
     - the bundle of the last grant, in the cycle after it (F2), from the bank
       output through the engine's bank multiplexer, unregistered

Engine and ingress
~~~~~~~~~~~~~~~~~~

A header goes to an engine as two transfers, first beat then second beat. The
engine picks the thread and window itself.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - width
     - meaning
   * - ``hdr_valid``
     - ingress
     - 1
     - a beat is offered
   * - ``hdr_ready``
     - engine
     - 1
     - the beat is taken when both are high. Before a first beat, high only if
       a thread of the engine has a free window
   * - ``hdr_last``
     - ingress
     - 1
     - second beat
   * - ``hdr_data``
     - ingress
     - 256
     - the beat
   * - ``hdr_desc``
     - ingress
     - 64
     - descriptor, with the first beat
   * - ``hdr_slot``
     - ingress
     - 6
     - egress slot, with the first beat
   * - ``hdr_room``
     - engine
     - 1
     - a thread of the engine has a free window (for the ingress's engine
       choice)

Engine and egress
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - width
     - meaning
   * - ``done_valid``
     - engine
     - 1
     - a finished header is offered
   * - ``done_ready``
     - egress
     - 1
     - taken when both are high. The beat is written to its egress bank in
       that cycle, and the descriptor array with the first beat
   * - ``done_last``
     - engine
     - 1
     - second beat
   * - ``done_slot``
     - engine
     - 6
     - egress slot, with the first beat
   * - ``done_data``
     - engine
     - 256
     - one beat of the window as the program left it, first beat then second
   * - ``done_desc``
     - engine
     - 64
     - the descriptor as the program left it, with the first beat

A finished header crosses to the egress as two beats because a 512-bit bus
does not fit over an egress bank (see Wiring across the centre column).

Engine and lookup interface
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - width
     - meaning
   * - ``lkreq_valid``
     - engine
     - 1
     - a request is offered
   * - ``lkreq_ready``
     - lookup
     - 1
     - the engine's queue takes it when both are high (queue not full)
   * - ``lkreq_thread``
     - engine
     - 4
     - thread
   * - ``lkreq_slot``
     - engine
     - 1
     - result slot
   * - ``lkreq_key``
     - engine
     - 152
     - key
   * - ``rsp_valid``
     - lookup
     - 1
     - a response for a waiting slot of this engine; the engine writes it to
       its lookup-result memory in this cycle, with no back-pressure
   * - ``rsp_thread``
     - lookup
     - 4
     - thread
   * - ``rsp_slot``
     - lookup
     - 1
     - result slot
   * - ``rsp_data``
     - lookup
     - 128
     - result

The lookup interface keeps its own outstanding bit for each engine, thread and
slot: set when it takes a request into a queue, cleared by the response.
Responses for a clear bit are dropped there. The engine keeps the same bits for
its scheduling.

Engine and control registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - width
     - meaning
   * - ``dispatch_table``
     - csr
     - 160
     - ``DISPATCH[k]`` in bits 10k+9:10k
   * - ``const_table``
     - csr
     - 512
     - ``CONST[k]`` in bits 32k+31:32k

AXI4-Lite slave and control registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slave on ``lite_clk`` raises ``req`` with ``req_write``, ``req_addr`` and
``req_wdata`` held; ``ppe_csr`` on ``clk`` does the access once and raises ``ack``
with ``ack_rdata`` held; the slave drops ``req``; ``ppe_csr`` drops ``ack``. Every
signal is a level, held for at least two core cycles, so each side samples the
other on any edge and nothing is lost or taken twice. ``core_busy`` (from
``ppe_csr``) is high while the core domain is in reset and while an access that
``ppe_csr`` has taken is not finished, such as a code access waiting for its
bank. The slave raises ``req`` only while ``core_busy`` and ``ack`` are both low.
The slave's reset drops ``req``; ``ppe_csr`` then finishes the access and drops
``ack`` when it sees ``req`` low. Without the second condition on ``core_busy``
a slave leaving its reset would see ``req`` and ``ack`` low during a code write
still waiting for its bank, start a new access, and take the old access's
``ack`` as its own.

Engine pipeline
---------------

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - F1
     - ``fetch_pc`` selects bank ``fetch_pc[1:0]``, the arbiter grants one engine a
       bank (round robin, code access last), the row reaches the bank
   * - F2
     - the bank reads, the engine's bank multiplexer feeds the bundle register
   * - D
     - decode, operand reads from the active set, extract offsets, branch
       targets, hazard stalls
   * - X
     - extract, compare or ALU, rewrite. The compares set flags, the branch
       picks a target and the target is registered as the next fetch address.
       Register results are written at the end of X
   * - W
     - lookup request, finished header, save and load bookkeeping

A taken target is in X four cycles after its branch. A park (``LKWAIT``, ``WAIT``,
``DONE``) is decoded in D, so fetch turns to the shadow thread at once and the
switch costs two cycles.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - instances
     - macro
     - content
   * - instruction banks
     - 4
     - fakeram_256x128
     - bundle b in bank b mod 4, row b div 4
   * - register contexts
     - 1 per engine
     - fakeram7_64x256
     - word 4t + k: registers r8k to r8k+7 of thread t
   * - header windows
     - 1 per engine
     - fakeram7_64x256
     - word 4t + 2w + k: beat k of window w of thread t
   * - lookup results
     - 1 per engine
     - fakeram7_64x256
     - word 4t + s: result slot s (bits 127:0); word 4t + 2 + w: descriptor of
       window w (bits 63:0)
   * - egress banks
     - 2
     - fakeram7_64x256
     - bank k word s: beat k of the header in egress slot s

The macros are single ported with no write mask. The project's own simulation
models (``models/``) read in the cycle after the address when enabled without
write, and give an unknown output after a write.

Engine count
------------

``ENGINES`` was planned at 2 and is set to the value from 1 to 3 that comes
nearest 48,000 cells at the first synthesis. The counts below are of the
synthesized netlist before scan insertion, from ``make cell-counts`` (the
project's synthesis script at the slow corner with the functional SDC, RTL of
commit fb5110e).

.. list-table::
   :header-rows: 1

   * - ``ENGINES``
     - cells
     - registers
     - area with macros (um2)
   * - 1
     - 46,231
     - 13,031
     - 20,590
   * - 2
     - 81,091
     - 20,398
     - 30,317
   * - 3
     - 115,409
     - 27,767
     - 40,048

``ENGINES`` is therefore 1, the default of ``ppe_tile``. The tile then carries
nine macros rather than twelve (four instruction banks, the engine's three
memories and the two egress banks), and its throughput is half the planned one:
one packet per 32 cycles or less, which the locked goal allows, since it holds
the product of the bench's cycles per packet and the engine count to 32 or less.

The planned 48,000 cells for two engines was low by about 33,000 cells. An
engine comes to about 34,900 cells and the rest of the tile to about 11,300
(46,231 less one engine). The estimate missed three things. Every register is a
DFFHQN with an inverter on its output, because only that flip-flop has a scan
twin and synthesis keeps the register polarity (about 5,600 inverters an
engine). The five operand multiplexers of 59 sources take about 5,000 cells an
engine, and the write multiplexers of the active register set about 3,000.
Figures elsewhere in this plan that were derived for two engines are marked so
where they have not yet been redone.

Throughput budget
-----------------

The bench's forwarding program issues 20 bundles a packet with two 120-cycle
lookups, so each packet is split into three segments by two ``LKWAIT`` and one
``DONE``. With two engines the tile must finish a packet every 16 cycles, so
each engine has 32 cycles a packet. The costs come from the interface
document's Performance section.

.. list-table::
   :header-rows: 1

   * - per packet and engine
     - cycles
   * - bundles issued
     - 20
   * - three switches (two parks and ``DONE``), 2 each
     - 6
   * - stalls in D on register words still loading after a short segment
     - 2
   * - taken branches to targets 1 to 3 on the forwarding path, 3 each
     - 0
   * - bundles that read a register written by the bundle just before, 1 each
     - 0
   * - bank conflicts after a discontinuity
     - 1
   * - total, against 32
     - 29

The margin is three cycles. The bench program therefore states its segment
lengths, takes target 0 on its forwarding path, and keeps dependent bundles
at least two apart. Each adjacent dependency left in it costs one cycle of the
margin, and a fourth one misses the goal.

Sixteen threads per engine cover the lookup latency. A packet holds its thread
for about 2 x 120 cycles of lookups and 29 cycles of its own, so about 269
cycles, and an engine takes a new packet every 32 cycles. About 269 / 32 = 8.4
threads are therefore busy at once, which leaves room for longer lookups.

Memory port occupancy
~~~~~~~~~~~~~~~~~~~~~

Every memory has one port, and each access is one whole word in one cycle. The
table counts accesses per packet. An engine has 32 cycles a packet, and the
egress banks see one packet every 16 cycles.

.. list-table::
   :header-rows: 1

   * - memory
     - accesses per packet
     - count
     - use
   * - register contexts
     - three loads of 4 words, two saves of at most 4
     - 20
     - 63%
   * - header windows
     - ingress 2, three loads of 2, two saves of 2 when rewritten
     - 12
     - 38%
   * - lookup results
     - responses 2, ingress descriptor 1, loads 1 + 2 + 3, descriptor saves
       up to 2
     - 9 to 11
     - 34%
   * - egress bank, each
     - one beat written, one beat read for release
     - 2 per 16 cycles
     - 13%
   * - instruction bank, each
     - two engines fetching one bundle a cycle over four banks
     - 2 per 4 cycles
     - 50%

A background swap takes about eight cycles at the context memory (four saves,
four loads and the read latency). A segment is about 29 / 3 = 10 cycles, so a
swap finishes within the segment ahead of it except after the shortest
segment, which the budget's two stall cycles cover.

Floorplan
---------

Area and outline
~~~~~~~~~~~~~~~~

The core is sized from the standard-cell area at 46% utilization of the core
less the macros, at 1.6:1:

* core area = cell area / 0.46 + macro area
* width = sqrt(1.6 x core area), height = sqrt(core area / 1.6)

The macro area is exact from the LEF views. The cell area is the plan's
estimate of 10,000 um2 after scan insertion, including the egress descriptor
array and the hold cells at the macro inputs, and it stays the plan's estimate
until the first synthesis replaces it. The die area is locked at RTL freeze.

.. list-table::
   :header-rows: 1

   * - item
     - size
     - count
     - area (um2)
   * - fakeram_256x128
     - 16.72 x 84.0 um
     - 4
     - 5,617.9
   * - fakeram7_64x256
     - 33.25 x 46.8 um
     - 8
     - 12,448.8
   * - macros
     -
     -
     - 18,066.7
   * - standard cells (estimate)
     -
     -
     - 10,000
   * - core, 10,000 / 0.46 + 18,067
     -
     -
     - 39,806
   * - outline, 252.4 x 157.7, rounded
     -
     -
     - 253 x 158 um

The estimate checks against a flop count. The tile holds about 19,000 flops
(Scan), which as SDFHx1 at 0.3645 um2 take 6,900 um2. The other 29,000 cells
at an average of 0.09 um2 add 2,600 um2, and the 2,664 macro inputs about
300 um2 of hold cells, giving 9,800 um2. With three engines the macros grow by
three 64x256 instances (4,668 um2) and the cells by about 2,900 um2, so the
outline would be redrawn.

Regions
~~~~~~~

The core is cut into a centre column and two halves. The column holds the four
instruction banks as two back-to-back pairs, 4 x 16.72 + 15 = 81.9 um wide with
one inner channel of 15 um between the pairs, and the two egress banks below
them, side by side with their pins facing a channel of 15 um between them. The
column's macros are 84 + 46.8 = 130.8 um tall, which leaves 27.2 um for a north
strip of 12 um (lookup interface) and a south strip of 15.2 um (AXI4-Lite slave,
control registers, clock and reset entry, scan ports). Each half is (253 - 82) / 2 = 85.5 um wide
and holds a stack of three 64x256 macros, 3 x 46.8 = 140.4 um tall, flush with
the north edge with the lookup results at the top, so 17.6 um are left along
its south edge. Each stack stands 15 um in from its outer edge, leaving the
ingress strip (west) and the egress output strip (east) along the pins.

.. list-table::
   :header-rows: 1

   * - region
     - free area (um2)
     - content
     - cells (um2, estimate)
     - local use
   * - west half
     - 85.5 x 158 - 3 x 1,556.1 = 8,841
     - engine 0, ingress, one copy of the tables
     - 3,300
     - 37%
   * - east half
     - 8,841
     - engine 1, egress output stage, descriptor array, one copy of the
       tables
     - 4,800
     - 54%
   * - centre column
     - 82 x 158 - 4 x 1,404.5 - 2 x 1,556.1 = 4,226
     - bank multiplexers and arbiters, egress write path, lookup interface,
       control registers, AXI4-Lite slave
     - 1,300
     - 31%
   * - hold cells at the 64x256 macros
     - spread over the halves
     -
     - 250
     -
   * - total
     - 21,908
     -
     - 9,650
     - 44%

An engine is about 5,060 flops (1,850 um2) and 10,000 other cells (900 um2).
The 64 x 64 descriptor array (4,096 flops, 1,490 um2) sits in the east half next
to the output stage that reads it, which makes the east half the densest region.
The hash revision adds about 8% of cells beside each engine's compare slots, and
is placed at about 50%.

Macros are placed in R0 or MY only, with their pin edges facing logic and
channels of at least 15 um, and flush with the core edge or with each other.
The signal pins of both macro types lie on M4 along one 84 um or 46.8 um edge,
at x = 0 in R0, so R0 faces its pins west and MY east.

Wiring across the centre column
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both macro types obstruct M1 to M4, so over a macro the only horizontal signal
layer is M6 (pitch 64 nm, M8 carries power). Every east-west bus crosses the
column either over its macros or through its two strips. An egress bank is
46.8 / 0.064 = 731 M6 tracks tall, an instruction bank 1,312. A strip offers
M4 and M6 and half of the M2 tracks, 605 in a 12 um north strip and 766 in the
15.2 um south strip.

.. list-table::
   :header-rows: 1

   * - crossing
     - wires
     - route
     - use of the route
   * - instruction bank outputs to the bank multiplexers in the inner channel
       and each engine's bundle out to its half
     - 256 at each pair
     - over the instruction banks
     - 20%
   * - ingress to engine 1, through one register slice
     - 330
     - over the instruction banks
     - 25%
   * - each engine's finished headers, one beat a cycle
     - 327
     - over the egress bank on its side
     - 45%
   * - released beats to the east output strip, one beat a cycle
     - 323
     - south strip, then along the south of engine 1's stack
     - 48% of the south strip
   * - lookup requests and responses of engine 1
     - 293
     - north strip
     - 48%
   * - table writes to the per-engine copies of ``DISPATCH`` and ``CONST``
     - 45
     - south strip
     - small

The multiplexers are placed in the column so that one 128-bit bundle leaves for
each half. ``ppe_csr`` keeps one copy of ``DISPATCH`` and ``CONST`` in each half
and writes both together, because a single copy would send 672 wires to the
far engine. With full-width transfers, the finished headers of engine 1
(583 wires) and the released headers (576) would both cross the east egress bank,
1,159 wires against 731 tracks.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - interface
     - pins
     - edge length
     - pitch available
   * - west
     - header in
     - 323
     - 158 um
     - 0.49 um
   * - east
     - header out
     - 323
     - 158 um
     - 0.49 um
   * - north
     - lookup request and response
     - 299
     - 253 um
     - 0.85 um
   * - south
     - AXI4-Lite (114), clocks and resets (4), scan (34)
     - 152
     - 253 um
     - 1.66 um

West and east pins use M4 (pitch 48 nm) and north and south pins M5 (48 nm),
so every edge has at least ten tracks per pin. Header pins run along the whole
height of their strips. Lookup pins are kept to the middle 160 um of the north
edge (11 tracks per pin), so that no pin is more than 80 um from the lookup
strip. The pin order is part of the hand-off and is kept by the hash revision.

Routing layers
~~~~~~~~~~~~~~

Signals use M2 to M7. One third of the M7 tracks over the whole block is a
routing blockage reserved for the chip's lookup bus, in evenly spaced groups,
and it appears as an obstruction in the LEF abstract. M7 is vertical at a pitch
of 64 nm, so 253 um carries 3,953 tracks, of which 1,318 are the chip's and
2,635 remain. The window, extract and rewrite logic of each engine is kept
compact so that its wiring stays on M2 to M6. M8 and M9 carry power only.

Timing budget
-------------

Setup is met at SS (0.63 V, 100 C) with 35 ps of uncertainty and 5% late derate
on cells and nets, and 10% on the macros, whose Liberty is typical only, so
every figure that rests on a macro is an estimate. A path has 1,176 - 35 =
1,141 ps, less the capture register's setup. Gate delays are read from the
kit's SS Liberty with an input slew of 20 ps and a load of about 2.5 fF (fanout
of three):

.. list-table::
   :header-rows: 1

   * - cell
     - delay (ps)
   * - SDFHx1 (RVT), clock to QN
     - 90
   * - SDFHx1 (RVT), setup
     - 33
   * - NAND2xp5, INVx1, AOI22xp5 (LVT)
     - 31 to 38
   * - AO22x1, NAND3xp33, NOR2xp33, XOR2xp5 (LVT)
     - 38 to 52
   * - BUFx4f (LVT) driving 13 fF
     - 45
   * - buffered wire on M4 to M6
     - about 0.7 per um

A logic level is counted at 40 ps. The wire figure follows from the
platform's signal RC (32 ohm and 0.17 fF per um) with a buffer every 50 um.

Critical loop
~~~~~~~~~~~~~

The loop runs through three registers: the compares set the flags and the
branch registers the next fetch address (X), the fetch address reaches the bank
(F1), and the bank's output is registered as the bundle (F2). The extract
shifter is the other long stage of X.

.. list-table::
   :header-rows: 1

   * - stage and step
     - delay (ps)
   * - **X: flags to fetch address**
     -
   * - operand register, clock to Q
     - 90
   * - 32-bit unsigned compare, 7 levels
     - 280
   * - flag write priority (slot 1, slot 0, old flag), flag index decoded in D
     - 80
   * - target multiplexer, 2 levels, and fan-out to 10 bits
     - 125
   * - next address priority (stall, park, reset), 2 levels
     - 80
   * - wire from the compare slots to the fetch register at the column, 40 um
     - 30
   * - sum x 1.05, plus setup 33
     - 752, slack 389
   * - **F1: fetch address to bank address pins**
     -
   * - fetch address register, clock to Q, fan-out buffer
     - 135
   * - wire to the banks, 60 um
     - 45
   * - bank decode, round-robin arbiter, address multiplexer, 5 levels
     - 200
   * - buffer to the bank pins
     - 45
   * - sum x 1.05
     - 446
   * - required: 1,141 - 50 x 1.10 (macro setup) - 50 (macro clock offset)
     - 1,036, slack 590
   * - **F2: bank read to bundle register**
     -
   * - macro clock offset
     - -50
   * - bank read, 218 x 1.10 (estimate)
     - 240
   * - wire to the multiplexer, bank multiplexer 2 levels, buffer, wire to the
       bundle register, all x 1.05
     - 194
   * - setup
     - 33
   * - total
     - 417, slack 724
   * - **X: extract**
     -
   * - window register, clock to Q
     - 90
   * - offset select trees, ahead of the first level
     - 100
   * - 512-to-32 shifter, 9 levels of 2:1 at 42
     - 378
   * - wire of the three upper levels across the window, 3 x 30
     - 90
   * - slot write priority, 2 levels, buffer and wire to the register set
     - 155
   * - sum x 1.05, plus setup 33
     - 887, slack 254

The fetch address path gives up the macro clock offset and still has the most
room, so the F1 and F2 registers can move to ease X. The X stage relies on the
compare slots and the fetch address register sitting within 40 um of each
other, which is why both engines' fetch address registers sit against the
column. The extract shifter is the stage that sets the datapath's shape.

Ports
~~~~~

Port budgets count from the mean clock arrival at the registers, and a port
register may be up to 30 ps from that mean. What remains inside is the period
less the outside delay, the uncertainty and that 30 ps. Every port is
registered inside its strip.

.. list-table::
   :header-rows: 1

   * - port group
     - clock
     - outside (ps)
     - inside (ps)
     - path inside (ps, x 1.05)
   * - ``hdr_in_*`` inputs
     - ``clk``
     - 530
     - 581
     - pin to register in the ingress strip, 120
   * - ``hdr_out_*`` outputs, ``hdr_in_tready``
     - ``clk``
     - 530
     - 581
     - register to pin, 185
   * - ``lkup_rsp_*``, ``lkup_req_ready``
     - ``clk``
     - 650
     - 461
     - pin driver 45, wire 15, three buffer levels 135, multiplexer 40,
       setup 33, so 280
   * - ``lkup_req_*`` outputs
     - ``clk``
     - 470
     - 641
     - register to pin at up to 80 um, 240
   * - ``s_axil_*``
     - ``lite_clk``
     - 1,180
     - 2,352 - 1,180 - 70 - 30 = 1,072
     - 200
   * - ``rst_n``, ``lite_rst_n``
     - none
     - asynchronous
     - at most 1,176 by ``set_max_delay``
     - pin to the first synchronizer flop

``lkup_req_ready`` is the tightest port because it selects the next queue entry
into 160 output registers. Its fan-out tree (3 levels) is started at the pin.

Clocking
--------

``clk`` (1.176 ns) and ``lite_clk`` (2.352 ns) enter at the south edge.
``lite_clk`` is divided from the core clock on the chip, and its rising edges
coincide with every other rising edge of ``clk``. The SDC creates both clocks
on their ports with waveforms from 0, so the two are timed together. A path
from ``clk`` to ``lite_clk`` is launched on any ``clk`` edge and captured on the
next ``lite_clk`` edge, at the nearest 1.176 ns. A path the other way is captured
on the next ``clk`` edge, also 1.176 ns. Those paths take the larger
uncertainty of 70 ps. The four-phase handshake makes every crossing a level
held for two core cycles, so the shorter window costs no function.

A clock trunk runs north from the south strip through the column with taps to
the two halves, and the tree builder works below the taps. The targets at SS
are an insertion delay of at most 300 ps and a register skew within 40 ps. The
one written exception is the SRAM clock pins, which hang about 50 ps ahead of
the registers. Every macro input needs 50 ps of hold (55 ps derated), and the
address and write paths have the slack to give (F1 above). The ``lite_clk``
tree is balanced to the insertion delay of the ``clk`` tree, since the two
domains exchange data every cycle. Port registers are kept within 30 ps of
their clock's mean arrival.

Clock gates come from ``ppe_clock_gate`` (ICGx1_ASAP7_75t_R) on the register
sets, the windows, the per-thread state and the descriptor array, with
``scan_en`` as the test enable. Synthesis may infer more. Every gate in front of
registers with a synchronous reset is also opened by its domain's synchronized
reset, so a reset reaches the registers behind it.

Reset
-----

Each reset enters ``ppe_reset_sync``, two flops in its own domain, and is
asserted and released on a clock edge. Every other flop has a synchronous reset
or none, because ASAP7 scan flops have no asynchronous reset. In scan mode the
synchronized reset is taken from the pin. The reset pins are bounded by
``set_max_delay`` of one core period to their synchronizers.

Scan
----

Full scan uses mux-D flops (SDFHx1, QN output). The flops are counted as
follows, as an estimate until the first synthesis.

.. list-table::
   :header-rows: 1

   * - unit
     - flops
   * - engine, each: active and shadow register sets (2,048), windows (1,024),
       result slots and descriptors (640), per-thread state (16 x 47),
       pipeline and swap control (600)
     - 5,060
   * - two engines
     - 10,120
   * - egress: descriptor array 4,096, output stage 576, pointers
     - 4,700
   * - lookup interface: queues 2 x 4 x 157, output and response registers,
       outstanding bits, quiet counter
     - 1,630
   * - control registers with two copies of the tables, counters, code staging
     - 1,770
   * - ingress, with the slice to engine 1
     - 670
   * - instruction fetch and reset synchronizers
     - 30
   * - ``clk`` total
     - 18,920
   * - AXI4-Lite slave (``lite_clk``)
     - about 100

There are 16 chains. The ``lite_clk`` flops form a chain of their own, so no
chain changes clock, and that chain holds about 100 flops. The other 15 chains
share the ``clk`` flops, 18,920 / 15 = about 1,262 each, within one flop of each
other. The 16 chains therefore cannot all be of nearly equal length. The shift
time is set by the longest chain, 1,262 cycles at 100 MHz (12.6 us) a load.
Chains are stitched by placement after the first global placement. The shift
mode runs both clocks at 10 ns, in phase, with ``scan_en`` and ``scan_mode`` at 1.

Power grid and IR drop
----------------------

The grid has M1 and M2 rails, M5 and M6 straps, and M8 and M9 straps that carry
the block's supply pins, joined through M7 by via stacks only. Both macro types
have their supply pins as M4 stripes across their width, so M5 straps are laid
over every macro and dropped onto those stripes.

Static drop is held to 3% of the supply on each rail, so 21 mV at the typical
corner (0.7 V). The block is flat, so that budget is not split between
levels. The feed assumption is that each net is fed at its M9 block pins at the
full supply. Any drop in the chip's own grid up to those pins is not in this
budget and belongs to the chip.

.. list-table::
   :header-rows: 1

   * - load
     - power (mW)
   * - four instruction banks at 3 mW (the specification's figure)
     - 12
   * - eight 64x256 macros at 2 mW (the specification's figure)
     - 16
   * - standard cells and clock tree at 850 MHz (estimate)
     - 20
   * - total
     - 48, so 69 mA a rail

With 69 mA the grid must have an effective resistance under 21 / 69 = 0.30 ohm
from the M9 pins to the worst point. The budget is split by grid level:

.. list-table::
   :header-rows: 1

   * - level
     - drop (mV)
   * - M9 and M8 straps and the via stacks through M7
     - 5
   * - M5 and M6 straps, and M5 to the macros' M4 stripes
     - 8
   * - M2 and M1 rails to the cells
     - 8
   * - total
     - 21

The instruction banks draw 17 mA within 82 x 84 um of the column, so the
column gets M8 and M9 straps at the same pitch as the halves and M5 straps over
every bank.

Threshold voltages
------------------

Flops and clock buffers use RVT and logic LVT. SLVT is used only by timing
repair, on at most 25% of cells (12,000 of 48,000), and is counted by the
project's own script. The stages expected to take it are the extract shifter
and the X stage's compare and target multiplexer.

Hierarchy
---------

The tile is one flat level with no hardened partition, so no flat timing
across a hierarchy is needed and the IR drop budget has a single level.
