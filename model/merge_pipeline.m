-- Compare, pick and release pipeline of one slice

-- One rule is one clock cycle. The words in the input registers are compared
-- against the window, the release stage writes at most one descriptor, each
-- path may end a copy and the equalizer may take a ring head. The window is
-- cut to four entries and the restart guard to RUN, as in the message model.

-- Numbers are stored relative to each circuit's sender, whose next number is
-- always 0. A send renumbers that circuit's state one back.

const
  CIRCUITS : 2;
  MODULUS : 16;
  WINDOW : 4;
  RUN : 2;
  DELAY : 2;
  LEAD : 5;
  RING : 2;
  SENDS : 3;

  -- stated in the plan
  BYPASS : true;
  A_BEFORE_B : true;

  -- same-cycle rules of the specification, switched off only to show their counterexamples
  RELEASE_FIRST : true;
  ENDS_AFTER_COMPARE : true;
  END_B_AFTER_END_A : true;

type
  seq_t : 0..MODULUS-1;
  distance_t : -(MODULUS/2)..(MODULUS/2)-1;
  index_t : 0..WINDOW-1;
  age_t : 0..DELAY-1;
  path_t : 0..1;
  circuit_t : 0..CIRCUITS-1;
  run_t : 0..RUN;
  ring_index_t : 0..RING-1;
  ring_count_t : 0..RING;

  copy_state_t : enum { STREAMING, GOOD, BAD };
  slot_state_t : enum { FREE, WRITING, HELD, QUEUED };
  role_t : enum { PRIMARY, STANDBY, OTHER };
  class_t : enum { STARTING, LATE, OUT_OF_RANGE, RESTARTING, FIRST_COPY, STANDBY_COPY, TWIN, REPLACEMENT };
  kind_t : enum { IDLE, CONTROL, LAST };

  -- dispatch word in an input register
  word_t : record
    kind : kind_t;
    circuit : circuit_t;
    seq : seq_t;
    last : boolean;
    bad : boolean;
  end;

  -- copy whose control word has been compared
  copy_t : record
    active : boolean;
    circuit : circuit_t;
    seq : seq_t;
    written : boolean;
    timely : boolean;
  end;

  entry_t : record
    valid : boolean;
    seq : seq_t;
    path : path_t;
    state : copy_state_t;
    standby : boolean;
    good_seen : boolean;
  end;

  slot_t : record
    state : slot_state_t;
    seq : seq_t;
  end;

  descriptor_t : record
    seq : seq_t;
    ais : boolean;
    path : path_t;
    fresh : boolean;
  end;

  circuit_state_t : record
    started : boolean;
    released_any : boolean;
    release_point : seq_t;
    loss_run : run_t;
    late_run : run_t;
    fresh : boolean;
    due : boolean;
    window : array [index_t] of entry_t;
    slots : array [path_t] of array [index_t] of slot_t;
    ring : array [ring_index_t] of descriptor_t;
    ring_count : ring_count_t;
  end;

  merger_t : record
    circuits : array [circuit_t] of circuit_state_t;
    current : array [path_t] of copy_t;
  end;

  player_t : record
    busy : boolean;
    circuit : circuit_t;
    head : descriptor_t;
  end;

var
  -- far end and paths
  limit : array [circuit_t] of 0..SENDS;
  skips : boolean;
  sent : array [circuit_t] of 0..SENDS;
  pending : array [circuit_t] of array [path_t] of array [age_t] of boolean;
  open : array [path_t] of boolean;
  open_circuit : array [path_t] of circuit_t;
  gap : array [path_t] of boolean;

  -- slice
  input : array [path_t] of word_t;
  deferred : word_t;
  merger : merger_t;
  stale : merger_t;
  player : player_t;

function distance(a : seq_t; b : seq_t) : distance_t;
var
  d : 0..MODULUS-1;
begin
  d := (a + MODULUS - b) % MODULUS;
  if d >= MODULUS/2 then
    return d - MODULUS;
  else
    return d;
  end;
