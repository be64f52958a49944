// Compaction stage X1 of one slot: the 8-byte-aligned ring span that holds the slot's 15 bytes,
// and the descriptor check results of the chunks that the slot comes from
module ibq_compact_x1
  import ibq_pkg::*;
#(
  localparam int OFFSET_BITS = $clog2(RING_BYTES),
  localparam int SHIFT_BITS = 3,
  localparam int ALIGN_BYTES = 1 << SHIFT_BITS,
  localparam int BASES = RING_BYTES / ALIGN_BYTES,
  localparam int SPAN_BYTES = SLOT_BYTES + ALIGN_BYTES - 1
)
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            load,
  input  logic                            sc_valid,
  input  logic [OFFSET_BITS-1:0]          sc_offset,
  input  logic [LEN_BITS-1:0]             sc_len,
  input  logic                            sc_end_odd,
  input  logic                            sc_brvalid,
  input  logic [BRTAG_BITS-1:0]           sc_brtag,
  input  logic [RING_BYTES-1:0][7:0]      ring_byte,
  input  logic [RING_BYTES-1:0]           ring_err,
  input  logic [1:0]                      ring_desc_err,
  output logic                            x1_valid,
  output logic [SPAN_BYTES-1:0][7:0]      x1_span_byte,
  output logic [SPAN_BYTES-1:0]           x1_span_err,
  output logic [SHIFT_BITS-1:0]           x1_shift,
  output logic [LEN_BITS-1:0]             x1_len,
  output logic                            x1_desc_err,
  output logic                            x1_brvalid,
  output logic [BRTAG_BITS-1:0]           x1_brtag
);

  logic [BASES-1:0]           base_select;
  logic [SPAN_BYTES-1:0][7:0] span_byte;
  logic [SPAN_BYTES-1:0]      span_err;
  logic                       desc_err;

  // Span base
  // The high offset bits pick one of eight 8-byte-aligned bases, decoded once per slot.
  always_comb begin
    for (int b = 0; b < BASES; b++) begin
      base_select[b] = (sc_offset[OFFSET_BITS-1:SHIFT_BITS] == (OFFSET_BITS - SHIFT_BITS)'(b));
    end
  end

  // Span selection
  // Written as an AND-OR over the decoded bases, which maps to fewer cells than an indexed
  // select. The span wraps at the end of the ring.
  always_comb begin
    for (int j = 0; j < SPAN_BYTES; j++) begin
      span_byte[j] = '0;
      span_err[j] = 1'b0;
      for (int b = 0; b < BASES; b++) begin
        span_byte[j] = span_byte[j] | ({8{base_select[b]}} & ring_byte[(b * ALIGN_BYTES + j) % RING_BYTES]);
        span_err[j] = span_err[j] | (base_select[b] & ring_err[(b * ALIGN_BYTES + j) % RING_BYTES]);
      end
    end
  end

  // Descriptor errors
  // A slot comes from the chunk of its end mark and, when it has bytes, from the chunk of its first
  // byte. A malformed slot's offset can lie outside its chunk, so only its end mark counts.
  assign desc_err = ring_desc_err[sc_end_odd] | ((sc_len != '0) & ring_desc_err[sc_offset[OFFSET_BITS-1]]);

  // X1 register
  always_ff @(posedge clk) begin
    if (load) begin
      if (rst) begin
        x1_valid <= 1'b0;
      end else begin
        x1_valid <= sc_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      x1_span_byte <= span_byte;
      x1_span_err <= span_err;
      x1_shift <= sc_offset[SHIFT_BITS-1:0];
      x1_len <= sc_len;
      x1_desc_err <= desc_err;
      x1_brvalid <= sc_brvalid;
      x1_brtag <= sc_brtag;
    end
  end

endmodule
