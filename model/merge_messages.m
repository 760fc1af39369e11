-- Merge rules on two paths

-- A window of four numbers in a sequence space of sixteen keeps late,
-- in-window and ahead-far numbers all reachable. The restart guard counts
-- RUN losses, and RUN late numbers in a row, instead of eight.

-- Every number is stored relative to the sender, whose next number is always 0.
-- Each send renumbers the whole state one back, so the merger's arithmetic
-- still wraps while the sixteen rotations of a state count as one.

const
  MODULUS : 16;
  WINDOW : 4;
  RUN : 2;
  DELAY : 2;
  LEAD : 5;
  RING : 2;

  -- rules of the specification, each switched off only to show what it prevents
  STANDBY_WHILE_STREAMING : true;
  LOSS_OF_BAD_COPY : true;
  FREE_DISCARDED_SLOT : true;
  WRITTEN_FLAG : true;
  UNLINK_GIVEN_UP : true;

type
  seq_t : 0..MODULUS-1;
  distance_t : -(MODULUS/2)..(MODULUS/2)-1;
  index_t : 0..WINDOW-1;
  age_t : 0..DELAY-1;
  path_t : scalarset(2);
  run_t : 0..RUN;
  ring_index_t : 0..RING-1;
  ring_count_t : 0..RING;

  copy_state_t : enum { STREAMING, GOOD, BAD };
  slot_state_t : enum { FREE, WRITING, HELD, QUEUED };
  role_t : enum { PRIMARY, STANDBY, OTHER };

  -- copy arriving on one path
  copy_t : record
    active : boolean;
    seq : seq_t;
    written : boolean;
    timely : boolean;
    saw_due : boolean;
  end;

  -- window entry of one number
  entry_t : record
    valid : boolean;
    seq : seq_t;
    path : path_t;
    state : copy_state_t;
    standby : boolean;
    good_seen : boolean;
  end;

  -- jitter buffer slot, seq names the payload it holds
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

var
  -- paths
  pending : array [path_t] of array [age_t] of boolean;
  current : array [path_t] of copy_t;

  -- merger
  started : boolean;
  released_any : boolean;
  release_point : seq_t;
  loss_run : run_t;
  late_run : run_t;
  fresh : boolean;
  window : array [index_t] of entry_t;
  slots : array [path_t] of array [index_t] of slot_t;
  ring : array [ring_index_t] of descriptor_t;
  ring_count : ring_count_t;

-- signed distance from b to a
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

function other(p : path_t) : path_t;
var
  result : path_t;
begin
  for q : path_t do
    if q != p then
      result := q;
    end;
  end;
  return result;
end;

function restart_allowed() : boolean;
begin
  return !released_any | loss_run = RUN;
end;

procedure clear_entry(i : index_t);
begin
  undefine window[i];
  window[i].valid := false;
end;

procedure clear_current(p : path_t);
begin
  undefine current[p];
  current[p].active := false;
end;

-- start writing a copy into its slot
procedure write_slot(p : path_t; n : seq_t);
var
  i : index_t;
begin
  i := n % WINDOW;
  assert slots[p][i].state = FREE "packet written to a busy slot";
  slots[p][i].state := WRITING;
  slots[p][i].seq := n;
  current[p].written := true;
  undefine current[p].timely;
end;

procedure free_slot(p : path_t; i : index_t; n : seq_t);
begin
  assert slots[p][i].state != FREE & slots[p][i].seq = n "slot freed by another number";
  undefine slots[p][i];
  slots[p][i].state := FREE;
end;

-- renumber the state one back
procedure renumber();
var
  old_window : array [index_t] of entry_t;
  old_slots : array [path_t] of array [index_t] of slot_t;
begin
  old_window := window;
  old_slots := slots;
  for i : index_t do
    window[i] := old_window[(i + 1) % WINDOW];
    if window[i].valid then
      window[i].seq := previous_of(window[i].seq);
    end;
    for p : path_t do
      slots[p][i] := old_slots[p][(i + 1) % WINDOW];
      if slots[p][i].state != FREE then
        slots[p][i].seq := previous_of(slots[p][i].seq);
      end;
    end;
  end;
  for k : ring_index_t do
    if k < ring_count then
      ring[k].seq := previous_of(ring[k].seq);
    end;
  end;
  for p : path_t do
    if current[p].active then
      current[p].seq := previous_of(current[p].seq);
    end;
  end;
  if started then
    release_point := previous_of(release_point);
  end;