end;

function next_of(a : seq_t) : seq_t;
begin
  return (a + 1) % MODULUS;
end;

function previous_of(a : seq_t) : seq_t;
begin
  return (a + MODULUS - 1) % MODULUS;
end;

procedure clear_word(var w : word_t);
begin
  undefine w;
  w.kind := IDLE;
end;

procedure clear_entry(c : circuit_t; i : index_t);
begin
  undefine merger.circuits[c].window[i];
  merger.circuits[c].window[i].valid := false;
end;

procedure clear_current(p : path_t);
begin
  undefine merger.current[p];
  merger.current[p].active := false;
end;

procedure write_slot(p : path_t; c : circuit_t; n : seq_t);
var
  i : index_t;
begin
  i := n % WINDOW;
  assert merger.circuits[c].slots[p][i].state = FREE "packet written to a busy slot";
  merger.circuits[c].slots[p][i].state := WRITING;
  merger.circuits[c].slots[p][i].seq := n;
  merger.current[p].written := true;
  undefine merger.current[p].timely;
end;

procedure free_slot(p : path_t; c : circuit_t; i : index_t; n : seq_t);
begin
  assert merger.circuits[c].slots[p][i].state != FREE &
         merger.circuits[c].slots[p][i].seq = n "slot freed by another number";
  undefine merger.circuits[c].slots[p][i];
  merger.circuits[c].slots[p][i].state := FREE;
end;

function restart_allowed(c : circuit_state_t) : boolean;
begin
  return !c.released_any | c.loss_run = RUN;
end;

-- renumber one circuit one back
procedure renumber_word(var w : word_t; c : circuit_t);
begin
  if w.kind = CONTROL then
    if w.circuit = c then
      w.seq := previous_of(w.seq);
    end;
  end;
end;

procedure renumber_merger(var m : merger_t; c : circuit_t);
var
  old : circuit_state_t;
begin
  old := m.circuits[c];
  for i : index_t do
    m.circuits[c].window[i] := old.window[(i + 1) % WINDOW];
    if m.circuits[c].window[i].valid then
      m.circuits[c].window[i].seq := previous_of(m.circuits[c].window[i].seq);
    end;
    for p : path_t do
      m.circuits[c].slots[p][i] := old.slots[p][(i + 1) % WINDOW];
      if m.circuits[c].slots[p][i].state != FREE then
        m.circuits[c].slots[p][i].seq := previous_of(m.circuits[c].slots[p][i].seq);
      end;
    end;
  end;
  for k : ring_index_t do
    if k < m.circuits[c].ring_count then
      m.circuits[c].ring[k].seq := previous_of(m.circuits[c].ring[k].seq);
    end;
  end;
  if m.circuits[c].started then
    m.circuits[c].release_point := previous_of(m.circuits[c].release_point);
  end;
  for p : path_t do
    if m.current[p].active then
      if m.current[p].circuit = c then
        m.current[p].seq := previous_of(m.current[p].seq);
      end;
    end;
  end;
end;

procedure renumber(c : circuit_t);
begin
  renumber_merger(merger, c);
  if !BYPASS then
    renumber_merger(stale, c);
  end;
  for p : path_t do
    renumber_word(input[p], c);
  end;
  renumber_word(deferred, c);
  if player.busy then
    if player.circuit = c then
      player.head.seq := previous_of(player.head.seq);
    end;
  end;
end;

-- release stage

procedure append_ring(c : circuit_t; ais : boolean);
var
  n : seq_t;
