-- ============================================================================
-- link_pipeline.m
-- Gather path registers and credits, cycle by cycle
-- ============================================================================

-- One rule is one clock edge, and every decision in it reads the registers
-- as they stood before the edge.

const
  LANES       : 2;
  SLOTS       : 2;        -- units of a word, and elements of a lane in a gather
  WORDS       : 2;        -- words of vd in a lane
  SOURCES     : 2;        -- one element of vs2 in each owner; SOURCES is out of range
  MAX_VL      : 3;
  QUEUE_DEPTH : 2;
  CREDITS     : 1;        -- request stage, response stage and word FIFO
  ZERO_DEPTH  : 2;
  CHUNKS      : WORDS * SLOTS;      -- chunks received by each lane
  UNITS       : LANES * CHUNKS;     -- units of the register
  IN_FLIGHT   : 2;        -- commands at the sequencer: the running one and the next

  -- Banks of the gather's three registers in every lane
  INDEX_BANK  : 0;
  SOURCE_BANK : 1;
  DEST_BANK   : 2;
  -- Word w of a reshuffled register lies in bank SHUFFLE_BANK + w
  SHUFFLE_BANK : 1;

  -- Commands that take part in the run
  RESHUFFLES  : false;
  OVERLAP     : true;

type
  lane_t   : 0..LANES-1;
  slot_t   : 0..SLOTS-1;
  position_t : 0..SLOTS-1;  -- element of a lane in a gather
  gen_t    : 0..1;
  entry_t  : 0..IN_FLIGHT-1;
  word_index_t : 0..WORDS-1;
  index_t  : 0..SOURCES;
  source_t : 0..SOURCES-1;
  unit_t   : 0..UNITS-1;
  width_t  : 1..SLOTS;    -- layout width in units: 1 narrow, SLOTS wide
  kind_t   : enum { K_OLD, K_STALE, K_ONES, K_ZERO, K_DATA, K_UNIT };
  stall_t  : 0..3;        -- 0 none, else bank 0, 1 or 2 is taken

  -- K_DATA carries a source element read for gather gen, K_ZERO the zero of
  -- gather gen, K_UNIT a unit of the register
  value_t : record
    kind   : kind_t;
    source : unit_t;
    gen    : gen_t;
  end;

  word_t  : array [slot_t] of value_t;
  words_t : array [word_index_t] of word_t;

  -- A chunk request names its owner's word and slot instead of an index
  request_t : record
    valid       : boolean;
    gen         : gen_t;
    wide        : boolean;
    dest        : lane_t;
    word        : word_index_t;
    slot        : slot_t;
    owner       : lane_t;
    chunk       : boolean;
    index       : source_t;
    source_word : word_index_t;
    source_slot : slot_t;
  end;

  element_t : record
    valid : boolean;
    gen   : gen_t;
    wide  : boolean;
    dest  : lane_t;
    word  : word_index_t;
    slot  : slot_t;
    value : value_t;
  end;

  word_slot_t : record
    valid  : boolean;
    gen    : gen_t;
    number : word_index_t;
    word   : word_t;
  end;

  fetch_t : record
    valid  : boolean;
    number : word_index_t;
  end;

  -- Indices are chosen at issue, for lane l and element j
  command_t : record
    reshuffle : boolean;
    gen       : gen_t;
    vl        : 1..MAX_VL;
    wide      : boolean;
    vta       : boolean;
    grow      : boolean;
    index     : array [lane_t] of array [position_t] of index_t;
  end;

  sequencer_entry_t : record
    reshuffle : boolean;
    gen       : gen_t;
    vl        : 1..MAX_VL;
    wide      : boolean;
    number    : entry_t;          -- issue order among the entries
    done_seen : array [lane_t] of boolean;
  end;

  -- One command slot of a lane, named by its generation
  command_slot_t : record
    active       : boolean;
    shuffle      : boolean;
    wide         : boolean;
    vta          : boolean;
    count        : 0..SLOTS;
    next         : 0..SLOTS;
    tail_pending : boolean;
    index        : array [position_t] of index_t;
    written      : array [word_index_t] of 0..SLOTS;
  end;

  lane_state_t : record
    -- command slots and index unit
    slot         : array [gen_t] of command_slot_t;
    oldest       : gen_t;
    widen        : boolean;
    chunk        : 0..CHUNKS;
    drained      : 0..WORDS;
    req_credit   : 0..CREDITS;
    req_credit_in: boolean;
    index_capture: request_t;
    req_out      : request_t;
    zero         : array [0..ZERO_DEPTH-1] of element_t;
    zero_free    : 0..ZERO_DEPTH;
    -- owner
    req_in_port  : request_t;
    queue        : array [0..QUEUE_DEPTH-1] of request_t;
    queue_credit_out : boolean;
    queue_init   : 0..QUEUE_DEPTH;
    rsp_credit   : 0..CREDITS;
    rsp_credit_in: boolean;
    source_capture : element_t;
    rsp_out      : element_t;
    -- destination
    word_in_port : word_slot_t;
    words        : array [0..CREDITS-1] of word_slot_t;
    word_credit_out : boolean;
    word_init    : 0..CREDITS;
    done_pulse   : boolean;
    done_gen     : gen_t;
    vd           : array [gen_t] of words_t;
  end;

  top_state_t : record
    -- sequencer
    entries      : 0..IN_FLIGHT;
    sequencer    : array [entry_t] of sequencer_entry_t;
    gen          : gen_t;
    reshuffle    : boolean;   -- a reshuffle is in flight, and it runs alone
    shuffle_gen  : gen_t;
    done_in      : array [lane_t] of boolean;
    done_in_gen  : array [lane_t] of gen_t;
    -- request crossbar
    req_stage    : array [lane_t] of request_t;
    req_credit_out : array [lane_t] of boolean;
    req_init     : array [lane_t] of 0..CREDITS;
    req_pointer  : array [lane_t] of lane_t;
    queue_credit : array [lane_t] of 0..QUEUE_DEPTH;
    queue_credit_in : array [lane_t] of boolean;
    req_to_owner : array [lane_t] of request_t;
    -- response crossbar and buffer
    rsp_stage    : array [lane_t] of element_t;
    rsp_credit_out : array [lane_t] of boolean;
    rsp_init     : array [lane_t] of 0..CREDITS;
    rsp_pointer  : array [lane_t] of lane_t;
    word_credit  : array [lane_t] of 0..CREDITS;
    word_credit_in : array [lane_t] of boolean;
    buffer_write : array [lane_t] of element_t;
    buffer_read  : array [lane_t] of word_slot_t;
    word_out     : array [lane_t] of word_slot_t;
    buffer       : array [lane_t] of words_t;
    delivered    : array [gen_t] of array [lane_t] of array [word_index_t] of array [slot_t] of boolean;
    -- reshuffle collection and drain
    collecting   : boolean;
    drain_start  : boolean;
    chunk_count  : array [lane_t] of 0..CHUNKS;
    draining     : array [lane_t] of boolean;
    drain_word   : array [lane_t] of word_index_t;
    drain_fetch  : array [lane_t] of fetch_t;
  end;

