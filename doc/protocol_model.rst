Merlon-PPE protocol models
==========================

Packet order from the ingress through the threads to the in-order egress, with
lookup tags and the core reset, is model-checked in Murphi before the ingress,
egress, lookup interface and scheduler RTL is written. Two models in ``model/``
cover it. ``order.m`` is the message model of the tile and the lookup engine.
``sched.m`` is the scheduler pipeline of one engine, cycle by cycle. Both are
built with Rumur 2025.02.02, compiled with ``cc -O2 -mcx16`` and run by
``make model`` (``make -C model``) outside CI. ``make -C model experiments``
reruns each model with one rule of the design switched off and passes only if
the checker finds the counterexample listed below.

Message model
-------------

The model contains the ingress, the threads, the lookup interface, the lookup
engine outside the tile and the egress. Every actor step is one atomic rule, and
a ``tick`` rule stands for the clock edge. A request taken at the lookup request
port is answered at least one and at most ``LATENCY`` ticks later, because a tick
is disabled while a request of that age is unanswered. Any two steps of
different actors interleave freely between ticks.

.. list-table::
   :header-rows: 1

   * - actor
     - behaviour in the model
   * - ingress
     - assigns an arrival number and the egress slot at the tail pointer with the
       first beat, and writes the thread's current window if free, else its next
       window. It stops at ``EGRESS_SLOTS`` headers in the tile. The window is
       full after the second beat
   * - thread
     - dispatches its current window when full, then runs ``LKUP`` to slot 0,
       ``LKWAIT`` to slot 1 and ``DONE``. ``DONE`` writes the header to its egress
       slot and makes the next window current
   * - lookup interface
     - one queue per engine, the outstanding bit per engine, thread and slot
       (set when the request enters the queue, cleared by the delivered
       response), the quiet period, and the drop of every other response
   * - lookup engine
     - answers the requests it has taken in any order, including requests taken
       before a core reset
   * - egress
     - releases the slot at the head pointer when it is full
   * - core reset
     - requested at any step, takes effect at the next tick, lasts one cycle and
       empties the tile. The quiet period of ``QUIET`` ticks starts when it ends

.. list-table:: Sizes
   :header-rows: 1

   * - constant
     - value
     - reason
   * - ``ENGINES`` x ``THREADS``
     - 2 x 1, two windows each
     - two engines finish out of order, and each thread holds a next packet
   * - ``EGRESS_SLOTS``
     - 3
     - fewer than the four windows, so the egress limit stops the ingress
   * - ``QUEUE_DEPTH``
     - 1
     - fewer than the two lookups of a thread, so a full queue stalls it
   * - ``LATENCY``, ``QUIET``
     - 2, 2
     - the smallest latency at which a stale response can outlive the reset

The model checks:

* ownership: a window, an egress slot and a live request per result slot each
  belong to at most one packet, and the lookup interface's outstanding bits equal
  the threads' own;
* data: a delivered response is neither from before a reset nor for another
  packet, and ``DONE`` releases a header only with both of its own results;
* order: the egress releases arrival numbers in sequence, with a core reset
  moving the expected number past every header it discards;
* messages: a beat into a window not being filled, a response to a thread not
  waiting on that slot, and ``DONE`` into an occupied egress slot are errors;
* deadlock: from every reachable state the tile can drain without a reset. A
  rule ``inputs stop`` disables the ingress and the reset, and the liveness
  property requires an empty tile to stay reachable.

Scheduler model
---------------

The model runs one engine with two threads and two register sets for one cycle
per rule. The inputs of a cycle are the bundle that the active thread presents
in D, one lookup response, one ingress window write and the ready thread that a
free set loads. Each thread has a table entry (idle, ready, in a set, parked,
finishing) with its outstanding bits and a lookup request on its way to W. Each
set has a mode (free, waiting to save, saving, loading, loaded), an owner, a
valid bit per word and dirty bits for the context and window words. The context,
window and lookup-result memories each take one access per cycle.

.. list-table::
   :header-rows: 1

   * - rule
     - model
   * - lookup-result memory
     - a response is written in the cycle it arrives, and a result load waits
   * - window memory
     - the ingress write goes first, then the sets in order (set 0 before set 1),
       whether they save or load
   * - context memory
     - the sets in order, whether they save or load
   * - dispatch
     - a parked thread is ready when both outstanding bits are clear, no request
       is on its way to W and its set is saved
   * - park
     - decoded in D. Fetch turns to the lowest set that is loading or loaded, and
       its first bundle issues two cycles later. The parking bundle writes its
       registers and window at the end of X and its lookup request at W
   * - D stall
     - a bundle issues only when every word of the active set is valid
   * - new packet
     - its registers load as zero without a read, and its result slots without
       a read, because they read unknown values

Ghost versions of each thread's context and window are kept beside the words of
the sets and memories. The model checks that a thread runs only from a set whose
every word is its own and current, that a load never reads a context or window
that was not saved or was overwritten, that a result slot is loaded only after
its response is written and no response can land between the load and the
dispatch, that the parking bundle writes only its own set, that no thread is in
two sets, and that the engine can drain once the ingress stops.

Runs
----

