const
  ENGINES: 2;
  THREADS: 1;
  EGRESS_SLOTS: 3;
  QUEUE_DEPTH: 1;
  LATENCY: 2;

  -- make experiments sets this to LATENCY - 2
  QUIET: LATENCY;

  PIDS: EGRESS_SLOTS + 1;

type
  Engine: 0..ENGINES - 1;
  Thread: 0..THREADS - 1;
  Window: 0..1;
  ResultSlot: 0..1;
  EgressSlot: 0..EGRESS_SLOTS - 1;
  Count: 0..EGRESS_SLOTS;
  Pid: 0..PIDS - 1;
  Age: 0..LATENCY;
  QuietCount: 0..QUIET;
  QueueIndex: 0..QUEUE_DEPTH - 1;
  QueueCount: 0..QUEUE_DEPTH;

  WindowState: enum { W_FREE, W_FILLING, W_FULL };
  Phase: enum { T_IDLE, T_LKUP, T_LKWAIT, T_PARKED, T_DONE };

  HeaderWindow: record
    state: WindowState;
    pid: Pid;
    slot: EgressSlot;
  end;

  Result: record
    pid: Pid;
    stale: boolean;
  end;

  ThreadState: record
    phase: Phase;
    current: Window;
    windows: array [Window] of HeaderWindow;
    waiting: array [ResultSlot] of boolean;
    results: array [ResultSlot] of Result;
  end;

  Request: record
    thread: Thread;
    slot: ResultSlot;
    pid: Pid;
  end;

  Queue: record
    count: QueueCount;
    entries: array [QueueIndex] of Request;
  end;

  -- one request from before the last reset and one after it, per tag
  Lookup: record
    live: boolean;
    pid: Pid;
    age: Age;
    stale: boolean;
    stale_age: Age;
  end;

  EgressEntry: record
    full: boolean;
    pid: Pid;
  end;

var
  threads: array [Engine] of array [Thread] of ThreadState;

  -- ingress
  ingress_busy: boolean;
  ingress_engine: Engine;
  ingress_thread: Thread;
  ingress_window: Window;
  egress_tail: EgressSlot;
  egress_count: Count;

  -- lookup interface
  queues: array [Engine] of Queue;
  outstanding: array [Engine] of array [Thread] of array [ResultSlot] of boolean;
  quiet: QuietCount;

  -- lookup engine outside the tile
  lookups: array [Engine] of array [Thread] of array [ResultSlot] of Lookup;

  -- egress
  egress: array [EgressSlot] of EgressEntry;
  egress_head: EgressSlot;

  -- reset and environment
  reset_pending: boolean;
  in_reset: boolean;
  inputs_stopped: boolean;

  -- ghost arrival numbers
  next_pid: Pid;
  expected_pid: Pid;

function next_slot(s: EgressSlot): EgressSlot;
begin
  return (s + 1) % EGRESS_SLOTS;
end;

function next_pid_of(p: Pid): Pid;
begin
  return (p + 1) % PIDS;
end;

function drained(): boolean;
begin
  return !ingress_busy & egress_count = 0 &
    forall e: Engine do forall t: Thread do
      threads[e][t].phase = T_IDLE &
      forall w: Window do threads[e][t].windows[w].state = W_FREE endforall
    endforall endforall;
end;

procedure clear_thread(var thread: ThreadState);
begin
  thread.phase := T_IDLE;
  thread.current := 0;
  for w: Window do
    thread.windows[w].state := W_FREE;
    undefine thread.windows[w].pid;
    undefine thread.windows[w].slot;
  endfor;
  for s: ResultSlot do
    thread.waiting[s] := false;
    undefine thread.results[s];
  endfor;
end;

procedure clear_tile();
begin
  for e: Engine do
    for t: Thread do
      clear_thread(threads[e][t]);
      for s: ResultSlot do
        outstanding[e][t][s] := false;
      endfor;
    endfor;
    queues[e].count := 0;
    undefine queues[e].entries;
  endfor;
  ingress_busy := false;
  undefine ingress_engine;
  undefine ingress_thread;
  undefine ingress_window;
  egress_tail := 0;
  egress_count := 0;
  egress_head := 0;
  for s: EgressSlot do
    egress[s].full := false;
    undefine egress[s].pid;
  endfor;
end;

startstate
begin
  clear_tile();
  quiet := 0;
  for e: Engine do for t: Thread do for s: ResultSlot do
    lookups[e][t][s].live := false;
    lookups[e][t][s].stale := false;
    undefine lookups[e][t][s].pid;
    undefine lookups[e][t][s].age;
    undefine lookups[e][t][s].stale_age;
  endfor endfor endfor;
  reset_pending := false;
  in_reset := false;
  inputs_stopped := false;
  next_pid := 0;
  expected_pid := 0;
end;