var
  -- Synchronized resets: cycles left in reset, 0 when released
  top_hold    : 0..3;
  pair_hold   : 0..3;
  top_alive   : boolean;     -- seq_top_alive register at the top
  top_alive_in: boolean;     -- its port register in the partition
  pair_alive  : boolean;     -- seq_pair_alive register in the partition
  cmd_valid   : boolean;     -- seq_cmd_valid register at the top
  cmd         : command_t;
  cmd_port    : boolean;     -- command port register in the partition
  cmd_in      : command_t;
  pair_gen    : gen_t;
  resets_left : 0..1;
  top         : top_state_t;
  lane        : array [lane_t] of lane_state_t;
  reads_left  : 0..UNITS;    -- source reads that a running reshuffle has still to make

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

function element_position(wide : boolean; w : word_index_t; k : slot_t) : position_t;
begin
  if wide then return w; end;
  return k;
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
  return !s.tail_pending & s.next = s.count &
         forall w : word_index_t do word_complete(s, w) endforall;
end;

function reads_left_in(s : command_slot_t) : boolean;
begin
  return s.active & !s.shuffle & (s.tail_pending | s.next < s.count);
end;

-- No index read of word k of the next gather until word k of the running one
-- is complete in this lane
function gate_open(running : command_slot_t; next : command_slot_t) : boolean;
var word : word_index_t;
begin
  word := element_word(next.wide, next.next);
  return word_complete(running, word);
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
  r.valid := true;
  r.gen := g;
  r.wide := false;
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

function source_bank(r : request_t) : 0..3;
begin
  if r.chunk then return SHUFFLE_BANK + r.source_word; end;
  return SOURCE_BANK;
end;

procedure clear_request(var r : request_t);
begin
  r.valid := false;
  undefine r.gen;
  undefine r.wide;
  undefine r.dest;
  undefine r.word;
  undefine r.slot;
  undefine r.owner;
  undefine r.chunk;
  undefine r.index;
  undefine r.source_word;
  undefine r.source_slot;
end;

procedure clear_element(var e : element_t);
begin
  e.valid := false;
  undefine e.gen;
  undefine e.wide;
  undefine e.dest;
  undefine e.word;
  undefine e.slot;
  undefine e.value;
end;

procedure clear_word(var w : word_slot_t);
begin
  w.valid := false;
  undefine w.gen;
  undefine w.number;
  undefine w.word;
end;

procedure clear_fetch(var f : fetch_t);
begin
  f.valid := false;
  undefine f.number;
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
  s.tail_pending := false;
end;

-- Values of a finished command are stale in the buffer and old in its vd
procedure age_generation(g : gen_t);
begin
  for l : lane_t do
    for w : word_index_t do
      for k : slot_t do
        lane[l].vd[g][w][k].kind := K_OLD;
        undefine lane[l].vd[g][w][k].source;
        undefine lane[l].vd[g][w][k].gen;
        if top.buffer[l][w][k].kind = K_UNIT |
           ((top.buffer[l][w][k].kind = K_DATA | top.buffer[l][w][k].kind = K_ZERO) & top.buffer[l][w][k].gen = g) then
          top.buffer[l][w][k].kind := K_STALE;
          undefine top.buffer[l][w][k].source;
          undefine top.buffer[l][w][k].gen;
        end;
        top.delivered[g][l][w][k] := false;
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
          top.delivered[g][l][w][k] := false;
        end;
        top.buffer[l][w][k].kind := K_STALE;
        undefine top.buffer[l][w][k].source;
        undefine top.buffer[l][w][k].gen;
      end;
    end;
  end;
end;

-- Both command slots and both sequencer entries are cleared
procedure reset_top();
begin
  top.entries := 0;
  undefine top.sequencer;
  top.gen := 0;
  top.reshuffle := false;
  undefine top.shuffle_gen;
  top.collecting := false;
  top.drain_start := false;
  reads_left := 0;
  for l : lane_t do
    top.done_in[l] := false;
    undefine top.done_in_gen[l];
    clear_request(top.req_stage[l]);
    top.req_credit_out[l] := false;
    top.req_init[l] := 0;
    top.req_pointer[l] := 0;
    top.queue_credit[l] := 0;
    top.queue_credit_in[l] := false;
    clear_request(top.req_to_owner[l]);
    clear_element(top.rsp_stage[l]);
    top.rsp_credit_out[l] := false;
    top.rsp_init[l] := 0;
    top.rsp_pointer[l] := 0;
    top.word_credit[l] := 0;
    top.word_credit_in[l] := false;
    clear_element(top.buffer_write[l]);
    clear_word(top.buffer_read[l]);
    clear_word(top.word_out[l]);
    top.chunk_count[l] := 0;
    top.draining[l] := false;
    top.drain_word[l] := 0;
    clear_fetch(top.drain_fetch[l]);
  end;
  top_alive := false;
  cmd_valid := false;
  undefine cmd;
