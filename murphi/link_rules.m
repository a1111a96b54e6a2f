-- Link message rules between host and engine

const
  SLOTS: 2;
  GENS: 4;           -- slot generation, two bits against a two-frame window
  LAGS: 4;           -- tracks started since, checker only, 3 means three or more
  MAXOBS: 2;
  AGES: 4;           -- frame age, 3 stands for three or more
  WINDOW: 2;         -- clones kept after a frame closes
  LIMIT: 1;          -- finished tracks one batch may copy
  BUFFERS: 2;
  FIFO_DEPTH: 1;
  RESPONSES: 1;
  TAGS: 2;
  -- traffic checked in one run: 0 tracks and core resets, 1 register requests
  TRAFFIC: 0;

type
  slot_t: 0..SLOTS-1;
  gen_t: 0..GENS-1;
  lag_t: 0..LAGS-1;
  age_t: 0..AGES-1;
  count_t: 0..MAXOBS;
  index_t: 0..MAXOBS-1;
  entries_t: 0..SLOTS;
  tag_t: 0..TAGS-1;

  kind_t: enum { OBSERVATION, BATCH, REGISTER };
  op_t: enum { WRITE, RESET };

  entry_t: record
    slot: slot_t;
    gen: gen_t;
    lag: lag_t;
  end;

  message_t: record
    kind: kind_t;
    slot: slot_t;
    gen: gen_t;
    lag: lag_t;
    age: age_t;
    count: entries_t;
    entry: array [slot_t] of entry_t;
    tag: tag_t;
    op: op_t;
  end;

  observation_t: record
    age: age_t;
    lag: lag_t;
  end;

  store_t: record
    gen: gen_t;
    count: count_t;
    obs: array [index_t] of observation_t;
  end;

  host_slot_t: record
    state: enum { FREE, OPEN, FINISHED };
    gen: gen_t;
    count: count_t;
    used: boolean;     -- observed in the host's current frame
  end;

  response_t: record
    tag: tag_t;
    op: op_t;
  end;

var
  -- host
  host: array [slot_t] of host_slot_t;
  host_age: age_t;
  host_batch_sent: boolean;
  host_request: enum { IDLE, WAITING };
  host_tag: tag_t;
  host_op: op_t;

  -- host to engine
  wire_full: boolean;
  wire: message_t;
  link_up: boolean;
  fifo_count: 0..FIFO_DEPTH;
  fifo: array [0..FIFO_DEPTH-1] of message_t;

  -- core
  core_reset: boolean;
  running: boolean;
  oldest: age_t;
  open_current: boolean;
  open_previous: boolean;
  store: array [slot_t] of store_t;
  busy: 0..BUFFERS;
  busy_age: array [0..BUFFERS-1] of age_t;

  -- control
  request_full: boolean;
  request: message_t;
  last_tag: tag_t;
  kept_op: op_t;
  reset_pending: boolean;

  -- engine to host
  tx_count: 0..RESPONSES;
  tx: array [0..RESPONSES-1] of response_t;

  -- checker
  executed: 0..1;
  watch: 0..3;         -- 1 relocked, 2 in the first whole frame F, 3 in F + 1
  delivered: boolean;
  resumed: boolean;

-- helpers

function older(a: age_t): age_t;
begin
  if a = AGES-1 then return a; else return a + 1; endif;
end;

function live(a: age_t): boolean;
begin
  return running & a <= oldest;
end;

procedure clear_slot(s: slot_t);
begin
  undefine store[s];
  store[s].count := 0;
end;

procedure clear_message(var m: message_t);
begin
  undefine m;
end;

procedure pop_fifo();
begin
  for i: 0..FIFO_DEPTH-1 do
    if i + 1 < fifo_count then
      fifo[i] := fifo[i+1];
    endif;
  endfor;
  undefine fifo[fifo_count-1];
  fifo_count := fifo_count - 1;
end;

procedure push_response(t: tag_t; o: op_t);
begin
  assert tx_count < RESPONSES "response queue overflow";
  tx[tx_count].tag := t;
  tx[tx_count].op := o;
  tx_count := tx_count + 1;
end;

procedure pop_response();
begin
  for i: 0..RESPONSES-1 do
    if i + 1 < tx_count then
      tx[i] := tx[i+1];
    endif;
  endfor;
  undefine tx[tx_count-1];
  tx_count := tx_count - 1;
end;

