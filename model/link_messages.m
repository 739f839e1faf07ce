-- ============================================================================
-- link_messages.m
-- Gather crossbar link protocol, message level
-- ============================================================================

-- A message that arrives where its state does not expect it is an error.

const
  LANES       : 2;
  SLOTS       : 2;        -- units of a word, and elements of a lane in a gather
  WORDS       : 2;        -- words of vd in a lane
  SOURCES     : 2;        -- one source element per owner; SOURCES is out of range
  MAX_VL      : 3;        -- vl of 4 is left out to keep the run short
  QUEUE_DEPTH : 2;
  CREDITS     : 1;        -- request stage, response stage and word FIFO
  ZERO_DEPTH  : 1;
  CHUNKS      : WORDS * SLOTS;      -- chunks received by each lane
  UNITS       : LANES * CHUNKS;     -- units of the register
  IN_FLIGHT   : 2;        -- commands at the sequencer: the running one and the next

  -- A reset of one side while the other keeps running
  ONE_SIDE_RESET : true;
  -- The surviving side clears its link state and resends initial credits
  PEER_RULE      : true;
  -- Commands that take part in the run
  RESHUFFLES     : false;
  OVERLAP        : true;

type
  lane_t       : 0..LANES-1;
  slot_t       : 0..SLOTS-1;
  position_t   : 0..SLOTS-1;  -- element of a lane in a gather
  word_index_t : 0..WORDS-1;
  index_t      : 0..SOURCES;
  source_t     : 0..SOURCES-1;
  unit_t       : 0..UNITS-1;
  gen_t        : 0..1;
  entry_t      : 0..IN_FLIGHT-1;
  width_t      : 1..SLOTS;  -- layout width in units: 1 narrow, SLOTS wide
  kind_t       : enum { K_OLD, K_STALE, K_ONES, K_ZERO, K_DATA, K_UNIT };
  command_kind_t : enum { C_GATHER, C_SHUFFLE, C_BLANK };

  -- K_DATA carries a source element read for gather gen, K_ZERO the zero of
  -- gather gen, K_UNIT a unit of the register
  value_t : record
    kind   : kind_t;
    source : unit_t;
    gen    : gen_t;
  end;

  word_t  : array [slot_t] of value_t;
  words_t : array [word_index_t] of word_t;

  -- A wide gather element fills its word, a narrow one a unit of word 0
  command_t : record
    kind  : command_kind_t;
    gen   : gen_t;
    vl    : 1..MAX_VL;
    wide  : boolean;
    vta   : boolean;
    grow  : boolean;
  end;

  sequencer_entry_t : record
    command   : command_t;
    number    : entry_t;          -- issue order among the entries
    lane_done : array [lane_t] of boolean;
  end;

  -- A chunk request names its owner's word and slot instead of an index
  request_t : record
    gen         : gen_t;
    dest        : lane_t;
    word        : word_index_t;
    slot        : slot_t;
    wide        : boolean;
    owner       : lane_t;
    chunk       : boolean;
    index       : source_t;
    source_word : word_index_t;
    source_slot : slot_t;
  end;

  response_t : record
    gen   : gen_t;
    dest  : lane_t;
    word  : word_index_t;
    slot  : slot_t;
    wide  : boolean;
    value : value_t;
  end;

  word_message_t : record
    gen    : gen_t;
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

  done_fifo_t : record
    count : 0..IN_FLIGHT;
    items : array [entry_t] of gen_t;
  end;

  -- One command slot of a lane, named by its generation
  command_slot_t : record
    active  : boolean;
    shuffle : boolean;
    wide    : boolean;
    vta     : boolean;
    count   : 0..SLOTS;
    next    : 0..SLOTS;
    index   : array [position_t] of index_t;
    written : array [word_index_t] of 0..SLOTS;
  end;

  lane_state_t : record
    slot        : array [gen_t] of command_slot_t;
    oldest      : gen_t;
    widen       : boolean;
    chunk       : 0..CHUNKS;
    drained     : 0..WORDS;
    req_credit  : 0..CREDITS;
    rsp_credit  : 0..CREDITS;
    queue       : request_fifo_t;
    zero        : zero_fifo_t;
    words       : word_fifo_t;
    queue_init  : 0..QUEUE_DEPTH;
    word_init   : 0..CREDITS;
    vd          : array [gen_t] of words_t;
  end;

