-- ============================================================================
-- link_messages.m
-- Gather crossbar link protocol, message level
-- ============================================================================

-- A message that arrives where its state does not expect it is an error.

const
  LANES       : 2;
  SLOTS       : 2;        -- units of a word; a gather's elements are all in word 0
  WORDS       : 2;        -- words of vd in a lane, all moved by a reshuffle
  SOURCES     : 2;        -- one source element per owner; SOURCES is out of range
  MAX_VL      : 3;        -- vl of 4 is left out to keep the run short
  QUEUE_DEPTH : 2;
  CREDITS     : 1;        -- request stage, response stage and word FIFO
  ZERO_DEPTH  : 1;
  CHUNKS      : WORDS * SLOTS;      -- chunks received by each lane
  UNITS       : LANES * CHUNKS;     -- units of the register

  -- A reset of one side while the other keeps running
  ONE_SIDE_RESET : true;
  -- The surviving side clears its link state and resends initial credits
  PEER_RULE      : true;

type
  lane_t     : 0..LANES-1;
  slot_t     : 0..SLOTS-1;
  word_index_t : 0..WORDS-1;
  index_t    : 0..SOURCES;
  source_t   : 0..SOURCES-1;
  unit_t     : 0..UNITS-1;
  width_t    : 1..SLOTS;  -- layout width in units: 1 narrow, SLOTS wide
  kind_t     : enum { K_OLD, K_STALE, K_ONES, K_ZERO, K_DATA, K_UNIT };

  -- K_DATA carries a source element, K_UNIT a unit of the register
  value_t : record
    kind   : kind_t;
    source : unit_t;
  end;

  word_t  : array [slot_t] of value_t;
  words_t : array [word_index_t] of word_t;

  -- A chunk request names its owner's word and slot instead of an index
  request_t : record
    dest        : lane_t;
    word        : word_index_t;
    slot        : slot_t;
    owner       : lane_t;
    chunk       : boolean;
    index       : source_t;
    source_word : word_index_t;
    source_slot : slot_t;
  end;

  response_t : record
    dest  : lane_t;
    word  : word_index_t;
    slot  : slot_t;
    value : value_t;
  end;

  word_message_t : record
    number : word_index_t;
    data   : word_t;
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
    items : array [0..CREDITS-1] of word_message_t;
  end;

  lane_state_t : record
    active      : boolean;
    shuffle     : boolean;
    widen       : boolean;
    chunk       : 0..CHUNKS;
    count       : 0..SLOTS;
    next        : 0..SLOTS;
    written     : 0..CHUNKS;
    index       : array [slot_t] of index_t;
    tail_old    : word_t;
    req_credit  : 0..CREDITS;
    rsp_credit  : 0..CREDITS;
    queue       : request_fifo_t;
    zero        : zero_fifo_t;
    words       : word_fifo_t;
    queue_init  : 0..QUEUE_DEPTH;
    word_init   : 0..CREDITS;
    vd          : words_t;
  end;

var
  -- Reset of each side
  top_reset   : boolean;
  pair_reset  : boolean;
  resets_left : 0..1;

  -- Sequencer
  running   : boolean;
  reshuffle : boolean;
  widen     : boolean;   -- reshuffle from narrow to wide, else wide to narrow
  vl        : 1..MAX_VL;
  vta       : boolean;
  lane_done : array [lane_t] of boolean;
  delivered : array [lane_t] of array [word_index_t] of array [slot_t] of boolean;

  -- Source reads that a running reshuffle has still to make
  reads_left : 0..UNITS;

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
  buffer       : array [lane_t] of words_t;
  collecting   : boolean;
  chunk_count  : array [lane_t] of 0..CHUNKS;
  draining     : array [lane_t] of boolean;
  drain_word   : array [lane_t] of word_index_t;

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
  if a.kind = K_DATA | a.kind = K_UNIT then
    return a.source = b.source;
  end;
  return true;
end;

