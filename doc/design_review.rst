Merlon-PPE design review
========================

The plan was reviewed against the requirements by readers who had no part in
it. Rows R1 to R12 come from the review of the architecture. Rows P1 to P9 come
from the review of the project's own additions in the Merlon-PPE interface
document and the Merlon-PPE plan: the instruction set and bundle encoding,
operand sources, the sequential rule and its interlock, the result-slot rule,
the register map and code window, the resources that two requests meet at, the
resets, the four-phase AXI4-Lite handshake, the unit boundaries, the memory
layout and the plan's budgets. Each row was shown with a concrete case. The fix
is in the plan or the interface document, and no requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - R1
     - serious
     - With the egress banks in the east half, engine 1 had five 64x256
       macros beside it. The widths came to 256.7 um against a core of 246 um,
       with engine logic at 73 to 84% local density.
     - Egress banks moved below the instruction banks in the centre column.
       Each half holds one three-high stack and is 85.5 um wide, and engine 1
       mirrors engine 0.
     - First placement, per-region utilization from the project's script, and
       the floorplan check in CI (keep-outs, orientation, pin sides).
   * - R2
     - serious
     - Two 128-bit results occupied one 256-bit word with no write mask, so the
       slot 1 response overwrote slot 0, and read-modify-write needed 8 port
       cycles for 4 back-to-back responses.
     - One result per word. Every response is one whole-word write in the
       cycle it reaches the engine.
     - ``+test=conflict`` (both lookups of one thread answered on consecutive
       cycles, both results used by the rewrite and checked at the egress).
   * - R3
     - serious
     - Window words and egress slots hold exactly the 512 data bits, so the
       64-bit descriptors had nowhere to go.
     - Window descriptors in lookup-result words 2 and 3, egress descriptors
       in a 64 x 64 flop array, cell estimate raised to 10,000 um2.
     - ``+test=egress_full`` (``hdr_out_tuser`` checked with all 64 slots full).
   * - R4
     - serious
     - A one-bit generation in the tag is cleared by a core reset, so a
       response to a request from before the reset matched a new request.
     - No generation bit. A quiet period of ``QUIET_CYCLES`` (512) after a core
       reset, with ``lkup_req_valid`` low and every response dropped and
       counted.
     - ``+test=core_reset`` (stale responses during and after the quiet
       period). The model-checking counterexample is one of its cases.
   * - R5
     - serious
     - Registers written in W made bundle i+2 read an old value.
     - Registers are written at the end of X. W does write-back to memories.
     - ``+test=hazards`` (dependent bundles at distances 1, 2 and 3).
   * - R6
     - serious
     - The throughput budget assumed seven bundles between parks, counted two
       context loads a packet instead of three, and had no cost for taken
       targets.
     - Per-thread state in flops, a valid bit per register word, a budget of
       29 cycles, and a bench program that states its segment lengths.
     - ``+test=workload`` (the goal's figure) and ``+test=uneven`` (segments of
       12, 5 and 3, figure reported).
   * - R7
     - serious
     - A core reset between the beats of a header misframed every later header
       at the ingress and gave a three-beat header at the egress.
     - Both streams frame by ``tlast``. The ingress drops and counts a ``tlast``
       beat where a first beat is expected, and the egress raises ``tvalid``
       only with both beats staged.
     - ``+test=framing`` and ``+test=core_reset`` (reset between beats at both
       ports).
   * - R8
     - serious
     - Clock gates stayed closed during a synchronous reset, so gated thread
       state was unknown after power-up and a parked thread survived a core
       reset.
     - Each such gate is also opened by its domain's synchronized reset.
     - The four-state simulation (no control output unknown after reset) and
       ``+test=core_reset`` with a parked thread.
   * - R9
     - serious
     - Each of the 2,664 macro inputs needs 50 ps of hold (55 ps derated), so
       5,000 to 8,000 delay cells at the fast corner, absent from the budget.
     - Macro clock pins about 50 ps ahead of the registers, the one written
       exception to the skew target. Hold cells in the area estimate.
     - First clock tree and hold repair, with the count of hold cells and the
       fast-corner hold slack recorded in the run record.
   * - R10
     - minor
     - A scan chain that mixed ``clk`` and ``lite_clk`` flops would shift wrongly
       if the two clocks differed in shift mode.
     - The ``lite_clk`` flops form their own chain, and both clocks run at
       100 MHz in phase in shift mode.
     - Scan shift simulation through every chain.
   * - R11
     - minor
     - A one-cycle pulse from ``clk`` on an edge with no ``lite_clk`` edge was
       missed.
     - Signals from ``clk`` to ``lite_clk`` are held two core cycles, those the
       other way are levels.
     - ``+test=axil`` (accesses started on either phase).
   * - R12
     - minor
     - A 32-bit code write into a 128-bit bundle with no write mask overwrote
       the other 96 bits.
     - Four words are staged and written as one whole bundle.
     - ``+test=axil`` (code written and read back while engines run).
   * - P1
     - serious
     - LKUP to slot 0, then ``DONE`` with the lookup outstanding. The thread's
       next packet starts, issues ``LKWAIT`` to slot 0, and is dispatched with
       the old packet's response, while its own response is dropped.
     - A thread's next packet is dispatched only when no lookup of the thread
       is outstanding. The header still leaves at ``DONE``. Interface document,
       Engines and threads.
     - ``+test=hazards`` (LKUP, ``DONE``, next packet ``LKWAIT`` on the same
       slot, long response latency).
   * - P2
     - serious
     - AXI4-Lite reset while a code write waits for its bank. After the reset
       the slave sees ``req`` and ``ack`` low, starts a new access, and takes
       the old write's ``ack`` as its own, so the new access is lost.
     - ``core_busy`` is also high while an access taken by the core side is
       unfinished, and the slave raises ``req`` only with ``core_busy`` and
       ``ack`` low. Plan, AXI4-Lite slave and control registers.
     - ``+test=lite_reset`` (reset during a code write held off by fetches) and
       ``+test=first_access``.
   * - P3
     - serious
     - A descriptor rewrite followed by a read of source 48 in the next
       bundle, or a write of r24 followed by LKUP, reads the old value,
       because the interlock only covers registers named in operand fields.
     - The one-cycle interlock covers the descriptor (sources 48 and 49) and
       the key registers r24 to r28 of LKUP and ``LKWAIT``. Interface
       document, Performance.
     - ``+test=hazards`` (both cases against the reference model).
   * - P4
     - minor
     - A lookup response that arrives while the core reset is in effect is
       dropped but cannot be counted, since the counter is held in reset,
       though the interface document counts every drop.
     - Such responses are dropped without counting. Interface document,
       Resets.
     - ``+test=core_reset`` (responses during the reset, ``CNT_RSP_DROP``
       checked).
   * - P5
     - serious
     - The finished headers of engine 1 (583 wires) and the released headers
       (576 wires) both cross the east egress bank, 46.8 um tall, where M6 is
       the only horizontal layer: 1,159 wires on 731 tracks. A single copy
       of the tables adds 672 wires to the far engine.
     - Finished and released headers move one 256-bit beat a cycle, the
       release runs along the south strip, bank multiplexers sit in the
       column, and each half holds a copy of the tables. Plan, Wiring across
       the centre column.
     - First global route, congestion over the column's macros recorded in the
       run record, and ``+test=workload`` for the throughput figure.
   * - P6
     - minor
     - The region budgets (4,800 um2 in each half and 2,000 um2 in the
       column) add to 11,600 um2, while the outline is sized from 10,000 um2,
       so the halves were planned at 54% against a base of 46%.
     - Region budgets derived from one flop and cell estimate. Plan, Regions.
     - First placement, per-region utilization from the project's script.
   * - P7
     - minor
     - The architecture asks for 16 chains of nearly equal length, but the
       ``lite_clk`` chain holds about 100 flops and the other chains about
       1,262 each.
     - 15 balanced ``clk`` chains and one short ``lite_clk`` chain. The shift
       time is set by the longest. Plan, Scan.
     - Scan shift simulation through every chain, and the scan check in CI.
   * - P8
     - minor
     - The throughput budget has no line for the one-cycle stall of adjacent
       dependent bundles. With four of them the bench program needs 33 cycles
       against 32.
     - The budget carries the line, and the bench program keeps dependent
       bundles two apart. Plan, Throughput budget.
     - ``+test=workload`` (the goal's figure).
   * - P9
     - minor
     - A word-3 code write done just before a core reset is done again after
       it, because the slave still holds the request. If the reset cleared the
       staged words, the bundle becomes {word 3, 0, 0, 0}.
     - The staged words keep their value through a core reset. Interface
       document, Code window and Resets.
     - ``+test=core_reset`` (code write in flight at the reset, bundle read
       back).

A second reading of the plan and the requirements gave rows S1 to S6. Each
case was turned into a directed test or a check and run on the design. Where the
design already held, it was left alone.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - S1
     - serious
     - A thread starts while context word 3 is still loading. Its first
       bundle writes r24 and reads nothing from that word. If only reads
       stalled, the late load would put the old r24 back over the new one.
     - None needed. The operand check in d counts every word that a bundle
       writes as well as every word it reads, and a load lands only on a word
       that is not yet valid. Interface document, Engines and threads.
     - ``+test=hazards`` (r24 written by the first bundle of a thread whose
       word 3 is still loading). Bound assertions that no load lands on a
       valid word and no bundle writes a word that is not valid run in every
       run of ``make bench-engines``.
   * - S2
     - serious
     - The views stage wrote the M7 routing blockages into the LEF abstract
       as obstructions, so the chip router could use none of the tracks that
       the tile leaves to the lookup bus.
     - The abstract leaves the reserved M7 groups free and obstructs the rest
       of M7, and M1 to M6 outside the pin access. Plan, Routing layers.
     - ``scripts/abstract_check.py`` in the project's own checks, on the
       abstract and the routed DEF.
   * - S3
     - serious
     - With two engines a finished header frees its window long before its
       egress slot. If the ingress stopped on free windows, header 64 would
       take the slot of header 0 while header 0 waits on a slow lookup.
     - None needed. The ingress counts headers from acceptance until their
       second beat leaves the egress and stops at 64 for every engine count.
       Interface document, Engines and threads.
     - ``+test=egress_full`` with the first header's lookup held back, run
       with one, two and three engines (``make bench-engines``).
   * - S4
     - major
     - In the plan a result is visible to the bundle after next, so the value
       that the next bundle reads depends on whether a bank conflict or a
       stall falls between the two.
     - None needed. The interface document gives every bundle the state left
       by all earlier bundles of its thread, and the interlock enforces it, so
       timing never changes a result. Interface document, Engines and threads.
     - ``+test=conflict`` (dependent bundles at distance 1 with code accesses
       to the same bank and across parks), also with two and three engines
       fetching one bank.
   * - S5
     - serious
     - A toggle handshake across the two clock domains sees a phantom request
       or loses one when only one side is reset, depending on whether the
       count of earlier accesses is odd or even.
     - None needed. The crossing is a four-phase level handshake, and neither
       reset clears the other side. Interface document, Resets.
     - ``+test=lite_reset`` and ``+test=core_reset`` (each reset alone after
       an odd and an even number of accesses, and a counter written before a
       core reset).
   * - S6
     - serious
     - A core reset between the two output beats leaves the receiver a lone
       first beat. The old ingress rule took the next beat as the second beat
       whatever its ``tlast``, which joined the lone beat to the next header
       and dropped that header's second beat.
     - A beat with ``tlast`` low always starts a new header and discards an
       unfinished one, at every receiver. The ingress holds a header until
       both beats are in. Interface document, Framing.
     - ``+test=framing`` (first beat, then a whole header) and
       ``+test=core_reset`` (the bench's receiver after a reset that cut the
       egress).

A reading of the closed layout of both revisions gave rows C1 to C4, and the
area work of release 1.1 rows C5 to C7. Each was taken to its cause and
re-run.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - C1
     - serious
     - Hold repair took a quarter of the cells (11,487 hold buffers) and the
       standard cells from 47.7% placed to 53.4% routed. The chains were
       stitched by location before the tree, so 10,235 shift hops joined
       flops of different leaf nets, and the derates on the unshared clock
       path then failed hold on most of them. Hold repair also turned slew
       buffers into delay cells, which failed setup on a header input in a
       trial.
     - The chains are restitched leaf net by leaf net after the tree, and
       hold repair keeps repair buffers at their size and repairs slew
       behind new delay cells with buffers. The port registers' hold (about
       1,500 buffers) stays: hanging their gates higher in the tree gained
       nothing on global routes. Utilization stays over the target, because
       the flops and logic from synthesis take 44.9% of the core alone.
     - Hold buffers by class at the tree stage and on global routes
       (``scripts/hold_classes.tcl``) and routed utilization, in the hold
       repair record of the runs folder.
   * - C2
     - moderate
     - The clock targets (40 ps skew, 300 ps insertion at SS) were tried
       with settings of the tree builder only.
     - Eight attempts on the tree's structure, among them delay cells in
       front of each clock gate by the delay below it, the gates at the
       centre of their registers, copied gates, a limit on the distance
       between tree cells, a non-default rule on every level and an SLVT
       tree. None met either target on the extracted parasitics or held on
       both revisions, and none is in the flow.
     - Clock check (``scripts/clock_report.sh``) at the tree stage and on the
       final parasitics, in the clock study and the hold repair record.
   * - C3
     - minor
     - The README's picture showed only wires at its width, so the floorplan
       could not be followed.
     - The picture is drawn from the routed layout without signal wires:
       macros by role, cell density, pins and the M7 reserve.
     - ``make readme-picture``.
   * - C4
     - moderate
     - Three mutants survived on behaviour that the interface left open. One
       sampled a counter one core cycle late, which software reading a
       counter under traffic can see.
     - The interface document gives the core clock edge at which a counter
       read takes its value and when each counter steps. The other two
       survivors (a result-slot read after dispatch, the second beat at one
       engine) change only timing that no port or register fixes, and the
       testbench notes say why.
     - ``+test=axil`` (counter reads checked exactly under traffic, and the
       drop counters read at random phases while they step every cycle); the
       sign-off mutant check.

   * - C5
     - serious
     - The base revision routed at 51.1% against the specification's 46%.
       An inventory of the netlist by class put 7.7 points in the egress
       descriptor store (4,096 flops and their read selects), while the
       arrays' hold muxes, which per-slot clock gates had already removed,
       came to 0.47 points.
     - The store is the kit's two-port 64x64 register file, read at the head
       slot every cycle, stacked on bank 3 with M5 straps of its own; the
       engine channel is held to 30% density in global placement.
     - The locked bench at one to three engines; the release 1.1 runs
       (41.4% and 43.3% routed).
   * - C6
     - moderate
     - The register file's first sign-offs failed the drop check (6.78%,
       then 6.43% at the east edge), because one M5 strap of each net
       crossed it, its assumed power had been added twice, and at the east
       edge the nearest VSS strap on M9 was 10 um away.
     - Own M5 straps over the macro, an assumed array power of 0.5 mW
       derived from the specification's figures, and the place on bank 3
       under a VSS strap.
     - Sign-off check ``ir`` in the release 1.1 runs (2.77%, 2.78%).
   * - C7
     - moderate
     - A port whose only load at the tree stage was a repair buffer was left
       unbuffered there, and later repairs put logic on it (``rst_n``,
       sign-off check ``electrical``).
     - The repair round on the routed database buffers every input port
       that reaches logic.
     - Sign-off check ``electrical`` in the release 1.1 runs.
   * - C8
     - serious
     - The kit's memory views charge 1.345 pJ on each edge of each clock pin
       whatever the enables hold, and all eleven memory clock pins ran free
       on the register tree: 25.2 mW of the 60.0 mW workload power of
       release 1.1, where the memories are enabled in 4% to 42% of the
       cycles (Power inventory record).
     - A ``ppe_clock_gate`` per memory clock pin, enabled by the memory's own
       enable. The register file reads only while the head slot is filled
       or a second beat arrives. The tree stage places each gate beside its
       pin as an ICGx8DC and taps it to a tree net within 40 um.
     - The locked bench at one to three engines and sign-off check ``power``
       in the release 1.2 runs.
   * - C9
     - moderate
     - The tree builder holds back 46 to 50 ps of its skew limit for
       legalizing and routing, and under a limit of 30 ps it padded the
       flow-hash tree of release 1.1 with delay levels (10 to 13 levels
       against 8 to 10 in the base, 424.2 ps of insertion against 337.2 ps).
     - A skew limit of 60 ps for both revisions (Flow-hash clock tree
       record).
     - The project's clock check in the release 1.2 runs.
   * - C10
     - moderate
     - ``scan_en`` and ``scan_mode`` are constants of the functional
       constraints, so the flow saw no slew on their buffer trees. With the
       memory gates' SE pins added, sign-off's slew check found 14 clock-gate
       SE pins at up to 339.6 ps against 320 ps in a trial run.
     - Repair and the slew checks of the tree, route and ECO stages run with
       both ports free.
     - Sign-off check ``electrical`` in the release 1.2 runs.
   * - C11
     - minor
     - With a memory's clock gated, its model holds the last read word
       instead of giving an unknown after an idle cycle, so the bench can no
       longer see a use of a memory output in a cycle that follows no read.
     - None in the RTL. The logic that reads the outputs is unchanged since
       release 1.1, whose bench run passed with the unknowns. From release
       1.3 the bench binds an assertion to each memory's consumer that fails
       on a use of the output in a cycle that follows no read.
     - Assertions bound into every memory's consumer (Merlon-PPE testbench,
       section Bound assertions) in ``make bench-engines`` at one to three
       engines.

