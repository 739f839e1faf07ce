// ============================================================================
// vxb_tests_pkg.sv
// Test sequences of the testbench runs
// ============================================================================

package vxb_tests_pkg;
  import vxb_pkg::*;
  import vxb_ref_pkg::*;
  import vxb_env_pkg::*;

  class vxb_tests extends vxb_env;

    function new(virtual vxb_tb_if ports, string test_name, int seed);
      super.new(ports, test_name, seed);
    endfunction

    // ------------------------------------------------------------------------
    // Tests
    // ------------------------------------------------------------------------

    // Register sets of the traffic generator
    function bit [31:0] register_set(int first, int last);
      bit [31:0] set = '0;
      for (int r = first; r <= last; r++) set[r] = 1'b1;
      return set;
    endfunction

    // ------------------------------------------------------------------------
    // Every SEW, both index widths, lengths and tail policies
    // ------------------------------------------------------------------------

    task test_gather();
      int count = 0;
      preload_all();
      for (int sew = 0; sew < 4; sew++) begin
        for (int ei16 = 0; ei16 < 2; ei16++) begin
          int limit      = vlmax(sew);
          int lengths[8] = '{0, 1, 3, 7, 13, limit / 2 + 3, limit - 1, limit};
          write_index_group(2, sew, ei16[0], 0);
          write_index_group(4, sew, ei16[0], 1);
          write_random(6);
          foreach (lengths[k]) begin
            for (int vta = 0; vta < 2; vta++) begin
              int vd = 8 + count % 8;
              count++;
              write_random(vd);
              run_gather(vd, (vta != 0) ? 4 : 2, 6, sew, lengths[k], vta[0], ei16[0]);
              check_register(vd);
            end
          end

          // Index register used as data too, where one layout serves both
          if (!ei16[0] || sew == 1) begin
            run_gather(16, 2, 2, sew, limit / 3, 1'b0, ei16[0]);
            check_register(16);
          end
          if (two_register_index(sew, ei16[0])) begin
            run_gather(17, 4, 6, sew, limit - 9, 1'b1, 1'b1);
            check_register(17);
          end
          for (int r = 2; r <= 6; r++) push_register_check(r);
          drain();
        end
      end

      // Each lane in turn with only zero elements of its own, while it owns every other element. Its
      // bank responses hold the response output, so its four zero slots fill and its index reads stop.
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        int sew  = (lane + 1) % 4;
        bit ei16 = (sew == 0) || (lane >= 4);
        zero_lane = lane;
        write_index_group(2, sew, ei16, 7);
        write_random(8);
        run_gather(8, 2, 6, sew, 128, lane[0], ei16);
        check_register(8);
      end
    endtask

    // ------------------------------------------------------------------------
    // Reserved encodings and vl = 0
    // ------------------------------------------------------------------------

    task test_reserved();
      int layout_before [REGISTER_COUNT];
      int reshuffles_before;
      preload_all();
      write_index_group(2, 0, 1'b1, 2);
      write_index_group(6, 1, 1'b1, 2);
      done_ready_percent = 50;

      // vd on vs2, on the index group, odd vs1 of a two-register group
      run_gather(5, 2, 5, 2, 100, 1'b0, 1'b0);
      run_gather(2, 2, 7, 1, 50, 1'b1, 1'b0);
      run_gather(2, 2, 7, 0, 10, 1'b0, 1'b1);
      run_gather(3, 2, 7, 0, 10, 1'b1, 1'b1);
      run_gather(9, 3, 7, 0, 10, 1'b0, 1'b1);
      run_gather(9, 31, 7, 0, 2048, 1'b1, 1'b1);
      run_gather(7, 2, 7, 3, 0, 1'b0, 1'b0);

      // vl above VLMAX at every SEW
      for (int sew = 0; sew < 4; sew++) begin
        run_gather(9, 2, 7, sew, vlmax(sew) + 1, 1'b0, 1'b0);
        run_gather(10, 2, 7, sew, 4095, 1'b1, 1'b1);
      end

      // vl = 0 writes nothing and reports no error
      for (int sew = 0; sew < 4; sew++) begin
        run_gather(11, 2, 7, sew, 0, sew[0], sew[1]);
      end
      for (int r = 2; r <= 11; r++) push_register_check(r);
      drain();

      // vs2 in a 16-bit index group at SEW 8, 32 and 64
      foreach (layout_before[r]) layout_before[r] = planned_layout[r];
      reshuffles_before = reshuffles_issued;
      run_gather(9, 2, 2, 0, 2048, 1'b1, 1'b1);
      run_gather(10, 2, 3, 0, 700, 1'b0, 1'b1);
      run_gather(11, 2, 3, 0, 0, 1'b1, 1'b1);
      run_gather(9, 6, 6, 2, 512, 1'b0, 1'b1);
      run_gather(10, 6, 6, 3, 37, 1'b1, 1'b1);
      run_gather(11, 6, 6, 2, 0, 1'b0, 1'b1);
      if (reshuffles_issued != reshuffles_before)
        fail($sformatf("%0d reshuffles planned for reserved gathers", reshuffles_issued - reshuffles_before));
      foreach (layout_before[r])
        if (planned_layout[r] != layout_before[r] || registers.layout[r] != layout_before[r])
          fail($sformatf("reserved gathers moved v%0d from a layout width of %0d to %0d, model %0d", r,
                         layout_before[r], planned_layout[r], registers.layout[r]));
      for (int r = 2; r <= 11; r++) push_register_check(r);
      drain();

      // Neighbours of reserved encodings that are legal
      run_gather(7, 6, 8, 1, 300, 1'b0, 1'b1);
      check_register(7);
      run_gather(12, 7, 8, 2, 100, 1'b1, 1'b1);
      check_register(12);
      run_gather(13, 7, 8, 0, 200, 1'b0, 1'b0);
      check_register(13);
      run_gather(14, 2, 8, 0, 2048, 1'b1, 1'b1);
      check_register(14);
      run_gather(15, 9, 14, 3, 5, 1'b0, 1'b0);
      check_register(15);

      // vs2 on the index register at SEW 16, or beside a 16-bit index group
      run_gather(16, 6, 6, 1, 1000, 1'b0, 1'b1);
      check_register(16);
      run_gather(17, 2, 4, 0, 1500, 1'b1, 1'b1);
      check_register(17);
      run_gather(18, 2, 1, 0, 2048, 1'b0, 1'b1);
      check_register(18);
      run_gather(19, 6, 7, 2, 200, 1'b1, 1'b1);
      check_register(19);
      run_gather(20, 6, 6, 3, 256, 1'b0, 1'b0);
      check_register(20);
      for (int r = 1; r <= 7; r++) push_register_check(r);
      drain();
    endtask

    // ------------------------------------------------------------------------
    // Dependent gathers presented back to back
    // ------------------------------------------------------------------------

    task dependent_pair(int sew, bit ei16, int a_vd, int a_vs1, int a_vs2,
                                  int b_vd, int b_vs1, int b_vs2, int vl);
      issue(a_vd, a_vs1, a_vs2, sew, vl, 1'b0, ei16);
      issue(b_vd, b_vs1, b_vs2, sew, vl, 1'b1, ei16);
      wait_gather();
      push_register_check(a_vd);
      push_register_check(b_vd);
      drain();
    endtask

    task test_dependent();
      int sews [4] = '{0, 1, 2, 3};
      preload_all();
      done_ready_percent = 60;
      foreach (sews[k]) begin
        int sew   = sews[k];
        bit ei16  = (k % 2 == 1);
        int limit = vlmax(sew);
        int group = two_register_index(sew, ei16) ? 2 : 1;

        // A = vrgather v8, v1, v2 then B = vrgather v2, v3, v4. The destinations get random bytes first,
        // so that no reshuffle falls between the two gathers of a pair.
        write_index_group(16, sew, ei16, 2);
        write_index_group(20, sew, ei16, 5);
        write_random(2);
        write_random(4);
        for (int vd = 8; vd <= 14; vd++) write_random(vd);
        if (group == 1) begin
          write_index_group(1, sew, ei16, 2);
          write_index_group(3, sew, ei16, 5);
          dependent_pair(sew, ei16, 8, 1, 2, 2, 3, 4, limit);
        end else begin
          dependent_pair(sew, ei16, 8, 16, 2, 2, 20, 4, limit);
        end

        // B reads A's result as data
        dependent_pair(sew, ei16, 8, 16, 4, 9, 20, 8, limit - 5);

        // B takes A's result as its indices
        write_index_group(24, sew, 1'b0, 2);
        issue(10, 16, 24, sew, limit, 1'b1, ei16);
        issue(11, 10, 4, sew, limit, 1'b0, 1'b0);
        wait_gather();
        push_register_check(10);
        push_register_check(11);
        drain();

        // Both write one vreg, and a chain of three
        dependent_pair(sew, ei16, 12, 16, 4, 12, 20, 2, limit / 2 + 1);
        issue(13, 16, 2, sew, limit, 1'b0, ei16);
        issue(14, 20, 13, sew, limit - 1, 1'b0, ei16);
        issue(2, 16, 14, sew, limit, 1'b1, ei16);
        wait_gather();
        for (int r = 12; r <= 14; r++) push_register_check(r);
        push_register_check(2);
        drain();
      end
    endtask

    // ------------------------------------------------------------------------
    // Operand and load-store traffic against gathers, order on one word
    // ------------------------------------------------------------------------

    // Every bank of a lane by the arithmetic ports for a number of cycles
    function void push_saturation(int lane, int cycles, bit [31:0] set);
      for (int c = 0; c < cycles; c++) begin
        arith_bundle_t bundle = '0;
        int            first  = rng.below(NUM_BANKS);
        bundle.rd_tag = {32'hffffffff, 32'hffffffff, 32'hffffffff};
        for (int j = 0; j < 3; j++) begin
          bundle.rd_valid[j] = 1'b1;
          bundle.rd_addr[j]  = pick_address_in_bank(set, (first + j) % NUM_BANKS);
        end
        bundle.wr_valid = 1'b1;
        bundle.wr_addr  = pick_address_in_bank(set, (first + 3) % NUM_BANKS);
        bundle.wr_data  = rng.next();
        arith_queue[lane].push_back(bundle);
      end
    endfunction

    task wait_tag_accepted(int tag);
      while (tag_accept[tag] < 0) @(negedge ports.clk_core);
    endtask

    task wait_tag_done(int tag);
      while (!tag_done[tag]) @(negedge ports.clk_core);
    endtask

    task order_on_one_word(int lane, int vreg, int word);
      int        tag;
      int        read_tag;
      bit [63:0] lsu_value;
      bit [63:0] arith_value;

      // Arithmetic write, then a load-store read at the same edge and at the next
      push_write(lane, vreg, word, rng.next());
      push_lsu(lane, 1'b0, vreg, word, '0, -1);
      drain();
      push_write(lane, vreg, word, rng.next());
      core_wait(1);
      push_lsu(lane, 1'b0, vreg, word, '0, -1);
      drain();

      // Load-store read, then arithmetic writes before its response
      tag = new_tag();
      push_lsu(lane, 1'b0, vreg, word, '0, tag);
      wait_tag_accepted(tag);
      push_write(lane, vreg, word, rng.next());
      push_write(lane, vreg, word, rng.next());
      drain();

      // Load-store write, arithmetic reads before and after its response
      tag = new_tag();
      push_lsu(lane, 1'b1, vreg, word, rng.next(), tag);
      wait_tag_accepted(tag);
      for (int c = 0; c < 6; c++) push_read(lane, vreg, word, -1);
      wait_tag_done(tag);
      read_tag = new_tag();
      push_read(lane, vreg, word, read_tag);
      drain();
      if (tag_accept[read_tag] <= tag_finish[tag])
        fail("read after the load-store response was accepted too early to test order");

      // Load-store write then read of one word keep their order
      push_lsu(lane, 1'b1, vreg, word, rng.next(), -1);
      push_lsu(lane, 1'b0, vreg, word, '0, -1);
      drain();

      // Load-store write and an arithmetic write before its response: either may stay
      lsu_value   = rng.next();
      arith_value = rng.next();
      tag = new_tag();
      push_lsu(lane, 1'b1, vreg, word, lsu_value, tag);
      wait_tag_accepted(tag);
      push_write(lane, vreg, word, arith_value);
      drain();
      read_tag = new_tag();
      push_read(lane, vreg, word, read_tag);
      drain();
      if (tag_value[read_tag] !== lsu_value && tag_value[read_tag] !== arith_value)
        fail($sformatf("lane %0d reg %0d word %0d: %016h after load-store %016h and arithmetic %016h writes",
                       lane, vreg, word, tag_value[read_tag], lsu_value, arith_value));
      registers.write_word(vreg, lane, word, tag_value[read_tag]);

      // Arithmetic write after the load-store response wins
      tag = new_tag();
      push_lsu(lane, 1'b1, vreg, word, rng.next(), tag);
      wait_tag_done(tag);
      push_write(lane, vreg, word, rng.next());
      drain();
      push_read(lane, vreg, word, -1);
      drain();
    endtask

    task test_traffic();
      preload_all();

      // Gathers with moderate traffic on other registers
      for (int k = 0; k < 6; k++) begin
        int sew  = k % 4;
        bit ei16 = (k >= 3);
        write_index_group(20, sew, ei16, 5);
        write_random(23);
        arith_registers = (k % 2 == 0) ? register_set(0, 9) : register_set(10, 19);
        lsu_registers   = (k % 2 == 0) ? register_set(10, 19) : register_set(0, 9);
        arith_percent   = 20 + 15 * k;
        lsu_percent     = 60;
        traffic_on      = 1'b1;
        run_gather(24 + k % 2, 20, 23, sew, vlmax(sew) - k, k[0], ei16);
        traffic_on = 1'b0;
        drain();
        check_register(24 + k % 2);
      end

      // Arithmetic ports take every bank of lanes 0 and 5 while a gather runs
      write_index_group(20, 0, 1'b1, 5);
      issue(26, 20, 23, 0, 2048, 1'b0, 1'b1);
      while (issue_pending) @(negedge ports.clk_core);
      core_wait(20);
      push_saturation(0, 60, register_set(0, 9));
      push_saturation(5, 60, register_set(0, 9));
      for (int lane = 0; lane < NUM_LANES; lane++) push_lsu(lane, 1'b1, 12, lane, rng.next(), -1);
      wait_gather();
      drain();
      check_register(26);

      // Order of operand and load-store accesses on one word
      for (int lane = 0; lane < NUM_LANES; lane += 3) order_on_one_word(lane, 7 + lane, 5 + lane);
    endtask

    // ------------------------------------------------------------------------
    // Register ring: identities, mode bits, counters
    // ------------------------------------------------------------------------

    task snapshot_all();
      for (int node = 0; node < NODE_COUNT; node++) snapshot(node);
    endtask

    task check_all_counters_exact();
      for (int pair = 0; pair < 4; pair++) begin
        check_counter(pair, 0, counters.value[pair][0]);
        check_counter(pair, 2, counters.value[pair][2]);
      end
      check_counter(TOP_NODE, 0, counters.value[TOP_NODE][0]);
      check_counter(TOP_NODE, 3, counters.value[TOP_NODE][3]);
    endtask

    bit [15:0] marked [NODE_COUNT][COUNTER_COUNT];

    task mark_counters();
      snapshot_all();
      marked = holding;
    endtask

    task check_counter_change(int node, int counter, int expected);
      bit [15:0] change = holding[node][counter] - marked[node][counter];
      if (change !== 16'(expected))
        fail($sformatf("node %0d counter %0d moved by %0d, expected %0d", node, counter, change, 16'(expected)));
    endtask

    // Conflict cycles per lane and crossbar losses since mark_counters, all exact
    task check_event_changes(int conflicts [NUM_LANES], int request_losses, int response_losses);
      snapshot_all();
      check_all_counters_exact();
      for (int lane = 0; lane < NUM_LANES; lane++) check_counter_change(lane / 2, 1 + 2 * (lane % 2), conflicts[lane]);
      check_counter_change(TOP_NODE, 1, request_losses);
      check_counter_change(TOP_NODE, 2, response_losses);
    endtask

    // Index words 0 and 1 of every lane at SEW 8, each index owned by one lane and in word 0 of vs2
    task write_owner_indices(int vs1, int owner);
      declare_layout(vs1, 8);
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        for (int w = 0; w < 2; w++) begin
          bit [63:0] value = '0;
          for (int b = 0; b < 8; b++) value[8*b +: 8] = 8'(owner + NUM_LANES * rng.below(8));
          push_write(lane, vs1, w, value);
        end
      end
      drain();
    endtask

    task test_ring();
      int        conflicts [NUM_LANES];
      bit [15:0] result;
      bit [15:0] losses_before;
      bit [15:0] conflicts_before;
      preload_all();
      ring_ready_percent = 60;

      // Identity, mode bits and unused addresses of every node
      for (int node = 0; node < 8; node++) begin
        ring_access(1'b0, ring_address(node, 0), 16'ha5c3, result);
        ring_access(1'b0, ring_address(node, 1), 16'h5a3c, result);
        ring_access(1'b0, ring_address(node, 6), 16'h1234, result);
        ring_access(1'b0, ring_address(node, 31), 16'hffff, result);
        ring_access(1'b1, ring_address(node, 0), 16'hffff, result);
        ring_access(1'b1, ring_address(node, 3), 16'hffff, result);
        ring_access(1'b1, ring_address(node, 17), 16'hffff, result);
        ring_access(1'b0, ring_address(node, 0), 16'h0000, result);
        ring_access(1'b0, ring_address(node, 17), 16'h0000, result);
      end
      for (int node = 0; node < NODE_COUNT; node++) begin
        for (int c = 0; c < COUNTER_COUNT; c++) begin
          ring_access(1'b0, ring_address(node, 2 + c), 16'h0, result);
          if (result !== 16'h0) fail($sformatf("node %0d holding vreg %0d is %0d before any snapshot", node, c, result));
        end
      end

      // Counting off: snapshots stay zero
      write_index_group(2, 2, 1'b0, 2);
      write_random(6);
      run_gather(8, 2, 6, 2, 300, 1'b1, 1'b0);
      snapshot_all();
      check_all_counters_exact();
      for (int node = 0; node < NODE_COUNT; node++)
        for (int c = 0; c < 4; c++) check_counter(node, c, 0);

      // CONTROL writes change their own node only
      for (int node = NODE_COUNT - 1; node > 0; node--) begin
        set_count_enable(node, 1'b1);
        for (int other = 0; other < node; other++) ring_access(1'b0, ring_address(other, 1), 16'h0, result);
      end

      // Mode bits written and read back in every node
      for (int node = 0; node < NODE_COUNT; node++) set_count_enable(node, 1'b1);
      for (int node = 0; node < NODE_COUNT; node++) ring_access(1'b0, ring_address(node, 1), 16'h0, result);

      // Identity gather: no arbitration losses at either crossbar. The counted gathers below get their
      // vs2 and vd written anew, so that no reshuffle is counted.
      write_index_group(10, 3, 1'b0, 3);
      write_random(6);
      run_gather(12, 10, 6, 3, 256, 1'b1, 1'b0);
      snapshot_all();
      check_all_counters_exact();
      check_counter(TOP_NODE, 1, 0);
      check_counter(TOP_NODE, 2, 0);

      // Every index on lane 0: requests collide, responses do not
      write_index_group(10, 2, 1'b0, 4);
      write_random(6);
      write_random(12);
      run_gather(12, 10, 6, 2, 200, 1'b0, 1'b0);
      losses_before = holding[TOP_NODE][1];
      snapshot_all();
      check_all_counters_exact();
      if (holding[TOP_NODE][1] <= losses_before) fail("no request arbitration loss counted");
      check_counter(TOP_NODE, 2, 0);

      // Lane 0 banks taken by the arithmetic ports while requests wait there
      conflicts_before = holding[0][1];
      write_index_group(10, 0, 1'b1, 4);
      write_random(6);
      write_random(12);
      issue(12, 10, 6, 0, 600, 1'b1, 1'b1);
      while (issue_pending) @(negedge ports.clk_core);
      core_wait(15);
      push_saturation(0, 80, register_set(20, 29));
      wait_gather();
      drain();
      snapshot_all();
      check_all_counters_exact();
      if (holding[0][1] <= conflicts_before) fail("no bank conflict counted in lane 0");

      // Exact conflict cycles, one element per lane. The arithmetic ports read its source bank (bank 2
      // or 3 of v6) up to edge ISSUE_TO_INDEX + 3 + c, and the request is queued at ISSUE_TO_INDEX + 4,
      // so it waits exactly c cycles. Index reads and the destination write use banks 0 and 1. Every c
      // is below 16, the wait at which the planned ECO forces a grant.
      fill_scratch_random();
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        conflicts[lane] = 3 + (5 * lane) % 11;
        scratch_element(lane, 64, 64'(lane + NUM_LANES * (lane % 2)));
      end
      write_scratch(16, 64);
      drain();
      write_random(6);
      mark_counters();
      hold_registers = register_set(20, 29);
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        hold_bank[lane] = (lane % 2 + 6) % NUM_BANKS;
        hold_last[lane] = ISSUE_TO_INDEX + 3 + conflicts[lane];
      end
      run_gather(17, 16, 6, 3, 8, 1'b1, 1'b0);
      drain();
      check_register(17);
      check_event_changes(conflicts, 0, 0);

      // Exact response losses. Lane d takes its first element from lane d+4 (mod 8) and its second from
      // itself, and lanes 4 to 7 wait one cycle for their first bank. Their responses then meet those
      // of lanes 0 to 3 at destinations 0 to 3, one loss each.
      fill_scratch_random();
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        conflicts[lane] = (lane >= 4) ? 1 : 0;
        scratch_element(lane, 64, 64'((lane + 4) % NUM_LANES));
        scratch_element(lane + NUM_LANES, 64, 64'(lane + NUM_LANES));
      end
      write_scratch(16, 64);
      drain();
      mark_counters();
      for (int lane = 4; lane < NUM_LANES; lane++) begin
        hold_bank[lane] = 6 % NUM_BANKS;
        hold_last[lane] = ISSUE_TO_INDEX + 4;
      end
      run_gather(17, 16, 6, 3, 16, 1'b1, 1'b0);
      drain();
      check_register(17);
      check_event_changes(conflicts, 0, 4);

      // Exact request losses and their wrap. Eight sources send 16 requests each to one owner, and the
      // round-robin arbiter serves one a cycle: 15 rounds of 7 losses and a last one of 28, 868 in all.
      // The owner's source bank (bank 2) is never taken by its index reads or destination writes (banks
      // 0 and 1), so its queue credits never run out. 76 gathers pass 65535.
      write_random(6);
      mark_counters();
      for (int k = 0; k < 76; k++) begin
        write_owner_indices(16, k % NUM_LANES);
        run_gather(24, 16, 6, 0, 128, k[0], 1'b0);
      end
      drain();
      check_register(24);
      for (int lane = 0; lane < NUM_LANES; lane++) conflicts[lane] = 0;
      check_event_changes(conflicts, 76 * 868, 0);

      // SNAPSHOT written again through a running copy
      for (int node = 0; node < NODE_COUNT; node++) begin
        int polls = 0;
        snapshot(node);
        for (int k = 0; k < 16; k++) void'(ring_post(1'b1, ring_address(node, 1), {14'h0, k % 3 != 2, 1'b1}));
        while (ring_queue.size() != 0 || ring_expected.size() != 0) @(negedge ports.clk_ring);
        do begin
          ring_access(1'b0, ring_address(node, 1), 16'h0, result);
          polls++;
        end while (result[1] && polls < 200);
        if (result !== 16'h0001) fail($sformatf("node %0d CONTROL %h after repeated SNAPSHOT writes", node, result));
        for (int c = 0; c < COUNTER_COUNT; c++) begin
          ring_access(1'b0, ring_address(node, 2 + c), 16'h0, result);
          if (result !== holding[node][c])
            fail($sformatf("node %0d counter %0d: %0d after repeated SNAPSHOT writes, %0d before", node, c, result,
                           holding[node][c]));
        end
      end

      // Reserved encodings are counted as errors
      run_gather(6, 2, 6, 1, 10, 1'b0, 1'b0);
      run_gather(9, 3, 6, 0, 10, 1'b0, 1'b1);
      snapshot(TOP_NODE);
      check_counter(TOP_NODE, 3, counters.value[TOP_NODE][3]);

      // Counting off again: nothing moves
      for (int node = 0; node < NODE_COUNT; node++) set_count_enable(node, 1'b0);
      run_gather(8, 2, 6, 2, 300, 1'b0, 1'b0);
      snapshot_all();
      check_all_counters_exact();

      // CONTROL write held at a full ring
      held_control_write();
    endtask

    // A plain store to the percentage here did not reach the ring driver in the simulator, which kept its
    // 60 percent ready, so the stores go through this task.
    task set_ring_ready(int percent);
      ring_ready_percent = percent;
      ring_wait(1);
    endtask

    // A node acts on a packet when the packet enters it. With ring_out stalled the five two-entry nodes
    // fill, and a write of COUNT_ENABLE = 1 to node 0 then waits at ring_in through a whole gather, which
    // must not be counted.
    task held_control_write();
      int tag;
      set_ring_ready(0);
      repeat (2 * NODE_COUNT) void'(ring_post(1'b0, ring_address(TOP_NODE, 0), 16'h0));
      ring_wait(12 + 2 * NODE_COUNT);
      if (ring_queue.size() != 0) fail("the stalled ring took fewer than two packets a node");
      tag = ring_post(1'b1, ring_address(0, 1), 16'h0001);
      ring_wait(12);
      if (ring_queue.size() != 1) fail("CONTROL write taken by a full ring");
      run_gather(8, 2, 6, 2, 300, 1'b1, 1'b0);
      drain();
      if (ring_queue.size() != 1) fail("CONTROL write taken while the ring was stalled");

      set_ring_ready(60);
      while (!ring_tag_done[tag]) @(negedge ports.clk_ring);
      counters.enabled[0] = 1'b1;
      snapshot(0);
      check_counter(0, 0, counters.value[0][0]);
      check_counter(0, 2, counters.value[0][2]);
      set_count_enable(0, 1'b0);
    endtask

    // ------------------------------------------------------------------------
    // Core reset alone, with a request held on every port
    // ------------------------------------------------------------------------

    function void hold_every_port();
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        arith_bundle_t bundle = '0;
        int            word   = lane;
        bundle.rd_tag = {32'hffffffff, 32'hffffffff, 32'hffffffff};
        for (int j = 0; j < 3; j++) begin
          bundle.rd_valid[j] = 1'b1;
          bundle.rd_addr[j]  = word_address(26, word + j);
        end
        bundle.wr_valid = 1'b1;
        bundle.wr_addr  = word_address(26, word + 3);
        bundle.wr_data  = rng.next();
        arith_queue[lane].push_back(bundle);
        push_lsu(lane, lane % 2 == 0, 27 + lane % 2, lane, rng.next(), -1);
      end
    endfunction

    // Ring order of a node: u_pair0, u_pair1, top, u_pair2, u_pair3
    function int ring_position(int node);
      if (node == TOP_NODE) return 2;
      return (node < 2) ? node : node + 1;
    endfunction

    // Core reset with a snapshot requested in one node while it lasts. The acknowledge rises at R34 at
    // the earliest and reaches the ring through two flops, so SNAPSHOT must still read 1 in a CONTROL
    // read that enters the node up to two ring periods after R34.
    task short_reset_snapshot(int node);
      bit [15:0] result;
      int        tags [$];
      real       start;
      real       core_period;
      real       ring_period;
      real       released;
      real       horizon;
      real       entered;
      int        near = 0;
      int        polls = 0;

      @(negedge ports.clk_core);
      start = $realtime;
      @(negedge ports.clk_core);
      core_period = $realtime - start;
      @(negedge ports.clk_ring);
      start = $realtime;
      @(negedge ports.clk_ring);
      ring_period = $realtime - start;

      @(negedge ports.clk_core);
      ports.rst_core_n = 1'b0;
      ring_access(1'b1, ring_address(node, 1), {14'h0, 1'b1, control_enable[node]}, result);
      @(negedge ports.clk_core);
      ports.rst_core_n = 1'b1;
      core_release = ports.cycle;
      released     = $realtime;
      horizon      = released + core_period / 2.0 + 33.0 * core_period + 2.0 * ring_period;
      for (int k = 0; k < 16; k++) tags.push_back(ring_post(1'b0, ring_address(node, 1), 16'h0));
      while (ring_queue.size() != 0 || ring_expected.size() != 0) @(negedge ports.clk_ring);

      // Latest edge at which each read entered the node
      foreach (tags[k]) begin
        entered = ring_tag_time[tags[k]] - ring_period / 2.0 - real'(4 - ring_position(node)) * ring_period;
        if (entered <= horizon) begin
          if (entered > horizon - 2.0 * ring_period) near++;
          if (ring_tag_value[tags[k]][1] !== 1'b1)
            fail($sformatf("node %0d SNAPSHOT read 0 %0.1f ns after the core reset, before the acknowledge can arrive",
                           node, entered - released));
        end
      end
      if (near == 0) fail($sformatf("no CONTROL read of node %0d entered it close to R34", node));

      do begin
        ring_access(1'b0, ring_address(node, 1), 16'h0, result);
        polls++;
      end while (result[1] && polls < 200);
      if (result[1]) fail($sformatf("snapshot of node %0d never completed after the core reset", node));
      for (int c = 0; c < COUNTER_COUNT; c++) begin
        ring_access(1'b0, ring_address(node, 2 + c), 16'h0, result);
        if (result !== 16'h0) fail($sformatf("node %0d counter %0d is %0d in a copy made after the core reset", node, c, result));
      end
    endtask

    task test_core_reset();
      int        kept;
      int        zeroed;
      bit [15:0] result;
      preload_all();
      write_index_group(2, 0, 1'b1, 2);
      write_index_group(12, 0, 1'b1, 3);
      write_random(4);

      // One counted gather and its snapshot
      set_count_enable(TOP_NODE, 1'b1);
      run_gather(8, 2, 4, 1, 500, 1'b0, 1'b1);
      check_snapshot_exact(TOP_NODE);

      // Reset in the middle of a gather with traffic
      arith_registers = register_set(14, 19);
      lsu_registers   = register_set(20, 25);
      arith_percent   = 50;
      lsu_percent     = 50;
      traffic_on      = 1'b1;
      issue(6, 2, 4, 0, 2048, 1'b0, 1'b1, 1'b1);
      while (issue_pending) @(negedge ports.clk_core);
      core_wait(40);
      traffic_on = 1'b0;
      @(negedge ports.clk_core);
      ports.rst_core_n = 1'b0;
      hold_every_port();
      // An identity gather loses no arbitration, so the cut snapshot copies zeros
      issue(7, 12, 4, 0, 1000, 1'b1, 1'b1);

      // The ring keeps working, and a snapshot waits for the core
      fork
        begin
          for (int node = 0; node < NODE_COUNT; node++) ring_access(1'b0, ring_address(node, 0), 16'h0, result);
          ring_access(1'b1, ring_address(TOP_NODE, 1), 16'h0003, result);
          ring_access(1'b0, ring_address(TOP_NODE, 1), 16'h0, result);
          if (result[1] !== 1'b1) fail("snapshot finished while the core was in reset");
        end
        core_wait(30);
      join
      if (abandoned != 1) fail("running gather not abandoned by the core reset");
      @(negedge ports.clk_core);
      ports.rst_core_n   = 1'b1;
      core_release = ports.cycle;

      // Held requests go through once the ports are ready
      wait_gather();
      drain();
      do ring_access(1'b0, ring_address(TOP_NODE, 1), 16'h0, result); while (result[1]);
      for (int c = 0; c < COUNTER_COUNT; c++) begin
        ring_access(1'b0, ring_address(TOP_NODE, 2 + c), 16'h0, result);
        if (result !== 16'h0) fail($sformatf("snapshot cut by the core reset gave counter %0d = %0d", c, result));
      end

      // The block works again, with v4 written anew so that no reshuffle is counted
      write_index_group(2, 2, 1'b0, 5);
      write_random(4);
      run_gather(9, 2, 4, 2, 512, 1'b0, 1'b0);
      check_register(9);
      snapshot(TOP_NODE);
      if (holding[TOP_NODE][0] != 16'd1 && holding[TOP_NODE][0] != 16'd2)
        fail($sformatf("gathers counted after the core reset: %0d", holding[TOP_NODE][0]));
      check_register(7);

      // Short core resets, one per node, each with a snapshot requested while it lasts
      for (int node = 0; node < NODE_COUNT; node++) short_reset_snapshot(node);

      // Core resets that cut a running snapshot, one every second cycle of its handshake. The holding
      // registers must then get either the copy from before the reset or 0 in every counter.
      for (int node = 0; node < NODE_COUNT; node++) set_count_enable(node, 1'b1);
      kept = 0;
      zeroed = 0;
      for (int delay = 4; delay < 30; delay += 2) begin
        int        node = (delay / 2) % NODE_COUNT;
        int        polls = 0;
        bit [15:0] reference [COUNTER_COUNT];
        bit        same = 1'b1;
        bit        zero = 1'b1;
        run_gather(10, 2, 4, 2, 256, 1'b1, 1'b0);
        snapshot(node);
        reference = holding[node];
        void'(ring_post(1'b1, ring_address(node, 1), {14'h0, 1'b1, control_enable[node]}));
        while (ring_queue.size() != 0) @(negedge ports.clk_ring);
        core_wait(delay);
        @(negedge ports.clk_core);
        ports.rst_core_n = 1'b0;
        core_wait(3);
        @(negedge ports.clk_core);
        ports.rst_core_n = 1'b1;
        core_release     = ports.cycle;
        do begin
          ring_access(1'b0, ring_address(node, 1), 16'h0, result);
          polls++;
        end while (result[1] && polls < 200);
        if (result[1]) fail($sformatf("snapshot of node %0d cut by a core reset never completed", node));
        for (int c = 0; c < COUNTER_COUNT; c++) begin
          ring_access(1'b0, ring_address(node, 2 + c), 16'h0, holding[node][c]);
          same = same && (holding[node][c] === reference[c]);
          zero = zero && (holding[node][c] === 16'h0);
        end
        kept   += same;
        zeroed += zero && !same;
        if (!same && !zero)
          fail($sformatf("node %0d copy cut by a core reset %0d cycles after the SNAPSHOT write: %h %h %h %h, before %h %h %h %h",
                         node, delay, holding[node][0], holding[node][1], holding[node][2], holding[node][3],
                         reference[0], reference[1], reference[2], reference[3]));
      end
      $display("snapshots cut by a core reset: %0d kept the copy, %0d read 0", kept, zeroed);
      run_gather(9, 2, 4, 2, 512, 1'b1, 1'b0);
      check_register(9);
    endtask

    // ------------------------------------------------------------------------
    // Ring reset alone, with the ring input held
    // ------------------------------------------------------------------------

    task test_ring_reset();
      bit [15:0]    result;
      ring_packet_t packet;
      preload_all();
      write_index_group(2, 0, 1'b1, 2);
      write_index_group(8, 2, 1'b0, 2);
      write_random(4);

      // Counted gather before the reset
      for (int node = 0; node < NODE_COUNT; node++) set_count_enable(node, 1'b1);
      run_gather(10, 8, 4, 2, 400, 1'b0, 1'b0);
      check_register(10);

      // Ring reset while a gather and operand traffic run, and packets are in the ring. v4 is written anew
      // so that no reshuffle is counted.
      write_random(4);
      arith_registers = register_set(12, 19);
      lsu_registers   = register_set(20, 27);
      traffic_on      = 1'b1;
      issue(6, 2, 4, 0, 2048, 1'b1, 1'b1);
      while (issue_pending) @(negedge ports.clk_core);
      core_wait(20);
      for (int node = 0; node < NODE_COUNT; node++) begin
        packet = '{write: 1'b0, addr: ring_address(node, 0), data: 16'h0, tag: -1};
        ring_queue.push_back(packet);
      end
      ring_wait(3);
      @(negedge ports.clk_ring);
      ports.rst_ring_n = 1'b0;
      ring_queue.delete();
      packet = '{write: 1'b0, addr: ring_address(3, 0), data: 16'h0, tag: -1};
      ring_queue.push_back(packet);
      ring_wait(6);
      @(negedge ports.clk_ring);
      ports.rst_ring_n   = 1'b1;
      ring_release = ports.ring_cycle;
      for (int node = 0; node < NODE_COUNT; node++) counters.enabled[node] = 1'b0;

      // Held packet first, then mode bits and holding registers are cleared
      while (ring_queue.size() != 0 || ring_expected.size() != 0) @(negedge ports.clk_ring);
      for (int node = 0; node < NODE_COUNT; node++) begin
        ring_access(1'b0, ring_address(node, 1), 16'h0, result);
        for (int c = 0; c < COUNTER_COUNT; c++) begin
          ring_access(1'b0, ring_address(node, 2 + c), 16'h0, result);
          if (result !== 16'h0) fail($sformatf("node %0d holding vreg %0d kept %0d over the ring reset", node, c, result));
        end
      end

      // Core side went on
      wait_gather();
      traffic_on = 1'b0;
      drain();
      check_register(6);

      // Counters kept, and gathers after the reset not counted
      run_gather(11, 8, 4, 2, 300, 1'b1, 1'b0);
      snapshot_all();
      check_all_counters_exact();

      // Snapshots cut by a ring reset 0 to 4 ring cycles after their SNAPSHOT write enters the node. A
      // counted gather follows, and a new snapshot must complete with its counts, not a stale copy.
      for (int cut = 0; cut < 5 * NODE_COUNT; cut++) begin
        int node = cut % NODE_COUNT;
        void'(ring_post(1'b1, ring_address(node, 1), 16'h0002));
        while (ring_queue.size() != 0) @(negedge ports.clk_ring);
        ring_wait(ring_position(node) + cut / NODE_COUNT);
        @(negedge ports.clk_ring);
        ports.rst_ring_n = 1'b0;
        ring_wait(2);
        @(negedge ports.clk_ring);
        ports.rst_ring_n = 1'b1;
        ring_release     = ports.ring_cycle;
        for (int n = 0; n < NODE_COUNT; n++) counters.enabled[n] = 1'b0;
        set_count_enable(node, 1'b1);
        run_gather(11, 8, 4, 2, 24, 1'b1, 1'b0);
        check_snapshot_exact(node);
      end
    endtask

    // ------------------------------------------------------------------------
    // Core reset released late at one level
    // ------------------------------------------------------------------------

    // A core reset with a gather of 2048 elements at SEW 8 held on the issue port and released with one
    // level late, then an identity gather at SEW 64 once every initial credit has been sent
    task late_release_gathers(int level, int edges, output int random_cycles, output int identity_cycles,
                              output int issue_edge);
      int release_edge;
      int reshuffles = reshuffles_issued;
      @(negedge ports.clk_core);
      ports.rst_core_n = 1'b0;
      issue(8, 4, 6, 0, 2048, 1'b1, 1'b0);
      if (reshuffles_issued != reshuffles) fail("the gather held through the reset needs a reshuffle first");
      core_wait(4);
      ports.late_level = level;
      ports.late_edges = edges;
      foreach (level_delay[k]) level_delay[k] = (k == level) ? edges : 0;
      @(negedge ports.clk_core);
      ports.rst_core_n = 1'b1;
      core_release     = ports.cycle;
      release_edge     = ports.cycle;
      while (issue_pending) @(negedge ports.clk_core);
      issue_edge = accept_edge - release_edge;
      wait_gather();
      random_cycles = last_done_edge - last_accept_edge;
      check_register(8);
      ports.late_edges = 0;
      foreach (level_delay[k]) level_delay[k] = 0;
      run_gather(9, 2, 7, 3, 256, 1'b1, 1'b0);
      identity_cycles = last_done_edge - last_accept_edge;
      check_register(9);
    endtask

    task test_reset_order();
      int    levels [4] = '{3, 3, 4, 4};
      int    delays [4] = '{2, 5, 2, 5};
      int    aligned_random;
      int    aligned_identity;
      int    aligned_issue;
      int    random_cycles;
      int    identity_cycles;
      int    issue_edge;
      string name;
      if (!ports.skew_present) begin
        fail("reset_order runs only under vxb_reset_skew_tb, which holds a level's reset back");
        return;
      end
      preload_all();
      write_random(6, 8);
      write_random(7, 64);
      write_index_group(4, 0, 1'b0, 2);
      write_index_group(2, 3, 1'b0, 3);

      late_release_gathers(-1, 0, aligned_random, aligned_identity, aligned_issue);
      $display("late release none: issue accepted at R%0d, C %0d for 2048 random elements at SEW 8, C %0d for the identity at SEW 64",
               aligned_issue, aligned_random, aligned_identity);

      foreach (levels[k]) begin
        name = (levels[k] == 4) ? "top" : $sformatf("u_pair%0d", levels[k]);
        late_release_gathers(levels[k], delays[k], random_cycles, identity_cycles, issue_edge);
        $display("late release %0s by %0d edges: issue accepted at R%0d, C %0d for 2048 random elements at SEW 8, C %0d for the identity at SEW 64",
                 name, delays[k], issue_edge, random_cycles, identity_cycles);
        if (random_cycles > aligned_random)
          fail($sformatf("random gather took %0d cycles with %0s %0d edges late, %0d with an aligned release",
                         random_cycles, name, delays[k], aligned_random));
        if (identity_cycles != aligned_identity)
          fail($sformatf("identity gather took %0d cycles after %0s left reset %0d edges late, %0d after an aligned release",
                         identity_cycles, name, delays[k], aligned_identity));
      end
    endtask

    // ------------------------------------------------------------------------
    // Conflict-free latency from index read to bank write
    // ------------------------------------------------------------------------

    task test_latency();
      int worst = 0;
      int lengths[3] = '{1, 5, 8};
      preload_all();
      write_random(6);
      for (int sew = 0; sew < 4; sew++) begin
        for (int ei16 = 0; ei16 < 2; ei16++) begin
          int worst_here = 0;
          write_index_group(4, sew, ei16[0], 6);
          foreach (lengths[k]) begin
            int latency;
            run_gather(9, 4, 6, sew, lengths[k], 1'b1, ei16[0]);
            latency = last_done_edge - last_accept_edge - ISSUE_TO_INDEX - WRITE_TO_DONE;
            if (latency > worst_here) worst_here = latency;
            check_register(9);
          end
          $display("latency sew %0d ei16 %0d: %0d cycles", sew_bits(sew), ei16, worst_here);
          if (worst_here > worst) worst = worst_here;
        end
      end
      $display("FIGURE gather_latency_cycles %0d", worst);
      if (worst > LATENCY_LIMIT) fail($sformatf("gather latency %0d above the limit of %0d", worst, LATENCY_LIMIT));
    endtask

    // ------------------------------------------------------------------------
    // Sustained uniform random gathers at SEW 8, also the power workload
    // ------------------------------------------------------------------------

    // Four gathers of 2048 elements at SEW 8 per index width, vs2 = v6, with the index group at v4
    // (8-bit) or v2 and v3 (16-bit) and vd as given for each width
    task rate_gathers(int vd [2], output int elements [2], output int cycles [2]);
      elements = '{0, 0};
      cycles   = '{0, 0};
      for (int k = 0; k < 8; k++) begin
        bit ei16 = k[0];
        write_index_group(ei16 ? 2 : 4, 0, ei16, 2);
        run_gather(vd[ei16], ei16 ? 2 : 4, 6, 0, 2048, 1'b1, ei16);
        elements[ei16] += 2048;
        cycles[ei16]   += last_done_edge - last_accept_edge;
        check_register(vd[ei16]);
      end
    endtask

    function void report_rate(string figure, int elements [2], int cycles [2]);
      real rate [2];
      real worst;
      for (int w = 0; w < 2; w++) begin
        rate[w] = real'(elements[w]) / real'(cycles[w]);
        $display("gather rate, %0s indices: %0d elements in %0d cycles, %0.2f per cycle",
                 (w != 0) ? "16-bit" : "8-bit", elements[w], cycles[w], rate[w]);
      end
      worst = (rate[0] < rate[1]) ? rate[0] : rate[1];
      $display("FIGURE %0s %0.2f", figure, worst);
      if (worst < RATE_LIMIT) fail($sformatf("%0s %0.2f below the limit of %0.1f", figure, worst, RATE_LIMIT));
    endfunction

    task test_workload();
      int elements [2];
      int cycles   [2];
      preload_all();
      write_random(6);
      $display("FIGURE workload_start_ns %0d", int'($realtime));
      rate_gathers('{8, 9}, elements, cycles);
      $display("FIGURE workload_end_ns %0d", int'($realtime));
      report_rate("gather_rate", elements, cycles);
    endtask

    // ------------------------------------------------------------------------
    // Rate with the banks of vd one phase after those of vs1
    // ------------------------------------------------------------------------

    // vd = 9 after v4 and vd = 7 after v2 and v3, so that vd = vs1 + 1 (mod 4) at both index widths
    task test_phase_rate();
      int elements [2];
      int cycles   [2];
      preload_all();
      write_random(6);
      rate_gathers('{9, 7}, elements, cycles);
      report_rate("phase_gather_rate", elements, cycles);
    endtask

    // ------------------------------------------------------------------------
    // Tail bytes over a response buffer entry left by the gather before
    // ------------------------------------------------------------------------

    function bit [63:0] repeated_byte(bit [7:0] value);
      return {8{value}};
    endfunction

    function void fill_scratch(bit [63:0] value);
      for (int lane = 0; lane < NUM_LANES; lane++)
        for (int w = 0; w < WORD_COUNT; w++) scratch[lane][w] = value;
    endfunction

    // A gather at SEW 64 leaves 0x5A in every byte of the buffer entry of word 0 in every lane. The next
    // gather has one element (vl = 1), so lane 0 word 0 holds it in its low bytes and the rest is tail.
    task test_stale_tail();
      bit [63:0] expected;
      bit [63:0] element_value;
      int        tag;
      preload_all();
      for (int sew = 0; sew < 3; sew++) begin
        int bytes = sew_bits(sew) / 8;
        for (int vta = 0; vta < 2; vta++) begin
          fill_scratch(repeated_byte(8'h5a));
          write_scratch(6, 64);
          write_index_group(4, 3, 1'b0, 3);
          run_gather(10, 4, 6, 3, 8, 1'b1, 1'b0);

          // Element 5 of v7 as the source, index 5 in v2, old bytes 0x3C in v8
          fill_scratch_random();
          element_value = 64'h0000_0000_c3b2_a1d0 & ((64'h1 << sew_bits(sew)) - 1);
          scratch_element(5, sew_bits(sew), element_value);
          write_scratch(7, sew_bits(sew));
          fill_scratch('0);
          scratch_element(0, sew_bits(sew), 64'd5);
          write_scratch(2, sew_bits(sew));
          fill_scratch(repeated_byte(8'h3c));
          write_scratch(8, sew_bits(sew));
          drain();

          run_gather(8, 2, 7, sew, 1, vta[0], 1'b0);
          tag = new_tag();
          push_read(0, 8, 0, tag);
          drain();
          expected = (vta != 0) ? repeated_byte(8'hff) : repeated_byte(8'h3c);
          for (int b = 0; b < bytes; b++) expected[8*b +: 8] = element_value[8*b +: 8];
          $display("stale tail sew %0d vta %0d: v8 lane 0 word 0 %016h, expected %016h", sew_bits(sew), vta,
                   tag_value[tag], expected);
          if (tag_value[tag] !== expected)
            fail($sformatf("v8 lane 0 word 0 after vl = 1 at SEW %0d, vta = %0d: %016h, expected %016h",
                           sew_bits(sew), vta, tag_value[tag], expected));
          check_register(8);
        end
      end
    endtask

    // ------------------------------------------------------------------------
    // Layout width of a register written at SEW 32
    // ------------------------------------------------------------------------

    task read_word(int lane, int vreg, int word, output bit [63:0] value);
      int tag = new_tag();
      push_read(lane, vreg, word, tag);
      drain();
      value = tag_value[tag];
    endtask

    task expect_word(int lane, int vreg, int word, bit [63:0] expected, bit [7:0] bytes);
      bit [63:0] value;
      bit [63:0] mask = expand_mask(bytes);
      read_word(lane, vreg, word, value);
      $display("layout: v%0d lane %0d word %0d %016h, expected %016h under byte mask %02h", vreg, lane, word, value,
               expected, bytes);
      if (((value ^ expected) & mask) != 0)
        fail($sformatf("v%0d lane %0d word %0d: %016h, expected %016h under byte mask %02h", vreg, lane, word, value,
                       expected, bytes));
    endtask

    // Byte b of v2 is 0x11 * b (mod 256), written at SEW 32, so that element 0 is 0x33221100 and element 1
    // is 0x77665544. A gather at SEW 8 with index 1 must return register byte 1, 0x11, after the
    // dispatcher has reshuffled v2 to 8 bits, and v8 from the 64 bits at which it was written.
    task test_layout();
      bit [63:0] expected;
      int        sews [3] = '{1, 3, 2};
      preload_all();
      for (int vta = 0; vta < 2; vta++) begin
        fill_scratch('0);
        for (int i = 0; i < vlmax(2); i++) begin
          bit [31:0] value;
          for (int j = 0; j < 4; j++) value[8*j +: 8] = 8'((17 * (4 * i + j)) % 256);
          scratch_element(i, 32, 64'(value));
        end
        write_scratch(2, 32);
        fill_scratch('0);
        scratch_element(0, 8, 64'd1);
        write_scratch(4, 8);
        write_random(8, 64);
        drain();
        run_gather(8, 4, 2, 0, 1, vta[0], 1'b0);

        // Element 0 of v8, its tail bytes, and bytes 0 and 1 of v2 after the reshuffle
        expected = (vta != 0) ? 64'hffff_ffff_ffff_ff11 : 64'h11;
        expect_word(0, 8, 0, expected, (vta != 0) ? 8'hff : 8'h01);
        expect_word(0, 2, 0, 64'h0, 8'h01);
        expect_word(1, 2, 0, 64'h11, 8'h01);
        check_register(8);
        check_register(2);
      end

      // The same register gathered at every other width in turn, each gather full and random
      foreach (sews[k]) begin
        write_index_group(4, sews[k], 1'b0, 2);
        run_gather(9 + k, 4, 2, sews[k], vlmax(sews[k]), k[0], 1'b0);
        check_register(9 + k);
        check_register(2);
      end
    endtask

    // ------------------------------------------------------------------------
    // Reshuffle between every pair of widths
    // ------------------------------------------------------------------------

    // Random contents at width t, reshuffled to s and read back in full, through the load-store port
    // or the arithmetic read ports
    task reshuffle_pair(int vreg, int t, int s, bit traffic, bit load_store);
      string busy = traffic ? " with traffic" : "";
      write_random(vreg, sew_bits(t));
      traffic_on = traffic;
      reshuffle(vreg, sew_bits(s));
      wait_gather();
      traffic_on = 1'b0;
      drain();
      if (load_store) begin
        for (int w = 0; w < WORD_COUNT; w++)
          for (int lane = 0; lane < NUM_LANES; lane++) push_lsu(lane, 1'b0, vreg, w, '0, -1);
        drain();
      end else begin
        check_register(vreg);
      end
      $display("reshuffle v%0d from %0d to %0d bits%0s: C %0d", vreg, sew_bits(t), sew_bits(s), busy,
               last_done_edge - last_accept_edge);
    endtask

    // Cycles from acceptance to completion without traffic: 256/U chunks of U bytes, 51 cycles of path and
    // drain, and 2 or 6 more where four or eight lanes start on one owner
    function int reshuffle_cycles(int t, int s);
      int chunk_bytes = sew_bits((t < s) ? t : s) / 8;
      int ratio       = (t > s) ? t - s : s - t;
      if (t == s) return 1;
      return 256 / chunk_bytes + 51 + ((ratio == 2) ? 2 : 0) + ((ratio == 3) ? 6 : 0);
    endfunction

    // Every pair of widths on v8 to v23 without traffic, with its cycle count checked, then four pairs
    // with traffic on other registers. Every level counts.
    task test_reshuffle();
      int count       = 0;
      int cuts [3]    = '{40, 150, 260};
      int busy_t [4]  = '{0, 3, 1, 2};
      int busy_s [4]  = '{3, 0, 2, 1};
      preload_all();
      for (int node = 0; node < NODE_COUNT; node++) set_count_enable(node, 1'b1);
      arith_registers = register_set(24, 31);
      lsu_registers   = register_set(0, 7);
      arith_percent   = 40;
      lsu_percent     = 40;
      for (int t = 0; t < 4; t++) begin
        for (int s = 0; s < 4; s++) begin
          reshuffle_pair(8 + count, t, s, 1'b0, count % 2 == 0);
          if (last_done_edge - last_accept_edge != reshuffle_cycles(t, s))
            fail($sformatf("reshuffle from %0d to %0d bits took %0d cycles, specified %0d", sew_bits(t), sew_bits(s),
                           last_done_edge - last_accept_edge, reshuffle_cycles(t, s)));
          count++;
        end
      end
      foreach (busy_t[k]) reshuffle_pair(8 + 4 * k, busy_t[k], busy_s[k], 1'b1, k % 2 == 0);
      snapshot_all();
      check_all_counters_exact();

      // Core resets that cut a reshuffle early, midway and late. Its register is then
      // undefined, and the next reshuffle must run normally.
      foreach (cuts[k]) begin
        write_random(24, 8);
        reshuffle(24, 64);
        while (issue_pending) @(negedge ports.clk_core);
        core_wait(cuts[k]);
        @(negedge ports.clk_core);
        if (in_flight.size() == 0) fail($sformatf("reshuffle complete before the core reset %0d cycles in", cuts[k]));
        ports.rst_core_n = 1'b0;
        core_wait(3);
        @(negedge ports.clk_core);
        ports.rst_core_n = 1'b1;
        core_release     = ports.cycle;
        write_random(25, 16);
        reshuffle(25, 32);
        wait_gather();
        drain();
        check_register(25);
      end
      if (abandoned != $size(cuts)) fail($sformatf("%0d commands abandoned by %0d core resets", abandoned, $size(cuts)));
    endtask

    // ------------------------------------------------------------------------
    // Streams of independent gathers
    // ------------------------------------------------------------------------

    localparam int STREAM_LENGTH = 8;

    // Back-to-back gathers at VLMAX held on the issue port. vd turns over v8 to v15, the index group over
    // four groups from v16 and vs2 over v24 and v25, so that each gather is independent of its neighbours.
    // Every destination is read back once the stream has ended, to keep operand traffic out of it.
    task stream_gathers(int sew, bit ei16, int pattern, output int first_accept, output int last_done);
      int start      = finished.size();
      int reshuffles = reshuffles_issued;
      for (int g = 0; g < 4; g++) write_index_group(16 + 2 * g, sew, ei16, pattern);
      for (int r = 24; r <= 25; r++) write_random(r);
      for (int r = 8; r <= 15; r++) write_random(r);
      for (int k = 0; k < STREAM_LENGTH; k++) begin
        if (pattern == 3) issue(8 + 4 * k[0], 16, 24, sew, vlmax(sew), 1'b1, ei16);
        else              issue(8 + k, 16 + 2 * (k % 4), 24 + k % 2, sew, vlmax(sew), 1'b1, ei16);
      end
      if (reshuffles_issued != reshuffles) fail("the stream needs a reshuffle");
      wait_gather();
      first_accept = finished[start].accepted;
      last_done    = finished[finished.size() - 1].rose;
      for (int r = 8; r <= 15; r++) push_register_check(r);
      drain();
    endtask

    // Elements per cycle from the first acceptance to the last rise of issue_done_valid, the lowest over
    // every SEW and both index widths. The run fails only on data, protocol or a hang, not on the rate.
    task test_stream();
      real lowest = 1.0e9;
      int  first_accept;
      int  last_done;
      int  accepts [$];
      int  widest  = 0;
      preload_all();
      for (int sew = 0; sew < 4; sew++) begin
        for (int ei16 = 0; ei16 < 2; ei16++) begin
          real rate;
          int  elements = STREAM_LENGTH * vlmax(sew);
          stream_gathers(sew, ei16[0], 2, first_accept, last_done);
          rate = real'(elements) / real'(last_done - first_accept);
          $display("stream sew %0d %0s: %0d elements in %0d cycles, %0.2f per cycle", sew_bits(sew),
                   ei16 ? "vrgatherei16.vv" : "vrgather.vv", elements, last_done - first_accept, rate);
          if (rate < lowest) lowest = rate;
        end
      end
      $display("FIGURE gather_stream_rate %0.2f", lowest);

      // Identity gathers at SEW 64 into v8 and v12 in turn, whose banks are in one phase, so that every
      // gather meets the same banks. The first two intervals fill the holding slot and the path, and the
      // figure is the widest of the later ones.
      stream_gathers(3, 1'b0, 3, first_accept, last_done);
      for (int k = finished.size() - STREAM_LENGTH; k < finished.size(); k++) accepts.push_back(finished[k].accepted);
      for (int k = 1; k < STREAM_LENGTH; k++) begin
        $display("identity stream sew 64: gather %0d accepted %0d edges after gather %0d", k, accepts[k] - accepts[k - 1],
                 k - 1);
        if (k >= 3 && accepts[k] - accepts[k - 1] > widest) widest = accepts[k] - accepts[k - 1];
      end
      $display("FIGURE identity64_interval_cycles %0d", widest);
    endtask

    // ------------------------------------------------------------------------
    // Two commands in flight
    // ------------------------------------------------------------------------

    // Completed commands, counted back from the newest
    function issued_t completed(int back);
      return finished[finished.size() - 1 - back];
    endfunction

    function void check_overlapped(issued_t ahead, issued_t behind, string name);
      if (behind.accepted >= ahead.rose)
        fail($sformatf("%s: the second command was accepted %0d edges after the first completed, not while it ran", name,
                       behind.accepted - ahead.rose));
    endfunction

    // Each lane reads the indices of word k of the second gather only once word k of the first is written
    // there, and an element takes 12 edges from index read to bank write. When the second gather has
    // elements in every word that the first writes, it completes 12 edges or more after the first.
    task reuse_pair(int sew, bit ei16, int vl, bit bound, string name);
      issued_t first;
      issued_t second;
      write_random(8);
      write_random(9);
      issue(8, 16, 24, sew, vl, 1'b1, ei16);
      issue(9, 16, 25, sew, (64 / sew_bits(sew) > 1) ? vl - 1 : vl, 1'b0, ei16);
      wait_gather();
      first  = completed(1);
      second = completed(0);
      $display("reuse %0s sew %0d vl %0d: second accepted %0d edges after the first, completed %0d edges after it", name,
               sew_bits(sew), vl, second.accepted - first.accepted, second.rose - first.rose);
      check_overlapped(first, second, name);
      if (bound && second.rose - first.rose < 12)
        fail($sformatf("reuse %0s sew %0d: second gather completed %0d edges after the first, 12 at least", name,
                       sew_bits(sew), second.rose - first.rose));
      push_register_check(8);
      push_register_check(9);
      drain();
    endtask

    // Buffer entries shared by two gathers in flight, tails with both tail policies, and a stale entry
    task test_reuse();
      preload_all();
      ready_rise_checked = 1'b1;

      // Identity gathers of one and of four words per lane
      for (int sew = 0; sew < 4; sew++) begin
        bit ei16     = sew[0];
        int per_lane = NUM_LANES * 64 / sew_bits(sew);
        write_index_group(16, sew, ei16, 3);
        write_random(24);
        write_random(25);
        reuse_pair(sew, ei16, per_lane, 1'b1, "one word");
        reuse_pair(sew, ei16, 4 * per_lane, 1'b1, "four words");
      end

      // Random gathers at two widths with partial last words, tails kept and set
      for (int sew = 0; sew < 4; sew++) begin
        int next = (sew + 1) % 4;
        bit ei16 = (sew >= 2);
        write_index_group(16, sew, ei16, 2);
        write_index_group(20, next, !ei16, 2);
        for (int r = 8; r <= 9; r++) write_random(r);
        for (int r = 24; r <= 25; r++) write_random(r);
        issue(8, 16, 24, sew, vlmax(sew) - 1, sew[0], ei16);
        issue(9, 20, 25, next, vlmax(next) / 2 + 3, !sew[0], !ei16);
        wait_gather();
        check_overlapped(completed(1), completed(0), "tails");
        push_register_check(8);
        push_register_check(9);
        drain();
      end

      // An entry left at 0x5A in every byte by a gather at SEW 64, with a gather of one element behind it
      for (int sew = 0; sew < 3; sew++) begin
        for (int vta = 0; vta < 2; vta++) begin
          bit [63:0] element_value = 64'h0000_0000_c3b2_a1d0 & ((64'h1 << sew_bits(sew)) - 1);
          bit [63:0] expected      = (vta != 0) ? {8{8'hff}} : {8{8'h3c}};
          bit [63:0] value;
          fill_scratch({8{8'h5a}});
          write_scratch(6, 64);
          write_index_group(4, 3, 1'b0, 3);
          fill_scratch_random();
          scratch_element(5, sew_bits(sew), element_value);
          write_scratch(7, sew_bits(sew));
          fill_scratch('0);
          scratch_element(0, sew_bits(sew), 64'd5);
          write_scratch(2, sew_bits(sew));
          fill_scratch({8{8'h3c}});
          write_scratch(8, sew_bits(sew));
          write_random(10);
          drain();
          issue(10, 4, 6, 3, 8, 1'b1, 1'b0);
          issue(8, 2, 7, sew, 1, vta[0], 1'b0);
          wait_gather();
          check_overlapped(completed(1), completed(0), "stale entry");
          for (int b = 0; b < sew_bits(sew) / 8; b++) expected[8*b +: 8] = element_value[8*b +: 8];
          read_word(0, 8, 0, value);
          if (value !== expected)
            fail($sformatf("v8 lane 0 word 0 after vl = 1 at SEW %0d, vta = %0d, behind a gather at SEW 64: %016h, expected %016h",
                           sew_bits(sew), vta, value, expected));
          check_register(8);
          check_register(10);
        end
      end
    endtask

    // The command behind starts only when every lane has finished the one ahead, at the rise of its
    // completion, and then runs as if accepted one edge earlier. Its C alone is taken by running it
    // again by itself, which writes the same result.
    task waiting_pair(string name, gather_t ahead, gather_t behind);
      issued_t first;
      issued_t second;
      int      alone;
      int      gap;
      int      reshuffles = reshuffles_issued;
      if (ahead.reshuffle) reshuffle(ahead.vd, sew_bits(ahead.sew));
      else issue(ahead.vd, ahead.vs1, ahead.vs2, ahead.sew, ahead.vl, ahead.vta, ahead.ei16);
      if (behind.reshuffle) reshuffle(behind.vd, sew_bits(behind.sew));
      else issue(behind.vd, behind.vs1, behind.vs2, behind.sew, behind.vl, behind.vta, behind.ei16);
      if (reshuffles_issued != reshuffles + ahead.reshuffle + behind.reshuffle)
        fail($sformatf("interlock %0s: the dispatcher added a reshuffle", name));
      wait_gather();
      first  = completed(1);
      second = completed(0);
      gap    = second.rose - first.rose;
      if (behind.reshuffle) begin
        alone = reshuffle_cycles(second.command.old_sew, second.command.sew);
      end else begin
        run_gather(behind.vd, behind.vs1, behind.vs2, behind.sew, behind.vl, behind.vta, behind.ei16);
        alone = last_done_edge - last_accept_edge;
      end
      $display("interlock %0s: second completed %0d edges after the first, C alone %0d", name, gap, alone);
      if (gap != alone - 1)
        fail($sformatf("interlock %0s: %s completed %0d edges after the command ahead, expected %0d", name,
                       command_text(second.command), gap, alone - 1));
    endtask

    function gather_t gather_fields(int vd, int vs1, int vs2, int sew, int vl, bit ei16);
      return '{vd: vd, vs1: vs1, vs2: vs2, sew: sew, vl: vl, vta: 1'b1, ei16: ei16, reshuffle: 1'b0, old_sew: 0};
    endfunction

    function gather_t reshuffle_fields(int vreg, int sew);
      return '{vd: vreg, vs1: 0, vs2: 0, sew: sew, vl: 0, vta: 1'b0, ei16: 1'b0, reshuffle: 1'b1, old_sew: 0};
    endfunction

    // Identity (v2) and reversed (v3) indices at SEW 32, so that the command behind loses no arbitration
    // and its C alone is exact. Every kind of register shared with the gather ahead, then reshuffles
    // behind a gather and a gather behind a reshuffle.
    task test_interlock();
      gather_t ahead = gather_fields(8, 2, 4, 2, 512, 1'b0);
      preload_all();
      ready_rise_checked = 1'b1;
      write_index_group(2, 2, 1'b0, 3);
      write_index_group(3, 2, 1'b0, 8);
      for (int r = 4; r <= 9; r++) write_random(r, 32);

      waiting_pair("vd ahead read as vs2", ahead, gather_fields(9, 3, 8, 2, 512, 1'b0));
      waiting_pair("vd ahead read as indices", gather_fields(8, 2, 2, 2, 512, 1'b0), gather_fields(9, 8, 4, 2, 512, 1'b0));
      waiting_pair("vs2 ahead written", ahead, gather_fields(4, 3, 5, 2, 512, 1'b0));
      waiting_pair("vd ahead written", ahead, gather_fields(8, 3, 5, 2, 512, 1'b0));
      waiting_pair("index register ahead written", ahead, gather_fields(2, 3, 5, 2, 512, 1'b0));
      check_all_registers();

      // Index pair v10 and v11 of 16-bit indices at SEW 8. v13 holds 1024 + i at SEW 16, so that the gather
      // ahead writes the second register of the pair with the indices that continue those in v10.
      write_index_group(10, 1, 1'b0, 3);
      write_index_group(12, 1, 1'b0, 3);
      fill_scratch_random();
      for (int i = 0; i < vlmax(1); i++) scratch_element(i, 16, 64'(1024 + i));
      write_scratch(13, 16);
      write_random(11, 16);
      write_random(14, 8);
      write_random(15, 8);
      drain();
      waiting_pair("second index register read", gather_fields(11, 12, 13, 1, 1024, 1'b0),
                   gather_fields(14, 10, 15, 0, 2048, 1'b1));
      waiting_pair("second index register written", gather_fields(14, 10, 15, 0, 2048, 1'b1),
                   gather_fields(11, 12, 13, 1, 1024, 1'b0));
      check_all_registers();

      // Reshuffles behind a gather, and a gather behind a reshuffle
      write_index_group(2, 2, 1'b0, 3);
      write_random(20, 32);
      waiting_pair("reshuffle of another register", ahead, reshuffle_fields(20, 0));
      waiting_pair("reshuffle of vd", ahead, reshuffle_fields(8, 3));
      write_random(8, 32);
      waiting_pair("reshuffle of vs2", ahead, reshuffle_fields(4, 1));
      write_random(4, 32);
      write_random(8, 32);
      write_random(20, 8);
      waiting_pair("gather behind a reshuffle", reshuffle_fields(20, 3), gather_fields(9, 2, 5, 2, 512, 1'b0));
      check_all_registers();
    endtask

    // Commands that complete at once, held behind a running gather. Each completes at the edge after the
    // handover of the one ahead, with its own error flag, in issue order.
    task test_immediate();
      int start;
      preload_all();
      ready_rise_checked = 1'b1;
      done_ready_percent = 50;
      write_index_group(2, 0, 1'b1, 2);
      write_index_group(12, 1, 1'b0, 2);
      write_random(4);
      write_random(5);
      for (int r = 8; r <= 11; r++) write_random(r);
      start = finished.size();

      issue(8, 2, 4, 0, 2048, 1'b1, 1'b1);
      issue(5, 12, 5, 1, 100, 1'b0, 1'b0);
      wait_gather();
      issue(9, 2, 4, 0, 2048, 1'b0, 1'b1);
      issue(10, 12, 5, 1, 0, 1'b1, 1'b0);
      wait_gather();
      issue(8, 2, 4, 0, 2048, 1'b1, 1'b1);
      reshuffle(9, 8);
      wait_gather();
      issue(10, 2, 4, 0, 2048, 1'b1, 1'b1);
      issue(11, 2, 11, 0, 700, 1'b0, 1'b0);
      issue(9, 12, 5, 1, 1024, 1'b1, 1'b0);
      wait_gather();
      issue(11, 11, 4, 2, 600, 1'b1, 1'b0);
      issue(8, 12, 5, 1, 1024, 1'b0, 1'b0);
      wait_gather();
      for (int k = start; k < finished.size(); k++) begin
        issued_t record = finished[k];
        $display("immediate: %s error %0d, accepted %0d, completed %0d, taken %0d", command_text(record.command),
                 record.error, record.accepted, record.rose, record.taken);
      end
      done_ready_percent = 100;
      check_all_registers();
    endtask

    // Core reset, alone and with the ring reset, while two gathers are in flight: 10 edges after the
    // second was accepted, and while the completion of the first is held and the second runs
    task test_pair_reset();
      int identity_before;
      preload_all();
      ready_rise_checked = 1'b1;
      for (int node = 0; node < NODE_COUNT; node++) set_count_enable(node, 1'b1);
      write_index_group(2, 0, 1'b1, 2);
      write_index_group(12, 1, 1'b0, 2);
      write_index_group(14, 3, 1'b0, 3);
      write_random(4);
      write_random(5);
      write_random(6);
      run_gather(13, 14, 6, 3, 256, 1'b1, 1'b0);
      identity_before = last_done_edge - last_accept_edge;
      for (int variant = 0; variant < 4; variant++) begin
        bit with_ring = variant[1];
        bit held      = variant[0];
        int dropped   = abandoned;
        for (int r = 8; r <= 11; r++) write_random(r);
        issue(8, 2, 4, 0, 2048, 1'b1, 1'b1);
        issue(9, 12, 5, 1, 1024, 1'b0, 1'b0);
        while (issue_pending) @(negedge ports.clk_core);
        if (held) begin
          done_ready_percent = 0;
          while (in_flight.size() == 0 || in_flight[0].rose < 0) @(negedge ports.clk_core);
          core_wait(5);
        end else begin
          core_wait(10);
        end
        if (in_flight.size() != 2) fail($sformatf("reset variant %0d: %0d commands in flight, two expected", variant,
                                                  in_flight.size()));
        @(negedge ports.clk_core);
        ports.rst_core_n = 1'b0;
        if (with_ring) ports.rst_ring_n = 1'b0;
        core_wait(4);
        done_ready_percent = 100;
        if (abandoned != dropped + 2)
          fail($sformatf("reset variant %0d: %0d commands abandoned, two expected", variant, abandoned - dropped));
        if (with_ring) begin
          @(negedge ports.clk_ring);
          ports.rst_ring_n = 1'b1;
          ring_release     = ports.ring_cycle;
          for (int node = 0; node < NODE_COUNT; node++) counters.enabled[node] = 1'b0;
        end
        @(negedge ports.clk_core);
        ports.rst_core_n = 1'b1;
        core_release     = ports.cycle;
        core_wait(10);

        // Both slots free again, credits whole, and the counters restart from 0
        issue(10, 2, 4, 0, 2048, 1'b0, 1'b1);
        issue(11, 12, 5, 1, 1024, 1'b1, 1'b0);
        wait_gather();
        check_overlapped(completed(1), completed(0), "after the reset");
        run_gather(13, 14, 6, 3, 256, 1'b1, 1'b0);
        if (last_done_edge - last_accept_edge != identity_before)
          fail($sformatf("reset variant %0d: identity gather took %0d cycles, %0d before the reset", variant,
                         last_done_edge - last_accept_edge, identity_before));
        snapshot_all();
        check_all_counters_exact();
        check_all_registers();
        if (with_ring) for (int node = 0; node < NODE_COUNT; node++) set_count_enable(node, 1'b1);
      end
    endtask

    // Counters with two commands in flight: exact source reads and completions, a partition that takes a
    // waiting gather after COUNT_ENABLE = 0 has reached it, and a top whose last acceptance before a
    // completion was made with COUNT_ENABLE = 0
    task test_pair_count();
      int tags [$];
      preload_all();
      for (int node = 0; node < NODE_COUNT; node++) set_count_enable(node, 1'b1);
      write_index_group(2, 0, 1'b1, 2);
      write_index_group(12, 1, 1'b0, 2);
      write_index_group(14, 2, 1'b0, 2);
      write_index_group(16, 0, 1'b0, 2);
      for (int r = 4; r <= 5; r++) write_random(r);
      for (int r = 8; r <= 11; r++) write_random(r);

      // Two independent gathers, a reserved one and vl = 0
      issue(8, 12, 4, 1, 1024, 1'b1, 1'b0);
      issue(9, 14, 5, 2, 512, 1'b0, 1'b0);
      issue(5, 12, 5, 1, 10, 1'b1, 1'b0);
      issue(10, 14, 4, 2, 0, 1'b1, 1'b0);
      wait_gather();
      check_overlapped(completed(3), completed(2), "counted pair");
      snapshot_all();
      check_all_counters_exact();

      // The partitions take the gather behind only when the one ahead has finished, after their
      // COUNT_ENABLE has gone to 0, so only the gather ahead is counted there
      write_random(4);
      write_random(8);
      write_random(9);
      issue(8, 2, 4, 0, 2048, 1'b1, 1'b1);
      while (issue_pending) @(negedge ports.clk_core);
      for (int pair = 0; pair < 4; pair++) counters.enabled[pair] = 1'b0;
      issue(9, 16, 8, 0, 512, 1'b0, 1'b0);
      for (int pair = 0; pair < 4; pair++) tags.push_back(ring_post(1'b1, ring_address(pair, 1), 16'h0000));
      foreach (tags[k]) while (!ring_tag_done[tags[k]]) @(negedge ports.clk_ring);
      core_wait(8);
      if (in_flight.size() == 0 || in_flight[0].rose >= 0)
        fail("the gather ahead completed before COUNT_ENABLE = 0 reached the partitions");
      wait_gather();
      snapshot_all();
      check_all_counters_exact();
      for (int pair = 0; pair < 4; pair++) set_count_enable(pair, 1'b1);

      // The top accepts the second gather after its COUNT_ENABLE has gone to 0, so neither completion
      // is counted there
      write_random(8);
      write_random(9);
      issue(8, 2, 4, 0, 2048, 1'b0, 1'b1);
      while (issue_pending) @(negedge ports.clk_core);
      set_count_enable(TOP_NODE, 1'b0);
      core_wait(8);
      issue(9, 14, 5, 2, 512, 1'b1, 1'b0);
      while (issue_pending) @(negedge ports.clk_core);
      if (in_flight.size() != 2) fail("the gather ahead completed before the second was accepted");
      wait_gather();
      snapshot_all();
      check_all_counters_exact();
      for (int node = 0; node < NODE_COUNT; node++) set_count_enable(node, 1'b0);
      check_all_registers();
    endtask

    // ------------------------------------------------------------------------
    // Identity gather at SEW 64
    // ------------------------------------------------------------------------

    task test_identity64();
      preload_all();
      write_random(6);
      write_index_group(4, 3, 1'b0, 3);
      run_gather(9, 4, 6, 3, 256, 1'b1, 1'b0);
      check_register(9);
      $display("FIGURE identity64_cycles %0d", last_done_edge - last_accept_edge);
      write_index_group(2, 3, 1'b1, 3);
      run_gather(10, 2, 6, 3, 256, 1'b0, 1'b1);
      check_register(10);
      $display("identity, 16-bit indices, SEW 64: %0d cycles", last_done_edge - last_accept_edge);
      write_index_group(4, 0, 1'b1, 3);
      run_gather(11, 4, 6, 0, 2048, 1'b1, 1'b1);
      check_register(11);
      $display("identity, 16-bit indices, SEW 8: %0d cycles", last_done_edge - last_accept_edge);
    endtask

    // ------------------------------------------------------------------------
    // Random gathers, traffic, completion stalls and ring reads
    // ------------------------------------------------------------------------

    task test_random();
      bit        ring_busy = 1'b1;
      bit [15:0] result;
      preload_all();
      ring_ready_percent = 70;
      done_ready_percent = 70;
      fork
        while (ring_busy) begin
          int node = rng.below(NODE_COUNT);
          ring_access(1'b0, ring_address(node, rng.below(2)), 16'(rng.next()), result);
          ring_wait(rng.below(20));
        end
        begin
          for (int k = 0; k < 24; k++) begin
            int        sew   = rng.below(4);
            bit        ei16  = rng.chance(50);
            int        limit = vlmax(sew);
            int        vl;
            int        base  = 2 * rng.below(16);
            int        vs1   = base;
            int        group = two_register_index(sew, ei16) ? 2 : 1;
            int        vs2;
            int        vd;
            bit [31:0] used  = '0;
            bit        shared;
            case (rng.below(6))
              0:       vl = rng.below(16);
              1:       vl = limit - rng.below(4);
              2:       vl = rng.chance(80) ? limit : limit + 1 + rng.below(50);
              default: vl = 1 + rng.below(limit);
            endcase
            for (int g = 0; g < group; g++) used[base + g] = 1'b1;

            // vs2 in the index group now and then, which is reserved where it needs two layout widths
            if (rng.chance(15)) vs2 = base + rng.below(group);
            else do vs2 = rng.below(REGISTER_COUNT); while (used[vs2]);
            shared    = used[vs2];
            used[vs2] = 1'b1;
            do vd = rng.below(REGISTER_COUNT); while (used[vd] && !rng.chance(5));
            if (rng.chance(10) && group == 2) vs1 = base + 1;
            write_index_group(base, sew, ei16, 5);

            // Data and destination written at random widths, for the dispatcher to reshuffle
            if (!shared && vs2 != vd && rng.chance(50)) write_random(vs2, 8 << rng.below(4));
            if (!used[vd]) write_random(vd, 8 << rng.below(4));
            used[vd] = 1'b1;
            arith_registers = '0;
            lsu_registers   = '0;
            for (int r = 0; r < REGISTER_COUNT; r++) begin
              if (!used[r]) begin
                if (rng.chance(50)) arith_registers[r] = 1'b1;
                else                lsu_registers[r]   = 1'b1;
              end
            end
            arith_percent = rng.below(60);
            lsu_percent   = rng.below(80);
            traffic_on    = rng.chance(70);
            if (gather_reserved(vd, vs1, vs2, sew, vl, ei16))
              $display("reserved gather vd %0d vs1 %0d vs2 %0d sew %0d vl %0d ei16 %0d, vs2 at two widths %0d", vd,
                       vs1, vs2, sew_bits(sew), vl, ei16, reads_two_widths(vs1, vs2, sew, ei16));
            run_gather(vd, vs1, vs2, sew, vl, rng.chance(50), ei16);
            traffic_on = 1'b0;
            drain();
            check_register(vd);
          end
          ring_busy = 1'b0;
        end
      join
    endtask

    task run_one(string name);
      case (name)
        "gather":      test_gather();
        "stale_tail":  test_stale_tail();
        "reserved":    test_reserved();
        "dependent":   test_dependent();
        "traffic":     test_traffic();
        "ring":        test_ring();
        "core_reset":  test_core_reset();
        "ring_reset":  test_ring_reset();
        "reset_order": test_reset_order();
        "latency":     test_latency();
        "workload":    test_workload();
        "phase_rate":  test_phase_rate();
        "identity64":  test_identity64();
        "stream":      test_stream();
        "reuse":       test_reuse();
        "interlock":   test_interlock();
        "immediate":   test_immediate();
        "pair_reset":  test_pair_reset();
        "pair_count":  test_pair_count();
        "layout":      test_layout();
        "reshuffle":   test_reshuffle();
        "random":      test_random();
        default:       fail($sformatf("unknown test %s", name));
      endcase
    endtask

    // A run may name several tests joined by '+', which then follow one another after one reset
    task run_test();
      int first = 0;
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name[i] == "+") begin
          run_one(test_name.substr(first, i - 1));
          first = i + 1;
        end
      end
    endtask

    task run();
      start_bench();
      run_test();
      finish_bench();
    endtask
  endclass

endpackage
