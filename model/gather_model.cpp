// ============================================================================
// gather_model.cpp
// Cycle-level model of the gather path
// ============================================================================

#include <algorithm>
#include <array>
#include <atomic>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <random>
#include <string>
#include <thread>
#include <vector>

// ----------------------------------------------------------------------------
// Geometry
// ----------------------------------------------------------------------------

constexpr int NUM_LANES      = 8;
constexpr int NUM_BANKS      = 4;
constexpr int WORDS          = 32;
constexpr int ISSUE_TO_INDEX = 3;
constexpr int WRITE_TO_DONE  = 2;

// Slot markers in the modelled register contents
constexpr int ZERO  = -1;
constexpr int STALE = -2;
constexpr int OLD   = -3;
constexpr int ONES  = -4;

struct Settings {
  int sew         = 64;
  int ei16        = 0;
  int vl          = -1;      // -1: VLMAX
  int vta         = 1;
  int vd          = 4;
  int vs1         = 0;
  int vs2         = 2;
  int queue       = 8;
  int req_stage   = 4;
  int rsp_stage   = 4;
  int word_fifo   = 8;
  int zero_depth  = 2;
  int credit_bypass = 0;   // 1: a credit in the input register is spent at once
  std::string pattern = "random";
  double zero_share   = 0.0;
  unsigned seed       = 1;
  std::string fault   = "none";
};

struct Element {
  int command    = 0;
  int index      = 0;   // destination element number
  int source     = 0;   // source element number, or ZERO
  int owner      = 0;
  int bank       = 0;
  int dest_lane  = 0;
  int dest_word  = 0;
  int dest_slot  = 0;
  int index_edge = 0;
};

// Slot contents, tagged with the gather that put them there
struct Value {
  int command = 0;
  int element = 0;
  bool operator==(const Value& other) const { return command == other.command && element == other.element; }
  bool operator!=(const Value& other) const { return !(*this == other); }
};

using WordValues = std::array<Value, 8>;

struct Slot {
  bool    valid = false;
  Element element;
};

struct Word {
  int command = 0;
  int word = 0;
  int slot = 0;         // slot of the element that made this write
  int index_edge = 0;
  WordValues slots;
};

struct WordSlot {
  bool valid = false;
  Word word;
};

// One gather as one destination lane sees it
struct LaneWork {
  int count      = 0;
  int written    = 0;
  int last_write = -1;
  std::array<int, WORDS> word_writes = {};
  std::vector<WordValues> vd;
  WordValues tail_old;
};

struct Lane {
  // Index unit
  int  command      = -1;
  int  count        = 0;
  int  next         = 0;
  bool tail_pending = false;
  int  req_credit   = 0;
  int  req_credit_in = 0;
  int  zero_free    = 0;
  Slot index_capture;
  Slot req_out;
  std::deque<Element> zero_fifo;

  // Owner side
  Slot req_in_port;
  std::vector<Element> queue;
  int  queue_credit_out = 0;
  int  rsp_credit       = 0;
  int  rsp_credit_in    = 0;
  Slot source_capture;
  Slot rsp_out;

  // Destination side
  WordSlot word_in_port;
  std::deque<Word> word_fifo;
  int  word_credit_out = 0;
  int  last_write      = -1;
  std::vector<LaneWork> work;
};

struct Top {
  std::deque<Element> req_stage[NUM_LANES];
  int  req_stage_credit_out[NUM_LANES] = {};
  int  req_pointer[NUM_LANES]          = {};
  int  queue_credit[NUM_LANES]         = {};
  int  queue_credit_in[NUM_LANES]      = {};
  Slot req_to_owner[NUM_LANES];

  std::deque<Element> rsp_stage[NUM_LANES];
  int  rsp_stage_credit_out[NUM_LANES] = {};
  int  rsp_pointer[NUM_LANES]          = {};
  int  word_credit[NUM_LANES]          = {};
  int  word_credit_in[NUM_LANES]       = {};
  Slot buffer_write[NUM_LANES];
  WordSlot buffer_read[NUM_LANES];
  WordSlot word_out[NUM_LANES];
  std::vector<WordValues> buffer[NUM_LANES];
  int  entry_command[NUM_LANES][WORDS];
};

// Issue slot, running gather and completions, all in edges
struct Sequencer {
  bool ready    = false;
  int  holding  = -1;
  int  running  = -1;
  int  accepted = 0;
  int  collected = 0;
  std::vector<int> accept_edge;
  std::vector<int> dispatch_edge;
  std::vector<int> done_edge;
};

struct Result {
  bool   ok             = true;
  std::string message;
  int    elements       = 0;
  int    cycles         = 0;
  double rate           = 0.0;
  double steady         = 0.0;
  int    min_latency    = 1 << 30;
  int    max_latency    = 0;
  long   req_losses     = 0;
  long   rsp_losses     = 0;
  long   bank_conflicts = 0;
  long   credit_stalls[4] = {};   // request, queue, response, word credits
  long   index_waits    = 0;      // index read ready, bank taken by the word write
  long   write_cycles   = 0;      // word writes while index reads remain
  long   write_on_index = 0;      // of which on the bank of the next index read
  long   lag_sum        = 0;      // index slot ahead of the written slot
  long   gate_waits     = 0;      // index read held until the earlier gather's word is complete
  long   command_waits  = 0;      // index unit idle, next gather not yet at the partition
  std::vector<int> accept_edge;
  std::vector<int> dispatch_edge;
  std::vector<int> done_edge;
};

// ----------------------------------------------------------------------------
// Address helpers
// ----------------------------------------------------------------------------

static int vlmax(int sew) { return 16384 / sew; }
static int per_word(int sew) { return 64 / sew; }

static int bank_of(int reg, int word) { return (word + reg) % NUM_BANKS; }

static int index_bank(const Settings& s, int slot) {
  if (s.ei16) {
    int reg = s.vs1 + slot / 128;
    return bank_of(reg, (slot % 128) / 4);
  }
  return bank_of(s.vs1, slot / per_word(s.sew));
}

static int index_registers(const Settings& s) { return (s.ei16 && s.sew == 8) ? 2 : 1; }

// Register numbers as RVV 1.0 allows them at LMUL 1
static std::string illegal_registers(const Settings& s) {
  int index_regs = index_registers(s);
  if (s.vd < 0 || s.vd > 31 || s.vs2 < 0 || s.vs2 > 31 || s.vs1 < 0 || s.vs1 + index_regs - 1 > 31) {
    return "register number out of range";
  }
  if (index_regs == 2 && s.vs1 % 2 != 0) return "index group must start on an even register";
  if (s.vd == s.vs2) return "vd overlaps vs2";
  if (s.vd >= s.vs1 && s.vd < s.vs1 + index_regs) return "vd overlaps the index group";
  return "";
}

static bool uses_register(const Settings& s, int reg) {
  return reg == s.vd || reg == s.vs2 || (reg >= s.vs1 && reg < s.vs1 + index_registers(s));
}

// Neither gather writes a register that the other reads or writes
static bool independent(const Settings& next, const Settings& running) {
  return !uses_register(running, next.vd) && !uses_register(next, running.vd);
}

static int lane_count(int vl, int lane) { return vl > lane ? (vl - lane + 7) / 8 : 0; }

static int word_elements(int count, int per, int word) { return std::max(0, std::min(per, count - word * per)); }

static std::string value_text(const Value& v, int command) {
  std::string text = std::to_string(v.element);
  if (v.command != command) text += " of gather " + std::to_string(v.command);
  return text;
}

// ----------------------------------------------------------------------------
// Index patterns
// ----------------------------------------------------------------------------

static std::vector<int> make_indices(const Settings& s, int vl, std::mt19937& random) {
  int limit = vlmax(s.sew);
  int index_limit = s.ei16 ? 65536 : (s.sew == 64 ? limit * 2 : std::min(limit * 2, 1 << s.sew));
  std::vector<int> indices(vl);
  std::uniform_int_distribution<int> in_range(0, limit - 1);
  std::uniform_int_distribution<int> out_range(limit, std::max(limit, index_limit - 1));
  std::uniform_real_distribution<double> share(0.0, 1.0);
  for (int i = 0; i < vl; i++) {
    if (s.pattern == "identity") {
      indices[i] = i;
    } else if (s.pattern == "reverse") {
      indices[i] = vl - 1 - i;
    } else if (s.pattern == "rotate") {
      indices[i] = (i + 1) % limit;
    } else if (s.pattern == "same") {
      indices[i] = 0;
    } else {
      indices[i] = in_range(random);
    }
    if (s.zero_share > 0.0 && share(random) < s.zero_share) {
      indices[i] = out_range(random);
    }
  }
  return indices;
}

// ----------------------------------------------------------------------------
// A stream of gathers, issued back to back
// ----------------------------------------------------------------------------