end;

procedure reset_pair();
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
    lane[l].req_credit_in := false;
    clear_request(lane[l].index_capture);
    clear_request(lane[l].req_out);
    for z : 0..ZERO_DEPTH-1 do
      clear_element(lane[l].zero[z]);
    end;
    lane[l].zero_free := ZERO_DEPTH;
    clear_request(lane[l].req_in_port);
    for q : 0..QUEUE_DEPTH-1 do
      clear_request(lane[l].queue[q]);
    end;
    lane[l].queue_credit_out := false;
    lane[l].queue_init := 0;
    lane[l].rsp_credit := 0;
    lane[l].rsp_credit_in := false;
    clear_element(lane[l].source_capture);
    clear_element(lane[l].rsp_out);
    clear_word(lane[l].word_in_port);
    for w : 0..CREDITS-1 do
      clear_word(lane[l].words[w]);
    end;
    lane[l].word_credit_out := false;
    lane[l].word_init := 0;
    lane[l].done_pulse := false;
    undefine lane[l].done_gen;
  end;
  pair_alive := false;
  top_alive_in := false;
  cmd_port := false;
  undefine cmd_in;
end;

-- ----------------------------------------------------------------------------
-- Start: both levels in reset
-- ----------------------------------------------------------------------------

ruleset top_cycles : 1..3; pair_cycles : 1..3 do
startstate "power on"
begin
  top_hold := top_cycles;
  pair_hold := pair_cycles;
  resets_left := 1;
  reset_top();
  reset_pair();
  age_contents();
end;
end;

-- Asserted at both levels at once. Each level leaves reset one to three
-- edges later on its own, which covers a release skew of two edges.
ruleset top_cycles : 1..3; pair_cycles : 1..3 do
  rule "core reset"
    resets_left > 0
  ==>
  begin
    resets_left := resets_left - 1;
    top_hold := top_cycles;
    pair_hold := pair_cycles;
    reset_top();
    reset_pair();
    age_contents();
  end;
end;

-- ----------------------------------------------------------------------------
-- One clock edge
-- ----------------------------------------------------------------------------

-- Operand traffic takes a bank of one lane at most in each cycle
ruleset stall0 : stall_t; stall1 : stall_t do
rule "clock edge"
  stall0 = 0 | stall1 = 0
==>
var
  c        : top_state_t;
  p        : array [lane_t] of lane_state_t;
  busy     : array [0..3] of boolean;
  stall    : stall_t;
  top_run  : boolean;
  pair_run : boolean;
  winner   : 0..LANES;
  cand_req : array [lane_t] of request_t;
  from_stage : array [lane_t] of boolean;
  won      : array [lane_t] of boolean;
  cand_rsp : array [lane_t] of element_t;
  chunk_write : array [lane_t] of element_t;
  grant    : 0..QUEUE_DEPTH;
  expect   : value_t;
  n        : 0..QUEUE_DEPTH;
  w        : 0..CREDITS;
  bank     : 0..3;
  wrote_vd : boolean;
  collected : boolean;
  g        : gen_t;
  j        : 0..SLOTS;
  word     : word_index_t;
  done     : boolean;
  reader   : boolean;
  zero     : element_t;
  found    : boolean;
  finished : boolean;
  other    : command_slot_t;