The runs below were made with ``make -C model all experiments`` on two checker
threads. Each state of the message model is 177 bits and of the scheduler model
132 bits. The two threads search in parallel, so the number of states before a
counterexample changes from run to run.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - states
     - rules fired
     - time
   * - ``order``
     - no error
     - 1,966,928
     - 8,126,748
     - 92 s
   * - ``sched``
     - no error
     - 492,586
     - 3,597,449
     - 73 s
   * - ``order_QUIET`` (``QUIET`` = ``LATENCY`` - 2)
     - stale response delivered
     - 1,086
     - 2,581
     - under 1 s
   * - ``sched_SAVE_DURING_X``
     - park writes into a saved set
     - 61
     - 112
     - under 1 s
   * - ``sched_READY_BEFORE_SAVE``
     - one thread in two sets
     - 494
     - 1,442
     - under 1 s
   * - ``sched_SAVE_FINISHED``
     - one thread in two sets
     - 495
     - 1,424
     - under 1 s
   * - ``sched_ZERO_NOT_SAVED``
     - load reads a context not yet saved
     - 628
     - 1,738
     - under 1 s
   * - ``sched_DONE_IGNORES_LOOKUPS``
     - a loaded thread waits on a lookup
     - 590
     - 1,885
     - under 1 s

The message model was also run with ``QUIET`` = ``LATENCY`` - 1 by hand, and
found no error (1,964,672 states, 84 s).

Decisions
---------

The interface document did not yet fix the following, and the models assume
them. The RTL must follow them.

.. list-table::
   :header-rows: 1

   * - unit
     - decision
   * - ingress
     - The arrival number and egress slot are assigned with the first beat. A
       first beat is taken only while the egress holds fewer than 64 headers and
       the chosen engine has a thread with a free window. The current window is
       filled if free, else the next window
   * - egress
     - ``DONE`` always finds its slot free, because the slot was reserved at the
       ingress. Release follows the head pointer only
   * - lookup interface
     - The outstanding bit is set when a request enters the queue and cleared
       by its delivered response. A response is delivered only outside the reset
       and the quiet period and with its bit set. Queued requests keep their bits
       through the quiet period and are sent when it ends
   * - lookup interface
     - The quiet period is counted from the cycle in which the synchronized reset
       ends. With a reset of one cycle the model needs ``QUIET`` of at least
       ``LATENCY`` - 1, so ``QUIET_CYCLES`` equal to the maximum lookup latency
       leaves the reset length as margin. A count that starts when the reset
       begins must add the reset length
   * - scheduler
     - The save of a parked set starts only after the parking bundle has left
       W, because X still writes the set's registers and window
   * - scheduler
     - A parked thread becomes ready only when its own set has been saved, so it
       is never loaded into the other set from a stale context
   * - scheduler
     - A finished set (``DONE``) is freed without a save, because the ingress may
       already have written the next header into that window word
   * - scheduler
     - The zero registers of a new packet are marked dirty when they load, so the
       first save writes them. Otherwise a reload after the first park reads the
       previous packet's registers
   * - scheduler
     - ``DONE`` with a lookup outstanding ends the packet, but the thread takes
       its next packet only when every lookup of the finished one is answered.
       The late response is written to the result word and the new packet reads
       that slot as unknown until its own lookup is answered

Counterexamples
---------------

Each counterexample below is a testbench scenario in the verification plan.

.. list-table::
   :header-rows: 1

   * - run
     - trace
     - answered by
   * - ``order_QUIET``
     - Engine 1 thread 0 issues ``LKUP`` to slot 0, and the request is taken in the
       cycle in which the core reset is requested. The reset takes effect at the
       next edge and lasts one cycle, and no quiet period follows. A new header
       lands on the same thread, issues ``LKUP`` to slot 0, and the old response
       arrives at the maximum latency and is delivered to it
     - the quiet period of the Resets section, counted from the end of the reset
   * - ``sched_SAVE_DURING_X``
     - Thread 0 parks on ``LKWAIT``. Its set is saved and freed in the cycle in
       which the parking bundle is in X, so the X write lands in a freed set
     - save after W
   * - ``sched_READY_BEFORE_SAVE``
     - Thread 0 parks on ``LKWAIT`` with a register write and a rewrite, its
       response comes two cycles later, and it is loaded into the other set
       while its dirty words are still being saved
     - ready only when saved
   * - ``sched_SAVE_FINISHED``
     - Thread 0 ends with ``DONE`` after a rewrite. The ingress writes its next
       header into the window memory ahead of the save, which then waits for the
       port and would write the finished window over the new header
     - no save of a finished set
   * - ``sched_ZERO_NOT_SAVED``
     - Thread 0 starts a packet with zero registers, parks on ``LKWAIT`` without a
       register write, and is reloaded from a context word that was never written
     - zero registers dirty
   * - ``sched_DONE_IGNORES_LOOKUPS``
     - Thread 0 issues ``LKUP`` and then ``DONE`` one cycle later. Its next packet
       is loaded while the request is still on its way to W
     - next packet after the last response

What the models leave out
-------------------------

The message model runs one thread per engine and three egress slots, so it does
not show two threads of one engine competing for the queue. It models one
fixed program with two lookups, no ``WAIT`` and no program that issues to a slot
already outstanding. Header framing by ``tlast``, the AXI4-Lite side, the
counters and the reset of the AXI4-Lite domain are not modelled. The core reset
lasts exactly one cycle, the shortest case. The ingress writes and lookup results
carry ghost arrival numbers instead of data.

The scheduler model runs one engine with two threads and two sets, one context
word and one window word per thread, no descriptor words and no lookup queue, so
a request is never held at W. It has no core reset, because the message model
covers it. A bundle stalls in D until every word of its set is valid rather than
only on the word it reads. Register writes and rewrites are modelled only in the
parking bundle, since those of other bundles land in the active set, which the
checks already cover. Instruction fetch, bank conflicts and the second engine
are outside it. The experiment ``sched_SAVE_DURING_X`` uses a parking bundle
without writes, so it shows the set freed under the X stage rather than a
lost register value.