-- clock edge
rule "tick"
  !exists e: Engine do exists t: Thread do exists s: ResultSlot do
     (lookups[e][t][s].live & lookups[e][t][s].age = LATENCY) |
     (lookups[e][t][s].stale & lookups[e][t][s].stale_age = LATENCY)
   endexists endexists endexists
==>
begin
  for e: Engine do for t: Thread do for s: ResultSlot do
    alias l: lookups[e][t][s] do
      if l.live then
        l.age := l.age + 1;
      endif;
      if l.stale then
        l.stale_age := l.stale_age + 1;
      endif;
    endalias;
  endfor endfor endfor;

  if reset_pending then
    -- the lookup engine keeps every request it has taken
    clear_tile();
    for e: Engine do for t: Thread do for s: ResultSlot do
      alias l: lookups[e][t][s] do
        if l.live then
          assert !l.stale "two requests from before a reset on one tag";
          l.stale := true;
          l.stale_age := l.age;
          l.live := false;
          undefine l.pid;
          undefine l.age;
        endif;
      endalias;
    endfor endfor endfor;
    quiet := 0;
    in_reset := true;
    reset_pending := false;
    expected_pid := next_pid;
  elsif in_reset then
    in_reset := false;
    quiet := QUIET;
  elsif quiet > 0 then
    quiet := quiet - 1;
  endif;
end;

rule "core reset"
  !inputs_stopped & !reset_pending & !in_reset
==>
begin
  reset_pending := true;
end;

rule "inputs stop"
  !inputs_stopped
==>
begin
  inputs_stopped := true;
end;

-- ingress
ruleset e: Engine; t: Thread do
  rule "ingress first beat"
    !inputs_stopped & !in_reset & !ingress_busy & egress_count < EGRESS_SLOTS &
    (threads[e][t].windows[0].state = W_FREE | threads[e][t].windows[1].state = W_FREE)
  ==>
  var w: Window;
  begin
    if threads[e][t].windows[threads[e][t].current].state = W_FREE then
      w := threads[e][t].current;
      assert threads[e][t].windows[1 - w].state = W_FREE "next window held while current free";
    else
      w := 1 - threads[e][t].current;
    endif;

    threads[e][t].windows[w].state := W_FILLING;
    threads[e][t].windows[w].pid := next_pid;
    threads[e][t].windows[w].slot := egress_tail;
    assert !egress[egress_tail].full "egress slot assigned while full";

    next_pid := next_pid_of(next_pid);
    egress_tail := next_slot(egress_tail);
    egress_count := egress_count + 1;
    ingress_busy := true;
    ingress_engine := e;
    ingress_thread := t;
    ingress_window := w;
  end;
endruleset;

-- the sender finishes a header it has started even after inputs stop
rule "ingress second beat"
  ingress_busy & !in_reset
==>
begin
  alias window: threads[ingress_engine][ingress_thread].windows[ingress_window] do
    assert window.state = W_FILLING "second beat into a window not being filled";
    window.state := W_FULL;
  endalias;
  ingress_busy := false;
  undefine ingress_engine;
  undefine ingress_thread;
  undefine ingress_window;
end;

-- threads running the two-lookup program
ruleset e: Engine; t: Thread do
  alias thread: threads[e][t] do

  rule "dispatch"
    !in_reset & thread.phase = T_IDLE & thread.windows[thread.current].state = W_FULL
  ==>
  begin
    thread.phase := T_LKUP;
    undefine thread.results;
  end;

  rule "lkup slot 0"
    !in_reset & thread.phase = T_LKUP & queues[e].count < QUEUE_DEPTH
  ==>
  begin
    assert !thread.waiting[0] "lookup to a slot still outstanding";
    queues[e].entries[queues[e].count].thread := t;
    queues[e].entries[queues[e].count].slot := 0;
    queues[e].entries[queues[e].count].pid := thread.windows[thread.current].pid;
    queues[e].count := queues[e].count + 1;
    outstanding[e][t][0] := true;
    thread.waiting[0] := true;
    thread.phase := T_LKWAIT;
  end;

  rule "lkwait slot 1"
    !in_reset & thread.phase = T_LKWAIT & queues[e].count < QUEUE_DEPTH
  ==>
  begin
    assert !thread.waiting[1] "lookup to a slot still outstanding";
    queues[e].entries[queues[e].count].thread := t;
    queues[e].entries[queues[e].count].slot := 1;
    queues[e].entries[queues[e].count].pid := thread.windows[thread.current].pid;
    queues[e].count := queues[e].count + 1;
    outstanding[e][t][1] := true;
    thread.waiting[1] := true;
    thread.phase := T_PARKED;
  end;

  rule "wake"
    !in_reset & thread.phase = T_PARKED & !thread.waiting[0] & !thread.waiting[1]
  ==>
  begin
    thread.phase := T_DONE;
  end;

  rule "done"
    !in_reset & thread.phase = T_DONE
  ==>
  var w: Window;
  begin
    w := thread.current;
    alias window: thread.windows[w] do
      assert window.state = W_FULL "done without a full window";
      assert !egress[window.slot].full "done into an occupied egress slot";

      -- data
      for s: ResultSlot do
        assert !isundefined(thread.results[s].pid) "header released without its result";
        assert !thread.results[s].stale "header carries a response from before the reset";
        assert thread.results[s].pid = window.pid "header carries another packet's result";
      endfor;

      egress[window.slot].full := true;
      egress[window.slot].pid := window.pid;
      window.state := W_FREE;
      undefine window.pid;
      undefine window.slot;
    endalias;
    undefine thread.results;
    thread.current := 1 - w;
    thread.phase := T_IDLE;
  end;

  endalias;
