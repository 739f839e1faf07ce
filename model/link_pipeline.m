-- ============================================================================
-- link_pipeline.m
-- Gather path registers and credits, cycle by cycle
-- ============================================================================

-- One rule is one clock edge, and every decision in it reads the registers
-- as they stood before the edge.

const
  LANES       : 2;
  SLOTS       : 2;        -- units of a word; a gather's elements are all in word 0 (SEW 32)
  WORDS       : 2;        -- words of vd in a lane, all moved by a reshuffle
  SOURCES     : 2;        -- one element of vs2 in each owner; SOURCES is out of range
  MAX_VL      : 3;
  QUEUE_DEPTH : 2;
  CREDITS     : 1;        -- request stage, response stage and word FIFO
  ZERO_DEPTH  : 2;
  CHUNKS      : WORDS * SLOTS;      -- chunks received by each lane
  UNITS       : LANES * CHUNKS;     -- units of the register

  -- Banks of the gather's three registers in every lane
  INDEX_BANK  : 0;
  SOURCE_BANK : 1;
  DEST_BANK   : 2;
  -- Word w of a reshuffled register lies in bank SHUFFLE_BANK + w
  SHUFFLE_BANK : 1;

type
  lane_t   : 0..LANES-1;
  slot_t   : 0..SLOTS-1;
  word_index_t : 0..WORDS-1;
  index_t  : 0..SOURCES;
  source_t : 0..SOURCES-1;
  unit_t   : 0..UNITS-1;
  width_t  : 1..SLOTS;    -- layout width in units: 1 narrow, SLOTS wide
  kind_t   : enum { K_OLD, K_STALE, K_ONES, K_ZERO, K_DATA, K_UNIT };
  phase_t  : enum { IDLE, COMMAND, RUNNING, DONE };
  stall_t  : 0..3;        -- 0 none, else bank 0, 1 or 2 is taken

  -- K_DATA carries a source element, K_UNIT a unit of the register
  value_t : record
    kind   : kind_t;
    source : unit_t;
  end;

  word_t  : array [slot_t] of value_t;
  words_t : array [word_index_t] of word_t;

  -- A chunk request names its owner's word and slot instead of an index
  request_t : record
    valid       : boolean;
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
    dest  : lane_t;
    word  : word_index_t;
    slot  : slot_t;
    value : value_t;
  end;

  word_slot_t : record
    valid  : boolean;
    number : word_index_t;
    word   : word_t;
  end;

  fetch_t : record
    valid  : boolean;
    number : word_index_t;
  end;

  lane_state_t : record
    -- index unit
    active       : boolean;
    shuffle      : boolean;
    widen        : boolean;
    chunk        : 0..CHUNKS;
    count        : 0..SLOTS;
    next         : 0..SLOTS;
    tail_pending : boolean;
    tail_old     : word_t;
    index        : array [slot_t] of index_t;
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
    written      : 0..CHUNKS;
    done_pulse   : boolean;
    vd           : words_t;
  end;

  top_state_t : record
    -- sequencer
    phase        : phase_t;
    reshuffle    : boolean;
    widen        : boolean;   -- reshuffle from narrow to wide, else wide to narrow
    vl           : 1..MAX_VL;
    vta          : boolean;
    done_seen    : array [lane_t] of boolean;
    done_in      : array [lane_t] of boolean;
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
    delivered    : array [lane_t] of array [word_index_t] of array [slot_t] of boolean;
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
  cmd_port    : boolean;     -- command port register in the partition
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
  r.valid := true;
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
  undefine e.dest;
  undefine e.word;
  undefine e.slot;
  undefine e.value;
end;

procedure clear_word(var w : word_slot_t);
begin
  w.valid := false;
  undefine w.number;
  undefine w.word;
end;

procedure clear_fetch(var f : fetch_t);
begin
  f.valid := false;
  undefine f.number;
end;

procedure end_gather(l : lane_t);
begin
  lane[l].active := false;
  lane[l].shuffle := false;
  undefine lane[l].widen;
  undefine lane[l].chunk;
  undefine lane[l].count;
  undefine lane[l].next;
  undefine lane[l].written;
  undefine lane[l].index;
  undefine lane[l].tail_old;
  lane[l].tail_pending := false;
end;

