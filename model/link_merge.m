-- Link and merge of two channels, cycle by cycle, with a reset on either side

const
  CHANNELS : 2;
  QUEUE_DEPTH : 2;
  HELD_MAX : 1;
  WORDS : 2;
  TS_END : 2;           -- words carry 0 to TS_END-1, a bound of TS_END passes every word
  RESET_MIN : 3;
  RECEIVER_REGISTERS : true;   -- false: each link signal has its sender's register only

type
  channel_t : 0..CHANNELS-1;
  event_t : enum { QUIET, MAKE, TOGGLE };
  top_event_t : enum { TOP_QUIET, TOP_TOGGLE, ADVANCE };
  ts_t : 0..TS_END;

  -- one register stage from partition to top
  up_t : record
    online : boolean;
    valid : boolean;
    ts : ts_t;
  end;

  -- one register stage from top to partition
  down_t : record
    ready : boolean;
    credit : boolean;
  end;

  partition_t : record
    reset : boolean;
    reset_cycles : 1..RESET_MIN;
    credits : 0..QUEUE_DEPTH;
    held : array [0..HELD_MAX-1] of ts_t;
    held_count : 0..HELD_MAX;
    made : 0..WORDS;
    down_in : down_t;
    up_out : up_t;
  end;

  ingress_t : record
    up_in : up_t;
    down_out : down_t;
    queue : array [0..QUEUE_DEPTH-1] of ts_t;
    count : 0..QUEUE_DEPTH;
    outstanding : 0..QUEUE_DEPTH;
    bound : ts_t;
    pick_online : boolean;     -- the merge's copy of the ingress register's online bit
  end;

var
  part : array [channel_t] of partition_t;
  ingress : array [channel_t] of ingress_t;
  top_reset : boolean;
  top_reset_cycles : 1..RESET_MIN;
  now : ts_t;
  -- once set, no reset may start, so the liveness goal must be reached without one
  calm : boolean;
  owed : array [channel_t] of 0..QUEUE_DEPTH + 2;     -- words sent and neither popped nor lost to the top's reset

-- common functions

function before(ts_a : ts_t; ch_a : channel_t; ts_b : ts_t; ch_b : channel_t) : boolean;
begin
  return ts_a < ts_b | (ts_a = ts_b & ch_a < ch_b);
end;

-- the link registers that the receiving logic reads
function top_view(c : channel_t) : up_t;
begin
  if RECEIVER_REGISTERS then return ingress[c].up_in; else return part[c].up_out; end;
end;

function partition_view(c : channel_t) : down_t;
begin
  if RECEIVER_REGISTERS then return part[c].down_in; else return ingress[c].down_out; end;
end;

function partition_sees_ready(c : channel_t) : boolean;
begin
  if RECEIVER_REGISTERS then return part[c].down_in.ready; else return ingress[c].down_out.ready; end;
end;

procedure idle_up(var u : up_t; online : boolean; ts : ts_t);
begin
  u.online := online;
  u.valid := false;
  if online then u.ts := ts; else undefine u.ts; end;
end;

procedure drop_held(c : channel_t);
begin
  undefine part[c].held;
  part[c].held_count := 0;
end;

procedure drop_queue(c : channel_t);
begin
  undefine ingress[c].queue;
  ingress[c].count := 0;
end;

-- order check at a pop of (ts, c)
procedure check_order(ts : ts_t; c : channel_t);
begin
  for d : channel_t do
    if d != c then
      for i : 0..QUEUE_DEPTH-1 do
        if i < ingress[d].count then
          assert before(ts, c, ingress[d].queue[i], d) "pop ahead of a queued word";
        end;
      end;
      if ingress[d].pick_online then
        if ingress[d].up_in.valid then
          assert before(ts, c, ingress[d].up_in.ts, d) "pop ahead of a word at the ingress register";
        end;
        if part[d].up_out.valid then
          assert before(ts, c, part[d].up_out.ts, d) "pop ahead of a word on the link";
        end;
        if !part[d].reset & partition_sees_ready(d) then
          for i : 0..HELD_MAX-1 do
            if i < part[d].held_count then
              assert before(ts, c, part[d].held[i], d) "pop ahead of a word in the partition";
            end;
          end;
          if now < TS_END then
            assert before(ts, c, now, d) "pop ahead of a word not yet made";
          end;
        end;
      end;
    end;
  end;
end;

function may_make(c : channel_t) : boolean;
begin
  return partition_sees_ready(c) & part[c].made < WORDS & now < TS_END;
end;

startstate
begin
  for c : channel_t do
    part[c].reset := true;
    part[c].reset_cycles := RESET_MIN;
    part[c].credits := 0;
    undefine part[c].held;
    part[c].held_count := 0;
    part[c].made := 0;
    part[c].down_in.ready := false;
    part[c].down_in.credit := false;
    idle_up(part[c].up_out, false, 0);

    idle_up(ingress[c].up_in, false, 0);
    ingress[c].down_out.ready := false;
    ingress[c].down_out.credit := false;
    undefine ingress[c].queue;
    ingress[c].count := 0;
    ingress[c].outstanding := 0;
    ingress[c].bound := 0;
    ingress[c].pick_online := false;

    owed[c] := 0;
  end;
  top_reset := true;
  top_reset_cycles := RESET_MIN;
  now := 0;
  calm := false;
