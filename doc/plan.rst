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
       transfer to the engine (through one register slice for each engine
       after the first)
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

A header goes to an engine as two transfers, first beat then second beat, in
consecutive cycles unless the engine holds the second back. The ingress offers
a header only once both of its beats are in, so an engine never sees a header
that the framing rule later discards. The engine picks the thread and window
itself.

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

A finished header crosses to the egress as two beats because the bank column
lies between the engine and the egress, and a full-width transfer would take
most of the signal tracks over the banks (see Wiring across the bank column).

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

``REVISION`` is read from ``ppe_metal_revision``, a wrapper that holds a low
and a high tie cell for each of its four bits and connects the bit to one of
them by a localparam. Both cells carry the keep attribute, so synthesis keeps
the high ties although they drive nothing, and the layout places each high
tie beside its low tie and keeps both dont_touch. A metal change moves a bit
by moving its net from one tie's output to the other, with no new cell. For
equivalence the wrapper is a constant, since the tie cells' Liberty function
is 0 or 1.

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
   * - descriptor store
     - 1
     - fakeregfile_64x64
     - word s: descriptor of the header in egress slot s

The SRAMs are single ported with no write mask. The project's own simulation
models (``models/``) read in the cycle after the address when enabled without
write, and give an unknown output after a write or an enabled idle edge.

The descriptor store is a register file with a write port and a read port,
each with its own clock pin, and a bit write mask. The mask is tied high. The
kit's Verilog model of it has the ports of another memory, so the project
writes its own: a write takes the masked bits at the rising edge of ``wclk``,
a read returns the word held before the rising edge of ``rclk``, and the
output is unknown after an edge without a read. The egress unit reads the
head slot one cycle ahead of the release that takes the word, in every cycle
in which the head slot is filled or a second beat arrives. A release can
follow only such a cycle, because it needs the head slot filled and a second
beat is what fills it. The head moves only with a second beat, two or more
cycles before the next release, and a slot's descriptor is written before its
second beat fills the slot, so the early read returns the word that the
release would read. The register file's Liberty view gives 0.218 ns from the
clock to the read data and 229.3 um2.

Memory clocks
~~~~~~~~~~~~~

The kit's Liberty views of all three memories charge 1.345 pJ on each edge of
each clock pin, whatever the enables hold, so a free-running pin costs
2.29 mW at 850 MHz. Every memory clock pin is therefore driven through a
``ppe_clock_gate`` of its own, inside the memory's wrapper, with ``scan_en``
as the test enable:

.. list-table::
   :header-rows: 1

   * - memory
     - gate enable
     - launched by
   * - instruction bank b
     - ``ce_in``: a fetch request whose address selects bank b, or a code
       access granted to it
     - the fetch address and request registers of the engine, the code
       access registers, the priority pointers
   * - context, window and result memories
     - ``ce_in``: the scheduler's read, save and shadow-load requests, and for
       the window the header beat writes
     - scheduler state registers, the lookup response
   * - egress banks
     - ``ce_in``: a beat write or the release read
     - the engines' finished beats, the slot-filled bits and the head pointer
   * - register file, ``wclk``
     - ``wen_in``: a first beat written
     - the engines' finished beats
   * - register file, ``rclk``
     - ``ren_in``: the head slot is filled or a second beat is written
     - the slot-filled bits, the head pointer, the engines' finished beats

Each gate's enable is the same signal as the memory's own enable, so the
memory sees no edge in a cycle in which it would do nothing. While its clock
stands, a memory holds its output. The project's models then keep the last
read word, since they change the output only on a clock edge, and the
Liberty views time the output only from a clock edge. Before the gates, the
models gave an unknown output after every idle edge, so a use of a memory
output in a cycle that follows no read showed in the bench as an unknown. The
locked bench passed that way in release 1.1, and the logic that reads the
outputs is unchanged, but with the gates the output holds instead and the
bench can no longer see such a use.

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
nine SRAMs rather than twelve (four instruction banks, the engine's three
memories and the two egress banks), and the descriptor store's register file
makes ten macros. Its throughput is half the planned one:
one packet per 32 cycles or less, which the locked goal allows, since it holds
the product of the bench's cycles per packet and the engine count to 32 or less.

The planned 48,000 cells for two engines was low by about 33,000 cells. An
engine comes to about 34,900 cells and the rest of the tile to about 11,300
(46,231 less one engine). The estimate missed three things. Every register is a
DFFHQN with an inverter on its output, because only that flip-flop has a scan
twin and synthesis keeps the register polarity (about 5,600 inverters an
engine). The five operand multiplexers of 59 sources take about 5,000 cells an
engine, and the write multiplexers of the active register set about 3,000.

The sections below describe the one-engine tile as it is built. Figures
derived for two engines are kept only where they still serve, and they are
marked so.

Throughput budget
-----------------

The bench's forwarding program issues 20 bundles a packet with two 120-cycle
lookups, so each packet is split into three segments by two ``LKWAIT`` and one
``DONE``. The locked goal holds the product of the bench's cycles per packet and
the engine count to 32 or less. With one engine the engine therefore has 32
cycles a packet, and the tile finishes a packet every 32 cycles or less, half
the rate of the two-engine plan. The costs come from the interface document's
Performance section.

.. list-table::
   :header-rows: 1

   * - per packet, one engine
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
   * - bank conflicts (code accesses only, with one engine)
     - 0
   * - total, against 32
     - 28

The two-engine budget carried one more cycle for a bank conflict between the
engines, 29 in all. With one engine only a code access can take a bank from the
fetch, and the bench writes no code while it measures. The bench program states
its segment lengths, takes target 0 on its forwarding path and keeps dependent
bundles at least two apart.

The figure is measured in two runs of the sign-off bench (logs in
``build/signoff/try-function/bench/``). Both print ``FIGURE engines 1``.

.. list-table::
   :header-rows: 1

   * - run
     - segments (bundles)
     - cycles per packet
     - margin to 32
   * - ``+test=workload``
     - 7, 7, 6
     - 26.00
     - 6.00
   * - ``+test=uneven``
     - 12, 5, 3
     - 29.84
     - 2.16

The workload figure is exactly the bundles and the three switches. Segments of
six or more bundles leave each background swap time to finish, and no other
engine contends for a bank. The uneven split costs 3.84 cycles more, for the
stalls after its segments of 5 and 3 bundles. That is more than the budget's two
cycles, and the split still meets the goal.

Sixteen threads cover the lookup latency. A packet holds its thread for about
2 x 120 cycles of lookups and 26 cycles of its own, so about 266 cycles, and
the engine takes a new packet every 26 cycles. About 266 / 26 = 10.2 threads are
therefore busy at once, which leaves room for longer lookups.

Memory port occupancy
~~~~~~~~~~~~~~~~~~~~~

Every memory has one port, and each access is one whole word in one cycle. The
table counts accesses per packet and gives the port use at the goal of 32
cycles a packet and at the 26.00 cycles of the workload run.

.. list-table::
   :header-rows: 1

   * - memory
     - accesses per packet
     - count
     - use at 32
     - use at 26
   * - register contexts
     - three loads of 4 words, two saves of at most 4
     - 20
     - 63%
     - 77%
   * - header windows
     - ingress 2, three loads of 2, two saves of 2 when rewritten
     - 12
     - 38%
     - 46%
   * - lookup results
     - responses 2, ingress descriptor 1, loads 1 + 2 + 3, descriptor saves
       up to 2
     - 9 to 11
     - 34%
     - 42%
   * - egress bank, each
     - one beat written, one beat read for release
     - 2
     - 6%
     - 8%
   * - instruction bank, each
     - one engine fetching at most one bundle a cycle over four banks
     - 20 or more, over four banks
     - at most 25%
     - at most 25%

A background swap takes about eight cycles at the context memory (four saves,
four loads and the read latency). A segment of the workload program is about
26 / 3 = 9 cycles, so a swap finishes within the segment ahead of it except
after a segment of fewer than about six bundles. The context memory is the
busiest port and has room for the uneven split's extra cycles.

Floorplan
---------

Area and outline
~~~~~~~~~~~~~~~~

The floorplan script sizes the core from the synthesized netlist. It adds the
area of the scan swap (each DFFHQN becomes the SDFH of its drive) and 5% for
what placement and repair add, and then takes the even row count whose core at
1.6:1 comes nearest 46% utilization of the core less the macros:

* core target = macro area + 1.05 x cell area after the scan swap / 0.46
* rows: the even count near sqrt(core target / 1.6) / 0.27 um whose core
  comes nearest 46%, with 1.08 um from die to core on each side and the die
  at 1.6:1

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
     - 5
     - 7,780.5
   * - macros
     -
     - 9
     - 13,398.4
   * - standard cells, synthesized
     -
     - 46,231
     - 7,499.3
   * - standard cells after the scan swap
     -
     - 13,031 flops
     - 8,449.3
   * - with 5% for placement and repair
     -
     -
     - 8,871.8
   * - core target, 13,398.4 + 8,871.8 / 0.46
     -
     -
     - 32,684.9
   * - core, 528 rows of 4,248 sites
     - 229.392 x 142.560 um
     -
     - 32,702.1
   * - die
     - 231.552 x 144.720 um
     -
     - 33,510.2

The macro and cell areas, the core and the die are read from the floorplan log
(``build/flow/floorplan/floorplan.log``). The cell areas there are LEF
footprints. Synthesis, which counts Liberty areas, reports 20,590 um2 with the
macros (Engine count). The planned utilization is 46.0% by the same log. After
placement and repair the standard cells cover 9,079 um2 of the 19,304 um2 left
beside the macros, 47.0% (``scripts/utilization.py``, First placement run
record).

The hash revision was planned at about 8% more cells, about 680 um2 on the
scan netlist, which would give about 50% in the same outline. As built it adds
far less (section Flow-hash revision).

Routed, the release runs of commit 453bce8 reach 51.1% in the base revision
and 51.8% in the flow-hash revision (Release 1.0 sign-off record). The clock
tree, repair and hold buffers add about six points to the 44.9% that the
flops and logic of synthesis take, so the base target of 46% was missed in
the frozen outline (Hold repair at its causes record). The largest group of
flops, the egress descriptor store (4,096 flops and their read selects, 7.7
points routed), then moved into the kit's 64x64 register file (Area inventory
and Descriptor store records). With it the floorplan log reads 9,191 flops,
6,063.0 um2 of cells (6,733.0 um2 after the scan swap) and 13,632.5 um2 of
macros, and 37.1% planned utilization in the same outline.

The outline is the tile's slot in the array, so the routed utilization is
bounded from above. The base revision must route at 46.0% or less. The
flow-hash revision's "about 50%" is taken as 50% with a band of 2 points, so
it must route at 52.0% or less. A figure under the target is reported and
passes (``utilization_bounds`` in ``flow/settings.tcl``).

The core height of 142.56 um rules out the two-engine arrangement. A stack of
three 64x256 memories is 140.4 um tall, and a macro that is not flush with a
core edge must leave a 15 um channel, so the stack needs 155.4 um. The
instruction banks over the egress banks need 84 + 46.8 + 15 = 145.8 um. A core
tall enough for the stack would be 248.6 x 155.4 um at 1.6:1, where the cells
would fill only 35% of the room beside the macros. The macros therefore stand
in one row of columns.

Arrangement
~~~~~~~~~~~

The macros follow the data flow from the header-in pins on the west edge to the
header-out pins on the east edge. The floorplan script finds each macro by its
master and instance path and places it as below. Positions are die
coordinates in um, and the core spans x 1.08 to 230.472 and y 1.08 to
143.64.

.. list-table::
   :header-rows: 1

   * - x (um)
     - macros, y (um)
     - orientation, pin edge
     - logic beside them
   * - 1.08 to 16.08
     -
     -
     - ingress strip along the header-in pins
   * - 16.08 to 49.33
     - header windows, 96.84 to 143.64
     - R0, west
     - header pin registers and ingress, engine logic below the memory
   * - 49.33 to 82.58
     - lookup results, 96.84 to 143.64, and contexts, 50.04 to 96.84
     - MY, east
     - engine logic and control registers below the memories
   * - 82.58 to 100.33
     -
     -
     - engine channel, 17.75 um, between the engine memories and the banks
   * - 100.33 to 182.21
     - instruction banks 0 to 3, 1.08 to 85.08
     - R0, MY, R0, MY
     - lookup response registers above the banks, under the lookup pins
   * - 182.21 to 197.22
     -
     -
     - egress channel, 15.01 um
   * - 165.49 to 173.85
     - descriptor store, 85.18 to 113.18, on bank 3
     - R0, west
     - egress unit and the engine's descriptor registers to the west
   * - 197.22 to 230.47
     - egress banks 0 and 1, 96.84 to 143.64 and 50.04 to 96.84
     - R0, west
     - egress output stage below the banks, along the header-out pins

The signal pins of every macro type lie on M4 along one long edge, at x = 0 in
R0, so R0 faces its pins west and MY east. The header windows face the ingress
strip, and the lookup results and contexts face the engine. The instruction
banks stand as two back-to-back pairs with a 15 um inner channel between
them (x 133.77 to 148.77). Bank 0 faces the engine channel, banks 1 and 2 face
the inner channel, and bank 3 faces the egress channel. The egress banks face
the egress channel and stand flush with the north and east core edges. The
descriptor store stands on bank 3, two M4 pitches above it, and faces the open
rows west of it. Flush with the north edge its pins would miss the M4 grid of
the other macros. In the south-east corner of the core its write data crossed
the bank column and overflowed bank 0's pin edge, and flush with the east
edge under egress bank 1 its ground current ran 10 um along M6 to the die's
last VSS strap on M9, 6.4% of drop (Descriptor store record).

Macros are placed in R0 or MY only, flush with the core edge or with each other
(a stack leaves at most two M4 pitches), or with a channel of at least 15 um. The script stops on any other gap, an
overlap or a macro outside the core. Rows within a 2 um halo of each macro are
cut, which is the placement keep-out, and the macro grid uses the same halo.

In the placed design of the First placement run record the engine's fetch
address registers sit in the inner bank channel, where the F1 stage reaches all
four banks. The egress descriptor array filled the area above banks 2 and 3, the
egress channel and the area below the egress banks, until it moved into the
register file. The open area south of the
engine memories holds the operand registers, the datapath and the control
registers, next to the AXI4-Lite pins. The lookup request queue and output
registers are placed west of the banks, near the engine, and not under the
lookup pins.

During global placement the cells of the engine channel (x 82.58 to 100.33)
are held to 30% density by a partial placement blockage, which is removed
before legalization. The channel carries the pins of the context and result
memories and of bank 0. Without the limit the flow-hash revision overflowed
116 gcell edges at bank 0's pin edge on its first global route, and with the
store at the east edge the base revision overflowed 1,002 in the channel.

Wiring across the bank column
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both macro types obstruct M1 to M4, so over a macro the only horizontal signal
layer is M6 (pitch 64 nm, M8 carries power). An instruction bank is
84 / 0.064 = 1,312 M6 tracks tall. Every east-west connection between the
engine and the egress crosses the bank column, either over the banks or
through the 58.6 um of logic above them.

.. list-table::
   :header-rows: 1

   * - crossing
     - wires
     - route
   * - finished headers from the engine to the egress, one beat a cycle
     - 329
     - over the banks or above them, 25% of the M6 tracks over the banks
   * - bank outputs to the bank multiplexer, and the bundle on to the engine
     - 3 x 128, then 128
     - over and between the banks
   * - lookup requests and responses
     - 293
     - above the banks, from the lookup pins to the engine

The 329 wires are the Engine and egress boundary of one beat (256 data, 64
descriptor, slot, last, valid and ready). A full-width transfer of 583 wires,
together with the bank outputs, would have taken most of the M6 tracks over
bank 0. ``ppe_csr`` holds a single copy of ``DISPATCH`` and ``CONST``, next to the
engine.

The first global route (``build/flow/RUNS.txt``, G1) found the wall in the
engine memories instead: 4,790 over-capacity gcell edges on M6, all over the
lookup-result and context memories and the engine logic south of them. M6 is
the only horizontal layer there, and a quarter of it was held back although no
pin needs access over a macro. The routing adjustment is now 0.10 on M5 to M7
and 0.20 on M2 (settings, routing). The latest global route leaves 4 gcell edges
one track over the adjusted capacity, all with free tracks
(``build/flow/global_route/global_route.log``).

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - interface
     - pins
     - span
     - pitch
     - layer, tracks per pin
   * - west
     - header in
     - 323
     - core height, 142.56 um
     - 0.441 um
     - M4, 9.2
   * - east
     - header out
     - 323
     - core height, 142.56 um
     - 0.441 um
     - M4, 9.2
   * - north
     - lookup request and response
     - 299
     - over the bank column, 81.88 um
     - 0.274 um
     - M5, 5.7
   * - south
     - AXI4-Lite (114), clocks and resets (4), scan (34)
     - 152
     - core west edge to the bank column, 99.25 um
     - 0.653 um
     - M5, 13.6

