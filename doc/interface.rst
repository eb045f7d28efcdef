Merlon-PPE interface
====================

Merlon-PPE is one packet-processing tile of a router network processor. It takes
packet headers in on an AXI4-Stream slave port, runs a program on each header in
one of its engines, sends lookup requests to the chip's lookup engine while it
does so, and hands the rewritten headers out on an AXI4-Stream master port in
the order in which they arrived. Software loads the program and the tables over
an AXI4-Lite slave port. This document gives what is seen at the ports and
registers, fully enough to verify the tile from it. The plan of the
implementation is in the Merlon-PPE plan.

The top module is ``ppe_tile``. Its one parameter is ``ENGINES``, the number of
engines (1 to 3). The one-engine tile is built at 1 (plan, section Engine
count) and the two-engine tile at 2 (plan, section Two-engine derivative), and
software reads the value in ``STATUS.ENGINES``. Both tiles have the same ports.
Where the second engine changes what is seen at them, this document says so.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - function
   * - ``clk``
     - in
     - core clock, 850 MHz (1.176 ns)
   * - ``lite_clk``
     - in
     - AXI4-Lite clock, 425 MHz, divided by two from ``clk`` on the chip.
       Its rising edges coincide with every other rising edge of ``clk``
   * - ``rst_n``
     - in
     - core reset, active low, asynchronous to the tile
   * - ``lite_rst_n``
     - in
     - AXI4-Lite reset, active low, asynchronous to the tile

Each reset is synchronized in its own domain by two flip-flops. Counting the
rising edges of the domain's clock from the first one that samples the pin low
(edge 0), the reset takes effect at edge 2, the first edge at which it holds
the logic, so a transfer can still be taken at edge 1. Counting in the same way
from the first edge that samples the pin high, the logic leaves reset at edge
2, and no port takes a transfer before it. A reset pulse must last at least
four cycles of its domain. The two resets are independent. Either may be
asserted alone, at any time, and the results of each are given in the section
Resets.

Header ports
------------

Both header ports are AXI4-Stream with 256-bit data. A header is the first 64
bytes of a packet and travels as exactly two beats, ``tlast`` high on the second.
The descriptor (64 bits) travels in ``tuser`` of the first beat.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - function
   * - ``hdr_in_tvalid``
     - in
     - 1
     - beat valid
   * - ``hdr_in_tready``
     - out
     - 1
     - beat accepted when both are high
   * - ``hdr_in_tdata``
     - in
     - 256
     - header bytes, byte ``k`` of the beat in bits ``8k+7:8k``
   * - ``hdr_in_tuser``
     - in
     - 64
     - descriptor, read on the first beat only
   * - ``hdr_in_tlast``
     - in
     - 1
     - high on the second beat
   * - ``hdr_out_tvalid``
     - out
     - 1
     - beat valid
   * - ``hdr_out_tready``
     - in
     - 1
     - beat taken when both are high
   * - ``hdr_out_tdata``
     - out
     - 256
     - header bytes, same order as the input
   * - ``hdr_out_tuser``
     - out
     - 64
     - descriptor on the first beat, zero on the second
   * - ``hdr_out_tlast``
     - out
     - 1
     - high on the second beat

The header window of a packet is the 512-bit value {second beat, first beat}.
Window bit ``8k`` is therefore bit 0 of header byte ``k``. Network fields are
big-endian, so a 16-bit field at bytes 12 and 13 appears in window bits 111:96
with byte 12 in bits 103:96.

Descriptor bits 3:0 are the dispatch class, which selects the program start
address. The tile reads no other descriptor bit. A program may rewrite the
descriptor, and ``hdr_out_tuser`` carries the descriptor as the program left it.

Once ``hdr_out_tvalid`` is high it stays high, with data, user and last
unchanged, until the beat is taken, except when a core reset begins. The second
beat of a header is offered in the cycle after its first beat is taken at the
earliest. Headers leave in arrival order, whatever the engine or thread that
processed them.

