// Unit testbench of ibq_read_side against a step model of the instruction-stream rules
module read_side_tb;
  import ibq_pkg::*;

  parameter int WINDOW_BYTES = IBQ_WINDOW_BYTES;

  localparam int PERIOD = 10;
  localparam int LIMIT_MAX = SLOTS;
  localparam int WATCHDOG_CYCLES = 2000;
  localparam int ERRORS_MAX = 10;

  typedef struct {
    logic [CHUNK_BYTES-1:0][7:0] data;
    logic [CHUNK_BYTES-1:0]      start_mark;
    logic [CHUNK_BYTES-1:0]      end_mark;
    logic [4:0]                  first;
    logic [4:0]                  last;
    logic [BRTAG_BITS-1:0]       brtag;
    logic                        brvalid;
    logic [CHUNK_BYTES-1:0]      byte_err;
    logic                        desc_err;
  } chunk_t;

  logic                                          clk;
  logic                                          rst;
  logic                                          stall;
  logic [3:0]                                    slot_limit;
  logic                                          wr_fire;
  logic [BANKS-1:0][BANK_ADDR_BITS-1:0]          rd_addr;
  logic [BANKS-1:0]                              rd_en;
  logic [BANKS-1:0][MACROS-1:0][WORD_BITS-1:0]   rd_data;
  logic [RING_BYTES-1:0][7:0]                    ring_byte;
  logic [RING_BYTES-1:0]                         ring_err;
  logic [BANKS-1:0]                              ring_desc_err;
  logic                                          sc_valid;
  logic [SLOTS-1:0]                              sc_slot_valid;
  logic [SLOTS-1:0][5:0]                         sc_slot_off;
  logic [SLOTS-1:0][LEN_BITS-1:0]                sc_slot_len;
  logic [SLOTS-1:0]                              sc_slot_end_odd;
  logic [SLOTS-1:0]                              sc_slot_brvalid;
  logic [SLOTS-1:0][BRTAG_BITS-1:0]              sc_slot_brtag;
  logic [RING_BYTES-1:0]                         sc_pass_mask;
  logic                                          sc_desc_err;
  logic [1:0]                                    free_count;

  ibq_read_side #(
    .WINDOW_BYTES (WINDOW_BYTES)
  ) dut (
    .clk             (clk),
    .rst             (rst),
    .stall           (stall),
    .slot_limit      (slot_limit),
    .wr_fire         (wr_fire),
    .rd_addr         (rd_addr),
    .rd_en           (rd_en),
    .rd_data         (rd_data),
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
    .free_count      (free_count)
  );

  // Clock
  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  // Run settings
  int     seed;
  string  workload;
  int     chunk_count;
  int     stall_percent;
  int     write_percent;
  bit     random_limit;
  int     reset_at;

  // Chunk stream since the last reset
  chunk_t chunks[$];
  int     gen_carry;
  bit     gen_after_branch;

  // Queue memory model
  // A read returns junk when the read enable is low or when the word is written at the same edge.
  logic [WORD_BITS-1:0]              mem [BANKS][MACROS][BANK_WORDS];
  logic                              write_now;
  int                                write_bank;
  int                                write_word;
  logic [MACROS-1:0][WORD_BITS-1:0]  write_words;

  always @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      for (int m = 0; m < MACROS; m++) begin
        if (rd_en[b] && !(write_now && write_bank == b && write_word == int'(rd_addr[b]))) begin
          rd_data[b][m] <= mem[b][m][rd_addr[b]];
        end else begin
          rd_data[b][m] <= {$urandom, $urandom};
        end
      end
    end
    if (write_now) begin
      for (int m = 0; m < MACROS; m++) begin
        mem[write_bank][m][write_word] <= write_words[m];
      end
    end
  end

  assign wr_fire = write_now;

  // Model state
  int     model_chunk;
  int     model_offset;
  bit     model_at_first;
  int     written;
  int     freed;
  int     limit_at_edge;
  bit     stall_at_edge;
  bit     reset_at_edge;
  int     errors;
  int     steps;
  int     slots;
  int     idle_cycles;
  int     cycle;
  int     first_step_cycle;
  int     last_step_cycle;
  int     short_steps;
  int     rule_count [1:4];
  int     two_seam_steps;
  int     malformed_slots;
  int     branch_slots;
  int     error_bytes_passed;
  int     desc_errors_freed;
  int     desc_error_checks;
  int     next_chunk_ends;
  int     hold_loads;
  int     stalled_edges;
  int     first_write_cycle;
  int     latency;

  logic [RING_BYTES-1:0][7:0]              held_ring_byte;
  logic [RING_BYTES-1:0]                   held_ring_err;
  logic [BANKS-1:0]                        held_ring_desc_err;
  logic [SLOTS-1:0]                        held_slot_end_odd;
  logic [SLOTS-1:0]                        held_slot_valid;
  logic [SLOTS-1:0][5:0]                   held_slot_off;
  logic [SLOTS-1:0][LEN_BITS-1:0]          held_slot_len;
  logic [SLOTS-1:0]                        held_slot_brvalid;
  logic [SLOTS-1:0][BRTAG_BITS-1:0]        held_slot_brtag;
  logic [RING_BYTES-1:0]                   held_pass_mask;
  logic                                    held_valid;
  logic                                    held_desc_err;

  function automatic void fail(string message);
    errors++;
    $display("read_side_tb: ERROR cycle %0d: %s", cycle, message);
    if (errors >= ERRORS_MAX) begin
      $fatal(1, "read_side_tb: too many errors");
    end
  endfunction

  // Stream generation
  function automatic int instruction_length(bit plain);
    int pick;
    pick = $urandom_range(99);
    if (plain) begin
      return $urandom_range(6, 2);
    end
    if (pick < 70) begin
      return $urandom_range(6, 2);
    end
    if (pick < 90) begin
      return $urandom_range(11, 1);
    end
    if (pick < 98) begin
      return $urandom_range(15, 12);
    end
    return $urandom_range(22, 16);
  endfunction

  // A plain chunk is full and well formed, with instructions of 2 to 6 bytes
  function automatic chunk_t random_chunk(bit plain);
    chunk_t chunk;
    int     kind;
    int     position;
    int     length;
    int     last_end;
    bit     branch;

    for (int j = 0; j < CHUNK_BYTES; j++) begin
      chunk.data[j] = 8'($urandom);
      chunk.start_mark[j] = $urandom_range(99) < 20;
      chunk.end_mark[j] = $urandom_range(99) < 20;
    end
    chunk.brtag = 8'($urandom);
    chunk.brvalid = 1'b0;
    chunk.byte_err = '0;
    chunk.desc_err = 1'b0;
    kind = plain ? 99 : $urandom_range(99);

    if (kind < 4) begin
      // Empty chunk, garbage marks
      chunk.first = 5'($urandom_range(31, 1));
      chunk.last = 5'($urandom_range(int'(chunk.first) - 1, 0));
      chunk.brvalid = 1'($urandom);
      gen_carry = 0;
      gen_after_branch = 1'b1;
    end else if (kind < 12) begin
      // Random marks over a random range
      chunk.first = 5'($urandom_range(31));
      chunk.last = 5'($urandom_range(31, int'(chunk.first)));
      chunk.brvalid = 1'($urandom);
      gen_carry = 0;
      gen_after_branch = chunk.brvalid || chunk.last != 5'd31;
    end else if (kind < 16) begin
      // A run of valid bytes with starts and no end mark
      chunk.first = gen_after_branch ? 5'($urandom_range(31)) : 5'd0;
      chunk.last = 5'd31;
      for (int j = 0; j < CHUNK_BYTES; j++) begin
        chunk.end_mark[j] = 1'b0;
      end
      gen_carry = 0;
      gen_after_branch = 1'b0;
    end else begin
      // Instructions laid out from the first byte, perhaps ending at a taken branch
      chunk.first = gen_after_branch ? 5'($urandom_range(31)) : 5'd0;
      position = int'(chunk.first);
      for (int j = position; j < CHUNK_BYTES; j++) begin
        chunk.start_mark[j] = 1'b0;
        chunk.end_mark[j] = 1'b0;
      end
      if (gen_after_branch) begin
        gen_carry = 0;
      end
      last_end = -1;
      if (gen_carry > 0) begin
        if (position + gen_carry <= CHUNK_BYTES) begin
          chunk.end_mark[position + gen_carry - 1] = 1'b1;
          last_end = position + gen_carry - 1;
          position = position + gen_carry;
          gen_carry = 0;
        end else begin
          gen_carry = gen_carry - (CHUNK_BYTES - position);
          position = CHUNK_BYTES;
        end
      end
      branch = !plain && $urandom_range(3) == 0;
      while (position < CHUNK_BYTES) begin
        length = instruction_length(plain);
        chunk.start_mark[position] = 1'b1;
        if (position + length <= CHUNK_BYTES) begin
          chunk.end_mark[position + length - 1] = 1'b1;
          last_end = position + length - 1;
          position = position + length;
          if (branch && $urandom_range(2) == 0) begin
            break;
          end
        end else begin
          gen_carry = position + length - CHUNK_BYTES;
          position = CHUNK_BYTES;
        end
      end
      if (branch && last_end >= 0 && position < CHUNK_BYTES) begin
        chunk.last = 5'(last_end);
        chunk.brvalid = 1'b1;
        gen_carry = 0;
        gen_after_branch = 1'b1;
      end else begin
        chunk.last = 5'd31;
        gen_after_branch = 1'b0;
      end

      // Occasional dropped mark
      if (!plain && $urandom_range(19) == 0) begin
        position = $urandom_range(31);
        if ($urandom_range(1) == 0) begin
          chunk.start_mark[position] = 1'b0;
        end else begin
          chunk.end_mark[position] = 1'b0;
        end
      end
    end

    // Parity errors
    if (!plain && $urandom_range(99) < 3) begin
      chunk.byte_err[$urandom_range(31)] = 1'b1;
    end
    if (!plain && $urandom_range(99) < 2) begin
      chunk.desc_err = 1'b1;
    end
    return chunk;
  endfunction

  // Stored words of a chunk; a lane or descriptor error is a flipped parity bit
  function automatic logic [MACROS-1:0][WORD_BITS-1:0] chunk_words(chunk_t chunk);
    logic [MACROS-1:0][WORD_BITS-1:0] words;
    logic [LANE_BITS-1:0]             lane;
    logic [DESC_BITS-1:0]             desc;
    int                               k;

    words = '0;
    for (int m = 0; m < BYTE_MACROS; m++) begin
      for (int j = 0; j < LANES; j++) begin
        k = LANES * m + j;
        lane[7:0] = chunk.data[k];
        lane[LANE_START_BIT] = chunk.start_mark[k];
        lane[LANE_END_BIT] = chunk.end_mark[k];
        lane[LANE_PARITY_BIT] = ^lane[LANE_END_BIT:0] ^ chunk.byte_err[k];
        words[m][LANE_BITS * j +: LANE_BITS] = lane;
      end
    end
    desc = '0;
    desc[DESC_FIRST_LSB +: 5] = chunk.first;
    desc[DESC_LAST_LSB +: 5] = chunk.last;
    desc[DESC_BRTAG_LSB +: BRTAG_BITS] = chunk.brtag;
    desc[DESC_BRVALID_BIT] = chunk.brvalid;
    desc[DESC_PARITY_BIT] = ^desc[DESC_BRVALID_BIT:0] ^ chunk.desc_err;
    words[DESC_MACRO][DESC_BITS-1:0] = desc;
    return words;
  endfunction

  // Model view of the stream; positions are chunk * 32 + byte
  function automatic bit valid_at(int position);
    chunk_t chunk;
    int     j;
    chunk = chunks[position / CHUNK_BYTES];
    j = position % CHUNK_BYTES;
    return j >= int'(chunk.first) && j <= int'(chunk.last);
  endfunction

  function automatic bit end_at(int position);
    return valid_at(position) && chunks[position / CHUNK_BYTES].end_mark[position % CHUNK_BYTES];
  endfunction

  function automatic bit start_at(int position);
    return valid_at(position) && chunks[position / CHUNK_BYTES].start_mark[position % CHUNK_BYTES];
  endfunction

  function automatic bit last_at(int position);
    return position % CHUNK_BYTES == int'(chunks[position / CHUNK_BYTES].last);
  endfunction

  function automatic void check_bytes(int position, int count);
    chunk_t chunk;
    int     j;
    int     ring;
    for (int i = 0; i < count; i++) begin
      chunk = chunks[(position + i) / CHUNK_BYTES];
      j = (position + i) % CHUNK_BYTES;
      ring = (position + i) % RING_BYTES;
      if (ring_byte[ring] !== chunk.data[j] || ring_err[ring] !== chunk.byte_err[j]) begin
        fail($sformatf("ring byte %0d is %h/%0d, chunk %0d byte %0d is %h/%0d", ring, ring_byte[ring], ring_err[ring],
                       (position + i) / CHUNK_BYTES, j, chunk.data[j], chunk.byte_err[j]));
      end
      // Descriptor check result of the byte half, at the first byte of each chunk in the range
      if (i == 0 || j == 0) begin
        check_desc_err(ring / CHUNK_BYTES, (position + i) / CHUNK_BYTES);
      end
    end
  endfunction

  function automatic void check_desc_err(int bank, int chunk_index);
    if (ring_desc_err[bank] !== chunks[chunk_index].desc_err) begin
      fail($sformatf("ring descriptor error %0d of bank %0d, chunk %0d has %0d", ring_desc_err[bank], bank, chunk_index,
                     chunks[chunk_index].desc_err));
    end
    if (chunks[chunk_index].desc_err) begin
      desc_error_checks++;
    end
  endfunction

  // Pass mask and error flags from head to the position before next_head
  function automatic void check_passed(int head, int next_head, int freed_chunks);
    logic [RING_BYTES-1:0] mask;
    bit                    desc_err;
    mask = '0;
    for (int position = head; position < next_head; position++) begin
      if (valid_at(position)) begin
        mask[position % RING_BYTES] = 1'b1;
        check_bytes(position, 1);
      end
    end
    desc_err = 1'b0;
    for (int c = model_chunk; c < model_chunk + freed_chunks; c++) begin
      desc_err = desc_err | chunks[c].desc_err;
    end
    if (sc_pass_mask !== mask) begin
      fail($sformatf("pass mask %h, expected %h", sc_pass_mask, mask));
    end
    if (sc_desc_err !== desc_err) begin
      fail($sformatf("descriptor error %0d, expected %0d", sc_desc_err, desc_err));
    end
    if (int'(free_count) != freed_chunks) begin
      fail($sformatf("free count %0d, expected %0d", free_count, freed_chunks));
    end
    if (freed_chunks == 2) begin
      two_seam_steps++;
    end
    if (desc_err) begin
      desc_errors_freed++;
    end
    for (int x = 0; x < RING_BYTES; x++) begin
      if (mask[x] && ring_err[x]) begin
        error_bytes_passed++;
      end
    end
  endfunction

  // One step of the model against the SC registers
  task automatic check_step();
    int head;
    int window_end;
    int ends[$];
    int taken;
    int limit;
    int previous_end;
    int start;
    int length;
    int position;
    bit brvalid;
    int next_chunk;
    int next_head;
    bit any_valid;

    if (model_at_first) begin
      model_offset = int'(chunks[model_chunk].first);
      model_at_first = 1'b0;
    end
    head = CHUNK_BYTES * model_chunk + model_offset;
    limit = limit_at_edge == 0 ? 1 : (limit_at_edge > LIMIT_MAX ? LIMIT_MAX : limit_at_edge);

    taken = 0;
    for (int k = 0; k < SLOTS; k++) begin
      if (sc_slot_valid[k]) begin
        if (k != taken) begin
          fail($sformatf("slot valid bits %b are not contiguous", sc_slot_valid));
        end
        taken++;
      end
    end

    // Rule 1
    any_valid = 1'b0;
    for (int j = model_offset; j < CHUNK_BYTES; j++) begin
      any_valid = any_valid | valid_at(CHUNK_BYTES * model_chunk + j);
    end
    if (!any_valid) begin
      rule_count[1]++;
      if (taken != 0) begin
        fail($sformatf("chunk %0d has no valid byte from %0d, but %0d slots", model_chunk, model_offset, taken));
      end
      check_passed(head, head, 1);
      model_chunk++;
      model_at_first = 1'b1;
      return;
    end

    // Window
    window_end = head + WINDOW_BYTES;
    if (window_end > CHUNK_BYTES * (model_chunk + 2)) begin
      window_end = CHUNK_BYTES * (model_chunk + 2);
    end
    for (int p = head; p < window_end; p++) begin
      if (end_at(p)) begin
        ends.push_back(p);
      end
    end

    // Rule 3
    if (ends.size() == 0) begin
      rule_count[3]++;
      if (taken != 1) begin
        fail($sformatf("window at chunk %0d byte %0d holds no end mark, %0d slots instead of 1", model_chunk, model_offset, taken));
      end else if (int'(sc_slot_off[0]) != head % RING_BYTES || sc_slot_len[0] != '0 || sc_slot_brvalid[0] !== 1'b0 || sc_slot_brtag[0] != '0) begin
        fail($sformatf("forced slot off %0d len %0d br %0d/%h, expected off %0d len 0", sc_slot_off[0], sc_slot_len[0],
                       sc_slot_brvalid[0], sc_slot_brtag[0], head % RING_BYTES));
      end
      // A slot without an end mark takes the head chunk's bank
      if (sc_slot_end_odd[0] !== 1'(model_chunk % BANKS)) begin
        fail($sformatf("forced slot end bank %0d, expected %0d", sc_slot_end_odd[0], model_chunk % BANKS));
      end
      check_passed(head, CHUNK_BYTES * (model_chunk + 1), 1);
      slots++;
      malformed_slots++;
      model_chunk++;
      model_at_first = 1'b1;
      return;
    end

    // Rule 2
    rule_count[2]++;
    if (taken == 0 || taken > limit || taken > ends.size()) begin
      fail($sformatf("%0d slots with limit %0d and %0d end marks in the window at chunk %0d byte %0d", taken, limit, ends.size(),
                     model_chunk, model_offset));
      return;
    end
    if (taken < limit && taken < ends.size()) begin
      short_steps++;
      if (ends[taken] / CHUNK_BYTES != model_chunk + 1) begin
        fail($sformatf("%0d slots but end mark %0d of the window is in the head chunk", taken, taken));
      end
    end
    previous_end = head - 1;
    for (int k = 0; k < taken; k++) begin
      start = -1;
      for (int p = previous_end + 1; p <= ends[k]; p++) begin
        if (start_at(p)) begin
          start = p;
          break;
        end
      end
      if (start < 0) begin
        position = previous_end + 1;
        length = 0;
      end else begin
        position = start;
        length = ends[k] - start + 1;
        if (length > SLOT_BYTES) begin
          length = 0;
        end
      end
      brvalid = last_at(ends[k]) && chunks[ends[k] / CHUNK_BYTES].brvalid;
      if (length == 0) begin
        malformed_slots++;
      end
      if (brvalid) begin
        branch_slots++;
      end
      if (int'(sc_slot_off[k]) != position % RING_BYTES || int'(sc_slot_len[k]) != length || sc_slot_brvalid[k] !== brvalid
          || sc_slot_brtag[k] !== (brvalid ? chunks[ends[k] / CHUNK_BYTES].brtag : 8'h00)) begin
        fail($sformatf("slot %0d off %0d len %0d br %0d/%h, expected off %0d len %0d br %0d/%h (end %0d, head %0d)", k,
                       sc_slot_off[k], sc_slot_len[k], sc_slot_brvalid[k], sc_slot_brtag[k], position % RING_BYTES, length,
                       brvalid, brvalid ? chunks[ends[k] / CHUNK_BYTES].brtag : 8'h00, ends[k], head));
      end
      if (sc_slot_end_odd[k] !== 1'((ends[k] / CHUNK_BYTES) % BANKS)) begin
        fail($sformatf("slot %0d end bank %0d, expected %0d (end %0d, head %0d)", k, sc_slot_end_odd[k],
                       (ends[k] / CHUNK_BYTES) % BANKS, ends[k], head));
      end
      if (ends[k] / CHUNK_BYTES != model_chunk) begin
        next_chunk_ends++;
      end
      check_bytes(position, length);
      previous_end = ends[k];
      slots++;
    end

    // Next head
    next_chunk = previous_end / CHUNK_BYTES;
    if (previous_end % CHUNK_BYTES != CHUNK_BYTES - 1 && valid_at(previous_end + 1)) begin
      next_head = previous_end + 1;
      check_passed(head, next_head, next_chunk - model_chunk);
      model_chunk = next_chunk;
      model_offset = next_head % CHUNK_BYTES;
    end else begin
      check_passed(head, previous_end + 1, next_chunk + 1 - model_chunk);
      model_chunk = next_chunk + 1;
      model_at_first = 1'b1;
    end
  endtask

  // Hold under stall
  task automatic check_held();
    if (ring_byte !== held_ring_byte || ring_err !== held_ring_err) begin
      fail("window ring changed at a stalled edge");
    end
    if (ring_desc_err !== held_ring_desc_err) begin
      fail("ring descriptor errors changed at a stalled edge");
    end
    if (sc_slot_end_odd !== held_slot_end_odd) begin
      fail("slot end banks changed at a stalled edge");
    end
    if (sc_valid !== held_valid || sc_slot_valid !== held_slot_valid || sc_slot_off !== held_slot_off || sc_slot_len !== held_slot_len
        || sc_slot_brvalid !== held_slot_brvalid || sc_slot_brtag !== held_slot_brtag || sc_pass_mask !== held_pass_mask
        || sc_desc_err !== held_desc_err) begin
      fail("SC registers changed at a stalled edge");
    end
    if (free_count != 2'd0) begin
      fail($sformatf("free count %0d at a stalled edge", free_count));
    end
  endtask

  task automatic keep_outputs();
    held_ring_byte = ring_byte;
    held_ring_err = ring_err;
    held_ring_desc_err = ring_desc_err;
    held_slot_end_odd = sc_slot_end_odd;
    held_valid = sc_valid;
    held_slot_valid = sc_slot_valid;
    held_slot_off = sc_slot_off;
    held_slot_len = sc_slot_len;
    held_slot_brvalid = sc_slot_brvalid;
    held_slot_brtag = sc_slot_brtag;
    held_pass_mask = sc_pass_mask;
    held_desc_err = sc_desc_err;
  endtask

  task automatic restart_stream();
    chunks.delete();
    gen_carry = 0;
    gen_after_branch = 1'b1;
    for (int c = 0; c < chunk_count; c++) begin
      chunks.push_back(random_chunk(workload == "stream"));
    end
    // Plain chunks at the end, so that the head can pass every chunk above
    for (int c = 0; c < 4; c++) begin
      chunks.push_back(random_chunk(1'b1));
    end
    model_chunk = 0;
    model_offset = 0;
    model_at_first = 1'b1;
    written = 0;
    freed = 0;
  endtask

  // Stimulus and checks, at the falling edge
  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("workload=%s", workload)) workload = "random";
    if (!$value$plusargs("chunks=%d", chunk_count)) chunk_count = 2000;
    if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = workload == "stream" ? 0 : 25;
    if (!$value$plusargs("write=%d", write_percent)) write_percent = workload == "stream" ? 100 : 70;
    random_limit = workload != "stream";
    if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = workload == "stream" ? -1 : chunk_count / 2;
    void'($urandom(seed));

    errors = 0;
    steps = 0;
    slots = 0;
    cycle = 0;
    idle_cycles = 0;
    short_steps = 0;
    first_step_cycle = -1;
    last_step_cycle = 0;
    rule_count = '{default: 0};
    two_seam_steps = 0;
    malformed_slots = 0;
    branch_slots = 0;
    error_bytes_passed = 0;
    desc_errors_freed = 0;
    desc_error_checks = 0;
    next_chunk_ends = 0;
    hold_loads = 0;
    stalled_edges = 0;
    first_write_cycle = -1;
    latency = -1;
    restart_stream();

    rst = 1'b1;
    stall = 1'b1;
    slot_limit = 4'd8;
    write_now = 1'b0;
    reset_at_edge = 1'b1;
    repeat (3) @(negedge clk);

    forever begin
      @(negedge clk);
      cycle++;

      // Outputs of the last edge
      if (reset_at_edge) begin
        if (sc_valid !== 1'b0 || sc_slot_valid !== '0 || free_count !== 2'd0 || rd_en !== '0) begin
          fail($sformatf("outputs not idle after a reset edge: valid %0d slots %b free %0d rd_en %b", sc_valid, sc_slot_valid, free_count, rd_en));
        end
      end else if (stall_at_edge) begin
        check_held();
      end else begin
        freed = freed + int'(free_count);
        if (sc_valid) begin
          steps++;
          idle_cycles = 0;
          if (first_step_cycle < 0) begin
            first_step_cycle = cycle;
            latency = cycle - first_write_cycle;
          end
          last_step_cycle = cycle;
          check_step();
        end else begin
          idle_cycles++;
          if (sc_slot_valid !== '0 || free_count != 2'd0) begin
            fail("slots or frees without a step");
          end
        end
      end
      keep_outputs();

      // End of run
      if (model_chunk >= chunk_count) begin
        break;
      end
      if (idle_cycles > WATCHDOG_CYCLES) begin
        $fatal(1, "read_side_tb: no step for %0d cycles, model head at chunk %0d byte %0d, written %0d, freed %0d",
               WATCHDOG_CYCLES, model_chunk, model_offset, written, freed);
      end

      // Reset in mid-traffic, with the read side stalled
      if (reset_at >= 0 && model_chunk >= reset_at) begin
        reset_at = -1;
        rst = 1'b1;
        stall = 1'b1;
        write_now = 1'b0;
        reset_at_edge = 1'b1;
        @(negedge clk);
        cycle++;
        @(negedge clk);
        cycle++;
        if (sc_valid !== 1'b0 || sc_slot_valid !== '0 || free_count !== 2'd0 || rd_en !== '0) begin
          fail("outputs not idle in reset");
        end
        restart_stream();
        keep_outputs();
      end

      // Inputs for the next edge
      rst = 1'b0;
      reset_at_edge = rst;
      stall = $urandom_range(99) < stall_percent;
      if (random_limit && $urandom_range(49) == 0) begin
        slot_limit = $urandom_range(1) == 0 ? 4'd8 : 4'($urandom_range(8, 1));
      end
      write_now = written < chunks.size() && written - freed < ENTRIES && $urandom_range(99) < write_percent;
      if (write_now && first_write_cycle < 0) begin
        first_write_cycle = cycle + 1;
      end
      if (write_now) begin
        write_bank = written % BANKS;
        write_word = (written % ENTRIES) / BANKS;
        write_words = chunk_words(chunks[written]);
        written++;
      end
      stall_at_edge = stall;
      limit_at_edge = int'(slot_limit);
      if (stall) begin
        stalled_edges++;
      end
    end

    $display("read_side_tb: window %0d workload %s seed %0d: %0d chunks, %0d steps, %0d slots, %0d cycles", WINDOW_BYTES, workload,
             seed, model_chunk, steps, slots, cycle);
    $display("read_side_tb: rule 1 %0d, rule 2 %0d, rule 3 %0d, steps cut by an unheld chunk %0d", rule_count[1], rule_count[2],
             rule_count[3], short_steps);
    $display("read_side_tb: two-chunk steps %0d, malformed slots %0d, branch slots %0d, error bytes passed %0d, descriptor errors freed %0d",
             two_seam_steps, malformed_slots, branch_slots, error_bytes_passed, desc_errors_freed);
    $display("read_side_tb: ring checks of a chunk with a descriptor error %0d, slots with the end mark in the next chunk %0d",
             desc_error_checks, next_chunk_ends);
    $display("read_side_tb: stalled edges %0d, byte half loads from the hold register %0d, first write to first step %0d edges",
             stalled_edges, hold_loads, latency);
    if (workload == "stream" && latency != 3) begin
      fail($sformatf("first step %0d edges after the first write, expected 3", latency));
    end
    if (workload == "stream") begin
      $display("read_side_tb: FIGURE slots_per_cycle %0.3f (window %0d, %0d slots in %0d cycles)", real'(slots) / real'(last_step_cycle - first_step_cycle + 1),
               WINDOW_BYTES, slots, last_step_cycle - first_step_cycle + 1);
    end
    if (errors != 0) begin
      $fatal(1, "read_side_tb: FAIL, %0d errors", errors);
    end
    $display("read_side_tb: PASS");
    $finish;
  end

  // Byte half loads from the hold register
  always @(posedge clk) begin
    if (dut.byte_load[0] && dut.g_bank[0].u_bank_read.held) begin
      hold_loads++;
    end
    if (dut.byte_load[1] && dut.g_bank[1].u_bank_read.held) begin
      hold_loads++;
    end
  end

  // Run time bound
  initial begin
    #(PERIOD * 400000);
    $fatal(1, "read_side_tb: run time bound reached");
  end

endmodule
