Random runs in the Verilator build
==================================

The two random bench runs failed in the sign-off command's Verilator build of
the bench and passed in the project's simulator. In the second burst of
``+test=random`` the tile held 64 headers with ``hdr_out_tvalid`` high while
``hdr_out_tready`` stayed low for about 42,000 cycles::

    BENCH ERROR cycle 49239 (57905.652 ns): tile not idle after the second burst: 111 beats to send, 64 headers expected

Monitors at the tile's ports showed ``hdr_out_tready`` high in every cycle of the
first burst (sink set to 60%) and in none of the second (25%). The bench drew
the sink's and the lookup request port's readiness through a function with the
random state as an ``inout`` argument, and in that build the state stayed
constant across calls, so every draw gave the same number. A build that only
added a read of the state passed.

The bench now advances both states in its clocked block and draws from them by
a plain function of the state, which keeps the same sequence of numbers. With
that change all twelve runs pass in Verilator (``signoff run --only bench``,
16 of 16 items before the pending rows were removed). ``+test=core_reset``
failed on its watchdog once the sink alone was fixed, because the lookup
request port's readiness had the same fault; it passes with both fixed.

No RTL changed. Gate simulation and the mutant draw, which repeat the bench,
were run again after the fix (see the run table).

The same fault left the bench's other draws constant (source gaps, lookup
latencies, stale tags), since they passed the state the same way. Every draw
now goes through a small random-stream class. All twelve runs pass in
Verilator and in the four-state simulator, and the mutant draw catches 25 of
30 over all modules (83.3%, against 80% before) and passes in control logic
(``signoff run --only lock,design,bench,coverage,mutants``).
