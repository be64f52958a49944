// Self-checking top-level testbench of the instruction byte queue
`timescale 1ns/1ps

module ibq_tb;

  import ibq_pkg::*;
  import ibq_ref_pkg::*;
  import ibq_stream_pkg::*;

  // Bounds of the specification
  localparam int WINDOW = IBQ_WINDOW_BYTES;
  localparam real IPC_BOUND = 5.0 + 0.1875 * (WINDOW - 24);
  localparam int LATENCY_BOUND = 9;
  localparam int THROUGH_DELAY = 2;

  // The third edge after rst_n falls samples the first cycle with the
  // synchronized reset high (two synchronizer flops), in which slot_valid and
  // chk_credit are low and mchk_err still reports the cycle before. Every core
  // output is low from the fourth edge until the third edge after rst_n rises.
  localparam int VALID_QUIET_AFTER_ASSERT = 3;
  localparam int QUIET_AFTER_ASSERT = 4;
  localparam int QUIET_AFTER_RELEASE = 3;

  // Cycle 0 after a core reset is sampled at the third edge after rst_n rises.
  // The 64 initial credits are on chk_credit in cycles CREDIT_DELAY to CREDIT_DELAY + 63.
  localparam int CYCLE0_EDGE = 3;
  localparam int FIRST_CREDIT_EDGE = CYCLE0_EDGE + CREDIT_DELAY;
  localparam int LAST_INITIAL_CREDIT_EDGE = FIRST_CREDIT_EDGE + 63;

  // Crossing bounds of the specification: a handshake round takes at most
  // 62.5 ns, a step reaches the pins 4 cycles later and is sampled one edge after.
  localparam real ROUND_NS = 62.5;
  localparam int PINS_EDGES = 5;

  localparam logic [5:0] NODE_ID = 6'd37;
  localparam int LIMIT_SETTLE_CYCLES = 200;
  localparam real WATCHDOG_NS = 100000.0;
  localparam int MAX_ERRORS = 20;
  localparam int WORKLOAD_CHUNKS = 3000;

  // A chunk sent this many cycles before a step is held by it when the queue streams
  localparam int HELD_MARGIN = 12;

  // Clocks and resets
  real period_ns = 1.25;
  real ring_period_ns = 5.0;
  real ring_phase_ns = 1.37;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic sender_rst_n = 1'b0;

  // North
  logic chk_valid = 1'b0;
  logic [255:0] chk_data = '0;
  logic [31:0] chk_start = '0;
  logic [31:0] chk_end = '0;
  logic [4:0] chk_first = '0;
  logic [4:0] chk_last = '0;
  logic [7:0] chk_brtag = '0;
  logic chk_brvalid = 1'b0;
  logic chk_credit;

  // South
  logic [7:0] slot_valid;
  logic [959:0] slot_bytes;
  logic [31:0] slot_len;
  logic [7:0] slot_poison;
  logic [7:0] slot_brvalid;
  logic [63:0] slot_brtag;
  logic slot_ready = 1'b0;
  logic mchk_err;

  // Through bus, ring and scan
  logic bru_in_valid;
  logic [191:0] bru_in_data;
  logic bru_out_valid;
  logic [191:0] bru_out_data;
  logic ring_in_valid;
  logic [31:0] ring_in_data;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic [5:0] ring_node_id = NODE_ID;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;
  int through_percent = 50;

  ibq dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .chk_valid(chk_valid),
    .chk_data(chk_data),
    .chk_start(chk_start),
    .chk_end(chk_end),
    .chk_first(chk_first),
    .chk_last(chk_last),
    .chk_brtag(chk_brtag),
    .chk_brvalid(chk_brvalid),
    .chk_credit(chk_credit),
    .slot_valid(slot_valid),
    .slot_bytes(slot_bytes),
    .slot_len(slot_len),
    .slot_poison(slot_poison),
    .slot_brvalid(slot_brvalid),
    .slot_brtag(slot_brtag),
    .slot_ready(slot_ready),
    .mchk_err(mchk_err),
    .bru_in_valid(bru_in_valid),
    .bru_in_data(bru_in_data),
    .bru_out_valid(bru_out_valid),
    .bru_out_data(bru_out_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .ring_node_id(ring_node_id),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  ibq_ring_agent ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .node_id(NODE_ID),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  ibq_through_agent through (
    .clk(clk),
    .rst_n(rst_n),
    .valid_percent(through_percent),
    .bru_in_valid(bru_in_valid),
    .bru_in_data(bru_in_data),
    .bru_out_valid(bru_out_valid),
    .bru_out_data(bru_out_data)
  );

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // The ring clock is asynchronous to the core clock. Each run sets the period of the ring clock
  // and the time of its first rising edge. The core clock rises at 0.625 ns and every 1.25 ns
  // after: a first ring edge at 0.625 ns falls on core edges, one at 0.55 or 0.70 ns lies 75 ps
  // before or after a core edge, and one at 1.37 ns between two. At 4.95 and 5.05 ns, 1% either
  // side of 5.0 ns, the ring edges pass every phase of the core period once in 25 ring cycles.
  // +ring_period_ns and +ring_phase_ns override the run's values.
  function automatic void ring_clock_setup();
    string name;
    if (!$value$plusargs("test=%s", name))
      name = "workload";
    case (name)
      "branch": ring_phase_ns = 0.70;
      "core_reset": ring_phase_ns = 0.625;
      "ring_reset": ring_phase_ns = 0.55;
      "parity": ring_period_ns = 5.05;
      "limit": begin
        ring_period_ns = 4.95;
        ring_phase_ns = 0.625;
      end
      default: ;
    endcase
    void'($value$plusargs("ring_period_ns=%f", ring_period_ns));
    void'($value$plusargs("ring_phase_ns=%f", ring_phase_ns));
    $display("ring clock: period %0.3f ns, first rising edge at %0.3f ns", ring_period_ns, ring_phase_ns);
  endfunction

  initial begin
    ring_clock_setup();
    #(ring_phase_ns);
    forever begin
      ring_clk = 1'b1;
      #(ring_period_ns / 2.0);
      ring_clk = 1'b0;
      #(ring_period_ns / 2.0);
    end
  end

  // The RTL's assertions start at the third core edge, the first at which the reset synchronizer
  // holds the reset. A two-state start gives the synchronizer's flops any value before it.
  initial begin
    $assertoff;
    repeat (2) @(posedge clk);
    @(negedge clk);
    $asserton;
  end

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: the run did not finish");
    finish_run();
  end

  // Bench state

  string test_name = "workload";
  int errors = 0;
  longint cycle = 0;

  ibq_ref model = new(WINDOW);
  ibq_stream stream = new();

  // Core reset tracking, counted in edges at which rst_n was sampled
  int reset_low_edges = 0;
  int reset_high_edges = 0;
  bit checks_on = 0;
  bit restart_pending = 0;
  longint first_credit_cycle = -1;
  longint first_chunk_cycle = -1;

  // Values for the next cycle, applied at the falling edge
  logic next_valid = 1'b0;
  chunk_t next_chunk = '0;
  logic next_ready = 1'b0;

  // Predecode
  chunk_t send_queue[$];
  longint chunk_sent_cycle[$];
  int credits = 0;
  longint credits_received = 0;
  longint chunks_sent = 0;
  int send_gap_percent = 0;
  bit inject_next = 0;
  int inject_macro = 0;
  int inject_bit = 0;

  // Decode
  typedef enum {READY_HIGH, READY_LOW, READY_RANDOM, READY_PERIODIC} ready_mode_t;
  ready_mode_t ready_mode = READY_HIGH;
  int ready_percent = 100;
  int stall_period = 17;
  int stall_length = 1;
  int stall_counter = 0;

  // Slot checking
  int received = 0;
  longint slots_total = 0;
  int limit_allowed = 8;
  int max_group = 0;
  int group_count [9];
  bit mchk_expected = 0;
  int mchk_pulses = 0;
  int error_only_seen = 0;
  bit held_previous = 0;
  logic [7:0] previous_valid = '0;
  logic [959:0] previous_bytes = '0;
  logic [31:0] previous_len = '0;
  logic [7:0] previous_poison = '0;
  logic [7:0] previous_brvalid = '0;
  logic [63:0] previous_brtag = '0;
  int slots_during_ring_reset = 0;

  // Exact group sizes and no empty cycle between groups, for full chunks streaming from a full
  // queue with ready high
  bit full_groups_on = 0;
  int ready_high_edges = 0;
  bit next_group_due = 0;
  int full_groups_checked = 0;
  int next_groups_checked = 0;
  int group_heads[$];

  // Attribution coverage: slots poisoned by their own bytes per group slot, slot 0 poisoned by
  // the group rule alone, and where a planned error was expected to land
  int own_poison [8];
  int group_poison = 0;
  int planned_slot = -1;
  int planned_group_slot = -1;
  int planned_seen = 0;
  int planned_in_place = 0;

  // Time for a new SLOT_LIMIT to reach the pins: the first group above a size
  longint wide_from_cycle = -1;
  longint wide_cycle = -1;
  int wide_above = 8;

  // Latency measurement
  bit latency_armed = 0;
  longint latency_start = -1;
  int latency_measured = -1;

  initial begin
    for (int i = 0; i <= 8; i++)
      group_count[i] = 0;
    for (int i = 0; i < 8; i++)
      own_poison[i] = 0;
  end

  // Reporting

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("BENCH FAIL: %s at cycle %0d: %s", test_name, cycle, message);
  endfunction

  task automatic finish_run();
    int total;
    total = errors + ring.errors + through.errors;
    $display("summary: test %s, %0d cycles, %0d chunks, %0d slots, %0d mchk_err pulses, %0d ring messages, %0d through beats",
             test_name, cycle, chunks_sent, slots_total, mchk_pulses, ring.messages_forwarded, through.beats_out);
    $display("group sizes 1..8: %0d %0d %0d %0d %0d %0d %0d %0d", group_count[1], group_count[2], group_count[3],
             group_count[4], group_count[5], group_count[6], group_count[7], group_count[8]);
    if (total == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors (%0d bench, %0d ring, %0d through bus)", total, errors, ring.errors, through.errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Per-edge work: reset tracking, output checks, predecode and decode

  function automatic bit core_quiet();
    if (rst_n === 1'b0)
      return reset_low_edges >= QUIET_AFTER_ASSERT;
    return reset_high_edges <= QUIET_AFTER_RELEASE;
  endfunction

  function automatic bit in_assert_window();
    return rst_n === 1'b0 && reset_low_edges < QUIET_AFTER_ASSERT;
  endfunction

  function automatic int slot_count(logic [7:0] valid);
    int n;
    n = 0;
    for (int i = 0; i < 8; i++)
      n += int'(valid[i]);
    return n;
  endfunction

  // Every chunk of the window of a step from head was sent HELD_MARGIN cycles before the step
  function automatic bit window_held(int head, longint step_cycle);
    int last_chunk;
    last_chunk = (head + WINDOW - 1) / 32;
    if (last_chunk > head / 32 + 1)
      last_chunk = head / 32 + 1;
    if (last_chunk >= chunk_sent_cycle.size())
      return 0;
    return chunk_sent_cycle[last_chunk] + HELD_MARGIN <= step_cycle;
  endfunction

  // A step that passes two seams needs two new chunks, which the banks deliver one edge apart, so
  // the two steps after it can find a half not ready. True when none of the three steps before a
  // step from head passed two seams.
  function automatic bit seams_settled(int head);
    int heads[$];
    heads = group_heads;
    heads.push_back(head);
    if (heads.size() < 4)
      return 0;
    for (int i = heads.size() - 3; i < heads.size(); i++)
      if (heads[i] / 32 - heads[i - 1] / 32 >= 2)
        return 0;
    return 1;
  endfunction

  // Compare one transferred group with the reference stream
  function automatic void check_group();
    int n;
    bit group_error;
    bit others;
    bit required;
    bit allowed;
    slot_t expected [8];
    int len;
    int bound;

    n = slot_count(slot_valid);
    if (n > limit_allowed)
      fail($sformatf("group of %0d slots above the slot limit %0d", n, limit_allowed));
    if (wide_from_cycle >= 0 && wide_cycle < 0 && n > wide_above)
      wide_cycle = cycle;
    group_count[n]++;
    if (n > max_group)
      max_group = n;

    for (int i = 0; i < n; i++) begin
      if (received + i >= model.slots.size()) begin
        fail($sformatf("slot %0d of the group is not in the expected stream (%0d slots expected so far)", i, model.slots.size()));
        received = model.slots.size();
        return;
      end
      expected[i] = model.slots[received + i];
    end

    // Contents
    group_error = 0;
    for (int i = 0; i < n; i++) begin
      len = int'(slot_len[4 * i +: 4]);
      group_error |= expected[i].group_error;
      if (len != expected[i].len)
        fail($sformatf("stream slot %0d (group slot %0d): len %0d, expected %0d (ring start %0d)",
                       received + i, i, len, expected[i].len, expected[i].start_position));
      else if (len > 0 && slot_bytes[120 * i +: 120] << (8 * (15 - len)) !== expected[i].bytes << (8 * (15 - len)))
        fail($sformatf("stream slot %0d (group slot %0d): bytes %h, expected %h (len %0d)",
                       received + i, i, slot_bytes[120 * i +: 120], expected[i].bytes, len));
      if (slot_brvalid[i] !== expected[i].brvalid)
        fail($sformatf("stream slot %0d: brvalid %0b, expected %0b", received + i, slot_brvalid[i], expected[i].brvalid));
      if (slot_brtag[8 * i +: 8] !== expected[i].brtag)
        fail($sformatf("stream slot %0d: brtag %h, expected %h", received + i, slot_brtag[8 * i +: 8], expected[i].brtag));
    end

    // Group size. A malformed slot of rule 3 forms a group alone. Otherwise the group holds at
    // most min(8, SLOT_LIMIT, end marks in the window of its head), and exactly that many when
    // every chunk of the window was held at the step, which was four cycles ago when ready has
    // been high since.
    if (expected[0].forced) begin
      if (n != 1)
        fail($sformatf("stream slot %0d: a malformed slot of rule 3 in a group of %0d slots", received, n));
    end else begin
      bound = model.window_ends(expected[0].head);
      if (bound > 8)
        bound = 8;
      if (bound > limit_allowed)
        bound = limit_allowed;
      if (n > bound)
        fail($sformatf("stream slot %0d: group of %0d slots, above the %0d that the window from ring byte %0d allows",
                       received, n, bound, expected[0].head));
      else if (full_groups_on && ready_high_edges >= 4 && window_held(expected[0].head, cycle - 4) &&
               seams_settled(expected[0].head)) begin
        full_groups_checked++;
        if (n != bound)
          fail($sformatf("stream slot %0d: group of %0d slots from a held window, expected %0d (head at chunk byte %0d, limit %0d)",
                         received, n, bound, expected[0].head % 32, limit_allowed));
      end
    end
    for (int i = 1; i < n; i++)
      if (expected[i].forced)
        fail($sformatf("stream slot %0d: a malformed slot of rule 3 as group slot %0d", received + i, i));
    group_heads.push_back(expected[0].head);
    if (group_heads.size() > 3)
      void'(group_heads.pop_front());

    // Poison: errors in a slot's bytes poison it; an error passed over that
    // lies in no slot poisons slot 0
    others = 0;
    for (int i = 1; i < n; i++) begin
      others |= slot_poison[i];
      if (expected[i].poison_must && slot_poison[i] !== 1'b1)
        fail($sformatf("stream slot %0d (group slot %0d, len %0d): an error in its bytes but slot_poison %b",
                       received + i, i, expected[i].len, slot_poison));
      if (!expected[i].poison_must && slot_poison[i] !== 1'b0)
        fail($sformatf("stream slot %0d (group slot %0d, len %0d): slot_poison high with no error in its bytes",
                       received + i, i, expected[i].len));
    end
    required = expected[0].poison_must || (group_error && !others);
    allowed = required;
    if (required && slot_poison[0] !== 1'b1)
      fail($sformatf("stream slot %0d (group slot 0, len %0d): slot_poison low, expected high (error in its bytes %0b, group error %0b)",
                     received, expected[0].len, expected[0].poison_must, group_error));
    if (!allowed && slot_poison[0] !== 1'b0)
      fail($sformatf("stream slot %0d (group slot 0, len %0d): slot_poison high with no error", received, expected[0].len));

    // Attribution coverage
    for (int i = 0; i < n; i++)
      if (expected[i].poison_must)
        own_poison[i]++;
    if (required && !expected[0].poison_must)
      group_poison++;
    if (planned_slot >= received && planned_slot < received + n) begin
      planned_seen++;
      if (planned_slot - received == planned_group_slot)
        planned_in_place++;
      planned_slot = -1;
    end

    received += n;
    slots_total += longint'(n);
  endfunction

  function automatic void check_outputs();
    int n;
    bit transfer;

    if ($isunknown({slot_valid, chk_credit, mchk_err}))
      fail("unknown value on slot_valid, chk_credit or mchk_err");

    // Held group under a stall
    if (held_previous && {slot_valid, slot_bytes, slot_len, slot_poison, slot_brvalid, slot_brtag} !==
        {previous_valid, previous_bytes, previous_len, previous_poison, previous_brvalid, previous_brtag})
      fail("slot outputs changed while the group was stalled");

    // Valid slots are 0..n-1
    n = slot_count(slot_valid);
    if (slot_valid != 8'((1 << n) - 1))
      fail($sformatf("slot_valid %b is not contiguous from slot 0", slot_valid));

    // mchk_err in the cycle after a poisoned transfer, or alone for an error-only group
    if (mchk_err === 1'b1)
      mchk_pulses++;
    if (mchk_expected && mchk_err !== 1'b1)
      fail("mchk_err low in the cycle after a poisoned transfer");
    if (!mchk_expected && mchk_err === 1'b1) begin
      error_only_seen++;
      if (error_only_seen > model.error_only_groups)
        fail($sformatf("mchk_err pulse without a poisoned transfer (%0d error-only groups expected)", model.error_only_groups));
      else if (model.error_only_at[error_only_seen - 1] != received)
        fail($sformatf("mchk_err pulse of an error-only group after %0d stream slots, expected after %0d",
                       received, model.error_only_at[error_only_seen - 1]));
    end
    mchk_expected = 0;

    // No empty cycle after a transfer while the next window is held and ready stays high
    if (next_group_due && slot_valid == '0)
      fail($sformatf("no group in the cycle after a transfer, with stream slot %0d's window held", received));
    next_group_due = 0;

    // Latency from the chunk's cycle at the north pins
    if (latency_armed && latency_start >= 0 && latency_measured < 0 && slot_valid != 0)
      latency_measured = int'(cycle - latency_start);
    if (latency_armed && latency_start < 0 && chk_valid === 1'b1)
      latency_start = cycle;

    transfer = slot_valid != 0 && slot_ready === 1'b1;
    if (transfer) begin
      check_group();
      mchk_expected = slot_poison != 0;
      if (ring_rst_n === 1'b0)
        slots_during_ring_reset += n;
      // The next group's step was three cycles ago
      if (full_groups_on && ready_high_edges >= 3 && received < model.slots.size())
        next_group_due = window_held(model.slots[received].head, cycle - 3) && seams_settled(model.slots[received].head);
      if (next_group_due)
        next_groups_checked++;
    end
    ready_high_edges = slot_ready === 1'b1 ? ready_high_edges + 1 : 0;

    held_previous = slot_valid != 0 && slot_ready !== 1'b1;
    previous_valid = slot_valid;
    previous_bytes = slot_bytes;
    previous_len = slot_len;
    previous_poison = slot_poison;
    previous_brvalid = slot_brvalid;
    previous_brtag = slot_brtag;
  endfunction

  // A new stream after a core reset
  function automatic void restart_stream();
    model = new(WINDOW);
    chunk_sent_cycle.delete();
    group_heads.delete();
    next_group_due = 0;
    planned_slot = -1;
    received = 0;
    mchk_expected = 0;
    mchk_pulses = 0;
    error_only_seen = 0;
    held_previous = 0;
  endfunction

  function automatic void drive_chunk(chunk_t chunk, bit valid);
    next_valid = valid;
    next_chunk = chunk;
  endfunction

  // Predecode: counts credits from its own reset release, sends whenever it holds one
  function automatic void predecode();
    chunk_t chunk;
    chunk_t idle;

    if (sender_rst_n !== 1'b1) begin
      if (chk_credit === 1'b1 && checks_on && !in_assert_window())
        fail("chk_credit high while predecode is in reset (the credit is lost)");
      credits = 0;
      credits_received = 0;
      next_valid = 1'b0;
      return;
    end

    if (chk_credit === 1'b1) begin
      credits++;
      credits_received++;
    end
    if (credits_received > 64 + longint'(model.freed))
      fail($sformatf("%0d credits received for %0d freed entries", credits_received, model.freed));

    if (credits > 0 && send_queue.size() > 0 && $urandom_range(99) >= send_gap_percent) begin
      chunk = send_queue.pop_front();
      drive_chunk(chunk, 1'b1);
      credits--;
      chunks_sent++;
      model.add_chunk(chunk, inject_next, inject_macro, inject_bit);
      chunk_sent_cycle.push_back(cycle);
      inject_next = 0;
    end else begin
      // Idle cycles carry random contents, which the block must ignore
      idle.data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      idle.start_mark = $urandom;
      idle.end_mark = $urandom;
      idle.first = 5'($urandom);
      idle.last = 5'($urandom);
      idle.brtag = 8'($urandom);
      idle.brvalid = 1'($urandom);
      drive_chunk(idle, 1'b0);
    end
  endfunction

  function automatic void decode_ready();
    logic ready;
    case (ready_mode)
      READY_HIGH: ready = 1'b1;
      READY_LOW: ready = 1'b0;
      READY_RANDOM: ready = $urandom_range(99) < ready_percent;
      READY_PERIODIC: begin
        ready = stall_counter >= stall_length;
        stall_counter = (stall_counter + 1) % stall_period;
      end
      default: ready = 1'b1;
    endcase
    next_ready = ready;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (rst_n === 1'b0) begin
      reset_low_edges++;
      reset_high_edges = 0;
      first_credit_cycle = -1;
      first_chunk_cycle = -1;
      restart_pending = 1;
    end else begin
      reset_high_edges++;
      reset_low_edges = 0;
    end
    if (restart_pending && core_quiet()) begin
      restart_stream();
      restart_pending = 0;
      checks_on = 1;
    end

    if (checks_on && rst_n === 1'b0 && reset_low_edges == VALID_QUIET_AFTER_ASSERT) begin
      if (slot_valid !== '0)
        fail($sformatf("slot_valid %b in the first cycle of the core reset", slot_valid));
      if (chk_credit !== 1'b0)
        fail("chk_credit high in the first cycle of the core reset");
    end
    if (checks_on && core_quiet()) begin
      if (slot_valid !== '0)
        fail($sformatf("slot_valid %b in core reset", slot_valid));
      if (chk_credit !== 1'b0)
        fail("chk_credit high in core reset");
      if (mchk_err !== 1'b0)
        fail("mchk_err high in core reset");
      held_previous = 0;
    end else if (checks_on && !in_assert_window()) begin
      check_outputs();
    end

    // Initial credits in cycles 8 to 71 after a core reset, and the first chunk
    if (checks_on && rst_n === 1'b1 && reset_high_edges <= LAST_INITIAL_CREDIT_EDGE) begin
      if (chk_credit !== (reset_high_edges >= FIRST_CREDIT_EDGE))
        fail($sformatf("chk_credit %b in cycle %0d after the core reset, expected high in cycles %0d to %0d only",
                       chk_credit, reset_high_edges - CYCLE0_EDGE, CREDIT_DELAY, CREDIT_DELAY + 63));
    end
    if (rst_n === 1'b1 && first_credit_cycle < 0 && chk_credit === 1'b1)
      first_credit_cycle = cycle;
    if (rst_n === 1'b1 && first_chunk_cycle < 0 && chk_valid === 1'b1)
      first_chunk_cycle = cycle;

    predecode();
    decode_ready();

    if (errors + ring.errors + through.errors > MAX_ERRORS)
      finish_run();
  end

  // Inputs change at the falling edge, away from every sampling edge
  always @(negedge clk) begin
    chk_valid = next_valid;
    chk_data = next_chunk.data;
    chk_start = next_chunk.start_mark;
    chk_end = next_chunk.end_mark;
    chk_first = next_chunk.first;
    chk_last = next_chunk.last;
    chk_brtag = next_chunk.brtag;
    chk_brvalid = next_chunk.brvalid;
    slot_ready = next_ready;
  end

  // Test steps

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_sent(longint count);
    int waited;
    waited = 0;
    while (chunks_sent < count) begin
      @(negedge clk);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("time-out: %0d of %0d chunks sent, predecode holds %0d credits", chunks_sent, count, credits));
        finish_run();
      end
    end
  endtask

  task automatic queue_built();
    while (stream.chunks.size() > 0)
      send_queue.push_back(stream.chunks.pop_front());
  endtask

  // Wait until every chunk is sent and every expected slot received
  task automatic wait_slots(int timeout_cycles);
    int waited;
    waited = 0;
    while (!(send_queue.size() == 0 && received == model.slots.size())) begin
      @(negedge clk);
      waited++;
      if (waited > timeout_cycles) begin
        fail($sformatf("time-out: %0d chunks unsent, %0d of %0d expected slots received, %0d credits",
                       send_queue.size(), received, model.slots.size(), credits));
        finish_run();
      end
    end
  endtask

  // Wait until the queue is empty and predecode holds all 64 credits
  task automatic drain(int timeout_cycles = 3000);
    int waited;
    wait_slots(timeout_cycles);
    waited = 0;
    while (!(credits + model.held() == 64 && error_only_seen == model.error_only_groups)) begin
      @(negedge clk);
      waited++;
      if (waited > timeout_cycles) begin
        fail($sformatf("time-out: %0d credits held by predecode, %0d entries held, %0d of %0d error-only groups seen",
                       credits, model.held(), error_only_seen, model.error_only_groups));
        finish_run();
      end
    end
    if (model.held() != 0)
      fail($sformatf("%0d entries still held after the stream ended", model.held()));
    if (credits != 64 || credits_received != 64 + longint'(model.freed))
      fail($sformatf("predecode holds %0d credits, received %0d for %0d freed entries", credits, credits_received, model.freed));
  endtask

  task automatic check_err_count();
    logic [15:0] value;
    // A read is at most two handshake rounds old
    #(2.0 * ROUND_NS + 5.0);
    ring.read_register(REG_ERR_COUNT, value);
    if (value != 16'(mchk_pulses))
      fail($sformatf("ERR_COUNT reads %0d, %0d mchk_err pulses seen", value, mchk_pulses));
  endtask

  // Legal values take effect within a few handshake rounds
  task automatic set_limit(int limit);
    logic [15:0] value;
    if (limit >= 1 && limit <= 8 && limit > limit_allowed)
      limit_allowed = limit;
    ring.write_register(REG_SLOT_LIMIT, 16'(limit), value);
    wait_cycles(LIMIT_SETTLE_CYCLES);
    if (limit >= 1 && limit <= 8)
      limit_allowed = limit;
    max_group = 0;
  endtask

  task automatic expect_register(logic [3:0] register, logic [15:0] expected, string name);
    logic [15:0] value;
    ring.read_register(register, value);
    if (value !== expected)
      fail($sformatf("%s reads %h, expected %h", name, value, expected));
  endtask

  function automatic void arm_wide(int above);
    wide_above = above;
    wide_from_cycle = cycle;
    wide_cycle = -1;
  endfunction

  // The first group above the old size must reach the pins within the bound
  task automatic expect_wide(int bound_cycles, string what);
    int waited;
    waited = 0;
    while (wide_cycle < 0 && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (wide_cycle < 0)
      fail($sformatf("%s: no group above %0d slots", what, wide_above));
    else begin
      $display("crossing: %s, first group above %0d slots at the pins after %0d cycles (bound %0d)",
               what, wide_above, wide_cycle - wide_from_cycle, bound_cycles);
      if (wide_cycle - wide_from_cycle > bound_cycles)
        fail($sformatf("%s: %0d cycles, above the bound of %0d", what, wide_cycle - wide_from_cycle, bound_cycles));
    end
    wide_from_cycle = -1;
  endtask

  task automatic expect_max_group(int expected, string where);
    if (max_group != expected)
      fail($sformatf("%s: largest group %0d slots, expected %0d", where, max_group, expected));
  endtask

  task automatic initial_reset();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    sender_rst_n = 1'b0;
    repeat (5) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    sender_rst_n = 1'b1;

    // The ring node takes messages from its third edge after release
    repeat (3) @(negedge ring_clk);
  endtask

  // Runs

  task automatic run_workload();
    longint window_start_cycle;
    longint window_end_cycle;
    longint window_start_slots;
    real ipc;

    through_percent = 50;
    expect_register(REG_SLOT_LIMIT, 16'd8, "SLOT_LIMIT after reset");
    stream.random_stream(WORKLOAD_CHUNKS, 2, 6);
    queue_built();

    // Steady window: from a full pipeline to the last chunk sent
    wait_sent(200);
    @(negedge clk);
    window_start_cycle = cycle;
    window_start_slots = slots_total;
    wait_sent(chunks_sent + send_queue.size());
    @(negedge clk);
    window_end_cycle = cycle;
    ipc = real'(slots_total - window_start_slots) / real'(window_end_cycle - window_start_cycle);
    $display("FIGURE ipc %0.3f", ipc);
    $display("throughput: %0d slots in %0d cycles, bound %0.3f for a %0d-byte window",
             slots_total - window_start_slots, window_end_cycle - window_start_cycle, IPC_BOUND, WINDOW);
    if (ipc < IPC_BOUND)
      fail($sformatf("throughput %0.3f instructions per cycle below the bound %0.3f", ipc, IPC_BOUND));
    drain();
  endtask

  task automatic run_latency();
    int worst;
    int lengths [$];
    worst = -1;

    for (int repeat_index = 0; repeat_index < 6; repeat_index++) begin
      // One chunk into an empty queue; the first waits for the first credit
      case (repeat_index)
        0: stream.pattern_stream(1, '{4});
        1: stream.random_stream(1, 2, 6);
        2: begin
          stream.open_chunk(5);
          stream.pattern_stream(1, '{3, 6, 2});
        end
        3: stream.pattern_stream(1, '{15, 15, 2});
        4: begin
          stream.open_chunk(0);
          stream.pattern_stream(1, '{1});
        end
        default: stream.random_stream(1, 1, 15);
      endcase
      latency_armed = 1;
      latency_start = -1;
      latency_measured = -1;
      queue_built();
      drain();
      latency_armed = 0;
      $display("latency: chunk %0d from empty, %0d cycles", repeat_index, latency_measured);
      if (latency_measured < 0)
        fail("no slot seen for the latency chunk");
      if (latency_measured > worst)
        worst = latency_measured;
      wait_cycles(20 + repeat_index);
    end
    $display("FIGURE chunk_latency %0d", worst);
    if (worst > LATENCY_BOUND)
      fail($sformatf("chunk latency %0d cycles above the bound of %0d", worst, LATENCY_BOUND));
  endtask

  task automatic run_through();
    through_percent = 80;
    stream.random_stream(200, 2, 6);
    queue_built();
    wait_cycles(600);
    through_percent = 100;
    wait_cycles(300);
    through_percent = 5;
    wait_cycles(300);
    through_percent = 50;
    drain();
    $display("FIGURE through_cycles %0d", through.delay_max);
    $display("through bus: %0d beats in, %0d out, delay %0d to %0d cycles", through.beats_in, through.beats_out,
             through.delay_min, through.delay_max);
    if (through.beats_out == 0 || through.delay_min != longint'(THROUGH_DELAY) || through.delay_max != longint'(THROUGH_DELAY))
      fail($sformatf("through bus delay %0d to %0d cycles, expected exactly %0d", through.delay_min,
                     through.delay_max, THROUGH_DELAY));
  endtask

  task automatic run_stall();
    // Random ready while predecode streams
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    stream.random_stream(200, 2, 6);
    queue_built();
    wait_slots(4000);

    // One-cycle stalls every 17 cycles land on every phase of a period of 2, 4, 8 or 16
    ready_mode = READY_PERIODIC;
    stall_length = 1;
    stall_period = 17;
    stream.pattern_stream(150, '{4});
    queue_built();
    wait_slots(4000);
    stream.random_stream(150, 2, 6);
    queue_built();
    wait_slots(4000);
    stream.pattern_stream(100, '{2});
    queue_built();
    wait_slots(4000);
    stream.pattern_stream(100, '{5, 3, 7});
    queue_built();
    wait_slots(4000);

    // Two- and three-cycle stalls
    stall_length = 2;
    stall_period = 19;
    stream.random_stream(150, 2, 6);
    queue_built();
    wait_slots(4000);
    stall_length = 3;
    stall_period = 23;
    stream.pattern_stream(100, '{4});
    queue_built();
    wait_slots(4000);

    // A long stall fills the queue and uses up every credit
    ready_mode = READY_LOW;
    stream.random_stream(120, 2, 6);
    queue_built();
    wait_cycles(250);
    if (credits != 0 || send_queue.size() == 0)
      fail($sformatf("long stall: predecode holds %0d credits with %0d chunks waiting", credits, send_queue.size()));
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    drain();
    ready_mode = READY_HIGH;
  endtask

  // Every first byte of a branch target against every last byte of the next taken branch: a
  // chunk from `first` to byte 31 whose instructions run on into a chunk that ends at a taken
  // branch at `last`. Full chunks carry random tags, and a quarter of them a taken branch at
  // byte 31.
  task automatic branch_sweep(int min_length, int max_length, bit random_limits);
    int pairs[$];
    int first;
    int last;
    for (int i = 0; i < 32 * 32; i++)
      pairs.push_back(i);
    pairs.shuffle();
    stream.full_brvalid_percent = 25;
    foreach (pairs[i]) begin
      if (random_limits && i % 128 == 0) begin
        queue_built();
        set_limit($urandom_range(8, 1));
        ready_mode = READY_RANDOM;
        ready_percent = $urandom_range(100, 50);
      end
      first = pairs[i] / 32;
      last = pairs[i] % 32;
      stream.open_chunk(first);
      stream.fill_bytes(32 - first + last + 1, min_length, max_length);
      stream.branch(8'($urandom));
      if (i % 16 == 15)
        queue_built();
    end
    queue_built();
    wait_slots(20000);
    stream.full_brvalid_percent = 0;
    ready_mode = READY_HIGH;
  endtask

  task automatic run_branch();
    int first;
    // Predicted-taken branches: partial chunks, targets with first > 0
    for (int block = 0; block < 120; block++) begin
      if (block == 60) begin
        ready_mode = READY_RANDOM;
        ready_percent = 70;
      end
      first = ($urandom_range(3) == 0) ? 0 : $urandom_range(30);
      stream.open_chunk(first);
      while (stream.fill < 32 && $urandom_range(9) != 0) begin
        int length;
        length = $urandom_range(8, 1);
        if (stream.fill + length > 32)
          length = 32 - stream.fill;
        stream.instruction(length);
      end
      if (stream.fill == first)
        stream.instruction(1);
      if ($urandom_range(3) == 0) begin
        // Not taken: the stream runs on through full chunks
        stream.random_stream($urandom_range(2, 1), 2, 6);
      end else
        stream.branch(8'($urandom));
      queue_built();
    end
    wait_slots(6000);

    // The head crosses two seams in one step: 2-byte instructions to byte 15,
    // 4-byte ones to the end, a chunk of 8 valid bytes, then a full chunk
    ready_mode = READY_HIGH;
    for (int variant = 0; variant < 4; variant++) begin
      stream.open_chunk(0);
      stream.pattern_stream(1, '{2, 2, 2, 2, 2, 2, 2, 2, 4, 4, 4, 4});
      stream.open_chunk(0);
      stream.instruction(4);
      stream.instruction(4);
      if (variant % 2 == 0)
        stream.branch(8'(8'ha0 + variant));
      else
        stream.close_chunk(7, 0, '0);
      if (variant < 2)
        stream.pattern_stream(1, '{4});
      else begin
        stream.open_chunk(12);
        stream.pattern_stream(1, '{4});
      end
      queue_built();
      wait_slots(2000);
      wait_cycles(variant * 3);
    end
    drain();

    // With 4 to 8 bytes per instruction every end mark of a window is taken at SLOT_LIMIT 8,
    // so the branch's end is taken from the half of either chunk
    branch_sweep(4, 8, 0);
    branch_sweep(1, 6, 1);
    set_limit(8);
    drain();
  endtask

  task automatic run_dry();
    int head_bytes [6] = '{1, 3, 2, 8, 14, 1};
    int tail_bytes [6] = '{1, 3, 10, 7, 1, 14};

    // The last instruction of a chunk continues into one sent hundreds of cycles later
    for (int split = 0; split < 6; split++) begin
      if (split % 2 == 1) begin
        stream.pattern_stream(1, '{4});
        queue_built();
      end
      stream.open_chunk(0);
      while (stream.fill < 32 - head_bytes[split]) begin
        int length;
        length = $urandom_range(6, 2);
        if (stream.fill + length > 32 - head_bytes[split])
          length = 32 - head_bytes[split] - stream.fill;
        stream.instruction(length);
      end
      stream.instruction(head_bytes[split] + tail_bytes[split]);
      queue_built();
      wait_cycles(split == 0 ? 600 : 250);
      if (received != model.slots.size())
        fail($sformatf("dry queue: %0d of %0d expected slots received before the rest arrives", received, model.slots.size()));
      if (credits + model.held() != 64)
        fail($sformatf("dry queue: predecode holds %0d credits with %0d entries held", credits, model.held()));
      stream.random_stream(1, 2, 6);
      queue_built();
      drain();
    end

    // Many wraps of the 64 entries with gaps and stalls
    send_gap_percent = 30;
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    stream.random_stream(640, 2, 6);
    queue_built();
    drain(8000);
    send_gap_percent = 0;
    ready_mode = READY_HIGH;
  endtask

  // Arm ERR_INJECT, wait until the core has taken it, and mark the next chunk
  task automatic arm_injection(int macro, int bit_index, bit try_second_write);
    logic [15:0] value;
    logic [15:0] request;
    int polls;
    realtime written;
    request = 16'h8000 | 16'(macro << 6) | 16'(bit_index);
    written = $realtime;
    ring.write_register(REG_ERR_INJECT, request, value);
    if (value[14:0] !== request[14:0])
      fail($sformatf("ERR_INJECT write response %h, expected %h", value, request));
    if (try_second_write) begin
      // A write while armed is ignored
      ring.write_register(REG_ERR_INJECT, 16'h8000 | 16'(7 << 6) | 16'd3, value);
      if (value[14:0] !== request[14:0])
        fail($sformatf("ERR_INJECT write while armed was taken: response %h", value));
    end
    polls = 0;
    do begin
      ring.read_register(REG_ERR_INJECT, value);
      polls++;
      if (polls > 50) begin
        fail("ERR_INJECT.arm did not clear");
        finish_run();
      end
    end while (value[15]);

    // The arm bit clears within two handshake rounds, read every three ring cycles
    if ($realtime - written > 2.0 * ROUND_NS + 4.0 * ring_period_ns)
      fail($sformatf("ERR_INJECT.arm cleared after %0.1f ns, bound %0.1f ns and the polling", $realtime - written, 2.0 * ROUND_NS));
    if (value[14:0] !== request[14:0])
      fail($sformatf("ERR_INJECT reads %h after the core took it, expected %h", value, request & 16'h7fff));
    inject_macro = macro;
    inject_bit = bit_index;
    inject_next = 1;
  endtask

  typedef struct {
    int macro;
    int bit_index;
    int kind;
    bit detected;
    string name;
  } injection_t;

  // One data-bit error, reported and counted
  task automatic inject_one_error();
    int pulses_before;
    drain();
    pulses_before = mchk_pulses;
    arm_injection(4, 11 + 5, 0);
    stream.pattern_stream(2, '{4});
    queue_built();
    drain();
    wait_cycles(10);
    if (mchk_pulses != pulses_before + 1)
      fail($sformatf("%0d mchk_err pulses for one injected error", mchk_pulses - pulses_before));
    check_err_count();
  endtask

  // Attribution sweeps. Each target plans one flipped bit in the next chunk written. A fresh
  // target waits until every earlier slot has left, so that its chunk starts a group at its first
  // byte and the planned slot is known. A busy target lands behind a backlog that the head is
  // still working through.

  typedef enum {TARGET_SLOT, TARGET_PASSED, TARGET_BYTE, TARGET_DESCRIPTOR, TARGET_ANY} target_kind_t;

  typedef struct {
    target_kind_t kind;
    int bank;
    int slot;
    int offset;
    int span;
    int byte_index;
    int bit_index;
  } target_t;

  int recent_limits [3] = '{8, 8, 8};
  int targets_run = 0;
  bit byte_in_slot [2][32];
  bit byte_passed [2][32];

  // Lane bits that leave the marks alone: data and parity
  function automatic int data_lane_bit();
    int choice;
    choice = $urandom_range(8);
    return choice == 8 ? LANE_PARITY_BIT : choice;
  endfunction

  // Split total into count lengths of 1 to cap bytes
  function automatic void split_lengths(int total, int count, int cap, ref int parts[$]);
    int index;
    parts.delete();
    for (int i = 0; i < count; i++)
      parts.push_back(1);
    total -= count;
    while (total > 0) begin
      index = $urandom_range(count - 1);
      if (parts[index] < cap) begin
        parts[index]++;
        total--;
      end
    end
  endfunction

  // Open a chunk at a random first byte up to position, with instructions up to it
  function automatic void open_before(int position);
    stream.open_chunk($urandom_range(position));
    stream.fill_bytes(position - stream.fill, 1, 8);
  endfunction

  // Close the open chunk at a taken branch after one or more instructions, or complete it and up
  // to one more chunk with instructions across the seam. Either way the chunk ends with an end
  // mark, so that the next chunk starts a group.
  function automatic void finish_stream();
    int length;
    if (stream.open && stream.fill < 32 && $urandom_range(2) == 0) begin
      do begin
        length = $urandom_range(8, 1);
        if (stream.fill + length > 32)
          length = 32 - stream.fill;
        stream.instruction(length);
      end while (stream.fill < 32 && $urandom_range(3) != 0);
      stream.branch(8'($urandom));
      if ($urandom_range(1) == 0) begin
        stream.open_chunk($urandom_range(31));
        stream.random_stream(1, 1, 8);
      end
    end else
      stream.random_stream($urandom_range(2, 1), 1, 8);
  endfunction

  // Slot `slot` of the chunk's first group, starting at a ring position p with p % 8 + offset == span,
  // has an error at byte `offset`
  function automatic void build_slot_target(target_t target, output int macro, output int bit_index);
    int starts[$];
    int parts[$];
    int start;
    int length;
    int longest;
    int low;
    int error_byte;
    for (int x = target.slot; x <= 31 - target.offset; x++)
      if (x % 8 == target.span - target.offset)
        starts.push_back(x);
    start = starts[$urandom_range(starts.size() - 1)];
    longest = 32 - start < 15 ? 32 - start : 15;
    length = $urandom_range(longest, target.offset + 1);
    low = start - 15 * target.slot < 0 ? 0 : start - 15 * target.slot;
    stream.open_chunk(target.slot == 0 ? start : $urandom_range(start - target.slot, low));
    split_lengths(start - stream.fill, target.slot, 15, parts);
    foreach (parts[i])
      stream.instruction(parts[i]);
    stream.instruction(length);
    finish_stream();
    error_byte = start + target.offset;
    byte_in_slot[target.bank][error_byte] = 1;
    macro = error_byte / 4;
    bit_index = LANE_BITS * (error_byte % 4) + data_lane_bit();
  endfunction

  // A valid byte that the head passes over outside every slot: in a gap between instructions,
  // at a start mark that the flip removes, or inside an instruction longer than 15 bytes
  function automatic void build_passed_target(target_t target, output int macro, output int bit_index);
    int error_byte;
    int gap_start;
    int gap_end;
    int length;
    int start;
    int lane_bit;
    error_byte = target.byte_index;
    // A gap ends before byte 31, so that an instruction ends the chunk
    case (error_byte == 31 ? $urandom_range(2, 1) : $urandom_range(2))
      0: begin
        gap_start = $urandom_range(error_byte, error_byte < 3 ? 0 : error_byte - 3);
        gap_end = $urandom_range(gap_start > 27 ? 30 : gap_start + 3, error_byte);
        open_before(gap_start);
        stream.gap(gap_end - gap_start + 1);
        lane_bit = data_lane_bit();
      end
      1: begin
        open_before(error_byte);
        stream.instruction($urandom_range(8, 1));
        lane_bit = LANE_START_BIT;
      end
      default: begin
        length = $urandom_range(20, 16);
        start = $urandom_range(error_byte, error_byte - length + 1 < 0 ? 0 : error_byte - length + 1);
        open_before(start);
        stream.instruction(length);
        lane_bit = data_lane_bit();
      end
    endcase
    finish_stream();
    byte_passed[target.bank][error_byte] = 1;
    macro = error_byte / 4;
    bit_index = LANE_BITS * (error_byte % 4) + lane_bit;
  endfunction

  // An error inside an instruction at a given byte, in any slot
  function automatic void build_byte_target(target_t target, output int macro, output int bit_index);
    int length;
    int start;
    length = $urandom_range(8, 1);
    start = $urandom_range(target.byte_index, target.byte_index - length + 1 < 0 ? 0 : target.byte_index - length + 1);
    open_before(start);
    stream.instruction(length);
    finish_stream();
    byte_in_slot[target.bank][target.byte_index] = 1;
    macro = target.byte_index / 4;
    bit_index = LANE_BITS * (target.byte_index % 4) + data_lane_bit();
  endfunction

  // A chunk with no valid byte, a chunk that ends at a taken branch, or full chunks
  function automatic void build_descriptor_target(target_t target, output int macro, output int bit_index);
    int first;
    case ($urandom_range(4))
      0, 1: begin
        first = $urandom_range(31, 1);
        stream.raw_chunk($urandom, $urandom, first, $urandom_range(first - 1), 1'($urandom), 8'($urandom));
        stream.random_stream($urandom_range(2, 1), 1, 8);
      end
      1: begin
        open_before($urandom_range(31));
        stream.fill_bytes($urandom_range(32 - stream.fill, 1), 1, 8);
        if (stream.fill < 32)
          stream.branch(8'($urandom));
        finish_stream();
      end
      default: begin
        stream.open_chunk($urandom_range(1) == 0 ? 0 : $urandom_range(31));
        stream.random_stream($urandom_range(2, 1), 1, 8);
      end
    endcase
    macro = DESC_MACRO;
    bit_index = target.bit_index;
  endfunction

  // Any bit of any macro, the unused ones too, in a chunk that may continue an instruction from
  // the backlog, with gaps, long instructions and taken branches
  function automatic void build_any_target(output int macro, output int bit_index);
    int length;
    if (!stream.open)
      stream.open_chunk($urandom_range(3) == 0 ? $urandom_range(31) : 0);
    while (stream.fill < 32 && $urandom_range(15) != 0) begin
      if ($urandom_range(9) == 0)
        stream.gap(1);
      else begin
        length = $urandom_range(9) == 0 ? $urandom_range(20, 9) : $urandom_range(6, 1);
        stream.instruction(stream.fill + length > 32 ? 32 - stream.fill : length);
      end
    end
    if (stream.fill < 32)
      stream.branch(8'($urandom));
    finish_stream();
    macro = $urandom_range(8);
    bit_index = $urandom_range(45);
  endfunction

  task automatic wait_all_sent();
    int waited;
    waited = 0;
    while (send_queue.size() > 0) begin
      @(negedge clk);
      waited++;
      if (waited > 4000) begin
        fail($sformatf("time-out: %0d chunks unsent, predecode holds %0d credits", send_queue.size(), credits));
        finish_run();
      end
    end
  endtask

  // Every slot and error-only group of the chunks sent so far has left
  task automatic wait_delivered();
    int waited;
    waited = 0;
    while (!(send_queue.size() == 0 && received == model.slots.size() && error_only_seen == model.error_only_groups)) begin
      @(negedge clk);
      waited++;
      if (waited > 4000) begin
        fail($sformatf("time-out: %0d of %0d expected slots received, %0d of %0d error-only groups seen",
                       received, model.slots.size(), error_only_seen, model.error_only_groups));
        finish_run();
      end
    end
  endtask

  task automatic run_target(target_t target, bit fresh);
    int macro;
    int bit_index;
    int limit;
    int planned;
    logic [15:0] value;

    wait_all_sent();
    targets_run++;

    // A backlog that decode takes slowly while the request crosses, so that the flipped chunk
    // meets groups still in flight
    if (!fresh) begin
      ready_mode = READY_RANDOM;
      ready_percent = $urandom_range(30, 10);
      stream.fill_bytes(32 * $urandom_range(12, 2) + (target.kind == TARGET_ANY ? $urandom_range(31) : 0), 1, 8);
      stream.flush();
      queue_built();
      wait_all_sent();
    end else begin
      ready_mode = READY_RANDOM;
      ready_percent = $urandom_range(100, 50);
    end

    // The flipped chunk goes to the bank of the target
    if (!stream.open && model.chunks.size() % 2 != target.bank) begin
      stream.open_chunk($urandom_range(31));
      stream.random_stream(1, 1, 8);
      queue_built();
      wait_all_sent();
    end

    case (target.kind)
      TARGET_SLOT: build_slot_target(target, macro, bit_index);
      TARGET_PASSED: build_passed_target(target, macro, bit_index);
      TARGET_BYTE: build_byte_target(target, macro, bit_index);
      TARGET_DESCRIPTOR: build_descriptor_target(target, macro, bit_index);
      default: build_any_target(macro, bit_index);
    endcase

    // A new slot limit reaches the core in the same handshake round as the request. Groups of the
    // last two limits may still be in flight.
    limit = target.kind == TARGET_SLOT ? $urandom_range(8, target.slot + 1) : $urandom_range(8, 1);
    recent_limits[2] = recent_limits[1];
    recent_limits[1] = recent_limits[0];
    recent_limits[0] = limit;
    limit_allowed = 0;
    foreach (recent_limits[i])
      if (recent_limits[i] > limit_allowed)
        limit_allowed = recent_limits[i];
    if (ring.slot_limit != 4'(limit))
      ring.write_register(REG_SLOT_LIMIT, 16'(limit), value);
    arm_injection(macro, bit_index, 0);

    // The injector takes the request a few core cycles after the arm bit clears
    wait_cycles(4);
    if (fresh) begin
      wait_delivered();
      if (target.kind == TARGET_SLOT) begin
        planned_slot = model.slots.size() + target.slot;
        planned_group_slot = target.slot;
      end
    end else
      ready_percent = $urandom_range(80, 40);
    queue_built();
  endtask

  // For each offset 0..14 a span byte that it reaches, then any offset for the other span bytes
  function automatic void plan_offsets(ref int offsets[22]);
    bit covered [15];
    int candidates[$];
    int spans[$];
    bit complete;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      for (int j = 0; j < 15; j++)
        covered[j] = 0;
      spans.delete();
      for (int span = 0; span < 22; span++)
        spans.push_back(span);
      spans.shuffle();
      foreach (spans[i]) begin
        candidates.delete();
        for (int j = (spans[i] > 7 ? spans[i] - 7 : 0); j <= (spans[i] < 14 ? spans[i] : 14); j++)
          if (!covered[j])
            candidates.push_back(j);
        if (candidates.size() == 0)
          offsets[spans[i]] = $urandom_range(spans[i] < 14 ? spans[i] : 14, spans[i] > 7 ? spans[i] - 7 : 0);
        else
          offsets[spans[i]] = candidates[$urandom_range(candidates.size() - 1)];
        covered[offsets[spans[i]]] = 1;
      end
      complete = 1;
      for (int j = 0; j < 15; j++)
        complete &= covered[j];
      if (complete)
        return;
    end
  endfunction

  task automatic run_attribution();
    target_t targets [$];
    int offsets [22];
    int in_slot_bytes;
    int passed_bytes;

    // Every slot of a group, every byte of the 22-byte span that holds its bytes, and every
    // byte offset of the slot, from either half
    for (int bank = 0; bank < 2; bank++)
      for (int slot = 0; slot < 8; slot++) begin
        plan_offsets(offsets);
        for (int span = 0; span < 22; span++)
          targets.push_back('{TARGET_SLOT, bank, slot, offsets[span], span, 0, 0});
      end

    // Every byte of either half passed over outside every slot
    for (int bank = 0; bank < 2; bank++)
      for (int byte_index = 0; byte_index < 32; byte_index++)
        targets.push_back('{TARGET_PASSED, bank, 0, 0, 0, byte_index, 0});
    targets.shuffle();
    foreach (targets[i])
      run_target(targets[i], 1);

    // Bytes of either half that no slot error has covered yet
    for (int bank = 0; bank < 2; bank++)
      for (int byte_index = 0; byte_index < 32; byte_index++)
        if (!byte_in_slot[bank][byte_index])
          run_target('{TARGET_BYTE, bank, 0, 0, 0, byte_index, 0}, 1);

    // Every descriptor bit of either half, and random bits, behind a backlog
    targets.delete();
    for (int bank = 0; bank < 2; bank++)
      for (int bit_index = 0; bit_index < DESC_BITS; bit_index++)
        targets.push_back('{TARGET_DESCRIPTOR, bank, 0, 0, 0, 0, bit_index});
    for (int i = 0; i < 60; i++)
      targets.push_back('{TARGET_ANY, $urandom_range(1), 0, 0, 0, 0, 0});
    targets.shuffle();
    foreach (targets[i])
      run_target(targets[i], 0);
    if (stream.open) begin
      stream.random_stream(1, 1, 8);
      queue_built();
    end
    drain(6000);
    ready_mode = READY_HIGH;

    in_slot_bytes = 0;
    passed_bytes = 0;
    for (int bank = 0; bank < 2; bank++)
      for (int byte_index = 0; byte_index < 32; byte_index++) begin
        in_slot_bytes += int'(byte_in_slot[bank][byte_index]);
        passed_bytes += int'(byte_passed[bank][byte_index]);
      end
    $display("attribution: %0d targets, %0d planned slot errors seen, %0d in their planned group slot",
             targets_run, planned_seen, planned_in_place);
    $display("attribution: ring bytes with an error inside a slot %0d of 64, passed over outside every slot %0d of 64",
             in_slot_bytes, passed_bytes);
    $display("attribution: own poison by group slot 0..7: %0d %0d %0d %0d %0d %0d %0d %0d, slot 0 by the group rule %0d, error-only groups %0d",
             own_poison[0], own_poison[1], own_poison[2], own_poison[3], own_poison[4], own_poison[5], own_poison[6],
             own_poison[7], group_poison, model.error_only_groups);
    if (planned_in_place != planned_seen || planned_seen != 2 * 8 * 22)
      fail($sformatf("%0d of %0d planned slot errors landed in their planned group slot", planned_in_place, 2 * 8 * 22));
  endtask

  task automatic run_parity();
    injection_t cases [$];
    int pulses_before;

    cases.push_back('{2, 11 + 3, 0, 1, "data bit of byte 9"});
    cases.push_back('{3, 8, 0, 1, "start mark removed at byte 12"});
    cases.push_back('{3, 11 + 8, 0, 1, "start mark added at byte 13"});
    cases.push_back('{4, 33 + 9, 0, 1, "end mark removed at byte 19"});
    cases.push_back('{5, 9, 0, 1, "end mark added at byte 20"});
    cases.push_back('{6, 22 + 10, 0, 1, "parity bit of byte 26"});
    cases.push_back('{8, 4, 1, 1, "descriptor first 0 to 16 above last 15"});
    cases.push_back('{8, 5 + 3, 0, 1, "descriptor last 31 to 23"});
    cases.push_back('{8, 10 + 2, 2, 1, "descriptor brtag bit"});
    cases.push_back('{8, 19, 0, 1, "descriptor parity bit"});
    cases.push_back('{0, 0, 0, 1, "data bit of byte 0"});
    cases.push_back('{7, 33 + 7, 0, 1, "data bit of byte 31"});
    cases.push_back('{1, 22 + 9, 3, 1, "end mark removed at byte 6"});
    cases.push_back('{0, 44, 0, 0, "unused bit 44 of a byte macro"});
    cases.push_back('{8, 30, 0, 0, "unused bit 30 of the descriptor macro"});

    foreach (cases[i]) begin
      // Odd cases go to the odd bank
      if (i % 2 != model.chunks.size() % 2) begin
        stream.pattern_stream(1, '{4});
        queue_built();
      end
      drain();
      ready_mode = (i % 3 == 2) ? READY_RANDOM : READY_HIGH;
      ready_percent = 60;
      pulses_before = mchk_pulses;
      arm_injection(cases[i].macro, cases[i].bit_index, i == 0);

      case (cases[i].kind)
        1: begin
          stream.open_chunk(0);
          stream.instruction(4);
          stream.instruction(4);
          stream.instruction(4);
          stream.instruction(4);
          stream.close_chunk(15, 0, '0);
        end
        2: begin
          stream.pattern_stream(1, '{4});
          stream.chunks[stream.chunks.size() - 1].brvalid = 1'b1;
          stream.chunks[stream.chunks.size() - 1].brtag = 8'h5a;
        end
        3: stream.pattern_stream(1, '{2, 5, 4});
        default: stream.pattern_stream(1, '{4});
      endcase
      stream.pattern_stream(1, '{4});
      queue_built();
      drain();
      wait_cycles(10);
      $display("parity: %s, %0d mchk_err pulses", cases[i].name, mchk_pulses - pulses_before);
      if (cases[i].detected && mchk_pulses == pulses_before)
        fail($sformatf("injected error not reported: %s", cases[i].name));
      if (!cases[i].detected && mchk_pulses != pulses_before)
        fail($sformatf("flip of an unused bit reported: %s", cases[i].name));
      check_err_count();
    end
    ready_mode = READY_HIGH;
    run_descriptor_poison();
    run_rule3_descriptor();
    run_attribution();
  endtask

  // A descriptor that fails its check poisons every slot built from its chunk. With SLOT_LIMIT 2
  // each chunk of eight instructions leaves in four groups, and each of them reports.
  task automatic run_descriptor_poison();
    int pulses_before;
    logic [31:0] start_mark;
    logic [31:0] end_mark;

    drain();
    set_limit(2);

    // first 16 stored as 0, so the marks on bytes 0 to 15 form four slots
    start_mark = '0;
    end_mark = '0;
    for (int j = 0; j < 32; j += 4) begin
      start_mark[j] = 1'b1;
      end_mark[j + 3] = 1'b1;
    end
    pulses_before = mchk_pulses;
    arm_injection(8, 4, 0);
    stream.raw_chunk(start_mark, end_mark, 16, 31, 0, '0);
    stream.pattern_stream(1, '{4});
    queue_built();
    drain();
    wait_cycles(10);
    $display("parity: descriptor first 16 to 0 under SLOT_LIMIT 2, %0d mchk_err pulses", mchk_pulses - pulses_before);
    if (mchk_pulses - pulses_before != 4)
      fail($sformatf("%0d mchk_err pulses for the four groups of a chunk with a descriptor error", mchk_pulses - pulses_before));
    check_err_count();

    // The same flip on a chunk whose last instruction runs into a chunk not yet sent: its seven
    // slots report while the head waits
    start_mark = '0;
    end_mark = '0;
    for (int j = 0; j < 28; j += 4) begin
      start_mark[j] = 1'b1;
      end_mark[j + 3] = 1'b1;
    end
    start_mark[28] = 1'b1;
    pulses_before = mchk_pulses;
    arm_injection(8, 4, 0);
    stream.raw_chunk(start_mark, end_mark, 16, 31, 0, '0);
    queue_built();
    wait_slots(3000);
    wait_cycles(10);
    $display("parity: descriptor first 16 to 0 with the head waiting in the chunk, %0d mchk_err pulses", mchk_pulses - pulses_before);
    if (mchk_pulses - pulses_before != 4)
      fail($sformatf("%0d mchk_err pulses for the seven slots of a chunk with a descriptor error, before its last one",
                     mchk_pulses - pulses_before));
    start_mark = '0;
    end_mark = '0;
    end_mark[1] = 1'b1;
    for (int j = 2; j < 32; j += 4) begin
      start_mark[j] = 1'b1;
      end_mark[j + 3] = 1'b1;
    end
    start_mark[30] = 1'b1;
    end_mark[31] = 1'b1;
    stream.raw_chunk(start_mark, end_mark, 0, 31, 0, '0);
    queue_built();
    drain();
    check_err_count();

    // A flipped branch tag bit: the branch slot is group slot 1 of the chunk's last group
    pulses_before = mchk_pulses;
    arm_injection(8, 10 + 2, 0);
    stream.pattern_stream(1, '{4});
    stream.chunks[stream.chunks.size() - 1].brvalid = 1'b1;
    stream.chunks[stream.chunks.size() - 1].brtag = 8'h5a;
    queue_built();
    drain();
    wait_cycles(10);
    $display("parity: descriptor branch tag bit under SLOT_LIMIT 2, %0d mchk_err pulses", mchk_pulses - pulses_before);
    if (mchk_pulses - pulses_before != 4)
      fail($sformatf("%0d mchk_err pulses for the four groups of a chunk with a flipped branch tag", mchk_pulses - pulses_before));
    check_err_count();
    set_limit(8);
  endtask

  // The malformed slot of rule 3 comes from the next chunk as well when the window reaches it, so
  // that chunk's descriptor error poisons it. Chunk X leaves seven 4-byte instructions and waits
  // at byte 28 for an instruction that chunk Y closes at byte 3. The flip stores Y's first as 16.
  task automatic run_rule3_descriptor();
    int pulses_before;
    logic [31:0] start_mark;
    logic [31:0] end_mark;
    logic [31:0] x_start;
    logic [31:0] x_end;

    drain();
    set_limit(8);
    x_start = '0;
    x_end = '0;
    for (int j = 0; j < 28; j += 4) begin
      x_start[j] = 1'b1;
      x_end[j + 3] = 1'b1;
    end
    x_start[28] = 1'b1;

    // Y of last 15: no valid byte after the flip. The window from X.28 holds no valid end mark
    // and is decided, so one malformed slot leaves, poisoned, then Y's error-only group.
    stream.raw_chunk(x_start, x_end, 0, 31, 0, '0);
    queue_built();
    wait_slots(3000);
    start_mark = '0;
    end_mark = '0;
    for (int j = 0; j < 16; j += 4) begin
      end_mark[j + 3] = 1'b1;
      if (j > 0)
        start_mark[j] = 1'b1;
    end
    pulses_before = mchk_pulses;
    arm_injection(8, 4, 0);
    stream.raw_chunk(start_mark, end_mark, 0, 15, 0, '0);
    queue_built();
    drain();
    wait_cycles(10);
    $display("parity: rule 3 slot before a chunk left empty by its descriptor, %0d mchk_err pulses", mchk_pulses - pulses_before);
    if (mchk_pulses - pulses_before != 2)
      fail($sformatf("%0d mchk_err pulses for a rule 3 slot and the error-only group of its next chunk, expected 2",
                     mchk_pulses - pulses_before));
    check_err_count();

    // Y of last 31 with one more instruction from byte 16 that ends in a chunk not yet sent: the
    // poisoned malformed slot leaves and the head waits at Y.16
    stream.raw_chunk(x_start, x_end, 0, 31, 0, '0);
    queue_built();
    wait_slots(3000);
    start_mark[16] = 1'b1;
    pulses_before = mchk_pulses;
    arm_injection(8, 4, 0);
    stream.raw_chunk(start_mark, end_mark, 0, 31, 0, '0);
    queue_built();
    wait_slots(3000);
    wait_cycles(10);
    $display("parity: rule 3 slot with the head waiting in the next chunk, %0d mchk_err pulses", mchk_pulses - pulses_before);
    if (mchk_pulses - pulses_before != 1)
      fail($sformatf("%0d mchk_err pulses for a rule 3 slot whose next chunk failed its check, expected 1",
                     mchk_pulses - pulses_before));
    check_err_count();

    // A chunk that ends the waiting instruction at byte 1 and holds seven more
    start_mark = '0;
    end_mark = '0;
    end_mark[1] = 1'b1;
    for (int j = 2; j < 30; j += 4) begin
      start_mark[j] = 1'b1;
      end_mark[j + 3] = 1'b1;
    end
    start_mark[30] = 1'b1;
    end_mark[31] = 1'b1;
    stream.raw_chunk(start_mark, end_mark, 0, 31, 0, '0);
    queue_built();
    drain();
    check_err_count();
  endtask

  task automatic run_malformed();
    // Longest legal instruction, one byte too long, and a length 1 at byte 31
    stream.raw_chunk(32'h8000_8001, 32'hc000_4000, 0, 31, 0, '0);
    // Ends without a start
    stream.raw_chunk(32'h0000_0101, 32'h8000_0888, 0, 31, 0, '0);
    // A start without an end within 15 bytes, then the first of two starts
    stream.raw_chunk(32'h00a0_0001, 32'h8010_0000, 0, 31, 0, '0);
    // Chunks with no valid byte between full chunks
    stream.pattern_stream(1, '{4});
    stream.raw_chunk($urandom, $urandom, 20, 10, 0, '0);
    stream.pattern_stream(1, '{3, 5});
    stream.raw_chunk($urandom, $urandom, 31, 0, 1, 8'h33);
    stream.raw_chunk($urandom, $urandom, 1, 0, 0, '0);
    stream.pattern_stream(1, '{4});
    // One valid byte
    stream.raw_chunk(32'h0001_0000, 32'h0001_0000, 16, 16, 1, 8'h44);
    stream.pattern_stream(1, '{4});
    // A window with no end mark, alone in its chunk
    stream.raw_chunk(32'h1111_1111, 32'h0000_0000, 0, 31, 0, '0);
    stream.pattern_stream(1, '{4});
    queue_built();
    wait_slots(2000);

    // A window with no end mark across a seam, the second chunk sent late
    stream.open_chunk(0);
    stream.pattern_stream(1, '{4, 4, 4, 4, 4});
    stream.chunks[stream.chunks.size() - 1].end_mark[31:20] = '0;
    queue_built();
    wait_cycles(150);
    stream.raw_chunk(32'h0001_0101, 32'h8000_0000, 0, 31, 0, '0);
    stream.pattern_stream(1, '{4});
    queue_built();
    wait_slots(2000);

    // An instruction across a partial seam, through the invalid bytes
    stream.raw_chunk(32'h0008_1001, 32'h0004_0800, 0, 20, 0, '0);
    stream.raw_chunk(32'h0000_0004, 32'h8000_0003, 0, 31, 0, '0);
    stream.raw_chunk(32'h0004_0001, 32'h0002_0000, 0, 19, 0, '0);
    stream.raw_chunk(32'h0000_0002, 32'h8000_0001, 0, 31, 0, '0);
    stream.pattern_stream(1, '{4});
    queue_built();
    wait_slots(2000);

    // Random marks and descriptors
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    for (int i = 0; i < 300; i++) begin
      int first;
      int last;
      first = ($urandom_range(1) == 0) ? 0 : $urandom_range(31);
      last = ($urandom_range(1) == 0) ? 31 : $urandom_range(31);
      stream.raw_chunk(stream.random_mask($urandom_range(60, 5)), stream.random_mask($urandom_range(60, 5)),
                       first, last, 1'($urandom_range(1)), 8'($urandom));
    end
    stream.pattern_stream(2, '{4});
    queue_built();
    drain(6000);
    ready_mode = READY_HIGH;
  endtask

  task automatic run_core_reset();
    logic [15:0] value;

    // The error count is cleared by a core reset
    inject_one_error();

    // SLOT_LIMIT written once (odd), reset with ready high, sender released with the block
    set_limit(2);
    stream.pattern_stream(150, '{2});
    queue_built();
    wait_sent(100);
    expect_max_group(2, "before the first core reset");
    core_reset(20, 0, 16'd2, 1);
    wait_slots(4000);
    expect_register(REG_SLOT_LIMIT, 16'd2, "SLOT_LIMIT after the first core reset");
    expect_max_group(2, "after the first core reset");
    drain();
    check_err_count();

    // SLOT_LIMIT written twice (even), reset with ready low and a full output
    set_limit(5);
    set_limit(3);
    stream.random_stream(150, 2, 6);
    queue_built();
    wait_sent(80);
    ready_mode = READY_LOW;
    wait_cycles(20);
    if (slot_valid == '0)
      fail("no group waiting at the output before the reset with ready low");
    max_group = 0;
    core_reset(3, CREDIT_DELAY, 16'd3, 0);
    wait_cycles(30);
    ready_mode = READY_HIGH;
    wait_slots(4000);
    expect_register(REG_SLOT_LIMIT, 16'd3, "SLOT_LIMIT after the second core reset");
    drain();
    max_group = 0;
    stream.pattern_stream(60, '{2});
    queue_built();
    drain();
    expect_max_group(3, "after the second core reset");

    // A third reset during random stalls. Predecode leaves reset at the last
    // moment the specification allows: it counts its first credit in cycle 8.
    set_limit(8);
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    stream.random_stream(120, 2, 6);
    queue_built();
    wait_sent(60);
    core_reset(10, CREDIT_DELAY + CYCLE0_EDGE - 1, 16'd8, 0);
    ready_mode = READY_HIGH;
    wait_slots(4000);
    drain();
    check_err_count();
  endtask

  // Core reset in mid-traffic. The chunks after it are queued before the
  // release, so the first goes out in the cycle after the first credit.
  task automatic core_reset(int hold_cycles, int sender_skew, logic [15:0] limit, bit measure_limit);
    logic [15:0] value;

    through_percent = 0;
    @(negedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    sender_rst_n = 1'b0;
    send_queue.delete();
    stream.chunks.delete();
    if (stream.open)
      stream.open = 0;
    repeat (hold_cycles) @(negedge clk);

    // The ring answers while the core is in reset
    if (hold_cycles > 16) begin
      ring.read_register(REG_SLOT_LIMIT, value);
      if (value !== limit)
        fail($sformatf("SLOT_LIMIT reads %0d during core reset, expected %0d", value, limit));
    end
    stream.random_stream(1, 4, 4);
    stream.pattern_stream(100, '{2});
    queue_built();
    rst_n = 1'b1;
    through_percent = 50;
    if (measure_limit)
      arm_wide(1);
    repeat (sender_skew) @(negedge clk);
    sender_rst_n = 1'b1;

    // The first chunk goes out in the cycle after the first credit
    while (first_chunk_cycle < 0 && reset_high_edges < 500)
      @(negedge clk);
    if (first_chunk_cycle < 0)
      fail("no chunk sent after the core reset");
    else if (first_chunk_cycle != first_credit_cycle + 1)
      fail($sformatf("first chunk after reset sampled at edge %0d, first credit at edge %0d", first_chunk_cycle, first_credit_cycle));

    // The configured SLOT_LIMIT is in force one round after cycle 0
    if (measure_limit)
      expect_wide(CYCLE0_EDGE + int'(ROUND_NS / period_ns) + PINS_EDGES, "SLOT_LIMIT after a core reset");
  endtask

  task automatic run_ring_reset();
    logic [15:0] value;
    longint slots_before;
    logic [31:0] passing [$];
    logic [31:0] ignored [$];

    // The error count survives a ring reset
    inject_one_error();

    set_limit(3);
    stream.pattern_stream(500, '{2});
    queue_built();
    wait_sent(100);
    expect_max_group(3, "before the ring reset");

    // Ring reset in mid-traffic, asserted during a burst of messages to the next node, so that
    // the node takes one in the ring cycle before its first reset cycle; a message sent during the
    // reset is not forwarded
    limit_allowed = 8;
    slots_before = slots_total;
    slots_during_ring_reset = 0;
    for (int i = 0; i < 6; i++)
      passing.push_back(ring.message(NODE_ID + 6'd1, 0, 0, REG_ERR_COUNT, 16'(i)));
    fork
      ring.burst(passing);
      begin
        repeat (2) @(negedge ring_clk);
        ring_rst_n = 1'b0;
      end
    join
    ignored.push_back(ring.message(NODE_ID, 0, 1, REG_SLOT_LIMIT, 16'd1));
    ring.burst(ignored);
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    arm_wide(3);
    if (slots_during_ring_reset == 0)
      fail("no slot delivered during the ring reset");

    // A request in the first ring cycle after the reset is answered
    ring.read_at_release(REG_SLOT_LIMIT, value);
    if (value !== 16'd8)
      fail($sformatf("SLOT_LIMIT reads %0d in the first ring cycle after reset, expected 8", value));
    expect_register(REG_ERR_INJECT, 16'd0, "ERR_INJECT after ring reset");

    // The core adopts the reset value within two rounds of ring cycle 0
    expect_wide(int'((2.0 * ring_period_ns + 2.0 * ROUND_NS) / period_ns) + PINS_EDGES, "SLOT_LIMIT after a ring reset");
    wait_cycles(LIMIT_SETTLE_CYCLES);
    max_group = 0;
    wait_cycles(100);
    expect_max_group(8, "after the ring reset");
    drain();
    check_err_count();
  endtask

  // Full chunks from a full queue with ready high. Every group takes min(8, SLOT_LIMIT, end marks
  // in its window), and a group follows every transfer in the next cycle, except near a step
  // that passed two seams. Instructions of 1 to 6 bytes, then a stream in which half the
  // instructions are one byte long, so that end marks crowd at the ends of chunks.
  task automatic full_queue_groups();
    for (int dense = 0; dense < 2; dense++) begin
      stream.one_byte_percent = dense ? 50 : 0;
      ready_mode = READY_LOW;
      stream.random_stream(62, 1, 6);
      queue_built();
      wait_all_sent();
      wait_cycles(30);
      full_groups_on = 1;
      ready_mode = READY_HIGH;
      stream.random_stream(60, 1, 6);
      queue_built();
      drain();
      full_groups_on = 0;
    end
    stream.one_byte_percent = 0;
  endtask

  // A step from the head chunk that reaches the last valid byte of the next chunk, which ends an
  // instruction: the loop takes that end when fewer than SLOT_LIMIT end marks come before it in
  // the window, and then frees both chunks. With `over` set, exactly `limit` end marks come
  // before it, so the step stops one end short and the head stays in the next chunk. Otherwise
  // `limit` - 1 come before it, and the next chunk carries a descriptor error, which the group of
  // this step must report because the step frees that chunk.
  // With `together` the two chunks are sent back to back, and the head chunk holds `limit`
  // instructions before the step's head, then up to limit - 1 more, so that the step finds end
  // marks in both chunks. Otherwise the head waits at the instruction across the seam until the
  // next chunk is sent.
  int next_steps_run = 0;

  task automatic next_chunk_step(int limit, bit over, bit together);
    int next_ends;
    int head_ends;
    int head;
    int seam_start;
    int seam_end;
    int last;
    int last_max;
    int low;
    int high;
    int first;
    int parts[$];

    head_ends = together ? $urandom_range(limit - 1) : 0;

    // The step's head, the instructions after it in the head chunk, and the instruction across
    // the seam, at most 15 bytes
    head = $urandom_range(31 - head_ends, 18);
    seam_start = head + (head_ends == 0 ? 0 : $urandom_range(head_ends, 2 * head_ends > 31 - head ? head_ends : 2 * head_ends));
    if (seam_start > 31)
      seam_start = 31;
    if (seam_start - head < head_ends)
      head_ends = seam_start - head;
    next_ends = over ? limit + 1 - head_ends : limit;

    // The next chunk's last valid byte lies in the window from the head. The other instructions
    // of the next chunk take 1 to 15 bytes each.
    last_max = head + WINDOW - 33;
    if (last_max > 31)
      last_max = 31;
    if (next_ends == 1) begin
      last = $urandom_range(last_max < seam_start - 18 ? last_max : seam_start - 18);
      seam_end = last;
    end else begin
      if (last_max > seam_start - 18 + 15 * (next_ends - 1))
        last_max = seam_start - 18 + 15 * (next_ends - 1);
      last = $urandom_range(last_max, next_ends - 1);
      low = last - 15 * (next_ends - 1) < 0 ? 0 : last - 15 * (next_ends - 1);
      high = seam_start - 18 < last - (next_ends - 1) ? seam_start - 18 : last - (next_ends - 1);
      seam_end = $urandom_range(high, low);
    end

    // Head chunk
    if (together) begin
      first = $urandom_range(head - limit, head - 15 * limit < 0 ? 0 : head - 15 * limit);
      stream.open_chunk(first);
      split_lengths(head - first, limit, 15, parts);
      foreach (parts[i])
        stream.instruction(parts[i]);
    end else begin
      stream.open_chunk($urandom_range(head));
      stream.fill_bytes(head - stream.fill, 1, 8);
    end
    if (head_ends > 0) begin
      split_lengths(seam_start - head, head_ends, 2, parts);
      foreach (parts[i])
        stream.instruction(parts[i]);
    end
    stream.instruction(32 - seam_start + seam_end + 1);

    // Without `together` the head chunk goes first, and the descriptor error is planned for the
    // next chunk while the head waits
    if (!together) begin
      queue_built();
      wait_delivered();
      if (!over) begin
        arm_injection(DESC_MACRO, DESC_BITS - 1, 0);
        wait_cycles(4);
      end
    end

    // Next chunk up to its last valid byte, ended by a taken branch, then a chunk to follow
    if (next_ends > 1) begin
      split_lengths(last - seam_end, next_ends - 1, 15, parts);
      foreach (parts[i])
        stream.instruction(parts[i]);
    end
    stream.branch(8'($urandom));
    stream.open_chunk($urandom_range(31));
    stream.random_stream(1, 1, 8);
    queue_built();
    wait_delivered();
    next_steps_run++;
  endtask

  task automatic run_limit();
    logic [15:0] value;
    logic [31:0] messages [$];

    for (int limit = 1; limit <= 8; limit++) begin
      set_limit(limit);
      expect_register(REG_SLOT_LIMIT, 16'(limit), "SLOT_LIMIT");
      stream.pattern_stream(40, '{2});
      stream.random_stream(20, 1, 4);
      queue_built();
      drain();
      expect_max_group(limit, $sformatf("SLOT_LIMIT %0d", limit));
      full_queue_groups();
    end
    $display("limit: %0d groups from a held window checked for their size, %0d transfers for the next group",
             full_groups_checked, next_groups_checked);
    if (full_groups_checked == 0 || next_groups_checked == 0)
      fail("the full-queue group checks never ran");

    // At each limit, steps that take the next chunk's last end or stop one end short of it
    for (int limit = 1; limit <= 8; limit++) begin
      set_limit(limit);
      next_chunk_step(limit, 0, 0);
      next_chunk_step(limit, 1, 0);
      next_chunk_step(limit, 1, 1);
    end
    drain();
    $display("limit: %0d steps into the next chunk's last end", next_steps_run);

    // A write reaches the first step within two rounds
    set_limit(1);
    stream.pattern_stream(150, '{2});
    queue_built();
    wait_sent(60);
    limit_allowed = 8;
    arm_wide(1);
    ring.write_register(REG_SLOT_LIMIT, 16'd8, value);
    expect_wide(int'((ring_period_ns + 2.0 * ROUND_NS) / period_ns) + PINS_EDGES, "SLOT_LIMIT write");
    drain();

    // Illegal values are ignored
    set_limit(4);
    ring.write_register(REG_SLOT_LIMIT, 16'd0, value);
    if (value !== 16'd4)
      fail($sformatf("SLOT_LIMIT write of 0 answered %0d, expected 4", value));
    ring.write_register(REG_SLOT_LIMIT, 16'd9, value);
    if (value !== 16'd4)
      fail($sformatf("SLOT_LIMIT write of 9 answered %0d, expected 4", value));
    ring.write_register(REG_SLOT_LIMIT, 16'd15, value);
    wait_cycles(LIMIT_SETTLE_CYCLES);
    expect_register(REG_SLOT_LIMIT, 16'd4, "SLOT_LIMIT after illegal writes");
    max_group = 0;
    stream.pattern_stream(40, '{2});
    queue_built();
    drain();
    expect_max_group(4, "after illegal writes");

    // Forwarding: other nodes, responses, other registers, back to back
    for (int i = 0; i < 24; i++) begin
      logic [5:0] node;
      node = 6'($urandom);
      if (node == NODE_ID)
        node = NODE_ID + 1;
      messages.push_back(ring.message(node, 1'($urandom), 1'($urandom), 4'($urandom), 16'($urandom)));
    end
    messages.push_back(ring.message(NODE_ID, 1, 1, REG_SLOT_LIMIT, 16'd2));
    messages.push_back(ring.message(NODE_ID, 1, 0, REG_ERR_COUNT, 16'h1234));
    for (int register = 3; register < 16; register++)
      messages.push_back(ring.message(NODE_ID, 0, 1'(register % 2), 4'(register), 16'($urandom)));
    messages.push_back(ring.message(NODE_ID, 0, 1, REG_ERR_COUNT, 16'h00ff));
    messages.push_back(ring.message(NODE_ID, 0, 1, REG_SLOT_LIMIT, 16'd6));
    messages.push_back(ring.message(NODE_ID, 0, 0, REG_SLOT_LIMIT, 16'd0));
    messages.push_back(ring.message(NODE_ID, 0, 0, REG_ERR_INJECT, 16'd0));
    ring.burst(messages);
    limit_allowed = 6;
    wait_cycles(LIMIT_SETTLE_CYCLES);
    max_group = 0;
    stream.pattern_stream(40, '{2});
    queue_built();
    drain();
    expect_max_group(6, "after the back-to-back write");
    check_err_count();
  endtask


  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    initial_reset();

    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "through": run_through();
      "stall": run_stall();
      "branch": run_branch();
      "dry": run_dry();
      "parity": run_parity();
      "malformed": run_malformed();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "limit": run_limit();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // Checks of every run
    drain();
    wait_cycles(20);
    check_err_count();
    finish_run();
  end

endmodule