// Link depths, seed and fault come from s, the gathers' fields from commands
static Result run_stream(const Settings& s, const std::vector<Settings>& commands) {
  Result result;
  const int num_commands = static_cast<int>(commands.size());
  for (const Settings& c : commands) {
    std::string illegal = illegal_registers(c);
    if (illegal.empty() && c.vl == 0) illegal = "vl = 0 is not modelled";
    if (!illegal.empty()) {
      result.ok = false;
      result.message = illegal;
      return result;
    }
  }

  std::mt19937 random(s.seed);
  std::vector<int> vls(num_commands);
  std::vector<int> per(num_commands);
  std::vector<std::vector<int>> indices(num_commands);
  std::vector<std::vector<int>> delivered(num_commands);
  for (int c = 0; c < num_commands; c++) {
    vls[c] = commands[c].vl < 0 ? vlmax(commands[c].sew) : commands[c].vl;
    per[c] = per_word(commands[c].sew);
    indices[c] = make_indices(commands[c], vls[c], random);
    delivered[c].assign(vls[c], 0);
  }

  Lane lanes[NUM_LANES];
  Top top;
  Sequencer seq;

  // Credits as they stand once the initial pulses have arrived
  for (int l = 0; l < NUM_LANES; l++) {
    Lane& lane = lanes[l];
    lane.req_credit = s.req_stage;
    lane.rsp_credit = s.rsp_stage;
    lane.zero_free = s.zero_depth;
    lane.work.resize(num_commands);
    for (int c = 0; c < num_commands; c++) {
      LaneWork& work = lane.work[c];
      work.count = lane_count(vls[c], l);
      WordValues old_word;
      old_word.fill(Value{c, OLD});
      work.vd.assign(WORDS, old_word);
    }
    top.queue_credit[l] = s.queue;
    top.word_credit[l] = s.word_fifo;
    WordValues stale_word;
    stale_word.fill(Value{-1, STALE});
    top.buffer[l].assign(WORDS, stale_word);
    for (int w = 0; w < WORDS; w++) top.entry_command[l][w] = -1;
  }
  std::vector<std::array<std::array<int, WORDS>, NUM_LANES>> arrived(num_commands);
  for (auto& lanes_of : arrived) {
    for (auto& words : lanes_of) words.fill(0);
  }

  // First gather accepted at edge 0
  seq.accept_edge.assign(num_commands, -1);
  seq.dispatch_edge.assign(num_commands, -1);
  seq.done_edge.assign(num_commands, -1);
  seq.accept_edge[0] = 0;
  seq.holding = 0;
  seq.accepted = 1;

  std::vector<int> writes_at;
  int total = 0;
  for (int c = 0; c < num_commands; c++) total += vls[c];
  int cycle = 0;
  const int limit_cycles = 200000;

  for (cycle = 0; cycle < limit_cycles; cycle++) {
    int edge = cycle + 1;

    // ------------------------------------------------------------------------
    // Lane decisions
    // ------------------------------------------------------------------------

    struct LaneNext {
      Slot index_capture, req_out, source_capture, rsp_out, req_in_port;
      WordSlot word_in_port;
      bool pop_word = false;
      bool grant_tail = false;
      bool grant_index = false;
      int  grant_queue = -1;
      bool push_zero = false;
      bool pop_zero = false;
      Element zero_element;
      int  req_use = 0, req_return = 0, rsp_use = 0, zero_take = 0, zero_give = 0;
      int  queue_credit_out = 0, word_credit_out = 0;
    } next[NUM_LANES];

    for (int l = 0; l < NUM_LANES; l++) {
      Lane& lane = lanes[l];
      LaneNext& n = next[l];
      bool busy[NUM_BANKS] = {false, false, false, false};

      // Next gather into the index unit once the partition holds it
      if (lane.next >= lane.count && !lane.tail_pending && lane.command + 1 < num_commands) {
        int c = lane.command + 1;
        if (seq.dispatch_edge[c] >= 0 && cycle > seq.dispatch_edge[c]) {
          lane.command = c;
          lane.count = lane.work[c].count;
          lane.next = 0;
          lane.tail_pending = (commands[c].vta == 0) && (lane.count % per[c] != 0);
        } else if (lane.command >= 0) {
          result.command_waits++;
        }
      }
      bool started = lane.command >= 0;
      const Settings& indexed = commands[std::max(lane.command, 0)];
      int E = per[std::max(lane.command, 0)];

      // Destination word write
      if (!lane.word_fifo.empty()) {
        const Word& w = lane.word_fifo.front();
        int bank = bank_of(commands[w.command].vd, w.word);
        busy[bank] = true;
        n.pop_word = true;
        n.word_credit_out = 1;
        if (started && !lane.tail_pending && lane.next < lane.count) {
          result.write_cycles++;
          if (bank == index_bank(indexed, lane.next)) result.write_on_index++;
          if (w.command == lane.command) result.lag_sum += lane.next - w.slot;
        }
      }

      // Tail read, then index reads
      if (started && lane.tail_pending) {
        int bank = bank_of(indexed.vd, (lane.count - 1) / E);
        if (!busy[bank]) {
          busy[bank] = true;
          n.grant_tail = true;
        }
      } else if (started && lane.next < lane.count) {
        int slot = lane.next;
        int bank = index_bank(indexed, slot);

        // Word k of the later gather waits for word k of the earlier one,
        // because both use response buffer entry k
        bool gate_open = true;
        if (lane.command > 0 && s.fault != "gate") {
          int before = lane.command - 1;
          const LaneWork& work = lane.work[before];
          int word = slot / E;
          gate_open = work.word_writes[word] >= word_elements(work.count, per[before], word);
        }

        bool credit = lane.req_credit + s.credit_bypass * lane.req_credit_in > 0;
        bool zero_room = lane.zero_free > 0;
        if (!gate_open) {
          result.gate_waits++;
        } else {
          if (!credit) result.credit_stalls[0]++;
          if (credit && zero_room && busy[bank]) result.index_waits++;
        }
        if (gate_open && credit && zero_room && !busy[bank]) {
          busy[bank] = true;
          n.grant_index = true;
          n.req_use = 1;
          n.zero_take = 1;
          Element& e = n.index_capture.element;
          n.index_capture.valid = true;
          e.command = lane.command;
          e.index = slot * 8 + l;
          int idx = indices[lane.command][e.index];
          e.dest_lane = l;
          e.dest_word = slot / E;
          e.dest_slot = slot % E;
          e.index_edge = edge;
          if (idx >= vlmax(indexed.sew)) {
            e.source = ZERO;
            e.owner = l;
            e.bank = 0;
          } else {
            e.source = idx;
            e.owner = idx % 8;
            e.bank = bank_of(indexed.vs2, (idx / 8) / E);
          }
        }
      }

      // Oldest queued request whose bank is free
      bool queue_blocked = false;
      for (size_t q = 0; q < lane.queue.size(); q++) {
        if (lane.rsp_credit + s.credit_bypass * lane.rsp_credit_in == 0) {
          result.credit_stalls[2]++;
          break;
        }
        if (!busy[lane.queue[q].bank]) {
          busy[lane.queue[q].bank] = true;
          n.grant_queue = static_cast<int>(q);
          n.rsp_use = 1;
          n.queue_credit_out = 1;
          n.source_capture.valid = true;
          n.source_capture.element = lane.queue[q];
          break;
        }
        queue_blocked = true;
      }
      if (queue_blocked && n.grant_queue < 0) result.bank_conflicts++;

      // Index decode
      if (lane.index_capture.valid) {
        const Element& e = lane.index_capture.element;
        if (e.source == ZERO) {
          n.push_zero = true;
          n.zero_element = e;
          n.req_return = 1;
        } else {
          n.req_out.valid = true;
          n.req_out.element = e;
          n.zero_give++;
        }
      }

      // Response output, bank responses first
      if (lane.source_capture.valid) {
        n.rsp_out = lane.source_capture;
      } else if (!lane.zero_fifo.empty() && lane.rsp_credit + s.credit_bypass * lane.rsp_credit_in - n.rsp_use > 0) {
        n.rsp_out.valid = true;
        n.rsp_out.element = lane.zero_fifo.front();
        n.pop_zero = true;
        n.rsp_use++;
        n.zero_give++;
      }

      // Port registers from the top
      n.req_in_port = top.req_to_owner[l];
      n.word_in_port = top.word_out[l];
    }

    // ------------------------------------------------------------------------
    // Top decisions
    // ------------------------------------------------------------------------

    Slot req_to_owner_next[NUM_LANES];
    Slot buffer_write_next[NUM_LANES];
    int  req_credit_out_next[NUM_LANES] = {};
    int  rsp_credit_out_next[NUM_LANES] = {};
    int  queue_use[NUM_LANES] = {};
    int  word_use[NUM_LANES] = {};

    // Request crossbar, arbitration on arrival
    {
      const Element* candidate[NUM_LANES] = {};
      bool from_stage[NUM_LANES] = {};
      bool won[NUM_LANES] = {};
      for (int d = 0; d < NUM_LANES; d++) {
        if (!top.req_stage[d].empty()) {
          candidate[d] = &top.req_stage[d].front();
          from_stage[d] = true;
        } else if (lanes[d].req_out.valid) {
          candidate[d] = &lanes[d].req_out.element;
        }
      }
      for (int o = 0; o < NUM_LANES; o++) {
        int requesters = 0;
        int winner = -1;
        for (int k = 0; k < NUM_LANES; k++) {
          int d = (top.req_pointer[o] + k) % NUM_LANES;
          if (candidate[d] && candidate[d]->owner == o) {
            requesters++;
            if (winner < 0) winner = d;
          }
        }
        if (winner < 0) continue;
        if (top.queue_credit[o] + s.credit_bypass * top.queue_credit_in[o] == 0) {
          result.credit_stalls[1]++;
          result.req_losses += requesters;
          continue;
        }
        result.req_losses += requesters - 1;
        won[winner] = true;
        queue_use[o] = 1;
        top.req_pointer[o] = (winner + 1) % NUM_LANES;
        req_to_owner_next[o].valid = true;
        req_to_owner_next[o].element = *candidate[winner];
        req_credit_out_next[winner] = 1;
      }
      for (int d = 0; d < NUM_LANES; d++) {
        if (from_stage[d] && won[d]) top.req_stage[d].pop_front();
        if (lanes[d].req_out.valid && !(won[d] && !from_stage[d])) {
          top.req_stage[d].push_back(lanes[d].req_out.element);
          if (static_cast<int>(top.req_stage[d].size()) > s.req_stage) {
            result.ok = false;
            result.message = "request stage overflow";
          }
        }
      }
    }

    // Response crossbar, arbitration on arrival
    {
      const Element* candidate[NUM_LANES] = {};
      bool from_stage[NUM_LANES] = {};
      bool won[NUM_LANES] = {};
      for (int o = 0; o < NUM_LANES; o++) {
        if (!top.rsp_stage[o].empty()) {
          candidate[o] = &top.rsp_stage[o].front();
          from_stage[o] = true;
        } else if (lanes[o].rsp_out.valid) {
          candidate[o] = &lanes[o].rsp_out.element;
        }
      }
      for (int d = 0; d < NUM_LANES; d++) {
        int requesters = 0;
        int winner = -1;
        for (int k = 0; k < NUM_LANES; k++) {
          int o = (top.rsp_pointer[d] + k) % NUM_LANES;
          if (candidate[o] && candidate[o]->dest_lane == d) {
            requesters++;
            if (winner < 0) winner = o;
          }
        }
        if (winner < 0) continue;
        if (top.word_credit[d] + s.credit_bypass * top.word_credit_in[d] == 0) {
          result.credit_stalls[3]++;
          result.rsp_losses += requesters;
          continue;
        }
        result.rsp_losses += requesters - 1;
        won[winner] = true;
        word_use[d] = 1;
        top.rsp_pointer[d] = (winner + 1) % NUM_LANES;
        buffer_write_next[d].valid = true;
        buffer_write_next[d].element = *candidate[winner];
        rsp_credit_out_next[winner] = 1;
      }
      for (int o = 0; o < NUM_LANES; o++) {
        if (from_stage[o] && won[o]) top.rsp_stage[o].pop_front();
        if (lanes[o].rsp_out.valid && !(won[o] && !from_stage[o])) {
          top.rsp_stage[o].push_back(lanes[o].rsp_out.element);
          if (static_cast<int>(top.rsp_stage[o].size()) > s.rsp_stage) {
            result.ok = false;
            result.message = "response stage overflow";
          }
        }
      }
    }

    // Response buffer read and word output
    WordSlot buffer_read_next[NUM_LANES];
    WordSlot word_out_next[NUM_LANES];
    for (int d = 0; d < NUM_LANES; d++) {
      word_out_next[d] = top.buffer_read[d];
      if (top.buffer_write[d].valid) {
        const Element& e = top.buffer_write[d].element;
        buffer_read_next[d].valid = true;
        buffer_read_next[d].word.command = e.command;
        buffer_read_next[d].word.word = e.dest_word;
        buffer_read_next[d].word.slot = e.dest_word * per[e.command] + e.dest_slot;
        buffer_read_next[d].word.index_edge = e.index_edge;
        buffer_read_next[d].word.slots = top.buffer[d][e.dest_word];
      }
    }

    // ------------------------------------------------------------------------
    // Edge: lanes
    // ------------------------------------------------------------------------

    int writes_this_edge = 0;
    for (int l = 0; l < NUM_LANES; l++) {
      Lane& lane = lanes[l];
      LaneNext& n = next[l];

      if (n.pop_word) {
        Word w = lane.word_fifo.front();
        lane.word_fifo.pop_front();
        LaneWork& work = lane.work[w.command];
        int E = per[w.command];
        int last_word = (work.count - 1) / E;
        int tail_from = (work.count - 1) % E + 1;
        for (int k = 0; k < E; k++) {
          bool tail = (w.word == last_word) && (k >= tail_from);
          if (tail) {
            work.vd[w.word][k] = commands[w.command].vta ? Value{w.command, ONES} : work.tail_old[k];
          } else {
            work.vd[w.word][k] = w.slots[k];
          }
        }
        work.written++;
        work.word_writes[w.word]++;
        work.last_write = edge;
        lane.last_write = edge;
        writes_this_edge++;
        int latency = edge - w.index_edge;
        result.min_latency = std::min(result.min_latency, latency);
        result.max_latency = std::max(result.max_latency, latency);
      }

      if (n.grant_tail) {
        LaneWork& work = lane.work[lane.command];
        lane.tail_pending = false;
        work.tail_old = work.vd[(lane.count - 1) / per[lane.command]];
      }
      if (n.grant_index) lane.next++;
      if (n.grant_queue >= 0) lane.queue.erase(lane.queue.begin() + n.grant_queue);
      if (lane.req_in_port.valid) {
        lane.queue.push_back(lane.req_in_port.element);
        if (static_cast<int>(lane.queue.size()) > s.queue) {
          result.ok = false;
          result.message = "request queue overflow";
        }
      }
      if (lane.word_in_port.valid) {
        lane.word_fifo.push_back(lane.word_in_port.word);
        if (static_cast<int>(lane.word_fifo.size()) > s.word_fifo) {
          result.ok = false;
          result.message = "word FIFO overflow";
        }
      }
      if (n.pop_zero) lane.zero_fifo.pop_front();
      if (n.push_zero) lane.zero_fifo.push_back(n.zero_element);

      lane.req_credit = lane.req_credit - n.req_use + n.req_return + lane.req_credit_in;
      lane.req_credit_in = top.req_stage_credit_out[l];
      lane.rsp_credit = lane.rsp_credit - n.rsp_use + lane.rsp_credit_in;
      lane.rsp_credit_in = top.rsp_stage_credit_out[l];
      lane.zero_free = lane.zero_free - n.zero_take + n.zero_give;

      lane.index_capture = n.index_capture;
      lane.req_out = n.req_out;
      lane.source_capture = n.source_capture;
      lane.rsp_out = n.rsp_out;
      lane.req_in_port = n.req_in_port;
      lane.word_in_port = n.word_in_port;
      lane.queue_credit_out = n.queue_credit_out;
      lane.word_credit_out = n.word_credit_out;
    }

    // ------------------------------------------------------------------------
    // Edge: top
    // ------------------------------------------------------------------------

    for (int o = 0; o < NUM_LANES; o++) {
      top.queue_credit[o] = top.queue_credit[o] - queue_use[o] + top.queue_credit_in[o];
      top.queue_credit_in[o] = lanes[o].queue_credit_out;
      top.word_credit[o] = top.word_credit[o] - word_use[o] + top.word_credit_in[o];
      top.word_credit_in[o] = lanes[o].word_credit_out;
      top.req_stage_credit_out[o] = req_credit_out_next[o];
      top.rsp_stage_credit_out[o] = rsp_credit_out_next[o];
      top.req_to_owner[o] = req_to_owner_next[o];
      top.buffer_read[o] = buffer_read_next[o];
      top.word_out[o] = word_out_next[o];
      top.buffer_write[o] = buffer_write_next[o];

      // Element written into its buffer entry at this edge
      if (buffer_write_next[o].valid) {
        const Element& e = buffer_write_next[o].element;
        int value = e.source;
        bool marked = e.command == 0 && e.index == vls[0] / 2;
        if (s.fault == "placement" && marked) value = e.source + 1;
        if (s.fault == "drop" && marked) {
          top.buffer_write[o].valid = false;
          top.word_credit[o] += 1;
          continue;
        }

        // The entry must not hold a word of another gather still in progress
        int& owner = top.entry_command[o][e.dest_word];
        if (owner >= 0 && owner != e.command &&
            arrived[owner][o][e.dest_word] < word_elements(lanes[o].work[owner].count, per[owner], e.dest_word)) {
          result.ok = false;
          result.message = "lane " + std::to_string(o) + " buffer entry " + std::to_string(e.dest_word) +
                           " taken by gather " + std::to_string(e.command) + " while gather " +
                           std::to_string(owner) + " fills it";
        }
        owner = e.command;
        arrived[e.command][o][e.dest_word]++;

        top.buffer[o][e.dest_word][e.dest_slot] = Value{e.command, value};
        delivered[e.command][e.index]++;
        if (e.dest_lane != e.index % 8 || e.dest_word != (e.index / 8) / per[e.command] ||
            e.dest_slot != (e.index / 8) % per[e.command]) {
          result.ok = false;
          result.message = "element routed to the wrong word";
        }
      }
    }

    if (writes_this_edge) {
      writes_at.resize(edge + 1, 0);
      writes_at[edge] = writes_this_edge;
    }

    // ------------------------------------------------------------------------
    // Edge: sequencer
    // ------------------------------------------------------------------------

    // Completions in issue order, once every lane has written its last word.
    // A lane reports its gathers in order, so a gather's figure is also held
    // behind the one before it.
    while (seq.collected < num_commands) {
      int c = seq.collected;
      int last = -1;
      bool complete = true;
      for (int l = 0; l < NUM_LANES; l++) {
        const LaneWork& work = lanes[l].work[c];
        if (work.written < work.count) complete = false;
        last = std::max(last, work.last_write);
      }
      if (!complete) break;
      int done = last + WRITE_TO_DONE;
      if (c > 0) done = std::max(done, seq.done_edge[c - 1] + 1);
      seq.done_edge[c] = done;
      seq.collected++;
    }

    // Handover of the running gather's completion (issue_done_ready held at 1)
    if (seq.running >= 0 && seq.done_edge[seq.running] >= 0 && seq.done_edge[seq.running] + 1 == edge) {
      seq.running = -1;
      if (seq.holding >= 0 && seq.dispatch_edge[seq.holding] >= 0) {
        seq.running = seq.holding;
        seq.holding = -1;
      }
    }

    // Dispatch of the held gather: alone, or beside an independent running one
    if (seq.holding >= 0 && seq.dispatch_edge[seq.holding] < 0 && seq.accept_edge[seq.holding] < edge) {
      if (seq.running < 0) {
        seq.dispatch_edge[seq.holding] = edge;
        seq.running = seq.holding;
        seq.holding = -1;
      } else if (independent(commands[seq.holding], commands[seq.running])) {
        seq.dispatch_edge[seq.holding] = edge;
      }
    }

    // Acceptance into the free holding slot; ready is registered
    if (seq.ready && seq.accepted < num_commands) {
      seq.holding = seq.accepted;
      seq.accept_edge[seq.accepted] = edge;
      seq.accepted++;
    }
    seq.ready = seq.holding < 0;

    if (seq.collected == num_commands) break;
    if (!result.ok) break;
  }

  result.accept_edge = seq.accept_edge;
  result.dispatch_edge = seq.dispatch_edge;
  result.done_edge = seq.done_edge;

  if (cycle >= limit_cycles) {
    result.ok = false;
    result.message = "no completion (deadlock)";
    return result;
  }

  // ----------------------------------------------------------------------------
  // Checks and figures
  // ----------------------------------------------------------------------------

  for (int c = 0; c < num_commands && result.ok; c++) {
    for (int i = 0; i < vls[c] && result.ok; i++) {
      if (delivered[c][i] != 1) {
        result.ok = false;
        result.message = "element " + std::to_string(i) + " delivered " + std::to_string(delivered[c][i]) + " times";
        if (num_commands > 1) result.message += " in gather " + std::to_string(c);
      }
    }
  }
  for (int c = 0; c < num_commands && result.ok; c++) {
    int E = per[c];
    for (int l = 0; l < NUM_LANES && result.ok; l++) {
      const LaneWork& work = lanes[l].work[c];
      for (int w = 0; w < WORDS && result.ok; w++) {
        for (int k = 0; k < E; k++) {
          int slot = w * E + k;
          int expect;
          if (slot < work.count) {
            int i = slot * 8 + l;
            expect = indices[c][i] >= vlmax(commands[c].sew) ? ZERO : indices[c][i];
          } else if (w == (work.count - 1) / E && work.count > 0) {
            expect = commands[c].vta ? ONES : OLD;
          } else {
            expect = OLD;
          }
          if (work.vd[w][k] != Value{c, expect}) {
            result.ok = false;
            result.message = "lane " + std::to_string(l) + " word " + std::to_string(w) + " slot " +
                             std::to_string(k) + " holds " + value_text(work.vd[w][k], c) + ", expected " +
                             std::to_string(expect);
            if (num_commands > 1) result.message = "gather " + std::to_string(c) + " " + result.message;
            break;
          }
        }
      }
    }
  }

  // A run stopped by a failed check is timed to its last write
  int last_write = 0;
  for (int l = 0; l < NUM_LANES; l++) last_write = std::max(last_write, lanes[l].last_write);
  result.elements = total;
  result.cycles = seq.collected == num_commands ? seq.done_edge[num_commands - 1] : last_write + WRITE_TO_DONE;
  result.rate = static_cast<double>(total) / result.cycles;

  // Steady state: bank writes between the 10% and 90% marks
  int low = std::max(1, total / 10);
  int high = std::max(low + 1, total - total / 10);
  int sum = 0;
  int low_edge = -1;
  int high_edge = -1;
  for (int e = 0; e < static_cast<int>(writes_at.size()); e++) {
    sum += writes_at[e];
    if (low_edge < 0 && sum >= low) low_edge = e;
    if (high_edge < 0 && sum >= high) high_edge = e;
  }
  if (high_edge > low_edge && low_edge >= 0) {
    int between = 0;
    for (int e = low_edge + 1; e <= high_edge; e++) between += writes_at[e];
    result.steady = static_cast<double>(between) / (high_edge - low_edge);
  } else {
    result.steady = result.rate;
  }
  return result;
}