end;

-- release the next number into the ring
procedure append_ring(ais : boolean);
var
  n : seq_t;
begin
  n := release_point;
  assert ring_count < RING "ring written while full";
  if ring_count > 0 & !fresh then
    assert ring[ring_count-1].seq = previous_of(n) "released out of order";
  end;
  undefine ring[ring_count];
  ring[ring_count].seq := n;
  ring[ring_count].ais := ais;
  ring[ring_count].fresh := fresh;
  ring_count := ring_count + 1;

  -- twins still arriving for n come too late
  for q : path_t do
    if current[q].active then
      if current[q].seq = n & !current[q].written then
        current[q].timely := false;
      end;
    end;
  end;

  fresh := false;
  released_any := true;
  release_point := next_of(n);
end;

-- keep a first copy, or drop it as an overflow
procedure keep_first(p : path_t; n : seq_t);
var
  i : index_t;
begin
  i := n % WINDOW;
  if slots[p][i].state != FREE then
    return;
  end;
  write_slot(p, n);
  undefine window[i];
  window[i].valid := true;
  window[i].seq := n;
  window[i].path := p;
  window[i].state := STREAMING;
  window[i].standby := false;
  window[i].good_seen := false;
  loss_run := 0;
end;

-- drop the window and start again at n
procedure restart(p : path_t; n : seq_t);
begin
  for i : index_t do
    if window[i].valid then
      if window[i].state = GOOD then
        free_slot(window[i].path, i, window[i].seq);
      end;
      clear_entry(i);
    end;
  end;

  -- copies in flight become orphans, freed at their ends
  for q : path_t do
    if current[q].active & q != p then
      if !current[q].written then
        current[q].timely := false;
      end;
    end;
  end;

  release_point := n;
  loss_run := 0;
  late_run := 0;
  released_any := false;
  fresh := true;
  keep_first(p, n);
end;

-- control word of n on path p
procedure control_word(p : path_t; n : seq_t);
var
  d : distance_t;
  i : index_t;
begin
  if current[p].active then
    error "control word while its path streams";
  end;
  undefine current[p];
  current[p].active := true;
  current[p].seq := n;
  current[p].written := false;
  current[p].timely := false;
  current[p].saw_due := false;

  -- first packet after enable
  if !started then
    started := true;
    released_any := false;
    release_point := n;
    fresh := true;
    keep_first(p, n);
    return;
  end;

  d := distance(n, release_point);
  i := n % WINDOW;

  -- late number
  if d < 0 then
    if late_run < RUN then
      late_run := late_run + 1;
    end;
    if late_run = RUN & restart_allowed() then
      restart(p, n);
    end;
    return;
  end;
  late_run := 0;

  -- ahead-far number
  if d >= WINDOW then
    if restart_allowed() then
      restart(p, n);
    end;
    return;
  end;

  -- number in the window
  if !window[i].valid then
    keep_first(p, n);
    return;
  end;
  if window[i].seq != n then
    error "window entry holds another number";
  end;
  switch window[i].state
  case STREAMING:
    if window[i].standby then
      -- twin while both copies stream
      current[p].timely := true;
    else
      if window[i].path = p then
        error "standby on the path of its first copy";
      end;
      if !STANDBY_WHILE_STREAMING then
        current[p].timely := true;
      elsif slots[p][i].state = FREE then
        write_slot(p, n);
        window[i].standby := true;
      end;
    end;
  case GOOD:
    -- twin
    current[p].timely := true;
  case BAD:
    -- twin after a bad copy replaces it
    if slots[p][i].state = FREE then
      write_slot(p, n);
      window[i].path := p;
      window[i].state := STREAMING;
    end;
  endswitch;
end;

-- last word of the copy on path p
procedure end_of_copy(p : path_t; good : boolean);
var
  n : seq_t;
  i : index_t;
  role : role_t;
  matches : boolean;