The plan for metal-only changes (spare cells, the revision register and the
error responses of metal revision 1 as the first such change) was reviewed in
the same way, and gave rows E1 to E5.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - E1
     - serious
     - The write strobes are valid only in the cycle that takes the write
       data, and the slave keeps only the data. A ``clk`` register for them
       would miss setup by 1,176 - 1,180 - 70 = -74 ps against the AXI4-Lite
       input delay, and a ``clk`` register driving a response port would miss
       by the same.
     - The strobe and response registers are ``lite_clk`` flops. The spare
       groups along the south edge each hold a ``lite_clk`` flop beside a
       ``clk`` one, and every spare flop's clock pin is on its tree before
       the tree is built. Plan, Spare cells.
     - Metal revision 1 sign-off checks ``slack`` and ``constrained`` on the
       strobe and response paths.
   * - E2
     - serious
     - In the base layers the strobe pins drive nothing, so they get no port
       buffer. A change that reads them needs a buffer at each (sign-off's
       electrical check) and about 50 ps from pin to register at FF for hold
       (35 ps of derate spread, 10 ps of uncertainty and the hold time), which
       release 1.2 got from delay cells that a metal change cannot add.
     - The south-edge groups, every 10 um, carry a second buffer and a second
       HB1 delay cell besides the group's own, for new port paths. The change
       takes its port buffers and hold delay from them.
     - Metal revision 1 sign-off checks ``electrical`` and ``slack`` (hold at
       FF) and the ECO record of each patched net.
   * - E3
     - moderate
     - Either spares by the slave serve the new registers, or release 1.3
       carries registers for the strobes and the two response bits, loaded
       with their present values, for the change to rewire. Registers that
       drive nothing or hold a constant would be removed by synthesis, kept
       only by attributes, and read by no test.
     - Spares. The base layers hold no logic without a function, and the same
       spares serve any later change.
     - Release 1.3 sign-off checks ``equiv`` and ``rtl`` on both revisions.
   * - E4
     - serious
     - FF hold was +5.8 ps (flow-hash) and +10.5 ps (base) in release 1.2. An
       incremental reroute also moves neighbouring nets and clock trunks (7 ps
       of slack seen in a reroute), and a metal-only change can add no hold
       cell beyond the spares.
     - Hold is repaired to 20 ps at the tree and global route, and the routed
       round repairs again below a floor of 15 ps.
     - Release 1.3 sign-off check ``slack`` (hold at FF), and the slack of
       every net in the metal revisions' ECO record.
   * - E5
     - serious
     - No database is committed, so a metal revision starts from a rebuild of
       release 1.3. A change to any stage input (flow settings, constraints,
       the tools' make include, the thread count) would give another "1.3",
       against which the frozen check would still pass. ``make signoff``'s
       base target also exits non-zero on the open clock target, and the
       routed repair round removes fillers, buffers ports, adds hold cells
       and refills, none of which a metal-only stage may do.
     - A digest of each revision's base layers (instances, masters, places,
       orientations, fill, pins and rows) is committed with its generator, and
       the metal stage checks the rebuild against it and stops on any
       difference. The routed repair round is a stamped stage that runs once
       for each final stage. The metal stage depends on the release
       databases, not on a sign-off verdict, and runs its own script with no
       repair command, placement or fill.
     - ``make base-layers-check`` and the ``frozen`` check of the metal
       revisions' sign-off.

