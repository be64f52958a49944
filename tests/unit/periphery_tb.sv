// Unit bench of the queue's periphery: credits, stations, write side, memory wrapper, ring node and crossing
module periphery_tb;
  import ibq_pkg::*;

  localparam int CORE_PERIOD = 1250;
  localparam logic [5:0] NODE_ID = 6'd21;

  // Clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  // A ring period slightly off 5 ns moves the phase between the two clocks through the run
  int   ring_period = 5007;
  int   ring_phase = 333;
  int   ring_jitter = 0;
  string fault = "none";

  // Deliberate bad inputs that the DUT sees and the checkers do not
  bit fault_station = 1'b0;
  bit fault_ring = 1'b0;
  bit fault_credit = 1'b0;
  bit fault_write = 1'b0;

  always #(CORE_PERIOD / 2) clk = ~clk;

  initial begin
    void'($value$plusargs("ring_period=%d", ring_period));
    void'($value$plusargs("ring_phase=%d", ring_phase));
    void'($value$plusargs("ring_jitter=%d", ring_jitter));
    void'($value$plusargs("fault=%s", fault));
    fault_station = (fault == "station");
    fault_ring = (fault == "ring");
    fault_credit = (fault == "credit");
    fault_write = (fault == "write");
    #(ring_phase);
    // optional cycle-to-cycle jitter varies the sampling order of the synchronizers
    forever begin
      int period;
      period = ring_period + $urandom_range(0, 2 * ring_jitter) - ring_jitter;
      ring_clk = 1'b1;
      #(period / 2);
      ring_clk = 1'b0;
      #(period - period / 2);
    end
  end

  // Edge counters; cycle k of a domain is the period that follows its edge k
  longint core_edge = 0;
  longint ring_edge = 0;
  longint core_release_edge = -1000;
  longint ring_release_edge = -1000;

  always @(posedge clk) core_edge <= core_edge + 1;
  always @(posedge ring_clk) ring_edge <= ring_edge + 1;

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // Watchdog
  initial begin
    #(400_000_000);
    $display("ERROR watchdog expired at %0t", $time);
    $fatal(1, "periphery_tb: FAIL (watchdog)");
  end

  // Devices under test
  logic rst;
  logic ring_rst;

  ibq_reset_sync u_reset_sync_core (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (1'b0),
    .rst       (rst)
  );

  ibq_reset_sync u_reset_sync_ring (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .scan_mode (1'b0),
    .rst       (ring_rst)
  );

  logic [1:0] free_count = 2'd0;
  logic [1:0] free_count_dut;
  logic       chk_credit;

  ibq_credit u_credit (
    .clk        (clk),
    .rst        (rst),
    .free_count (free_count_dut),
    .chk_credit (chk_credit)
  );

  logic                             chk_valid = 1'b0;
  logic [255:0]                     chk_data = '0;
  logic [31:0]                      chk_start = '0;
  logic [31:0]                      chk_end = '0;
  logic [4:0]                       chk_first = '0;
  logic [4:0]                       chk_last = '0;
  logic [7:0]                       chk_brtag = '0;
  logic                             chk_brvalid = 1'b0;
  logic [255:0]                     chk_data_dut;
  logic                             wr_fire;
  logic [1:0]                       wr_en;
  logic [4:0]                       wr_addr;
  logic [MACROS-1:0][WORD_BITS-1:0] wr_data;

  logic       direct_inject = 1'b1;
  logic       tb_inj_req = 1'b0;
  logic [3:0] tb_inj_macro = '0;
  logic [5:0] tb_inj_bit = '0;
  logic       inj_req;
  logic [3:0] inj_macro;
  logic [5:0] inj_bit;
  logic       core_inj_req;
  logic [3:0] core_inj_macro;
  logic [5:0] core_inj_bit;

  assign inj_req = direct_inject ? tb_inj_req : core_inj_req;
  assign inj_macro = direct_inject ? tb_inj_macro : core_inj_macro;
  assign inj_bit = direct_inject ? tb_inj_bit : core_inj_bit;

  ibq_write_side u_write_side (
    .clk         (clk),
    .rst         (rst),
    .chk_valid   (chk_valid),
    .chk_data    (chk_data_dut),
    .chk_start   (chk_start),
    .chk_end     (chk_end),
    .chk_first   (chk_first),
    .chk_last    (chk_last),
    .chk_brtag   (chk_brtag),
    .chk_brvalid (chk_brvalid),
    .inj_req     (inj_req),
    .inj_macro   (inj_macro),
    .inj_bit     (inj_bit),
    .wr_fire     (wr_fire),
    .wr_en       (wr_en),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data)
  );

  logic         bru_in_valid = 1'b0;
  logic [191:0] bru_in_data = '0;
  logic         station_valid;
  logic [191:0] station_data;
  logic         bru_out_valid;
  logic [191:0] bru_out_data;

  logic bru_in_valid_dut;

  assign bru_in_valid_dut = bru_in_valid ^ (fault_station && core_edge == 200);

  ibq_station u_station_east (
    .clk       (clk),
    .in_valid  (bru_in_valid_dut),
    .in_data   (bru_in_data),
    .out_valid (station_valid),
    .out_data  (station_data)
  );

  ibq_station u_station_west (
    .clk       (clk),
    .in_valid  (station_valid),
    .in_data   (station_data),
    .out_valid (bru_out_valid),
    .out_data  (bru_out_data)
  );

  logic        sram_wr_en = 1'b0;
  logic [4:0]  sram_wr_addr = '0;
  logic [45:0] sram_wr_data = '0;
  logic        sram_rd_en = 1'b0;
  logic [4:0]  sram_rd_addr = '0;
  logic [45:0] sram_rd_data;

  ibq_sram_32x46 u_sram (
    .clk     (clk),
    .wr_en   (sram_wr_en),
    .wr_addr (sram_wr_addr),
    .wr_data (sram_wr_data),
    .rd_en   (sram_rd_en),
    .rd_addr (sram_rd_addr),
    .rd_data (sram_rd_data)
  );

  logic        mchk_err = 1'b0;
  logic        cfg_req;
  logic [3:0]  cfg_limit;
  logic        cfg_inj_arm;
  logic [3:0]  cfg_inj_macro;
  logic [5:0]  cfg_inj_bit;
  logic        cfg_ack;
  logic [15:0] cfg_count;
  logic        cfg_inj_taken;
  logic [3:0]  slot_limit;

  ibq_cfg_core u_cfg_core (
    .clk             (clk),
    .rst             (rst),
    .req_async       (cfg_req),
    .limit_async     (cfg_limit),
    .inj_arm_async   (cfg_inj_arm),
    .inj_macro_async (cfg_inj_macro),
    .inj_bit_async   (cfg_inj_bit),
    .mchk_err        (mchk_err),
    .ack             (cfg_ack),
    .count           (cfg_count),
    .inj_taken       (cfg_inj_taken),
    .slot_limit      (slot_limit),
    .inj_req         (core_inj_req),
    .inj_macro       (core_inj_macro),
    .inj_bit         (core_inj_bit)
  );

  logic        ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic [5:0]  ring_node_id;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;

  assign ring_node_id = fault_ring ? NODE_ID ^ 6'd1 : NODE_ID;
  assign free_count_dut = free_count | {1'b0, fault_credit && core_edge == core_release_edge + 40};
  assign chk_data_dut = chk_data ^ {255'd0, fault_write && chk_valid && core_edge == core_release_edge + 30};

  ibq_ring_node u_ring_node (
    .ring_clk        (ring_clk),
    .ring_rst        (ring_rst),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_node_id    (ring_node_id),
    .ack_async       (cfg_ack),
    .count_async     (cfg_count),
    .inj_taken_async (cfg_inj_taken),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .req             (cfg_req),
    .limit           (cfg_limit),
    .inj_arm         (cfg_inj_arm),
    .inj_macro       (cfg_inj_macro),
    .inj_bit         (cfg_inj_bit)
  );

  // Reset control; core_release_edge and ring_release_edge are the first edges that sample
  // the pin high
  task automatic next_cycle();
    @(posedge clk);
    #100;
  endtask

  task automatic core_reset(input int cycles);
    next_cycle();
    rst_n = 1'b0;
    repeat (cycles) next_cycle();
    rst_n = 1'b1;
    core_release_edge = core_edge + 1;
  endtask

  task automatic ring_reset(input int cycles);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (cycles) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_release_edge = ring_edge + 1;
  endtask

  // Times of the release edges, seen as the first stage of each reset synchronizer loads a one
  realtime core_release_time = 0;
  realtime ring_release_time = 0;

  always @(posedge clk) begin
    if (rst_n && !u_reset_sync_core.stage1) core_release_time = $realtime;
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n && !u_reset_sync_ring.stage1) ring_release_time = $realtime;
  end

  function automatic longint core_cycle();
    return core_edge - core_release_edge;
  endfunction

  function automatic longint ring_cycle();
    return ring_edge - ring_release_edge;
  endfunction

  // Station checker, active in every cycle including resets
  logic         bru_history_valid [$];
  logic [191:0] bru_last_data;
  bit           bru_have_data = 1'b0;
  logic [191:0] bru_data_history [$];
  bit           bru_data_known [$];
  int           bru_checked = 0;
  int           bru_first_valid_out = -1;

  always @(negedge clk) begin
    bru_history_valid.push_back(bru_in_valid);
    if (bru_in_valid) begin
      bru_last_data = bru_in_data;
      bru_have_data = 1'b1;
    end
    bru_data_history.push_back(bru_last_data);
    bru_data_known.push_back(bru_have_data);
    if (bru_history_valid.size() > 3) begin
      void'(bru_history_valid.pop_front());
      void'(bru_data_history.pop_front());
      void'(bru_data_known.pop_front());
    end
    if (bru_history_valid.size() == 3) begin
      check(bru_out_valid == bru_history_valid[0], "through bus valid is not its input two cycles earlier");
      if (bru_data_known[0]) begin
        check(bru_out_data == bru_data_history[0], "through bus data is not the last valid input two cycles earlier");
      end
      bru_checked++;
    end
  end

  initial begin
    @(negedge clk);
    forever begin
      next_cycle();
      bru_in_valid = ($urandom_range(0, 2) != 0);
      bru_in_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end
  end

  // Write side reference
  function automatic logic [MACROS-1:0][WORD_BITS-1:0] encode(
    input logic [255:0] data,
    input logic [31:0]  start_mark,
    input logic [31:0]  end_mark,
    input logic [4:0]   first,
    input logic [4:0]   last,
    input logic [7:0]   brtag,
    input logic         brvalid
  );
    logic [MACROS*WORD_BITS-1:0] word;
    logic [19:0] descriptor;
    word = '0;
    for (int k = 0; k < 32; k++) begin
      logic [10:0] lane;
      lane[7:0] = data[8*k +: 8];
      lane[8] = start_mark[k];
      lane[9] = end_mark[k];
      lane[10] = ^lane[9:0];
      word[WORD_BITS * (k / 4) + 11 * (k % 4) +: 11] = lane;
    end
    descriptor[4:0] = first;
    descriptor[9:5] = last;
    descriptor[17:10] = brtag;
    descriptor[18] = brvalid;
    descriptor[19] = ^descriptor[18:0];
    word[WORD_BITS * 8 +: 20] = descriptor;
    return word;
  endfunction

  logic [MACROS-1:0][WORD_BITS-1:0] ref_word;
  logic [MACROS-1:0][WORD_BITS-1:0] ref_flip;
  logic       ref_in_valid = 1'b0;
  logic [5:0] ref_tail = '0;
  logic       ref_armed = 1'b0;
  logic [3:0] ref_armed_macro = '0;
  logic [5:0] ref_armed_bit = '0;
  bit         write_check_on = 1'b0;
  int         writes_checked = 0;
  int         flips_seen = 0;
  logic [MACROS-1:0][WORD_BITS-1:0] last_written;
  logic [MACROS-1:0][WORD_BITS-1:0] last_clean;

  always @(negedge clk) begin
    logic fire;
    if (write_check_on) begin
      fire = ref_in_valid;
      check(wr_fire == fire, $sformatf("wr_fire %0b, expected %0b in core cycle %0d", wr_fire, fire, core_cycle()));
      if (fire) begin
        ref_flip = '0;
        if (ref_armed && ref_armed_macro < 4'(MACROS) && ref_armed_bit < 6'(WORD_BITS)) begin
          ref_flip = (MACROS * WORD_BITS)'(1) << (WORD_BITS * int'(ref_armed_macro) + int'(ref_armed_bit));
        end
        check(wr_en == (2'b01 << ref_tail[0]), $sformatf("wr_en %b for tail %0d", wr_en, ref_tail));
        check(wr_addr == ref_tail[5:1], $sformatf("wr_addr %0d for tail %0d", wr_addr, ref_tail));
        check(wr_data == (ref_word ^ ref_flip), $sformatf("wr_data differs from the encoded chunk in core cycle %0d", core_cycle()));
        if (ref_flip != '0) begin
          flips_seen++;
        end
        last_written = wr_data;
        last_clean = ref_word;
        writes_checked++;
      end else begin
        check(wr_en == 2'b00, "wr_en set without a chunk");
      end
      // state for the next cycle
      if (rst) begin
        ref_armed = 1'b0;
      end else if (inj_req) begin
        ref_armed = 1'b1;
        ref_armed_macro = inj_macro;
        ref_armed_bit = inj_bit;
      end else if (fire) begin
        ref_armed = 1'b0;
      end
      ref_tail = rst ? 6'd0 : ref_tail + 6'(fire);
    end
    ref_in_valid = chk_valid & ~rst;
    ref_word = encode(chk_data, chk_start, chk_end, chk_first, chk_last, chk_brtag, chk_brvalid);
  end

  task automatic drive_chunk(input bit valid);
    chk_valid = valid;
    chk_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    chk_start = $urandom;
    chk_end = $urandom;
    chk_first = 5'($urandom);
    chk_last = 5'($urandom);
    chk_brtag = 8'($urandom);
    chk_brvalid = 1'($urandom);
  endtask

  // Count the lanes whose stored parity fails
  function automatic int parity_failures(input logic [MACROS*WORD_BITS-1:0] word);
    int failures = 0;
    for (int m = 0; m < 8; m++) begin
      for (int j = 0; j < 4; j++) begin
        if (^word[WORD_BITS * m + 11 * j +: 11] != 1'b0) failures++;
      end
    end
    if (^word[WORD_BITS * 8 +: 20] != 1'b0) failures++;
    return failures;
  endfunction

  // Core injector request monitor
  int inj_req_count = 0;
  logic [3:0] last_inj_macro;
  logic [5:0] last_inj_bit;

  always @(posedge clk) begin
    if (core_inj_req) begin
      inj_req_count++;
      last_inj_macro <= core_inj_macro;
      last_inj_bit <= core_inj_bit;
    end
  end

  // Crossing monitors
  realtime last_latch = 0;
  bit      round_disturbed = 1'b1;
  realtime round_min = 1.0e12;
  realtime round_max = 0;
  int      rounds = 0;
  realtime snapshot_time = 0;
  realtime shadow_time = 0;
  realtime count_age_max = 0;
  realtime last_take = 0;
  realtime arm_take = 0;
  realtime last_release_ack = 0;
  realtime last_core_capture = 0;
  bit      core_captured_arm = 1'b0;

  always @(posedge ring_clk) begin
    if (u_ring_node.present_load) begin
      if (!round_disturbed && last_latch > 0) begin
        realtime round;
        round = $realtime - last_latch;
        rounds++;
        if (round < round_min) round_min = round;
        if (round > round_max) round_max = round;
      end
      last_latch = $realtime;
      round_disturbed = 1'b0;
    end
    if (u_ring_node.taking) begin
      if (shadow_time > 0 && $realtime - shadow_time > count_age_max) begin
        count_age_max = $realtime - shadow_time;
      end
      shadow_time = round_disturbed ? 0 : snapshot_time;
      last_take = $realtime;
      if (u_ring_node.inj_taken) arm_take = $realtime;
    end
  end

  always @(posedge clk) begin
    if (u_cfg_core.capture && !rst) begin
      snapshot_time = $realtime;
      last_core_capture = $realtime;
      if (u_cfg_core.inj_arm) core_captured_arm = 1'b1;
    end
    if (u_cfg_core.release_ack && !rst) begin
      last_release_ack = $realtime;
    end
  end

  // A round that overlaps a reset of either side is not measured
  always @(negedge rst_n or negedge ring_rst_n) begin
    round_disturbed = 1'b1;
    shadow_time = 0;
  end

  always @(posedge clk or posedge ring_clk) begin
    if (rst || ring_rst || !rst_n || !ring_rst_n) begin
      round_disturbed = 1'b1;
      shadow_time = 0;
    end
  end

  // Ring access
  function automatic logic [31:0] message(input logic [5:0] node, input bit response, input bit write,
                                          input logic [3:0] register, input logic [15:0] data);
    return {node, response, write, 4'd0, register, data};
  endfunction

  int ring_messages = 0;

  // Sends one message in the next ring cycle and returns the output of the cycle after it
  task automatic ring_send(input logic [31:0] data_in, output logic valid_out, output logic [31:0] data_out);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = data_in;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = $urandom;
    valid_out = ring_out_valid;
    data_out = ring_out_data;
    ring_messages++;
  endtask

  task automatic ring_access(input bit write, input logic [3:0] register, input logic [15:0] data,
                             output logic [15:0] answer);
    logic        valid_out;
    logic [31:0] data_out;
    logic [31:0] request;
    request = message(NODE_ID, 1'b0, write, register, data);
    ring_send(request, valid_out, data_out);
    check(valid_out, "no ring output one ring cycle after a request");
    check(data_out[31:16] == {request[31:26], 1'b1, request[24:16]}, $sformatf("answer header %h for request %h", data_out, request));
    answer = data_out[15:0];
  endtask

  task automatic ring_expect(input bit write, input logic [3:0] register, input logic [15:0] data,
                             input logic [15:0] expected, input string what);
    logic [15:0] answer;
    ring_access(write, register, data, answer);
    check(answer == expected, $sformatf("%s: answer %h, expected %h", what, answer, expected));
  endtask

  // Waits until the core has taken the ring registers in a complete round started after now
  task automatic wait_rounds(input int count);
    repeat (count) begin
      do @(negedge ring_clk); while (!u_ring_node.present_load);
    end
    do @(negedge ring_clk); while (!u_ring_node.taking);
    repeat (3) @(negedge ring_clk);
  endtask

  // Results
  int  credit_first_cycle = -1;
  int  chk_first_accept = -1;
  int  ring_first_accept = -1;
  realtime adopt_after_core_reset_max = 0;
  realtime adopt_after_ring_reset_max = 0;
  int  core_sweep_once = 0;
  int  core_sweep_lost = 0;
  int  ring_sweep_once = 0;
  int  ring_sweep_cleared = 0;

  // Credit reference: credit in cycle k needs k > CREDIT_DELAY and a pending credit from the
  // 64 initial ones plus the frees of cycles up to k - 2
  int ref_frees = 0;
  int ref_credits = 0;
  int free_history [$];
  bit credit_check_on = 1'b0;

  always @(negedge clk) begin
    if (credit_check_on) begin
      longint k;
      bit expected;
      k = core_cycle();
      expected = (k > longint'(CREDIT_DELAY)) && (64 + ref_frees - ref_credits > 0);
      check(chk_credit == expected, $sformatf("chk_credit %0b, expected %0b in core cycle %0d", chk_credit, expected, k));
      if (chk_credit && credit_first_cycle < 0) credit_first_cycle = int'(k);
      ref_credits += int'(chk_credit);
      free_history.push_back(int'(free_count));
      if (free_history.size() > 1) begin
        ref_frees += free_history.pop_front();
      end
    end
  end

  // Valid outputs in reset cycles, active in every cycle
  // The output registers clear only at the edge that ends the first reset cycle, so chk_credit
  // is gated with rst and ring_out_valid with ring_rst. A first reset cycle after a grant or a
  // message is the case that the gate covers.
  int  credit_reset_cycles = 0;
  int  credit_reset_after_grant = 0;
  bit  credit_rst_before = 1'b0;
  bit  credit_grant_before = 1'b0;
  int  ring_reset_cycles = 0;
  int  ring_reset_after_message = 0;
  bit  ring_rst_before = 1'b0;
  bit  ring_in_valid_before = 1'b0;

  always @(negedge clk) begin
    if (rst) begin
      check(chk_credit == 1'b0, $sformatf("chk_credit high in a reset cycle, core cycle %0d", core_cycle()));
      credit_reset_cycles++;
      if (!credit_rst_before && credit_grant_before) begin
        credit_reset_after_grant++;
      end
    end
    credit_rst_before = rst;
    credit_grant_before = u_credit.grant;
  end

  always @(negedge ring_clk) begin
    if (ring_rst) begin
      check(ring_out_valid == 1'b0, $sformatf("ring_out_valid high in a ring reset cycle, ring cycle %0d", ring_cycle()));
      ring_reset_cycles++;
      if (!ring_rst_before && ring_in_valid_before) begin
        ring_reset_after_message++;
      end
    end
    ring_rst_before = ring_rst;
    ring_in_valid_before = ring_in_valid;
  end

  task automatic run_credit_test();
    int total;
    $display("test credits");
    free_count = 2'd0;
    credit_check_on = 1'b0;
    rst_n = 1'b0;
    repeat (4) next_cycle();
    // frees driven during the reset, which the counter must not see
    free_count = 2'd2;
    core_reset(3);
    free_count = 2'd0;
    next_cycle();
    check(core_cycle() == 0 && rst, "rst low in core cycle 0");
    ref_frees = 0;
    ref_credits = 0;
    free_history.delete();
    credit_check_on = 1'b1;
    repeat (20) next_cycle();
    // frees at up to two per cycle, from the middle of the initial grants on
    for (int i = 0; i < 300; i++) begin
      free_count = (ref_frees + 2 < 200) ? 2'($urandom_range(0, 2)) : 2'd0;
      next_cycle();
    end
    free_count = 2'd0;
    repeat (300) next_cycle();
    total = ref_credits;
    check(total == 64 + ref_frees, $sformatf("%0d credits for %0d frees", total, ref_frees));
    $display("  credits: first in core cycle %0d, %0d credits for %0d frees", credit_first_cycle, total, ref_frees);
    // a reset in the middle of the grants stops them and restarts them
    credit_check_on = 1'b0;
    core_reset(2);
    ref_frees = 0;
    ref_credits = 0;
    free_history.delete();
    credit_check_on = 1'b1;
    repeat (30) next_cycle();
    credit_check_on = 1'b0;
    core_reset(5);
    ref_frees = 0;
    ref_credits = 0;
    free_history.delete();
    credit_check_on = 1'b1;
    repeat (100) next_cycle();
    check(ref_credits == 64, $sformatf("%0d credits after a reset during grants, expected 64", ref_credits));
    credit_check_on = 1'b0;
  endtask

  // Write side and injector
  task automatic run_write_test();
    $display("test write side");
    // chk_valid held high through the last reset cycle: ignored in cycle 0, taken in cycle 1
    next_cycle();
    rst_n = 1'b0;
    write_check_on = 1'b1;
    drive_chunk(1'b1);
    repeat (3) next_cycle();
    drive_chunk(1'b1);
    rst_n = 1'b1;
    core_release_edge = core_edge + 1;
    next_cycle();
    check(core_cycle() == 0, "release edge bookkeeping");
    drive_chunk(1'b1);
    @(negedge clk);
    check(wr_fire == 1'b0, "chunk sampled at the release edge was taken");
    next_cycle();
    drive_chunk(1'b1);
    @(negedge clk);
    check(wr_fire == 1'b0, "chunk of core cycle 0 was taken");
    next_cycle();
    drive_chunk(1'b0);
    @(negedge clk);
    check(wr_fire == 1'b1, "chunk of core cycle 1 was not taken");
    if (wr_fire) chk_first_accept = 1;
    // random traffic with wrap of the tail
    for (int i = 0; i < 200; i++) begin
      next_cycle();
      drive_chunk($urandom_range(0, 3) != 0);
    end
    // injector: each request flips one bit of the next chunk written, once
    for (int i = 0; i < 60; i++) begin
      int count_before;
      int gap;
      count_before = flips_seen;
      gap = $urandom_range(0, 4);
      next_cycle();
      tb_inj_req = 1'b1;
      tb_inj_macro = (i < 46) ? 4'(i % 9) : 4'($urandom_range(0, 8));
      tb_inj_bit = (i < 46) ? 6'(i) : 6'($urandom_range(0, 45));
      drive_chunk(1'b0);
      if (i % 7 == 3) begin
        // a second request count_before any chunk replaces the first
        next_cycle();
        tb_inj_macro = 4'($urandom_range(0, 8));
        tb_inj_bit = 6'($urandom_range(0, 43));
        drive_chunk(1'b0);
      end
      next_cycle();
      tb_inj_req = 1'b0;
      drive_chunk(1'b0);
      repeat (gap) begin
        next_cycle();
      end
      drive_chunk(1'b1);
      next_cycle();
      drive_chunk(1'b1);
      repeat (3) next_cycle();
      drive_chunk(1'b0);
      @(negedge clk);
      #1;
      check(flips_seen == count_before + 1, $sformatf("injection %0d flipped %0d chunks", i, flips_seen - count_before));
    end
    // a covered bit gives exactly one parity failure, a spare bit none
    next_cycle();
    tb_inj_req = 1'b1;
    tb_inj_macro = 4'd5;
    tb_inj_bit = 6'd19;
    next_cycle();
    tb_inj_req = 1'b0;
    drive_chunk(1'b1);
    next_cycle();
    drive_chunk(1'b0);
    @(negedge clk);
    #1;
    check(parity_failures(last_written) == 1, "a flipped data bit does not fail one lane");
    check(parity_failures(last_clean) == 0, "a clean chunk fails parity");
    // a chunk written in the request's cycle is not flipped, the following one is
    next_cycle();
    drive_chunk(1'b1);
    next_cycle();
    tb_inj_req = 1'b1;
    tb_inj_macro = 4'd8;
    tb_inj_bit = 6'd18;
    drive_chunk(1'b1);
    @(negedge clk);
    #1;
    check(wr_fire && parity_failures(last_written) == 0, "a chunk written in the request's cycle was flipped");
    next_cycle();
    tb_inj_req = 1'b0;
    drive_chunk(1'b0);
    @(negedge clk);
    #1;
    check(wr_fire && parity_failures(last_written) == 1, "a flipped descriptor bit does not fail its parity");
    // a core reset disarms the injector
    next_cycle();
    tb_inj_req = 1'b1;
    tb_inj_macro = 4'd0;
    tb_inj_bit = 6'd0;
    next_cycle();
    tb_inj_req = 1'b0;
    core_reset(2);
    repeat (3) next_cycle();
    drive_chunk(1'b1);
    next_cycle();
    drive_chunk(1'b0);
    @(negedge clk);
    #1;
    check(parity_failures(last_written) == 0, "injection survived a core reset");
    repeat (3) @(negedge clk);
    $display("  write side: %0d writes checked, %0d injections", writes_checked, flips_seen);
  endtask

  // Memory wrapper and model
  task automatic run_sram_test();
    logic [45:0] value [32];
    $display("test memory wrapper");
    for (int a = 0; a < 32; a++) begin
      value[a] = 46'({$urandom, $urandom});
      next_cycle();
      sram_wr_en = 1'b1;
      sram_wr_addr = 5'(a);
      sram_wr_data = value[a];
    end
    // a plain write replaces the word, it does not OR into it
    next_cycle();
    value[7] = ~value[7] & 46'({$urandom, $urandom});
    sram_wr_addr = 5'd7;
    sram_wr_data = value[7];
    next_cycle();
    sram_wr_en = 1'b0;
    for (int a = 0; a < 32; a++) begin
      sram_rd_en = 1'b1;
      sram_rd_addr = 5'(a);
      next_cycle();
      check(sram_rd_data == value[a], $sformatf("memory word %0d read %h, expected %h", a, sram_rd_data, value[a]));
    end
`ifndef VERILATOR
    // unknown read data, checked only by a four-state simulator
    sram_rd_en = 1'b0;
    next_cycle();
    check($isunknown(sram_rd_data), "read data known with the read disabled");
    sram_rd_en = 1'b1;
    sram_rd_addr = 5'd3;
    sram_wr_en = 1'b1;
    sram_wr_addr = 5'd3;
    sram_wr_data = '0;
    next_cycle();
    check($isunknown(sram_rd_data), "read of the word written at the same edge is known");
`endif
    sram_wr_en = 1'b0;
    sram_rd_en = 1'b0;
  endtask

  // Ring messages
  task automatic run_ring_test();
    logic        valid_out;
    logic [31:0] data_out;
    logic [31:0] sent [$];
    logic [15:0] answer;
    $display("test ring messages");
    // a message in the release cycle is ignored, one in ring cycle 1 is forwarded
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b1;
    ring_in_data = message(6'd3, 1'b0, 1'b0, 4'd0, 16'h1234);
    repeat (3) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_release_edge = ring_edge + 1;
    @(negedge ring_clk);
    check(ring_cycle() == 0, "ring release edge bookkeeping");
    check(ring_out_valid == 1'b0, "ring output valid in ring cycle 0");
    @(negedge ring_clk);
    check(ring_out_valid == 1'b0, "message of the release cycle was forwarded");
    @(negedge ring_clk);
    check(ring_out_valid == 1'b1 && ring_out_data == ring_in_data, "message of ring cycle 1 was not forwarded in ring cycle 2");
    if (ring_out_valid) ring_first_accept = 1;
    @(negedge ring_clk);
    check(ring_out_valid == 1'b1, "message of ring cycle 2 was not forwarded");
    ring_in_valid = 1'b0;
    @(negedge ring_clk);
    check(ring_out_valid == 1'b0, "ring output valid without a message");

    // forwarding of other nodes' messages and of responses, back to back
    for (int i = 0; i < 40; i++) begin
      logic [31:0] data_in;
      data_in = {$urandom};
      if (i % 3 == 0) data_in[31:26] = NODE_ID;
      if (i % 3 == 0) data_in[25] = 1'b1;
      if (data_in[31:26] == NODE_ID) data_in[25] = 1'b1;
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = data_in;
      sent.push_back(data_in);
      if (i > 0) begin
        logic [31:0] expected;
        expected = sent.pop_front();
        check(ring_out_valid && ring_out_data == expected, $sformatf("forwarded %h, expected %h", ring_out_data, expected));
      end
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    check(ring_out_valid && ring_out_data == sent.pop_front(), "last forwarded message");
    @(negedge ring_clk);
    check(!ring_out_valid, "ring output valid after the last message");

    // registers after reset
    ring_expect(1'b0, REG_SLOT_LIMIT, 16'hffff, 16'd8, "SLOT_LIMIT after reset");
    ring_expect(1'b0, REG_ERR_INJECT, 16'h0000, 16'd0, "ERR_INJECT after reset");
    // writes
    ring_expect(1'b1, REG_SLOT_LIMIT, 16'd3, 16'd3, "SLOT_LIMIT write 3");
    ring_expect(1'b0, REG_SLOT_LIMIT, 16'd0, 16'd3, "SLOT_LIMIT read");
    ring_expect(1'b1, REG_SLOT_LIMIT, 16'd0, 16'd3, "SLOT_LIMIT write 0 ignored");
    ring_expect(1'b1, REG_SLOT_LIMIT, 16'd9, 16'd3, "SLOT_LIMIT write 9 ignored");
    ring_expect(1'b1, REG_SLOT_LIMIT, 16'h0014, 16'd3, "SLOT_LIMIT write 0x14 ignored");
    ring_expect(1'b1, REG_SLOT_LIMIT, 16'h8002, 16'd3, "SLOT_LIMIT write 0x8002 ignored");
    ring_expect(1'b1, REG_SLOT_LIMIT, 16'd8, 16'd8, "SLOT_LIMIT write 8");
    ring_expect(1'b1, REG_SLOT_LIMIT, 16'd1, 16'd1, "SLOT_LIMIT write 1");
    ring_expect(1'b1, REG_ERR_COUNT, 16'h5555, 16'd0, "ERR_COUNT write ignored");
    for (int r = 3; r < 16; r++) begin
      ring_expect(1'b1, 4'(r), 16'hbeef, 16'd0, $sformatf("register %0d write", r));
      ring_expect(1'b0, 4'(r), 16'h0000, 16'd0, $sformatf("register %0d read", r));
    end
    ring_expect(1'b1, REG_ERR_INJECT, 16'h0159, 16'h0159, "ERR_INJECT write without arm");
    ring_expect(1'b1, REG_ERR_INJECT, 16'h7e41, 16'h0241, "ERR_INJECT write, bits 14:10 read 0");
    // a request for another node and a response for this node are not answered
    ring_send(message(NODE_ID ^ 6'd8, 1'b0, 1'b1, REG_SLOT_LIMIT, 16'd5), valid_out, data_out);
    check(valid_out && data_out == message(NODE_ID ^ 6'd8, 1'b0, 1'b1, REG_SLOT_LIMIT, 16'd5), "other node's request changed");
    ring_send(message(NODE_ID, 1'b1, 1'b1, REG_SLOT_LIMIT, 16'd5), valid_out, data_out);
    check(valid_out && data_out == message(NODE_ID, 1'b1, 1'b1, REG_SLOT_LIMIT, 16'd5), "response changed");
    ring_access(1'b0, REG_SLOT_LIMIT, 16'd0, answer);
    check(answer == 16'd1, "SLOT_LIMIT changed by a message not addressed to it");
    // bits 23:20 of a request are forwarded as received
    ring_send(message(NODE_ID, 1'b0, 1'b0, REG_SLOT_LIMIT, 16'd0) | 32'h00a00000, valid_out, data_out);
    check(valid_out && data_out == (message(NODE_ID, 1'b1, 1'b0, REG_SLOT_LIMIT, 16'd1) | 32'h00a00000), "bits 23:20 of an answer");
  endtask

  // Crossing: adoption, count, injection
  task automatic run_crossing_test();
    logic [15:0] answer;
    int count_before;
    realtime t0;
    $display("test crossing");
    direct_inject = 1'b0;
    // the core's copy resets to 1 and takes the ring's value at the first round
    core_reset(3);
    @(negedge clk);
    check(slot_limit == 4'd1, "core SLOT_LIMIT copy after reset is not 1");
    t0 = $realtime;
    wait_rounds(1);
    check(slot_limit == 4'd1, "core copy does not hold the ring's SLOT_LIMIT 1");
    ring_expect(1'b1, REG_SLOT_LIMIT, 16'd6, 16'd6, "SLOT_LIMIT write 6");
    wait_rounds(1);
    check(slot_limit == 4'd6, $sformatf("core copy %0d after a write of 6", slot_limit));
    // error count shadow, saturating
    for (int i = 0; i < 37; i++) begin
      @(negedge clk);
      mchk_err = 1'b1;
      @(negedge clk);
      mchk_err = 1'b0;
      repeat ($urandom_range(0, 3)) @(negedge clk);
    end
    wait_rounds(1);
    ring_expect(1'b0, REG_ERR_COUNT, 16'd0, 16'd37, "ERR_COUNT after 37 errors");
    @(negedge clk);
    mchk_err = 1'b1;
    repeat (70000) @(negedge clk);
    mchk_err = 1'b0;
    wait_rounds(1);
    ring_expect(1'b0, REG_ERR_COUNT, 16'd0, 16'hffff, "ERR_COUNT saturation");
    check(u_cfg_core.error_count == 16'hffff, "core count saturation");
    core_reset(2);
    wait_rounds(1);
    ring_expect(1'b0, REG_ERR_COUNT, 16'd0, 16'd0, "ERR_COUNT after a core reset");
    // one injection per armed write, into the next chunk written
    write_check_on = 1'b1;
    for (int i = 0; i < 8; i++) begin
      logic [15:0] target;
      count_before = inj_req_count;
      target = {1'b1, 5'd0, 4'(i), 6'(5 * i + 1)};
      ring_expect(1'b1, REG_ERR_INJECT, target, target, "ERR_INJECT arm");
      ring_expect(1'b1, REG_ERR_INJECT, 16'h0000, target, "ERR_INJECT write while armed ignored");
      wait_rounds(2);
      ring_expect(1'b0, REG_ERR_INJECT, 16'd0, {1'b0, target[14:0]}, "ERR_INJECT arm cleared after the core took it");
      check(inj_req_count == count_before + 1, $sformatf("%0d injector requests for one arm", inj_req_count - count_before));
      check(last_inj_macro == 4'(i) && last_inj_bit == 6'(5 * i + 1), "injector target");
      count_before = flips_seen;
      next_cycle();
      drive_chunk(1'b1);
      next_cycle();
      drive_chunk(1'b0);
      repeat (2) @(negedge clk);
      #1;
      check(flips_seen == count_before + 1, "injection through the ring did not flip the next chunk");
      check(parity_failures(last_written) == 1, "injection through the ring does not fail one parity");
    end
  endtask

  // Each reset alone at every point of a round, with an armed injection and a non-default limit
  task automatic run_reset_sweep(input bit ring_side, input int points);
    logic [15:0] answer;
    $display("test %s reset sweep", ring_side ? "ring" : "core");
    for (int p = 0; p < points; p++) begin
      int count_before;
      int limit;
      int delay;
      realtime reset_start;
      realtime release_time;
      realtime adopted;
      realtime offset;
      limit = 2 + (p % 6);
      ring_expect(1'b1, REG_SLOT_LIMIT, 16'(limit), 16'(limit), "SLOT_LIMIT write");
      wait_rounds(1);
      count_before = inj_req_count;
      core_captured_arm = 1'b0;
      ring_expect(1'b1, REG_ERR_INJECT, 16'h8000 | 16'(p % 46), 16'h8000 | 16'(p % 46), "ERR_INJECT arm");
      // step through the round in core cycles, wrapping after about one round
      delay = p % 48;
      repeat (delay) @(negedge clk);
      reset_start = $realtime;
      arm_take = 0;
      if (ring_side) begin
        ring_reset(1 + (p % 3));
      end else begin
        core_reset(1 + (p % 4));
      end
      // adoption: the edge after which the core copy equals the ring register, once the
      // synchronized reset has been seen
      if (ring_side) begin
        while (!ring_rst) @(negedge ring_clk);
      end else begin
        while (!rst) @(negedge clk);
      end
      for (int wait_cycles = 0; wait_cycles < 320; wait_cycles++) begin
        @(negedge clk);
        if (!rst && slot_limit == (ring_side ? 4'd8 : 4'(limit))) break;
      end
      adopted = $realtime - CORE_PERIOD / 2;
      release_time = ring_side ? ring_release_time : core_release_time;
      check(slot_limit == (ring_side ? 4'd8 : 4'(limit)),
            $sformatf("point %0d: core SLOT_LIMIT %0d not adopted after the reset", p, slot_limit));
      if (ring_side) begin
        if (adopted - release_time > adopt_after_ring_reset_max) adopt_after_ring_reset_max = adopted - release_time;
      end else begin
        if (adopted - release_time > adopt_after_core_reset_max) adopt_after_core_reset_max = adopted - release_time;
      end
      wait_rounds(3);
      ring_access(1'b0, REG_ERR_INJECT, 16'd0, answer);
      check(answer[15] == 1'b0, $sformatf("point %0d: ERR_INJECT still armed after the reset", p));
      check(inj_req_count - count_before <= 1, $sformatf("point %0d: %0d injector requests for one arm", p, inj_req_count - count_before));
      if (inj_req_count - count_before == 1) begin
        if (ring_side) ring_sweep_once++;
        else core_sweep_once++;
      end else if (ring_side) begin
        // a ring reset clears an arm that the core has not yet captured
        check(!core_captured_arm, $sformatf("point %0d: the core captured the arm and never issued it", p));
        ring_sweep_cleared++;
      end else begin
        // a core reset discards a request that the ring side took but the core had not yet
        // issued: the ring's take falls between two core cycles before the reset pin and the
        // core's ack being seen low after the synchronized reset
        offset = arm_take - reset_start;
        check(arm_take > 0 && offset > -2.0 * CORE_PERIOD && offset < 2.0 * CORE_PERIOD + 4.0 * ring_period,
              $sformatf("point %0d: injection lost outside the stated window, ring took it at %0.2f ns", p, offset / 1000.0));
        core_sweep_lost++;
        $display("  point %0d: injection discarded, ring took it %0.2f ns after rst_n fell", p, offset / 1000.0);
      end
    end
  endtask

  // Sequence
  real ring_max;

  initial begin
    $display("periphery_tb: ring period %0d ps, phase %0d ps, jitter %0d ps, fault %s", ring_period, ring_phase, ring_jitter, fault);
    ring_reset(3);
    run_credit_test();
    run_write_test();
    run_sram_test();
    run_ring_test();
    run_crossing_test();
    run_reset_sweep(1'b0, 96);
    run_reset_sweep(1'b1, 96);

    $display("FIGURE credit_first_cycle %0d", credit_first_cycle);
    $display("FIGURE chk_first_accept_cycle %0d", chk_first_accept);
    $display("FIGURE ring_first_accept_cycle %0d", ring_first_accept);
    $display("FIGURE through_checked_cycles %0d", bru_checked);
    $display("FIGURE round_ns min %0.2f max %0.2f over %0d rounds", round_min / 1000.0, round_max / 1000.0, rounds);
    $display("FIGURE count_age_max_ns %0.2f", count_age_max / 1000.0);
    $display("FIGURE adopt_after_core_reset_max_ns %0.2f", adopt_after_core_reset_max / 1000.0);
    $display("FIGURE adopt_after_ring_reset_max_ns %0.2f", adopt_after_ring_reset_max / 1000.0);
    $display("FIGURE core_reset_sweep once %0d lost %0d", core_sweep_once, core_sweep_lost);
    $display("FIGURE ring_reset_sweep once %0d cleared %0d", ring_sweep_once, ring_sweep_cleared);
    // bounds of the crossing, with T the ring period (longest with jitter) and t the core period
    ring_max = real'(ring_period + ring_jitter);
    check(round_max <= 8.0 * ring_max + 7.0 * CORE_PERIOD, "round longer than 8T + 7t");
    check(count_age_max <= 12.0 * ring_max + 9.0 * CORE_PERIOD, "ERR_COUNT older than 12T + 9t");
    check(adopt_after_core_reset_max <= 4.0 * ring_max + 4.0 * CORE_PERIOD, "adoption later than 4T + 4t after the core release edge");
    check(adopt_after_ring_reset_max <= 5.0 * ring_max + 8.0 * CORE_PERIOD, "adoption later than 5T + 8t after the ring release edge");
    check(credit_first_cycle == 1 + CREDIT_DELAY, "first credit cycle");
    check(bru_checked > 1000, "through bus checker did not run");
    check(rounds > 20, "too few handshake rounds measured");
    $display("  reset cycles: core %0d, %0d of them first after a grant; ring %0d, %0d of them first after a message",
             credit_reset_cycles, credit_reset_after_grant, ring_reset_cycles, ring_reset_after_message);
    check(credit_reset_after_grant > 0, "no core reset started after a grant");
    check(ring_reset_after_message > 0, "no ring reset started after a message");
    if (errors == 0) begin
      $display("periphery_tb: PASS");
      $finish;
    end else begin
      $display("periphery_tb: FAIL (%0d errors)", errors);
      $fatal(1, "periphery_tb: FAIL");
    end
  end

endmodule