var
  -- Reset of each side
  top_reset   : boolean;
  pair_reset  : boolean;
  resets_left : 0..1;

  -- Sequencer
  entries     : 0..IN_FLIGHT;
  sequencer   : array [entry_t] of sequencer_entry_t;
  top_gen     : gen_t;
  reshuffle   : boolean;   -- a reshuffle is in flight, and it runs alone
  delivered   : array [gen_t] of array [lane_t] of array [word_index_t] of array [slot_t] of boolean;

  -- Source reads that a running reshuffle has still to make
  reads_left : 0..UNITS;

  -- Links between the top and the partition
  cmd_valid      : boolean;
  cmd            : command_t;
  done_ch        : array [lane_t] of done_fifo_t;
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
  pair_gen : gen_t;
  lane     : array [lane_t] of lane_state_t;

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
    if a.source != b.source then return false; end;
  end;
  if a.kind = K_DATA | a.kind = K_ZERO then
    return a.gen = b.gen;
  end;
  return true;
end;

-- Gather layout
function element_word(wide : boolean; j : position_t) : word_index_t;
begin
  if wide then return j; end;
  return 0;
end;

function element_slot(wide : boolean; j : position_t) : slot_t;
begin
  if wide then return 0; end;
  return j;
end;

function word_elements(s : command_slot_t; w : word_index_t) : 0..SLOTS;
begin
  if s.wide then
    if w < s.count then return 1; end;
    return 0;
  end;
  if w = 0 then return s.count; end;
  return 0;
end;

-- SLOTS when unit k of word w holds no element
function element_at(s : command_slot_t; w : word_index_t; k : slot_t) : 0..SLOTS;
begin
  if s.wide then
    if w < s.count then return w; end;
    return SLOTS;
  end;
  if w = 0 & k < s.count then return k; end;
  return SLOTS;
end;

function word_complete(s : command_slot_t; w : word_index_t) : boolean;
begin
  return s.written[w] = word_elements(s, w);
end;

-- Word w of the slot has an index read, so the slot owns its buffer entry
function word_claimed(s : command_slot_t; w : word_index_t) : boolean;
begin
  for j : position_t do
    if j < s.next & element_word(s.wide, j) = w then return true; end;
  end;
  return false;
end;

function gather_complete(s : command_slot_t) : boolean;
begin
  return forall w : word_index_t do word_complete(s, w) endforall;
end;

-- No index read of word k of the next gather until word k of the running one
-- is complete in this lane
function gate_open(l : lane_t; g : gen_t; j : position_t) : boolean;
var word : word_index_t;
begin
  if g = lane[l].oldest | !lane[l].slot[1 - g].active then
    return true;
  end;
  word := element_word(lane[l].slot[g].wide, j);
  return word_complete(lane[l].slot[1 - g], word);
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
function chunk_request(l : lane_t; c : 0..CHUNKS-1; grow : boolean; g : gen_t) : request_t;
var r : request_t;
    j : unit_t;
begin
  j := register_unit(new_width(grow), l, c / SLOTS, c % SLOTS);
  r.gen := g;
  r.dest := l;
  r.word := c / SLOTS;
  r.slot := c % SLOTS;
  r.wide := false;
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

procedure clear_slot(var s : command_slot_t);
begin
  s.active := false;
  s.shuffle := false;
  undefine s.wide;
  undefine s.vta;
  undefine s.count;
  undefine s.next;
  undefine s.index;
  undefine s.written;
end;

procedure clear_entry(var e : sequencer_entry_t);
begin
  undefine e;
end;

-- Link state of the top toward the partition, both sequencer entries included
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
    chunk_count[l] := 0;
    draining[l] := false;
    drain_word[l] := 0;
  end;
  for g : gen_t do
    for l : lane_t do
      for w : word_index_t do
        for k : slot_t do
          delivered[g][l][w][k] := false;
        end;
      end;
    end;
  end;
  entries := 0;
  for e : entry_t do
    clear_entry(sequencer[e]);
  end;
  top_gen := 0;
  reshuffle := false;
  collecting := false;
  reads_left := 0;