begin
  n := merger.circuits[c].release_point;
  assert merger.circuits[c].ring_count < RING "ring written while full";
  if merger.circuits[c].ring_count > 0 & !merger.circuits[c].fresh then
    assert merger.circuits[c].ring[merger.circuits[c].ring_count - 1].seq = previous_of(n)
      "released out of order";
  end;
  undefine merger.circuits[c].ring[merger.circuits[c].ring_count];
  merger.circuits[c].ring[merger.circuits[c].ring_count].seq := n;
  merger.circuits[c].ring[merger.circuits[c].ring_count].ais := ais;
  merger.circuits[c].ring[merger.circuits[c].ring_count].fresh := merger.circuits[c].fresh;
  merger.circuits[c].ring_count := merger.circuits[c].ring_count + 1;

  -- twins still arriving for n come too late
  for q : path_t do
    if merger.current[q].active then
      if merger.current[q].circuit = c & merger.current[q].seq = n & !merger.current[q].written then
        merger.current[q].timely := false;
      end;
    end;
  end;

  merger.circuits[c].fresh := false;
  merger.circuits[c].released_any := true;
  merger.circuits[c].due := false;
  merger.circuits[c].release_point := next_of(n);
end;

function release_work(c : circuit_state_t) : boolean;
var
  i : index_t;
begin
  if !c.started | c.ring_count = RING then
    return false;
  end;
  i := c.release_point % WINDOW;
  if !c.window[i].valid then
    return c.due;
  end;
  return c.window[i].state = GOOD | (c.due & c.window[i].state = BAD);
end;

-- write one descriptor, lowest circuit first
procedure release_stage();
var
  found : boolean;
  i : index_t;
begin
  found := false;
  for c : circuit_t do
    if !found & release_work(merger.circuits[c]) then
      found := true;
      i := merger.circuits[c].release_point % WINDOW;
      if merger.circuits[c].window[i].valid then
        if merger.circuits[c].window[i].state = GOOD then
          merger.circuits[c].slots[merger.circuits[c].window[i].path][i].state := QUEUED;
          append_ring(c, false);
          merger.circuits[c].ring[merger.circuits[c].ring_count - 1].path :=
            merger.circuits[c].window[i].path;
          merger.circuits[c].loss_run := 0;
        else
          assert !merger.circuits[c].window[i].good_seen "AIS for a number with a good copy";
          append_ring(c, true);
          if merger.circuits[c].loss_run < RUN then
            merger.circuits[c].loss_run := merger.circuits[c].loss_run + 1;
          end;
        end;
        clear_entry(c, i);
      else
        append_ring(c, true);
        if merger.circuits[c].loss_run < RUN then
          merger.circuits[c].loss_run := merger.circuits[c].loss_run + 1;
        end;
      end;
    end;
  end;
end;

-- compare and pick

procedure keep_first(p : path_t; c : circuit_t; n : seq_t);
var
  i : index_t;
begin
  i := n % WINDOW;
  if merger.circuits[c].slots[p][i].state != FREE then
    return;
  end;
  if merger.circuits[c].window[i].valid then
    error "number kept twice";
  end;
  write_slot(p, c, n);
  undefine merger.circuits[c].window[i];
  merger.circuits[c].window[i].valid := true;
  merger.circuits[c].window[i].seq := n;
  merger.circuits[c].window[i].path := p;
  merger.circuits[c].window[i].state := STREAMING;
  merger.circuits[c].window[i].standby := false;
  merger.circuits[c].window[i].good_seen := false;
  merger.circuits[c].loss_run := 0;
end;

procedure restart(p : path_t; c : circuit_t; n : seq_t);
begin
  for i : index_t do
    if merger.circuits[c].window[i].valid then
      if merger.circuits[c].window[i].state = GOOD then
        free_slot(merger.circuits[c].window[i].path, c, i, merger.circuits[c].window[i].seq);
      end;
      clear_entry(c, i);
    end;
  end;
  for q : path_t do
    if merger.current[q].active & q != p then
      if merger.current[q].circuit = c & !merger.current[q].written then
        merger.current[q].timely := false;
      end;
    end;
  end;
  merger.circuits[c].release_point := n;
  merger.circuits[c].loss_run := 0;
  merger.circuits[c].late_run := 0;
  merger.circuits[c].released_any := false;
  merger.circuits[c].fresh := true;
  merger.circuits[c].due := false;
  keep_first(p, c, n);
