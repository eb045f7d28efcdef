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
     - taken when both are high; both banks and the descriptor array are
       written in that cycle
   * - ``done_slot``
     - engine
     - 6
     - egress slot
   * - ``done_data``
     - engine
     - 512
     - the window as the program left it
   * - ``done_desc``
     - engine
     - 64
     - the descriptor as the program left it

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
``ppe_csr``, high while the core domain is in reset) keeps the slave from
accepting. The slave's reset drops ``req``; ``ppe_csr`` then finishes the access
and drops ``ack`` when it sees ``req`` low.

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