M4 and M5 both have a 48 nm pitch. Pins are spread evenly over their span in
the order of the settings, and then moved to the nearest track. Header pins run
along the whole core height. The egress banks stand flush with the east core
edge, so the header-out pins beside them are reached from above the banks. The
script keeps the lookup pins over the bank column, as in the two-engine
floorplan, where the lookup response registers sit. The order and positions are given in the Merlon-PPE
integration notes, and the hash revision keeps them.

Routing layers
~~~~~~~~~~~~~~

Signals use M2 to M7. The requirements allow M1 as well, but the plan keeps
signal wires off it, and the floorplan check fails any M1 wire or patch on a
signal net while it passes the router's vias that start on M1 at cell pins.
One third of the M7 tracks over the whole block is a routing blockage reserved
for the chip's lookup bus. M7 is vertical at a pitch of 64 nm. The blockage
takes the first 64 tracks of every group of 192, so 4.096 um of every
12.288 um, 33.6% of the M7 width (floorplan log). Of the 3,618 M7 tracks across
231.552 um about 1,216 are the chip's. The window, extract and rewrite logic is
kept compact so that its wiring stays on M2 to M6. M8 and M9 carry power only.

The LEF abstract leaves the reserved M7 groups free and obstructs the open M7
between them. M1, M2, M3 and M6 are obstructed over the whole die. M4 and M5
are obstructed over the whole die except a cut-out around each signal pin of
the layer, the pin bloated by the layer's minimum spacing (24 nm) from the
kit's technology LEF, so the chip reaches the pins from the die edge only. M8
and M9 carry the supply pins and the tile's own straps as obstructions.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch of one net (um)
     - use
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54, on the row boundaries
     - cell rails
   * - M5
     - vertical
     - 0.12
     - 5.4
     - straps, also over the macros onto their M4 supply bars
   * - M6
     - horizontal
     - 0.288
     - 10.8
     - straps
   * - M8
     - horizontal
     - 1.6
     - 10.8
     - straps and supply pins, between the M6 straps
   * - M9
     - vertical
     - 1.6
     - 24.576
     - straps and supply pins, in the open part of every M7 group

VDD and VSS alternate on every strap layer. The layers are joined M1 to M2,
M2 to M5, M5 to M6, M6 to M9 and M8 to M9. M7 carries no supply wire, and the
stacks through it stand only under the M9 straps, so none lands on a reserved
track. M8 straps lie between the M6 straps, so no M6 to M9 stack crosses an M8
strap of the other net. The supply pins are the M8 and M9 straps, extended to
the die edge. The floorplan log reports every VDD and VSS shape connected.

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
shifter is the other long stage of X. The derivation below was made before
synthesis and holds for one engine or two.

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
   * - wire from the compare slots to the fetch register, 40 um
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
room, so the F1 and F2 registers can move to ease X.

The placed design confirms the loop as the worst path but not its size. After
repair and detailed placement the worst ``clk`` path runs from the compare
operand register ``u_datapath.x_a[33]`` through the compares and the branch
target to ``u_branch.fetch_pc[1]`` (``build/flow/place/timing.rpt``, First
placement run record):

.. list-table::
   :header-rows: 1

   * - X stage, flags to fetch address
     - budget (ps)
     - placed (ps)
   * - data arrival
     - 719
     - 1,030.2
   * - required (1,176 less uncertainty and setup)
     - 1,108
     - 1,111.3
   * - slack
     - 389
     - 81.1

The placed path has 38 cells after the register, all SLVT, where the budget
counted about 14 levels. Synthesis builds the compare, the flag priority and the
target choice as one chain of complex AO and OA gates. The placer sits the
fetch address registers in the inner bank channel and the operand registers
south of the engine memories, far beyond the 40 um that the budget allowed. Clocks are ideal at this stage. After the clock
tree the worst ``clk`` setup slack at SS is +102.2 ps
(``build/flow/cts/cts.log``), and after global routing +78.3 ps
(``build/flow/global_route/global_route.log``), both on estimated parasitics.

Since release 1.2 the F1 stage also ends at each bank's clock gate, whose
enable is the bank's ``ce_in`` (section Clocking). At global route of the base revision in the release
1.2 runs, the fetch address register reaches the four gates' enables with
+288.8 to +469.2 ps of slack at SS, against +413.2 to +585.1 ps at the banks'
``ce_in``, and the X stage ends at the fetch address register with +100.0 ps.

Ports
~~~~~

Port budgets count from the mean clock arrival at the registers, and a port
register may be up to 30 ps from that mean. What remains inside is the period
less the outside delay, the uncertainty and that 30 ps. Every port has a
register behind it.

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

In the placed design (``build/flow/place/ppe_tile.def``) the lookup request
registers lie west of the banks, most of them farther from their pins than the
80 um of the budget. Every ``clk`` path, ports included, still has at least
+81.1 ps at placement. The worst port path is ``hdr_in_tvalid`` into
``u_ingress.slots_used[6]`` at +81.8 ps, and the reset bounds have +987.9 ps
(``build/flow/STATUS.txt``, ideal clocks).

Hold floor
~~~~~~~~~~

Hold is repaired to 20 ps at the tree and at global route, and the routed
round repairs again wherever FF hold falls below 15 ps. The floor leaves room
for a metal-only change, which reroutes its own nets and moves neighbouring
wires and clock trunks (a reroute on a routed database has been seen to move
slack by 7 ps), and which can add no hold cell beyond the spares. Release 1.2
had +10.5 ps (base) and +5.8 ps (flow-hash) at FF.

Clocking
--------

``clk`` (1.176 ns) and ``lite_clk`` (2.352 ns) enter at the south edge, side by
side at x = 53.6 and 54.3 um. ``lite_clk`` is divided from the core clock on the
chip, and its rising edges coincide with every other rising edge of ``clk``. The
SDC creates both clocks on their ports with waveforms from 0, so the two are
timed together. A path from ``clk`` to ``lite_clk`` is launched on any ``clk``
edge and captured on the next ``lite_clk`` edge, at the nearest 1.176 ns. A path
the other way is captured on the next ``clk`` edge, also 1.176 ns. Those paths
take the larger uncertainty of 70 ps. The four-phase handshake makes every
crossing a level held for two core cycles, so the shorter window costs no
function.

The mean position of the ``clk`` registers is (119.4, 74.5) um, over the bank
column, between the engine logic to the west and the egress descriptor array
to the east. The tree builder's top levels run north from the pin to there on M5 and
serve as the trunk. A hand-placed trunk of two BUFx16f buffers was tried and
added about 50 ps of insertion, because the builder builds its own tree below
the tap (``build/flow/RUNS.txt``, C2). The clock tree script then does the
following:

* builds the tree with LVT buffers (BUFx4, BUFx8, BUFx12f, root BUFx16f), a
  skew limit of 60 ps and sink clusters of 48, with clock wires on M5. The
  builder holds back 46 to 50 ps of its limit for legalizing and routing, and
  under a limit of 30 ps it padded the tree with delay levels (Flow-hash clock
  tree record)
* takes the eleven memory clock gates off the tree first, moves each beside
  its memory's clock pin as an ICGx8DC (an ICGx1 takes about 110 ps at SS to
  drive the pin's 25 fF, the ICGx8DC about 70 ps), and afterwards taps each
  gate to the tree net within 40 um whose measured arrival at the memory pin
  comes nearest 50 ps ahead of the mean register. A tap on a net high in the
  tree, with a long wire to the gate, delays every register below that net
* delays ``lite_clk`` at its root with BUFx4 (RVT) buffers until its mean
  register arrival is within 8 ps of the mean of ``clk``
* restitches the scan chains leaf net by leaf net (section Scan)
* reads the constraints again on the built tree, keeps the port budgets'
  reference registers, and repairs setup and then hold at SS and FF. Hold
  repair holds the repair buffers at their size, and slew behind its new
  delay cells is repaired with buffers