Framing
~~~~~~~

Both streams frame by ``tlast``, and the same rule holds for every receiver of
either stream. A beat with ``tlast`` low always starts a new header, and the
receiver discards any header that it holds unfinished. A beat with ``tlast``
high ends the header that it holds, or is dropped when it holds none. The
ingress counts each dropped beat and each discarded first beat in
``CNT_FRAME_DROP``. It passes a header on to an engine only once both beats are
in, so a discarded first beat leaves no trace in the engines, and the header
that replaces it takes the same place in the output order.

Lookup ports
------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - function
   * - ``lkup_req_valid``
     - out
     - 1
     - request valid
   * - ``lkup_req_ready``
     - in
     - 1
     - request taken when both are high
   * - ``lkup_req_data``
     - out
     - 160
     - tag in bits 159:152, key in bits 151:0
   * - ``lkup_rsp_valid``
     - in
     - 1
     - response valid, one per cycle at most, never held back
   * - ``lkup_rsp_data``
     - in
     - 128
     - the result
   * - ``lkup_rsp_tag``
     - in
     - 8
     - the tag of the request answered

A request, once valid, stays valid with the same data until it is taken, except
when a core reset begins. The tag names the engine in bits 7:6 (engine 0,
and engine 1 in the two-engine tile), the thread in bits 5:2 and the result
slot in bits 1:0 (slot 0 or 1, so bit 1 is 0). The key is made by the
program, as described under the branch slot.

Each engine holds up to four requests in a queue of its own, and the port
holds one more, the request that it offers, which may be either engine's. The
port sends at most one request a cycle. Requests of one engine leave in the
order in which its threads issued them. In the two-engine tile the port serves
the two queues in round-robin order, the engine after the one served last first,
so while both queues hold requests they leave alternately. The order between
the two engines' requests is otherwise free.

Every response is taken in the cycle in which it is valid. A response whose tag
names an engine, thread and slot with a request outstanding is delivered to that
thread's result slot, and the request is no longer outstanding. Any other
response is dropped and counted in ``CNT_RSP_DROP``: one whose tag names no
existing engine, a slot other than 0 or 1, or a slot with no request
outstanding, and every response during the quiet period. The lookup engine may
answer requests in any order and with any latency of at least one cycle after
the request is taken, up to the maximum lookup latency of the integration
(512 cycles, the parameter ``QUIET_CYCLES`` of ``ppe_tile``).

AXI4-Lite port
--------------

The slave runs on ``lite_clk``. Addresses are byte addresses of 16 bits, data is
32 bits, and there is no PROT. Every access is a whole 32-bit word and the two
low address bits are ignored. In the base layers of the one-engine tile
(``STATUS.ENGINES`` reads 1 and ``REVISION`` reads 0) ``wstrb`` is ignored and
the response is always OKAY. Metal revision 1 of the one-engine tile and every
revision of the two-engine tile answer some accesses with SLVERR, as given
under Error responses.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1
   * - ``s_axil_awaddr``
     - in
     - 16
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1
   * - ``s_axil_wdata``
     - in
     - 32
   * - ``s_axil_wstrb``
     - in
     - 4
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - out, in
     - 1
   * - ``s_axil_bresp``
     - out
     - 2
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1
   * - ``s_axil_araddr``
     - in
     - 16
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - out, in
     - 1
   * - ``s_axil_rdata``
     - out
     - 32
   * - ``s_axil_rresp``
     - out
     - 2

The slave handles one access at a time. A write takes its address and data in
either order or together, and a read waits while a write is in progress, so
accesses complete in the order in which their address was accepted, a write
before a read whose addresses are accepted in the same cycle. Each access is
passed to the core domain and completes there before its response is given. An
access takes about eight ``lite_clk`` cycles, more for the code window while
engines fetch from the same bank.

Error responses
~~~~~~~~~~~~~~~

