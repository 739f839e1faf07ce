-- ============================================================================
-- link_messages.m
-- Gather crossbar link protocol, message level
-- ============================================================================

-- A message that arrives where its state does not expect it is an error.

const
  LANES       : 2;
  SLOTS       : 2;        -- elements of a lane, all in word 0
  SOURCES     : 2;        -- one source element per owner; SOURCES is out of range
  MAX_VL      : 3;        -- vl of 4 is left out to keep the run short
  QUEUE_DEPTH : 2;
  CREDITS     : 1;        -- request stage, response stage and word FIFO
  ZERO_DEPTH  : 1;

  -- A reset of one side while the other keeps running
  ONE_SIDE_RESET : true;
  -- The surviving side clears its link state and resends initial credits
  PEER_RULE      : true;

type
  lane_t     : 0..LANES-1;
  slot_t     : 0..SLOTS-1;
  index_t    : 0..SOURCES;
  source_t   : 0..SOURCES-1;
  kind_t     : enum { K_OLD, K_STALE, K_ONES, K_ZERO, K_DATA };

  value_t : record
    kind   : kind_t;
    source : source_t;
  end;

  word_t : array [slot_t] of value_t;

  request_t : record
    dest   : lane_t;
    slot   : slot_t;
    index  : source_t;
  end;

  response_t : record
    dest  : lane_t;
    slot  : slot_t;
    value : value_t;
  end;

  request_fifo_t : record
    count : 0..QUEUE_DEPTH;
    items : array [0..QUEUE_DEPTH-1] of request_t;
  end;

  response_fifo_t : record
    count : 0..CREDITS;
    items : array [0..CREDITS-1] of response_t;
  end;

  zero_fifo_t : record
    count : 0..ZERO_DEPTH;
    items : array [0..ZERO_DEPTH-1] of response_t;
  end;

  word_fifo_t : record
    count : 0..CREDITS;
    items : array [0..CREDITS-1] of word_t;
  end;

  lane_state_t : record
    active      : boolean;
    count       : 0..SLOTS;
    next        : 0..SLOTS;
    written     : 0..SLOTS;
    index       : array [slot_t] of index_t;
    tail_old    : word_t;
    req_credit  : 0..CREDITS;
    rsp_credit  : 0..CREDITS;
    queue       : request_fifo_t;
    zero        : zero_fifo_t;
    words       : word_fifo_t;
    queue_init  : 0..QUEUE_DEPTH;
    word_init   : 0..CREDITS;
    vd          : word_t;
  end;

var
  -- Reset of each side
  top_reset   : boolean;
  pair_reset  : boolean;
  resets_left : 0..1;

  -- Sequencer
  running   : boolean;
  vl        : 1..MAX_VL;
  vta       : boolean;
  lane_done : array [lane_t] of boolean;
  delivered : array [lane_t] of array [slot_t] of boolean;

  -- Links between the top and the partition
  cmd_valid      : boolean;
  done_ch        : array [lane_t] of boolean;
  req_ch         : array [lane_t] of request_fifo_t;
  own_ch         : array [lane_t] of request_fifo_t;
  rsp_ch         : array [lane_t] of response_fifo_t;
  word_ch        : array [lane_t] of word_fifo_t;

  -- Top
  req_stage    : array [lane_t] of request_fifo_t;
  queue_credit : array [lane_t] of 0..QUEUE_DEPTH;
  req_init     : array [lane_t] of 0..CREDITS;
  rsp_stage    : array [lane_t] of response_fifo_t;
  word_credit  : array [lane_t] of 0..CREDITS;
  rsp_init     : array [lane_t] of 0..CREDITS;
  buffer       : array [lane_t] of word_t;

  -- Partition
  lane : array [lane_t] of lane_state_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function lane_count(v : 1..MAX_VL; l : lane_t) : 0..SLOTS;
begin
  if v > l then
    return (v - l + LANES - 1) / LANES;
  end;
  return 0;
end;

function same_value(a : value_t; b : value_t) : boolean;
begin
  if a.kind != b.kind then
    return false;
  end;
  if a.kind = K_DATA then
    return a.source = b.source;
  end;
  return true;
end;

procedure push_request(var f : request_fifo_t; r : request_t; depth : 0..QUEUE_DEPTH; message : 0..3);
begin
  if f.count >= depth then
    if message = 0 then error "request sent beyond its credits"; end;
    if message = 1 then error "request arrived at a full request stage"; end;
    if message = 2 then error "request arrived at a full request queue"; end;
    error "request sent to the owner beyond its queue credits";
  end;
  f.items[f.count] := r;
  f.count := f.count + 1;