end;

-- one event for each channel and one for the top in every cycle
ruleset event0 : event_t; event1 : event_t; top_event : top_event_t; go_calm : boolean do
rule "cycle"
  !(go_calm & calm)
  & (event0 = MAKE -> (!part[0].reset & may_make(0)))
  & (event0 = TOGGLE & part[0].reset -> part[0].reset_cycles = RESET_MIN)
  & (event0 = TOGGLE & !part[0].reset -> !calm)
  & (event1 = MAKE -> (!part[1].reset & may_make(1)))
  & (event1 = TOGGLE & part[1].reset -> part[1].reset_cycles = RESET_MIN)
  & (event1 = TOGGLE & !part[1].reset -> !calm)
  & (top_event = TOP_TOGGLE & top_reset -> top_reset_cycles = RESET_MIN)
  & (top_event = TOP_TOGGLE & !top_reset -> !calm)
  & (top_event = ADVANCE -> (!top_reset & now < TS_END))
==>
var
  event : array [channel_t] of event_t;
  reset_pin : array [channel_t] of boolean;
  up_now : array [channel_t] of up_t;
  down_now : array [channel_t] of down_t;
  up_seen : array [channel_t] of up_t;
  down_seen : array [channel_t] of down_t;
  pick : channel_t;
  pick_ts : ts_t;
  have_pick : boolean;
  pick_is_word : boolean;
  send : boolean;
  bypass : boolean;
  credit_in : boolean;
  credits_next : 0..QUEUE_DEPTH + 1;
  freeing : 0..1;