The following cases were worked through without a fault: the bundle fields
(41 + 15 + 21 + 21 + 15 + 15 = 128 bits, with 10-bit targets, 9-bit offsets
and 6-bit sources), the register map within 16 address bits, a code write to a
bundle being fetched, the ingress with all 64 egress slots taken and three
engines, the quiet period against a response to a request taken in the last
cycle before a core reset (the reset lasts at least four cycles, so the margin
is at least four cycles), clock gates under reset and in shift, pin counts
against the edges, the port budgets, and the critical loop at SS with the
derates.

The two-engine derivative (Merlon-PPE plan, section Two-engine derivative) was
reviewed in the same way by one reader who had no part in it, from the
requirements, that section, the derivative's locked limits and the project at
release 1.3-M1. It gave rows D1 to D11. The locked limits were found right.
Their goal names match the bench's ``FIGURE engines`` and ``FIGURE
cycles_per_packet``, and sign-off fails only above 1.5 times the cell setting.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - D1
     - serious
     - The interface tied the error responses to ``REVISION`` (the base
       layers, reading 0, always answer OKAY), and the bench expects SLVERR
       only when its metal revision is not 0. The derivative's RTL answers
       SLVERR with ``REVISION`` 0, so the axil and both reset runs fail, and
       with the metal revision set to 1 the ``REVISION`` check fails instead.
     - The error responses follow the layer set: metal revision 1 of the
       one-engine tile and every revision of the two-engine tile. The bench
       takes its expectation from ``STATUS.ENGINES`` and its metal revision.
       The one-engine ``rtl/`` and ``tb/`` stay as released, and the
       derivative's sources are copies. Interface document, Error responses.
     - ``+test=axil``, ``+test=core_reset`` and ``+test=lite_reset`` on both
       derivative revisions with the SLVERR checks live and ``REVISION`` 0,
       and the one-engine metal patch's CI steps unchanged: the derivative's
       bench passes every run on both revisions with ``REVISION`` 0 and the
       SLVERR checks live (``--only design,bench,goals``), and the metal
       revision's bench passes (``signoff/ppe_tile_metal.toml --only
       design,bench``). The bench also holds the engine count of its layer
       set and fails on one-engine RTL in the derivative's copy.
   * - D2
     - serious
     - ``FEATURES`` holds bit 0 (``HASH``) alone, and the axil run expects
       exactly that after a write of all ones. ``eco/hash.patch`` adds its
       case item beside the 0x0008 decode. An engine field in ``FEATURES``
       fails the base derivative's bench, and through the patch the flow-hash
       derivative reads ``HASH`` 0, so every hashed packet mismatches.
     - ``FEATURES`` is unchanged. ``STATUS.ENGINES`` (bits 1:0, from the
       parameter) already reads 2.
     - ``+test=axil`` on both derivative revisions, with ``STATUS.ENGINES``
       2 and ``FEATURES`` exactly 0 or 1, and the flow-hash copy patched
       without fuzz: both revisions read ``STATUS.ENGINES`` 2 and
       ``FEATURES`` 0 and 1, and ``eco/hash.patch`` applies with ``-F0`` on
       the derivative's copy.
   * - D3
     - minor
     - make forced ``ENGINES`` on synthesis and on the equivalence reference
       from ``rtl/ppe_tile.sv``, so a derivative copy whose default is 2 was
       synthesized with one engine, and a change of that file made every
       one-engine target two-engine.
     - The forced value is read from the copy's ``ppe_tile.sv``.
     - ``make e2-synth`` (13 macros, 74,674 cells, 76,083 with the register
       slices) and the equivalence of the derivative's placed netlist: proved
       for both revisions (``make e2-equivalence`` and
       ``e2-hash-equivalence``, 13 boxes compared at their pins).
   * - D4
     - minor
     - The crossings were those of the one-engine layout. With the egress
       banks in the centre column, engine 0's finished headers travel a short
       way, and the long 256-bit crossings are the ingress to engine 1's
       header windows and the egress banks to the output stage by the east
       pins.
     - The crossings are restated from the derivative's floorplan, each
       through a register slice. Held at mid-span, the slices overflowed the
       strips round the bank column, so they stand where the placer puts
       them. Plan, Crossings and register slices.
     - Placed slack and length of each crossing (``make e2-stage-slack``):
       +587.9 ps over 256.7 um to the ingress slice and +260.0 ps over
       171.5 um from it to engine 1's window memory; +715.9 ps over 175.3 um
       from the egress banks to the egress slice and +483.7 ps over 102.5 um
       from it to the output stage.
   * - D5
     - minor
     - "Close in one cycle" merged X and F1, although the target is
       registered at the end of X and F1 starts from it in the next cycle. At
       one engine X alone arrived at 1,030 ps against 1,111 ps.
     - X and F1 are read as separate stages of each engine (``make
       e2-stage-slack``).
     - Placed X slack of +82.1 ps (engine 0) and +93.4 ps (engine 1), F1
       slack of +513.8 ps and +437.6 ps, at SS on the release floorplan's
       placement (``make e2-stage-slack``).
   * - D6
     - minor
     - The planned trunk through the bank column added about 50 ps of
       insertion in the one-engine trial, where insertion is already 350.8 ps
       against 300 ps with about half the flops.
     - The plan states the insertion expected from the tree's depth, and a
       trunk is used only where a trial on the derivative favours it.
     - The project's clock check at SS on the derivative's extracted
       parasitics: 74.4 ps skew and 385.3 ps insertion (base), 72.6 ps and
       404.6 ps (flow-hash) with the one-engine tree settings, against 40 and
       300 ps. No trunk trial was run, so the targets stay open
       (``signoff/pending``).
   * - D7
     - minor
     - The one-engine sizing gave 46.0% planned and 51.1% routed at release
       1.0.
     - The outline is sized with release 1.3's growth from the scan netlist
       to the routed cells (about 1.21 times), and the die area is locked
       after both revisions have routed.
     - ``scripts/utilization.py`` on both revisions' routed layouts: 44.7%
       (base) and 45.3% (flow-hash) in the 672-row outline. The first outline
       (664 rows, sized before the slices) routed the base at 46.0%, over
       the bound.
   * - D8
     - minor
     - The base-layer digest cannot show a one-engine layout unchanged when
       only its routing moved.
     - A digest of each one-engine release's whole final DEF, checked by the
       four one-engine sign-off targets.
     - The digest seen to fail on a changed routing setting: it failed on a
       rebuild with the M2 reserve at global route raised from 0.20 to 0.25,
       and it passed on clean rebuilds of all four one-engine release
       databases (Whole-DEF digests record).
   * - D9
     - minor
     - Hold targets taken from the hold-cell reading could lower the 15 ps
       floor that row E4 set for metal-only changes.
     - The floor may rise and never falls. Plan, Two-engine derivative.
     - Hold at FF in sign-off on both revisions: +19.6 ps (base) and +16.3
       ps (flow-hash), over the 15 ps floor, with the margin raised to 25 ps.
   * - D10
     - minor
     - A flow-hash configuration named after its file makes the lock check
       look for a limits file that does not exist, and the one-engine
       response allowances do not hold in the derivative, which answers
       SLVERR.
     - Names ``ppe_tile_e2`` and ``ppe_tile_e2-hash``, both including
       ``signoff/ppe_tile_e2.limits.toml``, with the response allowances left
       out.
     - ``signoff run --only lock,design,bench`` on both derivative
       configurations: lock, design and bench pass on both.
   * - D11
     - minor
     - CI checked nothing of the derivative.
     - CI runs the derivative's structure and bench checks within its time
       limit.
     - CI run time with those steps: 16 of 16 steps passed in about 24
       minutes, run at low priority beside a sign-off run (commit 1ea3aa1).

