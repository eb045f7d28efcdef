const
  THREADS: 2;
  SETS: 2;
  VERSIONS: 2;

  -- experiment switches, all false in the design
  SAVE_DURING_X: false;
  READY_BEFORE_SAVE: false;
  SAVE_FINISHED: false;
  ZERO_NOT_SAVED: false;
  DONE_IGNORES_LOOKUPS: false;

type
  Thread: 0..THREADS - 1;
  SetIndex: 0..SETS - 1;
  ActiveIndex: 0..SETS;
  ResultSlot: 0..1;
  Version: 0..VERSIONS - 1;
  Countdown: 0..2;

  -- bundle in D: 0 none, 3 lkup slot 0, 4 lkwait slot 1, 5 lkwait slot 1 with
  -- register write and rewrite, 7 done with rewrite. Register writes and rewrites of
  -- other bundles land in the active set like those of 5 and are left out.
  Bundle: 0..7;
  -- response this cycle: 0 none, else 1 + 2 * thread + slot
  Response: 0..2 * THREADS;
  -- ingress write this cycle: a thread, or THREADS for none
  Ingress: 0..THREADS;

  ThreadPhase: enum { T_IDLE, T_READY, T_IN_SET, T_PARKED, T_FINISHING };
  SetMode: enum { S_FREE, S_SAVE_WAIT, S_SAVING, S_LOADING, S_LOADED };

  Word: record
    valid: boolean;
    thread: Thread;
    version: Version;
  end;

  ResultWord: record
    valid: boolean;
    thread: Thread;
  end;

  RegisterSet: record
    mode: SetMode;
    owner: Thread;
    finished: boolean;
    context: Word;
    window: Word;
    results: array [ResultSlot] of ResultWord;
    context_dirty: boolean;
    window_dirty: boolean;
  end;

  ThreadState: record
    phase: ThreadPhase;
    fresh: boolean;
    waiting: array [ResultSlot] of boolean;
    request: array [ResultSlot] of Countdown;
    -- ghost: the thread's own latest values
    context_now: Version;
    window_now: Version;
    answered: array [ResultSlot] of boolean;
  end;

var
  threads: array [Thread] of ThreadState;
  sets: array [SetIndex] of RegisterSet;
  active: ActiveIndex;
  switch_wait: Countdown;

  -- single-port memories, one word per thread and slot
  context_memory: array [Thread] of Version;
  window_memory: array [Thread] of Version;

  -- parking bundle in X or W
  park_valid: boolean;
  park_in_x: boolean;
  park_set: SetIndex;
  park_thread: Thread;
  park_done: boolean;
  park_register: boolean;
  park_rewrite: boolean;

  inputs_stopped: boolean;

function next_version(v: Version): Version;
begin
  return (v + 1) % VERSIONS;
end;

procedure clear_set(var s: RegisterSet);
begin
  s.mode := S_FREE;
  undefine s.owner;
  s.finished := false;
  s.context.valid := false;
  undefine s.context.thread;
  undefine s.context.version;
  s.window.valid := false;
  undefine s.window.thread;
  undefine s.window.version;
  for r: ResultSlot do
    s.results[r].valid := false;
    undefine s.results[r].thread;
  endfor;
  s.context_dirty := false;
  s.window_dirty := false;
end;

function set_loaded(s: RegisterSet): boolean;
begin
  return s.context.valid & s.window.valid & s.results[0].valid & s.results[1].valid;
end;

function saving(t: Thread): boolean;
begin
  return exists i: SetIndex do
    (sets[i].mode = S_SAVE_WAIT | sets[i].mode = S_SAVING) & sets[i].owner = t
  endexists;
end;

startstate
begin
  for t: Thread do
    threads[t].phase := T_IDLE;
    threads[t].fresh := false;
    for r: ResultSlot do
      threads[t].waiting[r] := false;
      threads[t].request[r] := 0;
      threads[t].answered[r] := false;
    endfor;
    undefine threads[t].context_now;
    undefine threads[t].window_now;
    undefine context_memory[t];
    undefine window_memory[t];
  endfor;
  for i: SetIndex do
    clear_set(sets[i]);
  endfor;
  active := SETS;
  switch_wait := 0;
  park_valid := false;
  park_in_x := false;
  undefine park_set;
  undefine park_thread;
  undefine park_done;
  undefine park_register;
  undefine park_rewrite;
  inputs_stopped := false;
end;

rule "inputs stop"
  !inputs_stopped
==>
begin
  inputs_stopped := true;
end;