endruleset;

-- lookup interface sends the head of a queue
ruleset e: Engine do
  rule "request taken"
    !in_reset & quiet = 0 & queues[e].count > 0
  ==>
  begin
    alias l: lookups[e][queues[e].entries[0].thread][queues[e].entries[0].slot] do
      assert !l.live "request sent for a slot already in flight";
      l.live := true;
      l.pid := queues[e].entries[0].pid;
      l.age := 0;
    endalias;

    for q: QueueIndex do
      if q < queues[e].count - 1 then
        queues[e].entries[q] := queues[e].entries[q + 1];
      endif;
    endfor;
    queues[e].count := queues[e].count - 1;
    undefine queues[e].entries[queues[e].count];
  end;
endruleset;

procedure respond(e: Engine; t: Thread; s: ResultSlot; pid: Pid; stale: boolean);
begin
  if !in_reset & quiet = 0 & outstanding[e][t][s] then
    outstanding[e][t][s] := false;
    alias thread: threads[e][t] do
      assert thread.waiting[s] "response to a thread not waiting on that slot";
      assert !stale "stale response delivered after a core reset";
      assert thread.windows[thread.current].pid = pid "response delivered to another packet";
      thread.waiting[s] := false;
      thread.results[s].pid := pid;
      thread.results[s].stale := stale;
    endalias;
  endif;
end;

-- lookup engine answers any request, in any order
ruleset e: Engine; t: Thread; s: ResultSlot do
  alias l: lookups[e][t][s] do

  rule "response"
    l.live & l.age >= 1
  ==>
  begin
    respond(e, t, s, l.pid, false);
    l.live := false;
    undefine l.pid;
    undefine l.age;
  end;

  rule "stale response"
    l.stale & l.stale_age >= 1
  ==>
  begin
    respond(e, t, s, 0, true);
    l.stale := false;
    undefine l.stale_age;
  end;

  endalias;
endruleset;

-- egress releases in slot order
rule "egress release"
  !in_reset & egress_count > 0 & egress[egress_head].full
==>
begin
  assert egress[egress_head].pid = expected_pid "header released out of arrival order";
  expected_pid := next_pid_of(expected_pid);
  egress[egress_head].full := false;
  undefine egress[egress_head].pid;
  egress_head := next_slot(egress_head);
  egress_count := egress_count - 1;
end;

-- ownership
invariant "one packet per egress slot"
  forall e1: Engine do forall t1: Thread do forall w1: Window do
    threads[e1][t1].windows[w1].state = W_FREE |
    (!egress[threads[e1][t1].windows[w1].slot].full &
     forall e2: Engine do forall t2: Thread do forall w2: Window do
       (e1 = e2 & t1 = t2 & w1 = w2) |
       threads[e2][t2].windows[w2].state = W_FREE |
       (threads[e2][t2].windows[w2].slot != threads[e1][t1].windows[w1].slot &
        threads[e2][t2].windows[w2].pid != threads[e1][t1].windows[w1].pid)
     endforall endforall endforall)
  endforall endforall endforall;

invariant "next window only behind a current one"
  forall e: Engine do forall t: Thread do
    threads[e][t].windows[threads[e][t].current].state != W_FREE |
    threads[e][t].windows[1 - threads[e][t].current].state = W_FREE
  endforall endforall;

invariant "egress count matches the slots held"
  egress_count =
    (egress_tail + EGRESS_SLOTS - egress_head) % EGRESS_SLOTS +
    (egress_count = EGRESS_SLOTS & egress_tail = egress_head ? EGRESS_SLOTS : 0);

invariant "one live request per result slot"
  forall e: Engine do forall t: Thread do forall s: ResultSlot do
    outstanding[e][t][s] = threads[e][t].waiting[s] &
    (lookups[e][t][s].live ->
     !exists q: QueueIndex do
       q < queues[e].count & queues[e].entries[q].thread = t &
       queues[e].entries[q].slot = s endexists)
  endforall endforall endforall;

-- deadlock: once inputs stop the tile drains without a reset
liveness "tile drains"
  drained();