-- frame k closes with or without an update, and clones older than the
-- window are freed with every slot whose observations start in them
procedure close_frame(a: age_t);
begin
  if a + WINDOW - 2 < oldest then
    oldest := a + WINDOW - 2;
  endif;
  for s: slot_t do
    if store[s].count > 0 then
      if !live(store[s].obs[0].age) then
        clear_slot(s);
      endif;
    endif;
  endfor;
end;

function batch_in_fifo(a: age_t): boolean;
begin
  for i := 0 to FIFO_DEPTH-1 do
    if i < fifo_count then
      if fifo[i].kind = BATCH & fifo[i].age = a then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function batch_accepted(m: message_t): boolean;
begin
  return running &
         ((m.age = 0 & open_current) | (m.age = 1 & open_previous));
end;

-- copy one listed track into the buffer being filled
procedure copy_track(e: entry_t);
begin
  if store[e.slot].count = 0 then
    return;
  endif;
  if store[e.slot].gen != e.gen then
    return;
  endif;

  for i: index_t do
    if i < store[e.slot].count then
      assert store[e.slot].obs[i].lag = e.lag "copied track mixes two features";
      if i > 0 then
        assert store[e.slot].obs[i].age < store[e.slot].obs[i-1].age "copied observations out of order";
      endif;
    endif;
  endfor;
  clear_slot(e.slot);
end;

procedure lose_sync();
begin
  watch := 0;
  delivered := false;
end;

procedure flush_core();
begin
  for i := 0 to RESPONSES-1 do
    if i < tx_count then
      assert tx[i].op != RESET "reset response flushed";
    endif;
  endfor;
  undefine tx;
  tx_count := 0;
  undefine fifo;
  fifo_count := 0;
  undefine request;
  request_full := false;
  for s: slot_t do clear_slot(s); endfor;
  undefine busy_age;
  busy := 0;
  running := false;
  open_current := false;
  open_previous := false;
  oldest := 0;
end;

-- the host starts a new track in slot s: every older observation and batch
-- entry of that slot falls one track further behind
function later(l: lag_t): lag_t;
begin
  if l = LAGS-1 then return l; else return l + 1; endif;
end;

procedure age_message(var m: message_t; s: slot_t);
begin
  if m.kind = OBSERVATION then
    if m.slot = s then m.lag := later(m.lag); endif;
  elsif m.kind = BATCH then
    for i: slot_t do
      if i < m.count then
        if m.entry[i].slot = s then m.entry[i].lag := later(m.entry[i].lag); endif;
      endif;
    endfor;
  endif;
end;

procedure start_track(s: slot_t);
begin
  for i: index_t do
    if i < store[s].count then
      store[s].obs[i].lag := later(store[s].obs[i].lag);
    endif;
  endfor;
  if wire_full then age_message(wire, s); endif;
  for i := 0 to FIFO_DEPTH-1 do
    if i < fifo_count then age_message(fifo[i], s); endif;
  endfor;
end;

startstate
begin
  for s: slot_t do
    undefine host[s];
    host[s].state := FREE;
    host[s].gen := 0;
    host[s].used := false;
    clear_slot(s);
  endfor;
  host_age := 0;
  host_batch_sent := false;
  host_request := IDLE;
  host_tag := 0;
  undefine host_op;

  wire_full := false;
  undefine wire;
  link_up := true;
  fifo_count := 0;
  undefine fifo;

  core_reset := false;
  running := false;
  oldest := 0;
  open_current := false;
  open_previous := false;
  busy := 0;
  undefine busy_age;

  request_full := false;
  undefine request;
  undefine last_tag;
  undefine kept_op;
  reset_pending := false;

  tx_count := 0;
  undefine tx;

  executed := 0;
  watch := 0;
  delivered := false;
  resumed := false;
end;

-- host: observations, batches and register requests

ruleset s: slot_t do
  rule "host sends an observation"
    TRAFFIC = 0 & !wire_full & host[s].state != FINISHED &
    !host[s].used &
    (host[s].state = FREE | host[s].count < MAXOBS)
  ==>
  begin
    if host[s].state = FREE then
      host[s].state := OPEN;
      host[s].gen := (host[s].gen + 1) % GENS;
      host[s].count := 0;
      start_track(s);
    endif;
    host[s].count := host[s].count + 1;
    host[s].used := true;

    clear_message(wire);
    wire.kind := OBSERVATION;
    wire.slot := s;
    wire.gen := host[s].gen;
    wire.lag := 0;
    wire.age := host_age;
    wire_full := true;
  end;

  rule "host finishes a track"
    TRAFFIC = 0 & host[s].state = OPEN
  ==>
  begin
    host[s].state := FINISHED;
  end;

  rule "host abandons a track"
    TRAFFIC = 0 & host[s].state = OPEN
  ==>
  begin
    host[s].state := FREE;
    undefine host[s].count;
  end;