The memory clock lead is the one written exception to the skew target, and
the memory's gate sits on its path. Every macro input needs 50 ps of hold
(55 ps derated), and the address and write paths have the slack to give (F1
above). The gate's enable must arrive its setup time (about 120 ps at SS for
the ICGx8DC) ahead of the gate's clock, which itself leads the memory pin by
the gate's delay, where the memory's own enable must arrive 50 ps ahead of the
pin. On the instruction banks this costs the F1 stage 97 to 124 ps of its
slack at global route (section Critical loop), and the X stage, which ends at
the fetch address register, is unchanged.

.. list-table::
   :header-rows: 1

   * - figure, estimated parasitics
     - target
     - result
   * - ``clk`` mean register arrival at SS
     -
     - 332.2 ps, 336.2 ps with the memory gates hung on
   * - ``lite_clk`` mean register arrival at SS
     - balanced to ``clk``
     - 343.1 ps, 8 delay buffers
   * - memory clock lead over the mean register at SS
     - about 50 ps
     - -5.6 to 58.1 ps after legalizing
   * - tree buffers, sinks
     -
     - 892, 9,073
   * - worst hold slack into a memory, SS and FF, before repair
     - 0 or better
     - +50.0 ps, -15.8 ps
   * - worst hold slack into a memory, SS and FF, after repair
     - 0 or better
     - +82.4 ps, +17.6 ps
   * - setup and hold after repair, SS
     - 0 or better
     - +73.6 ps, +15.2 ps
   * - setup and hold after repair, FF
     - 0 or better
     - +247.1 ps, +10.1 ps

The figures are those of the base revision's tree stage in the release 1.2
runs (``build/flow/cts/cts.log``, ``memory_hold_tree.rpt`` and
``memory_hold.rpt`` beside it). Three memories got less than half the lead
(the result memory, -5.6 ps, and instruction banks 1 and 2, 11.4 and 10.0 ps),
because no tree net within 40 um of their gates arrives early enough, and
hold repair covers their inputs. The project's clock check prices clock wire
at the platform's mean clock RC rather than at M5's, which the tree builder
uses, so it is judged on extracted parasitics only. Port registers are kept
within 30 ps of their clock's mean arrival.

On the extracted parasitics of the release 1.2 runs (Release 1.2 sign-off
record) the check reads 74.2 ps of skew and 335.8 ps of insertion at SS in the
base revision, and 70.6 ps and 350.9 ps in the flow-hash revision (release
1.1: 76.3 and 337.2 ps, 89.5 and 424.2 ps). Both targets stay open. The Clock
tree and hold study record gives the tree settings and structural changes that
were tried.

Clock gates come from ``ppe_clock_gate`` (ICGx1_ASAP7_75t_R) on the register
sets, the windows, the per-thread state and every memory clock pin, with
``scan_en`` as the test enable. Synthesis keeps 236 clock gates in all
(``build/flow/STATUS.txt``). Every gate in front of registers with a synchronous
reset is also opened by its domain's synchronized reset, so a reset reaches the
registers behind it.

Reset
-----

Each reset enters ``ppe_reset_sync``, two flops in its own domain, and is
asserted and released on a clock edge. Every other flop has a synchronous reset
or none, because ASAP7 scan flops have no asynchronous reset. In scan mode the
synchronized reset is taken from the pin. The reset pins are bounded by
``set_max_delay`` of one core period to their synchronizers.

Scan
----

Full scan uses mux-D flops (SDFH, QN output). The scan swap after the floorplan
replaces every DFFHQN by the SDFH of its drive (13,013 SDFHx1 and 14 SDFHx2) and
leaves the four reset synchronizer flops unscanned. In scan mode the
synchronized resets come from the pins, so those flops observe nothing, and a
scan multiplexer on a first stage would put chain logic on a node that can be
metastable.

The chains are stitched after the first global placement and stitched again
after the clock tree. At placement the ``clk`` flops are cut into 15 strips of
equal count from west to east, and each strip runs up its west half and down
its east half, so every chain starts and ends at the south edge. After the
tree the core flops are dealt out again leaf net by leaf net: the leaves in 15
strips of equal flop count from west to east (a leaf on a border is split),
each strip up its west half and down its east half, and each leaf's flops
nearest first. Most shift hops then join flops of one leaf buffer, which need
no hold delay. The output buffer of each chain stands by its port. The
``lite_clk`` flops form a chain of their own, so no chain changes clock.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each, base
     - flops each, flow-hash
   * - 0 to 11
     - ``clk``
     - 878
     - 880
   * - 12 to 14
     - ``clk``
     - 877
     - 880
   * - 15
     - ``lite_clk``
     - 116
     - 116

Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. Every SDFH inverts, so a
chain of odd length returns the inverse of the bit shifted in. The chain
lengths are from the chain files of the release runs of commit 453bce8
(``build/flow/cts/scan_chains.txt``), with 13,283 scan flops in the base
revision and 13,316 in the flow-hash revision. The 16 chains cannot all be of
nearly equal length, because the ``lite_clk`` domain has only 116 flops. The
shift time is set by the longest chain, 878 cycles in the base revision and
880 in the flow-hash revision, 8.78 and 8.80 us a load at 100 MHz. The shift mode runs both clocks at 10 ns, in phase, with ``scan_en`` and
``scan_mode`` at 1. The scan shift simulation passes through all 16 chains on
the final netlist of both release runs (15,837 and 15,868 bits).

Spare cells
-----------

Both revisions carry spare cells from release 1.3 on, so that a late fix can
be made in the metal and via masks alone. The spares are placed by
``flow/spares.tcl`` at the start of detailed placement, before any repair, by
a rule that does not depend on the netlist:

* a group every 25 um over the core, on a grid of 9 columns and 6 rows;
* a group every 25 um along the north, west and east edges, 1.5 um inside
  the core, for the header and lookup interface logic;
* a group every 10 um along the south edge, for the AXI4-Lite slave, the
  scan ports and the clock and reset pins.

A group that falls on a macro or its halo moves to the nearest side of it
that is free. The legalizer then spreads each group's cells around its
point, and the cells are never moved or resized for a change.

.. list-table::
   :header-rows: 1

   * - cells of a group
     - count
     - use in a change
   * - INVx1, NAND2x1, NOR2x1 (LVT)
     - 2 each
     - any logic, also as the complement of a flop's QN
   * - AOI21x1, OAI21x1, XOR2x2 (LVT)
     - 1 each
     - muxes, enables, compares
   * - BUFx4 (LVT)
     - 1, 2 on the south edge
     - a port buffer or a long wire
   * - HB1xp67, HB3xp67 (RVT)
     - 1 each, a second HB1 on the south edge
     - hold delay, as hold repair uses them
   * - SDFHx1 (RVT) on ``clk``
     - 1
     - a new core register
   * - SDFHx1 on ``lite_clk``
     - 1, south edge only
     - a new AXI4-Lite register
   * - TIELOx1 (LVT)
     - 1
     - ties every input of the group low

The mix follows the kinds that the netlist uses most, in the drives that
repair and synthesis leave free. The gates are dont_touch, with their inputs
tied and their outputs open. The flops are scan flops like every other
register, with D, SI and SE tied low, and are left free for the tree builder,
which stops on a dont_touch sink. Each flop's clock pin is placed on its
tree, ``clk`` or ``lite_clk``, before the tree is built, so the tree builder
balances it like any other sink and a change needs no new clock wire.

The spare flops are kept off the scan chains. On a chain they would need
their clock's chain (the ``lite_clk`` flops on chain 15), and a change that
uses one would still leave its D pin tied in shift, so it would add no
observability but move every later flop of the chain by one place. Off the
chains, a register that a change builds from a spare is not scanned. Its
faults are covered only by functional tests, and the chain lengths stay as
released.

The budget is about 2% of the standard-cell area. A late fix in a block of
this size touches some tens of gates, and the spares are spread so that any
such fix finds every kind within about 18 um of the logic that it joins.

IR drop budget
--------------

Static drop is held to 3% of the supply on each rail, so 21 mV at the typical
corner (0.7 V). The block is flat, so that budget is not split between levels.
The feed assumption is that each net is fed at its M9 block pins at the full
supply. Any drop in the chip's own grid up to those pins is not in this budget
and belongs to the chip, since the drops of the levels add.

The block draws about 58 mA a rail on the bench workload. The table gives the
base revision's power in the release 1.2 runs by class (Power inventory
record), with the assumed array power that the drop analysis adds to each
macro's Liberty power:

.. list-table::
   :header-rows: 1

   * - load
     - power (mW)
   * - four instruction banks at 3 mW (the specification's figure)
     - 12.00
   * - five 64x256 macros at 2 mW (the specification's figure)
     - 10.00
   * - the 64x64 register file at 0.5 mW (derived below)
     - 0.50
   * - memory clock pins, each gated by its access
     - 5.76
   * - memory outputs and leakage
     - 1.58
   * - flops, clock tree and clock gates
     - 5.73
   * - logic, repair and hold buffers
     - 4.49
   * - total (flow-hash revision: 40.64)
     - 40.07

The requirements give no power for the register file. Its assumed array power
is the specification's 2 mW for the 64x256 memory scaled to a quarter of the
bits, 0.5 mW, set as ``macro_mw`` in ``signoff/ppe_tile.common.toml`` beside
the specification's figures. The memories' Liberty views charge 1.345 pJ on
every edge of each clock pin, 2.29 mW for a pin that runs free, which is why
each pin has its own gate (section Memory clocks). Before the gates, in
release 1.1, the clock pins drew 25.2 mW and the block 60.0 mW.

With 58 mA the grid must have an effective resistance under 21 / 58 =
0.36 ohm from the M9 pins to the worst point. The budget is split by grid
level:

.. list-table::
   :header-rows: 1

   * - level
     - drop (mV)
   * - M9 and M8 straps and the via stacks through M7
     - 5
   * - M5 and M6 straps, and M5 to the macros' M4 supply bars
     - 8
   * - M2 and M1 rails to the cells
     - 8
   * - total
     - 21

The instruction banks draw 21 mA within the 81.9 x 84 um of the bank column
at the south edge. The column gets the M8 and M9 straps at the same pitch as
the rest of the block, which puts three or four M9 straps of each net over it,
and M5 straps over every bank.

The sign-off command's drop check, with each net fed at its M9 pins, reads in
the release 1.2 runs:

.. list-table::
   :header-rows: 1

   * - rail
     - base
     - flow-hash
     - worst point
   * - ``VDD``
     - 0.75% (5.24 mV)
     - 0.75% (5.22 mV)
     - clock cells west of the bank column
   * - ``VSS``
     - 0.75% (5.23 mV)
     - 0.75% (5.23 mV)
     - instruction bank 2

The block keeps its drop under 2.0% of the supply on each rail, so that at
least a third of the 3% is left to the chip's grid. In release 1.1 the worst
point on both rails was the register file (2.77% and 2.78% on ``VDD``), which
drew 5.2 mW through an 8.36 um wide macro with both clock pins running free.
With its clocks gated it draws 0.98 mW, and it is no longer the worst point.

Threshold voltages
------------------

Flops use RVT, as synthesis is limited to DFFHQNx1 to x3 and the scan swap
keeps the threshold of each. Logic uses LVT, and synthesis and repair take SLVT
where timing needs it, on at most 25% of cells by the specification, counted
by ``scripts/slvt_share.py``. The clock tree is LVT, because an RVT tree reached
435 to 464 ps of insertion at SS against the 300 ps target, and an SLVT tree
gained only about 15 ps over LVT (``build/flow/RUNS.txt``, C1 and C2). RVT
buffers and inverters are barred from repair and serve as the ``lite_clk``
delay buffers, and the RVT hold cells (HB1 to HB4) are freed for hold repair
alone.

.. list-table::
   :header-rows: 1

   * - stage
     - RVT
     - LVT
     - SLVT
     - source
   * - placed
     - 26.0%
     - 73.4%
     - 0.6% (321 of 51,042 cells)
     - First placement run record, ``build/scan/NOTES.txt``
   * - after the clock tree and hold repair
     - 19,392 cells
     - 38,369 cells
     - 141 cells
     - ``build/flow/RUNS.txt``, C3

The whole critical loop runs through SLVT cells in the placed design.

Flow-hash revision
------------------

The flow-hash revision is the base RTL with the patch ``eco/hash.patch``, which
``make hash-rtl`` applies to a copy under ``build/hash/src/rtl``. ``make
hash-STAGE`` runs any stage of the base flow on that copy in ``build/hash``,
with the same scripts and settings, so the floorplan script rebuilds the frozen
outline, the macro places, the pins in their order and the power grid exactly
as in the base revision. The sign-off configuration of the revision,
``signoff/ppe_tile_hash.toml``, includes the same limits and holds the final
layout's outline, pins and pin order to the base revision's final DEF.

The patch touches four modules.

.. list-table::
   :header-rows: 1

   * - module
     - change
   * - ``ppe_csr``
     - ``HASH_SEED`` becomes a register, reset to 0xFFFFFFFF and writable, one
       copy an engine like the constant table; ``FEATURES`` reads 1
   * - ``ppe_tile``
     - the seed copies go to the engines
   * - ``ppe_engine``
     - a bundle with op 15 in slot 0 reads both slots' operands, needs the
       destination's context word, and slot 1 neither writes nor sets a flag
   * - ``ppe_datapath``
     - the CRC-32 of {a0, b0, a1, b1} from the seed in the x stage, written to
       the slot 0 destination

The CRC is linear, so each result bit is the exclusive OR of a fixed subset of
the 160 input bits (128 message bits and the 32 seed bits). The subsets are
worked out at elaboration by stepping the polynomial register 128 times on
bit masks, and each result bit is one reduction of the masked input, which
synthesis builds as a balanced tree. The first form of the patch stepped the
register in a loop over the data, and synthesis kept a chain that missed the
clock by 237 ps in its own estimate. The hash sits in the x stage beside the
adder and is not on the branch loop, because it sets no flag.

Synthesis of the revision gives 47,652 cells against 46,899 for the base (1.6%
more) and 20,799 um2 against 20,692 um2 with the macros. The planned 8% was an
estimate, and synthesis maps the 32 trees and the decoding into about 750
cells. In the frozen outline the floorplan log reads 47.2% utilization against
the requirement's about 50%. The cells are not padded to reach it.

Metal revisions
---------------

A metal revision changes the function of a released layout in the metal and
via masks alone. Its instances, their places and orientations, the fill, the
pins and the outline stay those of the release, and the change is made by
reconnecting spare cells (section Spare cells) and the ``REVISION`` ties. Metal
revision 1 adds the AXI4-Lite error responses (Merlon-PPE interface, section
Error responses) to release 1.3, in both revisions. The next metal change
follows the same steps with its own patch and configuration.

1. The change is written as a patch in ``eco/`` to the RTL and the bench,
   including the line that raises ``METAL_REVISION`` in the bench package and
   in ``ppe_metal_revision``. ``make metal-src`` applies it to copies of
   ``rtl/`` and ``tb/`` in ``build/metal/src`` (for the flow-hash revision,
   ``hash-metal-src``, after ``eco/hash.patch``, in ``build/hash_metal``).
   The released RTL, scripts and settings are not touched.
2. The release's database is rebuilt by its own stamped stages at eight
   threads, and ``make base-layers-check`` compares its final DEF with the
   digest committed in ``eco/base_layers_base.txt`` or
   ``eco/base_layers_hash.txt``. Any difference stops the change, because
   another "1.3" would pass the frozen check against itself.
3. The patched RTL is synthesized by the release's synthesis script. The
   netlist is the reference of equivalence and of the sign-off check
   ``equiv``.
4. ``scripts/eco_patch.py`` finds the changed logic. Every register and port
   of both netlists is a free input, and so is each ``REVISION`` bit, so that
   the register read is not seen as changed. Both netlists are simulated on
   the same random words and every net gets a signature. The endpoints whose
   function differs (new registers, registers with a new next state, output
   ports) are the change. Their fan-in cones are cut at nets that the routed
   netlist already has, proved over all their inputs where these are few,
   and the cells above the cuts are the new logic.
5. The new logic is mapped onto the spare kinds alone by a small synthesis
   of that cone, checked against the change over all its inputs, and each
   cell is given the free spare of its kind nearest the pins it joins. A new
   register takes a spare flop on its clock's tree. A new port load or port
   driver goes through a spare buffer by the pin. A path from a port whose
   least delay at FF falls short of hold gets spare delay cells, from an
   estimate with 35 ps of derate spread.
6. ``flow/metal_eco.tcl`` reconnects pins on the released database and
   nothing else: no cell is added, removed, moved or resized, and the fill
   stays. The wires of every net that gained or lost a pin are destroyed,
   every other signal net is held in place, and the touched nets are routed
   incrementally. Clock nets, which carry a non-default rule, are left free
   and any that moves is listed. The script stops if a cell changed.
7. The record of the change (``build/metal/eco/spares.rst`` and the reports in
   ``build/metal/metal_eco``) lists each spare used with its place and
   connections, each patched net with its length and slack, every net whose
   wiring differs from the release, and the clock skew before and after.
8. The views are written from the new database, and the revision's own
   sign-off configuration (``signoff/ppe_tile_metal.toml``,
   ``signoff/ppe_tile_hash_metal.toml``) judges it with the same limits. Its
   ``[frozen]`` table holds base layers, pins, pin order and outline to the
   rebuilt release, and ``files.synth`` is the patched RTL's netlist.

``make metal-signoff`` and ``make hash-metal-signoff`` run steps 1 to 8.
They depend on the release databases, not on the release's sign-off verdict,
and never run the routed repair round, which adds and removes cells.

Metal revision 1 changes two registers of ``ppe_axil_slave`` (``req`` and
``bvalid``) and adds two ``lite_clk`` registers (``write_whole``, the four
strobes of the held data, and ``response_error``), both from spare flops by
the slave. A write with an error is answered by the slave and never reaches
``ppe_csr``, so no core register changes. Reads of undefined offsets still
go to ``ppe_csr``, which returns 0 for them. The two new registers are not
on the scan chains, since the spare flops are not.

Two-engine derivative
---------------------

The two-engine tile is ``ppe_tile`` built at ``ENGINES`` = 2, for a chip that
needs the full line rate from 48 tiles. It is a new mask set in an outline of
its own, with the clocks, resets, modes, ports and pin edges of the one-engine
tile. The one-engine tile and its metal revision stay released as they are.

The one-engine tile finishes a packet every 26.0 cycles in the bench's
workload run, 32.7 million packets a second at 850 MHz, so 48 tiles carry
1.57 billion. At minimum-size packets (64 bytes and 20 bytes of preamble and
gap, 672 bits on the line) the chip's 800 Gb/s full duplex is 1.19 billion
packets a second each way and 2.38 billion in all. Each tile must then take
49.6 million a second, one packet every 17.1 cycles. The requirements' one
packet per 16 cycles gives 53.1 million a tile and 2.55 billion for 48 tiles,
which covers the line rate and needs the second engine.

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - top module
     - ``ppe_tile``, with ``ENGINES`` = 2 as the default of the derivative's
       RTL
   * - revisions
     - base and flow-hash
   * - sign-off configurations
     - ``signoff/ppe_tile_e2.toml``, named ``ppe_tile_e2``, and
       ``signoff/ppe_tile_e2_hash.toml``, named ``ppe_tile_e2-hash``
   * - limits
     - ``signoff/ppe_tile_e2.limits.toml`` and
       ``signoff/ppe_tile.common.toml``, included by both. The one-engine
       response allowances (``signoff/ppe_tile.responses.toml``) are left
       out, because the derivative answers SLVERR
   * - sources
     - ``build/e2/src`` and ``build/e2_hash/src``
   * - build folders and targets
     - ``build/e2`` and ``build/e2_hash``, ``make e2-STAGE`` and ``make
       e2-hash-STAGE`` for any target of the flow
   * - release
     - E2-1.0

Sources
~~~~~~~

The derivative's RTL, bench and layout scripts are copies that make builds in
``build/e2/src``. The one-engine ``rtl/`` and ``tb/`` are copied, and then
three patches are applied in order:

* ``eco/axil_errors.patch``, the AXI4-Lite error responses of metal revision
  1, which a new mask set takes into its base layers.
* ``eco/e2.patch``, which sets the ``ENGINES`` default to 2, sets
  ``METAL_REVISION`` back to 0 in ``ppe_metal_revision`` and in the bench
  package, and adds the two register slices of the long crossings
  (section Crossings and register slices).
* ``eco/hash.patch``, for the flow-hash revision only, in
  ``build/e2_hash/src``. It applies without fuzz.

``REVISION`` therefore reads 0 and ``STATUS.ENGINES`` reads 2, and the tile
answers the error responses in its base layers (Merlon-PPE interface, section
Error responses). ``FEATURES`` is unchanged, with bit 0 ``HASH`` alone, so the
flow-hash patch applies as it is. The engine count that synthesis and
equivalence force is read from the copied ``ppe_tile.sv``, never from
``rtl/``. The layout scripts are copies of ``flow/*.tcl``, changed by
``flow/e2/flow.patch``, with ``flow/e2/engine_regions.tcl`` and
``flow/e2/lite_spares.tcl`` beside them and ``flow/e2/settings.tcl`` appended
to the copied settings. Every setting that the derivative does not name is
the one-engine tile's.

The first synthesis (``make e2-synth``, slow corner) gives 74,674 cells, of
which 16,560 are registers, and 29,128.7 um2 with the macros. Release 1.3 of
the one-engine tile has 40,426 cells (Release 1.3 sign-off record) and 9,191
registers. The cell count is within the specification's limit, which fails
above 1.5 times the setting of 96,000 cells.

Memories at two engines
~~~~~~~~~~~~~~~~~~~~~~~

The tile carries twelve SRAMs and the descriptor store, thirteen macros.

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - size (um)
     - count
   * - instruction banks
     - fakeram_256x128
     - 16.72 x 84.0
     - 4
   * - contexts, header windows and lookup results
     - fakeram7_64x256
     - 33.25 x 46.8
     - 3 per engine, 6
   * - egress banks
     - fakeram7_64x256
     - 33.25 x 46.8
     - 2
   * - descriptor store
     - fakeregfile_64x64
     - 8.36 x 28.0
     - 1
   * - macros
     -
     -
     - 13, 18,300.8 um2

Each memory keeps the word layout and the clock gate of the one-engine tile,
and its clock pin leads the mean register as there (sections Memories, Memory
clocks and Clocking).

Outline
~~~~~~~

The outline is sized by the one-engine rule (section Area and outline), with
the growth from the scan netlist to the routed cells that release 1.3
measured, about 1.21 times, in place of 5%. A base revision at 46% or less
and a flow-hash revision at 52% or less must both route in it. The figures
are those of the floorplan log of the derivative with its register slices
(76,083 cells, 17,139 of them registers).

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - flops
     - 17,139
   * - standard cells, synthesized
     - 11,465.2 um2
   * - standard cells after the scan swap
     - 12,714.6 um2
   * - macros
     - 18,300.8 um2
   * - placed cells, 12,714.6 x 1.21
     - 15,384.7 um2
   * - frozen outline, 672 rows of 5,400 sites
     - core 291.600 x 181.440 um, die 293.760 x 183.600 um (1.60:1)
   * - planned utilization
     - 44.5%

The row count is a multiple of eight. Eight rows of 0.27 um are 2.16 um, a
whole number of 0.048 um M4 pitches, so the north and south core edges and
the bank column, which stands a multiple of eight rows above the south edge,
lie on one M4 track offset with the engine memories. The floorplan script
refuses macros whose pins lie on two M4 offsets. The first outline, 664 rows
of 5,336 sites sized before the register slices, planned 46.1% with them and
routed at 46.0%, over the bound, so the next multiple of eight was taken. The
derivative's first routes measured the same growth as release 1.3 (15,344.7
um2 routed against 12,714.6 um2 after the scan swap, 1.21 times). The die area
of 53,934.3 um2 goes into the derivative's locked limits once both revisions
have routed in this outline. Until then the limits carry no die-area goal.

Macro placement
~~~~~~~~~~~~~~~

The macros take the two-engine arrangement that the one-engine outline ruled
out (section Area and outline). The instruction banks stand in a column in
the centre, with the egress banks under them, and each engine's three
memories are stacked against its own side of the die. Positions are die
coordinates in um; the core spans x 1.08 to 292.68 and y 1.08 to 182.52.

.. list-table::
   :header-rows: 1

   * - macros
     - x (um)
     - y (um)
     - orientation, pin edge
   * - engine 0 lookup results, header windows, contexts, top down
     - 16.08 to 49.33
     - 135.72 to 182.52, 88.824 to 135.624, 41.928 to 88.728
     - MY, east
   * - instruction banks 0 to 3
     - 101.628 to 183.508
     - 73.896 to 157.896
     - R0, MY, R0, MY
   * - egress banks 0 and 1
     - 101.628 to 134.878, 149.878 to 183.128
     - 27.0 to 73.8
     - MY, east
   * - descriptor store
     - 198.508 to 206.868
     - 27.0 to 55.0
     - R0, west
   * - engine 1 lookup results, header windows, contexts, top down
     - 244.43 to 277.68
     - as engine 0
     - R0, west

Bank 0 faces engine 0 and bank 3 faces engine 1, and banks 1 and 2 face the
15 um channel between the two pairs. During global placement that channel is
held to 30% cell density over the core's height, as the engine channel of the
one-engine tile is. Both egress banks face east: bank 0 into the middle
channel under the inner instruction banks, bank 1 toward the output stage.
Back to back in the first floorplans, egress bank 0 faced engine 0, and the
output stage's reads and engine 1's writes crossed the column to reach it.
The column stands a multiple of eight rows above the south core edge and
4.32 um west of the centre, which gives engine 1 the room that the descriptor
store takes from its half. The south strip under the column is left to the
AXI4-Lite slave and the clock, reset and scan pins, and the north strip to the
lookup interface under the lookup pins. Engine 0's stack stands 15 um from
the west edge, which leaves the ingress strip along the header-in pins, and
engine 1's stack leaves a 15 um output strip along the header-out pins. Both
stacks are flush with the north edge.

The descriptor store cannot stand on the east bank as in the one-engine tile,
because the column leaves no room for it under the north edge. It stands one
15 um channel east of the column, level with the egress banks, with its pins
facing west toward egress bank 1's.

The pins, the M7 reserve, the power grid, the macro halo and the macro rules
are those of the one-engine tile. The pins keep their names, edges and order
and are spread over each edge's span by the same rule. The west and east
spans are the core height, the north span is the width of the bank column,
and the south span is the middle half of the die.

Engine fences
~~~~~~~~~~~~~

In the first placement without fences, the placer spread each engine over the
whole die. Engine 0's datapath registers lay from x 3 to 285 um, and the
first global route overflowed 7,527 gcell edges, most of them horizontal, in
the bank column's x range south of y 90 um, with -793.9 ps of ``clk`` setup
slack on the global routes. ``flow/e2/engine_regions.tcl`` now fences each
engine into its half for global placement. It labels every cell by engine:
first by register name (``g_engine[N]``) and by the engine's own copy of the
control tables (``u_csr.g_copy[N]``), and then each unnamed cell by the label
that most of its neighbours carry, over nets of 64 pins or fewer. Engine 0 is
fenced from the ingress strip to the bank column and engine 1 from the column
to the output strip, less the descriptor store and the channel west of it.
The shared units stay outside both fences, in the edge strips, the strips
north and south of the column, the middle channel and the corner by the
descriptor store. The fences are removed after global placement, so that
repair, the tree and legalization are free. The runs that decided the fences,
the column shift and the egress banks' orientation and clock are in the
Derivative floorplan and first routes record.

The strips round the column carry the wires that pass under and over it.
Fencing the engines or the ingress slice into them overflowed 1,368 gcell
edges there, so they stay with the shared units. The derivative's global
route passes with up to 100 gcell edges one or two tracks over the router's
reserve, every one with free tracks beyond it, against ten in the one-engine
tile: its two engine stacks, bank column and egress banks give it twice the
memory pin edges, and 21 to 99 such edges stood in every route. Detailed
routing ended with no violation each time.

``make e2-stage-slack`` reads each engine's X and F1 stages on the placed
database at SS, with scan flops, clock gates, the functional constraints'
derates (0.95 and 1.05 on cells and nets, 0.90 on the macros' early delay)
and 35 ps of setup uncertainty, on placement parasitics and ideal clocks. F1
ends at the banks' address and enable pins and at their clock gates'
enables.

.. list-table::
   :header-rows: 1

   * - stage, SS
     - first placement, no fences (ps)
     - release floorplan (ps)
   * - engine 0 X, flags to the fetch address register
     - +95.0
     - +82.1
   * - engine 1 X
     - +99.7
     - +93.4
   * - engine 0 F1, fetch address register to the bank pins
     - +544.6
     - +513.8
   * - engine 1 F1
     - +520.2
     - +437.6

X and F1 close separately, each in one cycle, from both sides of the column.
The target is registered at the end of X, and F1 starts from that register in
the next cycle. X ends 1,014 ps after the edge against 1,096 to 1,107 ps
required, within 7% of the period.

Crossings and register slices
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The egress banks take finished beats from both engines: bank 0 every first
beat and bank 1 every second beat, each arbitrating between the engines in
round robin. The two long 256-bit crossings are the ingress in the west strip
to engine 1's header windows, and the egress banks to the output stage in the
east strip by the header-out pins. Each goes through a register slice of the
derivative's RTL:

.. list-table::
   :header-rows: 1

   * - crossing
     - registers
     - from, to
   * - ingress to engine 1
     - ``u_ingress.g_slice[1]``: ``slice_data``, ``slice_desc``,
       ``slice_slot``, ``slice_last``, ``slice_valid``, and the skid
       register ``skid_data``, ``skid_valid``
     - the held beats in the ingress strip, engine 1's header windows
   * - egress banks to output stage
     - ``u_egress``: ``slice_beat``, ``slice_user``, ``slice_last``,
       ``slice_valid``
     - the banks' read data and the descriptor store, the output stage's
       registers

Each slice adds a cycle of latency and takes a beat every cycle, so the
tile's throughput is unchanged. The ingress slice of the released RTL took a
beat only every other cycle; the skid register lets engine 1's second beat
follow its first. Engine 0 has no slice, because its windows sit by the
ingress.

The plan put each slice at mid-span. The midpoint of the ingress crossing
lies on the bank column, and slices held in boxes at mid-span cost 416 and
1,368 gcell edges of overflow in two trials, so the slices stand where the
placer puts them. At placement both crossings have more than 250 ps to spare
on either side of their slice:

.. list-table::
   :header-rows: 1

   * - path, SS, placed
     - slack (ps)
     - length (um)
   * - held beats to the ingress slice
     - +587.9
     - 256.7
   * - ingress slice to engine 1's window memory
     - +260.0
     - 171.5
   * - egress banks to the egress slice
     - +715.9
     - 175.3
   * - egress slice to the output stage
     - +483.7
     - 102.5

Spares at two engines
~~~~~~~~~~~~~~~~~~~~~

The derivative keeps the spare grid of the one-engine tile (section Spare
cells), whose ``lite_clk`` flops stand in the south edge groups alone. The
AXI4-Lite write data registers do not stay by the south pins in the
derivative. Each bit loads the table copies of both engines, the counters,
the code staging words and the write data pins of the four instruction
banks, and global placement puts it among those loads in the bank column. In
release E2-1.0 one of them stood 158.1 um from the nearest ``lite_clk`` flop
(base revision), too far for a metal-only change to the slave.

The logic of the ``lite_clk`` domain is every register whose clock pin is on
the ``lite_clk`` tree, and every gate on a path that starts at such a
register or an AXI4-Lite input and ends at such a register or an AXI4-Lite
output. Clock tree cells and spares are not counted. After the edge groups
are placed, ``flow/e2/lite_spares.tcl`` takes this logic where global
placement left it and adds a group at the centre of the cells beyond reach of
every ``lite_clk`` flop, farthest cell first, until every cell lies within
17.7 um of one. That is the spare pitch over the square root of two, the
farthest a point can lie from the interior grid's nearest group. A new group
holds a tie cell and the flop alone, because the interior groups nearby carry
the gates. ``scripts/lite_spare_reach.py`` reports the greatest distance from
this logic to a ``lite_clk`` flop in a placed or routed DEF.

The reach holds for the logic as global placement left it. Buffers that a
later repair puts on the long nets of the write data registers can lie
farther out, and the script reports them with the rest.

Clock tree
~~~~~~~~~~

The derivative builds its tree with the one-engine settings (section
Clocking): LVT buffers, a skew limit of 60 ps, sink clusters of 48, clock
wires on M5, memory clock gates tapped ahead of the mean register and
``lite_clk`` balanced at its root. About 16,500 flops give about 345 clusters
against 190 in the one-engine tile, one level more, and release E2-1.0 read
74.4 / 385.3 ps (base) and 72.6 / 404.6 ps (flow-hash) of skew and latest
register arrival at SS on extracted parasitics.

A tree for the two halves is kept only where, in both revisions and on the
final parasitics, its skew and insertion are no worse than E2-1.0's,
``lite_clk`` stays balanced to ``clk``, hold cells and clock power fall and
setup stays within 10 ps. Five structures were tried from E2-1.0's placement
and ranked on global routes (Derivative clock tree trials record): gates
split at the bank column, a trunk with one branch per half, leaves at a
slower slew with clusters of 64, a tighter skew limit, and the builder's
evening round. Gates split at the column with the slower leaves ranked best,
with 8 ps less insertion and 2,600 fewer hold cells on global routes, as its
depth had predicted (342 to 368 ps at placement estimates against 325 to
354 ps, about 370 ps expected on extracted parasitics). Its first full build
read 68.4 / 368.7 ps (base) and 74.9 / 367.7 ps (flow-hash), and the build
with this release's spares and hold margins 81.1 / 360.6 ps and 80.3 /
341.4 ps. The skew came out 2 to 8 ps over E2-1.0's in three of the four, so
the tree was not kept, and the derivative keeps the one-engine settings. The
300 ps and 40 ps targets stay open.

Throughput at two engines
~~~~~~~~~~~~~~~~~~~~~~~~~

The locked goals hold the bench's engine count to exactly 2 and its cycles per
packet to 16.0 or less, so each engine has 32 cycles a packet. The engine's
own costs are those of the one-engine budget. The second engine adds a cost
only where the two engines meet.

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
   * - taken branches and adjacent dependent bundles on the forwarding path
     - 0
   * - bank conflicts between the engines
     - 1
   * - the shared lookup request port, the ingress and the egress
     - 0
   * - total, against 32
     - 29

The engines meet at four places:

* The instruction banks. When both engines fetch from one bank in a cycle,
  the bank arbiter serves them in round-robin order and the other engine
  waits a cycle. Two engines running straight-line code then fall one bank
  apart and stay so until the next discontinuity (a switch or a taken
  branch), which is why the budget carries one conflict a packet. Each bank
  is busy at most half the cycles.
* The lookup request port. Each engine parks its requests in a queue of four,
  and the port takes one request a cycle from the queues in round-robin
  order. At two requests a packet the port is busy one cycle in eight, so an
  engine stalls only when its queue is full.
* The ingress. It holds one header and offers it to one engine, dealing
  headers round robin over the engines with room, and it takes the next
  header only after both beats of the held one have left. At one header in
  16 cycles the header-in port is busy two cycles in sixteen.
* The egress. Each egress bank takes one finished beat a cycle, and when both
  engines offer a beat for one bank the other engine waits a cycle. The
  release runs in arrival order, whatever the engine.

Sixteen threads an engine cover the lookups as before. At 32 cycles a packet
an engine holds a packet for about 2 x 120 + 32 = 272 cycles, so about 8.5
threads are busy at once.

The bench's workload run (``+test=workload``) on the derivative's sources
before the register slices measured 14.08 cycles a packet for the tile, 28.16
for each engine. Against 26.00 at one engine, the places where the engines
meet therefore cost each engine about 2.2 cycles a packet, more than the
budget's one cycle and within the goal. The release runs of both revisions,
with the register slices, measure the same 14.08 cycles a packet, and 14.91
with segments of 12, 5 and 3 bundles.

One-engine releases
~~~~~~~~~~~~~~~~~~~

The one-engine releases must stay buildable. Of the two ways open,
the derivative takes the one in which its settings and RTL changes live in
files of its own (``eco/e2.patch`` and ``flow/e2/``), applied by make to
copies, and every one-engine stage input stays unchanged. The one-engine
targets keep building from the tree, not from their release commit.

A digest of the base layers cannot show a one-engine layout unchanged when
only its routing moved. ``scripts/base_layers.py --whole`` therefore digests
the whole final DEF of each one-engine release, routing included, into
``eco/final_def_base.txt`` and ``eco/final_def_hash.txt`` (release 1.3) and
``eco/final_def_metal.txt`` and ``eco/final_def_hash_metal.txt`` (release
1.3-M1). ``make base-signoff``, ``hash-signoff``, ``metal-signoff`` and
``hash-metal-signoff`` each check their rebuilt final DEF against it and fail
on any difference. ``make signoff`` runs these four and ``e2-signoff`` and
``e2-hash-signoff``, each whatever the others gave.

Hold
~~~~

The derivative keeps the one-engine hold floor of 15 ps at FF, which leaves
room for a later metal-only change. The floor may rise and never falls.

Release E2-1.0 repaired every endpoint to 25 ps at the tree and at global
route, 10 ps above the floor, against the 3.4 and 6.6 ps that routing took in
the one-engine releases. A scan hop within one leaf net has about 24.5 ps of
its own (the flop's clock-to-QN less the hold uncertainty and the scan
input's hold time), so that margin padded 8,469 of them, one HB1xp67 each.

The derivative repairs each class of endpoint to its own margin
(``flow/e2/hold_repair.tcl``), set in the repair sessions alone: the floor
and the most FF hold that routing took from the class's endpoints, between
the repair's own view at global route and the final parasitics in the
sign-off's one-corner view (Derivative hold repair by endpoint class record).
A run is judged after the routed round, which must find no endpoint under
the floor.

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - margin (ps)
   * - scan within leaf
     - scan input fed from a flop on the same leaf net
     - 20
   * - scan between leaves
     - other scan inputs, lockup latches, paths from the scan ports
     - 31
   * - register to register
     - flop data inputs that no input port reaches
     - 26
   * - macro input
     - memory inputs
     - 29
   * - port input
     - flop data inputs that an input port reaches
     - 28
   * - port output
     - output ports
     - 33
   * - clock gate enable
     - clock gate enables
     - 25

A scan hop within a leaf has about 24.5 ps of its own and loses at most
4 ps, so it takes no cell at 20 ps. Hops between leaves, register paths across
branches, memory inputs fed over long wires and output ports lost 10 to 18 ps
in single endpoints, since two branches' arrivals or a long wire move when
routed, and their margins cover the worst such endpoint seen. The port
classes also differ between the repair's two-corner view and the sign-off's
one-corner view, by up to 24 ps, because the port delays count from a
register near the mean arrival of the corners loaded. Each pass holds
the other classes out with hold false paths that it takes back afterwards,
so the constraints and the hand-off SDC are unchanged. A port that the repair
left on a delay cell is buffered at the end of the repair rather than in the
routed round.

Release runs
~~~~~~~~~~~~

A release of the derivative is judged by one ``make signoff`` in a clean
checkout, which builds six layouts and runs six whole sign-offs in turn: the
derivative's two revisions first, then the one-engine base, flow-hash and
both metal revisions. Six whole sign-off runs took about three and a half
hours on this machine at release E2-1.0, and the derivative's layouts took
15 minutes each to their views in the E2-1.0 rebuild (Release E2-1.0 rebuilt
record), the one-engine layouts less. The run is therefore expected to take
about four and a half hours, inside a six-hour session, so the layouts are
built in turn at eight threads and not side by side.

Release E2-1.1's run (Release E2-1.1 sign-off record) took 6 h 25 min: the
derivative's targets 88 and 103 minutes, of which 9 and 13 minutes of layout
to the final DEF and 71 and 80 minutes in the sign-off command at eight
jobs, and the
one-engine targets 43 to 49 minutes each. The next release should allow
about six and a half hours, or build the six layouts side by side at pinned
thread counts before the sign-off runs.

Hierarchy
---------

The tile is one flat level with no hardened partition, so no flat timing
across a hierarchy is needed and the IR drop budget has a single level.

RTL freeze
----------

The RTL is frozen at commit 7f91e63, the one-engine RTL that the first routed
layout and the first whole sign-off run were built from. The sign-off run
matched the final netlist to this RTL (check ``rtl``) and proved it equal to the
synthesized netlist (check ``equiv``). The outline is frozen with it:

.. list-table::
   :header-rows: 1

   * - item
     - x (um)
     - y (um)
   * - die
     - 231.552
     - 144.720
   * - core
     - 229.392
     - 142.560

A later RTL change needs a reason from a report, a review row or a failing
test. One such change was made after the first sign-off. Review row S6 showed
that the ingress joined a lone first beat to the next header, so the ingress
now holds each header until both beats are in and replaces a first beat that
is followed by another beat with ``tlast`` low. That added 256 flops for the
second beat and raised the synthesized count from 46,231 to 46,899 cells. The
outline stays frozen (``core_rows`` and ``core_sites`` in the flow settings),
which puts the floorplan's estimate at 46.6% instead of 46.0%.
