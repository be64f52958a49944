// Read side of the queue: bank read control, mark halves, the head loop, the SC stage and the
// window ring of byte halves. Each bank's byte half is one half of the 64-byte ring (even chunks
// at ring bytes 0..31, odd chunks at 32..63) and loads one edge after its chunk's marks. The two
// mark halves hold the head chunk and the next chunk in that order, so the head loop scans them
// without a bank select, and the compaction stage reads the bytes of a step at the ring offsets
// that the SC registers give.
module ibq_read_side
  import ibq_pkg::*;
#(
  parameter int WINDOW_BYTES = IBQ_WINDOW_BYTES
) (
  input  logic                                          clk,
  input  logic                                          rst,
  input  logic                                          stall,
  input  logic [3:0]                                    slot_limit,
  input  logic                                          wr_fire,
  output logic [BANKS-1:0][BANK_ADDR_BITS-1:0]          rd_addr,
  output logic [BANKS-1:0]                              rd_en,
  input  logic [BANKS-1:0][MACROS-1:0][WORD_BITS-1:0]   rd_data,
  output logic [RING_BYTES-1:0][7:0]                    ring_byte,
  output logic [RING_BYTES-1:0]                         ring_err,
  output logic [BANKS-1:0]                              ring_desc_err,
  output logic                                          sc_valid,
  output logic [SLOTS-1:0]                              sc_slot_valid,
  output logic [SLOTS-1:0][5:0]                         sc_slot_off,
  output logic [SLOTS-1:0][LEN_BITS-1:0]                sc_slot_len,
  output logic [SLOTS-1:0]                              sc_slot_end_odd,
  output logic [SLOTS-1:0]                              sc_slot_brvalid,
  output logic [SLOTS-1:0][BRTAG_BITS-1:0]              sc_slot_brtag,
  output logic [RING_BYTES-1:0]                         sc_pass_mask,
  output logic                                          sc_desc_err,
  output logic [1:0]                                    free_count
);

  logic                                             tail_odd;
  logic [BANKS-1:0]                                 bank_write;
  logic [BANKS-1:0]                                 bank_load;
  logic [BANKS-1:0]                                 fresh;
  logic [BANKS-1:0]                                 byte_load;
  logic [BANKS-1:0][CHUNK_BYTES-1:0][LANE_BITS-1:0] byte_lane;
  logic [BANKS-1:0]                                 byte_desc_err;
  logic [BANKS-1:0][4:0]                            bank_first;

  // Read words decoded by bank
  logic [BANKS-1:0][CHUNK_BYTES-1:0]                read_start;
  logic [BANKS-1:0][CHUNK_BYTES-1:0]                read_end;
  logic [BANKS-1:0][CHUNK_BYTES-1:0]                read_last_mark;
  logic [BANKS-1:0][4:0]                            read_first;
  logic [BANKS-1:0][4:0]                            read_last;
  logic [BANKS-1:0][BRTAG_BITS-1:0]                 read_brtag;
  logic [BANKS-1:0]                                 read_brvalid;
  logic [BANKS-1:0]                                 read_desc_err;

  // Mark halves and their loads
  logic                                             head_odd;
  logic                                             cur;
  logic                                             nxt;
  logic                                             head_load;
  logic                                             next_load;
  logic                                             half_leave;
  logic                                             move_one;
  logic                                             head_valid;
  logic [CHUNK_BYTES-1:0]                           head_start;
  logic [CHUNK_BYTES-1:0]                           head_end;
  logic [CHUNK_BYTES-1:0]                           head_last_mark;
  logic [4:0]                                       head_first;
  logic [4:0]                                       head_last;
  logic [BRTAG_BITS-1:0]                            head_brtag;
  logic                                             head_brvalid;
  logic                                             head_desc_err;
  logic                                             next_valid;
  logic [CHUNK_BYTES-1:0]                           next_start;
  logic [CHUNK_BYTES-1:0]                           next_end;
  logic [CHUNK_BYTES-1:0]                           next_last_mark;
  logic [4:0]                                       next_first;
  logic [4:0]                                       next_last;
  logic [BRTAG_BITS-1:0]                            next_brtag;
  logic                                             next_brvalid;
  logic                                             next_desc_err;

  logic [BANKS-1:0][CHUNK_BYTES-1:0][7:0]           bank_byte;
  logic [BANKS-1:0][CHUNK_BYTES-1:0]                bank_err;
  logic [BANKS-1:0]                                 bank_desc_err;

  // Bank of the next chunk written
  // The write side writes chunks in order from chunk 0 after reset, so the parity of the tail
  // follows from wr_fire alone.
  always_ff @(posedge clk) begin
    if (rst) begin
      tail_odd <= 1'b0;
    end else if (wr_fire) begin
      tail_odd <= ~tail_odd;
    end
  end

  assign bank_write[0] = wr_fire & ~tail_odd;
  assign bank_write[1] = wr_fire & tail_odd;

  // Per bank: read control, mark decode and byte half
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    ibq_bank_read u_bank_read (
      .clk       (clk),
      .rst       (rst),
      .stall     (stall),
      .write     (bank_write[b]),
      .load      (bank_load[b]),
      .rd_word   (rd_data[b][BYTE_MACROS-1:0]),
      .rd_desc_err (read_desc_err[b]),
      .rd_addr   (rd_addr[b]),
      .rd_en     (rd_en[b]),
      .fresh     (fresh[b]),
      .byte_load (byte_load[b]),
      .byte_lane (byte_lane[b]),
      .byte_desc_err (byte_desc_err[b])
    );

    ibq_mark_decode u_mark_decode (
      .rd_word    (rd_data[b]),
      .start_mark (read_start[b]),
      .end_mark   (read_end[b]),
      .last_mark  (read_last_mark[b]),
      .first      (read_first[b]),
      .last       (read_last[b]),
      .brtag      (read_brtag[b]),
      .brvalid    (read_brvalid[b]),
      .desc_err   (read_desc_err[b])
    );

    ibq_byte_half u_byte_half (
      .clk  (clk),
      .rst  (rst),
      .load (byte_load[b]),
      .lane          (byte_lane[b]),
      .lane_desc_err (byte_desc_err[b]),
      .data          (bank_byte[b]),
      .err           (bank_err[b]),
      .desc_err      (bank_desc_err[b])
    );

    assign bank_first[b] = read_first[b];
  end

  // Mark half sources
  // Each half loads from its own bank's read. When the head moves on by one chunk, the head half
  // takes the next half's chunk and the next half the head bank's read.
  assign cur = head_odd;
  assign nxt = ~head_odd;

  ibq_mark_half u_head_half (
    .clk                (clk),
    .rst                (rst),
    .stall              (stall),
    .load               (head_load),
    .leave              (half_leave),
    .take_source_1      (move_one),
    .source_0_start     (read_start[cur]),
    .source_0_end       (read_end[cur]),
    .source_0_last_mark (read_last_mark[cur]),
    .source_0_first     (read_first[cur]),
    .source_0_last      (read_last[cur]),
    .source_0_brtag     (read_brtag[cur]),
    .source_0_brvalid   (read_brvalid[cur]),
    .source_0_desc_err  (read_desc_err[cur]),
    .source_1_start     (next_start),
    .source_1_end       (next_end),
    .source_1_last_mark (next_last_mark),
    .source_1_first     (next_first),
    .source_1_last      (next_last),
    .source_1_brtag     (next_brtag),
    .source_1_brvalid   (next_brvalid),
    .source_1_desc_err  (next_desc_err),
    .valid              (head_valid),
    .start_mark         (head_start),
    .end_mark           (head_end),
    .last_mark          (head_last_mark),
    .first              (head_first),
    .last               (head_last),
    .brtag              (head_brtag),
    .brvalid            (head_brvalid),
    .desc_err           (head_desc_err)
  );

  ibq_mark_half u_next_half (
    .clk                (clk),
    .rst                (rst),
    .stall              (stall),
    .load               (next_load),
    .leave              (half_leave),
    .take_source_1      (move_one),
    .source_0_start     (read_start[nxt]),
    .source_0_end       (read_end[nxt]),
    .source_0_last_mark (read_last_mark[nxt]),
    .source_0_first     (read_first[nxt]),
    .source_0_last      (read_last[nxt]),
    .source_0_brtag     (read_brtag[nxt]),
    .source_0_brvalid   (read_brvalid[nxt]),
    .source_0_desc_err  (read_desc_err[nxt]),
    .source_1_start     (read_start[cur]),
    .source_1_end       (read_end[cur]),
    .source_1_last_mark (read_last_mark[cur]),
    .source_1_first     (read_first[cur]),
    .source_1_last      (read_last[cur]),
    .source_1_brtag     (read_brtag[cur]),
    .source_1_brvalid   (read_brvalid[cur]),
    .source_1_desc_err  (read_desc_err[cur]),
    .valid              (next_valid),
    .start_mark         (next_start),
    .end_mark           (next_end),
    .last_mark          (next_last_mark),
    .first              (next_first),
    .last               (next_last),
    .brtag              (next_brtag),
    .brvalid            (next_brvalid),
    .desc_err           (next_desc_err)
  );

  ibq_head_loop #(
    .WINDOW_BYTES (WINDOW_BYTES)
  ) u_head_loop (
    .clk             (clk),
    .rst             (rst),
    .stall           (stall),
    .slot_limit      (slot_limit),
    .fresh           (fresh),
    .bank_first      (bank_first),
    .head_valid      (head_valid),
    .head_start      (head_start),
    .head_end        (head_end),
    .head_last_mark  (head_last_mark),
    .head_first      (head_first),
    .head_last       (head_last),
    .head_brtag      (head_brtag),
    .head_brvalid    (head_brvalid),
    .head_desc_err   (head_desc_err),
    .next_valid      (next_valid),
    .next_start      (next_start),
    .next_end        (next_end),
    .next_last_mark  (next_last_mark),
    .next_first      (next_first),
    .next_last       (next_last),
    .next_brtag      (next_brtag),
    .next_brvalid    (next_brvalid),
    .next_desc_err   (next_desc_err),
    .head_odd        (head_odd),
    .bank_load       (bank_load),
    .head_load       (head_load),
    .next_load       (next_load),
    .half_leave      (half_leave),
    .move_one        (move_one),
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

  // Window ring: ring byte {b, j} is byte j of bank b's byte half
  assign ring_byte = bank_byte;
  assign ring_err = bank_err;
  assign ring_desc_err = bank_desc_err;

endmodule
