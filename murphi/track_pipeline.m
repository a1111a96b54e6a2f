-- Track store pipeline, one firing per clock cycle

const
  SLOTS: 2;
  GENS: 2;
  TRACKS: 4;         -- true track number, checker only
  MAXOBS: 2;
  LIMIT: 1;          -- finished tracks one batch may copy
  BUFFERS: 2;

type
  slot_t: 0..SLOTS-1;
  gen_t: 0..GENS-1;
  track_t: 0..TRACKS-1;
  count_t: 0..MAXOBS;
  index_t: 0..MAXOBS-1;
  entries_t: 0..SLOTS;
  buffer_t: 0..BUFFERS-1;

  word_t: record
    track: track_t;
    seq: index_t;
  end;

  slot_state_t: record
    gen: gen_t;
    count: count_t;
  end;

  -- an observation on its way through the append stages
  append_t: record
    full: boolean;
    slot: slot_t;
    gen: gen_t;
    data: word_t;
    old: slot_state_t;   -- slot state as read in stage R
  end;

  entry_t: record
    slot: slot_t;
    gen: gen_t;
    cut: boolean;
    track: track_t;      -- checker only
    count: count_t;      -- checker only
  end;

  input_t: enum { NONE, OBSERVE, START, BATCH };

var
  -- tables
  slot_table: array [slot_t] of slot_state_t;
  obs_memory: array [slot_t] of array [index_t] of word_t;
  pending: array [slot_t] of boolean;
  buffer_state: array [buffer_t] of enum { FREE, FILLING, FULL };
  buffer_count: array [buffer_t] of count_t;
  buffer_memory: array [buffer_t] of array [index_t] of word_t;

  -- append stages: R reads the slot table, D holds the read data, W writes
  stage_r: append_t;
  stage_d: append_t;
  stage_w: append_t;

  -- batch copy
  queue_count: entries_t;
  queue: array [0..SLOTS-1] of entry_t;
  copy_phase: enum { IDLE, READ, WORDS, DONE };
  copy_buffer: buffer_t;
  copy_entry: entry_t;
  copy_keep: boolean;
  copy_index: count_t;

  -- host
  host_track: array [slot_t] of track_t;
  host_count: array [slot_t] of count_t;
  host_open: array [slot_t] of boolean;

-- slot state after an append, with the index it writes
function new_state(a: append_t): slot_state_t;
var v: slot_state_t;
begin
  if a.old.count = 0 then
    v.gen := a.gen;
    v.count := 1;
  elsif a.old.gen != a.gen then
    v.gen := a.gen;
    v.count := 1;
  elsif a.old.count < MAXOBS then
    v.gen := a.gen;
    v.count := a.old.count + 1;
  else
    v := a.old;
  endif;
  return v;
end;

-- A slot is busy while an observation of it is in D or W, because its
-- write is not yet visible. Neither stage R nor the copy reads a busy slot.
function slot_busy(s: slot_t): boolean;
begin
  return (stage_d.full & stage_d.slot = s) | (stage_w.full & stage_w.slot = s);
end;

-- stage R waits for the copy of a listed slot and for a busy slot
function r_waits(): boolean;
begin
  return pending[stage_r.slot] | slot_busy(stage_r.slot);
end;

procedure empty_stage(var a: append_t);
begin
  undefine a;
  a.full := false;
end;

procedure clear_slot(s: slot_t);
begin
  undefine slot_table[s];
  slot_table[s].count := 0;
  undefine obs_memory[s];
end;

function free_buffer(): buffer_t;
begin
  for b: buffer_t do
    if buffer_state[b] = FREE then return b; endif;
  endfor;
  error "no free buffer";
end;

startstate
begin
  for s: slot_t do
    clear_slot(s);
    pending[s] := false;
    host_track[s] := 0;
    undefine host_count[s];
    host_open[s] := false;
  endfor;
  for b: buffer_t do
    buffer_state[b] := FREE;
    undefine buffer_count[b];
    undefine buffer_memory[b];
  endfor;
  empty_stage(stage_r);
  empty_stage(stage_d);
  empty_stage(stage_w);
  queue_count := 0;
  undefine queue;
  copy_phase := IDLE;
  undefine copy_buffer;
  undefine copy_entry;
  undefine copy_keep;
  undefine copy_index;
end;