end;

-- Partition state, both command slots included; register contents are kept
procedure clear_pair();
begin
  pair_gen := 0;
  for l : lane_t do
    for g : gen_t do
      clear_slot(lane[l].slot[g]);
    end;
    lane[l].oldest := 0;
    undefine lane[l].widen;
    undefine lane[l].chunk;
    undefine lane[l].drained;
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
  undefine cmd;
  for l : lane_t do
    done_ch[l].count := 0;
    undefine done_ch[l].items;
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

-- Values of a finished command are stale in the buffer and old in its vd.
-- This keeps the state space from counting the history of every slot.
procedure age_generation(g : gen_t);
begin
  for l : lane_t do
    for w : word_index_t do
      for k : slot_t do
        lane[l].vd[g][w][k].kind := K_OLD;
        undefine lane[l].vd[g][w][k].source;
        undefine lane[l].vd[g][w][k].gen;
        if buffer[l][w][k].kind = K_UNIT |
           ((buffer[l][w][k].kind = K_DATA | buffer[l][w][k].kind = K_ZERO) & buffer[l][w][k].gen = g) then
          buffer[l][w][k].kind := K_STALE;
          undefine buffer[l][w][k].source;
          undefine buffer[l][w][k].gen;
        end;
        delivered[g][l][w][k] := false;
      end;
    end;
  end;
end;

procedure age_contents();
begin
  for l : lane_t do
    for w : word_index_t do
      for k : slot_t do
        for g : gen_t do
          lane[l].vd[g][w][k].kind := K_OLD;
          undefine lane[l].vd[g][w][k].source;
          undefine lane[l].vd[g][w][k].gen;
          delivered[g][l][w][k] := false;
        end;
        buffer[l][w][k].kind := K_STALE;
        undefine buffer[l][w][k].source;
        undefine buffer[l][w][k].gen;
      end;
    end;
  end;
end;

-- Lanes report completions in command order
procedure report_done(l : lane_t);
var g : gen_t;
begin
  for step : entry_t do
    g := lane[l].oldest;
    if lane[l].slot[g].active & !lane[l].slot[g].shuffle & gather_complete(lane[l].slot[g]) then
      if done_ch[l].count = IN_FLIGHT then error "done reported beyond the commands"; end;
      done_ch[l].items[done_ch[l].count] := g;
      done_ch[l].count := done_ch[l].count + 1;
      clear_slot(lane[l].slot[g]);
      lane[l].oldest := 1 - g;
    end;
  end;
end;

function dispatched() : 0..IN_FLIGHT;
var n : 0..IN_FLIGHT;
begin
  n := 0;
  for e : entry_t do
    if e < entries then
      if sequencer[e].command.kind != C_BLANK then n := n + 1; end;
    end;
  end;
  return n;
end;

function gen_in_flight(g : gen_t) : boolean;
begin
  for e : entry_t do
    if e < entries then
      if sequencer[e].command.kind != C_BLANK & sequencer[e].command.gen = g then return true; end;
    end;
  end;
  return false;
end;

-- Two gathers in flight pair one of three elements (generation 0) with one
-- of a single element (generation 1), and only generation 1 reads an index
-- at or above VLMAX. A vl of 2 gives no lane a case that 1 and 3 lack, and a
-- wide gather of one element none that a narrow one lacks.
function gather_allowed(g : gen_t; length : 1..MAX_VL; wide : boolean) : boolean;
begin
  if OVERLAP then
    return (g = 0 & length = MAX_VL) | (g = 1 & length = 1 & !wide);
  end;
  return length = MAX_VL | (length = 1 & !wide);
end;

function index_allowed(g : gen_t; index : index_t) : boolean;
begin
  return !OVERLAP | index < SOURCES | g = 1;
end;

function shuffle_gen() : gen_t;
begin
  for e : entry_t do
    if e < entries then
      if sequencer[e].command.kind = C_SHUFFLE then return sequencer[e].command.gen; end;
    end;
  end;
  error "drain outside a reshuffle";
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