static Result run_gather(const Settings& s) { return run_stream(s, {s}); }


// ----------------------------------------------------------------------------
// Suites
// ----------------------------------------------------------------------------

struct Summary {
  double rate_mean = 0, rate_min = 1e9, steady_mean = 0, steady_min = 1e9;
  double cycles_mean = 0;
  int    runs = 0;
  bool   ok = true;
  std::string message;
  long   req_losses = 0, rsp_losses = 0, conflicts = 0;
  long   stalls[4] = {};
  long   index_waits = 0, write_cycles = 0, write_on_index = 0, lag_sum = 0;
};

static void add_run(Summary& sum, const Result& r) {
  if (!r.ok && sum.ok) {
    sum.ok = false;
    sum.message = r.message;
  }
  sum.rate_mean += r.rate;
  sum.steady_mean += r.steady;
  sum.cycles_mean += r.cycles;
  sum.rate_min = std::min(sum.rate_min, r.rate);
  sum.steady_min = std::min(sum.steady_min, r.steady);
  sum.req_losses += r.req_losses;
  sum.rsp_losses += r.rsp_losses;
  sum.conflicts += r.bank_conflicts;
  for (int k = 0; k < 4; k++) sum.stalls[k] += r.credit_stalls[k];
  sum.index_waits += r.index_waits;
  sum.write_cycles += r.write_cycles;
  sum.write_on_index += r.write_on_index;
  sum.lag_sum += r.lag_sum;
  sum.runs++;
}