end;

-- class of a control word on a circuit's state
function classify(s : circuit_state_t; p : path_t; n : seq_t) : class_t;
var
  d : distance_t;
  i : index_t;
begin
  if !s.started then
    return STARTING;
  end;
  d := distance(n, s.release_point);
  if d < 0 then
    if s.late_run + 1 >= RUN & restart_allowed(s) then
      return RESTARTING;
    end;
    return LATE;
  end;
  if d >= WINDOW then
    if restart_allowed(s) then
      return RESTARTING;
    end;
    return OUT_OF_RANGE;
  end;
  i := n % WINDOW;
  if !s.window[i].valid then
    return FIRST_COPY;
  end;
  assert s.window[i].seq = n "window entry holds another number";
  switch s.window[i].state
  case STREAMING:
    if s.window[i].standby then
      return TWIN;
    end;
    assert s.window[i].path != p "standby on the path of its first copy";
    return STANDBY_COPY;
  case GOOD:
    return TWIN;
  else
    return REPLACEMENT;
  endswitch;
end;

-- control word of n on path p, classified on view
procedure control_word(var view : merger_t; p : path_t; c : circuit_t; n : seq_t);
var
  class : class_t;
  i : index_t;
begin
  if merger.current[p].active then
    error "control word while its path streams";
  end;
  class := classify(view.circuits[c], p, n);
  if class != classify(merger.circuits[c], p, n) then
    error "compare decided on an outdated state";
  end;

  undefine merger.current[p];
  merger.current[p].active := true;
  merger.current[p].circuit := c;
  merger.current[p].seq := n;
  merger.current[p].written := false;
  merger.current[p].timely := false;
  i := n % WINDOW;

  if class = LATE then
    if merger.circuits[c].late_run < RUN then
      merger.circuits[c].late_run := merger.circuits[c].late_run + 1;
    end;
    return;
  end;
  merger.circuits[c].late_run := 0;

  switch class
  case STARTING:
    merger.circuits[c].started := true;
    merger.circuits[c].released_any := false;
    merger.circuits[c].release_point := n;
    merger.circuits[c].fresh := true;
    keep_first(p, c, n);
  case RESTARTING:
    restart(p, c, n);
  case FIRST_COPY:
    keep_first(p, c, n);
  case STANDBY_COPY:
    if merger.circuits[c].slots[p][i].state = FREE then
      write_slot(p, c, n);
      merger.circuits[c].window[i].standby := true;
    end;
  case TWIN:
    merger.current[p].timely := true;
  case REPLACEMENT:
    if merger.circuits[c].slots[p][i].state = FREE then
      write_slot(p, c, n);
      merger.circuits[c].window[i].path := p;
      merger.circuits[c].window[i].state := STREAMING;
    end;
  else
  endswitch;
end;

-- last word of the copy on path p, its role read on view
procedure end_of_copy(var view : merger_t; p : path_t; good : boolean);
var
  c : circuit_t;
  n : seq_t;
  i : index_t;
  role : role_t;
  matches : boolean;
  entry : entry_t;
