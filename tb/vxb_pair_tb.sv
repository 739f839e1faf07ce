// ============================================================================
// vxb_pair_tb.sv
// Partition testbench acting as the top level
// ============================================================================

module vxb_pair_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import vxb_pkg::*;

  // REQUEST_QUEUE_DEPTH as the partition is built
  localparam int  QUEUE_DEPTH     = 12;
  localparam int  LANES           = LANES_PER_PAIR;
  localparam int  WORDS           = 1 << WORD_W;
  localparam int  REGISTERS       = 1 << REG_W;
  localparam int  TRAFFIC_FIRST   = 24;
  localparam real SETTLE_NS       = 0.01;
  localparam real RESET_NS        = 0.005;
  localparam real RING_PERIOD_NS  = 5.0;
  localparam int  WATCHDOG_CYCLES = 120000;
  localparam int  COMMAND_CYCLES  = 6000;

  // --------------------------------------------------------------------------
  // Partition ports
  // --------------------------------------------------------------------------

  logic                                       clk_core             = 1'b0;
  logic                                       rst_core_n           = 1'b0;
  logic                                       clk_ring             = 1'b0;
  logic                                       rst_ring_n           = 1'b0;
  logic                                       scan_en              = 1'b0;
  logic                                       test_mode            = 1'b0;
  logic [PAIR_SCAN_CHAINS-1:0]                scan_in              = '0;
  logic [PAIR_SCAN_CHAINS-1:0]                scan_out;
  logic [1:0]                                 pair_id              = '0;

  logic [LANES*READ_PORTS-1:0]                arith_rd_valid       = '0;
  logic [LANES*READ_PORTS-1:0]                arith_rd_ready;
  logic [LANES*READ_PORTS*ADDR_W-1:0]         arith_rd_addr        = '0;
  logic [LANES*READ_PORTS-1:0]                arith_rd_rvalid;
  logic [LANES*READ_PORTS*DATA_W-1:0]         arith_rd_rdata;
  logic [LANES-1:0]                           arith_wr_valid       = '0;
  logic [LANES-1:0]                           arith_wr_ready;
  logic [LANES*ADDR_W-1:0]                    arith_wr_addr        = '0;
  logic [LANES*DATA_W-1:0]                    arith_wr_wdata       = '0;

  logic [LANES-1:0]                           lsu_req_valid        = '0;
  logic [LANES-1:0]                           lsu_req_ready;
  logic [LANES-1:0]                           lsu_req_write        = '0;
  logic [LANES*ADDR_W-1:0]                    lsu_req_addr         = '0;
  logic [LANES*DATA_W-1:0]                    lsu_req_wdata        = '0;
  logic [LANES-1:0]                           lsu_rsp_valid;
  logic [LANES*DATA_W-1:0]                    lsu_rsp_rdata;

  logic                                       seq_top_alive        = 1'b0;
  logic                                       seq_pair_alive;
  logic                                       seq_cmd_valid        = 1'b0;
  logic                                       seq_cmd_ready;
  logic [REG_W-1:0]                           seq_cmd_vd           = '0;
  logic [REG_W-1:0]                           seq_cmd_vs1          = '0;
  logic [REG_W-1:0]                           seq_cmd_vs2          = '0;
  logic [SEW_W-1:0]                           seq_cmd_sew          = '0;
  logic [VL_W-1:0]                            seq_cmd_vl           = '0;
  logic                                       seq_cmd_vta          = 1'b0;
  logic                                       seq_cmd_ei16         = 1'b0;
  logic                                       seq_cmd_reshuffle    = 1'b0;
  logic [SEW_W-1:0]                           seq_cmd_old_sew      = '0;
  logic [LANES-1:0]                           seq_done;

  logic [LANES-1:0]                           xbar_req_out_valid;
  logic [LANES*XBAR_REQ_W-1:0]                xbar_req_out_payload;
  logic [LANES-1:0]                           xbar_req_out_credit  = '0;
  logic [LANES-1:0]                           xbar_req_in_valid    = '0;
  logic [LANES*XBAR_REQ_W-1:0]                xbar_req_in_payload  = '0;
  logic [LANES-1:0]                           xbar_req_in_credit;
  logic [LANES-1:0]                           xbar_rsp_out_valid;
  logic [LANES*XBAR_RSP_W-1:0]                xbar_rsp_out_payload;
  logic [LANES-1:0]                           xbar_rsp_out_credit  = '0;
  logic [LANES-1:0]                           xbar_word_in_valid   = '0;
  logic [LANES*XBAR_WORD_W-1:0]               xbar_word_in_payload = '0;
  logic [LANES-1:0]                           xbar_word_in_credit;

  logic                                       ring_alive;
  logic                                       ring_in_valid        = 1'b0;
  logic                                       ring_in_ready;
  logic                                       ring_in_write        = 1'b0;
  logic [RING_ADDR_W-1:0]                     ring_in_addr         = '0;
  logic [RING_DATA_W-1:0]                     ring_in_data         = '0;
  logic                                       ring_out_valid;
  logic                                       ring_out_ready       = 1'b0;
  logic                                       ring_out_write;
  logic [RING_ADDR_W-1:0]                     ring_out_addr;
  logic [RING_DATA_W-1:0]                     ring_out_data;

  vxb_lane_pair dut (
    .clk_core             (clk_core),
    .rst_core_n           (rst_core_n),
    .clk_ring             (clk_ring),
    .rst_ring_n           (rst_ring_n),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in),
    .scan_out             (scan_out),
    .pair_id              (pair_id),
    .arith_rd_valid       (arith_rd_valid),
    .arith_rd_ready       (arith_rd_ready),
    .arith_rd_addr        (arith_rd_addr),
    .arith_rd_rvalid      (arith_rd_rvalid),
    .arith_rd_rdata       (arith_rd_rdata),
    .arith_wr_valid       (arith_wr_valid),
    .arith_wr_ready       (arith_wr_ready),
    .arith_wr_addr        (arith_wr_addr),
    .arith_wr_wdata       (arith_wr_wdata),
    .lsu_req_valid        (lsu_req_valid),
    .lsu_req_ready        (lsu_req_ready),
    .lsu_req_write        (lsu_req_write),
    .lsu_req_addr         (lsu_req_addr),
    .lsu_req_wdata        (lsu_req_wdata),
    .lsu_rsp_valid        (lsu_rsp_valid),
    .lsu_rsp_rdata        (lsu_rsp_rdata),
    .seq_top_alive        (seq_top_alive),
    .seq_pair_alive       (seq_pair_alive),
    .seq_cmd_valid        (seq_cmd_valid),
    .seq_cmd_ready        (seq_cmd_ready),
    .seq_cmd_vd           (seq_cmd_vd),
    .seq_cmd_vs1          (seq_cmd_vs1),
    .seq_cmd_vs2          (seq_cmd_vs2),
    .seq_cmd_sew          (seq_cmd_sew),
    .seq_cmd_vl           (seq_cmd_vl),
    .seq_cmd_vta          (seq_cmd_vta),
    .seq_cmd_ei16         (seq_cmd_ei16),
    .seq_cmd_reshuffle    (seq_cmd_reshuffle),
    .seq_cmd_old_sew      (seq_cmd_old_sew),
    .seq_done             (seq_done),
    .xbar_req_out_valid   (xbar_req_out_valid),
    .xbar_req_out_payload (xbar_req_out_payload),
    .xbar_req_out_credit  (xbar_req_out_credit),
    .xbar_req_in_valid    (xbar_req_in_valid),
    .xbar_req_in_payload  (xbar_req_in_payload),
    .xbar_req_in_credit   (xbar_req_in_credit),
    .xbar_rsp_out_valid   (xbar_rsp_out_valid),
    .xbar_rsp_out_payload (xbar_rsp_out_payload),
    .xbar_rsp_out_credit  (xbar_rsp_out_credit),
    .xbar_word_in_valid   (xbar_word_in_valid),
    .xbar_word_in_payload (xbar_word_in_payload),
    .xbar_word_in_credit  (xbar_word_in_credit),
    .ring_alive           (ring_alive),
    .ring_in_valid        (ring_in_valid),
    .ring_in_ready        (ring_in_ready),
    .ring_in_write        (ring_in_write),
    .ring_in_addr         (ring_in_addr),
    .ring_in_data         (ring_in_data),
    .ring_out_valid       (ring_out_valid),
    .ring_out_ready       (ring_out_ready),
    .ring_out_write       (ring_out_write),
    .ring_out_addr        (ring_out_addr),
    .ring_out_data        (ring_out_data)
  );

  // --------------------------------------------------------------------------
  // Run state and random numbers
  // --------------------------------------------------------------------------

  real       period_ns  = 1.0;
  int        seed       = 1;
  int        pair       = 3;
  int        cycle      = 0;
  int        ring_cycle = 0;
  int        errors     = 0;
  bit [63:0] rng_state  = 64'h1;

  always @(posedge clk_core) cycle <= cycle + 1;
  always @(posedge clk_ring) ring_cycle <= ring_cycle + 1;

  function automatic bit [63:0] next_random();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state;
  endfunction

  function automatic int below(int limit);
    bit [63:0] value = next_random();
    if (limit <= 1) return 0;
    return int'(value[62:0] % 63'(limit));
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (errors >= 40) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Register model of all eight lanes
  // --------------------------------------------------------------------------

  typedef struct {
    int vd;
    int vs1;
    int vs2;
    int sew;
    int vl;
    bit vta;
    bit ei16;
  } gather_t;

  logic [DATA_W-1:0] registers [NUM_LANES][REGISTERS][WORDS];
  bit                lost      [REGISTERS];

  function automatic int global_lane(int local_lane);
    return LANES * pair + local_lane;
  endfunction

  function automatic int local_lane(int lane);
    return (lane / LANES == pair) ? lane % LANES : -1;
  endfunction

  function automatic logic [DATA_W-1:0] width_mask(int code);
    return (code == 3) ? '1 : ((64'd1 << (8 << code)) - 1);
  endfunction

  // Element at a lane's slot of a register laid out at width code
  function automatic logic [DATA_W-1:0] element_of(int lane, int vreg, int slot, int code);
    int per    = 8 >> code;
    int offset = (slot % per) << code;
    return (registers[lane][vreg][slot / per] >> (8 * offset)) & width_mask(code);
  endfunction

  function automatic logic [DATA_W-1:0] index_of(gather_t g, int element);
    int code     = g.ei16 ? 1 : g.sew;
    int vreg     = g.vs1;
    int position = element;
    if (g.ei16 && g.sew == 0) begin
      vreg     = g.vs1 + element / 1024;
      position = element % 1024;
    end
    return element_of(position % NUM_LANES, vreg, position / NUM_LANES, code);
  endfunction

  function automatic int lane_elements(int lane, int vl);
    return (vl > lane) ? (vl - lane + NUM_LANES - 1) / NUM_LANES : 0;
  endfunction

  // vd of both lanes after the gather, per generation
  logic [DATA_W-1:0] expected_vd [2][LANES][WORDS];

  function automatic void predict(gather_t g, bit gen);
    int          per   = 8 >> g.sew;
    int          vlmax = 2048 >> g.sew;
    logic [63:0] mask  = width_mask(g.sew);
    for (int j = 0; j < LANES; j++) begin
      int lane  = global_lane(j);
      int count = lane_elements(lane, g.vl);
      for (int w = 0; w < WORDS; w++) expected_vd[gen][j][w] = registers[lane][g.vd][w];
      for (int slot = 0; slot < count; slot++) begin
        logic [63:0] index = index_of(g, NUM_LANES * slot + lane);
        logic [63:0] value = '0;
        int          shift = 8 * ((slot % per) << g.sew);
        if (index < 64'(vlmax)) value = element_of(int'(index % NUM_LANES), g.vs2, int'(index / NUM_LANES), g.sew);
        expected_vd[gen][j][slot / per] = (expected_vd[gen][j][slot / per] & ~(mask << shift)) | (value << shift);
      end
      if (count > 0 && (count % per) != 0 && g.vta) begin
        int first_tail = (count % per) << g.sew;
        expected_vd[gen][j][(count - 1) / per] |= ~64'd0 << (8 * first_tail);
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Operand and load-store ports
  // --------------------------------------------------------------------------

  typedef struct {
    logic [ADDR_W-1:0] addr;
    logic [DATA_W-1:0] data;
    int                accepted;
  } access_t;

  // Queue arrays are indexed through lane_slot() and port_slot(), whose
  // results fit the array exactly. With an index that might be out of range,
  // the bench's simulator pushed onto a stale copy of another element.
  localparam int LANE_BITS = $clog2(LANES);
  localparam int PORT_BITS = $clog2(LANES * READ_PORTS);

  function automatic logic [LANE_BITS-1:0] lane_slot(int j);
    return LANE_BITS'(j);
  endfunction

  function automatic logic [PORT_BITS-1:0] port_slot(int j, int number);
    return PORT_BITS'(READ_PORTS * j + number);
  endfunction

  access_t write_queue [LANES][$];
  access_t read_queue  [1 << PORT_BITS][$];
  access_t read_expect [1 << PORT_BITS][$];
  access_t lsu_queue   [LANES][$];
  access_t lsu_expect  [LANES][$];
  bit      traffic_on  = 1'b0;

  function automatic logic [ADDR_W-1:0] address(int vreg, int word);
    return {REG_W'(vreg), WORD_W'(word)};
  endfunction

  function automatic int bank_of(logic [ADDR_W-1:0] addr);
    return (int'(addr[WORD_W +: REG_W]) + int'(addr[WORD_W-1:0])) % NUM_BANKS;
  endfunction

  function automatic logic [DATA_W-1:0] model_word(int j, logic [ADDR_W-1:0] addr);
    return registers[global_lane(j)][addr[WORD_W +: REG_W]][addr[WORD_W-1:0]];
  endfunction

  function automatic void queue_write(int j, int vreg, int word, logic [DATA_W-1:0] data);
    access_t item;
    item.addr = address(vreg, word);
    item.data = data;
    write_queue[lane_slot(j)].push_back(item);
  endfunction

  function automatic void queue_read(int j, int port, int vreg, int word);
    access_t item;
    item.addr = address(vreg, word);
    read_queue[port_slot(j, port)].push_back(item);
  endfunction

  // Reads on ports 1 and 2 and the load-store port, to the registers that
  // gathers leave alone, in distinct banks
  function automatic void make_traffic();
    for (int j = 0; j < LANES; j++) begin
      if (read_queue[port_slot(j, 1)].size() == 0 && read_queue[port_slot(j, 2)].size() == 0 && chance(40)) begin
        int first_reg;
        int first_word;
        int other_reg;
        int other_word;
        first_reg  = TRAFFIC_FIRST + below(REGISTERS - TRAFFIC_FIRST);
        first_word = below(WORDS);
        other_reg  = TRAFFIC_FIRST + below(REGISTERS - TRAFFIC_FIRST);
        other_word = below(WORDS);
        queue_read(j, 1, first_reg, first_word);
        if (bank_of(address(other_reg, other_word)) != bank_of(address(first_reg, first_word)))
          queue_read(j, 2, other_reg, other_word);
      end
      if (lsu_queue[lane_slot(j)].size() == 0 && chance(10)) begin
        access_t item;
        int      vreg;
        vreg      = TRAFFIC_FIRST + below(REGISTERS - TRAFFIC_FIRST);
        item.addr = address(vreg, below(WORDS));
        lsu_queue[lane_slot(j)].push_back(item);
      end
    end
  endfunction

  function automatic void drive_operands(logic [LANES*READ_PORTS-1:0] rd_ready,
                                         logic [LANES-1:0] wr_ready, logic [LANES-1:0] lsu_ready);
    for (int j = 0; j < LANES; j++) begin
      for (int port = 0; port < READ_PORTS; port++) begin
        int index;
        index = READ_PORTS * j + port;
        arith_rd_valid[index] = 1'b0;
        if (read_queue[port_slot(j, port)].size() != 0) begin
          access_t item;
          item = read_queue[port_slot(j, port)][0];
          arith_rd_valid[index]                 = 1'b1;
          arith_rd_addr[index*ADDR_W +: ADDR_W] = item.addr;
          if (rd_ready[index]) begin
            item.data     = model_word(j, item.addr);
            item.accepted = cycle + 1;
            read_expect[port_slot(j, port)].push_back(item);
            void'(read_queue[port_slot(j, port)].pop_front());
          end
        end
      end

      arith_wr_valid[j] = 1'b0;
      if (write_queue[lane_slot(j)].size() != 0) begin
        access_t item;
        item = write_queue[lane_slot(j)][0];
        arith_wr_valid[j]                  = 1'b1;
        arith_wr_addr[j*ADDR_W +: ADDR_W]  = item.addr;
        arith_wr_wdata[j*DATA_W +: DATA_W] = item.data;
        if (wr_ready[j]) begin
          registers[global_lane(j)][item.addr[WORD_W +: REG_W]][item.addr[WORD_W-1:0]] = item.data;
          void'(write_queue[lane_slot(j)].pop_front());
        end
      end

      lsu_req_valid[j] = 1'b0;
      lsu_req_write[j] = 1'b0;
      if (lsu_queue[lane_slot(j)].size() != 0) begin
        access_t item;
        item = lsu_queue[lane_slot(j)][0];
        lsu_req_valid[j]                 = 1'b1;
        lsu_req_addr[j*ADDR_W +: ADDR_W] = item.addr;
        if (lsu_ready[j]) begin
          item.data = model_word(j, item.addr);
          lsu_expect[lane_slot(j)].push_back(item);
          void'(lsu_queue[lane_slot(j)].pop_front());
        end
      end
    end
  endfunction

  function automatic void check_read_data(logic [LANES*READ_PORTS-1:0] rvalid,
                                          logic [LANES*READ_PORTS*DATA_W-1:0] rdata,
                                          logic [LANES-1:0] lsu_valid, logic [LANES*DATA_W-1:0] lsu_data);
    for (int j = 0; j < LANES; j++) begin
      for (int port = 0; port < READ_PORTS; port++) begin
        int index;
        index = READ_PORTS * j + port;
        if (rvalid[index]) begin
          if (read_expect[port_slot(j, port)].size() == 0) begin
            fail($sformatf("lane %0d read port %0d returned data with no read accepted", global_lane(j), port));
          end else begin
            access_t item;
            item = read_expect[port_slot(j, port)].pop_front();
            if (cycle != item.accepted + READ_LATENCY)
              fail($sformatf("lane %0d read port %0d data %0d edges after acceptance", global_lane(j), port,
                             cycle - item.accepted));
            if (rdata[index*DATA_W +: DATA_W] !== item.data)
              fail($sformatf("lane %0d read of v%0d word %0d gave %h, expected %h", global_lane(j),
                             item.addr[WORD_W +: REG_W], item.addr[WORD_W-1:0], rdata[index*DATA_W +: DATA_W],
                             item.data));
          end
        end
      end
      if (lsu_valid[j]) begin
        if (lsu_expect[lane_slot(j)].size() == 0) begin
          fail($sformatf("lane %0d load-store response with no request accepted", global_lane(j)));
        end else begin
          access_t item;
          item = lsu_expect[lane_slot(j)].pop_front();
          if (lsu_data[j*DATA_W +: DATA_W] !== item.data)
            fail($sformatf("lane %0d load-store read gave %h, expected %h", global_lane(j),
                           lsu_data[j*DATA_W +: DATA_W], item.data));
        end
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // The top's side of the crossbar links
  // --------------------------------------------------------------------------

  typedef struct {
    xbar_req_t request;
    int        source;
    int        due;
  } pending_t;

  typedef struct {
    xbar_rsp_t response;
    int        owner;
    int        due;
  } arrival_t;

  // Credits that the top holds for the partition's buffers, credits that
  // the partition holds for the top's stages, and pulses still owed to it
  int          queue_credits  [LANES];
  int          word_credits   [LANES];
  int          request_held   [LANES];
  int          response_held  [LANES];
  int          request_owed   [LANES];
  int          response_owed  [LANES];

  pending_t    owner_queue    [LANES][$];
  pending_t    outside_queue  [$];
  arrival_t    arrivals       [LANES][$];
  xbar_word_t  word_queue     [LANES][$];
  logic [63:0] buffer         [LANES][WORDS];
  logic [63:0] outside_expect [int];

  // Link and reset state
  bit          top_alive      = 1'b0;
  int          top_alive_at   = -1;
  bit          link_up        = 1'b0;
  int          credit_delay   = 0;
  int          credits_due    = -1;
  int          core_release   = -1;
  int          alive_edge     = -1;
  bit          credit_fault   = 1'b0;
  bit          pair_in_reset  = 1'b1;

  // Command on the port, then the commands in flight by generation. A
  // command stays in flight until the top has handed it over, which needs
  // both lanes' seq_done and every element for other partitions.
  gather_t     command;
  bit          command_pending = 1'b0;
  bit          top_gen         = 1'b0;
  int          last_accept     = -1;

  gather_t     flight_command  [2];
  bit          in_flight       [2];
  int          accept_at       [2];
  int          done_at         [2][LANES];
  int          injected        [2];
  int          inject_limit    [2];

  // Partition side: slots held, and each lane's next generation to report
  bit          slot_taken      [2];
  bit          report_gen      [LANES];
  int          last_report     [LANES];

  function automatic int flight_count();
    return int'(in_flight[0]) + int'(in_flight[1]);
  endfunction

  function automatic void link_down();
    link_up     = 1'b0;
    credits_due = -1;
    top_gen     = 1'b0;
    for (int gen = 0; gen < 2; gen++) begin
      if (in_flight[gen]) lost[flight_command[gen].vd] = 1'b1;
      in_flight[gen]  = 1'b0;
      slot_taken[gen] = 1'b0;
    end
    for (int j = 0; j < LANES; j++) begin
      report_gen[j]  = 1'b0;
      last_report[j] = -1;
    end
    for (int j = 0; j < LANES; j++) begin
      queue_credits[j] = 0;
      word_credits[j]  = 0;
      request_held[j]  = 0;
      response_held[j] = 0;
      request_owed[j]  = 0;
      response_owed[j] = 0;
      owner_queue[lane_slot(j)].delete();
      arrivals[lane_slot(j)].delete();
      word_queue[lane_slot(j)].delete();
    end
    outside_queue.delete();
    outside_expect.delete();
  endfunction

  function automatic void drop_port_state();
    for (int j = 0; j < LANES; j++) begin
      for (int port = 0; port < READ_PORTS; port++) read_expect[port_slot(j, port)].delete();
      lsu_expect[lane_slot(j)].delete();
    end
  endfunction

  // Request from the top to an owner of this pair on behalf of a
  // destination lane in another partition
  function automatic int outside_key(bit gen, int dest, int word, int offset);
    return 2048 * int'(gen) + 256 * dest + 8 * word + offset;
  endfunction

  function automatic void inject_request(bit gen);
    gather_t     g     = flight_command[gen];
    int          code  = g.sew;
    int          per   = 8 >> code;
    int          owner = below(LANES);
    int          index = NUM_LANES * below((2048 >> code) / NUM_LANES) + global_lane(owner);
    int          slot  = index / NUM_LANES;
    int          word  = slot / per;
    int          dest;
    int          key;
    pending_t    item;
    do dest = below(NUM_LANES); while (local_lane(dest) >= 0);
    item.request             = '0;
    item.request.gen         = gen;
    item.request.lane        = LANE_W'(dest);
    item.request.bank        = BANK_W'(word + g.vs2);
    item.request.row         = ROW_W'(8 * g.vs2 + word / 4);
    item.request.src_offset  = OFFSET_W'((slot % per) << code);
    item.request.dest_word   = WORD_W'(below(WORDS));
    item.request.dest_offset = OFFSET_W'(below(per) << code);
    item.source              = -1;
    item.due                 = cycle + 1 + below(3);
    key = outside_key(gen, dest, int'(item.request.dest_word), int'(item.request.dest_offset));
    if (outside_expect.exists(key)) return;
    outside_expect[key] = element_of(global_lane(owner), g.vs2, slot, code);
    owner_queue[lane_slot(owner)].push_back(item);
    injected[gen]++;
  endfunction

  // Element that an owner in another partition returns
  function automatic xbar_rsp_t serve_outside(pending_t item);
    xbar_rsp_t   response = '0;
    int          vreg     = int'(item.request.row) / 8;
    int          phase    = (int'(item.request.bank) - vreg) & (NUM_BANKS - 1);
    int          word     = 4 * (int'(item.request.row) % 8) + phase;
    logic [63:0] source   = registers[item.request.lane][vreg][word];
    response.gen         = item.request.gen;
    response.lane        = LANE_W'(global_lane(item.source));
    response.dest_word   = item.request.dest_word;
    response.dest_offset = item.request.dest_offset;
    response.data        = (source >> (8 * int'(item.request.src_offset))) &
                           width_mask(flight_command[item.request.gen].sew);
    return response;
  endfunction

  // --------------------------------------------------------------------------
  // Core clock step, between the edges
  // --------------------------------------------------------------------------

  task automatic core_step();
    logic [LANES*READ_PORTS-1:0]        rd_ready      = arith_rd_ready;
    logic [LANES*READ_PORTS-1:0]        rd_rvalid     = arith_rd_rvalid;
    logic [LANES*READ_PORTS*DATA_W-1:0] rd_rdata      = arith_rd_rdata;
    logic [LANES-1:0]                   wr_ready      = arith_wr_ready;
    logic [LANES-1:0]                   lsu_ready     = lsu_req_ready;
    logic [LANES-1:0]                   lsu_valid     = lsu_rsp_valid;
    logic [LANES*DATA_W-1:0]            lsu_data      = lsu_rsp_rdata;
    logic                               pair_alive    = seq_pair_alive;
    logic                               cmd_ready     = seq_cmd_ready;
    logic [LANES-1:0]                   done          = seq_done;
    logic [LANES-1:0]                   req_valid     = xbar_req_out_valid;
    logic [LANES*XBAR_REQ_W-1:0]        req_payload   = xbar_req_out_payload;
    logic [LANES-1:0]                   queue_pulse   = xbar_req_in_credit;
    logic [LANES-1:0]                   rsp_valid     = xbar_rsp_out_valid;
    logic [LANES*XBAR_RSP_W-1:0]        rsp_payload   = xbar_rsp_out_payload;
    logic [LANES-1:0]                   word_pulse    = xbar_word_in_credit;
    logic [LANES-1:0]                   open_ports;
    int                                 since         = cycle - core_release;

    top_alive     = (top_alive_at >= 0 && cycle >= top_alive_at);
    seq_top_alive = top_alive;

    // Port gates
    open_ports = wr_ready | lsu_ready | lsu_valid | done | req_valid | queue_pulse | rsp_valid | word_pulse;
    if (!rst_core_n || (core_release >= 0 && since < 3)) begin
      if (open_ports != '0 || rd_ready != '0 || rd_rvalid != '0 || pair_alive || cmd_ready)
        fail("a core port of the partition is open while its logic is in reset");
    end else if (core_release >= 0 && since == 3) begin
      if (rd_ready != '1 || wr_ready != '1 || lsu_ready != '1 || !pair_alive)
        fail("readies and seq_pair_alive are not all up at R3");
    end
    if (!rst_ring_n && (ring_alive || ring_in_ready || ring_out_valid))
      fail("a ring port of the partition is open while its ring reset is asserted");

    // Initial credits leave two edges after the partition registers
    // seq_top_alive, from R3 on
    if (alive_edge < 0 && rst_core_n && core_release >= 0 && cycle + 1 >= core_release + 3 && top_alive)
      alive_edge = cycle + 1;
    if (!credit_fault && (queue_pulse | word_pulse) != '0 && (alive_edge < 0 || cycle < alive_edge + 2)) begin
      credit_fault = 1'b1;
      fail($sformatf("a credit pulse left at R%0d, before the partition had seen seq_top_alive",
                     cycle - core_release));
    end
    if (!credit_fault && alive_edge >= 0 && cycle >= alive_edge + 2) begin
      if ((cycle < alive_edge + 2 + QUEUE_DEPTH && queue_pulse != '1) ||
          (cycle < alive_edge + 2 + WORD_FIFO_DEPTH && word_pulse != '1)) begin
        credit_fault = 1'b1;
        fail($sformatf("the initial credits stopped at R%0d", cycle - core_release));
      end
    end

    // The top follows the partition's alive signal
    if (!pair_alive && !pair_in_reset) begin
      pair_in_reset = 1'b1;
      link_down();
    end
    if (pair_alive && pair_in_reset && top_alive) begin
      pair_in_reset = 1'b0;
      link_up       = 1'b1;
      credits_due   = cycle + credit_delay;
    end
    if (link_up && credits_due >= 0 && cycle >= credits_due) begin
      credits_due = -1;
      for (int j = 0; j < LANES; j++) begin
        request_owed[j]  += REQ_STAGE_DEPTH;
        response_owed[j] += RSP_STAGE_DEPTH;
      end
    end

    // Credit pulses from the partition
    for (int j = 0; j < LANES; j++) begin
      if (link_up && queue_pulse[j]) queue_credits[j]++;
      if (link_up && word_pulse[j])  word_credits[j]++;
      if (queue_credits[j] > QUEUE_DEPTH)
        fail($sformatf("lane %0d gave more than %0d queue credits", global_lane(j), QUEUE_DEPTH));
      if (word_credits[j] > WORD_FIFO_DEPTH)
        fail($sformatf("lane %0d gave more than %0d word credits", global_lane(j), WORD_FIFO_DEPTH));
    end

    // Completions: each lane reports its commands in the order taken, and a
    // lane without elements reports at the edge after the take unless it
    // still owes the older command
    for (int j = 0; j < LANES; j++) begin
      if (done[j]) begin
        bit gen;
        gen = report_gen[j];
        if (!in_flight[gen] || cycle <= accept_at[gen] || done_at[gen][j] >= 0) begin
          fail($sformatf("lane %0d raised seq_done with no command of its own running", global_lane(j)));
        end else begin
          if (lane_elements(global_lane(j), flight_command[gen].vl) == 0 && last_report[j] <= accept_at[gen] &&
              cycle != accept_at[gen] + 1)
            fail($sformatf("lane %0d without elements raised seq_done %0d edges after acceptance",
                           global_lane(j), cycle - accept_at[gen]));
          done_at[gen][j] = cycle;
        end
        report_gen[j]  = !gen;
        last_report[j] = cycle;
      end
    end

    // Command slots: one frees at the edge after its later seq_done, and
    // seq_cmd_ready is high while one is free
    for (int gen = 0; gen < 2; gen++) begin
      if (slot_taken[gen] && done_at[gen][0] >= 0 && done_at[gen][1] >= 0 &&
          done_at[gen][0] < cycle && done_at[gen][1] < cycle)
        slot_taken[gen] = 1'b0;
    end
    if (rst_core_n && core_release >= 0 && since >= 3) begin
      bit free;
      free = !(slot_taken[0] && slot_taken[1]);
      if (cmd_ready && !free)
        fail("seq_cmd_ready high with both command slots held");
      if (!cmd_ready && free)
        fail("seq_cmd_ready low with a command slot free");
    end
    for (int gen = 0; gen < 2; gen++) begin
      if (in_flight[gen] && cycle > accept_at[gen] + COMMAND_CYCLES) begin
        fail($sformatf("the command of generation %0d did not complete", gen));
        $display("BENCH FAIL");
        $finish;
      end
    end

    check_read_data(rd_rvalid, rd_rdata, lsu_valid, lsu_data);

    // Drive the next edge: credits, requests, words and the command
    for (int j = 0; j < LANES; j++) begin
      xbar_req_out_credit[j] = 1'b0;
      xbar_rsp_out_credit[j] = 1'b0;
      xbar_req_in_valid[j]   = 1'b0;
      xbar_word_in_valid[j]  = 1'b0;
      if (request_owed[j] > 0) begin
        request_owed[j]--;
        request_held[j]++;
        xbar_req_out_credit[j] = 1'b1;
      end
      if (response_owed[j] > 0) begin
        response_owed[j]--;
        response_held[j]++;
        xbar_rsp_out_credit[j] = 1'b1;
      end
      if (owner_queue[lane_slot(j)].size() != 0 && queue_credits[j] > 0 &&
          owner_queue[lane_slot(j)][0].due <= cycle && chance(85)) begin
        pending_t item;
        item = owner_queue[lane_slot(j)].pop_front();
        queue_credits[j]--;
        xbar_req_in_valid[j]                           = 1'b1;
        xbar_req_in_payload[j*XBAR_REQ_W +: XBAR_REQ_W] = item.request;
        if (item.source >= 0) request_owed[item.source]++;
      end
      if (word_queue[lane_slot(j)].size() != 0 && word_credits[j] > 0 && chance(85)) begin
        word_credits[j]--;
        xbar_word_in_valid[j]                            = 1'b1;
        xbar_word_in_payload[j*XBAR_WORD_W +: XBAR_WORD_W] = word_queue[lane_slot(j)].pop_front();
      end
    end

    // Owners in other partitions answer after a few cycles
    for (int index = outside_queue.size() - 1; index >= 0; index--) begin
      if (outside_queue[index].due <= cycle) begin
        arrival_t arrival;
        arrival.response = serve_outside(outside_queue[index]);
        arrival.owner    = -1;
        arrival.due      = cycle + 1;
        arrivals[lane_slot(outside_queue[index].source)].push_back(arrival);
        request_owed[outside_queue[index].source]++;
        outside_queue.delete(index);
      end
    end

    // Response buffer: one element a cycle per destination, then its word
    for (int j = 0; j < LANES; j++) begin
      if (arrivals[lane_slot(j)].size() != 0 && arrivals[lane_slot(j)][0].due <= cycle && chance(80)) begin
        arrival_t   arrival;
        xbar_word_t word;
        int         first;
        arrival = arrivals[lane_slot(j)].pop_front();
        word = '0;
        first = int'(arrival.response.dest_offset);
        word.gen  = arrival.response.gen;
        word.word = arrival.response.dest_word;
        word.data = buffer[j][arrival.response.dest_word];
        for (int b = 0; b < (1 << flight_command[arrival.response.gen].sew); b++)
          word.data[8*(first + b) +: 8] = arrival.response.data[8*b +: 8];
        buffer[j][arrival.response.dest_word] = word.data;
        word_queue[lane_slot(j)].push_back(word);
        if (arrival.owner >= 0) response_owed[arrival.owner]++;
      end
    end

    // Command port
    seq_cmd_valid = command_pending;
    if (command_pending) begin
      seq_cmd_vd        = REG_W'(command.vd);
      seq_cmd_vs1       = REG_W'(command.vs1);
      seq_cmd_vs2       = REG_W'(command.vs2);
      seq_cmd_sew       = SEW_W'(command.sew);
      seq_cmd_vl        = VL_W'(command.vl);
      seq_cmd_vta       = command.vta;
      seq_cmd_ei16      = command.ei16;
      seq_cmd_reshuffle = 1'b0;
      seq_cmd_old_sew   = SEW_W'(below(4));
      if (cmd_ready) begin
        if (in_flight[top_gen]) fail($sformatf("the top sent generation %0d while it was still in flight", top_gen));

        // Stale bytes are left in the shared buffer entries while another
        // command is in flight, as the top's buffer leaves them.
        if (flight_count() == 0)
          for (int j = 0; j < LANES; j++) for (int w = 0; w < WORDS; w++) buffer[j][w] = next_random();
        predict(command, top_gen);
        command_pending         = 1'b0;
        flight_command[top_gen] = command;
        in_flight[top_gen]      = 1'b1;
        slot_taken[top_gen]     = 1'b1;
        accept_at[top_gen]      = cycle + 1;
        injected[top_gen]       = 0;
        inject_limit[top_gen]   = below(3 * QUEUE_DEPTH);
        for (int j = 0; j < LANES; j++) done_at[top_gen][j] = -1;
        last_accept = cycle + 1;
        top_gen     = !top_gen;
      end
    end else begin
      seq_cmd_vd  = REG_W'(below(REGISTERS));
      seq_cmd_vl  = VL_W'(next_random());
    end

    // Requests from destinations elsewhere, older command first
    for (int index = 0; index < 2; index++) begin
      bit gen;
      gen = 1'(int'(top_gen) + index);
      if (in_flight[gen] && cycle >= accept_at[gen] && injected[gen] < inject_limit[gen]) begin
        if (chance(20)) inject_request(gen);
        break;
      end
    end

    if (traffic_on) make_traffic();
    drive_operands(rd_ready, wr_ready, lsu_ready);

    // Arrivals from the partition, seen by the top at the next edge
    for (int j = 0; j < LANES; j++) begin
      if (req_valid[j]) begin
        xbar_req_t request;
        pending_t  item;
        int        owner;
        request = req_payload[j*XBAR_REQ_W +: XBAR_REQ_W];
        owner = local_lane(int'(request.lane));
        if (request_held[j] == 0) fail($sformatf("lane %0d sent a request without a credit", global_lane(j)));
        if (!in_flight[request.gen])
          fail($sformatf("lane %0d sent a request of generation %0d, which has no command", global_lane(j),
                         request.gen));
        request_held[j]--;
        item.request = request;
        item.source  = j;
        if (owner >= 0) begin
          item.request.lane = LANE_W'(global_lane(j));
          item.due          = cycle + 1 + below(2);
          owner_queue[lane_slot(owner)].push_back(item);
        end else begin
          item.due = cycle + 2 + below(5);
          outside_queue.push_back(item);
        end
      end

      if (rsp_valid[j]) begin
        xbar_rsp_t response;
        int        dest;
        response = rsp_payload[j*XBAR_RSP_W +: XBAR_RSP_W];
        dest = local_lane(int'(response.lane));
        if (response_held[j] == 0) fail($sformatf("lane %0d sent a response without a credit", global_lane(j)));
        if (!in_flight[response.gen])
          fail($sformatf("lane %0d sent a response of generation %0d, which has no command", global_lane(j),
                         response.gen));
        else if ((response.data & ~width_mask(flight_command[response.gen].sew)) != '0)
          fail($sformatf("lane %0d sent an element with upper bits set: %h", global_lane(j), response.data));
        response_held[j]--;
        if (dest >= 0) begin
          arrival_t arrival;
          arrival.response = response;
          arrival.owner    = j;
          arrival.due      = cycle + 1;
          arrivals[lane_slot(dest)].push_back(arrival);
        end else begin
          int key;
          key = outside_key(response.gen, int'(response.lane), int'(response.dest_word), int'(response.dest_offset));
          if (!outside_expect.exists(key)) begin
            fail($sformatf("lane %0d answered a request that the top did not send (gen %0d lane %0d word %0d offset %0d)",
                           global_lane(j), response.gen, response.lane, response.dest_word, response.dest_offset));
          end else begin
            if (response.data !== outside_expect[key])
              fail($sformatf("lane %0d returned %h for lane %0d, expected %h", global_lane(j), response.data,
                             response.lane, outside_expect[key]));
            outside_expect.delete(key);
          end
          response_owed[j]++;
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Ring clock step
  // --------------------------------------------------------------------------

  typedef struct {
    bit                     write;
    logic [RING_ADDR_W-1:0] addr;
    logic [RING_DATA_W-1:0] data;
  } packet_t;

  packet_t ring_queue   [$];
  packet_t ring_expect  [$];
  int      ring_release = -1;
  bit      count_enable = 1'b0;

  function automatic packet_t ring_answer(packet_t packet);
    packet_t answer = packet;
    if (int'(packet.addr[7:5]) == pair) begin
      if (packet.write && packet.addr[4:0] == 5'h01) count_enable = packet.data[0];
      if (!packet.write) begin
        case (packet.addr[4:0])
          5'h00:   answer.data = RING_DATA_W'(pair);
          5'h01:   answer.data = RING_DATA_W'(count_enable);
          default: answer.data = '0;
        endcase
      end
    end
    return answer;
  endfunction

  task automatic ring_step();
    logic    in_ready  = ring_in_ready;
    logic    out_valid = ring_out_valid;
    packet_t out;
    int      since     = ring_cycle - ring_release;

    if (!rst_ring_n || (ring_release >= 0 && since < 3)) begin
      if (ring_alive || in_ready || out_valid)
        fail("a ring port of the partition is open while its ring logic is in reset");
    end else if (ring_release >= 0 && since == 3 && !ring_alive) begin
      fail("ring_alive is not up at R3 of the ring clock");
    end

    out.write      = ring_out_write;
    out.addr       = ring_out_addr;
    out.data       = ring_out_data;
    ring_out_ready = chance(75);
    if (out_valid && ring_out_ready) begin
      if (ring_expect.size() == 0) begin
        fail("a ring packet left that never entered");
      end else begin
        packet_t wanted;
        wanted = ring_expect.pop_front();
        if (out != wanted)
          fail($sformatf("ring packet %0d/%h/%h left as %0d/%h/%h", wanted.write, wanted.addr, wanted.data,
                         out.write, out.addr, out.data));
      end
    end

    ring_in_valid = 1'b0;
    if (ring_queue.size() != 0) begin
      ring_in_valid = 1'b1;
      ring_in_write = ring_queue[0].write;
      ring_in_addr  = ring_queue[0].addr;
      ring_in_data  = ring_queue[0].data;
      if (in_ready) ring_expect.push_back(ring_answer(ring_queue.pop_front()));
    end
  endtask

  function automatic void queue_ring_packets(int count);
    for (int index = 0; index < count; index++) begin
      packet_t packet;
      packet.write      = chance(30);
      packet.addr[7:5]  = chance(60) ? 3'(pair) : 3'(below(8));
      packet.addr[4:0]  = chance(70) ? 5'(below(2)) : 5'(below(32));
      packet.data       = RING_DATA_W'(below(2));
      ring_queue.push_back(packet);
    end
  endfunction

  always @(negedge clk_core) begin
    #(SETTLE_NS);
    core_step();
  end

  always @(negedge clk_ring) begin
    #(SETTLE_NS);
    ring_step();
  end

  always @(posedge clk_core) begin
    if (cycle > WATCHDOG_CYCLES) begin
      $display("ERROR watchdog expired at cycle %0d", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // --------------------------------------------------------------------------
  // Sequences
  // --------------------------------------------------------------------------

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_idle();
    int start = cycle;
    forever begin
      bit busy;
      busy = command_pending || flight_count() != 0 || credits_due >= 0;
      for (int j = 0; j < LANES; j++) begin
        busy |= write_queue[lane_slot(j)].size() != 0 || lsu_queue[lane_slot(j)].size() != 0;
        busy |= lsu_expect[lane_slot(j)].size() != 0;
        busy |= request_owed[j] != 0 || response_owed[j] != 0;
        for (int port = 0; port < READ_PORTS; port++)
          busy |= read_queue[port_slot(j, port)].size() != 0 || read_expect[port_slot(j, port)].size() != 0;
      end
      if (!busy) break;
      if (cycle > start + COMMAND_CYCLES) begin
        fail("the bench did not reach idle");
        $display("BENCH FAIL");
        $finish;
      end
      @(negedge clk_core);
    end
    wait_cycles(4);
  endtask

  // Every credit is back where it started
  task automatic check_credits_home();
    for (int j = 0; j < LANES; j++) begin
      if (queue_credits[j] != QUEUE_DEPTH || word_credits[j] != WORD_FIFO_DEPTH)
        fail($sformatf("lane %0d idle with %0d queue and %0d word credits at the top", global_lane(j),
                       queue_credits[j], word_credits[j]));
      if (request_held[j] != REQ_STAGE_DEPTH || response_held[j] != RSP_STAGE_DEPTH)
        fail($sformatf("lane %0d idle holding %0d request and %0d response credits", global_lane(j),
                       request_held[j], response_held[j]));
    end
  endtask

  // Both levels reset together, the top releasing late_edges after R3
  task automatic core_reset(int late_edges);
    @(negedge clk_core);
    #(RESET_NS);
    rst_core_n    = 1'b0;
    credit_fault  = 1'b0;
    top_alive_at  = -1;
    top_alive     = 1'b0;
    seq_top_alive = 1'b0;
    credit_delay  = 0;
    alive_edge    = -1;
    link_down();
    drop_port_state();
    wait_cycles(3 + below(4));
    #(RESET_NS);
    rst_core_n   = 1'b1;
    core_release = cycle;
    top_alive_at = cycle + 3 + late_edges;
    $display("core reset, top alive %0d edges late", late_edges);
  endtask

  // The partition alone, with the top running on; the top holds its own
  // initial credits back for delay cycles after the partition is alive
  task automatic pair_reset(int hold, int delay);
    @(negedge clk_core);
    #(RESET_NS);
    rst_core_n   = 1'b0;
    credit_fault = 1'b0;
    credit_delay = delay;
    alive_edge   = -1;
    drop_port_state();
    wait_cycles(hold);
    #(RESET_NS);
    rst_core_n   = 1'b1;
    core_release = cycle;
    $display("partition reset alone for %0d cycles, top credits %0d cycles after alive", hold, delay);
  endtask

  task automatic ring_reset(int hold);
    @(posedge clk_ring);
    #(RING_PERIOD_NS / 10.0);
    rst_ring_n = 1'b0;
    ring_expect.delete();
    count_enable = 1'b0;
    repeat (hold) @(negedge clk_ring);
    #(RESET_NS);
    rst_ring_n   = 1'b1;
    ring_release = ring_cycle;
  endtask

  function automatic void write_register(int vreg);
    for (int j = 0; j < LANES; j++)
      for (int w = 0; w < WORDS; w++) queue_write(j, vreg, w, next_random());
    for (int lane = 0; lane < NUM_LANES; lane++)
      if (local_lane(lane) < 0)
        for (int w = 0; w < WORDS; w++) registers[lane][vreg][w] = next_random();
    lost[vreg] = 1'b0;
  endfunction

  // Index register at width code, in range with the given chance
  function automatic void write_indices(int vreg, int code, int vlmax, int percent);
    int per = 8 >> code;
    for (int j = 0; j < LANES; j++) begin
      for (int w = 0; w < WORDS; w++) begin
        logic [63:0] word;
        word = '0;
        for (int e = 0; e < per; e++) begin
          logic [63:0] value;
          value = next_random() & width_mask(code);
          if (chance(percent)) value = 64'(below(vlmax));
          word |= (value & width_mask(code)) << ((8 << code) * e);
        end
        queue_write(j, vreg, w, word);
      end
    end
    lost[vreg] = 1'b0;
  endfunction

  function automatic gather_t draw_gather();
    gather_t g;
    g.sew  = below(4);
    g.ei16 = chance(40);
    g.vta  = chance(50);
    case (below(4))
      0:       g.vl = 1 + below(NUM_LANES);
      1:       g.vl = 2048 >> g.sew;
      default: g.vl = 1 + below(2048 >> g.sew);
    endcase
    g.vs1 = 2 * below(TRAFFIC_FIRST / 2);
    do g.vs2 = below(TRAFFIC_FIRST); while (g.vs2 == g.vs1 || g.vs2 == g.vs1 + 1);
    do g.vd = below(TRAFFIC_FIRST); while (g.vd == g.vs1 || g.vd == g.vs1 + 1 || g.vd == g.vs2);
    return g;
  endfunction

  task automatic prepare(gather_t g);
    int code = g.ei16 ? 1 : g.sew;
    write_indices(g.vs1, code, 2048 >> g.sew, 85);
    if (g.ei16 && g.sew == 0) write_indices(g.vs1 + 1, code, 2048, 85);
    if (lost[g.vd]) write_register(g.vd);
    if (lost[g.vs2]) write_register(g.vs2);
    wait_idle();
  endtask

  function automatic void start(gather_t g);
    command         = g;
    command_pending = 1'b1;
  endfunction

  function automatic bit reads_register(gather_t g, int vreg);
    return vreg == g.vs2 || vreg == g.vs1 || (g.ei16 && g.sew == 0 && vreg == g.vs1 + 1);
  endfunction

  // Neither writes a register that the other reads or writes
  function automatic bit independent(gather_t older, gather_t newer);
    return newer.vd != older.vd && !reads_register(older, newer.vd) && !reads_register(newer, older.vd);
  endfunction

  task automatic wait_taken();
    int start_cycle = cycle;
    while (command_pending) begin
      if (cycle > start_cycle + COMMAND_CYCLES) begin
        fail("the partition did not take the command");
        $display("BENCH FAIL");
        $finish;
      end
      @(negedge clk_core);
    end
  endtask

  // Nothing of the generation is left at the top
  function automatic bit gen_drained(bit gen);
    foreach (outside_expect[key]) if (key / 2048 == int'(gen)) return 1'b0;
    foreach (outside_queue[index]) if (outside_queue[index].request.gen == gen) return 1'b0;
    for (int j = 0; j < LANES; j++) begin
      for (int index = 0; index < owner_queue[lane_slot(j)].size(); index++)
        if (owner_queue[lane_slot(j)][index].request.gen == gen) return 1'b0;
      for (int index = 0; index < arrivals[lane_slot(j)].size(); index++)
        if (arrivals[lane_slot(j)][index].response.gen == gen) return 1'b0;
      for (int index = 0; index < word_queue[lane_slot(j)].size(); index++)
        if (word_queue[lane_slot(j)][index].gen == gen) return 1'b0;
    end
    return 1'b1;
  endfunction

  int readback [$];

  // Handover: both lanes have reported the command and every element of
  // it has reached its destination, so the generation can be sent again
  task automatic hand_over(bit gen);
    int      start_cycle = cycle;
    gather_t g           = flight_command[gen];
    while (in_flight[gen]) begin
      if (done_at[gen][0] >= 0 && done_at[gen][1] >= 0 && injected[gen] >= inject_limit[gen] && gen_drained(gen))
        break;
      if (cycle > start_cycle + COMMAND_CYCLES + 100) begin
        fail("the gather did not finish");
        $display("BENCH FAIL");
        $finish;
      end
      @(negedge clk_core);
    end
    if (!in_flight[gen]) return;
    in_flight[gen] = 1'b0;
    for (int j = 0; j < LANES; j++)
      for (int w = 0; w < WORDS; w++) registers[global_lane(j)][g.vd][w] = expected_vd[gen][j][w];
    readback.push_back(g.vd);
    $display("gather vd=%0d vs1=%0d vs2=%0d sew=%0d vl=%0d vta=%0d ei16=%0d gen=%0d done at %0d and %0d after %0d",
             g.vd, g.vs1, g.vs2, g.sew, g.vl, g.vta, g.ei16, gen, done_at[gen][0] - accept_at[gen],
             done_at[gen][1] - accept_at[gen], accept_at[gen]);
  endtask

  // Hand over what is in flight, oldest first, then read every vd back
  // through read port 0
  task automatic finish();
    wait_taken();
    for (int index = 0; index < 2; index++) begin
      bit gen;
      gen = 1'(int'(top_gen) + index);
      hand_over(gen);
    end
    traffic_on = 1'b0;
    wait_idle();
    while (readback.size() != 0) begin
      int vreg;
      vreg = readback.pop_front();
      if (!lost[vreg])
        for (int j = 0; j < LANES; j++)
          for (int w = 0; w < WORDS; w++) queue_read(j, 0, vreg, w);
    end
    wait_idle();
    check_credits_home();
  endtask

  task automatic run_gathers(int count);
    repeat (count) begin
      gather_t g;
      g = draw_gather();
      prepare(g);
      start(g);
      traffic_on = 1'b1;
      finish();
    end
  endtask

  // Each gather independent of the one before, sent while that one runs.
  // The second leaves the pair's upper lane without elements, so that it
  // reports behind the older command, and a third command waits for the
  // first one's handover.
  task automatic run_overlapped(int count);
    gather_t stream [$];
    for (int index = 0; index < count; index++) begin
      gather_t g;
      do begin
        g = draw_gather();
        if (index == 1) g.vl = 1 + below(global_lane(LANES - 1));
      end while (index > 0 && !independent(stream[index - 1], g));
      stream.push_back(g);
    end
    foreach (stream[index]) prepare(stream[index]);
    traffic_on = 1'b1;
    foreach (stream[index]) begin
      if (flight_count() == 2) hand_over(top_gen);
      start(stream[index]);
      wait_taken();
      if (index + 1 < count) wait_cycles(below(24));
    end
    finish();
  endtask

  // A gather cut by a reset of the partition alone, with a second gather,
  // an arithmetic read and a load-store read held on the ports through it.
  // With overlap, an independent gather is in flight beside the first.
  task automatic cut_by_pair_reset(int after, int hold, int delay, bit overlap);
    gather_t first;
    gather_t middle;
    gather_t second;
    first = draw_gather();
    do middle = draw_gather();
    while (!independent(first, middle));
    do second = draw_gather();
    while (second.vd == first.vd || reads_register(second, first.vd) ||
           (overlap && (second.vd == middle.vd || reads_register(second, middle.vd))));
    prepare(first);
    if (overlap) prepare(middle);
    prepare(second);
    start(first);
    traffic_on = 1'b1;
    if (overlap) begin
      wait_taken();
      wait_cycles(below(8));
      start(middle);
      wait_taken();
    end
    wait_cycles(after);
    traffic_on = 1'b0;
    pair_reset(hold, delay);
    if (flight_count() != 0) fail("the top did not see the partition's reset");
    lost[first.vd] = 1'b1;
    if (overlap) lost[middle.vd] = 1'b1;
    readback.delete();
    for (int j = 0; j < LANES; j++) begin
      read_queue[port_slot(j, 1)].delete();
      read_queue[port_slot(j, 2)].delete();
      lsu_queue[lane_slot(j)].delete();
    end
    queue_read(0, 1, TRAFFIC_FIRST + 1, 3);
    queue_read(1, 2, TRAFFIC_FIRST + 2, 7);
    begin
      access_t item;
      item.addr = address(TRAFFIC_FIRST + 3, 11);
      lsu_queue[lane_slot(1)].push_back(item);
    end
    start(second);
    finish();
    if (last_accept != core_release + 4) fail($sformatf("command held through the reset taken at R%0d",
                                                        last_accept - core_release));
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  initial begin
    real ring_phase_ns;
    int  after;
    int  hold;
    int  delay;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("pair=%d", pair));
    void'($value$plusargs("period_ns=%f", period_ns));
    rng_state = 64'(seed) ^ 64'h9e37_79b9_7f4a_7c15;
    void'(next_random());
    pair_id       = 2'(pair);
    ring_phase_ns = 0.3 + 0.41 * (seed % 7);
    for (int gen = 0; gen < 2; gen++) begin
      accept_at[gen] = -1;
      for (int j = 0; j < LANES; j++) done_at[gen][j] = -1;
    end
    $display("run pair seed=%0d pair=%0d period_ns=%0.3f", seed, pair, period_ns);

    fork
      forever #(period_ns / 2.0) clk_core = ~clk_core;
      begin
        #(ring_phase_ns);
        forever #(RING_PERIOD_NS / 2.0) clk_ring = ~clk_ring;
      end
    join_none

    // Both levels together, the ring with them
    core_reset(0);
    repeat (2) @(negedge clk_ring);
    #(RESET_NS);
    rst_ring_n   = 1'b1;
    ring_release = ring_cycle;
    for (int vreg = 0; vreg < REGISTERS; vreg++) write_register(vreg);
    wait_idle();
    queue_ring_packets(12);
    run_gathers(4);

    // The top late by 2 and 5 edges, then by a random count
    core_reset(2);
    run_gathers(1);
    core_reset(5);
    run_gathers(1);
    core_reset(1 + below(8));
    run_gathers(1);

    // The partition alone, in mid-gather and in its first cycles
    // Each draw is a statement of its own, so that both simulators take the
    // random numbers in the same order.
    // Arguments are drawn one statement at a time, because the two
    // simulators evaluate a call's arguments in different orders.
    cut_by_pair_reset(40, 2, 16, 1'b0);
    after = 5 + below(200);
    hold  = 1 + below(6);
    delay = below(30);
    cut_by_pair_reset(after, hold, delay, 1'b0);
    cut_by_pair_reset(3, 3, 0, 1'b0);
    delay = below(8);
    cut_by_pair_reset(10, 2, delay, 1'b1);
    run_gathers(1);

    // Two commands in flight, each behind an independent one
    run_overlapped(6);

    // Ring reset while a gather runs, with a packet held through it
    begin
      gather_t g;
      g = draw_gather();
      prepare(g);
      start(g);
      traffic_on = 1'b1;
      queue_ring_packets(3);
      wait_cycles(30);
      ring_reset(2 + below(3));
      queue_ring_packets(6);
      finish();
    end

    // Every register that no reset cut is as written
    for (int vreg = 0; vreg < REGISTERS; vreg++)
      if (!lost[vreg])
        for (int j = 0; j < LANES; j++)
          for (int w = 0; w < WORDS; w++) queue_read(j, 0, vreg, w);
    wait_idle();
    while (ring_queue.size() != 0 || ring_expect.size() != 0) begin
      if (cycle > WATCHDOG_CYCLES - 100) fail("ring packets did not leave");
      @(negedge clk_core);
    end

    $display("run ended at cycle %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else             $display("BENCH FAIL");
    $finish;
  end

endmodule