static void finish(Summary& sum) {
  sum.rate_mean /= sum.runs;
  sum.steady_mean /= sum.runs;
  sum.cycles_mean /= sum.runs;
}

static const int PHASE_VD[4] = {4, 5, 6, 7};

static Summary run_many(Settings s, int seeds) {
  Summary sum;
  for (int phase = 0; phase < 4; phase++) {
    s.vd = PHASE_VD[phase];
    for (int seed = 1; seed <= seeds; seed++) {
      s.seed = static_cast<unsigned>(seed * 7919 + phase);
      add_run(sum, run_gather(s));
    }
  }
  finish(sum);
  return sum;
}

struct Case {
  int sew;
  int ei16;
};

static const Case CASES[] = {{8, 0}, {8, 1}, {16, 0}, {32, 0}, {32, 1}, {64, 0}, {64, 1}};

static const char* instruction(int ei16) { return ei16 ? "vrgatherei16.vv" : "vrgather.vv"; }

static int suite_rate(Settings base, int seeds, double target) {
  bool pass = true;
  std::printf("Gather rate, uniform random in-range indices, no operand traffic, vl = VLMAX\n");
  std::printf("stages: request %d, response %d, word FIFO %d; %d runs a row (4 vd phases x %d seeds)\n\n",
              base.req_stage, base.rsp_stage, base.word_fifo, 4 * seeds, seeds);
  std::printf("%-5s %-4s %-16s %8s %8s %8s %8s %8s  %s\n", "queue", "SEW", "instruction", "cycles",
              "rate", "rate_min", "steady", "st_min", "check");
  for (int queue : {4, 8, 12}) {
    for (const Case& c : CASES) {
      Settings s = base;
      s.queue = queue;
      s.sew = c.sew;
      s.ei16 = c.ei16;
      Summary r = run_many(s, seeds);
      const char* check = r.ok ? "ok" : r.message.c_str();
      if (!r.ok) pass = false;
      std::printf("%-5d %-4d %-16s %8.1f %8.3f %8.3f %8.3f %8.3f  %s\n", queue, c.sew,
                  instruction(c.ei16), r.cycles_mean, r.rate_mean, r.rate_min, r.steady_mean,
                  r.steady_min, check);
      if (queue == 8 && c.sew != 16 && r.steady_mean < target) {
        std::printf("      MISS: steady rate %.3f below %.1f elements per cycle\n", r.steady_mean, target);
        pass = false;
      }
    }
  }
  std::printf("\n");
  return pass ? 0 : 1;
}