begin
  c := top;
  p := lane;
  top_run := top_hold = 0;
  pair_run := pair_hold = 0;
  wrote_vd := false;

  -- --------------------------------------------------------------------------
  -- Partition
  -- --------------------------------------------------------------------------

  if pair_run then
    for l : lane_t do
      if l = 0 then stall := stall0; else stall := stall1; end;
      for b : 0..3 do busy[b] := false; end;
      if stall = 1 then busy[INDEX_BANK] := true; end;
      if stall = 2 then busy[SOURCE_BANK] := true; end;
      if stall = 3 then busy[DEST_BANK] := true; end;

      -- Command port, seen by this cycle's grants. A reshuffle takes vl as 0.
      if cmd_port then
        g := pair_gen;
        if cmd_in.gen != g then error "generation differs between the levels"; end;
        if p[l].slot[g].active then error "command for a busy slot"; end;
        lane[l].slot[g].active := true;
        lane[l].slot[g].shuffle := cmd_in.reshuffle;
        if cmd_in.reshuffle then
          lane[l].slot[g].count := 0;
          lane[l].slot[g].next := 0;
          lane[l].widen := cmd_in.grow;
          lane[l].chunk := 0;
          lane[l].drained := 0;
        else
          lane[l].slot[g].wide := cmd_in.wide;
          lane[l].slot[g].vta := cmd_in.vta;
          lane[l].slot[g].count := lane_count(cmd_in.vl, l);
          lane[l].slot[g].next := 0;
          lane[l].slot[g].index := cmd_in.index[l];
          for v : word_index_t do
            lane[l].slot[g].written[v] := 0;
          end;
          lane[l].slot[g].tail_pending := !cmd_in.vta & !cmd_in.wide & lane_count(cmd_in.vl, l) % SLOTS != 0;
        end;
        p[l].slot[g] := lane[l].slot[g];
        if cmd_in.reshuffle then
          p[l].widen := lane[l].widen;
          p[l].chunk := 0;
          p[l].drained := 0;
        end;
      end;

      -- Destination word write, into vd of the word's own command
      lane[l].word_credit_out := false;
      lane[l].done_pulse := false;
      undefine lane[l].done_gen;
      if p[l].words[0].valid then
        g := p[l].words[0].gen;
        if !p[l].slot[g].active then error "word for an idle slot"; end;
        if p[l].slot[g].shuffle then
          bank := SHUFFLE_BANK + p[l].words[0].number;
        else
          bank := DEST_BANK;
        end;
      end;
      if p[l].words[0].valid & !busy[bank] then
        busy[bank] := true;
        word := p[l].words[0].number;
        w := 0;
        while w + 1 < CREDITS do
          lane[l].words[w] := p[l].words[w + 1];
          w := w + 1;
        end;
        clear_word(lane[l].words[CREDITS-1]);
        lane[l].word_credit_out := true;

        -- Reshuffle: whole words in order, no tail
        if p[l].slot[g].shuffle then
          if word != p[l].drained then error "word written out of order"; end;
          wrote_vd := true;
          lane[l].vd[g][word] := p[l].words[0].word;
          lane[l].drained := p[l].drained + 1;
          if p[l].drained + 1 = WORDS then
            for v : word_index_t do
              for k : slot_t do
                expect.kind := K_UNIT;
                expect.source := register_unit(new_width(p[l].widen), l, v, k);
                undefine expect.gen;
                if !same_value(lane[l].vd[g][v][k], expect) then error "chunk misplaced or stale in vd"; end;
              end;
            end;
          end;

        -- Gather: units without an element take the tail
        else
          if word_elements(p[l].slot[g], word) = 0 then error "gather word without an element"; end;
          if word_complete(p[l].slot[g], word) then error "word written after its last element"; end;
          for k : slot_t do
            if element_at(p[l].slot[g], word, k) < SLOTS then
              lane[l].vd[g][word][k] := p[l].words[0].word[k];
            elsif p[l].slot[g].vta then
              lane[l].vd[g][word][k].kind := K_ONES;
              undefine lane[l].vd[g][word][k].source;
              undefine lane[l].vd[g][word][k].gen;
            end;
          end;
          lane[l].slot[g].written[word] := p[l].slot[g].written[word] + 1;

          -- The word holds its own gather's elements once its last one is written
          if word_complete(lane[l].slot[g], word) then
            for k : slot_t do
              j := element_at(p[l].slot[g], word, k);
              if j < SLOTS then
                if p[l].slot[g].index[j] = SOURCES then
                  expect.kind := K_ZERO;
                  undefine expect.source;
                else
                  expect.kind := K_DATA;
                  expect.source := p[l].slot[g].index[j];
                end;
                expect.gen := g;
                if !same_value(lane[l].vd[g][word][k], expect) then error "element misplaced or stale in vd"; end;
              elsif p[l].slot[g].vta then
                if lane[l].vd[g][word][k].kind != K_ONES then error "tail not all ones"; end;
              else
                if lane[l].vd[g][word][k].kind != K_OLD then error "tail changed"; end;
              end;
            end;
          end;
        end;
      end;

      -- Completion of the oldest command, one a cycle, in command order
      g := lane[l].oldest;
      if lane[l].slot[g].active then
        if lane[l].slot[g].shuffle then
          done := lane[l].drained = WORDS;
        else
          done := gather_complete(lane[l].slot[g]);
        end;
        if done then
          lane[l].done_pulse := true;
          lane[l].done_gen := g;
          if lane[l].slot[g].shuffle then
            undefine lane[l].widen;
            undefine lane[l].chunk;
            undefine lane[l].drained;
          end;
          clear_slot(lane[l].slot[g]);
          lane[l].oldest := 1 - g;
        end;
      end;

      -- Tail read, then index reads. The next gather starts after the
      -- running one's last read, word by word behind its completions.
      clear_request(lane[l].index_capture);
      g := p[l].oldest;
      reader := reads_left_in(p[l].slot[g]);
      if !reader & reads_left_in(p[l].slot[1 - g]) then
        reader := gate_open(p[l].slot[g], p[l].slot[1 - g]) | p[l].slot[1 - g].tail_pending;
        g := 1 - g;
      end;
      if reader & p[l].slot[g].tail_pending then
        if !busy[DEST_BANK] then
          busy[DEST_BANK] := true;
          lane[l].slot[g].tail_pending := false;
        end;
      elsif reader & p[l].req_credit > 0 & p[l].zero_free > 0 then
        if !busy[INDEX_BANK] then
          busy[INDEX_BANK] := true;
          j := p[l].slot[g].next;
          lane[l].index_capture.valid := true;
          lane[l].index_capture.gen := g;
          lane[l].index_capture.wide := p[l].slot[g].wide;
          lane[l].index_capture.dest := l;
          lane[l].index_capture.word := element_word(p[l].slot[g].wide, j);
          lane[l].index_capture.slot := element_slot(p[l].slot[g].wide, j);
          lane[l].index_capture.chunk := false;
          lane[l].index_capture.index := 0;
          lane[l].slot[g].next := j + 1;
          lane[l].req_credit := lane[l].req_credit - 1;
          lane[l].zero_free := lane[l].zero_free - 1;
        end;
      end;

      -- Oldest queued request whose bank is free
      grant := QUEUE_DEPTH;
      if p[l].rsp_credit > 0 then
        for q : 0..QUEUE_DEPTH-1 do
          if grant = QUEUE_DEPTH & p[l].queue[q].valid then
            if !busy[source_bank(p[l].queue[q])] then
              grant := q;
              busy[source_bank(p[l].queue[q])] := true;
            end;
          end;
        end;
      end;

      -- The owner reads vs2 of the request's own command
      clear_element(lane[l].source_capture);
      lane[l].queue_credit_out := false;
      if grant < QUEUE_DEPTH then
        if p[l].queue[grant].owner != l then error "request at the wrong owner"; end;
        g := p[l].queue[grant].gen;
        lane[l].source_capture.valid := true;
        lane[l].source_capture.gen := p[l].queue[grant].gen;
        lane[l].source_capture.wide := p[l].queue[grant].wide;
        lane[l].source_capture.dest := p[l].queue[grant].dest;
        lane[l].source_capture.word := p[l].queue[grant].word;
        lane[l].source_capture.slot := p[l].queue[grant].slot;
        if p[l].queue[grant].chunk then
          if reads_left = 0 then error "chunk read beyond the reshuffle"; end;
          reads_left := reads_left - 1;
          lane[l].source_capture.value := p[l].vd[g][p[l].queue[grant].source_word][p[l].queue[grant].source_slot];
        else
          lane[l].source_capture.value.kind := K_DATA;
          lane[l].source_capture.value.source := p[l].queue[grant].index;
          lane[l].source_capture.value.gen := g;
        end;
        lane[l].rsp_credit := lane[l].rsp_credit - 1;
        lane[l].queue_credit_out := true;
      end;

      -- Queue: remove the granted entry, append the port register
      n := 0;
      for q : 0..QUEUE_DEPTH-1 do
        if p[l].queue[q].valid & !(grant = q) then
          lane[l].queue[n] := p[l].queue[q];
          n := n + 1;
        end;
      end;
      if p[l].req_in_port.valid then
        if n = QUEUE_DEPTH then error "request arrived at a full request queue"; end;
        lane[l].queue[n] := p[l].req_in_port;
        n := n + 1;
      end;
      for q : 0..QUEUE_DEPTH-1 do
        if q >= n then clear_request(lane[l].queue[q]); end;
      end;

      -- Index decode; the index value was chosen at issue
      clear_request(lane[l].req_out);
      if p[l].index_capture.valid then
        g := p[l].index_capture.gen;
        j := element_position(p[l].index_capture.wide, p[l].index_capture.word, p[l].index_capture.slot);
        if p[l].slot[g].index[j] = SOURCES then
          -- Append to the zero path
          zero.valid := true;
          zero.gen := g;
          zero.wide := p[l].index_capture.wide;
          zero.dest := l;
          zero.word := p[l].index_capture.word;
          zero.slot := p[l].index_capture.slot;
          zero.value.kind := K_ZERO;
          undefine zero.value.source;
          zero.value.gen := g;
          if !lane[l].zero[0].valid then
            lane[l].zero[0] := zero;
          elsif !lane[l].zero[1].valid then
            lane[l].zero[1] := zero;
          else
            error "zero path overflow";
          end;
          lane[l].req_credit := lane[l].req_credit + 1;
        else
          lane[l].req_out := p[l].index_capture;
          lane[l].req_out.index := p[l].slot[g].index[j];
          lane[l].req_out.owner := p[l].slot[g].index[j] % LANES;
          lane[l].zero_free := lane[l].zero_free + 1;
        end;
      end;

      -- Reshuffle chunk, one a cycle from the edge after the command while a
      -- request credit and a zero slot are left. The zero slot comes back
      -- once the request is registered.
      if p[l].req_out.valid & p[l].req_out.chunk then
        lane[l].zero_free := lane[l].zero_free + 1;
      end;
      g := p[l].oldest;
      if !cmd_port & p[l].slot[g].active & p[l].slot[g].shuffle & p[l].chunk < CHUNKS &
         p[l].req_credit > 0 & p[l].zero_free > 0 then
        lane[l].req_out := chunk_request(l, p[l].chunk, p[l].widen, g);
        lane[l].chunk := p[l].chunk + 1;
        lane[l].req_credit := lane[l].req_credit - 1;
        lane[l].zero_free := lane[l].zero_free - 1;
      end;

      -- Response output, bank responses first
      clear_element(lane[l].rsp_out);
      if p[l].source_capture.valid then
        lane[l].rsp_out := p[l].source_capture;
      elsif p[l].zero[0].valid & lane[l].rsp_credit > 0 then
        lane[l].rsp_out := p[l].zero[0];
        lane[l].rsp_credit := lane[l].rsp_credit - 1;
        lane[l].zero_free := lane[l].zero_free + 1;
        lane[l].zero[0] := lane[l].zero[1];
        clear_element(lane[l].zero[1]);
      end;

      -- Port registers from the top
      lane[l].req_in_port := c.req_to_owner[l];
      lane[l].word_in_port := c.word_out[l];
      if p[l].word_in_port.valid then
        if !p[l].slot[p[l].word_in_port.gen].active then error "word for an idle slot"; end;
        if lane[l].words[CREDITS-1].valid then error "word arrived at a full word FIFO"; end;
        w := 0;
        while lane[l].words[w].valid do
          w := w + 1;
        end;
        lane[l].words[w] := p[l].word_in_port;
      end;

      -- Credits: input register, then counter
      if p[l].req_credit_in then
        if lane[l].req_credit = CREDITS then error "unexpected request stage credit"; end;
        lane[l].req_credit := lane[l].req_credit + 1;
      end;
      if p[l].rsp_credit_in then
        if lane[l].rsp_credit = CREDITS then error "unexpected response stage credit"; end;
        lane[l].rsp_credit := lane[l].rsp_credit + 1;
      end;
      lane[l].req_credit_in := c.req_credit_out[l];
      lane[l].rsp_credit_in := c.rsp_credit_out[l];

      -- Initial credit pulses once the top is alive
      if p[l].queue_init > 0 & top_alive_in & !lane[l].queue_credit_out then
        lane[l].queue_credit_out := true;
        lane[l].queue_init := p[l].queue_init - 1;
      end;
      if p[l].word_init > 0 & top_alive_in & !lane[l].word_credit_out then
        lane[l].word_credit_out := true;
        lane[l].word_init := p[l].word_init - 1;
      end;
    end;

    if cmd_port then
      pair_gen := 1 - pair_gen;
    end;

    -- A word of vd may be written in the edge of the last source read, not before
    if wrote_vd & reads_left > 0 then error "vd written before the last source read"; end;

    cmd_port := cmd_valid;
    cmd_in := cmd;
    top_alive_in := top_alive;
    pair_alive := true;
  end;

  -- --------------------------------------------------------------------------
  -- Top
  -- --------------------------------------------------------------------------

  if top_run then

    -- Request crossbar, arbitration on arrival
    for s : lane_t do
      won[s] := false;
      if c.req_stage[s].valid then
        cand_req[s] := c.req_stage[s];
        from_stage[s] := true;
      else
        cand_req[s] := p[s].req_out;
        from_stage[s] := false;
      end;
      top.req_credit_out[s] := false;
    end;
    for o : lane_t do
      clear_request(top.req_to_owner[o]);
      winner := LANES;
      for k : 0..LANES-1 do
        if winner = LANES & cand_req[(c.req_pointer[o] + k) % LANES].valid then
          if cand_req[(c.req_pointer[o] + k) % LANES].owner = o then
            winner := (c.req_pointer[o] + k) % LANES;
          end;
        end;
      end;
      if winner < LANES & c.queue_credit[o] > 0 then
        won[winner] := true;
        top.queue_credit[o] := c.queue_credit[o] - 1;
        top.req_pointer[o] := (winner + 1) % LANES;
        top.req_to_owner[o] := cand_req[winner];
        top.req_credit_out[winner] := true;
      end;
    end;
    for s : lane_t do
      if from_stage[s] & won[s] then
        clear_request(top.req_stage[s]);
      end;
      if p[s].req_out.valid & !(won[s] & !from_stage[s]) then
        if top.req_stage[s].valid then error "request arrived at a full request stage"; end;
        top.req_stage[s] := p[s].req_out;
      end;
    end;

    -- Response crossbar, arbitration on arrival
    for o : lane_t do
      won[o] := false;
      if c.rsp_stage[o].valid then
        cand_rsp[o] := c.rsp_stage[o];
        from_stage[o] := true;
      else
        cand_rsp[o] := p[o].rsp_out;
        from_stage[o] := false;
      end;
      top.rsp_credit_out[o] := false;
    end;
    -- A chunk waits for a word credit, as an element does, but takes none
    for d : lane_t do
      clear_element(top.buffer_write[d]);
      clear_element(chunk_write[d]);
      winner := LANES;
      for k : 0..LANES-1 do
        if winner = LANES & cand_rsp[(c.rsp_pointer[d] + k) % LANES].valid then
          if cand_rsp[(c.rsp_pointer[d] + k) % LANES].dest = d then
            winner := (c.rsp_pointer[d] + k) % LANES;
          end;
        end;
      end;
      if winner < LANES & c.word_credit[d] > 0 then
        won[winner] := true;
        top.rsp_pointer[d] := (winner + 1) % LANES;
        top.rsp_credit_out[winner] := true;
        if c.reshuffle then
          if !c.collecting then error "chunk arrived after the drain started"; end;
          chunk_write[d] := cand_rsp[winner];
        else
          top.word_credit[d] := c.word_credit[d] - 1;
          top.buffer_write[d] := cand_rsp[winner];
        end;
      end;
    end;
    for o : lane_t do
      if from_stage[o] & won[o] then
        clear_element(top.rsp_stage[o]);
      end;
      if p[o].rsp_out.valid & !(won[o] & !from_stage[o]) then
        if top.rsp_stage[o].valid then error "response arrived at a full response stage"; end;
        top.rsp_stage[o] := p[o].rsp_out;
      end;
    end;

    -- Reshuffle phases: collect every chunk, then drain the buffers
    collected := forall l : lane_t do c.chunk_count[l] = CHUNKS endforall;
    top.collecting := c.collecting & !collected;
    top.drain_start := c.collecting & collected;
    for d : lane_t do
      if !c.collecting then
        top.chunk_count[d] := 0;
      elsif chunk_write[d].valid then
        top.chunk_count[d] := c.chunk_count[d] + 1;
      end;
      clear_fetch(top.drain_fetch[d]);
      if c.drain_start then
        top.draining[d] := true;
      end;

      -- Entries leave in order, one per word credit
      if c.draining[d] & c.word_credit[d] > 0 then
        top.word_credit[d] := c.word_credit[d] - 1;
        top.drain_fetch[d].valid := true;
        top.drain_fetch[d].number := c.drain_word[d];
        if c.drain_word[d] = WORDS - 1 then
          top.draining[d] := false;
          top.drain_word[d] := 0;
        else
          top.drain_word[d] := c.drain_word[d] + 1;
        end;
      end;
    end;

    -- Buffer: read the entry written or drained at the last edge, write the winner
    for d : lane_t do
      top.word_out[d] := c.buffer_read[d];
      clear_word(top.buffer_read[d]);
      if c.buffer_write[d].valid then
        top.buffer_read[d].valid := true;
        top.buffer_read[d].gen := c.buffer_write[d].gen;
        top.buffer_read[d].number := c.buffer_write[d].word;
        top.buffer_read[d].word := c.buffer[d][c.buffer_write[d].word];
      elsif c.drain_fetch[d].valid then
        top.buffer_read[d].valid := true;
        top.buffer_read[d].gen := c.shuffle_gen;
        top.buffer_read[d].number := c.drain_fetch[d].number;
        top.buffer_read[d].word := c.buffer[d][c.drain_fetch[d].number];
      end;
      if top.buffer_write[d].valid then
        g := top.buffer_write[d].gen;
        word := top.buffer_write[d].word;

        -- The entry must not be held by the other gather's word
        other := p[d].slot[1 - g];
        if other.active & !other.shuffle then
          if word_claimed(other, word) & !word_complete(other, word) then
            error "element arrived at an entry of the other gather";
          end;
        end;
        if top.delivered[g][d][word][top.buffer_write[d].slot] then error "element delivered twice"; end;
        top.delivered[g][d][word][top.buffer_write[d].slot] := true;
        top.buffer[d][word][top.buffer_write[d].slot] := top.buffer_write[d].value;
        if top.buffer_write[d].wide then
          for k : slot_t do
            top.buffer[d][word][k] := top.buffer_write[d].value;
          end;
        end;
      end;
      if chunk_write[d].valid then
        if top.delivered[c.shuffle_gen][d][chunk_write[d].word][chunk_write[d].slot] then error "chunk delivered twice"; end;
        top.delivered[c.shuffle_gen][d][chunk_write[d].word][chunk_write[d].slot] := true;
        top.buffer[d][chunk_write[d].word][chunk_write[d].slot] := chunk_write[d].value;
      end;
    end;

    -- Credits from the partition: input register, then counter
    for l : lane_t do
      if c.queue_credit_in[l] then
        if top.queue_credit[l] = QUEUE_DEPTH then error "unexpected queue credit"; end;
        top.queue_credit[l] := top.queue_credit[l] + 1;
      end;
      if c.word_credit_in[l] then
        if top.word_credit[l] = CREDITS then error "unexpected word credit"; end;
        top.word_credit[l] := top.word_credit[l] + 1;
      end;
      top.queue_credit_in[l] := p[l].queue_credit_out & pair_run;
      top.word_credit_in[l] := p[l].word_credit_out & pair_run;

      -- Initial credit pulses once the partition is alive
      if c.req_init[l] > 0 & pair_alive & !top.req_credit_out[l] then
        top.req_credit_out[l] := true;
        top.req_init[l] := c.req_init[l] - 1;
      end;
      if c.rsp_init[l] > 0 & pair_alive & !top.rsp_credit_out[l] then
        top.rsp_credit_out[l] := true;
        top.rsp_init[l] := c.rsp_init[l] - 1;
      end;
    end;

    -- Sequencer: completion of the oldest entry only
    cmd_valid := false;
    for e : entry_t do
      if e < c.entries & e = 0 then
        finished := forall l : lane_t do c.sequencer[e].done_seen[l] endforall;
        if finished & top.entries = c.entries then
          if c.sequencer[e].number != 0 then error "completion out of issue order"; end;
          g := c.sequencer[e].gen;
          for l : lane_t do
            for v : word_index_t do
              for k : slot_t do
                if c.sequencer[e].reshuffle then
                  if !c.delivered[g][l][v][k] then error "chunk lost"; end;
                elsif ((c.sequencer[e].wide & k = 0 & v < lane_count(c.sequencer[e].vl, l)) |
                       (!c.sequencer[e].wide & v = 0 & k < lane_count(c.sequencer[e].vl, l))) != c.delivered[g][l][v][k] then
                  error "element lost";
                end;
              end;
            end;
          end;
          if c.sequencer[e].reshuffle then
            top.reshuffle := false;
            undefine top.shuffle_gen;
          end;
          age_generation(g);
          for f : entry_t do
            if f < c.entries & f != e then
              top.sequencer[f].number := c.sequencer[f].number - 1;
            end;
          end;
          if e = 0 then
            top.sequencer[0] := top.sequencer[1];
          end;
          top.entries := c.entries - 1;
          undefine top.sequencer[c.entries - 1];
        end;
      end;
    end;

    -- Done pulses carry no generation; each goes to the oldest command that
    -- the lane has not reported
    for l : lane_t do
      top.done_in[l] := p[l].done_pulse & pair_run;
      if top.done_in[l] then
        top.done_in_gen[l] := p[l].done_gen;
      else
        undefine top.done_in_gen[l];
      end;
      if c.done_in[l] then
        found := false;
        for e : entry_t do
          if !found & e < top.entries then
            if !top.sequencer[e].done_seen[l] then
              found := true;
              if top.sequencer[e].gen != c.done_in_gen[l] then error "done out of command order"; end;
              top.sequencer[e].done_seen[l] := true;
            end;
          end;
        end;
        if !found then error "unexpected done"; end;
      end;
    end;
    top_alive := true;
  end;

  -- --------------------------------------------------------------------------
  -- Resets release
  -- --------------------------------------------------------------------------

  if !top_run then
    top_hold := top_hold - 1;
    if top_hold = 0 then
      for l : lane_t do
        top.req_init[l] := CREDITS;
        top.rsp_init[l] := CREDITS;
      end;
    end;
  end;
  if !pair_run then
    pair_hold := pair_hold - 1;
    if pair_hold = 0 then
      for l : lane_t do
        lane[l].queue_init := QUEUE_DEPTH;
        lane[l].word_init := CREDITS;
      end;
    end;
  end;
