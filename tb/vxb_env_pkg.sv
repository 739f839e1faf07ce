// ============================================================================
// vxb_env_pkg.sv
// Port drivers, monitors and scoreboard of the testbench
// ============================================================================

package vxb_env_pkg;
  import vxb_pkg::*;
  import vxb_ref_pkg::*;

  localparam int  READ_PORT_COUNT = NUM_LANES * READ_PORTS;
  localparam int  READ_QUEUES     = 32;
  localparam int  TAGS            = 1024;
  localparam int  MAX_ERRORS      = 20;
  localparam int  LSU_TIMEOUT     = 2000;
  localparam int  GATHER_TIMEOUT  = 20000;
  localparam int  LATENCY_LIMIT   = 16;
  localparam real RATE_LIMIT      = 4.0;

  // Operand requests and their expected responses
  typedef struct packed {
    bit [2:0]       rd_valid;
    bit [2:0][9:0]  rd_addr;
    bit [2:0][31:0] rd_tag;
    bit             wr_valid;
    bit [9:0]       wr_addr;
    bit [63:0]      wr_data;
    bit             probe;
  } arith_bundle_t;

  typedef struct packed {
    int             count;
    bit [3:0][63:0] value;
    bit [3:0][7:0]  known;
  } allowed_t;

  typedef struct packed {
    int       due;
    int       tag;
    bit [9:0] addr;
    allowed_t allowed;
  } read_expect_t;

  typedef struct packed {
    bit        write;
    bit [9:0]  addr;
    bit [63:0] wdata;
    int        tag;
  } lsu_request_t;

  typedef struct packed {
    bit        write;
    bit [9:0]  addr;
    bit [63:0] wdata;
    int        accepted;
    int        tag;
    allowed_t  allowed;
    bit [63:0] old_value;
    bit [7:0]  old_known;
  } lsu_expect_t;

  typedef struct packed {
    int       accepted;
    int       lane;
    bit [9:0] addr;
  } write_record_t;

  // Gathers and reshuffles at the issue port. A command records the edges of its acceptance, of the
  // rise of its issue_done_valid and of its handover, and those of the command ahead of it.
  typedef vxb_ref_pkg::model_command_t gather_t;

  typedef struct packed {
    gather_t command;
    bit      error;
    bit      at_once;
    bit      waits;
    int      accepted;
    int      rose;
    int      taken;
    int      ahead_rose;
    int      ahead_taken;
  } issued_t;

  // Ring packets
  typedef struct packed {
    bit        write;
    bit [7:0]  addr;
    bit [15:0] data;
    int        tag;
  } ring_packet_t;

  typedef struct packed {
    bit        write;
    bit [7:0]  addr;
    bit [15:0] data;
    bit [15:0] mask;
    int        tag;
    int        accepted;
  } ring_expect_t;

  class vxb_env;

    // ------------------------------------------------------------------------
    // Bench state
    // ------------------------------------------------------------------------

    virtual vxb_tb_if  ports;
    string             test_name;
    int                seed;
    vxb_random         rng;
    vxb_register_model registers;
    vxb_counter_model  counters;

    int errors    = 0;
    bit checks_on = 1'b0;

    function void fail(string message);
      if (errors >= MAX_ERRORS) return;
      errors++;
      $display("ERROR cycle %0d: %s", ports.cycle, message);
      if (errors >= MAX_ERRORS) begin
        $display("too many errors");
        $display("BENCH FAIL");
        $finish;
      end
    endfunction

    // Tagged results for tests that look at returned data
    bit [63:0] tag_value  [TAGS];
    bit        tag_done   [TAGS];
    int        tag_accept [TAGS];
    int        tag_finish [TAGS];
    int        next_tag = 0;

    function int new_tag();
      int tag = next_tag;
      next_tag = (next_tag + 1) % TAGS;
      tag_done[tag]   = 1'b0;
      tag_accept[tag] = -1;
      tag_finish[tag] = -1;
      tag_value[tag]  = '0;
      return tag;
    endfunction

    function void finish_tag(int tag, bit [63:0] value);
      if (tag < 0) return;
      tag_value[tag]  = value;
      tag_done[tag]   = 1'b1;
      tag_finish[tag] = ports.cycle;
    endfunction

    function new(virtual vxb_tb_if ports, string test_name, int seed);
      this.ports     = ports;
      this.test_name = test_name;
      this.seed      = seed;
      rng            = new(64'(seed));
      registers      = new();
      counters       = new();
      ring_held      = '0;
      for (int n = 0; n < NODE_COUNT; n++) control_enable[n] = 1'b0;
      for (int n = 0; n < NODE_COUNT; n++)
        for (int c = 0; c < COUNTER_COUNT; c++) holding[n][c] = '0;
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        hold_bank[lane] = -1;
        hold_last[lane] = 0;
      end
      for (int t = 0; t < TAGS; t++) begin
        tag_value[t]      = '0;
        tag_done[t]       = 1'b0;
        tag_accept[t]     = -1;
        tag_finish[t]     = -1;
        ring_tag_value[t] = '0;
        ring_tag_done[t]  = 1'b0;
        ring_tag_lost[t]  = 1'b0;
        ring_tag_time[t]  = 0.0;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Operand and load-store traffic
    // ------------------------------------------------------------------------







    arith_bundle_t arith_queue     [NUM_LANES][$];
    // Sized to a power of two: the simulator misindexes an array of queues of other sizes
    read_expect_t  read_expect     [READ_QUEUES][$];
    lsu_request_t  lsu_queue       [NUM_LANES][$];
    lsu_expect_t   lsu_outstanding [NUM_LANES][$];
    write_record_t recent_writes   [$];

    bit arith_ready_up      = 1'b0;
    int probe_bundles       = 0;
    int core_release        = -1;
    int ring_release        = -1;
    bit core_reset_active   = 1'b1;
    int arith_writes_done   = 0;
    int arith_reads_done    = 0;
    int lsu_done            = 0;
    int same_bank_errors    = 0;

    // Random traffic, on registers outside the running gather
    bit        traffic_on       = 1'b0;
    bit [31:0] arith_registers  = '0;
    bit [31:0] lsu_registers    = '0;
    int        arith_percent    = 40;
    int        lsu_percent      = 40;

    function int reg_of(bit [9:0] addr);
      return int'(addr[9:5]);
    endfunction

    function int word_of(bit [9:0] addr);
      return int'(addr[4:0]);
    endfunction

    function allowed_t allowed_single(bit [63:0] value, bit [7:0] known);
      allowed_t allowed;
      allowed       = '0;
      allowed.count = 1;
      allowed.value[0] = value;
      allowed.known[0] = known;
      return allowed;
    endfunction

    function allowed_t allowed_add(allowed_t allowed, bit [63:0] value, bit [7:0] known);
      allowed_t result = allowed;
      if (result.count < 4) begin
        result.value[result.count] = value;
        result.known[result.count] = known;
        result.count++;
      end else begin
        // More outcomes than slots: keep the check on the bytes that all agree on
        result.known[3] = '0;
      end
      return result;
    endfunction

    function bit allowed_match(allowed_t allowed, bit [63:0] value);
      for (int a = 0; a < allowed.count; a++) begin
        bit [63:0] mask = expand_mask(allowed.known[a]);
        if (((value ^ allowed.value[a]) & mask) == 0) return 1;
      end
      return 0;
    endfunction

    function string allowed_text(allowed_t allowed);
      string text = "";
      for (int a = 0; a < allowed.count; a++)
        text = {text, $sformatf(" %016h/%02h", allowed.value[a], allowed.known[a])};
      return text;
    endfunction

    function int pick_register(bit [31:0] set);
      int count = $countones(set);
      int choice;
      if (count == 0) return -1;
      choice = rng.below(count);
      for (int r = 0; r < REGISTER_COUNT; r++) begin
        if (set[r]) begin
          if (choice == 0) return r;
          choice--;
        end
      end
      return -1;
    endfunction

    // Random word of a register set that lies in the given bank
    function bit [9:0] pick_address_in_bank(bit [31:0] set, int bank);
      int vreg = pick_register(set);
      int word     = ((bank - vreg) % NUM_BANKS + NUM_BANKS) % NUM_BANKS + NUM_BANKS * rng.below(8);
      return word_address(vreg, word);
    endfunction

    function void generate_traffic();
      if (!traffic_on) return;
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if (arith_queue[lane].size() == 0 && arith_registers != 0 && rng.chance(arith_percent)) begin
          arith_bundle_t bundle = '0;
          int            banks [4] = '{0, 1, 2, 3};
          int            reads = rng.below(4);
          for (int b = 3; b > 0; b--) begin
            int other = rng.below(b + 1);
            int keep  = banks[b];
            banks[b]     = banks[other];
            banks[other] = keep;
          end
          for (int j = 0; j < reads; j++) begin
            bundle.rd_valid[j] = 1'b1;
            bundle.rd_addr[j]  = pick_address_in_bank(arith_registers, banks[j]);
            bundle.rd_tag[j]   = -1;
          end
          for (int j = reads; j < 3; j++) bundle.rd_tag[j] = -1;
          if (rng.chance(50)) begin
            bundle.wr_valid = 1'b1;
            bundle.wr_addr  = pick_address_in_bank(arith_registers, banks[3]);
            bundle.wr_data  = rng.next();
          end
          if (bundle.rd_valid != 0 || bundle.wr_valid) arith_queue[lane].push_back(bundle);
        end
        if (lsu_queue[lane].size() == 0 && lsu_outstanding[lane].size() < 3 && lsu_registers != 0 &&
            rng.chance(lsu_percent)) begin
          lsu_request_t request;
          request.write = rng.chance(50);
          request.addr  = pick_address_in_bank(lsu_registers, rng.below(NUM_BANKS));
          request.wdata = rng.next();
          request.tag   = -1;
          lsu_queue[lane].push_back(request);
        end
      end
    endfunction

    // One arithmetic read a cycle on a held bank of each lane, while the next gather waits and then up
    // to the edge hold_last after its acceptance. A queued request on that bank then waits a known
    // number of cycles.
    int        hold_bank [NUM_LANES];
    int        hold_last [NUM_LANES];
    bit [31:0] hold_registers = '0;

    function void generate_holds();
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if (hold_bank[lane] < 0) continue;
        if (!issue_pending && ports.cycle + 1 > accept_edge + hold_last[lane]) begin
          hold_bank[lane] = -1;
          continue;
        end
        if (arith_queue[lane].size() == 0) begin
          arith_bundle_t bundle = '0;
          bundle.rd_tag      = {32'hffffffff, 32'hffffffff, 32'hffffffff};
          bundle.rd_valid[0] = 1'b1;
          bundle.rd_addr[0]  = pick_address_in_bank(hold_registers, hold_bank[lane]);
          arith_queue[lane].push_back(bundle);
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Gather issue and completion
    // ------------------------------------------------------------------------


    // Commands in issue order, the head presented at the issue port
    gather_t issue_queue [$];
    bit      issue_pending     = 1'b0;

    // Layout width of each register as the dispatcher plans it, ahead of the commands still to run
    int      planned_layout [REGISTER_COUNT];
    int      reshuffles_issued = 0;

    // Accepted commands whose completion has not been taken, oldest first, and every one taken
    issued_t in_flight [$];
    issued_t finished  [$];
    int      accept_edge       = 0;
    int      done_low_check    = -1;
    int      done_ready_percent = 100;
    bit      done_ready_drive  = 1'b0;
    int      completions       = 0;
    int      abandoned         = 0;
    bit      ready_rise_checked = 1'b0;
    bit      top_count_sample  = 1'b0;

    // Figures of the last completed gather
    int      last_accept_edge  = 0;
    int      last_done_edge    = 0;
    bit      last_error        = 1'b0;

    // ------------------------------------------------------------------------
    // Core-side checks and drivers
    // ------------------------------------------------------------------------

    function void core_reset_asserted();
      for (int p = 0; p < READ_PORT_COUNT; p++) read_expect[p].delete();
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        for (int i = 0; i < lsu_outstanding[lane].size(); i++) begin
          if (lsu_outstanding[lane][i].write)
            registers.forget_word(reg_of(lsu_outstanding[lane][i].addr), lane,
                                  word_of(lsu_outstanding[lane][i].addr));
          finish_tag(lsu_outstanding[lane][i].tag, '0);
        end
        lsu_outstanding[lane].delete();
      end
      foreach (recent_writes[i]) begin
        if (recent_writes[i].accepted >= ports.cycle - 2)
          registers.forget_word(reg_of(recent_writes[i].addr), recent_writes[i].lane,
                                word_of(recent_writes[i].addr));
      end
      foreach (in_flight[k]) begin
        gather_t command = in_flight[k].command;
        if (command.reshuffle && dispatched(command, 1'b0)) begin
          registers.forget_register(command.vd);
        end else if (!command.reshuffle && dispatched(command, in_flight[k].error)) begin
          registers.forget_gather(command.vd, command.sew, command.vl);
        end
        abandoned++;
      end
      in_flight.delete();
      done_low_check   = -1;
      top_count_sample = 1'b0;
      arith_ready_up = 1'b0;
      counters.clear();
    endfunction

    function void check_reset_outputs();
      if (ports.arith_rd_ready != 0 || ports.arith_wr_ready != 0 || ports.lsu_req_ready != 0 || ports.issue_ready !== 1'b0)
        fail($sformatf("ready high in core reset: rd %h wr %h lsu %h issue %b",
                       ports.arith_rd_ready, ports.arith_wr_ready, ports.lsu_req_ready, ports.issue_ready));
      if (ports.arith_rd_rvalid != 0 || ports.lsu_rsp_valid != 0 || ports.issue_done_valid !== 1'b0)
        fail($sformatf("output valid in core reset: rvalid %h lsu %h done %b",
                       ports.arith_rd_rvalid, ports.lsu_rsp_valid, ports.issue_done_valid));
    endfunction

    // Edges by which each level leaves core reset after the others: u_pair0 to u_pair3, then the top
    int level_delay [NUM_PAIRS + 1] = '{0, 0, 0, 0, 0};
    bit issue_up_seen = 1'b0;

    // Readies after a core reset: a lane's operand and load-store ports at R3 of its partition, issue at
    // R4. With a level late, issue_ready stays low until every level's ports are open and rises by R4 of
    // the last level.
    function void check_release_edges();
      int edge_number = ports.cycle - core_release;
      int last        = 0;
      int issue_first;
      if (core_release < 0) return;
      foreach (level_delay[level]) if (level_delay[level] > last) last = level_delay[level];
      issue_first = (last == 0) ? 4 : 3 + last;
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        int opening = 3 + level_delay[lane / LANES_PER_PAIR];
        bit up  = (&ports.arith_rd_ready[READ_PORTS*lane +: READ_PORTS]) && ports.arith_wr_ready[lane] &&
                  ports.lsu_req_ready[lane];
        bit any = (|ports.arith_rd_ready[READ_PORTS*lane +: READ_PORTS]) || ports.arith_wr_ready[lane] ||
                  ports.lsu_req_ready[lane];
        if (edge_number < opening && any)
          fail($sformatf("lane %0d port ready at R%0d after the core reset, before R%0d", lane, edge_number, opening));
        if (edge_number == opening && !up)
          fail($sformatf("lane %0d operand readies not all up at R%0d: rd %h wr %b lsu %b", lane, edge_number,
                         ports.arith_rd_ready[READ_PORTS*lane +: READ_PORTS], ports.arith_wr_ready[lane],
                         ports.lsu_req_ready[lane]));
      end
      if (edge_number < issue_first && ports.issue_ready === 1'b1)
        fail($sformatf("issue ready at R%0d after the core reset, before R%0d", edge_number, issue_first));
      if (edge_number == issue_first) issue_up_seen = 1'b0;
      if (ports.issue_ready === 1'b1) issue_up_seen = 1'b1;
      if (edge_number == 4 + last) begin
        if (!issue_up_seen) fail($sformatf("issue ready not up by R%0d after the core reset", edge_number));
        core_release = -1;
      end
    endfunction

    function void check_arith_ready();
      bit all_up = (&ports.arith_rd_ready) && (&ports.arith_wr_ready);
      if (arith_ready_up && !all_up)
        fail($sformatf("arithmetic ready dropped out of reset: rd %h wr %h", ports.arith_rd_ready, ports.arith_wr_ready));
      if (all_up) arith_ready_up = 1'b1;
    endfunction

    function void check_read_data();
      for (int p = 0; p < READ_PORT_COUNT; p++) begin
        bit        valid = ports.arith_rd_rvalid[p];
        bit [63:0] data  = ports.arith_rd_rdata[p*DATA_W +: DATA_W];
        if (read_expect[p].size() > 0 && read_expect[p][0].due < ports.cycle) begin
          fail($sformatf("read port %0d: no data for address %h", p, read_expect[p][0].addr));
          void'(read_expect[p].pop_front());
        end
        if (read_expect[p].size() > 0 && read_expect[p][0].due == ports.cycle) begin
          read_expect_t expect_entry = read_expect[p].pop_front();
          if (valid !== 1'b1) begin
            fail($sformatf("read port %0d: rvalid low %0d cycles after acceptance", p, READ_LATENCY));
          end else if (!allowed_match(expect_entry.allowed, data)) begin
            fail($sformatf("read port %0d lane %0d reg %0d word %0d: got %016h, expected%s", p,
                           p / READ_PORTS, reg_of(expect_entry.addr), word_of(expect_entry.addr), data,
                           allowed_text(expect_entry.allowed)));
          end
          finish_tag(expect_entry.tag, data);
          arith_reads_done++;
        end else if (valid !== 1'b0) begin
          fail($sformatf("read port %0d: rvalid without a read", p));
        end
      end
    endfunction

    function void check_lsu_responses();
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        bit [63:0] data = ports.lsu_rsp_rdata[lane*DATA_W +: DATA_W];
        if (ports.lsu_rsp_valid[lane] === 1'b1) begin
          if (lsu_outstanding[lane].size() == 0) begin
            fail($sformatf("lsu lane %0d: response without a request", lane));
          end else begin
            lsu_expect_t entry = lsu_outstanding[lane].pop_front();
            if (ports.cycle < entry.accepted + READ_LATENCY)
              fail($sformatf("lsu lane %0d: response %0d cycles after acceptance", lane, ports.cycle - entry.accepted));
            if (entry.write && data !== 64'h0)
              fail($sformatf("lsu lane %0d reg %0d word %0d: write of %016h answered with data %016h", lane,
                             reg_of(entry.addr), word_of(entry.addr), entry.wdata, data));
            if (!entry.write && !allowed_match(entry.allowed, data))
              fail($sformatf("lsu lane %0d reg %0d word %0d: got %016h, expected%s", lane, reg_of(entry.addr),
                             word_of(entry.addr), data, allowed_text(entry.allowed)));
            finish_tag(entry.tag, data);
            lsu_done++;
          end
        end else if (ports.lsu_rsp_valid[lane] !== 1'b0) begin
          fail($sformatf("lsu lane %0d: response valid unknown", lane));
        end
        if (lsu_outstanding[lane].size() > 0 && ports.cycle - lsu_outstanding[lane][0].accepted > LSU_TIMEOUT) begin
          fail($sformatf("lsu lane %0d: no response after %0d cycles", lane, LSU_TIMEOUT));
          void'(lsu_outstanding[lane].pop_front());
        end
      end
    endfunction

    // A command reaches the lanes unless it is reserved, a gather with vl = 0 or a reshuffle to its own width
    function bit dispatched(gather_t command, bit error);
      if (command.reshuffle) return command.sew != command.old_sew;
      return !error && command.vl > 0;
    endfunction

    function string command_text(gather_t command);
      if (command.reshuffle)
        return $sformatf("reshuffle v%0d from %0d to %0d bits", command.vd, sew_bits(command.old_sew),
                         sew_bits(command.sew));
      return $sformatf("gather vd %0d vs1 %0d vs2 %0d sew %0d vl %0d ei16 %0d", command.vd, command.vs1,
                       command.vs2, sew_bits(command.sew), command.vl, command.ei16);
    endfunction

    // Edge from which issue_ready is 1 while one command is held. A command that reaches the lanes frees
    // the holding slot when every partition has taken it, two edges after an acceptance with nothing
    // ahead and one edge after the rise of the completion ahead when it had to wait.
    function int ready_rise_edge(issued_t held);
      int rise = held.at_once ? held.accepted + 1 : held.accepted + 2;
      if (held.waits && held.ahead_rose + 1 > rise) rise = held.ahead_rose + 1;
      if (held.ahead_taken > rise) rise = held.ahead_taken;
      return rise;
    endfunction

    // issue_ready falls at every acceptance edge and is 0 while the holding slot is full, which is always
    // checked. That it rises as soon as the slot is free is checked where a test asks for it.
    function void check_issue_ready();
      bit expected;
      if (in_flight.size() == 0)       expected = 1'b1;
      else if (in_flight.size() >= 2)  expected = 1'b0;
      else if (ports.cycle == in_flight[0].accepted) expected = 1'b0;
      else                             expected = (ports.cycle >= ready_rise_edge(in_flight[0]));
      if (ports.issue_ready === 1'b1 && !expected)
        fail($sformatf("issue ready with the holding slot full (%0d commands held)", in_flight.size()));
      if (ports.issue_ready !== 1'b1 && expected && ready_rise_checked && !core_reset_active && core_release < 0)
        fail($sformatf("issue ready low with the holding slot free (%0d commands held)", in_flight.size()));
    endfunction

    // Up to two commands in flight, the running one and the one in the holding slot. Completions come
    // in issue order, one at a time on the same port.
    function void check_completion();
      bit      valid = (ports.issue_done_valid === 1'b1);
      issued_t head;

      check_issue_ready();
      if (in_flight.size() > 2) fail($sformatf("%0d commands in flight, two at most", in_flight.size()));
      if (done_low_check == ports.cycle && ports.issue_done_valid !== 1'b0)
        fail("completion still valid at the edge of its handover");

      // A lost element leaves the gather running, so stop here rather than at the watchdog
      if (in_flight.size() > 0 && ports.cycle - in_flight[0].accepted > GATHER_TIMEOUT) begin
        $display("ERROR cycle %0d: %s not complete %0d cycles after acceptance", ports.cycle,
                 command_text(in_flight[0].command), GATHER_TIMEOUT);
        $display("BENCH FAIL");
        $finish;
      end

      done_ready_drive = rng.chance(done_ready_percent);
      if (ports.issue_done_valid !== 1'b0 && !valid) begin
        fail("completion valid unknown");
        return;
      end
      if (!valid) begin
        if (in_flight.size() > 0 && in_flight[0].rose >= 0) begin
          fail("completion dropped before it was taken");
          in_flight[0].rose = -1;
        end
        return;
      end
      if (in_flight.size() == 0) begin
        fail("completion without a command in flight");
        return;
      end

      head = in_flight[0];
      if (head.rose < 0) begin
        head.rose = ports.cycle;
        if (head.at_once) begin
          int expected = (head.ahead_taken < 0) ? head.accepted + 1 : head.ahead_taken + 1;
          if (head.rose != expected)
            fail($sformatf("%s completing at once rose %0d edges after acceptance, expected %0d", command_text(head.command),
                           head.rose - head.accepted, expected - head.accepted));
        end
        if (ports.issue_done_error !== head.error)
          fail($sformatf("%s: error %b, expected %b", command_text(head.command), ports.issue_done_error, head.error));
        counters.count_completion(top_count_sample, head.error);

        // Read vd from the first edge allowed, unless another command may still need it
        if (!head.at_once && in_flight.size() == 1 && !issue_pending) push_register_check(head.command.vd, 1'b1);
        in_flight[0] = head;
        if (in_flight.size() > 1) in_flight[1].ahead_rose = head.rose;
      end else if (ports.issue_done_error !== head.error) begin
        fail("completion error changed while held");
      end

      // Taken at the next edge
      if (done_ready_drive) begin
        head.taken       = ports.cycle + 1;
        last_accept_edge = head.accepted;
        last_done_edge   = head.rose;
        last_error       = head.error;
        done_low_check   = head.taken;
        finished.push_back(head);
        void'(in_flight.pop_front());
        if (in_flight.size() > 0) in_flight[0].ahead_taken = head.taken;
        completions++;
      end
    endfunction

    function void check_bundle_banks(int lane, arith_bundle_t bundle);
      bit [3:0] used = '0;
      for (int j = 0; j < 3; j++) begin
        if (bundle.rd_valid[j]) begin
          int bank = bank_of(reg_of(bundle.rd_addr[j]), word_of(bundle.rd_addr[j]));
          if (used[bank]) same_bank_errors++;
          used[bank] = 1'b1;
        end
      end
      if (bundle.wr_valid) begin
        int bank = bank_of(reg_of(bundle.wr_addr), word_of(bundle.wr_addr));
        if (used[bank]) same_bank_errors++;
      end
      if (same_bank_errors != 0) begin
        $display("ERROR bench driver: lane %0d presents two accesses to one bank", lane);
        $display("BENCH FAIL");
        $finish;
      end
    endfunction

    function void accept_arith_writes();
      int edge_number = ports.cycle + 1;
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if (ports.arith_wr_valid[lane] && ports.arith_wr_ready[lane] === 1'b1) begin
          arith_bundle_t bundle   = arith_queue[lane][0];
          int            vreg = reg_of(bundle.wr_addr);
          int            word     = word_of(bundle.wr_addr);
          bit            pending_lsu_write = 1'b0;
          for (int i = 0; i < lsu_outstanding[lane].size(); i++) begin
            if (lsu_outstanding[lane][i].addr == bundle.wr_addr) begin
              if (lsu_outstanding[lane][i].write) pending_lsu_write = 1'b1;
              else lsu_outstanding[lane][i].allowed = allowed_add(lsu_outstanding[lane][i].allowed,
                                                                  bundle.wr_data, 8'hff);
            end
          end
          registers.write_word(vreg, lane, word, bundle.wr_data);
          // Order of the two writes is free until the load-store response
          if (pending_lsu_write) registers.forget_word(vreg, lane, word);
          recent_writes.push_back('{accepted: edge_number, lane: lane, addr: bundle.wr_addr});
          arith_queue[lane][0].wr_valid = 1'b0;
          arith_writes_done++;
        end
      end
      while (recent_writes.size() > 0 && recent_writes[0].accepted < ports.cycle - 4) void'(recent_writes.pop_front());
    endfunction

    function void accept_lsu();
      int edge_number = ports.cycle + 1;
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if (ports.lsu_req_valid[lane] && ports.lsu_req_ready[lane] === 1'b1) begin
          lsu_request_t request  = lsu_queue[lane].pop_front();
          int           vreg = reg_of(request.addr);
          int           word     = word_of(request.addr);
          lsu_expect_t  entry;
          entry           = '0;
          entry.write     = request.write;
          entry.addr      = request.addr;
          entry.wdata     = request.wdata;
          entry.accepted  = edge_number;
          entry.tag       = request.tag;
          entry.old_value = registers.data[vreg][lane][word];
          entry.old_known = registers.known[vreg][lane][word];
          entry.allowed   = allowed_single(entry.old_value, entry.old_known);
          if (request.write) registers.write_word(vreg, lane, word, request.wdata);
          if (request.tag >= 0) tag_accept[request.tag] = edge_number;
          lsu_outstanding[lane].push_back(entry);
        end
      end
    endfunction

    function void accept_arith_reads();
      int edge_number = ports.cycle + 1;
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        for (int j = 0; j < READ_PORTS; j++) begin
          int p = lane * READ_PORTS + j;
          if (ports.arith_rd_valid[p] && ports.arith_rd_ready[p] === 1'b1) begin
            arith_bundle_t bundle   = arith_queue[lane][0];
            bit [9:0]      addr     = bundle.rd_addr[j];
            int            vreg = reg_of(addr);
            int            word     = word_of(addr);
            read_expect_t  entry;
            entry.due     = edge_number + READ_LATENCY;
            entry.tag     = int'(bundle.rd_tag[j]);
            entry.addr    = addr;
            entry.allowed = allowed_single(registers.data[vreg][lane][word], registers.known[vreg][lane][word]);
            for (int i = 0; i < lsu_outstanding[lane].size(); i++) begin
              if (lsu_outstanding[lane][i].write && lsu_outstanding[lane][i].addr == addr)
                entry.allowed = allowed_add(entry.allowed, lsu_outstanding[lane][i].old_value,
                                            lsu_outstanding[lane][i].old_known);
            end
            if (entry.tag >= 0) tag_accept[entry.tag] = edge_number;
            read_expect[p].push_back(entry);
            arith_queue[lane][0].rd_valid[j] = 1'b0;
          end
        end
        if (arith_queue[lane].size() > 0 && arith_queue[lane][0].rd_valid == 0 && !arith_queue[lane][0].wr_valid) begin
          probe_bundles -= arith_queue[lane][0].probe;
          void'(arith_queue[lane].pop_front());
        end
      end
    endfunction

    function void accept_issue();
      if (ports.issue_valid && ports.issue_ready === 1'b1) begin
        gather_t g = issue_queue.pop_front();
        bit      error = command_reserved(g);
        issued_t record;
        if (g.reshuffle) begin
          if (registers.layout[g.vd] != 0 && registers.layout[g.vd] != sew_bits(g.old_sew))
            fail($sformatf("reshuffle of v%0d from %0d bits, but the model holds it at %0d", g.vd,
                           sew_bits(g.old_sew), registers.layout[g.vd]));
          counters.count_reshuffle(g.old_sew, g.sew);
          registers.relayout(g.vd, sew_bits(g.sew));
        end else begin
          counters.count_gather(registers, g.vs1, g.sew, g.vl, g.ei16, error);
          if (!error && g.vl > 0) registers.gather(g.vd, g.vs1, g.vs2, g.sew, g.vl, g.vta, g.ei16);
        end
        record.command     = g;
        record.error       = error;
        record.at_once     = completes_at_once(g);
        record.waits       = 1'b0;
        record.accepted    = ports.cycle + 1;
        record.rose        = -1;
        record.taken       = -1;
        record.ahead_rose  = -1;
        record.ahead_taken = -1;
        if (in_flight.size() > 0) begin
          issued_t ahead = in_flight[in_flight.size() - 1];
          record.waits      = !record.at_once && !ahead.at_once && !may_overlap(ahead.command, g);
          record.ahead_rose = ahead.rose;
        end
        top_count_sample = counters.enabled[TOP_NODE];
        in_flight.push_back(record);
        accept_edge   = record.accepted;
        issue_pending = (issue_queue.size() != 0);
      end
    endfunction

    function void drive_core_inputs();
      ports.arith_rd_valid = '0;
      ports.arith_wr_valid = '0;
      ports.lsu_req_valid  = '0;
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if (arith_queue[lane].size() > 0) begin
          arith_bundle_t bundle = arith_queue[lane][0];
          check_bundle_banks(lane, bundle);
          for (int j = 0; j < READ_PORTS; j++) begin
            int p = lane * READ_PORTS + j;
            ports.arith_rd_valid[p]                 = bundle.rd_valid[j];
            ports.arith_rd_addr[p*ADDR_W +: ADDR_W] = bundle.rd_valid[j] ? bundle.rd_addr[j] : 10'(rng.next());
          end
          ports.arith_wr_valid[lane]                 = bundle.wr_valid;
          ports.arith_wr_addr[lane*ADDR_W +: ADDR_W] = bundle.wr_addr;
          ports.arith_wr_wdata[lane*DATA_W +: DATA_W] = bundle.wr_data;
        end
        if (lsu_queue[lane].size() > 0) begin
          lsu_request_t request = lsu_queue[lane][0];
          ports.lsu_req_valid[lane]                 = 1'b1;
          ports.lsu_req_write[lane]                 = request.write;
          ports.lsu_req_addr[lane*ADDR_W +: ADDR_W] = request.addr;
          ports.lsu_req_wdata[lane*DATA_W +: DATA_W] = request.wdata;
        end
      end
      // No gather while reads of the last one's vd are still to be accepted
      ports.issue_valid = issue_pending && probe_bundles == 0;
      if (issue_pending) begin
        ports.issue_vd        = 5'(issue_queue[0].vd);
        ports.issue_vs1       = 5'(issue_queue[0].vs1);
        ports.issue_vs2       = 5'(issue_queue[0].vs2);
        ports.issue_sew       = 2'(issue_queue[0].sew);
        ports.issue_vl        = 12'(issue_queue[0].vl);
        ports.issue_vta       = issue_queue[0].vta;
        ports.issue_ei16      = issue_queue[0].ei16;
        ports.issue_reshuffle = issue_queue[0].reshuffle;
        ports.issue_old_sew   = 2'(issue_queue[0].old_sew);
      end
      ports.issue_done_ready = done_ready_drive;
    endfunction

    function void core_step();
      bit in_reset = (ports.rst_core_n == 1'b0);
      if (in_reset && !core_reset_active) begin
        core_reset_active = 1'b1;
        core_reset_asserted();
      end
      if (!in_reset) core_reset_active = 1'b0;

      // Checks of this cycle
      if (checks_on) begin
        if (in_reset) begin
          check_reset_outputs();
        end else begin
          check_release_edges();
          check_arith_ready();
          check_read_data();
          check_lsu_responses();
        end
        check_completion();
      end

      // Requests for the next edge
      generate_traffic();
      generate_holds();
      drive_core_inputs();
      if (!in_reset) begin
        // A load-store read sees an arithmetic write of its own edge, an arithmetic read does not see a load-store write of its edge
        accept_arith_writes();
        accept_arith_reads();
        accept_lsu();
        accept_issue();
      end
    endfunction


    // ------------------------------------------------------------------------
    // Register ring
    // ------------------------------------------------------------------------



    ring_packet_t ring_queue    [$];
    ring_expect_t ring_expected [$];

    bit        ring_reset_active  = 1'b1;
    bit        ring_checks_on     = 1'b0;
    int        ring_ready_percent = 100;
    bit        ring_ready_drive   = 1'b0;
    bit        ring_stalled       = 1'b0;
    bit [24:0] ring_held          = '0;
    bit        control_enable [NODE_COUNT];
    bit [15:0] ring_tag_value [TAGS];
    bit        ring_tag_done  [TAGS];
    bit        ring_tag_lost  [TAGS];
    real       ring_tag_time  [TAGS];
    int        ring_next_tag  = 0;
    int        ring_packets   = 0;

    function int ring_new_tag();
      int tag = ring_next_tag;
      ring_next_tag       = (ring_next_tag + 1) % TAGS;
      ring_tag_done[tag]  = 1'b0;
      ring_tag_lost[tag]  = 1'b0;
      ring_tag_value[tag] = '0;
      return tag;
    endfunction

    function ring_expect_t ring_model_access(ring_packet_t packet);
      ring_expect_t result;
      int           node     = int'(packet.addr[7:5]);
      int           vreg = int'(packet.addr[4:0]);
      result.write = packet.write;
      result.addr  = packet.addr;
      result.data  = packet.data;
      result.mask  = 16'hffff;
      result.tag   = packet.tag;
      if (node < NODE_COUNT) begin
        if (packet.write) begin
          if (vreg == 1) control_enable[node] = packet.data[0];
        end else begin
          case (vreg)
            0:       result.data = node_id(node);
            1: begin
              result.data = {15'h0, control_enable[node]};
              result.mask = 16'hfffd;
            end
            2, 3, 4, 5: result.mask = 16'h0000;
            default: result.data = 16'h0;
          endcase
        end
      end
      return result;
    endfunction

    function void ring_reset_asserted();
      foreach (ring_expected[i]) begin
        if (ring_expected[i].tag >= 0) begin
          ring_tag_lost[ring_expected[i].tag] = 1'b1;
          ring_tag_done[ring_expected[i].tag] = 1'b1;
        end
      end
      ring_expected.delete();
      for (int n = 0; n < NODE_COUNT; n++) control_enable[n] = 1'b0;
      ring_stalled = 1'b0;
    endfunction

    function void ring_step();
      bit in_reset = (ports.rst_ring_n == 1'b0);
      if (in_reset && !ring_reset_active) begin
        ring_reset_active = 1'b1;
        ring_reset_asserted();
      end
      if (!in_reset) ring_reset_active = 1'b0;

      // Ring input ready after a ring reset rises at R4
      if (ring_checks_on && !in_reset && ring_release >= 0) begin
        if (ports.ring_cycle - ring_release < 4 && ports.ring_in_ready !== 1'b0)
          fail($sformatf("ring input ready at R%0d after the ring reset", ports.ring_cycle - ring_release));
        if (ports.ring_cycle - ring_release == 4) begin
          if (ports.ring_in_ready !== 1'b1) fail("ring input ready not up at R4 after the ring reset");
          ring_release = -1;
        end
      end

      // Output side
      ring_ready_drive = rng.chance(ring_ready_percent);
      if (ring_checks_on && in_reset) begin
        if (ports.ring_in_ready !== 1'b0 || ports.ring_out_valid !== 1'b0)
          fail($sformatf("ring port active in ring reset: in_ready %b out_valid %b", ports.ring_in_ready, ports.ring_out_valid));
      end else if (ring_checks_on) begin
        if (ports.ring_out_valid === 1'b1) begin
          bit [24:0] payload = {ports.ring_out_write, ports.ring_out_addr, ports.ring_out_data};
          if (ring_stalled && payload != ring_held)
            fail($sformatf("ring output changed while stalled: %h then %h", ring_held, payload));
          if (ring_ready_drive) begin
            if (ring_expected.size() == 0) begin
              fail($sformatf("ring output without an input: %h", payload));
            end else begin
              ring_expect_t expect_entry = ring_expected.pop_front();
              if (ports.ring_cycle < expect_entry.accepted + 4)
                fail($sformatf("ring packet out %0d ring edges after it entered, at least 4 specified",
                               ports.ring_cycle - expect_entry.accepted));
              if (ports.ring_out_write !== expect_entry.write || ports.ring_out_addr !== expect_entry.addr ||
                  ((ports.ring_out_data ^ expect_entry.data) & expect_entry.mask) != 0)
                fail($sformatf("ring output %b %h %h, expected %b %h %h mask %h", ports.ring_out_write, ports.ring_out_addr,
                               ports.ring_out_data, expect_entry.write, expect_entry.addr, expect_entry.data,
                               expect_entry.mask));
              if (expect_entry.tag >= 0) begin
                ring_tag_value[expect_entry.tag] = ports.ring_out_data;
                ring_tag_done[expect_entry.tag]  = 1'b1;
                ring_tag_time[expect_entry.tag]  = $realtime;
              end
              ring_packets++;
            end
            ring_stalled = 1'b0;
          end else begin
            ring_stalled = 1'b1;
            ring_held    = payload;
          end
        end else if (ports.ring_out_valid !== 1'b0) begin
          fail("ring output valid unknown");
        end else if (ring_stalled) begin
          fail("ring output valid dropped before it was taken");
          ring_stalled = 1'b0;
        end
      end
      ports.ring_out_ready = ring_ready_drive;

      // Input side
      ports.ring_in_valid = (ring_queue.size() > 0);
      if (ring_queue.size() > 0) begin
        ports.ring_in_write = ring_queue[0].write;
        ports.ring_in_addr  = ring_queue[0].addr;
        ports.ring_in_data  = ring_queue[0].data;
        if (!in_reset && ports.ring_in_ready === 1'b1) begin
          ring_packet_t packet = ring_queue.pop_front();
          ring_expect_t expect_entry = ring_model_access(packet);
          expect_entry.accepted = ports.ring_cycle + 1;
          ring_expected.push_back(expect_entry);
        end
      end
    endfunction


    // ------------------------------------------------------------------------
    // Test helpers
    // ------------------------------------------------------------------------

    bit [63:0] scratch [NUM_LANES][WORD_COUNT];

    task core_wait(int count);
      repeat (count) @(negedge ports.clk_core);
    endtask

    task ring_wait(int count);
      repeat (count) @(negedge ports.clk_ring);
    endtask

    function bit core_idle();
      for (int lane = 0; lane < NUM_LANES; lane++)
        if (arith_queue[lane].size() != 0 || lsu_queue[lane].size() != 0 || lsu_outstanding[lane].size() != 0)
          return 0;
      for (int p = 0; p < READ_PORT_COUNT; p++)
        if (read_expect[p].size() != 0) return 0;
      return !issue_pending && in_flight.size() == 0;
    endfunction

    task drain();
      @(negedge ports.clk_core);
      while (!core_idle()) @(negedge ports.clk_core);
    endtask

    task wait_gather();
      @(negedge ports.clk_core);
      while (issue_pending || in_flight.size() != 0) @(negedge ports.clk_core);
    endtask

    function void push_write(int lane, int vreg, int word, bit [63:0] value);
      arith_bundle_t bundle = '0;
      bundle.rd_tag   = {32'hffffffff, 32'hffffffff, 32'hffffffff};
      bundle.wr_valid = 1'b1;
      bundle.wr_addr  = word_address(vreg, word);
      bundle.wr_data  = value;
      arith_queue[lane].push_back(bundle);
    endfunction

    function void push_read(int lane, int vreg, int word, int tag);
      arith_bundle_t bundle = '0;
      bundle.rd_tag      = {32'hffffffff, 32'hffffffff, 32'(tag)};
      bundle.rd_valid[0] = 1'b1;
      bundle.rd_addr[0]  = word_address(vreg, word);
      arith_queue[lane].push_back(bundle);
    endfunction

    function void push_lsu(int lane, bit write, int vreg, int word, bit [63:0] value, int tag);
      lsu_request_t request;
      request.write = write;
      request.addr  = word_address(vreg, word);
      request.wdata = value;
      request.tag   = tag;
      lsu_queue[lane].push_back(request);
    endfunction

    // Layout width of a register written by the testbench, 0 for random bytes at no particular width
    function void declare_layout(int vreg, int width_bits);
      planned_layout[vreg]   = width_bits;
      registers.layout[vreg] = width_bits;
    endfunction

    function void write_scratch(int vreg, int width_bits);
      declare_layout(vreg, width_bits);
      for (int w = 0; w < WORD_COUNT; w++)
        for (int lane = 0; lane < NUM_LANES; lane++) push_write(lane, vreg, w, scratch[lane][w]);
    endfunction

    function void fill_scratch_random();
      for (int lane = 0; lane < NUM_LANES; lane++)
        for (int w = 0; w < WORD_COUNT; w++) scratch[lane][w] = rng.next();
    endfunction

    task write_random(int vreg, int width_bits = 0);
      fill_scratch_random();
      write_scratch(vreg, width_bits);
      drain();
    endtask

    // Element of a register image at element width eew_bits
    function void scratch_element(int index, int eew_bits, bit [63:0] value);
      int        per_word = 64 / eew_bits;
      int        lane     = index % NUM_LANES;
      int        slot     = index / NUM_LANES;
      int        word     = slot / per_word;
      int        offset   = (slot % per_word) * eew_bits;
      bit [63:0] mask     = (eew_bits == 64) ? '1 : ((64'h1 << eew_bits) - 1);
      scratch[lane][word] = (scratch[lane][word] & ~(mask << offset)) | ((value & mask) << offset);
    endfunction

    // Three reads a cycle per lane, on three consecutive words and so three banks
    function void push_register_check(int vreg, bit probe = 1'b0);
      for (int w = 0; w < WORD_COUNT; w += 3) begin
        for (int lane = 0; lane < NUM_LANES; lane++) begin
          arith_bundle_t bundle = '0;
          bundle.rd_tag = {32'hffffffff, 32'hffffffff, 32'hffffffff};
          bundle.probe  = probe;
          probe_bundles += probe;
          for (int j = 0; j < 3 && w + j < WORD_COUNT; j++) begin
            bundle.rd_valid[j] = 1'b1;
            bundle.rd_addr[j]  = word_address(vreg, w + j);
          end
          arith_queue[lane].push_back(bundle);
        end
      end
    endfunction

    task check_register(int vreg);
      push_register_check(vreg);
      drain();
    endtask

    task check_all_registers();
      for (int r = 0; r < REGISTER_COUNT; r++) push_register_check(r);
      drain();
    endtask

    // Every register random, half through the arithmetic write ports and half through the load-store unit
    task preload_all();
      for (int r = 0; r < REGISTER_COUNT / 2; r++) begin
        fill_scratch_random();
        write_scratch(r, 0);
      end
      for (int r = REGISTER_COUNT / 2; r < REGISTER_COUNT; r++) begin
        declare_layout(r, 0);
        for (int w = 0; w < WORD_COUNT; w++)
          for (int lane = 0; lane < NUM_LANES; lane++) push_lsu(lane, 1'b1, r, w, rng.next(), -1);
      end
      drain();
    endtask

    function void present(gather_t command);
      issue_queue.push_back(command);
      issue_pending = 1'b1;
    endfunction

    // Reshuffle of a register from the width the dispatcher holds for it. The fields that a reshuffle
    // ignores get random values.
    task reshuffle(int vreg, int width_bits);
      gather_t command;
      command.reshuffle = 1'b1;
      command.vd        = vreg;
      command.sew       = $clog2(width_bits / 8);
      command.old_sew   = $clog2(((planned_layout[vreg] == 0) ? 64 : planned_layout[vreg]) / 8);
      command.vs1       = rng.below(REGISTER_COUNT);
      command.vs2       = rng.below(REGISTER_COUNT);
      command.vl        = rng.below(4096);
      command.vta       = rng.chance(50);
      command.ei16      = rng.chance(50);
      planned_layout[vreg] = width_bits;
      reshuffles_issued++;
      present(command);
    endtask

    // The dispatcher's rule: vs2 and vd at SEW, the index group at its EEW, each reshuffled first when
    // it is laid out at another width. A register of random bytes takes the width as it is. A reserved
    // gather plans nothing, and every gather that needs one register at two widths is reserved, so the
    // conflict below means that gather_reserved has missed a case.
    // With alone set, the gather waits for its reshuffles to complete, so that it is accepted with no
    // command ahead and its C is its own.
    task issue(int vd, int vs1, int vs2, int sew, int vl, bit vta, bit ei16, bit alone = 1'b0);
      gather_t command;
      int      operands [$];
      int      widths   [$];
      int      reshuffles = reshuffles_issued;
      command = '{vd: vd, vs1: vs1, vs2: vs2, sew: sew, vl: vl, vta: vta, ei16: ei16, reshuffle: 1'b0, old_sew: 0};
      if (!gather_reserved(vd, vs1, vs2, sew, vl, ei16) && vl > 0) begin
        operands = '{vs2, vd};
        widths   = '{sew_bits(sew), sew_bits(sew)};
        for (int g = 0; g < (two_register_index(sew, ei16) ? 2 : 1); g++) begin
          operands.push_back(vs1 + g);
          widths.push_back(ei16 ? 16 : sew_bits(sew));
        end
        foreach (operands[a])
          foreach (operands[b])
            if (operands[a] == operands[b] && widths[a] != widths[b]) begin
              fail($sformatf("legal gather vd %0d vs1 %0d vs2 %0d sew %0d ei16 %0d needs v%0d at %0d and %0d bits", vd, vs1,
                             vs2, sew_bits(sew), ei16, operands[a], widths[a], widths[b]));
              return;
            end
        foreach (operands[a]) begin
          if (planned_layout[operands[a]] == 0) declare_layout(operands[a], widths[a]);
          else if (planned_layout[operands[a]] != widths[a]) reshuffle(operands[a], widths[a]);
        end
        planned_layout[vd] = sew_bits(sew);
      end
      if (alone && reshuffles_issued != reshuffles) wait_gather();
      present(command);
    endtask

    task run_gather(int vd, int vs1, int vs2, int sew, int vl, bit vta, bit ei16);
      issue(vd, vs1, vs2, sew, vl, vta, ei16, 1'b1);
      wait_gather();
    endtask

    // Index register images
    function bit [63:0] index_limit(int sew, bit ei16);
      int eew = ei16 ? 16 : sew_bits(sew);
      return (eew == 64) ? 64'hffff_ffff_ffff_ffff : ((64'h1 << eew) - 1);
    endfunction

    function bit [63:0] random_span(int sew, bit ei16);
      bit [63:0] top = index_limit(sew, ei16);
      return (top < 64'(vlmax(sew))) ? top + 1 : 64'(vlmax(sew));
    endfunction

    function bit [63:0] random_in_range(int sew, bit ei16);
      return 64'(rng.below(int'(random_span(sew, ei16))));
    endfunction

    // Indices at and near the bound, and above it with in-range low bits
    function bit [63:0] special_index(int choice, int sew, bit ei16);
      bit [63:0] limit = 64'(vlmax(sew));
      bit [63:0] top   = index_limit(sew, ei16);
      bit [63:0] value;
      case (choice % 10)
        0: value = limit - 1;
        1: value = limit;
        2: value = limit + 1;
        3: value = 2 * limit;
        4: value = (top >> 1) + 1 + 3;
        5: value = top;
        6: value = 0;
        7: value = 64'h1_0000_0005;
        8: value = (top >> 1) + limit - 1;
        default: value = limit + 64'(rng.below(8));
      endcase
      if (value > top) value = random_in_range(sew, ei16);
      return value;
    endfunction

    // Lane whose own indices are all at or above VLMAX in pattern 7, and owner of every other element
    int zero_lane = 0;

    function bit [63:0] zero_index(int sew, bit ei16);
      bit [63:0] limit = 64'(vlmax(sew));
      bit [63:0] top   = index_limit(sew, ei16);
      bit [63:0] value = rng.chance(25) ? top - 64'(rng.below(4)) : limit + 64'(rng.below(4096));
      return (value > top) ? top : value;
    endfunction

    // Index group of one or two registers
    task write_index_group(int vs1, int sew, bit ei16, int pattern);
      int eew    = ei16 ? 16 : sew_bits(sew);
      int groups = two_register_index(sew, ei16) ? 2 : 1;
      int count  = NUM_LANES * WORD_COUNT * (64 / eew);
      for (int g = 0; g < groups; g++) begin
        fill_scratch_random();
        for (int e = 0; e < count; e++) begin
          int        i = g * count + e;
          bit [63:0] value;
          case (pattern)
            0: value = (i < 16 || i % 7 == 0) ? special_index(i + 3 * g, sew, ei16) : random_in_range(sew, ei16);
            1: value = (i < 16 || i % 5 == 0) ? special_index(i + 5, sew, ei16) : random_in_range(sew, ei16);
            2: value = random_in_range(sew, ei16);
            3: value = 64'(i % vlmax(sew));
            4: value = 0;
            6: value = 64'((3 * i + 1) % NUM_LANES + NUM_LANES * rng.below(int'(random_span(sew, ei16)) / 8));
            7: value = (i % NUM_LANES == zero_lane) ? zero_index(sew, ei16)
                                                    : 64'(zero_lane + NUM_LANES * rng.below(int'(random_span(sew, ei16)) / 8));
            8: value = 64'(vlmax(sew) - 1 - i % vlmax(sew));
            default: value = (rng.chance(15)) ? special_index(rng.below(10), sew, ei16) : random_in_range(sew, ei16);
          endcase
          scratch_element(e, eew, value);
        end
        write_scratch(vs1 + g, eew);
      end
      drain();
    endtask

    // Ring packet queued without waiting
    function int ring_post(bit write, bit [7:0] addr, bit [15:0] data);
      ring_packet_t packet;
      int           tag = ring_new_tag();
      packet.write = write;
      packet.addr  = addr;
      packet.data  = data;
      packet.tag   = tag;
      ring_queue.push_back(packet);
      return tag;
    endfunction

    // Ring access, waiting for the packet to come out
    task ring_access(bit write, bit [7:0] addr, bit [15:0] data, output bit [15:0] result);
      int tag = ring_post(write, addr, data);
      while (!ring_tag_done[tag]) @(negedge ports.clk_ring);
      if (ring_tag_lost[tag]) fail($sformatf("ring packet to %h lost", addr));
      result = ring_tag_value[tag];
    endtask

    function bit [7:0] ring_address(int node, int vreg);
      return {3'(node), 5'(vreg)};
    endfunction

    task set_count_enable(int node, bit enable);
      bit [15:0] result;
      ring_access(1'b1, ring_address(node, 1), {15'h0, enable}, result);
      counters.enabled[node] = enable;
    endtask

    bit [15:0] holding [NODE_COUNT][COUNTER_COUNT];

    task snapshot(int node);
      bit [15:0] result;
      int        polls = 0;
      ring_access(1'b1, ring_address(node, 1), {14'h0, 1'b1, control_enable[node]}, result);
      do begin
        ring_access(1'b0, ring_address(node, 1), 16'h0, result);
        polls++;
      end while (result[1] && polls < 200);
      if (result[1]) fail($sformatf("snapshot of node %0d never completed", node));
      for (int c = 0; c < COUNTER_COUNT; c++) ring_access(1'b0, ring_address(node, 2 + c), 16'h0, holding[node][c]);
    endtask

    task check_counter(int node, int counter, int expected);
      if (holding[node][counter] !== 16'(expected))
        fail($sformatf("node %0d counter %0d: %0d, expected %0d", node, counter, holding[node][counter],
                       16'(expected)));
    endtask

    task check_snapshot_exact(int node);
      snapshot(node);
      if (node == TOP_NODE) begin
        check_counter(node, 0, counters.value[node][0]);
        check_counter(node, 3, counters.value[node][3]);
      end else begin
        check_counter(node, 0, counters.value[node][0]);
        check_counter(node, 2, counters.value[node][2]);
      end
    endtask

    // ------------------------------------------------------------------------
    // Reset and start
    // ------------------------------------------------------------------------

    task start_bench();
      ports.rst_core_n = 1'b0;
      ports.rst_ring_n = 1'b0;
      ring_wait(4);
      @(negedge ports.clk_core);
      checks_on      = 1'b1;
      ring_checks_on = 1'b1;
      core_wait(2);
      @(negedge ports.clk_ring);
      ports.rst_ring_n   = 1'b1;
      ring_release = ports.ring_cycle;
      @(negedge ports.clk_core);
      ports.rst_core_n   = 1'b1;
      core_release = ports.cycle;
      while (!arith_ready_up || ports.issue_ready !== 1'b1) @(negedge ports.clk_core);
    endtask

    task finish_bench();
      check_all_registers();
      while (ring_queue.size() != 0 || ring_expected.size() != 0) @(negedge ports.clk_ring);
      $display("FIGURE cycles %0d", ports.cycle);
      $display("summary: %0d commands completed, %0d reshuffles issued, %0d abandoned, %0d reads, %0d writes, %0d load-store, %0d ring packets",
               completions, reshuffles_issued, abandoned, arith_reads_done, arith_writes_done, lsu_done, ring_packets);
      if (errors == 0) $display("BENCH PASS");
      else             $display("BENCH FAIL");
      $finish;
    endtask

  endclass

endpackage