static int suite_identity(Settings base) {
  bool pass = true;
  std::printf("Identity gather, SEW = 64, vl = 256, vrgather.vv (vs1 = 0, vs2 = 2)\n\n");
  std::printf("%-4s %-7s %8s %8s %8s %8s  %s\n", "vd", "queue", "cycles", "rate", "lat_min", "lat_max", "check");
  for (int vd : PHASE_VD) {
    Settings s = base;
    s.sew = 64;
    s.ei16 = 0;
    s.vd = vd;
    s.pattern = "identity";
    Result r = run_gather(s);
    if (!r.ok) pass = false;
    std::printf("%-4d %-7d %8d %8.3f %8d %8d  %s\n", vd, s.queue, r.cycles, r.rate, r.min_latency,
                r.max_latency, r.ok ? "ok" : r.message.c_str());
  }
  std::printf("\n");
  return pass ? 0 : 1;
}

static int suite_latency(Settings base) {
  bool pass = true;
  std::printf("Index read to bank write, one element a lane (vl = 8), no conflicts\n\n");
  std::printf("%-4s %-16s %-9s %8s %8s %8s  %s\n", "SEW", "instruction", "pattern", "lat_min", "lat_max",
              "figure", "check");
  for (int sew : {8, 16, 32, 64}) {
    for (int ei16 : {0, 1}) {
      for (const char* pattern : {"identity", "rotate", "reverse"}) {
        Settings s = base;
        s.sew = sew;
        s.ei16 = ei16;
        s.vl = 8;
        s.pattern = pattern;
        Result r = run_gather(s);
        // Port figure: done edge minus issue edge minus both fixed overheads
        int figure = r.cycles - ISSUE_TO_INDEX - WRITE_TO_DONE;
        bool good = r.ok && r.min_latency == 12 && r.max_latency == 12 && figure == 12;
        if (!good) pass = false;
        std::printf("%-4d %-16s %-9s %8d %8d %8d  %s\n", sew, instruction(ei16), pattern, r.min_latency,
                    r.max_latency, figure, r.ok ? (good ? "ok" : "MISS") : r.message.c_str());
      }
    }
  }
  std::printf("\n");
  return pass ? 0 : 1;
}

// Every case of one setting, split over two threads
static const int NUM_CASES = sizeof(CASES) / sizeof(CASES[0]);

static void run_cases(const Settings& base, int seeds, Summary out[NUM_CASES]) {
  auto work = [&](int first) {
    for (int k = first; k < NUM_CASES; k += 2) {
      Settings s = base;
      s.sew = CASES[k].sew;
      s.ei16 = CASES[k].ei16;
      out[k] = run_many(s, seeds);
    }
  };
  std::thread other(work, 1);
  work(0);
  other.join();
}

// Worst share of the deep reference over every case
static double worst_share(const Settings& s, int seeds, const double ref[NUM_CASES], bool& ok) {
  Summary r[NUM_CASES];
  run_cases(s, seeds, r);
  double worst = 1e9;
  ok = true;
  for (int k = 0; k < NUM_CASES; k++) {
    ok = ok && r[k].ok;
    worst = std::min(worst, r[k].steady_mean / ref[k]);
  }
  return worst;
}

static int suite_sweep(Settings base, int seeds) {
  const int deep = 32;
  Settings reference = base;
  reference.req_stage = deep;
  reference.rsp_stage = deep;
  reference.word_fifo = deep;
  double ref[NUM_CASES];
  Summary r[NUM_CASES];
  std::printf("Stage depth sweep at queue depth %d, %d runs a point\n\n", base.queue, 4 * seeds);
  std::printf("reference, every stage %d deep:\n", deep);
  run_cases(reference, seeds, r);
  for (int k = 0; k < NUM_CASES; k++) {
    ref[k] = r[k].steady_mean;
    std::printf("  SEW %-3d %-16s steady %.3f  whole %.3f\n", CASES[k].sew, instruction(CASES[k].ei16),
                r[k].steady_mean, r[k].rate_mean);
  }
  std::printf("\n");

  // One stage at a time, the others deep
  const char* names[3] = {"REQ_STAGE_DEPTH", "RSP_STAGE_DEPTH", "WORD_FIFO_DEPTH"};
  int chosen[3] = {deep, deep, deep};
  for (int which = 0; which < 3; which++) {
    std::printf("%s alone, worst steady rate as a share of the reference:\n", names[which]);
    for (int depth = 1; depth <= deep; depth++) {
      Settings s = reference;
      if (which == 0) s.req_stage = depth;
      if (which == 1) s.rsp_stage = depth;
      if (which == 2) s.word_fifo = depth;
      bool ok = true;
      double worst = worst_share(s, seeds, ref, ok);
      std::printf("  %2d  %6.4f%s\n", depth, worst, ok ? "" : "  check failed");
      if (worst >= 0.99 && ok) {
        chosen[which] = depth;
        break;
      }
    }
    std::printf("\n");
  }

  // Together; deepen the stage that gains most until the 1% holds
  Settings s = base;
  s.req_stage = chosen[0];
  s.rsp_stage = chosen[1];
  s.word_fifo = chosen[2];
  bool ok = true;
  double worst = worst_share(s, seeds, ref, ok);
  std::printf("together: request %d, response %d, word FIFO %d  share %.4f%s\n", s.req_stage, s.rsp_stage,
              s.word_fifo, worst, ok ? "" : "  check failed");
  while ((worst < 0.99 || !ok) && s.req_stage + s.rsp_stage + s.word_fifo < 3 * deep) {
    double best = -1.0;
    int pick = 0;
    for (int which = 0; which < 3; which++) {
      Settings trial = s;
      if (which == 0) trial.req_stage++;
      if (which == 1) trial.rsp_stage++;
      if (which == 2) trial.word_fifo++;
      bool trial_ok = true;
      double share = worst_share(trial, seeds, ref, trial_ok);
      if (trial_ok && share > best) {
        best = share;
        pick = which;
      }
    }
    if (pick == 0) s.req_stage++;
    if (pick == 1) s.rsp_stage++;
    if (pick == 2) s.word_fifo++;
    worst = best;
    ok = best >= 0.0;
    std::printf("together: request %d, response %d, word FIFO %d  share %.4f\n", s.req_stage, s.rsp_stage,
                s.word_fifo, worst);
  }
  std::printf("\n");
  return (worst >= 0.99 && ok) ? 0 : 1;
}

// Steady rate against the two crossbar stage depths
static int suite_grid(Settings base, int seeds) {
  std::printf("Worst steady rate over every case, queue depth %d, word FIFO %d, %d runs a point\n\n", base.queue,
              base.word_fifo, 4 * seeds);
  std::printf("%-14s", "req \\ rsp");
  const int rsp_depths[] = {4, 5, 6, 8, 10, 12, 16};
  for (int rsp : rsp_depths) std::printf(" %6d", rsp);
  std::printf("\n");
  for (int req : {4, 5, 6, 7, 8}) {
    std::printf("%-14d", req);
    for (int rsp : rsp_depths) {
      Settings s = base;
      s.req_stage = req;
      s.rsp_stage = rsp;
      Summary r[NUM_CASES];
      run_cases(s, seeds, r);
      double worst = 1e9;
      for (int k = 0; k < NUM_CASES; k++) worst = std::min(worst, r[k].steady_mean);
      std::printf(" %6.3f", worst);
    }
    std::printf("\n");
  }
  std::printf("\n");
  return 0;
}

static int suite_blocking(Settings base, int seeds) {
  std::printf("Where the random gather waits, queue %d, stages %d/%d/%d (counts a run)\n\n", base.queue,
              base.req_stage, base.rsp_stage, base.word_fifo);
  std::printf("%-4s %-16s %10s %10s %10s %10s %10s %10s %10s\n", "SEW", "instruction", "req_loss", "rsp_loss",
              "bank_wait", "req_cred", "queue_cred", "rsp_cred", "word_cred");
  for (const Case& c : CASES) {
    Settings s = base;
    s.sew = c.sew;
    s.ei16 = c.ei16;
    Summary r = run_many(s, seeds);
    std::printf("%-4d %-16s %10ld %10ld %10ld %10ld %10ld %10ld %10ld\n", c.sew, instruction(c.ei16),
                r.req_losses / r.runs, r.rsp_losses / r.runs, r.conflicts / r.runs, r.stalls[0] / r.runs,
                r.stalls[1] / r.runs, r.stalls[2] / r.runs, r.stalls[3] / r.runs);
  }
  std::printf("\n");
  return 0;
}

// ----------------------------------------------------------------------------
// Register phases
// ----------------------------------------------------------------------------

struct RegisterCase {
  int sew, ei16, vd, vs1, vs2;
  Summary sum;
};

constexpr size_t SETS_PER_WIDTH = 64;   // 4 vd x 4 vs1 x 4 vs2

// Every residue of vd, vs1 and vs2 modulo 4 at every SEW and index width.
// The SEW 8 index group of vrgatherei16.vv needs an even vs1, so vs1 steps by
// two there and its second register gives the odd residues.
static std::vector<RegisterCase> register_cases() {
  std::vector<RegisterCase> cases;
  for (int sew : {8, 16, 32, 64}) {
    for (int ei16 : {0, 1}) {
      bool pairs = ei16 && sew == 8;
      for (int vd = 24; vd < 28; vd++) {
        for (int k = 0; k < 4; k++) {
          int vs1 = pairs ? 8 + 2 * k : 8 + k;
          for (int vs2 = 16; vs2 < 20; vs2++) {
            RegisterCase c{sew, ei16, vd, vs1, vs2, Summary()};
            cases.push_back(c);
          }
        }
      }
    }
  }
  return cases;
}