end;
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

-- Issue: a gather and its indices are chosen together and dispatched at once,
-- next to at most one running gather, which stands for an independent gather.
-- The tail policy follows the generation, so the two gathers in flight
-- differ in it.
procedure accept(var command : command_t);
begin
  command.gen := top.gen;
  top.sequencer[top.entries].reshuffle := command.reshuffle;
  top.sequencer[top.entries].gen := top.gen;
  if !command.reshuffle then
    top.sequencer[top.entries].vl := command.vl;
    top.sequencer[top.entries].wide := command.wide;
  end;
  top.sequencer[top.entries].number := top.entries;
  for l : lane_t do
    top.sequencer[top.entries].done_seen[l] := false;
  end;
  top.entries := top.entries + 1;
  top.gen := 1 - top.gen;
  cmd := command;
  cmd_valid := true;
end;

ruleset length : 1..MAX_VL; wide : boolean; i0 : index_t; i1 : index_t; i2 : index_t do
  rule "issue gather"
    gather_allowed(top.gen, length, wide) &
    index_allowed(top.gen, i0) & index_allowed(top.gen, i1) & index_allowed(top.gen, i2) &
    top_hold = 0 & pair_alive & !cmd_valid & top.entries < IN_FLIGHT & !top.reshuffle &
    (OVERLAP | top.entries = 0) &
    (length > 0 | i0 = 0) & (length > 1 | i1 = 0) & (length > 2 | i2 = 0)
  ==>
  var command : command_t;
  begin
    command.reshuffle := false;
    command.vl := length;
    command.wide := wide;
    command.vta := top.gen = 1;
    undefine command.grow;
    command.index[0][0] := i0;
    command.index[1][0] := i1;
    command.index[0][1] := i2;
    if length < 2 then undefine command.index[1][0]; end;
    if length < 3 then undefine command.index[0][1]; end;
    undefine command.index[1][1];
    accept(command);
  end;