begin
  if !merger.current[p].active then
    error "end of a copy whose control word was not compared";
  end;
  if !view.current[p].active then
    error "end read a copy the same cycle started";
  end;
  c := merger.current[p].circuit;
  n := merger.current[p].seq;
  i := n % WINDOW;
  entry := view.circuits[c].window[i];
  matches := entry.valid;
  if matches then
    matches := entry.seq = n;
  end;

  role := OTHER;
  if matches then
    if entry.state = STREAMING then
      if entry.path = p then
        role := PRIMARY;
      end;
    end;
    if role = OTHER & entry.standby then
      if entry.path != p then
        role := STANDBY;
      end;
    end;
  end;
  if role != OTHER & !merger.current[p].written then
    error "kept copy that was never written";
  end;

  -- the entry must still be as read
  if role != OTHER then
    if !merger.circuits[c].window[i].valid then
      error "end of a copy whose entry the same cycle dropped";
    end;
    if merger.circuits[c].window[i].state != entry.state |
       merger.circuits[c].window[i].standby != entry.standby then
      error "end of a copy whose entry the same cycle changed";
    end;
    if entry.state != BAD then
      if merger.circuits[c].window[i].path != entry.path then
        error "end of a copy whose entry the same cycle changed";
      end;
    end;
  end;

  switch role
  case PRIMARY:
    if good then
      merger.circuits[c].window[i].state := GOOD;
      undefine merger.circuits[c].window[i].good_seen;
      merger.circuits[c].slots[p][i].state := HELD;
    else
      free_slot(p, c, i, n);
      if entry.standby then
        merger.circuits[c].window[i].path := 1 - p;
        merger.circuits[c].window[i].state := STREAMING;
        merger.circuits[c].window[i].standby := false;
      else
        merger.circuits[c].window[i].state := BAD;
        undefine merger.circuits[c].window[i].path;
      end;
    end;

  case STANDBY:
    switch entry.state
    case GOOD:
      free_slot(p, c, i, n);
      merger.circuits[c].window[i].standby := false;
    case STREAMING:
      if good then
        merger.circuits[c].window[i].path := p;
        merger.circuits[c].window[i].state := GOOD;
        undefine merger.circuits[c].window[i].good_seen;
        merger.circuits[c].slots[p][i].state := HELD;
      else
        free_slot(p, c, i, n);
        merger.circuits[c].window[i].standby := false;
      end;
    else
      error "standby beside a bad copy";
    endswitch;

  case OTHER:
    if merger.current[p].written then
      if merger.circuits[c].slots[p][i].state != WRITING then
        error "orphan copy without its slot";
      end;
      free_slot(p, c, i, n);
    else
      if matches & good then
        if merger.current[p].timely & merger.circuits[c].window[i].valid then
          if merger.circuits[c].window[i].state != GOOD then
            merger.circuits[c].window[i].good_seen := true;
          end;
        end;
      end;
    end;
  endswitch;

  clear_current(p);
end;

-- equalizer

procedure finish_playout();
var
  i : index_t;
begin
  if !player.head.ais then
    i := player.head.seq % WINDOW;
    assert merger.circuits[player.circuit].slots[player.head.path][i].state = QUEUED &
           merger.circuits[player.circuit].slots[player.head.path][i].seq = player.head.seq
      "payload changed while it played";
    free_slot(player.head.path, player.circuit, i, player.head.seq);
  end;
  undefine player;
  player.busy := false;
end;

procedure start_playout(c : circuit_t);
var
  i : index_t;
begin
  player.busy := true;
  player.circuit := c;
  player.head := merger.circuits[c].ring[0];
  for k := 0 to RING-2 do
    merger.circuits[c].ring[k] := merger.circuits[c].ring[k+1];
  end;
  undefine merger.circuits[c].ring[RING-1];
  merger.circuits[c].ring_count := merger.circuits[c].ring_count - 1;
  if !player.head.ais then
    i := player.head.seq % WINDOW;
    assert merger.circuits[c].slots[player.head.path][i].state = QUEUED "played slot not queued";
    assert merger.circuits[c].slots[player.head.path][i].seq = player.head.seq
      "played another number's payload";
  end;
end;

-- dispatch words

const
  WORD_IDLE : 0;
  WORD_LAST_GOOD : 1;
  WORD_LAST_BAD : 2;
  WORD_CONTROL : 3;
  WORDS : 3 + CIRCUITS * DELAY * 2;

type
  choice_t : 0..WORDS-1;

function legal(p : path_t; w : choice_t) : boolean;
var
  code : 0..WORDS;