-- The issue port and the holding register are left out. A gather is
-- dispatched as it is accepted, next to at most one running gather, which
-- stands for an independent gather; a dependent one is the same gather
-- accepted when nothing runs.
procedure accept(c : command_t);
begin
  sequencer[entries].command := c;
  sequencer[entries].number := entries;
  for l : lane_t do
    sequencer[entries].lane_done[l] := false;
  end;
  entries := entries + 1;
  if c.kind != C_BLANK then
    cmd := c;
    cmd.gen := top_gen;
    sequencer[entries - 1].command.gen := top_gen;
    cmd_valid := true;
    top_gen := 1 - top_gen;
  end;
end;

-- The tail policy follows the generation, so the two gathers in flight
-- always differ in it.
ruleset length : 1..MAX_VL; wide : boolean do
  rule "issue gather"
    gather_allowed(top_gen, length, wide) &
    !top_reset & !pair_reset & !cmd_valid & entries < IN_FLIGHT & !reshuffle &
    (OVERLAP | dispatched() = 0)
  ==>
  var c : command_t;
  begin
    c.kind := C_GATHER;
    c.vl := length;
    c.wide := wide;
    c.vta := top_gen = 1;
    undefine c.grow;
    accept(c);
  end;
end;

-- A reshuffle runs alone. The register's units are numbered where the old
-- width puts them. Generation 0 widens and generation 1 narrows, which keeps
-- the run short and still runs each direction after each other command.
ruleset grow : boolean do
  rule "issue reshuffle"
    RESHUFFLES & grow = (top_gen = 0) & !top_reset & !pair_reset & !cmd_valid & entries < IN_FLIGHT & dispatched() = 0
  ==>
  var c : command_t;
  begin
    c.kind := C_SHUFFLE;
    undefine c.vl;
    undefine c.wide;
    undefine c.vta;
    c.grow := grow;
    reshuffle := true;
    collecting := true;
    reads_left := UNITS;
    for l : lane_t do
      for w : word_index_t do
        for k : slot_t do
          lane[l].vd[top_gen][w][k].kind := K_UNIT;
          lane[l].vd[top_gen][w][k].source := register_unit(old_width(grow), l, w, k);
          undefine lane[l].vd[top_gen][w][k].gen;
        end;
      end;
    end;
    accept(c);
  end;
end;

-- A command that completes at once (reserved encoding, vl = 0, equal
-- widths) takes no generation and is not sent. Alone it completes at once,
-- so it is issued only behind a running command, and only in the overlapped
-- run to keep the reshuffle run short.
rule "issue blank command"
  OVERLAP & !top_reset & !pair_reset & entries < IN_FLIGHT & dispatched() > 0
==>
var c : command_t;
begin
  undefine c;
  c.kind := C_BLANK;
  accept(c);
end;

rule "command taken by the partition"
  cmd_valid & !pair_reset
==>
var g : gen_t;
begin
  cmd_valid := false;
  g := pair_gen;
  if cmd.gen != g then error "generation differs between the levels"; end;
  for l : lane_t do
    if lane[l].slot[g].active then error "command for a busy slot"; end;
    lane[l].slot[g].active := true;
    if cmd.kind = C_SHUFFLE then
      lane[l].slot[g].shuffle := true;
      lane[l].widen := cmd.grow;
      lane[l].chunk := 0;
      lane[l].drained := 0;
    else
      lane[l].slot[g].shuffle := false;
      lane[l].slot[g].wide := cmd.wide;
      lane[l].slot[g].vta := cmd.vta;
      lane[l].slot[g].count := lane_count(cmd.vl, l);
      lane[l].slot[g].next := 0;
      for w : word_index_t do
        lane[l].slot[g].written[w] := 0;
      end;
      report_done(l);
    end;
  end;
  pair_gen := 1 - g;
  undefine cmd;
end;

-- Done pulses carry no generation; the top gives each to the oldest command
-- that the lane has not reported
ruleset l : lane_t do
  rule "done arrives at the top"
    !top_reset & done_ch[l].count > 0
  ==>
  var found : boolean;
  begin
    found := false;
    for e : entry_t do
      if !found & e < entries then
        if sequencer[e].command.kind != C_BLANK & !sequencer[e].lane_done[l] then
          found := true;
          if sequencer[e].command.gen != done_ch[l].items[0] then error "done out of command order"; end;
          sequencer[e].lane_done[l] := true;
        end;
      end;
    end;
    if !found then error "unexpected done"; end;
    if done_ch[l].count > 1 then
      done_ch[l].items[0] := done_ch[l].items[1];
    end;
    done_ch[l].count := done_ch[l].count - 1;
    undefine done_ch[l].items[done_ch[l].count];
  end;
