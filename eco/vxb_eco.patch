diff --git a/rtl/lane/vxb_bank_grant.sv b/rtl/lane/vxb_bank_grant.sv
index 4ef4cac..549f191 100644
--- a/rtl/lane/vxb_bank_grant.sv
+++ b/rtl/lane/vxb_bank_grant.sv
@@ -34,7 +34,8 @@ module vxb_bank_grant
   output logic                                  index_grant,
   output logic [NUM_BANKS-1:0]                  index_blocked,
 
-  // Request queue
+  // Request queue and its forced cycle
+  input  logic                                  force_grant,
   output logic [NUM_BANKS-1:0]                  queue_taken,
   input  logic [NUM_BANKS-1:0]                  queue_bank,
   input  logic [ROW_W-1:0]                      queue_row,
@@ -50,18 +51,33 @@ module vxb_bank_grant
   // Priority per bank
   // --------------------------------------------------------------------------
 
+  logic [NUM_BANKS-1:0] yield_bank;
+  logic [NUM_BANKS-1:0] lsu_ask;
+  logic [NUM_BANKS-1:0] dest_ask;
+  logic [NUM_BANKS-1:0] index_blocked_early;
+  logic [NUM_BANKS-1:0] queue_taken_early;
   logic [NUM_BANKS-1:0] lsu_take;
   logic [NUM_BANKS-1:0] dest_blocked;
   logic [NUM_BANKS-1:0] dest_take;
   logic [NUM_BANKS-1:0] index_take;
   logic [NUM_BANKS-1:0] higher_bank;
 
-  assign lsu_take      = lsu_bank & ~arith_bank;
-  assign dest_blocked  = arith_bank | lsu_bank;
-  assign dest_take     = dest_bank & ~dest_blocked;
-  assign index_blocked = dest_blocked | dest_bank;
+  // A forced cycle has no arithmetic read, and ranks 3 to 5 leave every
+  // bank to the queue. The force is a register and is combined with the
+  // other early terms first. arith_bank arrives late, so it enters
+  // index_blocked and queue_taken at their last OR.
+  assign yield_bank          = {NUM_BANKS{force_grant}};
+  assign lsu_ask             = lsu_bank & ~yield_bank;
+  assign dest_ask            = dest_bank & ~yield_bank;
+  assign index_blocked_early = lsu_bank | dest_bank | yield_bank;
+  assign queue_taken_early   = (lsu_bank | dest_bank | index_bank_held) & ~yield_bank;
+
+  assign lsu_take      = lsu_ask & ~arith_bank;
+  assign dest_blocked  = arith_bank | lsu_ask;
+  assign dest_take     = dest_ask & ~dest_blocked;
+  assign index_blocked = arith_bank | index_blocked_early;
   assign index_take    = index_bank & ~index_blocked;
-  assign higher_bank   = index_blocked | index_bank;
+  assign higher_bank   = dest_blocked | dest_ask | (index_bank & ~yield_bank);
 
   assign lsu_grant   = |lsu_take;
   assign dest_grant  = |dest_take;
@@ -70,7 +86,7 @@ module vxb_bank_grant
   // The queue sees the registered index request only. In the first cycle of
   // a gather the index unit may present a read that is decoded from the
   // command there, and the queue is held off for that cycle instead.
-  assign queue_taken = dest_blocked | dest_bank | index_bank_held;
+  assign queue_taken = arith_bank | queue_taken_early;
 
   // --------------------------------------------------------------------------
   // Macro pins
diff --git a/rtl/lane/vxb_lane.sv b/rtl/lane/vxb_lane.sv
index 7a47b46..677404d 100644
--- a/rtl/lane/vxb_lane.sv
+++ b/rtl/lane/vxb_lane.sv
@@ -124,6 +124,7 @@ module vxb_lane
   logic [ROW_W-1:0]                      lsu_row;
   logic [DATA_W-1:0]                     lsu_data;
   logic                                  lsu_grant;
+  logic                                  read_stall;
 
   vxb_operand_ports u_operand (
     .clk           (clk),
@@ -134,6 +135,7 @@ module vxb_lane
     .rd_addr       (arith_rd_addr),
     .rd_rvalid     (arith_rd_rvalid),
     .rd_rdata      (arith_rd_rdata),
+    .read_stall    (read_stall),
     .wr_valid      (arith_wr_valid),
     .wr_ready      (arith_wr_ready),
     .wr_addr       (arith_wr_addr),
@@ -267,6 +269,9 @@ module vxb_lane
   logic [NUM_BANKS-1:0]         grant_bank;
   logic [ROW_W-1:0]             grant_row;
   logic                         queue_conflict;
+  logic                         queue_occupied;
+  logic                         oldest_blocked;
+  logic                         force_grant;
   logic                         source_valid;
   logic                         source_gen;
   logic [NUM_BANKS-1:0]         source_bank;
@@ -275,9 +280,10 @@ module vxb_lane
   logic [WORD_W-1:0]            source_dest_word;
   logic [OFFSET_W-1:0]          source_dest_offset;
 
-  // The queue stays off in each start cycle, in which the index unit's read
-  // is decoded from the command slot and missing from the registered request.
-  assign grant_allowed = queue_credit && !start;
+  // The queue stays off in a start cycle, in which the index unit's read is
+  // decoded from the command slot and missing from the registered request.
+  // A forced cycle blocks that read, so the queue may grant in it.
+  assign grant_allowed = queue_credit && (!start || force_grant);
 
   vxb_request_queue #(
     .DEPTH (REQUEST_QUEUE_DEPTH)
@@ -295,6 +301,8 @@ module vxb_lane
     .grant_bank         (grant_bank),
     .grant_row          (grant_row),
     .conflict           (queue_conflict),
+    .occupied           (queue_occupied),
+    .oldest_blocked     (oldest_blocked),
     .source_valid       (source_valid),
     .source_gen         (source_gen),
     .source_bank        (source_bank),
@@ -304,6 +312,17 @@ module vxb_lane
     .source_dest_offset (source_dest_offset)
   );
 
