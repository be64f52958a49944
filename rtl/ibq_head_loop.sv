// Head loop, mark half control and SC stage registers.
// The head is the bank of the head chunk and a mask of its bytes at or after the head byte. The
// mark halves hold the head chunk and the next chunk at pair positions 0..31 and 32..63. Each cycle
// the loop masks their end marks to the window, counts them with a parallel prefix network and
// moves the head one byte past the last end that the slot limit admits, or to the first valid byte
// of a following chunk, and it loads the halves for the new head. Slot starts, lengths and branch
// tags come from the same counts and feed only the SC registers, so they stay off the loop.
module ibq_head_loop
  import ibq_pkg::*;
#(
  parameter int WINDOW_BYTES = IBQ_WINDOW_BYTES
) (
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                stall,
  input  logic [3:0]                          slot_limit,
  input  logic [BANKS-1:0]                    fresh,
  input  logic [BANKS-1:0][4:0]               bank_first,
  input  logic                                head_valid,
  input  logic [CHUNK_BYTES-1:0]              head_start,
  input  logic [CHUNK_BYTES-1:0]              head_end,
  input  logic [CHUNK_BYTES-1:0]              head_last_mark,
  input  logic [4:0]                          head_first,
  input  logic [4:0]                          head_last,
  input  logic [BRTAG_BITS-1:0]               head_brtag,
  input  logic                                head_brvalid,
  input  logic                                head_desc_err,
  input  logic                                next_valid,
  input  logic [CHUNK_BYTES-1:0]              next_start,
  input  logic [CHUNK_BYTES-1:0]              next_end,
  input  logic [CHUNK_BYTES-1:0]              next_last_mark,
  input  logic [4:0]                          next_first,
  input  logic [4:0]                          next_last,
  input  logic [BRTAG_BITS-1:0]               next_brtag,
  input  logic                                next_brvalid,
  input  logic                                next_desc_err,
  output logic                                head_odd,
  output logic [BANKS-1:0]                    bank_load,
  output logic                                head_load,
  output logic                                next_load,
  output logic                                half_leave,
  output logic                                move_one,
  output logic                                sc_valid,
  output logic [SLOTS-1:0]                    sc_slot_valid,
  output logic [SLOTS-1:0][5:0]               sc_slot_off,
  output logic [SLOTS-1:0][LEN_BITS-1:0]      sc_slot_len,
  output logic [SLOTS-1:0]                    sc_slot_end_odd,
  output logic [SLOTS-1:0]                    sc_slot_brvalid,
  output logic [SLOTS-1:0][BRTAG_BITS-1:0]    sc_slot_brtag,
  output logic [RING_BYTES-1:0]               sc_pass_mask,
  output logic                                sc_desc_err,
  output logic [1:0]                          free_count
);

  localparam int STAGES = $clog2(WINDOW_BYTES);
  localparam int PAIR = 2 * CHUNK_BYTES;

  // Unary count of end marks: bit k is set when there are at least k, saturating at SLOTS
  typedef logic [SLOTS:1] count_t;

  function automatic count_t count_add(count_t a, count_t b);
    count_t sum;
    for (int k = 1; k <= SLOTS; k++) begin
      sum[k] = a[k] | b[k];
      for (int i = 1; i < k; i++) begin
        sum[k] = sum[k] | (a[i] & b[k - i]);
      end
    end
    return sum;
  endfunction

  // Balanced tree over 2**levels marks
  function automatic count_t count_of(logic [PAIR-1:0] marks, int levels);
    count_t node [PAIR];
    for (int i = 0; i < (1 << levels); i++) begin
      node[i] = '0;
      node[i][1] = marks[i];
    end
    for (int l = levels; l > 0; l--) begin
      for (int i = 0; i < (1 << (l - 1)); i++) begin
        node[i] = count_add(node[2 * i], node[2 * i + 1]);
      end
    end
    return node[0];
  endfunction

  function automatic logic [CHUNK_BYTES-1:0] bytes_from(logic [4:0] index);
    logic [CHUNK_BYTES-1:0] mask;
    for (int j = 0; j < CHUNK_BYTES; j++) begin
      mask[j] = 5'(j) >= index;
    end
    return mask;
  endfunction

  function automatic logic [CHUNK_BYTES-1:0] byte_range(logic [4:0] low, logic [4:0] high);
    logic [CHUNK_BYTES-1:0] mask;
    for (int j = 0; j < CHUNK_BYTES; j++) begin
      mask[j] = (5'(j) >= low) && (5'(j) <= high);
    end
    return mask;
  endfunction

  function automatic logic [5:0] encode(logic [PAIR-1:0] one_hot);
    logic [5:0] index;
    index = '0;
    for (int r = 0; r < PAIR; r++) begin
      index = index | ({6{one_hot[r]}} & 6'(r));
    end
    return index;
  endfunction

  // Head state
  logic [CHUNK_BYTES-1:0]  head_mask;
  logic                    cur;
  logic                    nxt;
  logic                    head_held;
  logic                    next_held;

  // Head pair
  logic [PAIR-1:0]         pair_start;
  logic [PAIR-1:0]         pair_end;
  logic [PAIR-1:0]         pair_valid;
  logic [PAIR-1:0]         pair_last_end;
  logic [PAIR-1:0]         pair_branch;
  logic [PAIR-1:0]         at_or_after;
  logic [PAIR-1:0]         window;
  logic [PAIR-1:0]         ends;
  logic [PAIR-1:0]         starts;

  // Prefix networks
  logic [PAIR-1:0][SLOTS:1]            ends_before;
  logic [PAIR-1:0]                     end_later;
  logic [PAIR-1:0]                     first_start;

  // Step
  count_t                  limit_mask;
  count_t                  before_last_cur;
  count_t                  before_last_next;
  logic                    last_end_cur;
  logic                    last_end_next;
  logic [CHUNK_BYTES-1:0]  bank_first_mask;
  logic [CHUNK_BYTES-1:0]  scan_head_mask;
  logic [CHUNK_BYTES-1:0]  scan_next_mask;
  logic [CHUNK_BYTES-1:0]  scan_mask;
  logic [CHUNK_BYTES-1:0]  other_mask;
  logic [SLOTS-1:0]        below_limit;
  logic [PAIR-1:0]         under_limit;
  logic [PAIR-1:0]         passed;
  logic                    any_valid;
  logic                    any_end;
  logic                    reach_next;
  logic                    skip;
  logic                    scan;
  logic                    force_slot;
  logic                    step;
  logic                    into_next;
  logic                    last_taken_cur;
  logic                    last_taken_next;
  logic                    enter_mid;
  logic                    enter_next;
  logic                    enter_after;
  logic                    free_cur;
  logic                    free_next;
  logic                    move_two;
  logic                    bank_load_cur;
  logic                    bank_load_next;
  logic                    head_odd_next;
  logic [CHUNK_BYTES-1:0]  head_mask_next;
  logic [CHUNK_BYTES-1:0]  next_first_mask;

  // Slots
  logic [CHUNK_BYTES-1:0]             head_edge;
  logic [5:0]                         head_position;
  logic [LEN_BITS-1:0][PAIR-1:0]      len_at;
  logic [SLOTS-1:0][PAIR-1:0]         slot_end;
  logic [SLOTS-1:0][PAIR-1:0]         slot_first;
  logic [SLOTS-1:0]                   slot_valid_next;
  logic [SLOTS-1:0][5:0]              slot_off_next;
  logic [SLOTS-1:0][LEN_BITS-1:0]     slot_len_next;
  logic [SLOTS-1:0]                   slot_end_odd_next;
  logic [SLOTS-1:0]                   slot_brvalid_next;
  logic [SLOTS-1:0][BRTAG_BITS-1:0]   slot_brtag_next;
  logic [PAIR-1:0]                    pass_pair;
  logic [RING_BYTES-1:0]              pass_ring;
  logic                               desc_err_next;

  assign cur = head_odd;
  assign nxt = ~head_odd;
  assign head_held = head_valid;
  assign next_held = next_valid;

  // Head pair: the head chunk at positions 0..31, the next chunk at 32..63
  // The next half's marks count only when it holds its chunk; the window mask carries that
  assign pair_start = {next_start, head_start};
  assign pair_end = {next_end, head_end};
  assign pair_valid = {byte_range(next_first, next_last), byte_range(head_first, head_last)};
  assign pair_last_end = pair_end & {next_last_mark, head_last_mark};
  assign pair_branch = pair_last_end & {{CHUNK_BYTES{next_brvalid}}, {CHUNK_BYTES{head_brvalid}}};

  // Window: WINDOW_BYTES positions from the head, cut at the end of the next chunk
  assign at_or_after = {{CHUNK_BYTES{next_held}}, head_mask};

  always_comb begin
    for (int r = 0; r < PAIR; r++) begin
      if (r >= WINDOW_BYTES) begin
        window[r] = at_or_after[r] & ~at_or_after[r - WINDOW_BYTES];
      end else begin
        window[r] = at_or_after[r];
      end
    end
  end

  assign ends = pair_end & window;
  assign starts = pair_start & window;

  // End marks before each position
  // Kogge-Stone over 2**STAGES positions, which covers the window, since no position before the
  // head holds a counted end mark. The count through the last position is not used.
  for (genvar s = 0; s <= STAGES; s++) begin : g_count
    /* verilator lint_off UNUSEDSIGNAL */
    logic [PAIR-1:0][SLOTS:1] level;
    /* verilator lint_on UNUSEDSIGNAL */
    for (genvar r = 0; r < PAIR; r++) begin : g_position
      if (s == 0) begin : g_leaf
        assign level[r] = {{(SLOTS - 1){1'b0}}, ends[r]};
      end else if (r >= (1 << (s - 1))) begin : g_add
        assign level[r] = count_add(g_count[s - 1].level[r], g_count[s - 1].level[r - (1 << (s - 1))]);
      end else begin : g_keep
        assign level[r] = g_count[s - 1].level[r];
      end
    end
  end

  assign ends_before = {g_count[STAGES].level[PAIR-2:0], {SLOTS{1'b0}}};

  // End mark at or after each position
  for (genvar s = 0; s <= STAGES; s++) begin : g_later
    logic [PAIR-1:0] level;
    for (genvar r = 0; r < PAIR; r++) begin : g_position
      if (s == 0) begin : g_leaf
        assign level[r] = ends[r];
      end else if (r + (1 << (s - 1)) < PAIR) begin : g_or
        assign level[r] = g_later[s - 1].level[r] | g_later[s - 1].level[r + (1 << (s - 1))];
      end else begin : g_keep
        assign level[r] = g_later[s - 1].level[r];
      end
    end
  end

  assign end_later = g_later[STAGES].level;

  // Start mark earlier in the same instruction span
  // A segmented prefix OR: an end mark closes the span, so a start at an end mark does not count
  // for the positions after it. The spans use the unmasked end marks, which differ from the
  // window's only where no start is counted, and this keeps load off the loop's end marks.
  for (genvar s = 0; s <= STAGES; s++) begin : g_seen
    /* verilator lint_off UNUSEDSIGNAL */
    logic [PAIR-1:0] start_level;
    logic [PAIR-1:0] open_level;
    /* verilator lint_on UNUSEDSIGNAL */
    for (genvar r = 0; r < PAIR; r++) begin : g_position
      if (s == 0) begin : g_leaf
        assign start_level[r] = starts[r] & ~pair_end[r];
        assign open_level[r] = ~pair_end[r];
      end else if (r >= (1 << (s - 1))) begin : g_join
        assign start_level[r] = g_seen[s - 1].start_level[r] | (g_seen[s - 1].open_level[r] & g_seen[s - 1].start_level[r - (1 << (s - 1))]);
        assign open_level[r] = g_seen[s - 1].open_level[r] & g_seen[s - 1].open_level[r - (1 << (s - 1))];
      end else begin : g_keep
        assign start_level[r] = g_seen[s - 1].start_level[r];
        assign open_level[r] = g_seen[s - 1].open_level[r];
      end
    end
  end

  assign first_start = starts & ~{g_seen[STAGES].start_level[PAIR-2:0], 1'b0};

  // Slot limit
  // A limit of 0 cannot come from the configuration register; it is taken as 1 so that the head
  // always moves.
  always_comb begin
    limit_mask = '0;
    if (slot_limit == 4'd0) begin
      limit_mask[1] = 1'b1;
    end else if (slot_limit >= 4'(SLOTS)) begin
      limit_mask[SLOTS] = 1'b1;
    end else begin
      limit_mask[slot_limit] = 1'b1;
    end
  end

  for (genvar k = 0; k < SLOTS; k++) begin : g_below_limit
    assign below_limit[k] = |limit_mask[SLOTS:k + 1];
  end

  always_comb begin
    for (int r = 0; r < PAIR; r++) begin
      under_limit[r] = ~(|(ends_before[r] & limit_mask));
    end
  end

  // Positions that the step passes: from the head through the last end mark taken
  assign passed = window & under_limit & end_later;

  // Rules
  assign any_valid = |(pair_valid[CHUNK_BYTES-1:0] & head_mask);
  assign any_end = |ends;

  // The window reaches the next chunk when the head byte is above 32 - WINDOW_BYTES
  if (WINDOW_BYTES > CHUNK_BYTES) begin : g_reach_always
    assign reach_next = 1'b1;
  end else begin : g_reach_head
    assign reach_next = ~head_mask[CHUNK_BYTES - WINDOW_BYTES];
  end

  assign skip = head_held & ~any_valid;
  assign scan = head_held & any_valid & any_end;
  assign force_slot = head_held & any_valid & ~any_end & (~reach_next | next_held);
  assign step = skip | scan | force_slot;

  // Where the last end taken lies
  // The end mark at a chunk's last valid byte is that chunk's last end mark in the window. It is
  // taken when fewer than the limit come before it. Count trees that leave that mark out give
  // this as early as the per-position counts; before the next chunk's last end come all of the
  // head chunk's end marks in the window, which is the count at position 32.
  assign last_end_cur = |(pair_last_end[CHUNK_BYTES-1:0] & ends[CHUNK_BYTES-1:0]);
  assign last_end_next = |(pair_last_end[PAIR-1:CHUNK_BYTES] & ends[PAIR-1:CHUNK_BYTES]);
  assign before_last_cur = count_of({{CHUNK_BYTES{1'b0}}, ends[CHUNK_BYTES-1:0] & ~head_last_mark}, $clog2(CHUNK_BYTES));
  assign before_last_next = count_add(ends_before[CHUNK_BYTES], count_of({{CHUNK_BYTES{1'b0}}, ends[PAIR-1:CHUNK_BYTES] & ~next_last_mark}, $clog2(CHUNK_BYTES)));

  assign into_next = passed[CHUNK_BYTES];
  assign last_taken_cur = last_end_cur & ~(|(before_last_cur & limit_mask));
  assign last_taken_next = last_end_next & ~(|(before_last_next & limit_mask));

  assign enter_mid = scan & into_next & ~last_taken_next;
  assign enter_next = skip | force_slot | (scan & ~into_next & last_taken_cur);
  assign enter_after = scan & into_next & last_taken_next;
  assign free_cur = enter_mid | enter_next | enter_after;
  assign free_next = enter_after;
  assign move_one = enter_mid | enter_next;
  assign move_two = enter_after;

  // Mark half loads
  // When the head moves on by one chunk, the head half takes the next half's chunk and the next
  // half takes the chunk after it from the head bank. Otherwise each half loads from its own bank
  // when empty or left. A next chunk that arrives at the edge at which the head moves into it is
  // left in its bank's read and loads into the head half one edge later; this keeps the next
  // half's valid bit off the wide source select.
  assign half_leave = free_cur;
  assign head_load = ~stall & (move_one ? next_held : (fresh[cur] & (move_two | ~head_held)));
  assign next_load = ~stall & (move_one ? fresh[cur] : (fresh[nxt] & (move_two | ~next_held)));
  assign bank_load_cur = ~stall & fresh[cur] & (free_cur | ~head_held);
  assign bank_load_next = ~stall & fresh[nxt] & ~move_one & (move_two | ~next_held);
  assign bank_load[0] = cur ? bank_load_next : bank_load_cur;
  assign bank_load[1] = cur ? bank_load_cur : bank_load_next;

  // Next head
  // A head that enters a chunk not held yet takes that chunk's first byte when its half loads,
  // from the bank's read data.
  assign next_first_mask = bytes_from(next_first);

  // The latest decisions select last
  assign bank_first_mask = bytes_from(bank_first[cur]);
  assign scan_head_mask = last_taken_cur ? next_first_mask : (head_mask & ~passed[CHUNK_BYTES-1:0]);
  assign scan_next_mask = last_taken_next ? bank_first_mask : ~passed[PAIR-1:CHUNK_BYTES];
  assign scan_mask = into_next ? scan_next_mask : scan_head_mask;
  assign other_mask = (skip | force_slot) ? next_first_mask : (head_held ? head_mask : bank_first_mask);
  assign head_mask_next = scan ? scan_mask : other_mask;

  // Two chunks ahead is the same bank
  assign head_odd_next = head_odd ^ (enter_mid | enter_next);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_odd <= 1'b0;
      head_mask <= '1;
    end else if (~stall) begin
      head_odd <= head_odd_next;
      head_mask <= head_mask_next;
    end
  end

  // Head byte
  always_comb begin
    head_edge[0] = head_mask[0];
    for (int j = 1; j < CHUNK_BYTES; j++) begin
      head_edge[j] = head_mask[j] & ~head_mask[j - 1];
    end
  end

  assign head_position = encode({{CHUNK_BYTES{1'b0}}, head_edge});

  // Instruction length at each end mark, one vector per length bit
  // The first start of the span must lie within SLOT_BYTES positions and no end mark may come
  // between; otherwise the length is 0 (malformed). Positions between two window positions are
  // in the window, so the unmasked end marks serve here.
  for (genvar r = 0; r < PAIR; r++) begin : g_length
    logic [LEN_BITS-1:0] length;

    always_comb begin
      logic open;
      length = '0;
      open = 1'b1;
      for (int d = 0; d < SLOT_BYTES; d++) begin
        if (d <= r) begin
          if (d > 0) begin
            open = open & ~pair_end[r - d];
          end
          length = length | ({LEN_BITS{first_start[r - d] & open}} & LEN_BITS'(d + 1));
        end
      end
    end

    for (genvar b = 0; b < LEN_BITS; b++) begin : g_bit
      assign len_at[b][r] = length[b];
    end
  end

  // Slot k: the end mark with k end marks before it, and the first start after the previous one
  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    logic [PAIR-1:0]  count_is_k;
    logic [PAIR-1:0]  gap;
    logic             found;
    logic [5:0]       position;
    logic             branch_head;
    logic             branch_next;
    logic [LEN_BITS-1:0] length;

    for (genvar r = 0; r < PAIR; r++) begin : g_position
      if (k == 0) begin : g_none_before
        assign count_is_k[r] = ~ends_before[r][1];
      end else begin : g_some_before
        assign count_is_k[r] = ends_before[r][k] & ~ends_before[r][k + 1];
      end
    end

    assign slot_end[k] = ends & count_is_k;
    assign slot_first[k] = first_start & count_is_k;

    // Position after the previous end, for a slot without a start mark
    if (k == 0) begin : g_gap_head
      assign gap = {{CHUNK_BYTES{1'b0}}, head_edge};
    end else begin : g_gap_end
      assign gap = {slot_end[k - 1][PAIR-2:0], 1'b0};
    end

    assign found = |slot_first[k];
    assign position = found ? encode(slot_first[k]) : encode(gap);

    for (genvar b = 0; b < LEN_BITS; b++) begin : g_bit
      assign length[b] = |(slot_end[k] & len_at[b]);
    end

    // Bank of the chunk that holds the end mark; the head chunk's for a slot without one
    // Slot k ends in the next chunk when the head chunk holds fewer than k + 1 of the window's
    // end marks. The count at position 32 gives this early in the cycle and keeps load off the
    // slot's end vector.
    if (k == 0) begin : g_end_first
      assign slot_end_odd_next[k] = (any_end & ~ends_before[CHUNK_BYTES][1]) ^ cur;
    end else begin : g_end_later
      assign slot_end_odd_next[k] = ~ends_before[CHUNK_BYTES][k + 1] ^ cur;
    end

    assign branch_head = |(slot_end[k][CHUNK_BYTES-1:0] & pair_branch[CHUNK_BYTES-1:0]);
    assign branch_next = |(slot_end[k][PAIR-1:CHUNK_BYTES] & pair_branch[PAIR-1:CHUNK_BYTES]);

    // Rule 3 gives one malformed slot at the head
    if (k == 0) begin : g_forced
      assign slot_valid_next[k] = (scan & below_limit[k] & (|slot_end[k])) | force_slot;
      assign slot_off_next[k] = force_slot ? {head_position[5] ^ cur, head_position[4:0]} : {position[5] ^ cur, position[4:0]};
      assign slot_len_next[k] = force_slot ? '0 : length;
      assign slot_brvalid_next[k] = ~force_slot & (branch_head | branch_next);
      assign slot_brtag_next[k] = ({BRTAG_BITS{~force_slot & branch_head}} & head_brtag) | ({BRTAG_BITS{~force_slot & branch_next}} & next_brtag);
    end else begin : g_scanned
      assign slot_valid_next[k] = scan & below_limit[k] & (|slot_end[k]);
      assign slot_off_next[k] = {position[5] ^ cur, position[4:0]};
      assign slot_len_next[k] = length;
      assign slot_brvalid_next[k] = branch_head | branch_next;
      assign slot_brtag_next[k] = ({BRTAG_BITS{branch_head}} & head_brtag) | ({BRTAG_BITS{branch_next}} & next_brtag);
    end
  end

  // Valid bytes passed and descriptor errors of the chunks freed
  always_comb begin
    if (scan) begin
      pass_pair = passed & pair_valid;
    end else if (force_slot) begin
      pass_pair = {{CHUNK_BYTES{1'b0}}, pair_valid[CHUNK_BYTES-1:0] & head_mask};
    end else begin
      pass_pair = '0;
    end
  end

  always_comb begin
    for (int x = 0; x < RING_BYTES; x++) begin
      pass_ring[x] = pass_pair[x ^ (int'(cur) * CHUNK_BYTES)];
    end
  end

  // The malformed slot of rule 3 also comes from the next chunk when the window reaches it,
  // since that chunk's descriptor decides which of its end marks count. Its error poisons the
  // slot through the group rule.
  assign desc_err_next = (free_cur & head_desc_err) | (free_next & next_desc_err) | (force_slot & reach_next & next_desc_err);

  // SC stage registers
  always_ff @(posedge clk) begin
    if (rst) begin
      sc_valid <= 1'b0;
      sc_slot_valid <= '0;
      sc_pass_mask <= '0;
      sc_desc_err <= 1'b0;
    end else if (~stall) begin
      sc_valid <= step;
      sc_slot_valid <= slot_valid_next;
      sc_pass_mask <= pass_ring;
      sc_desc_err <= desc_err_next;
    end
  end

  // The reset term shares the enable with the registers above, so that one clock gate serves
  // both; these registers need no reset value.
  always_ff @(posedge clk) begin
    if (~stall | rst) begin
      sc_slot_off <= slot_off_next;
      sc_slot_len <= slot_len_next;
      sc_slot_end_odd <= slot_end_odd_next;
      sc_slot_brvalid <= slot_brvalid_next;
      sc_slot_brtag <= slot_brtag_next;
    end
  end

  // Chunks freed at the last edge
  always_ff @(posedge clk) begin
    if (rst | stall) begin
      free_count <= '0;
    end else begin
      free_count <= {1'b0, free_cur} + {1'b0, free_next};
    end
  end

  // Checks
  a_free_next_held : assert property (@(posedge clk) disable iff (rst) !free_next || next_held);
  a_one_rule : assert property (@(posedge clk) disable iff (rst) $onehot0({skip, scan, force_slot}));
  a_head_on_valid : assert property (@(posedge clk) disable iff (rst) !(head_held && any_valid) || (|(pair_valid[CHUNK_BYTES-1:0] & head_edge)));

endmodule