begin
  if w = WORD_IDLE then
    return true;
  end;
  if w < WORD_CONTROL then
    return open[p];
  end;
  code := (w - WORD_CONTROL) / 2;
  return !open[p] & !gap[p] & pending[code / DELAY][p][code % DELAY];
end;

function word_of(w : choice_t) : word_t;
var
  result : word_t;
  code : 0..WORDS;
begin
  undefine result;
  if w = WORD_IDLE then
    result.kind := IDLE;
  elsif w < WORD_CONTROL then
    result.kind := LAST;
    result.bad := w = WORD_LAST_BAD;
  else
    code := w - WORD_CONTROL;
    result.kind := CONTROL;
    result.last := code % 2 = 1;
    code := code / 2;
    result.seq := MODULUS - 1 - code % DELAY;
    result.circuit := code / DELAY;
  end;
  return result;
end;

-- take the next word on the path
procedure dispatch(p : path_t; w : choice_t);
begin
  input[p] := word_of(w);
  gap[p] := false;
  switch input[p].kind
  case CONTROL:
    pending[input[p].circuit][p][MODULUS - 1 - input[p].seq] := false;
    if input[p].last then
      gap[p] := true;
    else
      open[p] := true;
      open_circuit[p] := input[p].circuit;
    end;
  case LAST:
    open[p] := false;
    undefine open_circuit[p];
    gap[p] := true;
  else
  endswitch;
end;

function copies_of(c : circuit_t) : boolean;
begin
  return exists p : path_t do
    (open[p] & open_circuit[p] = c) |
    (merger.current[p].active & merger.current[p].circuit = c) |
    (input[p].kind = CONTROL & input[p].circuit = c)
  end |
  (deferred.kind = CONTROL & deferred.circuit = c);
end;

-- traffic: three numbers on one circuit with gaps, or two and one on two circuits
ruleset traffic : 0..1 do
startstate "reset"
begin
  if traffic = 0 then
    limit[0] := 3;
    limit[1] := 0;
    skips := true;
  else
    limit[0] := 2;
    limit[1] := 1;
    skips := false;
  end;
  for p : path_t do
    open[p] := false;
    undefine open_circuit[p];
    gap[p] := false;
    clear_word(input[p]);
    clear_current(p);
  end;
  clear_word(deferred);
  for c : circuit_t do
    sent[c] := 0;
    for p : path_t do
      for a : age_t do
        pending[c][p][a] := false;
      end;
    end;
    undefine merger.circuits[c];
    merger.circuits[c].started := false;
    merger.circuits[c].released_any := false;
    merger.circuits[c].loss_run := 0;
    merger.circuits[c].late_run := 0;
    merger.circuits[c].fresh := true;
    merger.circuits[c].due := false;
    merger.circuits[c].ring_count := 0;
    for i : index_t do
      clear_entry(c, i);
      for p : path_t do
        merger.circuits[c].slots[p][i].state := FREE;
      end;
    end;
  end;
  undefine stale;
  if !BYPASS then
    stale := merger;
  end;
  undefine player;
  player.busy := false;
end;
end;

-- far end emits the next number of a circuit on the paths marked
ruleset c : circuit_t; on_a : boolean; on_b : boolean do
  rule "send"
    (sent[c] < limit[c] | (skips & !on_a & !on_b)) &
    (!merger.circuits[c].started | distance(0, merger.circuits[c].release_point) < LEAD) &
    !copies_of(c)
  ==>
  begin
    for p : path_t do
      for a := DELAY-1 to 1 by -1 do
        pending[c][p][a] := pending[c][p][a-1];
      end;
    end;
    pending[c][0][0] := on_a & c = 0;
    pending[c][1][0] := on_b;
    if on_a | on_b then
      sent[c] := sent[c] + 1;
    end;
    renumber(c);
  end;
end;

-- slice time reaches the due time of a circuit's next number
ruleset c : circuit_t do
  rule "due"
    merger.circuits[c].started & !merger.circuits[c].due &
    distance(0, merger.circuits[c].release_point) > 0 &
    !copies_of(c)
  ==>
  begin
    merger.circuits[c].due := true;
  end;