The error responses belong to the layer set, not to ``REVISION`` alone. A
new mask set takes them into its base layers, so the two-engine tile answers
them with ``REVISION`` reading 0. Software tells the layouts apart by
``STATUS.ENGINES`` and ``REVISION``:

.. list-table::
   :header-rows: 1

   * - layout
     - ``STATUS.ENGINES``
     - ``REVISION``
     - error responses
   * - one-engine tile, base layers of release 1.3
     - 1
     - 0
     - no, always OKAY
   * - one-engine tile, metal revision 1 (release 1.3-M1)
     - 1
     - 1
     - yes
   * - two-engine tile, release E2-1.0
     - 2
     - 0
     - yes

A tile with the error responses checks each access against the register map
below, which is the same in both revisions, including ``FEATURES`` and
``HASH_SEED``. A defined offset is one that the map names.

.. list-table::
   :header-rows: 1

   * - access
     - response
     - effect
   * - read of a defined offset
     - OKAY
     - as without the error responses
   * - read of an undefined offset
     - SLVERR
     - returns 0, with the timing of any other read
   * - write of a defined offset, all four strobes set
     - OKAY
     - as without the error responses, also to a read-only register, which
       keeps its value
   * - write with any strobe clear, at any offset
     - SLVERR
     - changes nothing
   * - write of an undefined offset
     - SLVERR
     - changes nothing

SLVERR is ``2'b10``, so bit 0 of both responses stays 0. The strobes are
sampled with the write data. A write that gets SLVERR is not passed to the
core domain. When nothing else is in progress, its ``s_axil_bvalid`` rises at
the ``lite_clk`` edge after the one at which the later of its address and data
is taken, and the slave takes its next access as after any other write. An
access that gets OKAY keeps the handshake and cycle counts of a tile without
the error responses. A reset of either domain leaves no error pending: the
first access after it is judged on its own offset and strobes.

Scan ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - function
   * - ``scan_en``
     - in
     - 1
     - shift enable, also the test enable of every clock gate
   * - ``scan_mode``
     - in
     - 1
     - test mode, takes both synchronized resets from their pins
   * - ``scan_in``
     - in
     - 16
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - chain outputs

In functional use ``scan_en`` and ``scan_mode`` are held low. The chains and their
order are given in the plan, section Scan.

Registers
---------

Register addresses are byte offsets. Reset values are those after a core reset;
a register marked "none" holds its value through a core reset and is unknown
after power-up until written.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - function
   * - 0x0000
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``RUN``: while it is 0, ``hdr_in_tready`` is low for every beat,
       except that one beat can still be taken at the ``clk`` edge after the
       one that clears it. A header whose first beat is in takes its second
       beat once ``RUN`` is set again. Other bits read 0
   * - 0x0004
     - ``STATUS``
     - RO
     - see text
     - bits 1:0 ``ENGINES``, the number of engines (1 in the one-engine
       tile, 2 in the two-engine tile); bits 14:8 headers in the tile
       (accepted and not yet sent, 0 to 64); bit 16 ``QUIET``, the quiet
       period is running. Other bits read 0
   * - 0x0008
     - ``FEATURES``
     - RO
     - 0
     - bit 0 ``HASH``: 1 in the flow-hash revision, 0 in the base revision.
       Other bits read 0
   * - 0x000C
     - ``REVISION``
     - RO
     - see text
     - bits 3:0 ``METAL``: the metal revision, 0 in the base layers of release
       1.3 and 1 in metal revision 1 of the one-engine tile, and 0 in release
       E2-1.0 of the two-engine tile. Other bits read 0. The value is set by
       tie cells, so it holds through every reset
   * - 0x0010
     - ``CNT_HDR_IN``
     - RW
     - 0
     - headers accepted (counted at their second beat)
   * - 0x0014
     - ``CNT_HDR_OUT``
     - RW
     - 0
     - headers sent (counted at their second beat)
   * - 0x0018
     - ``CNT_FRAME_DROP``
     - RW
     - 0
     - beats dropped and first beats discarded by the framing rule
   * - 0x001C
     - ``CNT_LKUP_REQ``
     - RW
     - 0
     - lookup requests taken at ``lkup_req``
   * - 0x0020
     - ``CNT_LKUP_RSP``
     - RW
     - 0
     - lookup responses delivered to a thread
   * - 0x0024
     - ``CNT_RSP_DROP``
     - RW
     - 0
     - lookup responses dropped
   * - 0x0040
     - ``HASH_SEED``
     - RW
     - 0xFFFFFFFF
     - seed of the hash operation in the flow-hash revision. In the base
       revision it reads 0 and writes are ignored
   * - 0x0100 + 4k
     - ``DISPATCH[k]``
     - RW
     - none
     - k = 0 to 15: bits 9:0, the start address of dispatch class k. Other bits
       read 0
   * - 0x0200 + 4k
     - ``CONST[k]``
     - RW
     - none
     - k = 0 to 15: constant k, an operand source of the compare/ALU slots
   * - 0x4000 + 16b + 4w
     - ``CODE[b][w]``
     - RW
     - none
     - bundle b (0 to 1023), word w (bits 32w+31:32w of the bundle)