end;

-- Completion is reported for the oldest entry only
ruleset e : entry_t do
  rule "command completes"
    !top_reset & e < entries & e = 0 &
    (sequencer[e].command.kind = C_BLANK | forall l : lane_t do sequencer[e].lane_done[l] endforall)
  ==>
  var c : command_t;
  begin
    c := sequencer[e].command;
    if sequencer[e].number != 0 then error "completion out of issue order"; end;
    if c.kind != C_BLANK then
      for l : lane_t do
        for w : word_index_t do
          for k : slot_t do
            if c.kind = C_SHUFFLE then
              if !delivered[c.gen][l][w][k] then error "chunk lost"; end;
            else
              if ((c.wide & k = 0 & w < lane_count(c.vl, l)) |
                  (!c.wide & w = 0 & k < lane_count(c.vl, l))) != delivered[c.gen][l][w][k] then
                error "element lost";
              end;
            end;
          end;
        end;
      end;
      if c.kind = C_SHUFFLE then
        reshuffle := false;
      end;
      age_generation(c.gen);
    end;
    for f : entry_t do
      if f < entries & f != e then
        sequencer[f].number := sequencer[f].number - 1;
      end;
    end;
    if e = 0 then
      sequencer[0] := sequencer[1];
    end;
    entries := entries - 1;
    clear_entry(sequencer[entries]);
  end;
end;

-- ----------------------------------------------------------------------------
-- Index unit
-- ----------------------------------------------------------------------------

-- The next gather's index reads follow the running gather's last one
ruleset l : lane_t; g : gen_t; index : index_t do
  rule "index read"
    index_allowed(g, index) &
    !pair_reset & lane[l].slot[g].active & !lane[l].slot[g].shuffle &
    lane[l].slot[g].next < lane[l].slot[g].count &
    (g = lane[l].oldest | lane[l].slot[1 - g].next = lane[l].slot[1 - g].count) &
    gate_open(l, g, lane[l].slot[g].next) &
    lane[l].req_credit > 0 & lane[l].zero.count < ZERO_DEPTH
  ==>
  var r : request_t;
      z : response_t;
      j : position_t;
      wide : boolean;
  begin
    j := lane[l].slot[g].next;
    wide := lane[l].slot[g].wide;
    lane[l].slot[g].index[j] := index;
    if index = SOURCES then
      z.gen := g;
      z.dest := l;
      z.word := element_word(wide, j);
      z.slot := element_slot(wide, j);
      z.wide := wide;
      z.value.kind := K_ZERO;
      undefine z.value.source;
      z.value.gen := g;
      lane[l].zero.items[lane[l].zero.count] := z;
      lane[l].zero.count := lane[l].zero.count + 1;
    else
      lane[l].req_credit := lane[l].req_credit - 1;
      r.gen := g;
      r.dest := l;
      r.word := element_word(wide, j);
      r.slot := element_slot(wide, j);
      r.wide := wide;
      r.owner := index % LANES;
      r.chunk := false;
      r.index := index;
      undefine r.source_word;
      undefine r.source_slot;
      push_request(req_ch[l], r, CREDITS, 0);
    end;
    lane[l].slot[g].next := j + 1;
  end;
end;

-- A chunk holds a request credit and a zero slot as an index read does
ruleset l : lane_t do
  rule "chunk requested"
    !pair_reset & lane[l].slot[lane[l].oldest].active & lane[l].slot[lane[l].oldest].shuffle &
    lane[l].chunk < CHUNKS & lane[l].req_credit > 0 & lane[l].zero.count < ZERO_DEPTH
  ==>
  begin
    lane[l].req_credit := lane[l].req_credit - 1;
    push_request(req_ch[l], chunk_request(l, lane[l].chunk, lane[l].widen, lane[l].oldest), CREDITS, 0);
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