-- Layouts: unit j of the register at width e is element j / e, which lies
-- in lane (j / e) mod LANES at position ((j / e) / LANES) * e + j mod e
function new_width(grow : boolean) : width_t;
begin
  if grow then return SLOTS; end;
  return 1;
end;

function old_width(grow : boolean) : width_t;
begin
  if grow then return 1; end;
  return SLOTS;
end;

function register_unit(e : width_t; l : lane_t; w : word_index_t; k : slot_t) : unit_t;
var position : 0..CHUNKS-1;
begin
  position := w * SLOTS + k;
  return ((position / e) * LANES + l) * e + position % e;
end;

function unit_lane(e : width_t; j : unit_t) : lane_t;
begin
  return (j / e) % LANES;
end;

function unit_position(e : width_t; j : unit_t) : 0..CHUNKS-1;
begin
  return ((j / e) / LANES) * e + j % e;
end;

-- Chunk c of lane l fills unit c of the lane's slice at the new width
function chunk_request(l : lane_t; c : 0..CHUNKS-1; grow : boolean) : request_t;
var r : request_t;
    j : unit_t;
begin
  j := register_unit(new_width(grow), l, c / SLOTS, c % SLOTS);
  r.dest := l;
  r.word := c / SLOTS;
  r.slot := c % SLOTS;
  r.owner := unit_lane(old_width(grow), j);
  r.chunk := true;
  undefine r.index;
  r.source_word := unit_position(old_width(grow), j) / SLOTS;
  r.source_slot := unit_position(old_width(grow), j) % SLOTS;
  return r;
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

procedure push_word(var f : word_fifo_t; w : word_message_t; message : 0..1);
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
    for w : word_index_t do
      for k : slot_t do
        delivered[l][w][k] := false;
      end;
    end;
    chunk_count[l] := 0;
    draining[l] := false;
    drain_word[l] := 0;
  end;
  running := false;
  reshuffle := false;
  undefine widen;
  undefine vl;
  undefine vta;
  collecting := false;
  reads_left := 0;
end;

-- Partition state; register contents are kept
procedure clear_pair();
begin
  for l : lane_t do
    lane[l].active := false;
    lane[l].shuffle := false;
    undefine lane[l].widen;
    undefine lane[l].chunk;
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
    for w : word_index_t do
      for k : slot_t do
        lane[l].vd[w][k].kind := K_OLD;
        undefine lane[l].vd[w][k].source;
        buffer[l][w][k].kind := K_STALE;
        undefine buffer[l][w][k].source;
      end;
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
  rule "issue gather"
    !running & !top_reset & !pair_reset & !cmd_valid
  ==>
  begin
    running := true;
    reshuffle := false;
    vl := length;
    vta := agnostic;
    cmd_valid := true;
    for l : lane_t do
      lane_done[l] := false;
    end;
  end;
end;

-- The register's units are numbered where the old width puts them
ruleset grow : boolean do
  rule "issue reshuffle"
    !running & !top_reset & !pair_reset & !cmd_valid
  ==>
  begin
    running := true;
    reshuffle := true;
    widen := grow;
    collecting := true;
    reads_left := UNITS;
    cmd_valid := true;
    for l : lane_t do
      lane_done[l] := false;
      for w : word_index_t do
        for k : slot_t do
          lane[l].vd[w][k].kind := K_UNIT;
          lane[l].vd[w][k].source := register_unit(old_width(grow), l, w, k);
        end;
      end;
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
    lane[l].shuffle := reshuffle;
    lane[l].next := 0;
    lane[l].written := 0;
    if reshuffle then
      lane[l].widen := widen;
      lane[l].chunk := 0;
      lane[l].count := 0;
    else
      lane[l].count := lane_count(vl, l);
      lane[l].tail_old := lane[l].vd[0];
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

rule "command completes"
  running & forall l : lane_t do lane_done[l] endforall