-- one core cycle
ruleset bundle: Bundle; response: Response; ingress: Ingress; load: Thread do
  rule "cycle"
    (response = 0 | threads[(response - 1) / 2].waiting[(response - 1) % 2]) &
    (ingress = THREADS | (!inputs_stopped & threads[ingress].phase = T_IDLE)) &
    bundle != 1 & bundle != 2 & bundle != 6 &
    (bundle = 0 |
     (active != SETS & switch_wait = 0 & set_loaded(sets[active]) &
      (bundle != 3 | (!threads[sets[active].owner].waiting[0] & threads[sets[active].owner].request[0] = 0)) &
      (bundle != 4 & bundle != 5 |
       (!threads[sets[active].owner].waiting[1] & threads[sets[active].owner].request[1] = 0))))
  ==>
  var
    context_port: boolean;
    window_port: boolean;
    result_port: boolean;
    t: Thread;
    r: ResultSlot;
    a: SetIndex;
  begin
    context_port := false;
    window_port := false;
    result_port := false;

    -- lookup response has the result memory first
    if response != 0 then
      t := (response - 1) / 2;
      r := (response - 1) % 2;
      threads[t].waiting[r] := false;
      threads[t].answered[r] := true;
      result_port := true;
    endif;

    -- ingress write of a new header
    if ingress != THREADS then
      t := ingress;
      if isundefined(threads[t].window_now) then
        threads[t].window_now := 0;
      else
        threads[t].window_now := next_version(threads[t].window_now);
      endif;
      window_memory[t] := threads[t].window_now;
      threads[t].context_now := 0;
      threads[t].answered[0] := false;
      threads[t].answered[1] := false;
      threads[t].phase := T_READY;
      threads[t].fresh := true;
      window_port := true;
    endif;

    -- background save and load, set 0 first
    for i: SetIndex do
      alias s: sets[i] do
        -- save starts once the parking bundle has left W, because X still writes the set
        if s.mode = S_SAVE_WAIT &
           (!(park_valid & park_set = i) | (SAVE_DURING_X & !s.finished)) then
          s.mode := S_SAVING;
        endif;

        if s.mode = S_SAVING & s.finished & !SAVE_FINISHED then
          clear_set(s);
        elsif s.mode = S_SAVING then
          if s.context_dirty & !context_port then
            context_memory[s.owner] := s.context.version;
            s.context_dirty := false;
            context_port := true;
          endif;
          if s.window_dirty & !window_port then
            window_memory[s.owner] := s.window.version;
            s.window_dirty := false;
            window_port := true;
          endif;
          if !s.context_dirty & !s.window_dirty then
            clear_set(s);
          endif;
        elsif s.mode = S_LOADING then
          t := s.owner;
          if !s.context.valid & threads[t].fresh then
            -- a new packet starts from zero registers without a read, and they count as
            -- written, or the first save would leave the last packet's registers behind
            s.context.valid := true;
            s.context.thread := t;
            s.context.version := 0;
            s.context_dirty := !ZERO_NOT_SAVED;
          elsif !s.context.valid & !context_port then
            assert !isundefined(context_memory[t]) & context_memory[t] = threads[t].context_now
              "load reads a context not yet saved";
            s.context.valid := true;
            s.context.thread := t;
            s.context.version := context_memory[t];
            context_port := true;
          endif;
          if !s.window.valid & !window_port then
            assert !isundefined(window_memory[t]) & window_memory[t] = threads[t].window_now
              "load reads a window overwritten";
            s.window.valid := true;
            s.window.thread := t;
            s.window.version := window_memory[t];
            window_port := true;
          endif;
          for q: ResultSlot do
            if !s.results[q].valid & (threads[t].fresh | !threads[t].answered[q]) then
              s.results[q].valid := true;
              s.results[q].thread := t;
            elsif !s.results[q].valid & !result_port then
              assert !threads[t].waiting[q] & threads[t].request[q] = 0
                "load reads a result before its response is written";
              s.results[q].valid := true;
              s.results[q].thread := t;
              result_port := true;
            endif;
          endfor;
          if set_loaded(s) then
            s.mode := S_LOADED;
          endif;
        endif;
      endalias;
    endfor;

    -- parking bundle in W, then in X
    if park_valid & !park_in_x then
      t := park_thread;
      if park_done then
        assert sets[park_set].window.thread = t & sets[park_set].window.version = threads[t].window_now
          "done hands over a window that is not its own";
        threads[t].phase := T_FINISHING;
        threads[t].fresh := false;
      else
        threads[t].waiting[1] := true;
      endif;
      park_valid := false;
      undefine park_set;
      undefine park_thread;
      undefine park_done;
      undefine park_register;
      undefine park_rewrite;
    elsif park_valid & park_in_x then
      alias s: sets[park_set] do
        assert !isundefined(s.owner) & s.owner = park_thread & s.mode != S_FREE
          "park writes into a set already saved or given to another thread";
        if park_register then
          threads[park_thread].context_now := next_version(threads[park_thread].context_now);
          s.context.version := threads[park_thread].context_now;
          s.context_dirty := true;
        endif;
        if park_rewrite then
          threads[park_thread].window_now := next_version(threads[park_thread].window_now);
          s.window.version := threads[park_thread].window_now;
          s.window_dirty := true;
        endif;
      endalias;
      park_in_x := false;
    endif;

    -- lkup requests reach W two cycles after D
    for u: Thread do
      if threads[u].request[0] = 1 then
        threads[u].waiting[0] := true;
      endif;
      if threads[u].request[0] > 0 then
        threads[u].request[0] := threads[u].request[0] - 1;
      endif;
    endfor;

    if switch_wait > 0 then
      switch_wait := switch_wait - 1;
    endif;

    -- bundle in D, from the active set
    if bundle != 0 then
      a := active;
      t := sets[a].owner;
      alias s: sets[a] do
        assert threads[t].phase = T_IN_SET "active set owned by a thread not dispatched";
        assert s.context.thread = t & s.window.thread = t &
               s.results[0].thread = t & s.results[1].thread = t
          "thread runs from a set holding another thread's state";
        assert s.context.version = threads[t].context_now & s.window.version = threads[t].window_now
          "thread runs from a stale context or window";
        threads[t].fresh := false;
        switch bundle
        case 3:
          threads[t].request[0] := 2;
        else
          -- park decoded in D, fetch turns to the shadow set
          park_valid := true;
          park_in_x := true;
          park_set := a;
          park_thread := t;
          park_done := bundle = 7;
          park_register := bundle = 5;
          park_rewrite := bundle = 5 | bundle = 7;
          s.mode := S_SAVE_WAIT;
          s.finished := bundle = 7;
          threads[t].phase := T_PARKED;
          active := SETS;
        endswitch;
      endalias;
    endif;

    -- a finished thread takes its next packet once its lookups are answered
    for u: Thread do
      if threads[u].phase = T_FINISHING &
         (DONE_IGNORES_LOOKUPS |
          (!threads[u].waiting[0] & !threads[u].waiting[1] &
           threads[u].request[0] = 0 & threads[u].request[1] = 0)) then
        threads[u].phase := T_IDLE;
      endif;
    endfor;

    -- a parked thread is ready once answered and saved
    for u: Thread do
      if threads[u].phase = T_PARKED & !(park_valid & park_thread = u) &
         !threads[u].waiting[0] & !threads[u].waiting[1] &
         threads[u].request[0] = 0 & threads[u].request[1] = 0 &
         (READY_BEFORE_SAVE | !saving(u)) then
        threads[u].phase := T_READY;
      endif;
    endfor;

    -- the lowest free set loads a ready thread
    if threads[load].phase = T_READY then
      for i: SetIndex do
        if threads[load].phase = T_READY & sets[i].mode = S_FREE then
          sets[i].mode := S_LOADING;
          sets[i].owner := load;
          threads[load].phase := T_IN_SET;
        endif;
      endfor;
    endif;

    -- dispatch from the shadow set, the lowest one if two are loaded
    if active = SETS then
      for i: SetIndex do
        if active = SETS & (sets[i].mode = S_LOADING | sets[i].mode = S_LOADED) then
          active := i;
          switch_wait := 2;
        endif;
      endfor;
    endif;
  end;
endruleset;

invariant "one set per thread"
  forall i: SetIndex do forall j: SetIndex do
    i = j | sets[i].mode = S_FREE | sets[j].mode = S_FREE | sets[i].owner != sets[j].owner
  endforall endforall;

invariant "active set is loading or loaded"
  active = SETS | sets[active].mode = S_LOADING | sets[active].mode = S_LOADED;

invariant "dirty only while owned"
  forall i: SetIndex do
    sets[i].mode != S_FREE | (!sets[i].context_dirty & !sets[i].window_dirty)
  endforall;

-- no response can land between a load of the result slots and the dispatch
invariant "a loaded thread waits on no lookup"
  forall i: SetIndex do
    i = active | !(sets[i].mode = S_LOADING | sets[i].mode = S_LOADED) |
    (!threads[sets[i].owner].waiting[0] & !threads[sets[i].owner].waiting[1] &
     threads[sets[i].owner].request[0] = 0 & threads[sets[i].owner].request[1] = 0)
  endforall;

liveness "engine drains"
  forall t: Thread do threads[t].phase = T_IDLE endforall;
