// Unit testbench of ibq_compact against a cycle model of the three slot stages
module compact_tb;
  import ibq_pkg::*;

  localparam int OFFSET_BITS = $clog2(RING_BYTES);
  localparam int PERIOD = 10;

  typedef struct packed {
    logic [SLOTS-1:0]                      valid;
    logic [SLOTS-1:0][SLOT_BYTES-1:0][7:0] bytes;
    logic [SLOTS-1:0][LEN_BITS-1:0]        len;
    logic [SLOTS-1:0]                      poison;
    logic [SLOTS-1:0]                      byte_poison;
    logic [SLOTS-1:0]                      end_desc_err;
    logic [SLOTS-1:0]                      first_desc_err;
    logic [SLOTS-1:0]                      brvalid;
    logic [SLOTS-1:0][BRTAG_BITS-1:0]      brtag;
    logic                                  error_only;
    logic                                  group_err;
    logic                                  rule_applied;
  } group_t;

  logic                                  clk;
  logic                                  rst;
  logic                                  slot_ready;
  logic [RING_BYTES-1:0][7:0]            ring_byte;
  logic [RING_BYTES-1:0]                 ring_err;
  logic [BANKS-1:0]                      ring_desc_err;
  logic                                  sc_valid;
  logic [SLOTS-1:0]                      sc_slot_valid;
  logic [SLOTS-1:0][OFFSET_BITS-1:0]     sc_slot_off;
  logic [SLOTS-1:0][LEN_BITS-1:0]        sc_slot_len;
  logic [SLOTS-1:0]                      sc_slot_end_odd;
  logic [SLOTS-1:0]                      sc_slot_brvalid;
  logic [SLOTS-1:0][BRTAG_BITS-1:0]      sc_slot_brtag;
  logic [RING_BYTES-1:0]                 sc_pass_mask;
  logic                                  sc_desc_err;
  logic                                  stall;
  logic [SLOTS-1:0]                      slot_valid;
  logic [SLOTS-1:0][SLOT_BYTES-1:0][7:0] slot_bytes;
  logic [SLOTS-1:0][LEN_BITS-1:0]        slot_len;
  logic [SLOTS-1:0]                      slot_poison;
  logic [SLOTS-1:0]                      slot_brvalid;
  logic [SLOTS-1:0][BRTAG_BITS-1:0]      slot_brtag;
  logic                                  mchk_err;

  ibq_compact dut (
    .clk             (clk),
    .rst             (rst),
    .slot_ready      (slot_ready),
    .ring_byte       (ring_byte),
    .ring_err        (ring_err),
    .ring_desc_err   (ring_desc_err),
    .sc_valid        (sc_valid),
    .sc_slot_valid   (sc_slot_valid),
    .sc_slot_off     (sc_slot_off),
    .sc_slot_len     (sc_slot_len),
    .sc_slot_end_odd (sc_slot_end_odd),
    .sc_slot_brvalid (sc_slot_brvalid),
    .sc_slot_brtag   (sc_slot_brtag),
    .sc_pass_mask    (sc_pass_mask),
    .sc_desc_err     (sc_desc_err),
    .stall           (stall),
    .slot_valid      (slot_valid),
    .slot_bytes      (slot_bytes),
    .slot_len        (slot_len),
    .slot_poison     (slot_poison),
    .slot_brvalid    (slot_brvalid),
    .slot_brtag      (slot_brtag),
    .mchk_err        (mchk_err)
  );

  // Clock
  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  // Model state
  group_t model_x1;
  group_t model_x2;
  group_t model_out;
  logic   model_mchk;
  logic   model_stall;

  // Run state
  int     cycles;
  int     errors;
  int     ready_mode;
  int     ready_mode_left;
  int     reset_left;
  logic   edge_reset;
  logic   edge_stalled;
  logic   checking;

  // Previous outputs for the hold check
  logic [SLOTS-1:0]                      held_valid;
  logic [SLOTS-1:0][SLOT_BYTES-1:0][7:0] held_bytes;
  logic [SLOTS-1:0][LEN_BITS-1:0]        held_len;
  logic [SLOTS-1:0]                      held_poison;
  logic [SLOTS-1:0]                      held_brvalid;
  logic [SLOTS-1:0][BRTAG_BITS-1:0]      held_brtag;

  // Coverage counts
  int     count_groups;
  int     count_slots;
  int     count_byte_poison;
  int     count_desc_end;
  int     count_desc_first;
  int     count_desc_malformed;
  int     count_desc_first_unused;
  int     count_rule_skipped_desc;
  int     count_reset_with_group;
  int     count_rule_slot0;
  int     count_rule_skipped;
  int     count_error_only;
  int     count_malformed;
  int     count_wrap;
  int     count_stall_cycles;
  int     count_long_stalls;
  int     count_reset_in_stall;
  int     count_mchk;
  int     count_held_checks;
  int     stall_run;

  // Reference group from the SC inputs and the ring at a capturing edge
  function automatic group_t reference_group();
    group_t group;
    int     position;

    group = '0;
    if (!sc_valid) begin
      return group;
    end

    group.group_err = sc_desc_err;
    for (int p = 0; p < RING_BYTES; p++) begin
      if (sc_pass_mask[p] && ring_err[p]) begin
        group.group_err = 1'b1;
      end
    end

    for (int k = 0; k < SLOTS; k++) begin
      if (sc_slot_valid[k]) begin
        group.valid[k] = 1'b1;
        group.len[k] = sc_slot_len[k];
        group.brvalid[k] = sc_slot_brvalid[k];
        group.brtag[k] = sc_slot_brtag[k];
        for (int j = 0; j < SLOT_BYTES; j++) begin
          position = (int'(sc_slot_off[k]) + j) % RING_BYTES;
          group.bytes[k][j] = ring_byte[position];
          if (j < int'(sc_slot_len[k]) && ring_err[position]) begin
            group.byte_poison[k] = 1'b1;
          end
        end
        // Descriptor errors of the end mark's chunk and of the first byte's chunk
        // The first byte's chunk counts only for a slot with a length. A malformed slot's
        // offset can lie outside its chunk.
        group.end_desc_err[k] = ring_desc_err[sc_slot_end_odd[k]];
        group.first_desc_err[k] = ring_desc_err[sc_slot_off[k][OFFSET_BITS-1]];
        group.poison[k] = group.byte_poison[k] | group.end_desc_err[k];
        if (sc_slot_len[k] != '0 && group.first_desc_err[k]) begin
          group.poison[k] = 1'b1;
        end
      end
    end

    if (group.group_err && group.poison == '0) begin
      if (group.valid != '0) begin
        group.poison[0] = 1'b1;
        group.rule_applied = 1'b1;
      end else begin
        group.error_only = 1'b1;
      end
    end
    return group;
  endfunction

  // Random inputs
  task automatic drive_inputs();
    int slot_count;
    int error_mode;
    int pass_start;
    int pass_length;

    // Reset: rare, one to four cycles, more often while a group is held
    if (reset_left > 0) begin
      reset_left--;
    end else if ($urandom_range(0, 2999) == 0 || (stall && $urandom_range(0, 199) == 0)) begin
      reset_left = $urandom_range(1, 4);
    end
    rst = (reset_left > 0);

    // slot_ready: long phases of always ready, random and mostly stalled
    if (ready_mode_left == 0) begin
      ready_mode = $urandom_range(0, 2);
      ready_mode_left = $urandom_range(20, 300);
    end
    ready_mode_left--;
    case (ready_mode)
      0: slot_ready = 1'b1;
      1: slot_ready = ($urandom_range(0, 1) == 1);
      default: slot_ready = ($urandom_range(0, 9) == 0);
    endcase

    // SC group
    // Inputs change every cycle, also while stalled, so a stage that loads during a stall
    // shows up as a wrong group. Fields of invalid slots are random and must be ignored.
    sc_valid = ($urandom_range(0, 6) != 0);
    case ($urandom_range(0, 9))
      0: slot_count = 0;
      1: slot_count = SLOTS;
      default: slot_count = $urandom_range(1, SLOTS);
    endcase
    if (!sc_valid) begin
      slot_count = $urandom_range(0, SLOTS);
    end
    for (int k = 0; k < SLOTS; k++) begin
      sc_slot_valid[k] = (k < slot_count);
      sc_slot_off[k] = OFFSET_BITS'($urandom_range(0, RING_BYTES - 1));
      if ($urandom_range(0, 9) == 0) begin
        sc_slot_len[k] = '0;
      end else begin
        sc_slot_len[k] = LEN_BITS'($urandom_range(1, 15));
      end
      sc_slot_end_odd[k] = 1'($urandom_range(0, 1));
      sc_slot_brvalid[k] = ($urandom_range(0, 3) == 0);
      sc_slot_brtag[k] = BRTAG_BITS'($urandom_range(0, 255));
    end

    // Ring bytes and error flags
    error_mode = $urandom_range(0, 9);
    for (int p = 0; p < RING_BYTES; p++) begin
      ring_byte[p] = 8'($urandom_range(0, 255));
      ring_err[p] = (error_mode == 9) && ($urandom_range(0, 31) == 0);
    end
    if (error_mode >= 6 && error_mode <= 8) begin
      ring_err[$urandom_range(0, RING_BYTES - 1)] = 1'b1;
    end

    // Pass mask: a ring range from the old head
    sc_pass_mask = '0;
    if ($urandom_range(0, 3) != 0) begin
      pass_start = $urandom_range(0, RING_BYTES - 1);
      pass_length = $urandom_range(1, 40);
      for (int p = 0; p < pass_length; p++) begin
        sc_pass_mask[(pass_start + p) % RING_BYTES] = 1'b1;
      end
    end
    sc_desc_err = ($urandom_range(0, 39) == 0);

    // Descriptor errors of the two byte halves
    case ($urandom_range(0, 15))
      0: ring_desc_err = 2'b01;
      1: ring_desc_err = 2'b10;
      2: ring_desc_err = 2'b11;
      default: ring_desc_err = 2'b00;
    endcase
  endtask

  // Model step at a clock edge
  task automatic model_edge();
    model_stall = (model_out.valid != '0) && !slot_ready;
    edge_reset = rst;
    edge_stalled = model_stall;

    if (rst) begin
      if (model_stall) begin
        count_reset_in_stall++;
      end
      model_x1 = '0;
      model_x2 = '0;
      model_out = '0;
      model_mchk = 1'b0;
      return;
    end

    model_mchk = model_out.error_only || (model_out.valid != '0 && slot_ready && model_out.poison != '0);

    // Coverage of the transfer
    if (model_out.valid != '0 && slot_ready) begin
      count_groups++;
      for (int k = 0; k < SLOTS; k++) begin
        if (model_out.valid[k]) begin
          count_slots++;
          if (model_out.byte_poison[k]) begin
            count_byte_poison++;
          end
          if (!model_out.byte_poison[k] && model_out.end_desc_err[k] && !model_out.first_desc_err[k]) begin
            count_desc_end++;
          end
          if (!model_out.byte_poison[k] && !model_out.end_desc_err[k] && model_out.first_desc_err[k]) begin
            if (model_out.len[k] != 0) begin
              count_desc_first++;
            end else begin
              count_desc_first_unused++;
            end
          end
          if (model_out.len[k] == 0 && model_out.end_desc_err[k]) begin
            count_desc_malformed++;
          end
          if (model_out.len[k] == 0) begin
            count_malformed++;
          end
        end
      end
      if (model_out.rule_applied) begin
        count_rule_slot0++;
      end
      if (model_out.group_err && !model_out.rule_applied) begin
        count_rule_skipped++;
        if (model_out.byte_poison == '0) begin
          count_rule_skipped_desc++;
        end
      end
    end
    if (model_out.error_only) begin
      count_error_only++;
    end
    if (model_stall) begin
      count_stall_cycles++;
      stall_run++;
      if (stall_run == 10) begin
        count_long_stalls++;
      end
    end else begin
      stall_run = 0;
    end

    if (!model_stall) begin
      model_out = model_x2;
      model_x2 = model_x1;
      model_x1 = reference_group();
      for (int k = 0; k < SLOTS; k++) begin
        if (model_x1.valid[k] && int'(sc_slot_off[k]) + SLOT_BYTES > RING_BYTES) begin
          count_wrap++;
        end
      end
    end
  endtask

  // Output check after an edge
  task automatic check_outputs();
    int checked_bytes;

    if (slot_valid !== model_out.valid) begin
      report_error($sformatf("slot_valid %b, expected %b", slot_valid, model_out.valid));
    end
    if (slot_poison !== model_out.poison) begin
      report_error($sformatf("slot_poison %b, expected %b", slot_poison, model_out.poison));
    end
    if (mchk_err !== model_mchk) begin
      report_error($sformatf("mchk_err %b, expected %b", mchk_err, model_mchk));
    end
    if (model_mchk) begin
      count_mchk++;
    end

    for (int k = 0; k < SLOTS; k++) begin
      if (model_out.valid[k]) begin
        if (slot_len[k] !== model_out.len[k]) begin
          report_error($sformatf("slot %0d len %0d, expected %0d", k, slot_len[k], model_out.len[k]));
        end
        if (slot_brvalid[k] !== model_out.brvalid[k]) begin
          report_error($sformatf("slot %0d brvalid %b, expected %b", k, slot_brvalid[k], model_out.brvalid[k]));
        end
        if (slot_brtag[k] !== model_out.brtag[k]) begin
          report_error($sformatf("slot %0d brtag %h, expected %h", k, slot_brtag[k], model_out.brtag[k]));
        end
        checked_bytes = (model_out.len[k] == 0) ? SLOT_BYTES : int'(model_out.len[k]);
        for (int j = 0; j < checked_bytes; j++) begin
          if (slot_bytes[k][j] !== model_out.bytes[k][j]) begin
            report_error($sformatf("slot %0d byte %0d %h, expected %h", k, j, slot_bytes[k][j], model_out.bytes[k][j]));
          end
        end
      end
    end

    // Reset clears the slots even when the group is held
    if (edge_reset && slot_valid !== '0) begin
      report_error("slot_valid high after a reset edge");
    end

    // Held group: every output bit stays as it was
    if (edge_stalled && !edge_reset) begin
      count_held_checks++;
      if (slot_valid !== held_valid || slot_bytes !== held_bytes || slot_len !== held_len ||
          slot_poison !== held_poison || slot_brvalid !== held_brvalid || slot_brtag !== held_brtag) begin
        report_error("slot outputs changed while stalled");
      end
    end

    held_valid = slot_valid;
    held_bytes = slot_bytes;
    held_len = slot_len;
    held_poison = slot_poison;
    held_brvalid = slot_brvalid;
    held_brtag = slot_brtag;
  endtask

  // slot_valid is low in every cycle with rst high
  // OUT clears only at the edge that ends the first reset cycle, so the RTL gates the valids
  // with rst. In that first cycle the model still holds the group.
  task automatic check_reset_valid();
    if (rst && model_out.valid != '0) begin
      count_reset_with_group++;
    end
    if (rst && slot_valid !== '0) begin
      report_error($sformatf("slot_valid %b while rst is high", slot_valid));
    end
  endtask

  task automatic check_stall();
    if (stall !== ((slot_valid != '0) && !slot_ready)) begin
      report_error($sformatf("stall %b with slot_valid %b slot_ready %b", stall, slot_valid, slot_ready));
    end
  endtask

  task automatic report_error(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR cycle %0d: %s", cycles, message);
    end
  endtask

  task automatic require_count(input string name, input int value, input int minimum);
    $display("COVER %-22s %0d", name, value);
    if (value < minimum) begin
      report_error($sformatf("coverage %s is %0d, below %0d", name, value, minimum));
    end
  endtask

  // Watchdog
  initial begin
    int limit;
    limit = 200000;
    void'($value$plusargs("cycles=%d", limit));
    repeat (2 * limit + 1000) #(PERIOD);
    $fatal(1, "watchdog: simulation did not finish");
  end

  // Stimulus and checks
  initial begin
    int limit;
    limit = 200000;
    void'($value$plusargs("cycles=%d", limit));

    errors = 0;
    cycles = 0;
    ready_mode = 0;
    ready_mode_left = 0;
    reset_left = 3;
    stall_run = 0;
    checking = 1'b0;
    model_x1 = '0;
    model_x2 = '0;
    model_out = '0;
    model_mchk = 1'b0;
    edge_reset = 1'b0;
    edge_stalled = 1'b0;
    count_groups = 0;
    count_slots = 0;
    count_byte_poison = 0;
    count_desc_end = 0;
    count_desc_first = 0;
    count_desc_malformed = 0;
    count_desc_first_unused = 0;
    count_rule_skipped_desc = 0;
    count_reset_with_group = 0;
    count_rule_slot0 = 0;
    count_rule_skipped = 0;
    count_error_only = 0;
    count_malformed = 0;
    count_wrap = 0;
    count_stall_cycles = 0;
    count_long_stalls = 0;
    count_reset_in_stall = 0;
    count_mchk = 0;
    count_held_checks = 0;
    rst = 1'b1;
    slot_ready = 1'b0;
    drive_inputs();

    while (cycles < limit) begin
      @(posedge clk);
      model_edge();
      cycles++;

      @(negedge clk);
      // Checks begin once the first reset edge has cleared the stages
      if (edge_reset) begin
        checking = 1'b1;
      end
      if (checking) begin
        check_outputs();
      end
      drive_inputs();
      #1;
      if (checking) begin
        check_reset_valid();
        check_stall();
      end
    end

    require_count("groups", count_groups, 1000);
    require_count("slots", count_slots, 4000);
    require_count("byte_poison", count_byte_poison, 100);
    require_count("desc_end", count_desc_end, 100);
    require_count("desc_first", count_desc_first, 100);
    require_count("desc_malformed", count_desc_malformed, 10);
    require_count("desc_first_unused", count_desc_first_unused, 10);
    require_count("rule_skipped_desc", count_rule_skipped_desc, 10);
    require_count("malformed", count_malformed, 10);
    require_count("rule_slot0", count_rule_slot0, 100);
    require_count("rule_skipped", count_rule_skipped, 20);
    require_count("error_only", count_error_only, 20);
    require_count("wrap", count_wrap, 100);
    require_count("stall_cycles", count_stall_cycles, 1000);
    require_count("long_stalls", count_long_stalls, 20);
    require_count("reset_in_stall", count_reset_in_stall, 5);
    require_count("reset_with_group", count_reset_with_group, 20);
    require_count("mchk", count_mchk, 100);
    require_count("held_checks", count_held_checks, 1000);

    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors in %0d cycles", errors, cycles);
    end
    $display("PASS: %0d cycles", cycles);
    $finish;
  end

endmodule