==>
begin
  for l : lane_t do
    for w : word_index_t do
      for k : slot_t do
        if reshuffle then
          if !delivered[l][w][k] then error "chunk lost"; end;
        else
          if (w = 0 & k * LANES + l < vl) != delivered[l][w][k] then error "element lost"; end;
        end;
        delivered[l][w][k] := false;
      end;
    end;
    lane_done[l] := false;
  end;
  running := false;
  reshuffle := false;
  undefine widen;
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
      z.word := 0;
      z.slot := lane[l].next;
      z.value.kind := K_ZERO;
      undefine z.value.source;
      lane[l].zero.items[lane[l].zero.count] := z;
      lane[l].zero.count := lane[l].zero.count + 1;
    else
      lane[l].req_credit := lane[l].req_credit - 1;
      r.dest := l;
      r.word := 0;
      r.slot := lane[l].next;
      r.owner := index % LANES;
      r.chunk := false;
      r.index := index;
      undefine r.source_word;
      undefine r.source_slot;
      push_request(req_ch[l], r, CREDITS, 0);
    end;
    lane[l].next := lane[l].next + 1;
  end;
end;

-- A chunk holds a request credit and a zero slot as an index read does
ruleset l : lane_t do
  rule "chunk requested"
    !pair_reset & lane[l].active & lane[l].shuffle & lane[l].chunk < CHUNKS &
    lane[l].req_credit > 0 & lane[l].zero.count < ZERO_DEPTH
  ==>
  begin
    lane[l].req_credit := lane[l].req_credit - 1;
    push_request(req_ch[l], chunk_request(l, lane[l].chunk, lane[l].widen), CREDITS, 0);
    lane[l].chunk := lane[l].chunk + 1;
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
  owner := r.owner;
  queue_credit[owner] := queue_credit[owner] - 1;
  push_request(own_ch[owner], r, QUEUE_DEPTH, 3);
  credit_request_stage(source);
end;

ruleset s : lane_t do

  rule "request wins on arrival"
    !top_reset & req_ch[s].count > 0 & req_stage[s].count = 0 &
    queue_credit[req_ch[s].items[0].owner] > 0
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
    queue_credit[req_stage[s].items[0].owner] > 0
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
    if own_ch[o].items[0].owner != o then error "request at the wrong owner"; end;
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
    p.word := r.word;
    p.slot := r.slot;
    if r.chunk then
      if reads_left = 0 then error "chunk read beyond the reshuffle"; end;
      reads_left := reads_left - 1;
      p.value := lane[o].vd[r.source_word][r.source_slot];
    else
      p.value.kind := K_DATA;
      p.value.source := r.index;
    end;
    push_response(rsp_ch[o], p, 0);
    credit_queue(o);
  end;
end;

-- ----------------------------------------------------------------------------
-- Response crossbar and buffer
-- ----------------------------------------------------------------------------

procedure forward_response(owner : lane_t; p : response_t);
var m : word_message_t;
begin
  if !running then error "response outside a command"; end;
  if reshuffle then
    -- Chunk: kept in the buffer, no word sent and no word credit taken
    if !collecting then error "chunk arrived after the drain started"; end;
    if delivered[p.dest][p.word][p.slot] then error "chunk delivered twice"; end;
    delivered[p.dest][p.word][p.slot] := true;
    buffer[p.dest][p.word][p.slot] := p.value;
    chunk_count[p.dest] := chunk_count[p.dest] + 1;
  else
    if delivered[p.dest][p.word][p.slot] then error "element delivered twice"; end;
    delivered[p.dest][p.word][p.slot] := true;
    word_credit[p.dest] := word_credit[p.dest] - 1;
    buffer[p.dest][p.word][p.slot] := p.value;
    m.number := p.word;
    m.data := buffer[p.dest][p.word];
    push_word(word_ch[p.dest], m, 0);
  end;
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
-- Reshuffle drain
-- ----------------------------------------------------------------------------

rule "buffers full, drain starts"
  !top_reset & collecting & forall l : lane_t do chunk_count[l] = CHUNKS endforall
==>
begin
  collecting := false;
  for l : lane_t do
    chunk_count[l] := 0;
    draining[l] := true;
  end;
end;