static void run_register_cases(const Settings& base, int seeds, int threads, std::vector<RegisterCase>& cases) {
  std::atomic<size_t> next_case{0};
  auto work = [&]() {
    for (size_t k = next_case++; k < cases.size(); k = next_case++) {
      RegisterCase& c = cases[k];
      Settings s = base;
      s.sew = c.sew;
      s.ei16 = c.ei16;
      s.vd = c.vd;
      s.vs1 = c.vs1;
      s.vs2 = c.vs2;
      for (int seed = 1; seed <= seeds; seed++) {
        s.seed = static_cast<unsigned>(seed * 7919 + c.vd * 1031 + c.vs1 * 37 + c.vs2);
        add_run(c.sum, run_gather(s));
      }
      finish(c.sum);
    }
  };
  std::vector<std::thread> pool;
  for (int t = 1; t < threads; t++) pool.emplace_back(work);
  work();
  for (std::thread& t : pool) t.join();
}

static int suite_registers(Settings base, int seeds, int threads, double target) {
  std::vector<RegisterCase> cases = register_cases();
  run_register_cases(base, seeds, threads, cases);

  std::printf("Register phases, uniform random in-range indices, no operand traffic, vl = VLMAX\n");
  std::printf("queue %d, stages: request %d, response %d, word FIFO %d; %d seeds a case\n", base.queue,
              base.req_stage, base.rsp_stage, base.word_fifo, seeds);
  std::printf("idx_wait: index reads lost to the word write a run; on_idx: share of word writes on the\n"
              "bank of the next index read; lag: index reads ahead of the written element\n\n");
  std::printf("%-4s %-16s %3s %3s %3s %7s %7s %7s %7s %8s %6s %6s  %s\n", "SEW", "instruction", "vd", "vs1",
              "vs2", "whole", "w_min", "steady", "s_min", "idx_wait", "on_idx", "lag", "check");

  bool pass = true;
  std::vector<std::string> misses;
  for (const RegisterCase& c : cases) {
    const Summary& r = c.sum;
    double on_index = r.write_cycles ? static_cast<double>(r.write_on_index) / r.write_cycles : 0.0;
    double lag = r.write_cycles ? static_cast<double>(r.lag_sum) / r.write_cycles : 0.0;
    std::printf("%-4d %-16s %3d %3d %3d %7.3f %7.3f %7.3f %7.3f %8.1f %6.3f %6.1f  %s\n", c.sew,
                instruction(c.ei16), c.vd, c.vs1, c.vs2, r.rate_mean, r.rate_min, r.steady_mean, r.steady_min,
                static_cast<double>(r.index_waits) / r.runs, on_index, lag, r.ok ? "ok" : r.message.c_str());
    char line[160];
    if (!r.ok) {
      pass = false;
      std::snprintf(line, sizeof line, "SEW %d %s vd %d vs1 %d vs2 %d: %s", c.sew, instruction(c.ei16), c.vd,
                    c.vs1, c.vs2, r.message.c_str());
      misses.push_back(line);
    }
    if (r.steady_mean < target) {
      pass = false;
      std::snprintf(line, sizeof line, "SEW %d %s vd %d vs1 %d vs2 %d: steady rate %.3f below %.1f", c.sew,
                    instruction(c.ei16), c.vd, c.vs1, c.vs2, r.steady_mean, target);
      misses.push_back(line);
    }
    if (c.sew == 8 && r.rate_mean < target) {
      pass = false;
      std::snprintf(line, sizeof line, "SEW %d %s vd %d vs1 %d vs2 %d: whole-gather rate %.3f below %.1f", c.sew,
                    instruction(c.ei16), c.vd, c.vs1, c.vs2, r.rate_mean, target);
      misses.push_back(line);
    }
  }

  // Worst case of each SEW and index width
  std::printf("\nWorst case per SEW and instruction, mean over %d seeds\n\n", seeds);
  std::printf("%-4s %-16s %7s %-12s %7s %-12s %7s %-12s\n", "SEW", "instruction", "whole", "vd/vs1/vs2",
              "steady", "vd/vs1/vs2", "best", "vd/vs1/vs2");
  std::vector<std::pair<const RegisterCase*, const RegisterCase*>> extremes;
  for (size_t first = 0; first < cases.size(); first += SETS_PER_WIDTH) {
    size_t last = first + SETS_PER_WIDTH;
    const RegisterCase* whole = &cases[first];
    const RegisterCase* steady = &cases[first];
    const RegisterCase* best = &cases[first];
    for (size_t k = first; k < last; k++) {
      if (cases[k].sum.rate_mean < whole->sum.rate_mean) whole = &cases[k];
      if (cases[k].sum.steady_mean < steady->sum.steady_mean) steady = &cases[k];
      if (cases[k].sum.steady_mean > best->sum.steady_mean) best = &cases[k];
    }
    auto registers = [](const RegisterCase* c) {
      return std::to_string(c->vd) + "/" + std::to_string(c->vs1) + "/" + std::to_string(c->vs2);
    };
    std::printf("%-4d %-16s %7.3f %-12s %7.3f %-12s %7.3f %-12s\n", cases[first].sew,
                instruction(cases[first].ei16), whole->sum.rate_mean, registers(whole).c_str(),
                steady->sum.steady_mean, registers(steady).c_str(), best->sum.steady_mean,
                registers(best).c_str());
    extremes.push_back({steady, best});
  }
  std::printf("\n");

  // Means by the phase of vd against vs1
  std::printf("Mean over the cases of each phase of vd against vs1 (vd - vs1 mod 4)\n\n");
  std::printf("%-4s %-16s %5s %7s %7s %8s %8s %6s %6s\n", "SEW", "instruction", "phase", "whole", "steady",
              "idx_wait", "req_crd", "on_idx", "lag");
  for (size_t first = 0; first < cases.size(); first += SETS_PER_WIDTH) {
    for (int phase = 0; phase < 4; phase++) {
      Summary total;
      int count = 0;
      for (size_t k = first; k < first + SETS_PER_WIDTH; k++) {
        const RegisterCase& c = cases[k];
        if (((c.vd - c.vs1) % 4 + 4) % 4 != phase) continue;
        total.rate_mean += c.sum.rate_mean;
        total.steady_mean += c.sum.steady_mean;
        total.index_waits += c.sum.index_waits;
        total.stalls[0] += c.sum.stalls[0];
        total.write_cycles += c.sum.write_cycles;
        total.write_on_index += c.sum.write_on_index;
        total.lag_sum += c.sum.lag_sum;
        total.runs += c.sum.runs;
        count++;
      }
      std::printf("%-4d %-16s %5d %7.3f %7.3f %8.1f %8.1f %6.3f %6.1f\n", cases[first].sew,
                  instruction(cases[first].ei16), phase, total.rate_mean / count, total.steady_mean / count,
                  static_cast<double>(total.index_waits) / total.runs,
                  static_cast<double>(total.stalls[0]) / total.runs,
                  static_cast<double>(total.write_on_index) / total.write_cycles,
                  static_cast<double>(total.lag_sum) / total.write_cycles);
    }
  }
  std::printf("\n");

  // Waits of the lowest and highest steady case
  std::printf("Where the lowest and highest steady cases wait (counts a run)\n\n");
  std::printf("%-4s %-16s %-7s %-10s %8s %8s %8s %8s %8s %8s %8s %6s\n", "SEW", "instruction", "case",
              "vd/vs1/vs2", "idx_wait", "bank", "req_crd", "queue_crd", "rsp_crd", "word_crd", "req_loss",
              "on_idx");
  for (const auto& pair : extremes) {
    for (const RegisterCase* c : {pair.first, pair.second}) {
      const Summary& r = c->sum;
      std::string registers = std::to_string(c->vd) + "/" + std::to_string(c->vs1) + "/" + std::to_string(c->vs2);
      std::printf("%-4d %-16s %-7s %-10s %8ld %8ld %8ld %8ld %8ld %8ld %8ld %6.3f\n", c->sew,
                  instruction(c->ei16), c == pair.first ? "lowest" : "highest", registers.c_str(),
                  r.index_waits / r.runs, r.conflicts / r.runs, r.stalls[0] / r.runs, r.stalls[1] / r.runs,
                  r.stalls[2] / r.runs, r.stalls[3] / r.runs, r.req_losses / r.runs,
                  r.write_cycles ? static_cast<double>(r.write_on_index) / r.write_cycles : 0.0);
    }
  }
  std::printf("\n");

  for (const std::string& miss : misses) std::printf("MISS: %s\n", miss.c_str());
  std::printf("registers: %zu cases, %zu misses, %s\n\n", cases.size(), misses.size(), pass ? "PASS" : "FAIL");
  return pass ? 0 : 1;
}

// ----------------------------------------------------------------------------
// Streams of back-to-back gathers
// ----------------------------------------------------------------------------

// Odd gathers write vd + 4 and read the same sources, so consecutive gathers
// are independent and every gather has the residues of the first
static std::vector<Settings> alternating(const Settings& first, int gathers) {
  Settings second = first;
  second.vd = first.vd + 4;
  std::vector<Settings> commands;
  for (int g = 0; g < gathers; g++) commands.push_back(g % 2 ? second : first);
  return commands;
}