Every other offset reads 0 and ignores writes. The counters are 32 bits and
wrap. A write to a counter sets it to the written value.

A packet reads ``DISPATCH`` when its thread starts it, and each bundle reads
``CONST`` and ``HASH_SEED`` as it executes, so a write while headers run can
reach a header's start and its constants at different times.

Read timing of the counters
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A read of a register outside the code window returns the value that the
register holds after one rising edge of ``clk``, the sampling edge. When no
write address is waiting, a read whose address is accepted at ``lite_clk``
edge n raises ``s_axil_rvalid`` at edge n+3, so the master first samples it
high at edge n+4. Its sampling edge is the ``clk`` edge three core cycles
after edge n, midway between ``lite_clk`` edges n+1 and n+2. In general, for
a read that no core reset interrupts, the sampling edge lies three core
cycles before the ``lite_clk`` edge that raises ``s_axil_rvalid``.

An event happens at the ``clk`` edge at which its beat or request is taken at
the port, or at which its lookup response is valid. A counter steps at the
next ``clk`` edge. ``CNT_LKUP_RSP`` and ``CNT_RSP_DROP`` step one core cycle
later, at the second edge after the response. A read whose address is
accepted at edge n as above therefore counts every beat and request taken up
to and including ``lite_clk`` edge n+1, and every response valid up to the
``clk`` edge before ``lite_clk`` edge n+1.

The header count in ``STATUS`` includes a header from the ``clk`` edge at which
its second beat is taken at the ingress, and leaves it out from the edge after
the one at which its second beat is taken at the egress.

Code window
~~~~~~~~~~~

The instruction store has no write mask, so whole bundles are written. A write
to word 0, 1 or 2 of any bundle only stages that word. A write to word 3 of
bundle b writes bundle b as {the written word, staged word 2, staged word 1,
staged word 0}. The staged words are not cleared by the write nor by a core
reset, so software writes words 0 to 3 of each bundle in turn. A read of ``CODE[b][w]`` reads bundle b from the
instruction store and returns word w. The code can be written while the engines
run. An engine that fetches bundle b sees either the whole old bundle or the
whole new one.