endruleset;

rule "host sends the batch"
  TRAFFIC = 0 & !wire_full & !host_batch_sent
==>
var n: entries_t;
begin
  clear_message(wire);
  wire.kind := BATCH;
  wire.age := host_age;
  n := 0;
  for s: slot_t do
    if host[s].state = FINISHED then
      wire.entry[n].slot := s;
      wire.entry[n].gen := host[s].gen;
      wire.entry[n].lag := 0;
      n := n + 1;
      host[s].state := FREE;
      undefine host[s].count;
    endif;
  endfor;
  wire.count := n;
  wire_full := true;
  host_batch_sent := true;
end;

-- the host skips a batch it has not sent when it moves on
rule "host moves to the next frame"
  host_age > 0
==>
begin
  host_age := host_age - 1;
  host_batch_sent := false;
  for s: slot_t do host[s].used := false; endfor;
end;

ruleset o: op_t do
  rule "host starts a register request"
    TRAFFIC = 1 & host_request = IDLE
  ==>
  begin
    host_request := WAITING;
    host_tag := (host_tag + 1) % TAGS;
    host_op := o;
    executed := 0;
  end;
endruleset;

rule "host sends or repeats the request"
  host_request = WAITING & !wire_full
==>
begin
  clear_message(wire);
  wire.kind := REGISTER;
  wire.tag := host_tag;
  wire.op := host_op;
  wire_full := true;
end;

rule "host receives a response"
  tx_count > 0
==>
begin
  if host_request = WAITING & tx[0].tag = host_tag then
    assert tx[0].op = host_op "response for another request";
    host_request := IDLE;
    undefine host_op;
  endif;
  pop_response();
end;

-- links

rule "link delivers the frame"
  wire_full & link_up & !core_reset & fifo_count < FIFO_DEPTH
==>
begin
  if watch = 2 & wire.kind = BATCH then
    if wire.age = 0 then delivered := true; endif;
  endif;
  fifo[fifo_count] := wire;
  fifo_count := fifo_count + 1;
  clear_message(wire);
  wire_full := false;
end;

-- a cut frame fails its CRC and is dropped like a corrupted one
rule "link drops or cuts the frame"
  wire_full
==>
begin
  clear_message(wire);
  wire_full := false;
  lose_sync();
end;

rule "link drops a response"
  tx_count > 0
==>
begin
  pop_response();
end;

rule "link goes down"
  link_up
==>
begin
  link_up := false;
  undefine fifo;
  fifo_count := 0;
  lose_sync();
end;

rule "link relocks"
  !link_up
==>
begin
  link_up := true;
  watch := 1;
  delivered := false;
  resumed := false;
end;

-- core: message handling

rule "core takes a message"
  !core_reset & fifo_count > 0 &
  !(fifo[0].kind = REGISTER & request_full) &
  !(fifo[0].kind = BATCH & batch_accepted(fifo[0]) & busy = BUFFERS)
==>
var m: message_t;
begin
  m := fifo[0];
  pop_fifo();

  switch m.kind
  case OBSERVATION:
    if live(m.age) then
      if store[m.slot].count > 0 & store[m.slot].gen != m.gen then
        clear_slot(m.slot);
      endif;
      if store[m.slot].count < MAXOBS then
        store[m.slot].gen := m.gen;
        store[m.slot].obs[store[m.slot].count].age := m.age;
        store[m.slot].obs[store[m.slot].count].lag := m.lag;
        store[m.slot].count := store[m.slot].count + 1;
        assert forall i: index_t do
          i >= store[m.slot].count | store[m.slot].obs[i].lag = m.lag
        end "slot holds two features";
      endif;
    endif;

  case BATCH:
    if batch_accepted(m) then
      for i := 0 to SLOTS-1 do
        if i < m.count then
          if i < LIMIT then
            copy_track(m.entry[i]);
          else
            clear_slot(m.entry[i].slot);
          endif;
        endif;
      endfor;
      busy_age[busy] := m.age;
      busy := busy + 1;
      if m.age = 0 then
        open_current := false;
      else
        open_previous := false;
      endif;
    elsif running & m.age = 0 then
      error "second batch for the current frame";
    endif;

  case REGISTER:
    request := m;
    request_full := true;
  endswitch;