begin
  if !current[p].active then
    error "end of a copy that never started";
  end;
  n := current[p].seq;
  i := n % WINDOW;
  matches := window[i].valid;
  if matches then
    matches := window[i].seq = n;
  end;

  role := OTHER;
  if matches then
    if window[i].state = STREAMING then
      if window[i].path = p then
        role := PRIMARY;
      end;
    end;
    if role = OTHER & window[i].standby then
      if window[i].path != p then
        role := STANDBY;
      end;
    end;
  end;
  if role != OTHER & !current[p].written then
    error "kept copy that was never written";
  end;

  switch role
  case PRIMARY:
    if good then
      window[i].state := GOOD;
      undefine window[i].good_seen;
      slots[p][i].state := HELD;
    else
      free_slot(p, i, n);
      if window[i].standby then
        window[i].path := other(p);
        window[i].state := STREAMING;
        window[i].standby := false;
      else
        window[i].state := BAD;
        undefine window[i].path;
      end;
    end;

  case STANDBY:
    switch window[i].state
    case GOOD:
      if FREE_DISCARDED_SLOT then
        free_slot(p, i, n);
      end;
      window[i].standby := false;
    case STREAMING:
      if good then
        window[i].path := p;
        window[i].state := GOOD;
        undefine window[i].good_seen;
        slots[p][i].state := HELD;
      else
        free_slot(p, i, n);
        window[i].standby := false;
      end;
    else
      error "standby beside a bad copy";
    endswitch;

  case OTHER:
    if WRITTEN_FLAG then
      if current[p].written then
        if slots[p][i].state != WRITING then
          error "orphan copy without its slot";
        end;
        if FREE_DISCARDED_SLOT then
          free_slot(p, i, n);
        end;
      end;
    else
      -- slot freed by number alone
      if slots[p][i].state != FREE then
        undefine slots[p][i];
        slots[p][i].state := FREE;
      end;
    end;
    if matches & good & !current[p].written then
      if current[p].timely & window[i].state != GOOD then
        window[i].good_seen := true;
      end;
    end;
  endswitch;

  clear_current(p);
end;

startstate "enabled"
begin
  for p : path_t do
    for a : age_t do
      pending[p][a] := false;
    end;
    clear_current(p);
    for i : index_t do
      undefine slots[p][i];
      slots[p][i].state := FREE;
    end;
  end;
  started := false;
  released_any := false;
  undefine release_point;
  loss_run := 0;
  late_run := 0;
  fresh := true;
  for i : index_t do
    clear_entry(i);
  end;
  undefine ring;
  ring_count := 0;
end;

function may_send() : boolean;
begin
  return (!started | distance(0, release_point) < LEAD) &
    forall p : path_t do
      !current[p].active
    end;
end;

-- emit the next number on the paths marked
procedure send(on : array [path_t] of boolean);
begin
  for p : path_t do
    for a := DELAY-1 to 1 by -1 do
      pending[p][a] := pending[p][a-1];
    end;
    pending[p][0] := on[p];
  end;
  renumber();
end;

-- sender emits the next number on both paths, one or none
ruleset both : boolean do
  rule "send to all or none"
    may_send()
  ==>
  var
    on : array [path_t] of boolean;
  begin
    for p : path_t do
      on[p] := both;
    end;
    send(on);
  end;
end;

ruleset p : path_t do
  rule "send to one"
    may_send()
  ==>
  var
    on : array [path_t] of boolean;
  begin
    for q : path_t do
      on[q] := q = p;
    end;
    send(on);
  end;
end;

-- path delivers one copy in flight, in any order within the delay bound
ruleset p : path_t; a : age_t; duplicate : boolean do
  rule "deliver"
    pending[p][a] & !current[p].active
  ==>
  begin
    if !duplicate then
      pending[p][a] := false;
    end;
    control_word(p, MODULUS - 1 - a);
  end;
end;

-- copy ends good, or truncated or too long
ruleset p : path_t; good : boolean do
  rule "end"
    current[p].active
  ==>
  begin
    end_of_copy(p, good);
  end;
end;

-- release the next number once a copy has ended good
rule "release"
  started & ring_count < RING & window[release_point % WINDOW].valid
==>
var
  i : index_t;
begin
  i := release_point % WINDOW;
  if window[i].seq != release_point then
    error "window entry off the release point";
  end;
  if window[i].state = GOOD then
    slots[window[i].path][i].state := QUEUED;
    append_ring(false);
    ring[ring_count-1].path := window[i].path;
    loss_run := 0;
    clear_entry(i);
  end;
end;

-- schedule reaches the due time of the next number
rule "due"
  started & ring_count < RING & distance(0, release_point) > 0 &
  forall p : path_t do
    !current[p].active | !current[p].saw_due
  end