end;

-- slice holds nothing
function drained() : boolean;
begin
  return !player.busy & deferred.kind = IDLE &
    (forall c : circuit_t do
       (forall p : path_t do forall a : age_t do !pending[c][p][a] end end) &
       merger.circuits[c].ring_count = 0 &
       (forall i : index_t do
          !merger.circuits[c].window[i].valid &
          forall p : path_t do merger.circuits[c].slots[p][i].state = FREE end
        end)
     end) &
    (forall p : path_t do
       !open[p] & !gap[p] & input[p].kind = IDLE & !merger.current[p].active
     end);
end;

-- a cycle that changes nothing is left out, so a stall shows as a deadlock
function work(a_word : choice_t; b_word : choice_t; grant : 0..CIRCUITS) : boolean;
begin
  return a_word != WORD_IDLE | b_word != WORD_IDLE | grant < CIRCUITS |
    player.busy | deferred.kind != IDLE |
    (exists p : path_t do input[p].kind != IDLE | gap[p] end) |
    (exists c : circuit_t do release_work(merger.circuits[c]) end);
end;

rule "drained"
  drained()
==>
begin
end;

-- one clock cycle
ruleset a_word : choice_t; b_word : choice_t; grant : 0..CIRCUITS do
  rule "cycle"
    legal(0, a_word) & legal(1, b_word) &
    (grant < CIRCUITS ->
       (!player.busy & merger.circuits[grant].ring_count > 0)) &
    work(a_word, b_word, grant)
  ==>
  var
    at_start : merger_t;
    after_release : merger_t;
    after_compare : merger_t;
    compared : word_t;
    compared_path : path_t;
    end_a : boolean;
    end_b : boolean;
  begin
    if !BYPASS | !RELEASE_FIRST then
      at_start := merger;
    end;

    -- release or loss
    release_stage();
    if !ENDS_AFTER_COMPARE then
      after_release := merger;
    end;

    -- pick the control word, A before B
    clear_word(compared);
    if deferred.kind = CONTROL then
      if input[0].kind = CONTROL | input[1].kind = CONTROL then
        error "control word beside a deferred one";
      end;
      compared := deferred;
      compared_path := 1;
      clear_word(deferred);
    elsif input[0].kind = CONTROL then
      compared := input[0];
      compared_path := 0;
      if input[1].kind = CONTROL then
        if A_BEFORE_B then
          deferred := input[1];
        else
          error "two control words in one compare";
        end;
      end;
    elsif input[1].kind = CONTROL then
      compared := input[1];
      compared_path := 1;
    end;

    end_a := input[0].kind = LAST;
    end_b := input[1].kind = LAST;

    -- compare and pick
    if compared.kind = CONTROL then
      if !BYPASS then
        control_word(stale, compared_path, compared.circuit, compared.seq);
      elsif RELEASE_FIRST then
        control_word(merger, compared_path, compared.circuit, compared.seq);
      else
        control_word(at_start, compared_path, compared.circuit, compared.seq);
      end;

      -- short copy ends in its own control word
      if compared.last then
        end_of_copy(merger, compared_path, false);
      end;
    end;
    if !END_B_AFTER_END_A then
      after_compare := merger;
    end;

    -- ends of copies
    if end_a then
      if ENDS_AFTER_COMPARE then
        end_of_copy(merger, 0, !input[0].bad);
      elsif RELEASE_FIRST then
        end_of_copy(after_release, 0, !input[0].bad);
      else
        end_of_copy(at_start, 0, !input[0].bad);
      end;
    end;
    if end_b then
      if END_B_AFTER_END_A then
        end_of_copy(merger, 1, !input[1].bad);
      elsif ENDS_AFTER_COMPARE then
        end_of_copy(after_compare, 1, !input[1].bad);
      elsif RELEASE_FIRST then
        end_of_copy(after_release, 1, !input[1].bad);
      else
        end_of_copy(at_start, 1, !input[1].bad);
      end;
    end;

    -- equalizer
    if player.busy then
      finish_playout();
    elsif grant < CIRCUITS then
      start_playout(grant);
    end;

    -- input registers take the next words
    dispatch(0, a_word);
    dispatch(1, b_word);

    if !BYPASS then
      stale := at_start;
    end;
  end;