// From the third gather on, each acceptance follows a completion, so the
// first two intervals are left out
static double acceptance_interval(const Result& r) {
  int n = static_cast<int>(r.accept_edge.size());
  if (n < 4) return 0.0;
  return static_cast<double>(r.accept_edge[n - 1] - r.accept_edge[2]) / (n - 3);
}

struct StreamCase {
  int    sew = 0, ei16 = 0, vd = 0, vs1 = 0, vs2 = 0;
  int    runs = 0;
  bool   ok = true;
  std::string message;
  double rate_mean = 0, rate_min = 1e9, steady_mean = 0, cycles_mean = 0, interval_mean = 0;
  long   gate_waits = 0, gate_runs = 0, gate_max = 0, command_waits = 0;
  long   index_waits = 0, conflicts = 0, req_losses = 0, stalls[4] = {};
};

static void run_stream_cases(const Settings& base, int seeds, int threads, int gathers,
                             std::vector<StreamCase>& cases) {
  std::atomic<size_t> next_case{0};
  auto work = [&]() {
    for (size_t k = next_case++; k < cases.size(); k = next_case++) {
      StreamCase& c = cases[k];
      Settings s = base;
      s.sew = c.sew;
      s.ei16 = c.ei16;
      s.vd = c.vd;
      s.vs1 = c.vs1;
      s.vs2 = c.vs2;
      std::vector<Settings> commands = alternating(s, gathers);
      for (int seed = 1; seed <= seeds; seed++) {
        s.seed = static_cast<unsigned>(seed * 7919 + c.vd * 1031 + c.vs1 * 37 + c.vs2);
        Result r = run_stream(s, commands);
        if (!r.ok && c.ok) {
          c.ok = false;
          c.message = r.message;
        }
        c.rate_mean += r.rate;
        c.rate_min = std::min(c.rate_min, r.rate);
        c.steady_mean += r.steady;
        c.cycles_mean += r.cycles;
        c.interval_mean += acceptance_interval(r);
        c.gate_waits += r.gate_waits;
        c.gate_runs += r.gate_waits > 0;
        c.gate_max = std::max(c.gate_max, r.gate_waits);
        c.command_waits += r.command_waits;
        c.index_waits += r.index_waits;
        c.conflicts += r.bank_conflicts;
        c.req_losses += r.req_losses;
        for (int j = 0; j < 4; j++) c.stalls[j] += r.credit_stalls[j];
        c.runs++;
      }
      c.rate_mean /= c.runs;
      c.steady_mean /= c.runs;
      c.cycles_mean /= c.runs;
      c.interval_mean /= c.runs;
    }
  };
  std::vector<std::thread> pool;
  for (int t = 1; t < threads; t++) pool.emplace_back(work);
  work();
  for (std::thread& t : pool) t.join();
}

static int suite_stream(Settings base, int seeds, int threads, int gathers, double target) {
  std::vector<StreamCase> cases;
  for (const RegisterCase& r : register_cases()) {
    StreamCase c;
    c.sew = r.sew;
    c.ei16 = r.ei16;
    c.vd = r.vd;
    c.vs1 = r.vs1;
    c.vs2 = r.vs2;
    cases.push_back(c);
  }
  run_stream_cases(base, seeds, threads, gathers, cases);

  std::printf("Stream of %d back-to-back gathers, uniform random in-range indices, vl = VLMAX\n", gathers);
  std::printf("queue %d, stages: request %d, response %d, word FIFO %d; %d seeds a case\n", base.queue,
              base.req_stage, base.rsp_stage, base.word_fifo, seeds);
  std::printf("rate: elements over the cycles from the first acceptance to the last completion;\n"
              "interval: mean cycles between acceptances from the third on; gate: index reads held by\n"
              "the entry gate a run (gated: runs with any); cmd_wait: lane cycles without a gather a run\n\n");
  std::printf("%-4s %-16s %3s %3s %3s %7s %7s %7s %8s %8s %7s %6s %8s  %s\n", "SEW", "instruction", "vd", "vs1",
              "vs2", "rate", "r_min", "steady", "cycles", "interval", "gate", "gated", "cmd_wait", "check");

  bool pass = true;
  std::vector<std::string> misses;
  for (const StreamCase& c : cases) {
    std::printf("%-4d %-16s %3d %3d %3d %7.3f %7.3f %7.3f %8.1f %8.1f %7.1f %6ld %8.1f  %s\n", c.sew,
                instruction(c.ei16), c.vd, c.vs1, c.vs2, c.rate_mean, c.rate_min, c.steady_mean, c.cycles_mean,
                c.interval_mean, static_cast<double>(c.gate_waits) / c.runs, c.gate_runs,
                static_cast<double>(c.command_waits) / c.runs, c.ok ? "ok" : c.message.c_str());
    char line[160];
    if (!c.ok) {
      pass = false;
      std::snprintf(line, sizeof line, "SEW %d %s vd %d vs1 %d vs2 %d: %s", c.sew, instruction(c.ei16), c.vd,
                    c.vs1, c.vs2, c.message.c_str());
      misses.push_back(line);
    }
    if (c.rate_mean < target) {
      pass = false;
      std::snprintf(line, sizeof line, "SEW %d %s vd %d vs1 %d vs2 %d: stream rate %.3f below %.1f", c.sew,
                    instruction(c.ei16), c.vd, c.vs1, c.vs2, c.rate_mean, target);
      misses.push_back(line);
    }
  }

  // Lowest and highest case of each SEW and index width
  std::printf("\nLowest and highest case per SEW and instruction, mean over %d seeds\n\n", seeds);
  std::printf("%-4s %-16s %7s %-12s %7s %7s %-12s %7s %9s %7s\n", "SEW", "instruction", "lowest", "vd/vs1/vs2",
              "r_min", "highest", "vd/vs1/vs2", "steady", "interval", "gated");
  auto registers = [](const StreamCase* c) {
    return std::to_string(c->vd) + "/" + std::to_string(c->vs1) + "/" + std::to_string(c->vs2);
  };
  std::vector<const StreamCase*> lowest_cases;
  for (size_t first = 0; first < cases.size(); first += SETS_PER_WIDTH) {
    const StreamCase* lowest = &cases[first];
    const StreamCase* highest = &cases[first];
    double seed_min = 1e9, steady = 0, interval = 0;
    long gated = 0, runs = 0;
    for (size_t k = first; k < first + SETS_PER_WIDTH; k++) {
      if (cases[k].rate_mean < lowest->rate_mean) lowest = &cases[k];
      if (cases[k].rate_mean > highest->rate_mean) highest = &cases[k];
      seed_min = std::min(seed_min, cases[k].rate_min);
      steady += cases[k].steady_mean / SETS_PER_WIDTH;
      interval += cases[k].interval_mean / SETS_PER_WIDTH;
      gated += cases[k].gate_runs;
      runs += cases[k].runs;
    }
    std::printf("%-4d %-16s %7.3f %-12s %7.3f %7.3f %-12s %7.3f %9.1f %3ld/%ld\n", cases[first].sew,
                instruction(cases[first].ei16), lowest->rate_mean, registers(lowest).c_str(), seed_min,
                highest->rate_mean, registers(highest).c_str(), steady, interval, gated, runs);
    lowest_cases.push_back(lowest);
  }

  // Entry gate over the whole suite
  long gate_total = 0, gate_runs = 0, gate_max = 0, runs = 0;
  for (const StreamCase& c : cases) {
    gate_total += c.gate_waits;
    gate_runs += c.gate_runs;
    gate_max = std::max(gate_max, c.gate_max);
    runs += c.runs;
  }
  std::printf("\nEntry gate: %ld held index reads in %ld runs; %ld runs with any, at most %ld in one run\n\n",
              gate_total, runs, gate_runs, gate_max);

  // Waits of the lowest case of each width
  std::printf("Where the lowest cases wait (counts a run, summed over the lanes)\n\n");
  std::printf("%-4s %-16s %-10s %8s %8s %8s %9s %8s %8s %8s %8s %8s\n", "SEW", "instruction", "vd/vs1/vs2",
              "idx_wait", "bank", "req_crd", "queue_crd", "rsp_crd", "word_crd", "req_loss", "gate", "cmd_wait");
  for (const StreamCase* c : lowest_cases) {
    std::printf("%-4d %-16s %-10s %8ld %8ld %8ld %9ld %8ld %8ld %8ld %8ld %8ld\n", c->sew, instruction(c->ei16),
                registers(c).c_str(), c->index_waits / c->runs, c->conflicts / c->runs, c->stalls[0] / c->runs,
                c->stalls[1] / c->runs, c->stalls[2] / c->runs, c->stalls[3] / c->runs, c->req_losses / c->runs,
                c->gate_waits / c->runs, c->command_waits / c->runs);
  }
  std::printf("\n");

  for (const std::string& miss : misses) std::printf("MISS: %s\n", miss.c_str());
  std::printf("stream: %zu cases, %zu misses, %s\n\n", cases.size(), misses.size(), pass ? "PASS" : "FAIL");
  return pass ? 0 : 1;
}