==>
var
  i : index_t;
begin
  for p : path_t do
    if current[p].active then
      current[p].saw_due := true;
    end;
  end;

  i := release_point % WINDOW;
  if !window[i].valid then
    append_ring(true);
    if loss_run < RUN then
      loss_run := loss_run + 1;
    end;
  elsif window[i].state = BAD then
    if !LOSS_OF_BAD_COPY then
      error "due time with only bad copies ended";
    end;
    assert !window[i].good_seen "AIS for a number with a good copy";
    clear_entry(i);
    append_ring(true);
    if loss_run < RUN then
      loss_run := loss_run + 1;
    end;
  end;
end;

-- A copy still streaming at the schedule's next step after its due time is given up: its number is
-- declared lost, its slot freed and its later words not written
rule "due again while streaming"
  started & ring_count < RING & distance(0, release_point) > 0 &
  window[release_point % WINDOW].valid & window[release_point % WINDOW].state = STREAMING &
  forall p : path_t do
    (current[p].active & current[p].seq = release_point) -> current[p].saw_due
  end
==>
var
  i : index_t;
begin
  i := release_point % WINDOW;
  for p : path_t do
    if current[p].active & current[p].seq = release_point & current[p].written then
      free_slot(p, i, release_point);
      if UNLINK_GIVEN_UP then
        current[p].written := false;
      end;
      current[p].timely := false;
    end;
  end;
  clear_entry(i);
  append_ring(true);
  if loss_run < RUN then
    loss_run := loss_run + 1;
  end;
end;

-- equalizer plays the ring head
rule "play"
  ring_count > 0
==>
var
  head : descriptor_t;
  i : index_t;
begin
  head := ring[0];
  for k := 0 to RING-2 do
    ring[k] := ring[k+1];
  end;
  undefine ring[RING-1];
  ring_count := ring_count - 1;

  if !head.ais then
    i := head.seq % WINDOW;
    assert slots[head.path][i].state = QUEUED "played slot not queued";
    assert slots[head.path][i].seq = head.seq "played another number's payload";
    free_slot(head.path, i, head.seq);
  end;
end;

-- window entries lie in the release window at their own index
invariant "window in range"
  forall i : index_t do
    window[i].valid ->
      (window[i].seq % WINDOW = i &
       distance(window[i].seq, release_point) >= 0 &
       distance(window[i].seq, release_point) < WINDOW)
  end;

-- every entry holds the copies and slots it names
invariant "entries own their copies"
  forall i : index_t do
    window[i].valid ->
      ((window[i].state = STREAMING ->
          (current[window[i].path].active & current[window[i].path].seq = window[i].seq &
           current[window[i].path].written))
       &
       (window[i].state = GOOD ->
          (slots[window[i].path][i].state = HELD & slots[window[i].path][i].seq = window[i].seq))
       &
       (window[i].standby ->
          (window[i].state != BAD &
           current[other(window[i].path)].active &
           current[other(window[i].path)].seq = window[i].seq &
           current[other(window[i].path)].written)))
  end;

-- every queued descriptor holds its payload
invariant "ring owns its slots"
  forall k : ring_index_t do
    (k < ring_count & !ring[k].ais) ->
      (slots[ring[k].path][ring[k].seq % WINDOW].state = QUEUED &
       slots[ring[k].path][ring[k].seq % WINDOW].seq = ring[k].seq)
  end;

-- every busy slot has an owner
invariant "slots have owners"
  forall p : path_t do
    forall i : index_t do
      (slots[p][i].state = WRITING ->
         (current[p].active & current[p].written & current[p].seq = slots[p][i].seq))
      &
      (slots[p][i].state = HELD ->
         (window[i].valid & window[i].state = GOOD & window[i].path = p))
      &
      (slots[p][i].state = QUEUED ->
         exists k : ring_index_t do
           k < ring_count & !ring[k].ais & ring[k].path = p & ring[k].seq = slots[p][i].seq
         end)
    end
  end;

-- circuit can always drain, every slot freed
liveness "drains"
  ring_count = 0 &
  (forall p : path_t do
     !current[p].active &
     (forall a : age_t do !pending[p][a] end) &
     (forall i : index_t do slots[p][i].state = FREE end)
   end) &
  (forall i : index_t do !window[i].valid end);