end;

-- window entries lie in the release window at their own index
invariant "window in range"
  forall c : circuit_t do
    forall i : index_t do
      merger.circuits[c].window[i].valid ->
        (merger.circuits[c].window[i].seq % WINDOW = i &
         distance(merger.circuits[c].window[i].seq, merger.circuits[c].release_point) >= 0 &
         distance(merger.circuits[c].window[i].seq, merger.circuits[c].release_point) < WINDOW)
    end
  end;

-- every entry holds the copies and slots it names
invariant "entries own their copies"
  forall c : circuit_t do
    forall i : index_t do
      merger.circuits[c].window[i].valid ->
        ((merger.circuits[c].window[i].state = STREAMING ->
            (merger.current[merger.circuits[c].window[i].path].active &
             merger.current[merger.circuits[c].window[i].path].circuit = c &
             merger.current[merger.circuits[c].window[i].path].seq = merger.circuits[c].window[i].seq &
             merger.current[merger.circuits[c].window[i].path].written))
         &
         (merger.circuits[c].window[i].state = GOOD ->
            (merger.circuits[c].slots[merger.circuits[c].window[i].path][i].state = HELD &
             merger.circuits[c].slots[merger.circuits[c].window[i].path][i].seq =
               merger.circuits[c].window[i].seq))
         &
         (merger.circuits[c].window[i].standby ->
            (merger.circuits[c].window[i].state != BAD &
             merger.current[1 - merger.circuits[c].window[i].path].active &
             merger.current[1 - merger.circuits[c].window[i].path].circuit = c &
             merger.current[1 - merger.circuits[c].window[i].path].seq = merger.circuits[c].window[i].seq &
             merger.current[1 - merger.circuits[c].window[i].path].written)))
    end
  end;

-- every busy slot has an owner
invariant "slots have owners"
  forall c : circuit_t do
    forall p : path_t do
      forall i : index_t do
        (merger.circuits[c].slots[p][i].state = WRITING ->
           (merger.current[p].active & merger.current[p].written &
            merger.current[p].circuit = c &
            merger.current[p].seq = merger.circuits[c].slots[p][i].seq))
        &
        (merger.circuits[c].slots[p][i].state = HELD ->
           (merger.circuits[c].window[i].valid & merger.circuits[c].window[i].state = GOOD &
            merger.circuits[c].window[i].path = p))
        &
        (merger.circuits[c].slots[p][i].state = QUEUED ->
           ((exists k : ring_index_t do
               k < merger.circuits[c].ring_count & !merger.circuits[c].ring[k].ais &
               merger.circuits[c].ring[k].path = p &
               merger.circuits[c].ring[k].seq = merger.circuits[c].slots[p][i].seq
             end) |
            (player.busy & player.circuit = c & !player.head.ais & player.head.path = p &
             player.head.seq = merger.circuits[c].slots[p][i].seq)))
      end
    end
  end;

-- every queued descriptor holds its payload
invariant "ring owns its slots"
  forall c : circuit_t do
    forall k : ring_index_t do
      (k < merger.circuits[c].ring_count & !merger.circuits[c].ring[k].ais) ->
        (merger.circuits[c].slots[merger.circuits[c].ring[k].path]
                                 [merger.circuits[c].ring[k].seq % WINDOW].state = QUEUED &
         merger.circuits[c].slots[merger.circuits[c].ring[k].path]
                                 [merger.circuits[c].ring[k].seq % WINDOW].seq =
           merger.circuits[c].ring[k].seq)
    end
  end;