end;

procedure pop_request(var f : request_fifo_t; position : 0..QUEUE_DEPTH-1);
begin
  for k : 0..QUEUE_DEPTH-2 do
    if k >= position & k + 1 < f.count then
      f.items[k] := f.items[k + 1];
    end;
  end;
  f.count := f.count - 1;
  undefine f.items[f.count];
end;

procedure push_response(var f : response_fifo_t; r : response_t; message : 0..1);
begin
  if f.count >= CREDITS then
    if message = 0 then error "response sent beyond its credits"; end;
    error "response arrived at a full response stage";
  end;
  f.items[f.count] := r;
  f.count := f.count + 1;
end;

procedure pop_response(var f : response_fifo_t);
var k : 0..CREDITS;
begin
  k := 0;
  while k + 1 < f.count do
    f.items[k] := f.items[k + 1];
    k := k + 1;
  end;
  f.count := f.count - 1;
  undefine f.items[f.count];
end;

procedure push_word(var f : word_fifo_t; w : word_t; message : 0..1);
begin
  if f.count >= CREDITS then
    if message = 0 then error "word sent beyond its credits"; end;
    error "word arrived at a full word FIFO";
  end;
  f.items[f.count] := w;
  f.count := f.count + 1;
end;

procedure pop_word(var f : word_fifo_t);
var k : 0..CREDITS;
begin
  k := 0;
  while k + 1 < f.count do
    f.items[k] := f.items[k + 1];
    k := k + 1;
  end;
  f.count := f.count - 1;
  undefine f.items[f.count];
end;

-- A credit reaches its counter at once; a side in reset drops it
procedure credit_request_stage(l : lane_t);
begin
  if !pair_reset then
    if lane[l].req_credit = CREDITS then error "unexpected request stage credit"; end;
    lane[l].req_credit := lane[l].req_credit + 1;
  end;
end;

procedure credit_response_stage(l : lane_t);
begin
  if !pair_reset then
    if lane[l].rsp_credit = CREDITS then error "unexpected response stage credit"; end;
    lane[l].rsp_credit := lane[l].rsp_credit + 1;
  end;
end;

procedure credit_queue(l : lane_t);
begin
  if !top_reset then
    if queue_credit[l] = QUEUE_DEPTH then error "unexpected queue credit"; end;
    queue_credit[l] := queue_credit[l] + 1;
  end;
end;

procedure credit_word_fifo(l : lane_t);
begin
  if !top_reset then
    if word_credit[l] = CREDITS then error "unexpected word credit"; end;
    word_credit[l] := word_credit[l] + 1;
  end;
end;

-- Link state of the top toward the partition
procedure clear_top_links();
begin
  for l : lane_t do
    req_stage[l].count := 0;
    undefine req_stage[l].items;
    rsp_stage[l].count := 0;
    undefine rsp_stage[l].items;
    queue_credit[l] := 0;
    word_credit[l] := 0;
    req_init[l] := 0;
    rsp_init[l] := 0;
    lane_done[l] := false;
    for k : slot_t do
      delivered[l][k] := false;
    end;
  end;
  running := false;
  undefine vl;
  undefine vta;
end;

-- Partition state; register contents are kept
procedure clear_pair();
begin
  for l : lane_t do
    lane[l].active := false;
    undefine lane[l].count;
    undefine lane[l].next;
    undefine lane[l].written;
    undefine lane[l].index;
    undefine lane[l].tail_old;
    lane[l].req_credit := 0;
    lane[l].rsp_credit := 0;
    lane[l].queue.count := 0;
    undefine lane[l].queue.items;
    lane[l].zero.count := 0;
    undefine lane[l].zero.items;
    lane[l].words.count := 0;
    undefine lane[l].words.items;
    lane[l].queue_init := 0;
    lane[l].word_init := 0;
  end;
end;

-- Registers between the two levels
procedure clear_links();
begin
  cmd_valid := false;
  for l : lane_t do
    done_ch[l] := false;
    req_ch[l].count := 0;
    undefine req_ch[l].items;
    own_ch[l].count := 0;
    undefine own_ch[l].items;
    rsp_ch[l].count := 0;
    undefine rsp_ch[l].items;
    word_ch[l].count := 0;
    undefine word_ch[l].items;
  end;
end;

-- Values of an earlier gather are stale in the buffer and old in vd. This
-- keeps the state space from counting the history of every slot.
procedure age_contents();
begin
  for l : lane_t do
    for k : slot_t do
      if lane[l].vd[k].kind != K_OLD then
        lane[l].vd[k].kind := K_OLD;
        undefine lane[l].vd[k].source;
      end;
      buffer[l][k].kind := K_STALE;
      undefine buffer[l][k].source;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start: both levels in reset, registers and buffers hold old contents