// Back-to-back identity gathers at SEW 64, against one gather at a time
static int suite_stream_identity(Settings base, int gathers) {
  bool pass = true;
  std::printf("Stream of %d identity gathers, SEW = 64, vl = 256, vrgather.vv (vs1 = 0, vs2 = 2)\n", gathers);
  std::printf("queue %d, stages: request %d, response %d, word FIFO %d\n\n", base.queue, base.req_stage,
              base.rsp_stage, base.word_fifo);
  std::printf("%-5s %-11s %8s %8s %8s %8s %8s %8s %8s  %s\n", "vd", "stream", "single", "serial", "interval",
              "period", "total", "rate", "lat_max", "check");
  for (int vd : PHASE_VD) {
    for (int dependent = 0; dependent < 2; dependent++) {
      Settings s = base;
      s.sew = 64;
      s.ei16 = 0;
      s.vd = vd;
      s.pattern = "identity";
      Result single = run_gather(s);
      std::vector<Settings> commands = dependent ? std::vector<Settings>(gathers, s) : alternating(s, gathers);
      Result r = run_stream(s, commands);
      int n = static_cast<int>(r.done_edge.size());
      double period = n > 1 ? static_cast<double>(r.done_edge[n - 1] - r.done_edge[0]) / (n - 1) : 0.0;
      int serial = gathers * (single.cycles + 2) - 2;
      std::string label = dependent ? std::to_string(vd) : std::to_string(vd) + "/" + std::to_string(vd + 4);
      if (!r.ok || !single.ok) pass = false;
      std::printf("%-5s %-11s %8d %8d %8.1f %8.1f %8d %8.3f %8d  %s\n", label.c_str(),
                  dependent ? "dependent" : "independent", single.cycles, serial, acceptance_interval(r), period,
                  r.cycles, r.rate, r.max_latency, r.ok ? "ok" : r.message.c_str());
      std::printf("      accepted:");
      for (int e : r.accept_edge) std::printf(" %d", e);
      std::printf("\n      done:    ");
      for (int e : r.done_edge) std::printf(" %d", e);
      std::printf("\n");
    }
  }
  std::printf("\n");
  return pass ? 0 : 1;
}

// A short SEW 8 gather whose elements all queue at owner 0, where the source
// bank is also that of lane 0's index reads, then an identity gather at SEW 64.
// Without the entry gate its word 0 reaches the response buffer first.
static int suite_hazard(Settings base) {
  Settings slow = base;
  slow.sew = 8;
  slow.ei16 = 0;
  slow.vl = 64;
  slow.vd = 8;
  slow.vs1 = 0;
  slow.vs2 = 4;
  slow.pattern = "same";
  Settings fast = slow;
  fast.sew = 64;
  fast.vl = -1;
  fast.vd = 12;
  fast.pattern = "identity";
  Result r = run_stream(base, {slow, fast});
  std::printf("hazard: SEW 8 gather at one owner, then an identity gather at SEW 64: cycles %d, gate %ld, %s\n",
              r.cycles, r.gate_waits, r.ok ? "ok" : r.message.c_str());
  if (r.ok && r.gate_waits == 0) {
    std::printf("hazard: the entry gate never held an index read, so the case does not test it\n");
    return 1;
  }
  return r.ok ? 0 : 1;
}

// Streams of random gathers at any SEW, width, vl, tail policy and registers,
// dependent neighbours included
static int suite_mixed(Settings base, int seeds) {
  std::mt19937 pick(12345);
  const int sews[4] = {8, 16, 32, 64};
  int failed = 0, dependent = 0, beside = 0;
  long gate = 0;
  for (int seed = 1; seed <= seeds; seed++) {
    std::vector<Settings> commands;
    int gathers = 2 + pick() % 7;
    while (static_cast<int>(commands.size()) < gathers) {
      Settings c = base;
      c.sew = sews[pick() % 4];
      c.ei16 = pick() % 2;
      c.vl = 1 + pick() % vlmax(c.sew);
      c.vta = pick() % 2;
      c.vd = pick() % 32;
      c.vs1 = pick() % 32;
      c.vs2 = pick() % 32;
      c.zero_share = (pick() % 3) * 0.2;
      c.pattern = pick() % 4 == 0 ? "same" : "random";
      if (!illegal_registers(c).empty()) continue;
      if (!commands.empty() && !independent(c, commands.back())) dependent++;
      commands.push_back(c);
    }

    Settings s = base;
    s.seed = static_cast<unsigned>(seed);
    Result r = run_stream(s, commands);
    gate += r.gate_waits;
    std::string fault = r.ok ? "" : r.message;
    for (int k = 1; k < gathers && fault.empty(); k++) {
      if (r.dispatch_edge[k] < r.done_edge[k - 1]) beside++;
      if (r.done_edge[k] <= r.done_edge[k - 1]) fault = "gather " + std::to_string(k) + " completed out of order";
      if (!independent(commands[k], commands[k - 1]) && r.dispatch_edge[k] <= r.done_edge[k - 1]) {
        fault = "dependent gather " + std::to_string(k) + " sent beside the one before it";
      }
      if (k >= 2 && r.dispatch_edge[k] <= r.done_edge[k - 2]) {
        fault = "gather " + std::to_string(k) + " sent with two gathers in flight";
      }
    }
    if (!fault.empty()) {
      failed++;
      if (failed <= 5) std::printf("mixed: stream %d: %s\n", seed, fault.c_str());
    }
  }
  std::printf("mixed: %d streams, %d failed; %d dependent neighbours, %d gathers sent beside a running one, "
              "%ld gate waits\n", seeds, failed, dependent, beside, gate);
  return failed ? 1 : 0;
}

// ----------------------------------------------------------------------------
// Command line
// ----------------------------------------------------------------------------

static void usage() {
  std::fprintf(stderr,
               "usage: gather_model SUITE [--queue N] [--req N] [--rsp N] [--word N] [--seeds N]\n"
               "       [--sew N] [--ei16 0|1] [--vl N] [--vta 0|1] [--vd N] [--vs1 N] [--vs2 N]\n"
               "       [--seed N] [--pattern P] [--zero-share X] [--fault none|drop|placement|gate]\n"
               "       [--credit-bypass 0|1] [--target X] [--threads N] [--gathers N]\n"
               "suites: rate identity latency sweep grid blocking registers single\n"
               "        stream stream-identity hazard mixed\n");
}

int main(int argc, char** argv) {
  if (argc < 2) {
    usage();
    return 2;
  }
  std::string suite = argv[1];
  Settings s;
  int seeds = 25;
  int threads = 4;
  double target = 4.0;
  int gathers = 8;
  for (int a = 2; a < argc; a++) {
    std::string key = argv[a];
    if (a + 1 >= argc) {
      usage();
      return 2;
    }
    std::string value = argv[++a];
    if (key == "--queue") s.queue = std::stoi(value);
    else if (key == "--req") s.req_stage = std::stoi(value);
    else if (key == "--rsp") s.rsp_stage = std::stoi(value);
    else if (key == "--word") s.word_fifo = std::stoi(value);
    else if (key == "--seeds") seeds = std::stoi(value);
    else if (key == "--sew") s.sew = std::stoi(value);
    else if (key == "--ei16") s.ei16 = std::stoi(value);
    else if (key == "--vl") s.vl = std::stoi(value);
    else if (key == "--vta") s.vta = std::stoi(value);
    else if (key == "--vd") s.vd = std::stoi(value);
    else if (key == "--vs1") s.vs1 = std::stoi(value);
    else if (key == "--vs2") s.vs2 = std::stoi(value);
    else if (key == "--seed") s.seed = static_cast<unsigned>(std::stoul(value));
    else if (key == "--threads") threads = std::max(1, std::stoi(value));
    else if (key == "--pattern") s.pattern = value;
    else if (key == "--zero-share") s.zero_share = std::stod(value);
    else if (key == "--fault") s.fault = value;
    else if (key == "--credit-bypass") s.credit_bypass = std::stoi(value);
    else if (key == "--target") target = std::stod(value);
    else if (key == "--gathers") gathers = std::max(1, std::stoi(value));
    else {
      usage();
      return 2;
    }
  }

  if (suite == "rate") return suite_rate(s, seeds, target);
  if (suite == "identity") return suite_identity(s);
  if (suite == "latency") return suite_latency(s);
  if (suite == "sweep") return suite_sweep(s, seeds);
  if (suite == "blocking") return suite_blocking(s, seeds);
  if (suite == "grid") return suite_grid(s, seeds);
  if (suite == "registers") return suite_registers(s, seeds, threads, target);
  if (suite == "stream") return suite_stream(s, seeds, threads, gathers, target);
  if (suite == "stream-identity") return suite_stream_identity(s, gathers);
  if (suite == "hazard") return suite_hazard(s);
  if (suite == "mixed") return suite_mixed(s, seeds);
  if (suite == "single") {
    Result r = run_gather(s);
    if (r.max_latency == 0) r.min_latency = 0;
    std::printf("elements %d cycles %d rate %.3f steady %.3f latency %d..%d %s\n", r.elements, r.cycles, r.rate,
                r.steady, r.min_latency, r.max_latency, r.ok ? "ok" : r.message.c_str());
    return r.ok ? 0 : 1;
  }
  usage();
  return 2;
}