-- Any queued entry may find its bank free first. The owner reads vs2 of the
-- request's own command.
ruleset o : lane_t; position : 0..QUEUE_DEPTH-1 do
  rule "source read granted"
    !pair_reset & position < lane[o].queue.count & lane[o].rsp_credit > 0
  ==>
  var r : request_t;
      p : response_t;
      g : gen_t;
  begin
    r := lane[o].queue.items[position];
    g := r.gen;
    pop_request(lane[o].queue, position);
    lane[o].rsp_credit := lane[o].rsp_credit - 1;
    p.gen := r.gen;
    p.dest := r.dest;
    p.word := r.word;
    p.slot := r.slot;
    p.wide := r.wide;
    if r.chunk then
      if reads_left = 0 then error "chunk read beyond the reshuffle"; end;
      reads_left := reads_left - 1;
      p.value := lane[o].vd[g][r.source_word][r.source_slot];
    else
      p.value.kind := K_DATA;
      p.value.source := r.index;
      p.value.gen := g;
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
    other : command_slot_t;
begin
  if !gen_in_flight(p.gen) then error "response outside a command"; end;
  if reshuffle then
    -- Chunk: kept in the buffer, no word sent and no word credit taken
    if !collecting then error "chunk arrived after the drain started"; end;
    if delivered[p.gen][p.dest][p.word][p.slot] then error "chunk delivered twice"; end;
    delivered[p.gen][p.dest][p.word][p.slot] := true;
    buffer[p.dest][p.word][p.slot] := p.value;
    chunk_count[p.dest] := chunk_count[p.dest] + 1;
  else
    -- The entry must not be held by the other gather's word
    other := lane[p.dest].slot[1 - p.gen];
    if other.active & !other.shuffle then
      if word_claimed(other, p.word) & !word_complete(other, p.word) then
        error "element arrived at an entry of the other gather";
      end;
    end;
    if delivered[p.gen][p.dest][p.word][p.slot] then error "element delivered twice"; end;
    delivered[p.gen][p.dest][p.word][p.slot] := true;
    word_credit[p.dest] := word_credit[p.dest] - 1;
    buffer[p.dest][p.word][p.slot] := p.value;
    if p.wide then
      for k : slot_t do
        buffer[p.dest][p.word][k] := p.value;
      end;
    end;
    m.gen := p.gen;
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
    m.gen := shuffle_gen();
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
    if !lane[d].slot[word_ch[d].items[0].gen].active then error "word for an idle slot"; end;
    push_word(lane[d].words, word_ch[d].items[0], 1);
    pop_word(word_ch[d]);
  end;

  -- The word goes to vd of its own command, with that command's tail
  rule "word written to vd"
    !pair_reset & lane[d].words.count > 0
  ==>
  var m : word_message_t;
      g : gen_t;
      s : command_slot_t;
      w : word_index_t;
      j : 0..SLOTS;
      expect : value_t;
  begin
    m := lane[d].words.items[0];
    g := m.gen;
    pop_word(lane[d].words);
    credit_word_fifo(d);
    if !lane[d].slot[g].active then error "word for an idle slot"; end;
    s := lane[d].slot[g];
    w := m.number;

    -- Reshuffle: whole words in order, once every source read is made
    if s.shuffle then
      if w != lane[d].drained then error "word written out of order"; end;
      if reads_left > 0 then error "vd written before the last source read"; end;
      lane[d].vd[g][w] := m.data;
      lane[d].drained := lane[d].drained + 1;
      if lane[d].drained = WORDS then
        for v : word_index_t do
          for k : slot_t do
            expect.kind := K_UNIT;
            expect.source := register_unit(new_width(lane[d].widen), d, v, k);
            undefine expect.gen;
            if !same_value(lane[d].vd[g][v][k], expect) then error "chunk misplaced or stale in vd"; end;
          end;
        end;
        if lane[d].oldest != g then error "reshuffle ran beside another command"; end;
        if done_ch[d].count = IN_FLIGHT then error "done reported beyond the commands"; end;
        done_ch[d].items[done_ch[d].count] := g;
        done_ch[d].count := done_ch[d].count + 1;
        clear_slot(lane[d].slot[g]);
        lane[d].oldest := 1 - g;
        undefine lane[d].widen;
        undefine lane[d].chunk;
        undefine lane[d].drained;
      end;

    -- Gather: units without an element take the tail
    else
      if word_elements(s, w) = 0 then error "gather word without an element"; end;
      if word_complete(s, w) then error "word written after its last element"; end;
      for k : slot_t do
        if element_at(s, w, k) < SLOTS then
          lane[d].vd[g][w][k] := m.data[k];
        elsif s.vta then
          lane[d].vd[g][w][k].kind := K_ONES;
          undefine lane[d].vd[g][w][k].source;
          undefine lane[d].vd[g][w][k].gen;
        end;
      end;
      lane[d].slot[g].written[w] := s.written[w] + 1;

      -- The word holds its own gather's elements once its last one is written
      if word_complete(lane[d].slot[g], w) then
        for k : slot_t do
          j := element_at(s, w, k);
          if j < SLOTS then
            if s.index[j] = SOURCES then
              expect.kind := K_ZERO;
              undefine expect.source;
            else
              expect.kind := K_DATA;
              expect.source := s.index[j];
            end;
            expect.gen := g;
            if !same_value(lane[d].vd[g][w][k], expect) then error "element misplaced or stale in vd"; end;
          elsif s.vta then
            if lane[d].vd[g][w][k].kind != K_ONES then error "tail not all ones"; end;
          else
            if lane[d].vd[g][w][k].kind != K_OLD then error "tail changed"; end;
          end;
        end;
        report_done(d);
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
  (top_reset | pair_reset) | dispatched() > 0 | cmd_valid |
  (!collecting & reads_left = 0 & !reshuffle & pair_gen = top_gen &
   forall l : lane_t do
     req_ch[l].count = 0 & req_stage[l].count = 0 & own_ch[l].count = 0 &
     lane[l].queue.count = 0 & lane[l].zero.count = 0 & rsp_ch[l].count = 0 &
     rsp_stage[l].count = 0 & word_ch[l].count = 0 & lane[l].words.count = 0 &
     lane[l].req_credit + req_init[l] = CREDITS &
     queue_credit[l] + lane[l].queue_init = QUEUE_DEPTH &
     lane[l].rsp_credit + rsp_init[l] = CREDITS &
     word_credit[l] + lane[l].word_init = CREDITS &
     chunk_count[l] = 0 & !draining[l] & drain_word[l] = 0 &
     !lane[l].slot[0].active & !lane[l].slot[1].active &
     lane[l].oldest = pair_gen & done_ch[l].count = 0
   endforall);