-- ----------------------------------------------------------------------------

startstate "power on"
begin
  top_reset := true;
  pair_reset := true;
  resets_left := 1;
  clear_top_links();
  clear_pair();
  clear_links();
  for l : lane_t do
    for k : slot_t do
      lane[l].vd[k].kind := K_OLD;
      undefine lane[l].vd[k].source;
    end;
  end;
  age_contents();
end;

-- ----------------------------------------------------------------------------
-- Resets
-- ----------------------------------------------------------------------------

rule "core reset of both levels"
  resets_left > 0 & !(top_reset & pair_reset)
==>
begin
  resets_left := resets_left - 1;
  top_reset := true;
  pair_reset := true;
  clear_top_links();
  clear_pair();
  clear_links();
  age_contents();
end;

rule "partition reset alone"
  ONE_SIDE_RESET & resets_left > 0 & !top_reset & !pair_reset
==>
begin
  resets_left := resets_left - 1;
  pair_reset := true;
  clear_pair();
  clear_links();
  if PEER_RULE then
    clear_top_links();
    age_contents();
  end;
end;

rule "top reset alone"
  ONE_SIDE_RESET & resets_left > 0 & !top_reset & !pair_reset
==>
begin
  resets_left := resets_left - 1;
  top_reset := true;
  clear_top_links();
  clear_links();
  if PEER_RULE then
    clear_pair();
    age_contents();
  end;
end;

-- Initial credits wait for the peer's alive, so each release loads them
rule "top reset released"
  top_reset
==>
begin
  top_reset := false;
  for l : lane_t do
    req_init[l] := CREDITS;
    rsp_init[l] := CREDITS;
  end;
  if PEER_RULE & !pair_reset then
    for l : lane_t do
      lane[l].queue_init := QUEUE_DEPTH;
      lane[l].word_init := CREDITS;
    end;
  end;
end;

rule "partition reset released"
  pair_reset
==>
begin
  pair_reset := false;
  for l : lane_t do
    lane[l].queue_init := QUEUE_DEPTH;
    lane[l].word_init := CREDITS;
  end;
  if PEER_RULE & !top_reset then
    for l : lane_t do
      req_init[l] := CREDITS;
      rsp_init[l] := CREDITS;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Initial credit pulses
-- ----------------------------------------------------------------------------

ruleset l : lane_t do

  rule "top sends an initial request stage credit"
    !top_reset & !pair_reset & req_init[l] > 0
  ==>
  begin
    req_init[l] := req_init[l] - 1;
    credit_request_stage(l);
  end;

  rule "top sends an initial response stage credit"
    !top_reset & !pair_reset & rsp_init[l] > 0
  ==>
  begin
    rsp_init[l] := rsp_init[l] - 1;
    credit_response_stage(l);
  end;

  rule "owner sends an initial queue credit"
    !top_reset & !pair_reset & lane[l].queue_init > 0
  ==>
  begin
    lane[l].queue_init := lane[l].queue_init - 1;
    credit_queue(l);
  end;

  rule "destination sends an initial word credit"
    !top_reset & !pair_reset & lane[l].word_init > 0
  ==>
  begin
    lane[l].word_init := lane[l].word_init - 1;
    credit_word_fifo(l);
  end;

end;

-- ----------------------------------------------------------------------------
-- Sequencer
-- ----------------------------------------------------------------------------

ruleset length : 1..MAX_VL; agnostic : boolean do
  rule "issue"
    !running & !top_reset & !pair_reset & !cmd_valid
  ==>
  begin
    running := true;
    vl := length;
    vta := agnostic;
    cmd_valid := true;
    for l : lane_t do
      lane_done[l] := false;
    end;
  end;
end;

rule "command taken by the partition"
  cmd_valid & !pair_reset
==>
begin
  cmd_valid := false;
  for l : lane_t do
    if lane[l].active then error "command for a busy lane"; end;
    lane[l].active := true;
    lane[l].count := lane_count(vl, l);
    lane[l].next := 0;
    lane[l].written := 0;
    lane[l].tail_old := lane[l].vd;
    if lane[l].count = 0 then
      lane[l].active := false;
      undefine lane[l].count;
      undefine lane[l].next;
      undefine lane[l].written;
      undefine lane[l].tail_old;
      if done_ch[l] then error "done reported twice"; end;
      done_ch[l] := true;
    end;
  end;
end;