Resources shared by two requests
--------------------------------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - code write or read against engine fetch on one instruction bank
     - fetch first, engines in round-robin order; the code access waits for a
       cycle in which no engine fetches from that bank
   * - two engines fetching from one bank
     - one is served and the other waits a cycle, round robin
   * - lookup requests of two engines at ``lkup_req``
     - one request a cycle, the queues served round robin, the engine after
       the one served last first. Each engine's requests leave in the order
       issued
   * - a header at the ingress with both engines having room
     - the engine after the one that took the previous header
   * - lookup response against a background load or a descriptor write at the
       lookup-result memory
     - the response is written in the cycle it arrives; the other waits. A
       thread is dispatched only after every response it waits for is written,
       so it never reads a result older than its last response
   * - ingress write against background load at the window memory
     - order free; neither is lost. A window is loaded only after both its beats
       are written
   * - AXI4-Lite write to a counter against an event that increments it
     - the write wins and the increment of that cycle is lost
   * - AXI4-Lite write and read of one register
     - in the order in which their addresses were accepted, as above
   * - two slots of one bundle writing one register or one flag
     - the higher slot wins: compare/ALU slot 1, then slot 0, then extract slot
       1, then slot 0
   * - two engines finishing headers in one cycle
     - each egress bank takes one engine's beat a cycle, round robin, and the
       other engine waits a cycle. Headers still leave in arrival order
   * - code write to a bundle and an AXI4-Lite read of it
     - in the order in which their addresses were accepted

Engines and threads
-------------------

Each engine runs 16 threads, and each thread processes one packet at a time and
holds the next one. A header accepted at the ingress goes to an engine that has
room, which is a thread with a free window. In the two-engine tile the
ingress deals headers in round-robin order, to the first engine with room
counting from the engine after the one that took the previous header, so
headers alternate while both engines have room. Which thread of the engine
takes a header is free. The choice is seen at the ports only through a program
that writes its thread identity (source 58) into the header, because headers
leave in arrival order whatever engine and thread processed them. The ingress
gives each header an egress slot in arrival order, and the egress releases one
header at a time, in slot order, once both its beats are in. At most 64
headers are in the tile at once, whatever the engine count. A header is in the
tile from its second beat at the ingress until its second beat is taken at the
egress, and it holds its place in the egress from the first to the last of
these, even when its window is free long before.

A thread starts a packet at ``DISPATCH[d]``, where d is the descriptor's dispatch
class, with its 16 flags clear and its 32 registers zero. It runs bundles in
order until a bundle parks it (``LKWAIT``, ``WAIT``) or ends the packet
(``DONE``). After ``DONE`` the thread starts its next packet, if it holds one.
The next packet is dispatched only when no lookup issued by the thread is
outstanding, so a response always reaches the packet that asked for it.

Every bundle sees the state as left by every earlier bundle of its thread:
registers, flags, window and descriptor. Within a bundle all slots read the state
from before the bundle, except the branch slot, which sees the flags as this
bundle's compares set them. The engine enforces this by stalls where its
pipeline would otherwise read an old value, so timing never changes a result.

The result slots are the exception. A thread reads the result slot values that
were written before its last dispatch. A thread is dispatched after a park only
when every lookup it issued has been answered, so after ``LKWAIT`` or ``WAIT``
it reads every result of its own lookups. A slot never written in this packet
reads an unknown value.

Instruction bundle
------------------

A bundle is 128 bits and has six slots.

.. list-table::
   :header-rows: 1

   * - bits
     - slot
     - fields (high to low)
   * - 127:87
     - branch
     - ``op`` 3, ``flag_hi`` 4, ``flag_lo`` 4, ``target1`` 10, ``target2`` 10, ``target3`` 10
   * - 86:72
     - rewrite
     - ``mask`` 4, ``word`` 5, ``src`` 6
   * - 71:51
     - compare/ALU 1
     - ``op`` 4, ``dst`` 5, ``a`` 6, ``b`` 6
   * - 50:30
     - compare/ALU 0
     - ``op`` 4, ``dst`` 5, ``a`` 6, ``b`` 6
   * - 29:15
     - extract 1
     - ``en`` 1, ``dst`` 5, ``offset`` 9
   * - 14:0
     - extract 0
     - ``en`` 1, ``dst`` 5, ``offset`` 9

An all-zero bundle does nothing and goes on to the next bundle.

Operand sources
~~~~~~~~~~~~~~~

The fields ``a``, ``b`` and ``src`` name a 32-bit source.