end;

rule "core applies the oldest update"
  !core_reset & busy > 0
==>
begin
  if watch >= 2 & busy_age[0] = watch - 2 then
    resumed := true;
  endif;
  close_frame(busy_age[0]);
  for i := 0 to BUFFERS-2 do
    if i + 1 < busy then
      busy_age[i] := busy_age[i+1];
    else
      undefine busy_age[i];
    endif;
  endfor;
  undefine busy_age[BUFFERS-1];
  busy := busy - 1;
end;

-- strobe: the update of frame k is applied before the strobe of k + 2, a
-- batch held over a strobe is taken within the next frame, and no message
-- stays in flight for more than three frames
rule "camera strobe"
  !core_reset & !(open_previous & batch_in_fifo(1)) &
  forall i: 0..BUFFERS-1 do i >= busy | busy_age[i] = 0 end &
  host_age < 2 &
  !(wire_full & wire.kind != REGISTER & wire.age >= 2) &
  forall i: 0..FIFO_DEPTH-1 do i >= fifo_count | fifo[i].kind = REGISTER | fifo[i].age < 2 end
==>
var keep: boolean;
begin
  if running then
    if open_previous then
      close_frame(1);
    endif;
    keep := open_current & batch_in_fifo(0);
    if open_current & !keep then
      close_frame(0);
    endif;
    open_previous := keep;
  else
    open_previous := false;
  endif;

  if watch = 1 then
    watch := 2;
  elsif watch = 2 then
    if delivered then
      watch := 3;
    else
      watch := 0;
    endif;
    delivered := false;
  elsif watch = 3 then
    assert resumed "updates did not resume within two frames of relock";
    watch := 0;
  endif;

  -- every age moves on by one frame
  host_age := host_age + 1;
  for s: slot_t do
    for i: index_t do
      if i < store[s].count then
        store[s].obs[i].age := older(store[s].obs[i].age);
      endif;
    endfor;
  endfor;
  if wire_full & wire.kind != REGISTER then wire.age := older(wire.age); endif;
  for i := 0 to FIFO_DEPTH-1 do
    if i < fifo_count & fifo[i].kind != REGISTER then
      fifo[i].age := older(fifo[i].age);
    endif;
  endfor;
  for i := 0 to BUFFERS-1 do
    if i < busy then busy_age[i] := older(busy_age[i]); endif;
  endfor;
  if running then oldest := older(oldest); else oldest := 0; endif;

  running := true;
  open_current := true;
end;

-- control: registers and the core reset

rule "control executes a request"
  request_full & !reset_pending & tx_count < RESPONSES
==>
begin
  if !isundefined(last_tag) & request.tag = last_tag then
    assert request.op = kept_op "repeated tag with another request";
    push_response(last_tag, kept_op);
  else
    assert executed = 0 "request executed twice";
    executed := 1;
    last_tag := request.tag;
    kept_op := request.op;
    push_response(request.tag, request.op);
    if request.op = RESET then
      reset_pending := true;
    endif;
  endif;
  undefine request;
  request_full := false;
end;

-- the response must have left the core to TX crossing before the reset
rule "control asserts the core reset"
  reset_pending & tx_count = 0
==>
begin
  core_reset := true;
  reset_pending := false;
  flush_core();
  lose_sync();
end;

-- with track traffic a core reset comes from a register write that the
-- model does not carry
rule "control asserts a core reset for track traffic"
  TRAFFIC = 0 & !core_reset
==>
begin
  core_reset := true;
  flush_core();
  lose_sync();
end;

rule "control releases the core reset"
  core_reset
==>
begin
  core_reset := false;
end;

-- properties

invariant "every slot holds one feature"
  forall s: slot_t do
    forall i: index_t do
      i >= store[s].count | store[s].obs[i].lag = store[s].obs[0].lag
    end
  end;

invariant "at most three live frames"
  oldest < AGES-1;

invariant "stored observations are live"
  forall s: slot_t do
    store[s].count = 0 | live(store[s].obs[0].age)
  end;