ruleset l : lane_t do
  rule "done arrives at the top"
    !top_reset & done_ch[l]
  ==>
  begin
    done_ch[l] := false;
    if !running | lane_done[l] then error "unexpected done"; end;
    lane_done[l] := true;
  end;
end;

rule "gather completes"
  running & forall l : lane_t do lane_done[l] endforall
==>
begin
  for l : lane_t do
    for k : slot_t do
      if (k * LANES + l < vl) != delivered[l][k] then error "element lost"; end;
      delivered[l][k] := false;
    end;
    lane_done[l] := false;
  end;
  running := false;
  undefine vl;
  undefine vta;
  age_contents();
end;

-- ----------------------------------------------------------------------------
-- Index unit
-- ----------------------------------------------------------------------------

ruleset l : lane_t; index : index_t do
  rule "index read"
    !pair_reset & lane[l].active & lane[l].next < lane[l].count &
    lane[l].req_credit > 0 & lane[l].zero.count < ZERO_DEPTH
  ==>
  var r : request_t;
      z : response_t;
  begin
    lane[l].index[lane[l].next] := index;
    if index = SOURCES then
      z.dest := l;
      z.slot := lane[l].next;
      z.value.kind := K_ZERO;
      undefine z.value.source;
      lane[l].zero.items[lane[l].zero.count] := z;
      lane[l].zero.count := lane[l].zero.count + 1;
    else
      lane[l].req_credit := lane[l].req_credit - 1;
      r.dest := l;
      r.slot := lane[l].next;
      r.index := index;
      push_request(req_ch[l], r, CREDITS, 0);
    end;
    lane[l].next := lane[l].next + 1;
  end;
end;

ruleset l : lane_t do
  rule "zero element leaves"
    !pair_reset & lane[l].zero.count > 0 & lane[l].rsp_credit > 0
  ==>
  begin
    lane[l].rsp_credit := lane[l].rsp_credit - 1;
    push_response(rsp_ch[l], lane[l].zero.items[0], 0);
    lane[l].zero.count := 0;
    undefine lane[l].zero.items;
  end;
end;

-- ----------------------------------------------------------------------------
-- Request crossbar
-- ----------------------------------------------------------------------------

procedure forward_request(source : lane_t; r : request_t);
var owner : lane_t;
begin
  owner := r.index % LANES;
  queue_credit[owner] := queue_credit[owner] - 1;
  push_request(own_ch[owner], r, QUEUE_DEPTH, 3);
  credit_request_stage(source);
end;

ruleset s : lane_t do

  rule "request wins on arrival"
    !top_reset & req_ch[s].count > 0 & req_stage[s].count = 0 &
    queue_credit[req_ch[s].items[0].index % LANES] > 0
  ==>
  var r : request_t;
  begin
    r := req_ch[s].items[0];
    pop_request(req_ch[s], 0);
    forward_request(s, r);
  end;

  rule "request waits in its stage"
    !top_reset & req_ch[s].count > 0
  ==>
  begin
    push_request(req_stage[s], req_ch[s].items[0], CREDITS, 1);
    pop_request(req_ch[s], 0);
  end;

  rule "stage head wins"
    !top_reset & req_stage[s].count > 0 &
    queue_credit[req_stage[s].items[0].index % LANES] > 0
  ==>
  var r : request_t;
  begin
    r := req_stage[s].items[0];
    pop_request(req_stage[s], 0);
    forward_request(s, r);
  end;

end;

-- ----------------------------------------------------------------------------
-- Owner queue and source read
-- ----------------------------------------------------------------------------

ruleset o : lane_t do
  rule "request arrives at the owner"
    !pair_reset & own_ch[o].count > 0
  ==>
  begin
    if own_ch[o].items[0].index % LANES != o then error "request at the wrong owner"; end;
    push_request(lane[o].queue, own_ch[o].items[0], QUEUE_DEPTH, 2);
    pop_request(own_ch[o], 0);
  end;
end;

-- Any queued entry may find its bank free first
ruleset o : lane_t; position : 0..QUEUE_DEPTH-1 do
  rule "source read granted"
    !pair_reset & position < lane[o].queue.count & lane[o].rsp_credit > 0
  ==>
  var r : request_t;
      p : response_t;
  begin
    r := lane[o].queue.items[position];
    pop_request(lane[o].queue, position);
    lane[o].rsp_credit := lane[o].rsp_credit - 1;
    p.dest := r.dest;
    p.slot := r.slot;
    p.value.kind := K_DATA;
    p.value.source := r.index;
    push_response(rsp_ch[o], p, 0);
    credit_queue(o);
  end;
end;

-- ----------------------------------------------------------------------------
-- Response crossbar and buffer
-- ----------------------------------------------------------------------------