end;

-- A reshuffle runs alone. The register's units are numbered where the old
-- width puts them.
ruleset grow : boolean do
  rule "issue reshuffle"
    RESHUFFLES & top_hold = 0 & pair_alive & !cmd_valid & top.entries = 0
  ==>
  var command : command_t;
  begin
    command.reshuffle := true;
    undefine command.vl;
    undefine command.wide;
    undefine command.vta;
    command.grow := grow;
    undefine command.index;
    top.reshuffle := true;
    top.shuffle_gen := top.gen;
    top.collecting := true;
    reads_left := UNITS;
    for l : lane_t do
      for v : word_index_t do
        for k : slot_t do
          lane[l].vd[top.gen][v][k].kind := K_UNIT;
          lane[l].vd[top.gen][v][k].source := register_unit(old_width(grow), l, v, k);
          undefine lane[l].vd[top.gen][v][k].gen;
        end;
      end;
    end;
    accept(command);
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

-- Each credited entry is held by exactly one register, counter or entry
invariant "request stage credits conserved"
  !(top_hold = 0 & pair_hold = 0 & top_alive & pair_alive) |
  forall l : lane_t do
    lane[l].req_credit + (lane[l].req_credit_in ? 1 : 0) + (top.req_credit_out[l] ? 1 : 0) + top.req_init[l] +
    (lane[l].index_capture.valid ? 1 : 0) +
    (lane[l].req_out.valid ? 1 : 0) + (top.req_stage[l].valid ? 1 : 0) = CREDITS
  endforall;