begin
  event[0] := event0;
  event[1] := event1;
  for c : channel_t do
    reset_pin[c] := part[c].reset != (event[c] = TOGGLE);
  end;

  -- register outputs as they stand before this edge
  for c : channel_t do
    up_now[c] := part[c].up_out;
    down_now[c] := ingress[c].down_out;
    up_seen[c] := top_view(c);
    down_seen[c] := partition_view(c);
  end;

  -- top: ingress registers, queues and bounds
  if top_reset then
    for c : channel_t do
      drop_queue(c);
      owed[c] := 0;
      idle_up(ingress[c].up_in, false, 0);
      ingress[c].down_out.ready := false;
      ingress[c].down_out.credit := false;
      ingress[c].outstanding := 0;
      ingress[c].bound := 0;
      ingress[c].pick_online := false;
    end;
  else
    -- merge pick on (timestamp, channel) pairs
    have_pick := false;
    pick_is_word := false;
    for c : channel_t do
      if ingress[c].count > 0 then
        if !have_pick | before(ingress[c].queue[0], c, pick_ts, pick) then
          have_pick := true;
          pick := c;
          pick_ts := ingress[c].queue[0];
          pick_is_word := true;
        end;
      elsif ingress[c].pick_online then
        if !have_pick | before(ingress[c].bound, c, pick_ts, pick) then
          have_pick := true;
          pick := c;
          pick_ts := ingress[c].bound;
          pick_is_word := false;
        end;
      end;
    end;

    if have_pick & pick_is_word then
      check_order(pick_ts, pick);
      assert owed[pick] > 0 "pop of a word that was never sent";
      owed[pick] := owed[pick] - 1;
      for i : 0..QUEUE_DEPTH-1 do
        if i + 1 < ingress[pick].count then ingress[pick].queue[i] := ingress[pick].queue[i + 1]; end;
      end;
      undefine ingress[pick].queue[ingress[pick].count - 1];
      ingress[pick].count := ingress[pick].count - 1;
    end;

    -- ingress registers into queues and bounds
    for c : channel_t do
      if up_seen[c].online then
        if up_seen[c].valid then
          assert ingress[c].outstanding > 0 "word without a credit";
          assert ingress[c].count < QUEUE_DEPTH "queue overflow";
          assert up_seen[c].ts >= ingress[c].bound "word behind its channel's bound";
          ingress[c].queue[ingress[c].count] := up_seen[c].ts;
          ingress[c].count := ingress[c].count + 1;
          ingress[c].outstanding := ingress[c].outstanding - 1;
        else
          assert up_seen[c].ts >= ingress[c].bound "bound decreased";
        end;
        ingress[c].bound := up_seen[c].ts;
      else
        assert !up_seen[c].valid "word from an offline channel";
        ingress[c].outstanding := 0;
      end;
      ingress[c].pick_online := up_seen[c].online;
    end;

    -- credit grant, at most one a cycle. The grant takes the pop from a register, so a word
    -- popped in this cycle still holds its entry until the next one.
    for c : channel_t do
      ingress[c].down_out.ready := true;
      freeing := 0;
      if have_pick & pick_is_word & pick = c then freeing := 1; end;
      if up_seen[c].online & ingress[c].outstanding + ingress[c].count + freeing < QUEUE_DEPTH then
        ingress[c].down_out.credit := true;
        ingress[c].outstanding := ingress[c].outstanding + 1;
      else
        ingress[c].down_out.credit := false;
      end;
      if RECEIVER_REGISTERS then ingress[c].up_in := up_now[c]; end;
    end;
  end;

  -- partitions
  for c : channel_t do
    if part[c].reset then
      drop_held(c);
      part[c].credits := 0;
      part[c].down_in.ready := false;
      part[c].down_in.credit := false;
      idle_up(part[c].up_out, false, 0);
    else
      credit_in := down_seen[c].credit;
      if !down_seen[c].ready then
        assert !credit_in "credit while lnk_ready is low";
        drop_held(c);
        part[c].credits := 0;
        idle_up(part[c].up_out, true, now);
      else
        -- a word made with nothing held and a credit in hand skips the skid queue
        send := part[c].credits > 0 & part[c].held_count > 0;
        bypass := part[c].credits > 0 & part[c].held_count = 0 & event[c] = MAKE;
        if bypass then
          part[c].up_out.online := true;
          part[c].up_out.valid := true;
          part[c].up_out.ts := now;
          owed[c] := owed[c] + 1;
          part[c].made := part[c].made + 1;
        elsif send then
          part[c].up_out.online := true;
          part[c].up_out.valid := true;
          part[c].up_out.ts := part[c].held[0];
          owed[c] := owed[c] + 1;
          for i : 0..HELD_MAX-1 do
            if i + 1 < part[c].held_count then part[c].held[i] := part[c].held[i + 1]; end;
          end;
          undefine part[c].held[part[c].held_count - 1];
          part[c].held_count := part[c].held_count - 1;
        elsif part[c].held_count > 0 then
          idle_up(part[c].up_out, true, part[c].held[0]);
        else
          idle_up(part[c].up_out, true, now);
        end;

        credits_next := part[c].credits;
        if send | bypass then credits_next := credits_next - 1; end;
        if credit_in then credits_next := credits_next + 1; end;
        assert credits_next <= QUEUE_DEPTH "credits beyond the queue depth";
        part[c].credits := credits_next;

        if event[c] = MAKE & !bypass & part[c].held_count < HELD_MAX then
          part[c].held[part[c].held_count] := now;
          part[c].held_count := part[c].held_count + 1;
          part[c].made := part[c].made + 1;
        end;
      end;
      if RECEIVER_REGISTERS then part[c].down_in := down_now[c]; end;
    end;

    -- reset pin
    if reset_pin[c] then
      if part[c].reset then
        if part[c].reset_cycles < RESET_MIN then
          part[c].reset_cycles := part[c].reset_cycles + 1;
        end;
      else
        part[c].reset_cycles := 1;
      end;
      part[c].reset := true;
    else
      part[c].reset := false;
      undefine part[c].reset_cycles;
    end;
  end;

  -- timestamp counter
  if top_reset then
    now := 0;
  elsif top_event = ADVANCE then
    now := now + 1;
  end;

  if top_reset != (top_event = TOP_TOGGLE) then
    if top_reset then
      if top_reset_cycles < RESET_MIN then top_reset_cycles := top_reset_cycles + 1; end;
    else
      top_reset_cycles := 1;
    end;
    top_reset := true;
  else
    top_reset := false;
    undefine top_reset_cycles;
  end;

  if go_calm then calm := true; end;
end;
end;

-- invariants

function link_words(c : channel_t) : 0..3;
var n : 0..3;
begin
  n := 0;
  if part[c].up_out.valid then n := n + 1; end;
  if ingress[c].up_in.valid then n := n + 1; end;
  return n;
end;

function link_credits(c : channel_t) : 0..3;
var n : 0..3;
begin
  n := 0;
  if ingress[c].down_out.credit then n := n + 1; end;
  if part[c].down_in.credit then n := n + 1; end;
  return n;
end;

invariant "credits never exceed free entries"
  forall c : channel_t do
    (top_reset | part[c].reset | !partition_sees_ready(c))
    | part[c].credits + link_credits(c) + link_words(c) + ingress[c].count <= QUEUE_DEPTH
  end;

invariant "every sent word is on the link or queued exactly once"
  forall c : channel_t do
    top_reset | owed[c] = link_words(c) + ingress[c].count
  end;

invariant "queued words in order"
  forall c : channel_t do
    forall q : 0..QUEUE_DEPTH-2 do
      q + 1 >= ingress[c].count | ingress[c].queue[q] <= ingress[c].queue[q + 1]
    end
  end;

-- everything drains and every credit comes back without a further reset
liveness "drained with full credits"
  calm & !top_reset
  & forall c : channel_t do
      !part[c].reset & part[c].credits = QUEUE_DEPTH & part[c].held_count = 0
      & ingress[c].count = 0 & link_words(c) = 0
    end;