procedure forward_response(owner : lane_t; p : response_t);
begin
  if delivered[p.dest][p.slot] then error "element delivered twice"; end;
  if !running then error "response outside a gather"; end;
  delivered[p.dest][p.slot] := true;
  word_credit[p.dest] := word_credit[p.dest] - 1;
  buffer[p.dest][p.slot] := p.value;
  push_word(word_ch[p.dest], buffer[p.dest], 0);
  credit_response_stage(owner);
end;

ruleset o : lane_t do

  rule "response wins on arrival"
    !top_reset & rsp_ch[o].count > 0 & rsp_stage[o].count = 0 &
    word_credit[rsp_ch[o].items[0].dest] > 0
  ==>
  var p : response_t;
  begin
    p := rsp_ch[o].items[0];
    pop_response(rsp_ch[o]);
    forward_response(o, p);
  end;

  rule "response waits in its stage"
    !top_reset & rsp_ch[o].count > 0
  ==>
  begin
    push_response(rsp_stage[o], rsp_ch[o].items[0], 1);
    pop_response(rsp_ch[o]);
  end;

  rule "response stage head wins"
    !top_reset & rsp_stage[o].count > 0 &
    word_credit[rsp_stage[o].items[0].dest] > 0
  ==>
  var p : response_t;
  begin
    p := rsp_stage[o].items[0];
    pop_response(rsp_stage[o]);
    forward_response(o, p);
  end;

end;

-- ----------------------------------------------------------------------------
-- Destination
-- ----------------------------------------------------------------------------

ruleset d : lane_t do

  rule "word arrives at the destination"
    !pair_reset & word_ch[d].count > 0
  ==>
  begin
    if !lane[d].active then error "word for an idle lane"; end;
    push_word(lane[d].words, word_ch[d].items[0], 1);
    pop_word(word_ch[d]);
  end;

  rule "word written to vd"
    !pair_reset & lane[d].words.count > 0
  ==>
  var w : word_t;
      expect : value_t;
  begin
    w := lane[d].words.items[0];
    pop_word(lane[d].words);
    for k : slot_t do
      if k < lane[d].count then
        lane[d].vd[k] := w[k];
      elsif vta then
        lane[d].vd[k].kind := K_ONES;
        undefine lane[d].vd[k].source;
      else
        lane[d].vd[k] := lane[d].tail_old[k];
      end;
    end;
    credit_word_fifo(d);
    lane[d].written := lane[d].written + 1;

    -- Every element in place once the last word is written
    if lane[d].written = lane[d].count then
      for k : slot_t do
        if k < lane[d].count then
          if lane[d].index[k] = SOURCES then
            expect.kind := K_ZERO;
            undefine expect.source;
          else
            expect.kind := K_DATA;
            expect.source := lane[d].index[k];
          end;
          if !same_value(lane[d].vd[k], expect) then error "element misplaced or stale in vd"; end;
        elsif vta then
          if lane[d].vd[k].kind != K_ONES then error "tail not all ones"; end;
        else
          if !same_value(lane[d].vd[k], lane[d].tail_old[k]) then error "tail changed"; end;
        end;
      end;
      if done_ch[d] then error "done reported twice"; end;
      done_ch[d] := true;
      lane[d].active := false;
      undefine lane[d].count;
      undefine lane[d].next;
      undefine lane[d].written;
      undefine lane[d].index;
      undefine lane[d].tail_old;
    end;
  end;

end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

-- Each credited entry is held by exactly one side or message
invariant "request stage credits conserved"
  (top_reset | pair_reset) |
  forall l : lane_t do
    lane[l].req_credit + req_init[l] + req_ch[l].count + req_stage[l].count = CREDITS
  endforall;

invariant "queue credits conserved"
  (top_reset | pair_reset) |
  forall l : lane_t do
    queue_credit[l] + lane[l].queue_init + own_ch[l].count + lane[l].queue.count = QUEUE_DEPTH
  endforall;

invariant "response stage credits conserved"
  (top_reset | pair_reset) |
  forall l : lane_t do
    lane[l].rsp_credit + rsp_init[l] + rsp_ch[l].count + rsp_stage[l].count = CREDITS
  endforall;

invariant "word credits conserved"
  (top_reset | pair_reset) |
  forall l : lane_t do
    word_credit[l] + lane[l].word_init + word_ch[l].count + lane[l].words.count = CREDITS
  endforall;

-- Once no reset is left, a running gather can always complete
liveness "gather completes"
  !running | resets_left > 0;

liveness "gather can be issued"
  running | resets_left > 0 | (!top_reset & !pair_reset & !cmd_valid);