.. list-table::
   :header-rows: 1

   * - code
     - source
   * - 0 to 31
     - register r0 to r31
   * - 32 to 47
     - ``CONST[0]`` to ``CONST[15]``
   * - 48, 49
     - descriptor bits 31:0, 63:32
   * - 50 to 53
     - result slot 0, bits 31:0, 63:32, 95:64, 127:96
   * - 54 to 57
     - result slot 1, bits 31:0, 63:32, 95:64, 127:96
   * - 58
     - thread identity: engine in bits 5:4, thread in bits 3:0, other bits 0
   * - 59 to 63
     - zero

Extract slots
~~~~~~~~~~~~~

With ``en`` set, register ``dst`` gets window bits ``offset+31:offset``. Bits above
511 read as zero.

Compare/ALU slots
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - op
     - name
     - result
   * - 0
     - ``NOP``
     - none
   * - 1
     - ``ADD``
     - r[dst] = a + b, modulo 2^32
   * - 2
     - ``SUB``
     - r[dst] = a - b, modulo 2^32
   * - 3
     - ``AND``
     - r[dst] = a & b
   * - 4
     - ``OR``
     - r[dst] = a | b
   * - 5
     - ``XOR``
     - r[dst] = a ^ b
   * - 6
     - ``SHL``
     - r[dst] = a << b[4:0]
   * - 7
     - ``SHR``
     - r[dst] = a >> b[4:0], zeros shifted in
   * - 8
     - ``CEQ``
     - flag[dst[3:0]] = (a == b)
   * - 9
     - ``CNE``
     - flag[dst[3:0]] = (a != b)
   * - 10
     - ``CLT``
     - flag[dst[3:0]] = (a < b), unsigned
   * - 11
     - ``CGE``
     - flag[dst[3:0]] = (a >= b), unsigned
   * - 12
     - ``CTST``
     - flag[dst[3:0]] = ((a & b) != 0)
   * - 13, 14
     - reserved
     - none
   * - 15
     - ``HASH``
     - none in the base revision; see Flow-hash revision

Rewrite slot
~~~~~~~~~~~~

With ``mask`` not zero, the bytes of source ``src`` selected by ``mask`` (bit j for
bits 8j+7:8j) are written into 32-bit word ``word`` of the window (``word`` 0 to 15,
window bits 32w+31:32w) or of the descriptor (``word`` 16 for bits 31:0, 17 for
bits 63:32). Words 18 to 31 are not written.

Branch slot
~~~~~~~~~~~

Target 0 is the next bundle, at the bundle address plus one, modulo 1024.

.. list-table::
   :header-rows: 1

   * - op
     - name
     - action
   * - 0
     - ``NEXT``
     - target 0
   * - 1
     - ``SEL``
     - target {flag[flag_hi], flag[flag_lo]}: 0 goes to target 0, 1 to
       ``target1``, 2 to ``target2``, 3 to ``target3``
   * - 2
     - ``JUMP``
     - ``target1``
   * - 3
     - ``LKUP``
     - issues a lookup to result slot ``target1[0]`` and goes on at target 0
   * - 4
     - ``LKWAIT``
     - issues a lookup to result slot ``target1[0]`` and parks the thread until
       every lookup it issued is answered; it then goes on at target 0
   * - 5
     - ``WAIT``
     - parks the thread until every lookup it issued is answered, then goes on
       at target 0. With none outstanding the thread parks and is dispatched
       again
   * - 6
     - ``DONE``
     - ends the packet. The window and descriptor, with this bundle's rewrite,
       go to the egress at once. Lookups still outstanding keep the thread from
       starting its next packet until they are answered
   * - 7
     - reserved
     - as ``NEXT``

The key of a lookup is {r28[23:0], r27, r26, r25, r24}, as read by the bundle.
A program must not issue a lookup to a slot whose earlier lookup is still
outstanding; the result of doing so is not defined.

Performance
-----------