-- Values of an earlier gather are stale in the buffer and old in vd
procedure age_contents();
begin
  for l : lane_t do
    for w : word_index_t do
      for k : slot_t do
        lane[l].vd[w][k].kind := K_OLD;
        undefine lane[l].vd[w][k].source;
        top.buffer[l][w][k].kind := K_STALE;
        undefine top.buffer[l][w][k].source;
        top.delivered[l][w][k] := false;
      end;
    end;
  end;
end;

procedure reset_top();
begin
  top.phase := IDLE;
  top.reshuffle := false;
  undefine top.widen;
  undefine top.vl;
  undefine top.vta;
  top.collecting := false;
  top.drain_start := false;
  reads_left := 0;
  for l : lane_t do
    top.done_seen[l] := false;
    top.done_in[l] := false;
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
end;

procedure reset_pair();
begin
  for l : lane_t do
    end_gather(l);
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
  end;
  pair_alive := false;
  top_alive_in := false;
  cmd_port := false;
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
        if p[l].active then error "command for a busy lane"; end;
        p[l].active := true;
        p[l].shuffle := c.reshuffle;
        p[l].next := 0;
        p[l].written := 0;
        if c.reshuffle then
          p[l].widen := c.widen;
          p[l].chunk := 0;
          p[l].count := 0;
          p[l].tail_pending := false;
        else
          p[l].count := lane_count(c.vl, l);
          p[l].tail_pending := !c.vta & lane_count(c.vl, l) % SLOTS != 0;
        end;
        lane[l].active := true;
        lane[l].shuffle := p[l].shuffle;
        if c.reshuffle then
          lane[l].widen := p[l].widen;
          lane[l].chunk := 0;
        end;
        lane[l].count := p[l].count;
        lane[l].next := 0;
        lane[l].written := 0;
        lane[l].tail_pending := p[l].tail_pending;
      end;

      -- Destination word write, in the bank of its word of vd
      lane[l].word_credit_out := false;
      lane[l].done_pulse := false;
      if p[l].words[0].valid then
        if p[l].shuffle then
          bank := SHUFFLE_BANK + p[l].words[0].number;
        else
          bank := DEST_BANK;
        end;
      end;
      if p[l].words[0].valid & !busy[bank] then
        busy[bank] := true;
        w := 0;
        while w + 1 < CREDITS do
          lane[l].words[w] := p[l].words[w + 1];
          w := w + 1;
        end;
        clear_word(lane[l].words[CREDITS-1]);
        lane[l].word_credit_out := true;
        lane[l].written := p[l].written + 1;

        -- Reshuffle: whole words in order, no tail
        if p[l].shuffle then
          if p[l].words[0].number != p[l].written then error "word written out of order"; end;
          wrote_vd := true;
          lane[l].vd[p[l].words[0].number] := p[l].words[0].word;
          if p[l].written + 1 = WORDS then
            for v : word_index_t do
              for k : slot_t do
                expect.kind := K_UNIT;
                expect.source := register_unit(new_width(p[l].widen), l, v, k);
                if !same_value(lane[l].vd[v][k], expect) then error "chunk misplaced or stale in vd"; end;
              end;
            end;
            lane[l].done_pulse := true;
            end_gather(l);
          end;

        -- Gather: word 0 with its tail merged
        else
          if p[l].words[0].number != 0 then error "gather word beyond word 0"; end;
          for k : slot_t do
            if k < p[l].count then
              lane[l].vd[0][k] := p[l].words[0].word[k];
            elsif top.vta then
              lane[l].vd[0][k].kind := K_ONES;
              undefine lane[l].vd[0][k].source;
            else
              lane[l].vd[0][k] := p[l].tail_old[k];
            end;
          end;
          if p[l].written + 1 = p[l].count then
            for k : slot_t do
              if k < p[l].count then
                if p[l].index[k] = SOURCES then
                  expect.kind := K_ZERO;
                  undefine expect.source;
                else
                  expect.kind := K_DATA;
                  expect.source := p[l].index[k];
                end;
                if !same_value(lane[l].vd[0][k], expect) then error "element misplaced or stale in vd"; end;
              elsif top.vta then
                if lane[l].vd[0][k].kind != K_ONES then error "tail not all ones"; end;
              else
                if !same_value(lane[l].vd[0][k], p[l].tail_old[k]) then error "tail changed"; end;
              end;
            end;
            lane[l].done_pulse := true;
            end_gather(l);
          end;
        end;
      end;

      -- Tail read, then index reads
      clear_request(lane[l].index_capture);
      if p[l].active & p[l].tail_pending then
        if !busy[DEST_BANK] then
          busy[DEST_BANK] := true;
          lane[l].tail_pending := false;
          lane[l].tail_old := p[l].vd[0];
        end;
      elsif p[l].active & p[l].next < p[l].count & p[l].req_credit > 0 & p[l].zero_free > 0 then
        if !busy[INDEX_BANK] then
          busy[INDEX_BANK] := true;
          lane[l].index_capture.valid := true;
          lane[l].index_capture.dest := l;
          lane[l].index_capture.word := 0;
          lane[l].index_capture.slot := p[l].next;
          lane[l].index_capture.chunk := false;
          lane[l].index_capture.index := 0;
          lane[l].next := p[l].next + 1;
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
      clear_element(lane[l].source_capture);
      lane[l].queue_credit_out := false;
      if grant < QUEUE_DEPTH then
        if p[l].queue[grant].owner != l then error "request at the wrong owner"; end;
        lane[l].source_capture.valid := true;
        lane[l].source_capture.dest := p[l].queue[grant].dest;
        lane[l].source_capture.word := p[l].queue[grant].word;
        lane[l].source_capture.slot := p[l].queue[grant].slot;
        if p[l].queue[grant].chunk then
          if reads_left = 0 then error "chunk read beyond the reshuffle"; end;
          reads_left := reads_left - 1;
          lane[l].source_capture.value := p[l].vd[p[l].queue[grant].source_word][p[l].queue[grant].source_slot];
        else
          lane[l].source_capture.value.kind := K_DATA;
          lane[l].source_capture.value.source := p[l].queue[grant].index;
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

      -- Index decode; the index value is chosen at issue
      clear_request(lane[l].req_out);
      if p[l].index_capture.valid then
        if p[l].index[p[l].index_capture.slot] = SOURCES then
          -- Append to the zero path
          if !lane[l].zero[0].valid then
            lane[l].zero[0].valid := true;
            lane[l].zero[0].dest := l;
            lane[l].zero[0].word := 0;
            lane[l].zero[0].slot := p[l].index_capture.slot;
            lane[l].zero[0].value.kind := K_ZERO;
            undefine lane[l].zero[0].value.source;
          elsif !lane[l].zero[1].valid then
            lane[l].zero[1].valid := true;
            lane[l].zero[1].dest := l;
            lane[l].zero[1].word := 0;
            lane[l].zero[1].slot := p[l].index_capture.slot;
            lane[l].zero[1].value.kind := K_ZERO;
            undefine lane[l].zero[1].value.source;
          else
            error "zero path overflow";
          end;
          lane[l].req_credit := lane[l].req_credit + 1;
        else
          lane[l].req_out := p[l].index_capture;
          lane[l].req_out.index := p[l].index[p[l].index_capture.slot];
          lane[l].req_out.owner := p[l].index[p[l].index_capture.slot] % LANES;
          lane[l].zero_free := lane[l].zero_free + 1;
        end;
      end;

      -- Reshuffle chunk, one a cycle from the edge after the command while a
      -- request credit and a zero slot are left. The zero slot comes back
      -- once the request is registered.
      if p[l].req_out.valid & p[l].req_out.chunk then
        lane[l].zero_free := lane[l].zero_free + 1;
      end;
      if !cmd_port & p[l].active & p[l].shuffle & p[l].chunk < CHUNKS & p[l].req_credit > 0 & p[l].zero_free > 0 then
        lane[l].req_out := chunk_request(l, p[l].chunk, p[l].widen);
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
        if !p[l].active then error "word for an idle lane"; end;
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

    -- A gather lane with no element reports done on taking the command
    if cmd_port & !c.reshuffle then
      for l : lane_t do
        if lane_count(c.vl, l) = 0 then
          end_gather(l);
          lane[l].done_pulse := true;
        end;
      end;
    end;

    -- A word of vd may be written in the edge of the last source read, not before
    if wrote_vd & reads_left > 0 then error "vd written before the last source read"; end;

    cmd_port := cmd_valid;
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
        top.buffer_read[d].number := c.buffer_write[d].word;
        top.buffer_read[d].word := c.buffer[d][c.buffer_write[d].word];
      elsif c.drain_fetch[d].valid then
        top.buffer_read[d].valid := true;
        top.buffer_read[d].number := c.drain_fetch[d].number;
        top.buffer_read[d].word := c.buffer[d][c.drain_fetch[d].number];
      end;
      if top.buffer_write[d].valid then
        if top.delivered[d][top.buffer_write[d].word][top.buffer_write[d].slot] then error "element delivered twice"; end;
        top.delivered[d][top.buffer_write[d].word][top.buffer_write[d].slot] := true;
        top.buffer[d][top.buffer_write[d].word][top.buffer_write[d].slot] := top.buffer_write[d].value;
      end;
      if chunk_write[d].valid then
        if top.delivered[d][chunk_write[d].word][chunk_write[d].slot] then error "chunk delivered twice"; end;
        top.delivered[d][chunk_write[d].word][chunk_write[d].slot] := true;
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

    -- Sequencer
    cmd_valid := false;
    for l : lane_t do
      top.done_in[l] := p[l].done_pulse & pair_run;
      if c.done_in[l] then
        if c.phase != RUNNING | c.done_seen[l] then error "unexpected done"; end;
        top.done_seen[l] := true;
      end;
    end;
    if c.phase = DONE then
      -- Completion taken at once
      for l : lane_t do
        top.done_seen[l] := false;
        for v : word_index_t do
          for k : slot_t do
            if c.reshuffle then
              if !c.delivered[l][v][k] then error "chunk lost"; end;
            else
              if (v = 0 & k * LANES + l < c.vl) != c.delivered[l][v][k] then error "element lost"; end;
            end;
          end;
        end;
      end;
      top.phase := IDLE;
      top.reshuffle := false;
      undefine top.widen;
      undefine top.vl;
      undefine top.vta;
      age_contents();
    elsif c.phase = RUNNING & forall l : lane_t do c.done_seen[l] endforall then
      top.phase := DONE;
    elsif c.phase = COMMAND then
      top.phase := RUNNING;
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