The derivative's hold and clock recovery job (towards release E2-1.1) was
reviewed in the same way by one reader who had no part in it, from the
requirements, the plan and the job at release E2-1.0. It gave rows G1 to G8,
five of them serious. The review eased no requirement.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - G1
     - serious
     - Margins taken from the tree stage to the final parasitics miss the
       repair at global route, which pads again to the margin, and a run
       judged at global route can leave one endpoint under the floor, after
       which the routed round pads every endpoint it reaches.
     - A margin for each class of endpoint from its worst loss between the
       repair's own view at global route (written by that stage) and the
       final parasitics, in both revisions, set in the repair sessions only;
       runs judged after the routed round.
     - Derivative hold repair by endpoint class record: nine runs; the
       routed round added 3,634 and 3,526 cells in runs 1 and 2 and none in
       runs 3, 4, 8 and 9. FF hold in the project's own one-corner view of
       run 8: at least 19.06 ps in the base, 14.65 ps at two flow-hash
       outputs. The release E2-1.1 sign-off of the same layouts reads
       +15.4 ps (base) and +12.8 ps (flow-hash, two memory inputs), the
       latter under the floor (``signoff/pending``).
   * - G2
     - serious
     - Margins read on E2-1.0's tree are void once the tree changes, and
       routed skew moves 20 to 30 ps between netlists.
     - Trees first, ranked on global routes and confirmed on the final
       parasitics of both revisions, kept only under the keep rule; margins
       read on the tree that is kept.
     - Derivative clock tree trials record: five structures; the best on
       global routes (split gates, slower leaves) read 2 to 8 ps more skew
       than E2-1.0 on three of four final builds and was not kept. The
       margins at this commit were read on builds of the tree that is kept
       (runs 4 to 8 of the hold record).
   * - G3
     - serious
     - Six whole sign-off runs and six layouts pass the session's six hours
       together with the job's own rebuilds.
     - The release figures come from one ``make signoff`` in a session of
       its own, its length estimated first.
     - Estimated at about four and a half hours (plan, section
       Release runs). Release E2-1.1 sign-off record: one ``make signoff``
       in a clean clone of commit 449c685, started at the beginning of a
       session of its own; its length and verdicts are in that record.
   * - G4
     - serious
     - The pin order check compares two new builds, so a base pin moved by
       a placement change passes every check.
     - E2-1.0's slot (die and pin order) committed from its rebuild, and the
       later base checked against it.
     - ``make e2-signoff`` runs ``scripts/slot_check.py`` against
       ``eco/e2_1_0_slot.csv``; a moved pin fails it
       (``tests/cases/slot``, in the own checks) and the E2-1.0 rebuild
       passes it.
   * - G5
     - serious
     - No E2-1.0 database is kept and only the base has a whole-DEF digest,
       and a rebuild at another thread count gives another layout.
     - E2-1.0 rebuilt at eight threads from its commit with ``build/``
       empty; the base matched against f7d6a0e9 and the flow-hash
       revision's sign-off figures against their rows before the digests
       were committed.
     - Release E2-1.0 rebuilt record: base digest f7d6a0e9 matched, base
       sign-off rows equal; flow-hash ``SIGNOFF PASS`` with its rows equal;
       both digests committed after that.
   * - G6
     - minor
     - The tree's keep rule and the release's setup rule disagreed.
     - One rule: within 10 ps of E2-1.0, or the path and cause stated.
     - Sign-off slack at SS of the release run; the candidate's in the hold
       record.
   * - G7
     - minor
     - A split or copied clock gate can lose its test enable or its opening
       after a synchronized reset, and copies cost hold cells.
     - Copies keep both; equivalence on each trial before it is judged.
     - The split gates took the clock, enable and test enable nets of their
       originals. The project's equivalence job on the trial's tree netlist
       gave no answer (inconclusive), the sign-off command's equivalence
       check passed on its routed netlist; the tree was not kept.
   * - G8
     - minor
     - The job compared with release 1.2's scan hold cells, which had no
       floor, and added ``lite_clk`` spares cost clock load and sit on no
       chain.
     - Release 1.3's figures at 20 ps as the yardstick; the cost of added
       spares reported.
     - Spare lite_clk flops record and the inventory record: cells, area and
       clock pin load of the added spares.