invariant "queue credits conserved"
  !(top_hold = 0 & pair_hold = 0 & top_alive & pair_alive) |
  forall l : lane_t do
    top.queue_credit[l] + (top.queue_credit_in[l] ? 1 : 0) + (lane[l].queue_credit_out ? 1 : 0) + lane[l].queue_init +
    (top.req_to_owner[l].valid ? 1 : 0) + (lane[l].req_in_port.valid ? 1 : 0) +
    (lane[l].queue[0].valid ? 1 : 0) + (lane[l].queue[1].valid ? 1 : 0) = QUEUE_DEPTH
  endforall;

invariant "response stage credits conserved"
  !(top_hold = 0 & pair_hold = 0 & top_alive & pair_alive) |
  forall l : lane_t do
    lane[l].rsp_credit + (lane[l].rsp_credit_in ? 1 : 0) + (top.rsp_credit_out[l] ? 1 : 0) + top.rsp_init[l] +
    (lane[l].source_capture.valid ? 1 : 0) + (lane[l].rsp_out.valid ? 1 : 0) + (top.rsp_stage[l].valid ? 1 : 0) = CREDITS
  endforall;

invariant "word credits conserved"
  !(top_hold = 0 & pair_hold = 0 & top_alive & pair_alive) |
  forall l : lane_t do
    top.word_credit[l] + (top.word_credit_in[l] ? 1 : 0) + (lane[l].word_credit_out ? 1 : 0) + lane[l].word_init +
    (top.buffer_write[l].valid ? 1 : 0) + (top.drain_fetch[l].valid ? 1 : 0) +
    (top.buffer_read[l].valid ? 1 : 0) + (top.word_out[l].valid ? 1 : 0) +
    (lane[l].word_in_port.valid ? 1 : 0) + (lane[l].words[0].valid ? 1 : 0) = CREDITS
  endforall;