-- Once no reset is left, a running command can always complete
liveness "command completes"
  entries = 0 | resets_left > 0;

liveness "command can be issued"
  resets_left > 0 | (!top_reset & !pair_reset & !cmd_valid & entries = 0);

-- An overlapped run must reach the cases that the gate, the generations and
-- the completion order guard
cover "two gathers in one lane"
  !OVERLAP |
  exists l : lane_t do
    lane[l].slot[0].active & lane[l].slot[1].active &
    !lane[l].slot[0].shuffle & !lane[l].slot[1].shuffle
  endexists;

cover "next gather reads a word that the running one has completed"
  !OVERLAP |
  exists l : lane_t do
    lane[l].slot[0].active & lane[l].slot[1].active &
    !lane[l].slot[0].shuffle & !lane[l].slot[1].shuffle &
    exists w : word_index_t do
      word_claimed(lane[l].slot[1 - lane[l].oldest], w) &
      word_elements(lane[l].slot[lane[l].oldest], w) > 0 &
      word_complete(lane[l].slot[lane[l].oldest], w)
    endexists
  endexists;

cover "blank command waits behind a running gather"
  !OVERLAP |
  entries = IN_FLIGHT & sequencer[0].command.kind = C_GATHER & sequencer[1].command.kind = C_BLANK;

cover "lane holds the completion of the next gather"
  !OVERLAP |
  exists l : lane_t do
    lane[l].slot[0].active & lane[l].slot[1].active &
    !lane[l].slot[0].shuffle & !lane[l].slot[1].shuffle &
    gather_complete(lane[l].slot[1 - lane[l].oldest])
  endexists;