-- Issue: the gather and its indices are chosen together
ruleset length : 1..MAX_VL; agnostic : boolean; i0 : index_t; i1 : index_t; i2 : index_t do
  rule "issue gather"
    top_hold = 0 & top.phase = IDLE & pair_alive & !cmd_valid &
    (length > 0 | i0 = 0) & (length > 1 | i1 = 0) & (length > 2 | i2 = 0)
  ==>
  begin
    top.phase := COMMAND;
    top.reshuffle := false;
    top.vl := length;
    top.vta := agnostic;
    cmd_valid := true;
    lane[0].index[0] := i0;
    lane[1].index[0] := i1;
    lane[0].index[1] := i2;
    if length < 2 then undefine lane[1].index[0]; end;
    if length < 3 then undefine lane[0].index[1]; end;
    undefine lane[1].index[1];
  end;
end;

-- The register's units are numbered where the old width puts them
ruleset grow : boolean do
  rule "issue reshuffle"
    top_hold = 0 & top.phase = IDLE & pair_alive & !cmd_valid
  ==>
  begin
    top.phase := COMMAND;
    top.reshuffle := true;
    top.widen := grow;
    top.collecting := true;
    cmd_valid := true;
    reads_left := UNITS;
    for l : lane_t do
      for v : word_index_t do
        for k : slot_t do
          lane[l].vd[v][k].kind := K_UNIT;
          lane[l].vd[v][k].source := register_unit(old_width(grow), l, v, k);
        end;
      end;
    end;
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
  top.phase != IDLE | cmd_valid | cmd_port |
  (!top.collecting & !top.drain_start & reads_left = 0 &
   forall l : lane_t do
     !top.req_stage[l].valid & !top.req_to_owner[l].valid & !top.rsp_stage[l].valid &
     !top.buffer_write[l].valid & !top.drain_fetch[l].valid & !top.buffer_read[l].valid &
     !top.word_out[l].valid & !top.done_in[l] & !top.done_seen[l] &
     top.chunk_count[l] = 0 & !top.draining[l] & top.drain_word[l] = 0 &
     !lane[l].active & !lane[l].index_capture.valid & !lane[l].req_out.valid &
     !lane[l].zero[0].valid & !lane[l].zero[1].valid & lane[l].zero_free = ZERO_DEPTH &
     !lane[l].req_in_port.valid & !lane[l].queue[0].valid & !lane[l].queue[1].valid &
     !lane[l].source_capture.valid & !lane[l].rsp_out.valid &
     !lane[l].word_in_port.valid & !lane[l].words[0].valid & !lane[l].done_pulse
   endforall);

-- Once no reset is left, a running command can always complete
liveness "command completes"
  top.phase = IDLE | resets_left > 0;

liveness "command can be issued"
  (top.phase = IDLE & top_hold = 0 & pair_alive) | resets_left > 0;