An engine issues one bundle a cycle. Target 0 costs nothing, and a branch to
targets 1 to 3 costs three cycles. A park or ``DONE`` costs two cycles when the
next thread is already loaded. A bundle that reads a register or the
descriptor written by the bundle just before it in the same thread costs one
cycle. The descriptor is read through sources 48 and 49, and ``LKUP`` and
``LKWAIT`` read r24 to r28 for the key. Two engines fetching
from one instruction bank in one cycle cost one of them a cycle. In the
two-engine tile a lookup request can wait a cycle at the port while the other
engine's request leaves, and it stalls its engine only when that engine's
queue of four is full.

Resets
------

A core reset (``rst_n``) alone:

* empties the engines, the ingress, the egress and the lookup queues, and
  forgets every outstanding lookup;
* holds ``hdr_in_tready``, ``hdr_out_tvalid`` and ``lkup_req_valid`` low from the
  ``clk`` edge at which it takes effect until it ends;
* drops every lookup response that arrives while it is in effect, without
  counting it;
* sets ``CTRL``, the counters and ``HASH_SEED`` to their reset values, and keeps
  ``DISPATCH``, ``CONST``, the staged code words and the instruction store;
* holds ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` low from
  the second ``lite_clk`` edge at or after the ``clk`` edge at which it takes
  effect, so an access can still be accepted at the first such edge. An
  access already accepted completes after the reset ends, on the registers as
  the reset left them;
* starts the quiet period when it ends.

The quiet period follows every core reset, because the lookup engine is not
reset with the tile and may still answer requests from before the reset. It
lasts ``QUIET_CYCLES`` core cycles (512). Counting ``clk`` edges from the first one
that samples ``rst_n`` high, as in section Clocks and resets, a response valid
at edges 2 to 513 is dropped and counted, and responses from edge 514 on are
judged as usual. ``lkup_req_valid`` stays low up to edge 514, and a waiting
request is offered from edge 515. Headers are accepted and processed, and their
lookups wait in the queues.

A header cut by a core reset between its beats is lost, and only that header.
At the ingress, the second beat arrives when a first beat is expected, so it is
dropped and counted by the framing rule. At the egress, the tile raises
``hdr_out_tvalid`` only when both beats of a header are staged, so a reset can
leave the receiver a first beat with no second beat. The next beat that the
receiver gets is the first beat of a new header, with ``tlast`` low, and by the
framing rule the receiver discards the unfinished header.

An AXI4-Lite reset (``lite_rst_n``) alone:

* ends the current access without a response and holds every ready and valid
  output of the port low until it ends;
* leaves every register and the engines untouched. Counting ``lite_clk``
  edges as in section Clocks and resets, a write whose address and data were
  both taken at edge 0 or earlier is done, unless a core reset is in effect at
  the same time or the write is one that gets SLVERR under Error responses. A
  write whose address or data is taken at edge 1, or of which only the address
  or only the data was taken, is not done;
* the port accepts a new access only after the core domain has finished any
  access passed to it, which can take a few cycles after the reset ends.

The port passes an access to the core domain as a request level that stays high
until the core raises its answer, and the core drops its answer only when the
request falls. Neither reset clears the other side. A reset of either domain
alone therefore never makes the core see an access that the master did not
make, and never loses one that has reached the core domain, however many
accesses came before it. A write that a core reset cuts before its answer may already
have been done, and it is then done a second time after the reset with the same
address and data.

The first access after either reset is accepted when the port is ready, with no
further wait required of the master.

Flow-hash revision
------------------

The flow-hash revision adds ``HASH`` (compare/ALU op 15 in slot 0) and makes
``HASH_SEED`` writable. ``HASH`` computes the CRC-32 (polynomial 0x04C11DB7, bits
taken most significant first, no reflection and no final inversion) of the
128-bit message {slot 0 ``a``, slot 0 ``b``, slot 1 ``a``, slot 1 ``b``}, starting from
``HASH_SEED``, and writes it to r[slot 0 ``dst``]. It sets no flag. Slot 1 does
nothing when slot 0 is ``HASH`` or when its own op is 15. ``FEATURES.HASH``
reads 1.