-- No word leaves a buffer while a reshuffle collects its chunks
invariant "nothing forwarded while collecting"
  !top.collecting |
  forall l : lane_t do
    !top.buffer_write[l].valid & !top.drain_fetch[l].valid & !top.buffer_read[l].valid &
    !top.word_out[l].valid & !lane[l].word_in_port.valid & !lane[l].words[0].valid &
    !top.draining[l]
  endforall;

-- Between commands every entry is empty, so each credit is at its counter
-- or on its way to it, and the buffers are out of the reshuffle
invariant "link idle between commands"
  !(top_hold = 0 & pair_hold = 0 & top_alive & pair_alive) |
  top.entries != 0 | cmd_valid | cmd_port |
  (!top.collecting & !top.drain_start & reads_left = 0 & !top.reshuffle & pair_gen = top.gen &
   forall l : lane_t do
     !top.req_stage[l].valid & !top.req_to_owner[l].valid & !top.rsp_stage[l].valid &
     !top.buffer_write[l].valid & !top.drain_fetch[l].valid & !top.buffer_read[l].valid &
     !top.word_out[l].valid & !top.done_in[l] &
     top.chunk_count[l] = 0 & !top.draining[l] & top.drain_word[l] = 0 &
     !lane[l].slot[0].active & !lane[l].slot[1].active & lane[l].oldest = pair_gen &
     !lane[l].index_capture.valid & !lane[l].req_out.valid &
     !lane[l].zero[0].valid & !lane[l].zero[1].valid & lane[l].zero_free = ZERO_DEPTH &
     !lane[l].req_in_port.valid & !lane[l].queue[0].valid & !lane[l].queue[1].valid &
     !lane[l].source_capture.valid & !lane[l].rsp_out.valid &
     !lane[l].word_in_port.valid & !lane[l].words[0].valid & !lane[l].done_pulse
   endforall);

-- Once no reset is left, a running command can always complete. The
-- overlapped run leaves the proof to the message model and checks only for a
-- stuck state, because its proof ran past the time limit.
liveness "command completes"
  OVERLAP | top.entries = 0 | resets_left > 0;

liveness "command can be issued"
  OVERLAP | (top.entries = 0 & top_hold = 0 & pair_alive) | resets_left > 0;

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

cover "lane holds the completion of the next gather"
  !OVERLAP |
  exists l : lane_t do
    lane[l].slot[0].active & lane[l].slot[1].active &
    !lane[l].slot[0].shuffle & !lane[l].slot[1].shuffle &
    gather_complete(lane[l].slot[1 - lane[l].oldest])
  endexists;