ruleset input: input_t; s: slot_t; second: boolean; drain: boolean do
  rule "clock"
    -- the message stream moves only when stage R is empty or moves on
    (input = NONE | !stage_r.full | !r_waits()) &
    (input != NONE | (s = 0 & !second)) &
    (input != OBSERVE | (host_open[s] & host_count[s] < MAXOBS & !second)) &
    (input != START | !second) &
    (input != BATCH |
      (host_open[s] & (!second | host_open[SLOTS-1-s]) &
       copy_phase = IDLE & queue_count = 0 &
       exists b: buffer_t do buffer_state[b] = FREE end)) &
    (!drain | exists b: buffer_t do buffer_state[b] = FULL end)
  ==>
  var
    r_moves: boolean;
    clear_write: boolean;
    incoming: append_t;
    v: slot_state_t;
    b: buffer_t;
  begin
    -- stage R reads
    r_moves := false;
    if stage_r.full then
      if !r_waits() then
        stage_r.old := slot_table[stage_r.slot];
        r_moves := true;
      endif;
    endif;

    -- batch copy
    clear_write := false;
    switch copy_phase
    case IDLE:
      if queue_count > 0 then
        copy_entry := queue[0];
        for i := 0 to SLOTS-2 do
          if i + 1 < queue_count then queue[i] := queue[i+1]; else undefine queue[i]; endif;
        endfor;
        undefine queue[SLOTS-1];
        queue_count := queue_count - 1;
        copy_phase := READ;
      endif;

    case READ:
      if !slot_busy(copy_entry.slot) then
        v := slot_table[copy_entry.slot];
        if copy_entry.cut then
          copy_keep := false;
          copy_phase := DONE;
        elsif v.count = 0 then
          copy_keep := false;
          copy_phase := DONE;
        elsif v.gen != copy_entry.gen then
          copy_keep := false;
          copy_phase := DONE;
        else
          copy_keep := true;
          buffer_count[copy_buffer] := v.count;
          copy_index := 0;
          copy_phase := WORDS;
        endif;
      endif;

    case WORDS:
      buffer_memory[copy_buffer][copy_index] := obs_memory[copy_entry.slot][copy_index];
      copy_index := copy_index + 1;
      if copy_index = buffer_count[copy_buffer] then
        copy_phase := DONE;
        undefine copy_index;
      endif;

    case DONE:
      -- the slot clear shares the slot table write port with stage W
      if !stage_w.full then
        if copy_keep then
          assert buffer_count[copy_buffer] = copy_entry.count "copied track has the wrong length";
          for i: index_t do
            if i < buffer_count[copy_buffer] then
              assert buffer_memory[copy_buffer][i].track = copy_entry.track "copied track mixes two features";
              assert buffer_memory[copy_buffer][i].seq = i "copied observations out of order";
            endif;
          endfor;
        endif;
        if copy_entry.cut | copy_keep then
          clear_write := true;
        endif;
        pending[copy_entry.slot] := false;
        if queue_count = 0 then
          buffer_state[copy_buffer] := FULL;
          undefine copy_buffer;
        endif;
        copy_phase := IDLE;
        undefine copy_keep;
      endif;
    endswitch;

    -- stage W writes
    if stage_w.full then
      assert !clear_write "slot table written twice in one cycle";
      v := new_state(stage_w);
      if v.count != stage_w.old.count | v.gen != stage_w.old.gen then
        if v.count = 1 then
          undefine obs_memory[stage_w.slot];
        endif;
        obs_memory[stage_w.slot][v.count - 1] := stage_w.data;
      endif;
      slot_table[stage_w.slot] := v;
    endif;
    if clear_write then
      clear_slot(copy_entry.slot);
    endif;
    if copy_phase = IDLE then
      undefine copy_entry;
    endif;

    -- builder frees a finished buffer
    if drain then
      for f: buffer_t do
        if buffer_state[f] = FULL then
          buffer_state[f] := FREE;
          undefine buffer_count[f];
          undefine buffer_memory[f];
          drain := false;
        endif;
      endfor;
    endif;

    -- host message
    empty_stage(incoming);
    switch input
    case OBSERVE, START:
      if input = START then
        host_track[s] := (host_track[s] + 1) % TRACKS;
        host_count[s] := 0;
        host_open[s] := true;
      endif;
      incoming.full := true;
      incoming.slot := s;
      incoming.gen := host_track[s] % GENS;
      incoming.data.track := host_track[s];
      incoming.data.seq := host_count[s];
      host_count[s] := host_count[s] + 1;

    case BATCH:
      b := free_buffer();
      buffer_state[b] := FILLING;
      copy_buffer := b;
      queue[0].slot := s;
      queue[0].gen := host_track[s] % GENS;
      queue[0].cut := LIMIT < 1;
      queue[0].track := host_track[s];
      queue[0].count := host_count[s];
      queue_count := 1;
      pending[s] := true;
      host_open[s] := false;
      undefine host_count[s];
      if second then
        queue[1].slot := SLOTS-1-s;
        queue[1].gen := host_track[SLOTS-1-s] % GENS;
        queue[1].cut := LIMIT < 2;
        queue[1].track := host_track[SLOTS-1-s];
        queue[1].count := host_count[SLOTS-1-s];
        queue_count := 2;
        pending[SLOTS-1-s] := true;
        host_open[SLOTS-1-s] := false;
        undefine host_count[SLOTS-1-s];
      endif;
    endswitch;

    -- stages move
    stage_w := stage_d;
    if r_moves then
      stage_d := stage_r;
      empty_stage(stage_r);
    else
      empty_stage(stage_d);
    endif;
    if !stage_r.full then
      stage_r := incoming;
    endif;
  end;
endruleset;

invariant "every slot holds one feature"
  forall s: slot_t do
    forall i: index_t do
      i >= slot_table[s].count | obs_memory[s][i].track = obs_memory[s][0].track
    end
  end;

invariant "stored observations in order"
  forall s: slot_t do
    forall i: index_t do
      i >= slot_table[s].count | obs_memory[s][i].seq = i
    end
  end;

liveness "the batch copy always finishes" copy_phase = IDLE & queue_count = 0;
