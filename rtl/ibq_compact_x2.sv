// Compaction stage X2 of one slot: the slot's 15 bytes from its span and the slot's poison from
// its bytes' error flags and its chunks' descriptor checks
module ibq_compact_x2
  import ibq_pkg::*;
#(
  localparam int SHIFT_BITS = 3,
  localparam int SHIFTS = 1 << SHIFT_BITS,
  localparam int SPAN_BYTES = SLOT_BYTES + SHIFTS - 1
)
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            load,
  input  logic                            x1_valid,
  input  logic [SPAN_BYTES-1:0][7:0]      x1_span_byte,
  input  logic [SPAN_BYTES-1:0]           x1_span_err,
  input  logic [SHIFT_BITS-1:0]           x1_shift,
  input  logic [LEN_BITS-1:0]             x1_len,
  input  logic                            x1_desc_err,
  input  logic                            x1_brvalid,
  input  logic [BRTAG_BITS-1:0]           x1_brtag,
  output logic                            x2_valid,
  output logic [SLOT_BYTES-1:0][7:0]      x2_byte,
  output logic                            x2_poison,
  output logic [LEN_BITS-1:0]             x2_len,
  output logic                            x2_brvalid,
  output logic [BRTAG_BITS-1:0]           x2_brtag
);

  logic [SHIFTS-1:0]          shift_select;
  logic [SLOT_BYTES-1:0][7:0] slot_byte;
  logic [SLOT_BYTES-1:0]      slot_err;
  logic                       byte_poison;

  // Shift by the low offset bits
  always_comb begin
    for (int b = 0; b < SHIFTS; b++) begin
      shift_select[b] = (x1_shift == SHIFT_BITS'(b));
    end
  end

  always_comb begin
    for (int j = 0; j < SLOT_BYTES; j++) begin
      slot_byte[j] = '0;
      slot_err[j] = 1'b0;
      for (int b = 0; b < SHIFTS; b++) begin
        slot_byte[j] = slot_byte[j] | ({8{shift_select[b]}} & x1_span_byte[b + j]);
        slot_err[j] = slot_err[j] | (shift_select[b] & x1_span_err[b + j]);
      end
    end
  end

  // Error flags of bytes 0..len-1
  // A malformed slot (length 0) has no byte poison of its own. Its 15 bytes can reach into a half that
  // does not hold its chunk yet, and the group error already covers the bytes that it passed over.
  always_comb begin
    byte_poison = 1'b0;
    for (int j = 0; j < SLOT_BYTES; j++) begin
      if (LEN_BITS'(j) < x1_len) begin
        byte_poison = byte_poison | slot_err[j];
      end
    end
  end

  // X2 register
  always_ff @(posedge clk) begin
    if (load) begin
      if (rst) begin
        x2_valid <= 1'b0;
        x2_poison <= 1'b0;
      end else begin
        x2_valid <= x1_valid;
        x2_poison <= x1_valid & (byte_poison | x1_desc_err);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      x2_byte <= slot_byte;
      x2_len <= x1_len;
      x2_brvalid <= x1_brvalid;
      x2_brtag <= x1_brtag;
    end
  end

endmodule