-- Entries leave in order, one per word credit
ruleset d : lane_t do
  rule "entry drained"
    !top_reset & draining[d] & word_credit[d] > 0
  ==>
  var m : word_message_t;
  begin
    word_credit[d] := word_credit[d] - 1;
    m.number := drain_word[d];
    m.data := buffer[d][drain_word[d]];
    push_word(word_ch[d], m, 0);
    if drain_word[d] = WORDS - 1 then
      draining[d] := false;
      drain_word[d] := 0;
    else
      drain_word[d] := drain_word[d] + 1;
    end;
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
  var m : word_message_t;
      expect : value_t;
  begin
    m := lane[d].words.items[0];
    pop_word(lane[d].words);
    credit_word_fifo(d);

    -- Reshuffle: whole words in order, once every source read is made
    if lane[d].shuffle then
      if m.number != lane[d].written then error "word written out of order"; end;
      if reads_left > 0 then error "vd written before the last source read"; end;
      lane[d].vd[m.number] := m.data;
      lane[d].written := lane[d].written + 1;
      if lane[d].written = WORDS then
        for w : word_index_t do
          for k : slot_t do
            expect.kind := K_UNIT;
            expect.source := register_unit(new_width(lane[d].widen), d, w, k);
            if !same_value(lane[d].vd[w][k], expect) then error "chunk misplaced or stale in vd"; end;
          end;
        end;
        if done_ch[d] then error "done reported twice"; end;
        done_ch[d] := true;
        lane[d].active := false;
        lane[d].shuffle := false;
        undefine lane[d].widen;
        undefine lane[d].chunk;
        undefine lane[d].count;
        undefine lane[d].next;
        undefine lane[d].written;
      end;

    -- Gather: word 0 with its tail merged
    else
      if m.number != 0 then error "gather word beyond word 0"; end;
      for k : slot_t do
        if k < lane[d].count then
          lane[d].vd[0][k] := m.data[k];
        elsif vta then
          lane[d].vd[0][k].kind := K_ONES;
          undefine lane[d].vd[0][k].source;
        else
          lane[d].vd[0][k] := lane[d].tail_old[k];
        end;
      end;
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
            if !same_value(lane[d].vd[0][k], expect) then error "element misplaced or stale in vd"; end;
          elsif vta then
            if lane[d].vd[0][k].kind != K_ONES then error "tail not all ones"; end;
          else
            if !same_value(lane[d].vd[0][k], lane[d].tail_old[k]) then error "tail changed"; end;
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

-- No word leaves a buffer while a reshuffle collects its chunks
invariant "nothing forwarded while collecting"
  !collecting |
  forall l : lane_t do
    word_ch[l].count = 0 & lane[l].words.count = 0 & !draining[l]
  endforall;

-- Between commands every entry is empty, so each credit is at its counter
-- or still to be sent, and the buffers are out of the reshuffle
invariant "link idle between commands"
  (top_reset | pair_reset) | running | cmd_valid |
  (!collecting & reads_left = 0 &
   forall l : lane_t do
     req_ch[l].count = 0 & req_stage[l].count = 0 & own_ch[l].count = 0 &
     lane[l].queue.count = 0 & lane[l].zero.count = 0 & rsp_ch[l].count = 0 &
     rsp_stage[l].count = 0 & word_ch[l].count = 0 & lane[l].words.count = 0 &
     lane[l].req_credit + req_init[l] = CREDITS &
     queue_credit[l] + lane[l].queue_init = QUEUE_DEPTH &
     lane[l].rsp_credit + rsp_init[l] = CREDITS &
     word_credit[l] + lane[l].word_init = CREDITS &
     chunk_count[l] = 0 & !draining[l] & drain_word[l] = 0 &
     !lane[l].active & !done_ch[l]
   endforall);

-- Once no reset is left, a running command can always complete
liveness "command completes"
  !running | resets_left > 0;

liveness "command can be issued"
  running | resets_left > 0 | (!top_reset & !pair_reset & !cmd_valid);