+  vxb_queue_wait u_wait (
+    .clk            (clk),
+    .rst_n          (rst_n),
+    .grant_allowed  (grant_allowed),
+    .queue_credit   (queue_credit),
+    .queue_occupied (queue_occupied),
+    .oldest_blocked (oldest_blocked),
+    .read_stall     (read_stall),
+    .force_grant    (force_grant)
+  );
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       source_read <= 1'b0;
@@ -423,6 +442,7 @@ module vxb_lane
     .index_row       (index_row),
     .index_grant     (index_grant),
     .index_blocked   (index_blocked),
+    .force_grant     (force_grant),
     .queue_taken     (queue_taken),
     .queue_bank      (grant_bank),
     .queue_row       (grant_row),
diff --git a/rtl/lane/vxb_operand_ports.sv b/rtl/lane/vxb_operand_ports.sv
index 7e4dc9f..2348e77 100644
--- a/rtl/lane/vxb_operand_ports.sv
+++ b/rtl/lane/vxb_operand_ports.sv
@@ -16,6 +16,7 @@ module vxb_operand_ports
   input  logic [READ_PORTS-1:0][ADDR_W-1:0]     rd_addr,
   output logic [READ_PORTS-1:0]                 rd_rvalid,
   output logic [READ_PORTS-1:0][DATA_W-1:0]     rd_rdata,
+  input  logic                                  read_stall,
 
   // Arithmetic write
   input  logic                                  wr_valid,
@@ -70,8 +71,8 @@ module vxb_operand_ports
   // Arithmetic reads
   // --------------------------------------------------------------------------
 
-  // The ready registers stay separate per port, so that a port can later be
-  // stalled alone.
+  // The ready registers stay separate per port, and all three take the
+  // lane's read stall.
   logic [READ_PORTS-1:0][NUM_BANKS-1:0] read_access;
 
   for (genvar port = 0; port < READ_PORTS; port++) begin : g_read
@@ -88,7 +89,7 @@ module vxb_operand_ports
         read_access[port] <= '0;
         rd_rvalid[port]   <= 1'b0;
       end else begin
-        rd_ready[port]    <= 1'b1;
+        rd_ready[port]    <= !read_stall;
         read_bank[port]   <= accept ? bank_select(rd_addr[port]) : '0;
         read_access[port] <= read_bank[port];
         rd_rvalid[port]   <= |read_access[port];
diff --git a/rtl/lane/vxb_queue_wait.sv b/rtl/lane/vxb_queue_wait.sv
new file mode 100644
index 0000000..ffdb47e
--- /dev/null
+++ b/rtl/lane/vxb_queue_wait.sv
@@ -0,0 +1,62 @@
+// ============================================================================
+// vxb_queue_wait.sv
+// Wait counter and forced grant of the oldest request
+// ============================================================================
+
+module vxb_queue_wait (
+  input  logic clk,
+  input  logic rst_n,
+
+  // Queue state of this cycle
+  input  logic grant_allowed,
+  input  logic queue_credit,
+  input  logic queue_occupied,
+  input  logic oldest_blocked,
+
+  // Read ready input and forced cycle
+  output logic read_stall,
+  output logic force_grant
+);
+
+  localparam int WAIT_W      = 4;
+  localparam int STALL_COUNT = 14;
+
+  logic [WAIT_W-1:0] wait_count;
+  logic              stall_cycle;
+  logic              clear;
+  logic              start_wait;
+  logic              at_stall;
+  logic [WAIT_W-1:0] count_next;
+  logic [WAIT_W-1:0] count_blocked;
+  logic [WAIT_W-1:0] count_free;
+
+  // The count of 15 marks the stall cycle, and the forced cycle follows it
+  // whatever the queue does meanwhile. The count restarts after it, which
+  // keeps the read stalls 17 cycles apart.
+  assign stall_cycle = &wait_count;
+  assign clear       = force_grant || stall_cycle;
+
+  // In a start cycle outside a forced cycle the queue grants nothing, so a
+  // queued oldest request waits there even with its bank free. Without a
+  // response credit nothing can be granted, and the count holds.
+  assign start_wait = queue_credit && !grant_allowed && queue_occupied;
+
+  // oldest_blocked comes late from the grant loop, so every term without it
+  // is formed first and it selects only at the last gate.
+  assign at_stall      = wait_count == WAIT_W'(STALL_COUNT);
+  assign count_next    = wait_count + 1'b1;
+  assign count_blocked = clear ? '0 : queue_credit ? count_next : wait_count;
+  assign count_free    = (clear || grant_allowed) ? '0 : start_wait ? count_next : wait_count;
+  assign read_stall    = at_stall && (oldest_blocked ? queue_credit : start_wait);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      wait_count  <= '0;
+      force_grant <= 1'b0;
+    end else begin
+      force_grant <= stall_cycle;
+      wait_count  <= oldest_blocked ? count_blocked : count_free;
+    end
+  end
+
+endmodule
diff --git a/rtl/lane/vxb_request_queue.sv b/rtl/lane/vxb_request_queue.sv
index 1bf9154..f3914ee 100644
--- a/rtl/lane/vxb_request_queue.sv
+++ b/rtl/lane/vxb_request_queue.sv
@@ -25,6 +25,8 @@ module vxb_request_queue
   output logic [NUM_BANKS-1:0] grant_bank,
   output logic [ROW_W-1:0]     grant_row,
   output logic                 conflict,
+  output logic                 occupied,
+  output logic                 oldest_blocked,
 
   // Entry read in the previous cycle
   output logic                 source_valid,
@@ -191,6 +193,23 @@ module vxb_request_queue
   assign granted  = |grant;
   assign conflict = grant_allowed && |(entry_valid & taken_hit);
 
+  // The oldest valid entry is the one without older valid entries. Its bank
+  // is formed from registers alone, so that the late bank_taken reaches the
+  // wait counter through one AND and one OR.
+  logic [NUM_BANKS-1:0] oldest_bank;
+
+  always_comb begin
+    oldest_bank = '0;
+    for (int index = 0; index < DEPTH; index++) begin
+      if (entry_valid[index] && older_banks[index] == '0) begin
+        oldest_bank = oldest_bank | entries[index].bank;
+      end
+    end
+  end
+
+  assign occupied       = |entry_valid;
+  assign oldest_blocked = |(oldest_bank & bank_taken);
+
   // --------------------------------------------------------------------------
   // Granted entry
   // --------------------------------------------------------------------------
diff --git a/tb/vxb_env_pkg.sv b/tb/vxb_env_pkg.sv
index d24124d..3097cfb 100644
--- a/tb/vxb_env_pkg.sv
+++ b/tb/vxb_env_pkg.sv
@@ -15,6 +15,7 @@ package vxb_env_pkg;
   localparam int  GATHER_TIMEOUT  = 20000;
   localparam int  LATENCY_LIMIT   = 16;
   localparam real RATE_LIMIT      = 4.0;
+  localparam int  STALL_SPACING   = 17;
 
   // Operand requests and their expected responses
   typedef struct packed {
@@ -315,23 +316,30 @@ package vxb_env_pkg;
 
     // One arithmetic read a cycle on a held bank of each lane, while the next gather waits and then up
     // to the edge hold_last after its acceptance. A queued request on that bank then waits a known
-    // number of cycles.
+    // number of cycles. hold_end, when set, is the last edge instead, so that a later acceptance does
+    // not move it, hold_word fixes the word of the held register, and no read is accepted at the edge
+    // hold_gap.
     int        hold_bank [NUM_LANES];
     int        hold_last [NUM_LANES];
+    int        hold_end       = -1;
+    int        hold_word      = -1;
+    int        hold_gap       = -1;
     bit [31:0] hold_registers = '0;
 
     function void generate_holds();
       for (int lane = 0; lane < NUM_LANES; lane++) begin
+        int last = (hold_end >= 0) ? hold_end : accept_edge + hold_last[lane];
         if (hold_bank[lane] < 0) continue;
-        if (!issue_pending && ports.cycle + 1 > accept_edge + hold_last[lane]) begin
+        if (!issue_pending && ports.cycle + 1 > last) begin
           hold_bank[lane] = -1;
           continue;
         end
-        if (arith_queue[lane].size() == 0) begin
+        if (arith_queue[lane].size() == 0 && ports.cycle + 1 != hold_gap) begin
           arith_bundle_t bundle = '0;
           bundle.rd_tag      = {32'hffffffff, 32'hffffffff, 32'hffffffff};
           bundle.rd_valid[0] = 1'b1;
-          bundle.rd_addr[0]  = pick_address_in_bank(hold_registers, hold_bank[lane]);
+          if (hold_word >= 0) bundle.rd_addr[0] = word_address(pick_register(hold_registers), hold_word);
+          else                bundle.rd_addr[0] = pick_address_in_bank(hold_registers, hold_bank[lane]);
           arith_queue[lane].push_back(bundle);
         end
       end
@@ -345,6 +353,7 @@ package vxb_env_pkg;
     // Commands in issue order, the head presented at the issue port
     gather_t issue_queue [$];
     bit      issue_pending     = 1'b0;
+    int      issue_edge_min    = 0;
 
     // Layout width of each register as the dispatcher plans it, ahead of the commands still to run
     int      planned_layout [REGISTER_COUNT];
@@ -449,11 +458,39 @@ package vxb_env_pkg;
       end
     endfunction
 
+    // Read stalls of the ECO revision: a lane's three read readies fall together for one cycle, at
+    // most once in STALL_SPACING cycles and only while a command runs. The write ready never falls.
+    int read_stall_last [NUM_LANES] = '{default: -STALL_SPACING};
+    int read_stalls     [NUM_LANES][$];
+
+    // A dispatched command accepted before this edge whose completion has not yet risen
+    function bit command_running();
+      foreach (in_flight[k])
+        if (!in_flight[k].at_once && in_flight[k].accepted < ports.cycle && in_flight[k].rose < 0) return 1'b1;
+      return 1'b0;
+    endfunction
+
     function void check_arith_ready();
       bit all_up = (&ports.arith_rd_ready) && (&ports.arith_wr_ready);
-      if (arith_ready_up && !all_up)
-        fail($sformatf("arithmetic ready dropped out of reset: rd %h wr %h", ports.arith_rd_ready, ports.arith_wr_ready));
-      if (all_up) arith_ready_up = 1'b1;
+      if (!arith_ready_up) begin
+        if (all_up) arith_ready_up = 1'b1;
+        return;
+      end
+      if (!(&ports.arith_wr_ready))
+        fail($sformatf("arithmetic write ready dropped out of reset: %h", ports.arith_wr_ready));
+      for (int lane = 0; lane < NUM_LANES; lane++) begin
+        bit [READ_PORTS-1:0] ready = ports.arith_rd_ready[READ_PORTS*lane +: READ_PORTS];
+        if (ready === '1) continue;
+        if (ready !== '0)
+          fail($sformatf("lane %0d read readies %b, not all low together", lane, ready));
+        else if (ports.cycle - read_stall_last[lane] < STALL_SPACING)
+          fail($sformatf("lane %0d read readies low again %0d cycles after the last stall", lane,
+                         ports.cycle - read_stall_last[lane]));
+        else if (!command_running())
+          fail($sformatf("lane %0d read readies low while no command runs", lane));
+        read_stall_last[lane] = ports.cycle;
+        read_stalls[lane].push_back(ports.cycle);
+      end
     endfunction
 
     function void check_read_data();
@@ -783,7 +820,7 @@ package vxb_env_pkg;
         end
       end
       // No gather while reads of the last one's vd are still to be accepted
-      ports.issue_valid = issue_pending && probe_bundles == 0;
+      ports.issue_valid = issue_pending && probe_bundles == 0 && ports.cycle + 1 >= issue_edge_min;
       if (issue_pending) begin
         ports.issue_vd        = 5'(issue_queue[0].vd);
         ports.issue_vs1       = 5'(issue_queue[0].vs1);
@@ -1338,9 +1375,12 @@ package vxb_env_pkg;
     endtask
 
     task finish_bench();
+      int stalls = 0;
       check_all_registers();
       while (ring_queue.size() != 0 || ring_expected.size() != 0) @(negedge ports.clk_ring);
       $display("FIGURE cycles %0d", ports.cycle);
+      foreach (read_stalls[lane]) stalls += read_stalls[lane].size();
+      $display("read stalls since the last mark: %0d", stalls);
       $display("summary: %0d commands completed, %0d reshuffles issued, %0d abandoned, %0d reads, %0d writes, %0d load-store, %0d ring packets",
                completions, reshuffles_issued, abandoned, arith_reads_done, arith_writes_done, lsu_done, ring_packets);
       if (errors == 0) $display("BENCH PASS");
diff --git a/tb/vxb_pair_tb.sv b/tb/vxb_pair_tb.sv
index b5771a8..144fcfe 100644
--- a/tb/vxb_pair_tb.sv
+++ b/tb/vxb_pair_tb.sv
@@ -453,6 +453,7 @@ module vxb_pair_tb;
     xbar_req_t request;
     int        source;
     int        due;
+    bit        probe;
   } pending_t;
 
   typedef struct {
@@ -502,6 +503,15 @@ module vxb_pair_tb;
   int          done_at         [2][LANES];
   int          injected        [2];
   int          inject_limit    [2];
+  bit          inject_on       = 1'b1;
+
+  // Edges of the probe request of probe_in_hold, and the cycles with a
+  // lane's read readies low while they are watched
+  int          probe_sent      = -1;
+  int          probe_answer    = -1;
+  int          probe_key       = -1;
+  bit          stall_watch     = 1'b0;
+  int          stall_cycles    [LANES][$];
 
   // Partition side: slots held, and each lane's next generation to report
   bit          slot_taken      [2];
@@ -727,6 +737,9 @@ module vxb_pair_tb;
     end
 
     check_read_data(rd_rvalid, rd_rdata, lsu_valid, lsu_data);
+    if (stall_watch)
+      for (int j = 0; j < LANES; j++)
+        if (rd_ready[READ_PORTS*j +: READ_PORTS] != '1) stall_cycles[lane_slot(j)].push_back(cycle);
 
     // Drive the next edge: credits, requests, words and the command
     for (int j = 0; j < LANES; j++) begin
@@ -751,6 +764,7 @@ module vxb_pair_tb;
         queue_credits[j]--;
         xbar_req_in_valid[j]                           = 1'b1;
         xbar_req_in_payload[j*XBAR_REQ_W +: XBAR_REQ_W] = item.request;
+        if (item.probe) probe_sent = cycle;
         if (item.source >= 0) request_owed[item.source]++;
       end
       if (word_queue[lane_slot(j)].size() != 0 && word_credits[j] > 0 && chance(85)) begin
@@ -819,7 +833,7 @@ module vxb_pair_tb;
         slot_taken[top_gen]     = 1'b1;
         accept_at[top_gen]      = cycle + 1;
         injected[top_gen]       = 0;
-        inject_limit[top_gen]   = below(3 * QUEUE_DEPTH);
+        inject_limit[top_gen]   = inject_on ? below(3 * QUEUE_DEPTH) : 0;
         for (int j = 0; j < LANES; j++) done_at[top_gen][j] = -1;
         last_accept = cycle + 1;
         top_gen     = !top_gen;
@@ -896,6 +910,7 @@ module vxb_pair_tb;
               fail($sformatf("lane %0d returned %h for lane %0d, expected %h", global_lane(j), response.data,
                              response.lane, outside_expect[key]));
             outside_expect.delete(key);
+            if (key == probe_key) probe_answer = cycle;
           end
           response_owed[j]++;
         end
@@ -1322,6 +1337,121 @@ module vxb_pair_tb;
                                                         last_accept - core_release));
   endtask
 
+  // --------------------------------------------------------------------------
+  // Start cycle while a request waits (ECO revision)
+  // --------------------------------------------------------------------------
+
+  localparam int WAIT_LIMIT = 16;
+  localparam int HOLD_READS = 48;
+
+  // Word of a register in any lane, through the write port in this pair
+  function automatic void set_word(int lane, int vreg, int word, logic [DATA_W-1:0] value);
+    if (local_lane(lane) >= 0) queue_write(local_lane(lane), vreg, word, value);
+    else                      registers[lane][vreg][word] = value;
+  endfunction
+
+  // A request for lane 1's word 0 of v6 (bank 2) from a destination in
+  // another partition, on behalf of gather A (vl = 1). With offset set, port
+  // 0 of lane 1 reads v26 word 0 (also bank 2) in every cycle around it, and
+  // the pair takes gather B (vl = 1), which has no element in lane 1, at the
+  // edge Q + offset. With gap set, no read is accepted at that edge, so the
+  // bank is free in B's start cycle. Returns the queue edge Q and the cycle
+  // in which the partition presents its answer.
+  task automatic probe_in_hold(int offset, bit gap, output int queued, output int answer);
+    gather_t  first  = '{vd: 4, vs1: 2, vs2: 6, sew: 3, vl: 1, vta: 1'b1, ei16: 1'b0};
+    gather_t  second = '{vd: 8, vs1: 10, vs2: 12, sew: 1, vl: 1, vta: 1'b1, ei16: 1'b0};
+    bit       gen;
+    int       dest;
+    int       start_cycle;
+    access_t  held [$];
+    pending_t item;
+
+    // Both indices name element 0, owned by lane 0
+    prepare(first);
+    prepare(second);
+    set_word(0, first.vs1, 0, '0);
+    set_word(0, second.vs1, 0, '0);
+    wait_idle();
+
+    inject_on = 1'b0;
+    gen       = top_gen;
+    start(first);
+    wait_taken();
+    for (int j = 0; j < LANES; j++) stall_cycles[lane_slot(j)].delete();
+    stall_watch = 1'b1;
+    if (offset >= 0) begin
+      for (int k = 0; k < HOLD_READS; k++) queue_read(1, 0, 26, 0);
+      wait_cycles(2);
+    end
+
+    dest = (global_lane(1) + 2) % NUM_LANES;
+    item                      = '{default: '0};
+    item.request.gen          = gen;
+    item.request.lane         = LANE_W'(dest);
+    item.request.bank         = BANK_W'(first.vs2);
+    item.request.row          = ROW_W'(8 * first.vs2);
+    item.source               = -1;
+    item.due                  = cycle + 1;
+    item.probe                = 1'b1;
+    probe_key                 = outside_key(gen, dest, 0, 0);
+    probe_sent                = -1;
+    probe_answer              = -1;
+    outside_expect[probe_key] = element_of(global_lane(1), first.vs2, 0, first.sew);
+    owner_queue[lane_slot(1)].push_back(item);
+
+    start_cycle = cycle;
+    // The owner's port register takes the request at the next edge, and
+    // the queue at the one after
+    while (probe_sent < 0 && cycle < start_cycle + 20) @(negedge clk_core);
+    queued = probe_sent + 2;
+    if (offset >= 0) begin
+      while (cycle < queued + offset - 1) @(negedge clk_core);
+      start(second);
+      if (gap) begin
+        held = read_queue[port_slot(1, 0)];
+        read_queue[port_slot(1, 0)].delete();
+        @(negedge clk_core);
+        read_queue[port_slot(1, 0)] = held;
+      end
+      wait_taken();
+      if (accept_at[!gen] != queued + offset)
+        fail($sformatf("gather B taken at Q+%0d, expected Q+%0d", accept_at[!gen] - queued, offset));
+    end
+    while (probe_answer < 0 && cycle < start_cycle + 200) @(negedge clk_core);
+    answer      = probe_answer;
+    stall_watch = 1'b0;
+    if (probe_sent < 0 || probe_answer < 0) fail("the probe request was not sent or not answered");
+    finish();
+    inject_on = 1'b1;
+  endtask
+
+  // Lane 1's readies fall once, at Q + 15, and the request waits 16 cycles,
+  // whether B's start cycle falls inside the count or on the forced cycle,
+  // and whether or not a read takes the bank in it
+  task automatic check_probe_in_hold(int offset, bit gap, int free_edges);
+    int    queued;
+    int    answer;
+    int    wait_edges;
+    string bank = "";
+    string seen = "";
+    probe_in_hold(offset, gap, queued, answer);
+    wait_edges = answer - queued - free_edges;
+    if (gap) bank = " with the bank free";
+    for (int k = 0; k < stall_cycles[lane_slot(1)].size(); k++)
+      seen = {seen, $sformatf(" Q+%0d", stall_cycles[lane_slot(1)][k] - queued)};
+    $display("start cycle at Q+%0d%s: request queued at %0d, wait of %0d cycles, lane %0d read stalls at%s", offset,
+             bank, queued, wait_edges, global_lane(1), seen);
+
+    if (wait_edges != WAIT_LIMIT)
+      fail($sformatf("start cycle at Q+%0d%s: wait of %0d cycles, expected %0d", offset, bank, wait_edges, WAIT_LIMIT));
+    if (stall_cycles[lane_slot(1)].size() != 1 || stall_cycles[lane_slot(1)][0] != queued + WAIT_LIMIT - 1)
+      fail($sformatf("start cycle at Q+%0d%s: lane %0d read stalls at%s, expected at Q+%0d alone", offset, bank,
+                     global_lane(1), seen, WAIT_LIMIT - 1));
+    if (stall_cycles[lane_slot(0)].size() != 0)
+      fail($sformatf("lane %0d lowered its read readies at %0d edges with no request waiting", global_lane(0),
+                     stall_cycles[lane_slot(0)].size()));
+  endtask
+
   // --------------------------------------------------------------------------
   // Run
   // --------------------------------------------------------------------------
@@ -1403,6 +1533,18 @@ module vxb_pair_tb;
       finish();
     end
 
+    // A request held off its bank while lane 1 starts a gather without
+    // elements there, inside the wait count and on the forced cycle
+    begin
+      int queued;
+      int answer;
+      probe_in_hold(-1, 1'b0, queued, answer);
+      $display("free request queued at %0d answered %0d edges later", queued, answer - queued);
+      check_probe_in_hold(5, 1'b0, answer - queued);
+      check_probe_in_hold(WAIT_LIMIT, 1'b0, answer - queued);
+      check_probe_in_hold(8, 1'b1, answer - queued);
+    end
+
     // Every register that no reset cut is as written
     for (int vreg = 0; vreg < REGISTERS; vreg++)
       if (!lost[vreg])
diff --git a/tb/vxb_tests_pkg.sv b/tb/vxb_tests_pkg.sv
index 91a5ce7..ad06666 100644
--- a/tb/vxb_tests_pkg.sv
+++ b/tb/vxb_tests_pkg.sv
@@ -1764,6 +1764,377 @@ package vxb_tests_pkg;
       join
     endtask
 
+    // ------------------------------------------------------------------------
+    // Queued requests held off their banks by arithmetic reads
+    // ------------------------------------------------------------------------
+
+    localparam int WAIT_LIMIT = 16;
+
+    // Waits of requests that are their lane's oldest from the edge at which they are queued
+    int oldest_waits [$];
+
+    // Read stalls of a lane at the given edges and no others since the marks were cleared
+    function void check_read_stalls(int lane, int expected [$]);
+      string seen = "";
+      foreach (read_stalls[lane][k]) seen = {seen, $sformatf(" %0d", read_stalls[lane][k])};
+      if (read_stalls[lane].size() != expected.size()) begin
+        fail($sformatf("lane %0d: %0d read stalls (at%s), expected %0d", lane, read_stalls[lane].size(), seen,
+                       expected.size()));
+        return;
+      end
+      foreach (expected[k])
+        if (read_stalls[lane][k] != expected[k])
+          fail($sformatf("lane %0d: read stall at edge %0d, expected %0d", lane, read_stalls[lane][k], expected[k]));
+    endfunction
+
+    // The bound is checked at each step, so that a run stopped by its errors still reports it
+    function void record_wait(string step, int wait_cycles, int expected = WAIT_LIMIT);
+      $display("starvation: %s: wait of %0d cycles", step, wait_cycles);
+      oldest_waits.push_back(wait_cycles);
+      if (wait_cycles > WAIT_LIMIT)
+        fail($sformatf("%s: gather wait of %0d cycles above the bound of %0d", step, wait_cycles, WAIT_LIMIT));
+      else if (wait_cycles != expected)
+        fail($sformatf("%s: gather wait of %0d cycles, expected %0d", step, wait_cycles, expected));
+    endfunction
+
+    // An edge as an offset from the queue edge Q
+    function string from_queued(int edge_number, int queued);
+      if (edge_number < queued) return $sformatf("Q-%0d", queued - edge_number);
+      return $sformatf("Q+%0d", edge_number - queued);
+    endfunction
+
+    // Edge at which a lane starts a gather accepted at edge accepted, when it has no other to read
+    function int start_edge(int accepted);
+      return accepted + ISSUE_TO_INDEX - 1;
+    endfunction
+
+    // Cycles from edge first to edge last - 1 that a start cycle at edge start falls in
+    function int start_inside(int start, int first, int last);
+      return (start >= first && start < last) ? 1 : 0;
+    endfunction
+
+    // Gather A writes v7 from v5 at SEW 64, with one element per lane that names word 0 of its own lane
+    // in bank 1. Every lane's bank 1 is held by one read of v9 word 0 a cycle up to the edge Q + hold - 1.
+    // An independent gather B (v19 from v18 by v16, SEW 16, vl = 1) is accepted offset edges after A.
+    // With gap set, no read takes bank 1 in B's start cycle.
+    task start_in_hold(int hold, int offset, bit gap, output int accepted, output int cycles);
+      int second_accepted;
+      mark_counters();
+      foreach (read_stalls[lane]) read_stalls[lane].delete();
+      hold_registers = register_set(9, 9);
+      hold_word      = 0;
+      for (int lane = 0; lane < NUM_LANES; lane++) begin
+        hold_bank[lane] = bank_of(9, 0);
+        hold_last[lane] = ISSUE_TO_INDEX + 3 + hold;
+      end
+
+      issue(7, 2, 5, 3, 8, 1'b1, 1'b0, 1'b1);
+      while (in_flight.size() == 0) @(negedge ports.clk_core);
+      accepted       = in_flight[0].accepted;
+      hold_end       = accepted + ISSUE_TO_INDEX + 3 + hold;
+      hold_gap       = gap ? start_edge(accepted + offset) : -1;
+      issue_edge_min = accepted + offset;
+      issue(19, 16, 18, 1, 1, 1'b1, 1'b0);
+      wait_gather();
+      issue_edge_min = 0;
+      drain();
+      hold_end  = -1;
+      hold_word = -1;
+      hold_gap  = -1;
+      check_register(7);
+      check_register(19);
+
+      second_accepted = finished[finished.size() - 1].accepted;
+      if (second_accepted != accepted + offset)
+        fail($sformatf("gather B accepted %0d edges after A, expected %0d", second_accepted - accepted, offset));
+      cycles = finished[finished.size() - 2].rose - accepted;
+    endtask
+
+    // With a wait of 15 or 16, every lane lowers its readies once, at Q + 15, and the forced cycle
+    // grants A whether or not it is also the start cycle of B. A start cycle before the grant is a cycle
+    // of waiting but not a conflict cycle, whether or not a read takes the bank in it. A hold of 14 with
+    // B started in the first free cycle still reaches the count of 15, and A is granted in the stall
+    // cycle, so its wait is 15.
+    task check_start_in_hold(string step, int hold, int offset, bit gap, int free_cycles, int expected_wait);
+      int conflicts [NUM_LANES];
+      int accepted;
+      int cycles;
+      int queued;
+      int start;
+      int held;
+      start_in_hold(hold, offset, gap, accepted, cycles);
+      queued = accepted + ISSUE_TO_INDEX + 4;
+      start  = start_edge(accepted + offset);
+      held   = (hold < expected_wait) ? hold : expected_wait;
+      $display("starvation: %s: A queued at Q = %0d, B started at %s, A completed with C = %0d", step, queued,
+               from_queued(start, queued), cycles);
+      record_wait(step, cycles - free_cycles, expected_wait);
+      for (int lane = 0; lane < NUM_LANES; lane++) begin
+        int expected [$];
+        if (expected_wait >= WAIT_LIMIT - 1) expected.push_back(queued + WAIT_LIMIT - 1);
+        check_read_stalls(lane, expected);
+        conflicts[lane] = held - start_inside(start, queued, queued + held);
+      end
+      check_event_changes(conflicts, 0, 0);
+    endtask
+
+    // One gather free and then with source banks held, returning the difference of the two C
+    task held_gather(int holds [NUM_LANES], output int wait_cycles, output int queued);
+      int free_cycles;
+      run_gather(17, 16, 6, 3, 8, 1'b1, 1'b0);
+      free_cycles = last_done_edge - last_accept_edge;
+      drain();
+      check_register(17);
+      mark_counters();
+      hold_registers = register_set(20, 29);
+      for (int lane = 0; lane < NUM_LANES; lane++) begin
+        read_stalls[lane].delete();
+        if (holds[lane] == 0) continue;
+        hold_bank[lane] = bank_of(6, 0);
+        hold_last[lane] = ISSUE_TO_INDEX + 3 + holds[lane];
+      end
+      run_gather(17, 16, 6, 3, 8, 1'b1, 1'b0);
+      wait_cycles = last_done_edge - last_accept_edge - free_cycles;
+      queued      = last_accept_edge + ISSUE_TO_INDEX + 4;
+      drain();
+      check_register(17);
+    endtask
+
+    // The gather of held_gather on v16 with lane 0's source bank held, and an independent gather on
+    // the index register v13 accepted a given number of edges after it. Returns the first gather's
+    // wait against its C alone, the edge at which its request in lane 0 is queued and its C alone.
+    task overlapped_hold(int offset, output int wait_cycles, output int queued, output int free_cycles);
+      int first_accepted;
+      run_gather(17, 16, 6, 3, 8, 1'b1, 1'b0);
+      free_cycles = last_done_edge - last_accept_edge;
+      drain();
+      mark_counters();
+      foreach (read_stalls[lane]) read_stalls[lane].delete();
+      hold_registers = register_set(20, 29);
+      hold_bank[0]   = bank_of(6, 0);
+      hold_last[0]   = ISSUE_TO_INDEX + 3 + 200;
+
+      issue(17, 16, 6, 3, 8, 1'b1, 1'b0, 1'b1);
+      while (in_flight.size() == 0) @(negedge ports.clk_core);
+      first_accepted = in_flight[0].accepted;
+      queued         = first_accepted + ISSUE_TO_INDEX + 4;
+      issue_edge_min = first_accepted + offset;
+      issue(19, 13, 6, 3, 8, 1'b1, 1'b0);
+      wait_gather();
+      issue_edge_min = 0;
+      drain();
+      check_register(17);
+      check_register(19);
+
+      if (finished[finished.size() - 1].accepted != first_accepted + offset)
+        fail($sformatf("second gather accepted %0d edges after the first, expected %0d",
+                       finished[finished.size() - 1].accepted - first_accepted, offset));
+      wait_cycles = finished[finished.size() - 2].rose - first_accepted - free_cycles;
+    endtask
+
+    // Lane 0's first request, queued at Q, is forced at Q + 16 whether or not lane 0 starts the second
+    // gather then. Lane 1 reads the second gather's index at its first index edge, or at the edge after
+    // it has written its element of word 0 of the first gather if that is later, and the request
+    // reaches lane 0's queue four edges after the read. It is the oldest from the later of that edge
+    // and Q + 17, when the count restarts after the forced cycle.
+    task check_overlapped_hold(int offset, int wait_cycles, int queued, int free_cycles);
+      int conflicts [NUM_LANES];
+      int first_accepted = queued - ISSUE_TO_INDEX - 4;
+      int start          = start_edge(first_accepted + offset);
+      int index_read     = first_accepted + offset + ISSUE_TO_INDEX;
+      int written        = first_accepted + free_cycles - WRITE_TO_DONE;
+      int second_queued;
+      int second_oldest;
+      if (index_read < written + 1) index_read = written + 1;
+      second_queued = index_read + 4;
+      second_oldest = second_queued;
+      if (second_oldest < queued + WAIT_LIMIT + 1) second_oldest = queued + WAIT_LIMIT + 1;
+      $display("starvation: second gather accepted %0d edges after the first, started at Q+%0d, request queued at Q+%0d",
+               offset, start - queued, second_queued - queued);
+      record_wait($sformatf("two in flight, second accepted %0d edges after", offset), wait_cycles);
+
+      for (int lane = 0; lane < NUM_LANES; lane++) begin
+        int expected [$];
+        conflicts[lane] = 0;
+        if (lane == 0) expected = '{queued + WAIT_LIMIT - 1, second_oldest + WAIT_LIMIT - 1};
+        check_read_stalls(lane, expected);
+      end
+      conflicts[0] = 2 * WAIT_LIMIT - start_inside(start, queued, queued + WAIT_LIMIT) -
+                     start_inside(start, second_oldest, second_oldest + WAIT_LIMIT);
+      check_event_changes(conflicts, 0, 0);
+    endtask
+
+    // Lane 1's request of the gather indexed by v13 waits in lane 0 on its held bank 2, and a gather
+    // indexed by v10 is accepted 21 edges after it, so that lane 0 starts it in the forced cycle, or 20
+    // edges after, so that it starts in the stall cycle. Lane 0's own element of the first gather is a
+    // zero, so the first index read of the second is ready in its start cycle, and word 0 of v10 lies
+    // in bank 2 as well. The forced cycle must hold that read off, and it is made in a later cycle.
+    // Started in the stall cycle, the read is blocked there by the last held read and asks for bank 2
+    // again in the forced cycle, which must follow although the stall cycle could grant nothing.
+    task forced_start_read(int offset);
+      int conflicts [NUM_LANES];
+      int free_cycles;
+      int accepted;
+      int queued;
+      int start;
+      int wait_cycles;
+      string step;
+      run_gather(17, 13, 6, 3, 8, 1'b1, 1'b0);
+      free_cycles = last_done_edge - last_accept_edge;
+      drain();
+      mark_counters();
+      foreach (read_stalls[lane]) read_stalls[lane].delete();
+      hold_registers = register_set(20, 29);
+      hold_bank[0]   = bank_of(6, 0);
+      hold_last[0]   = ISSUE_TO_INDEX + 3 + 200;
+
+      issue(17, 13, 6, 3, 8, 1'b1, 1'b0, 1'b1);
+      while (in_flight.size() == 0) @(negedge ports.clk_core);
+      accepted       = in_flight[0].accepted;
+      queued         = accepted + ISSUE_TO_INDEX + 4;
+      issue_edge_min = accepted + offset;
+      issue(19, 10, 6, 3, 8, 1'b1, 1'b0);
+      wait_gather();
+      issue_edge_min = 0;
+      drain();
+      check_register(17);
+      check_register(19);
+
+      if (finished[finished.size() - 1].accepted != accepted + offset)
+        fail($sformatf("gather on v10 accepted %0d edges after the first, expected %0d",
+                       finished[finished.size() - 1].accepted - accepted, offset));
+      wait_cycles = finished[finished.size() - 2].rose - accepted - free_cycles;
+      start       = start_edge(accepted + offset);
+      step        = $sformatf("first index read ready in a start cycle, second gather accepted %0d edges after",
+                              offset);
+      $display("starvation: %s: started at %s", step, from_queued(start, queued));
+      record_wait(step, wait_cycles);
+      for (int lane = 0; lane < NUM_LANES; lane++) begin
+        int expected [$];
+        conflicts[lane] = 0;
+        if (lane == 0) expected.push_back(queued + WAIT_LIMIT - 1);
+        check_read_stalls(lane, expected);
+      end
+      conflicts[0] = WAIT_LIMIT - start_inside(start, queued, queued + WAIT_LIMIT);
+      check_event_changes(conflicts, 0, 0);
+    endtask
+
+    // A lane's oldest request held off its bank is forced after exactly 16 cycles of waiting, and the
+    // lane's readies fall at the edge before, counted from the queue write. A start cycle of the lane
+    // counts as a cycle of waiting, and the forced cycle grants the request even when it is also a
+    // start cycle.
+    task test_starvation();
+      int holds [NUM_LANES] = '{200, 14, 15, 16, 17, 40, 200, 15};
+      int conflicts [NUM_LANES];
+      int wait_cycles;
+      int queued;
+      int free_cycles;
+      int longest;
+      preload_all();
+      for (int node = 0; node < NODE_COUNT; node++) set_count_enable(node, 1'b1);
+
+      // Start cycle of another gather inside the count, at the stall edge, in the stall cycle, on the
+      // forced cycle, in the cycle before the request is queued and after a hold of 14
+      fill_scratch_random();
+      for (int lane = 0; lane < NUM_LANES; lane++) scratch_element(lane, 64, 64'(lane));
+      write_scratch(2, 64);
+      fill_scratch_random();
+      scratch_element(0, 16, 64'(0));
+      write_scratch(16, 16);
+      drain();
+      run_gather(7, 2, 5, 3, 8, 1'b1, 1'b0);
+      free_cycles = last_done_edge - last_accept_edge;
+      drain();
+      check_register(7);
+      $display("starvation: gather A alone completed with C = %0d", free_cycles);
+      check_start_in_hold("B accepted at N+21, held 25", 25, 21, 1'b0, free_cycles, WAIT_LIMIT);
+      check_start_in_hold("B accepted at N+21, held 40", 40, 21, 1'b0, free_cycles, WAIT_LIMIT);
+      check_start_in_hold("B accepted at N+7, held 40", 40, 7, 1'b0, free_cycles, WAIT_LIMIT);
+      check_start_in_hold("B accepted at N+14, held 40", 40, 14, 1'b0, free_cycles, WAIT_LIMIT);
+      check_start_in_hold("B accepted at N+10, held 40 but for its start cycle", 40, 10, 1'b1, free_cycles, WAIT_LIMIT);
+      check_start_in_hold("B accepted at N+4, held 40", 40, 4, 1'b0, free_cycles, WAIT_LIMIT);
+      check_start_in_hold("B accepted at N+19, held 40", 40, 19, 1'b0, free_cycles, WAIT_LIMIT);
+      check_start_in_hold("B accepted at N+20, held 40", 40, 20, 1'b0, free_cycles, WAIT_LIMIT);
+      check_start_in_hold("B accepted at N+19, held 14", 14, 19, 1'b0, free_cycles, WAIT_LIMIT - 1);
+
+      // v19 back to random bytes, so that the second gathers below need no reshuffle of it
+      write_random(19);
+
+      // One gather, each lane owning its own element in word 0 of v6 and held for its own count of
+      // cycles after the request is queued
+      write_random(6);
+      fill_scratch_random();
+      for (int lane = 0; lane < NUM_LANES; lane++) scratch_element(lane, 64, 64'(lane));
+      write_scratch(16, 64);
+      drain();
+      held_gather(holds, wait_cycles, queued);
+      for (int lane = 0; lane < NUM_LANES; lane++) begin
+        int expected [$];
+        conflicts[lane] = (holds[lane] < WAIT_LIMIT) ? holds[lane] : WAIT_LIMIT;
+        if (holds[lane] >= WAIT_LIMIT - 1) expected.push_back(queued + WAIT_LIMIT - 1);
+        check_read_stalls(lane, expected);
+      end
+      check_event_changes(conflicts, 0, 0);
+      record_wait("one gather, sources held up to 200 cycles", wait_cycles);
+
+      // Three requests on lane 0's held bank from lanes 1 to 3, each forced 17 cycles after the one
+      // before. Lane 0's own index is past VLMAX, and lanes 4 to 7 own their own elements.
+      fill_scratch_random();
+      scratch_element(0, 64, 64'(vlmax(3)));
+      for (int lane = 1; lane < 4; lane++) scratch_element(lane, 64, 64'(4 * NUM_LANES * (lane - 1)));
+      for (int lane = 4; lane < NUM_LANES; lane++) scratch_element(lane, 64, 64'(lane));
+      write_scratch(16, 64);
+      drain();
+      held_gather('{200, 0, 0, 0, 0, 0, 0, 0}, wait_cycles, queued);
+      for (int lane = 0; lane < NUM_LANES; lane++) begin
+        int expected [$];
+        conflicts[lane] = 0;
+        if (lane == 0)
+          for (int k = 0; k < 3; k++) expected.push_back(queued + WAIT_LIMIT - 1 + STALL_SPACING * k);
+        check_read_stalls(lane, expected);
+      end
+      conflicts[0] = 3 * WAIT_LIMIT;
+      check_event_changes(conflicts, 3, 0);
+
+      // The third request waits behind two older ones, so its wait measures the spacing of the forced
+      // cycles and stays out of the wait figure. It is queued two edges after the first.
+      $display("starvation: third of three requests on one held bank: wait of %0d cycles", wait_cycles);
+      if (wait_cycles != WAIT_LIMIT + 2 * STALL_SPACING - 2)
+        fail($sformatf("wait of %0d cycles for the third request on a held bank, expected %0d", wait_cycles,
+                       WAIT_LIMIT + 2 * STALL_SPACING - 2));
+
+      // Two gathers in flight on lane 0's held bank. Accepted 21 edges after the first, the second
+      // gather is started by lane 0 in the forced cycle of the first one's request, and accepted 10
+      // edges after, while that request's count runs.
+      fill_scratch_random();
+      for (int lane = 0; lane < NUM_LANES; lane++) scratch_element(lane, 64, 64'(lane));
+      write_scratch(16, 64);
+      fill_scratch_random();
+      scratch_element(0, 64, 64'(vlmax(3)));
+      scratch_element(1, 64, 64'(0));
+      for (int lane = 2; lane < NUM_LANES; lane++) scratch_element(lane, 64, 64'(lane));
+      write_scratch(13, 64);
+      drain();
+      overlapped_hold(21, wait_cycles, queued, free_cycles);
+      check_overlapped_hold(21, wait_cycles, queued, free_cycles);
+      overlapped_hold(10, wait_cycles, queued, free_cycles);
+      check_overlapped_hold(10, wait_cycles, queued, free_cycles);
+
+      // Forced and stall start cycles with their first index read on the forced bank
+      fill_scratch_random();
+      scratch_element(0, 64, 64'(NUM_LANES));
+      for (int lane = 1; lane < NUM_LANES; lane++) scratch_element(lane, 64, 64'(lane));
+      write_scratch(10, 64);
+      drain();
+      forced_start_read(21);
+      forced_start_read(20);
+      for (int node = 0; node < NODE_COUNT; node++) set_count_enable(node, 1'b0);
+
+      longest = 0;
+      foreach (oldest_waits[k]) if (oldest_waits[k] > longest) longest = oldest_waits[k];
+      $display("FIGURE gather_wait_max_cycles %0d", longest);
+    endtask
+
     task run_one(string name);
       case (name)
         "gather":      test_gather();
@@ -1788,6 +2159,7 @@ package vxb_tests_pkg;
         "layout":      test_layout();
         "reshuffle":   test_reshuffle();
         "random":      test_random();
+        "starvation":  test_starvation();
         default:       fail($sformatf("unknown test %s", name));
       endcase
     endtask
