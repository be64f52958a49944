// Compaction network and slot output. Each slot takes its 15 bytes from the 64-byte window ring
// by its absolute ring offset in two stages: X1 selects an 8-byte-aligned span of 22 bytes by
// the high offset bits, X2 shifts the span by the low bits and checks the bytes' error flags,
// and OUT holds the group at the south pins. A group at OUT that decode does not take holds
// X1, X2 and OUT, and the stall output holds the read side with them.
module ibq_compact
  import ibq_pkg::*;
#(
  localparam int OFFSET_BITS = $clog2(RING_BYTES),
  localparam int SHIFT_BITS = 3,
  localparam int SPAN_BYTES = SLOT_BYTES + (1 << SHIFT_BITS) - 1
)
(
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   slot_ready,
  input  logic [RING_BYTES-1:0][7:0]             ring_byte,
  input  logic [RING_BYTES-1:0]                  ring_err,
  input  logic [BANKS-1:0]                       ring_desc_err,
  input  logic                                   sc_valid,
  input  logic [SLOTS-1:0]                       sc_slot_valid,
  input  logic [SLOTS-1:0][OFFSET_BITS-1:0]      sc_slot_off,
  input  logic [SLOTS-1:0][LEN_BITS-1:0]         sc_slot_len,
  input  logic [SLOTS-1:0]                       sc_slot_end_odd,
  input  logic [SLOTS-1:0]                       sc_slot_brvalid,
  input  logic [SLOTS-1:0][BRTAG_BITS-1:0]       sc_slot_brtag,
  input  logic [RING_BYTES-1:0]                  sc_pass_mask,
  input  logic                                   sc_desc_err,
  output logic                                   stall,
  output logic [SLOTS-1:0]                       slot_valid,
  output logic [SLOTS-1:0][SLOT_BYTES-1:0][7:0]  slot_bytes,
  output logic [SLOTS-1:0][LEN_BITS-1:0]         slot_len,
  output logic [SLOTS-1:0]                       slot_poison,
  output logic [SLOTS-1:0]                       slot_brvalid,
  output logic [SLOTS-1:0][BRTAG_BITS-1:0]       slot_brtag,
  output logic                                   mchk_err
);

  logic                                  out_idle;
  logic                                  load;
  logic [SLOTS-1:0]                      sc_slot_taken;
  logic                                  sc_group_err;
  logic                                  x1_group_err;
  logic                                  x2_group_err;

  logic [SLOTS-1:0]                      x1_valid;
  logic [SLOTS-1:0][SPAN_BYTES-1:0][7:0] x1_span_byte;
  logic [SLOTS-1:0][SPAN_BYTES-1:0]      x1_span_err;
  logic [SLOTS-1:0][SHIFT_BITS-1:0]      x1_shift;
  logic [SLOTS-1:0][LEN_BITS-1:0]        x1_len;
  logic [SLOTS-1:0]                      x1_desc_err;
  logic [SLOTS-1:0]                      x1_brvalid;
  logic [SLOTS-1:0][BRTAG_BITS-1:0]      x1_brtag;

  logic [SLOTS-1:0]                      x2_valid;
  logic [SLOTS-1:0][SLOT_BYTES-1:0][7:0] x2_byte;
  logic [SLOTS-1:0]                      x2_poison;
  logic [SLOTS-1:0][LEN_BITS-1:0]        x2_len;
  logic [SLOTS-1:0]                      x2_brvalid;
  logic [SLOTS-1:0][BRTAG_BITS-1:0]      x2_brtag;

  // Stall and stage load enable
  // slot_ready arrives late in the cycle, so it meets the registered terms in a single gate
  // before the stage enables. The reset term keeps a stall from blocking a reset.
  assign out_idle = ~(|slot_valid);
  assign stall = ~out_idle & ~slot_ready;
  assign load = slot_ready | out_idle | rst;

  // Valid slots are 0..n-1
  // The group poisoning rule reads slot 0 alone to tell whether a group has a slot.
  // The implication is written as a plain expression because Icarus cannot parse |->.
  a_slots_contiguous : assert property (@(posedge clk) disable iff (rst)
    !sc_valid || ((sc_slot_valid & (sc_slot_valid + 1'b1)) == '0));

  // Group error
  assign sc_slot_taken = sc_slot_valid & {SLOTS{sc_valid}};
  assign sc_group_err = sc_valid & ((|(sc_pass_mask & ring_err)) | sc_desc_err);

  always_ff @(posedge clk) begin
    if (load) begin
      if (rst) begin
        x1_group_err <= 1'b0;
        x2_group_err <= 1'b0;
      end else begin
        x1_group_err <= sc_group_err;
        x2_group_err <= x1_group_err;
      end
    end
  end

  // Slot lanes
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    ibq_compact_x1 u_x1 (
      .clk          (clk),
      .rst          (rst),
      .load         (load),
      .sc_valid     (sc_slot_taken[i]),
      .sc_offset    (sc_slot_off[i]),
      .sc_len       (sc_slot_len[i]),
      .sc_end_odd   (sc_slot_end_odd[i]),
      .sc_brvalid   (sc_slot_brvalid[i]),
      .sc_brtag     (sc_slot_brtag[i]),
      .ring_byte    (ring_byte),
      .ring_err     (ring_err),
      .ring_desc_err (ring_desc_err),
      .x1_valid     (x1_valid[i]),
      .x1_span_byte (x1_span_byte[i]),
      .x1_span_err  (x1_span_err[i]),
      .x1_shift     (x1_shift[i]),
      .x1_len       (x1_len[i]),
      .x1_desc_err  (x1_desc_err[i]),
      .x1_brvalid   (x1_brvalid[i]),
      .x1_brtag     (x1_brtag[i])
    );

    ibq_compact_x2 u_x2 (
      .clk          (clk),
      .rst          (rst),
      .load         (load),
      .x1_valid     (x1_valid[i]),
      .x1_span_byte (x1_span_byte[i]),
      .x1_span_err  (x1_span_err[i]),
      .x1_shift     (x1_shift[i]),
      .x1_len       (x1_len[i]),
      .x1_desc_err  (x1_desc_err[i]),
      .x1_brvalid   (x1_brvalid[i]),
      .x1_brtag     (x1_brtag[i]),
      .x2_valid     (x2_valid[i]),
      .x2_byte      (x2_byte[i]),
      .x2_poison    (x2_poison[i]),
      .x2_len       (x2_len[i]),
      .x2_brvalid   (x2_brvalid[i]),
      .x2_brtag     (x2_brtag[i])
    );
  end

  // Slot output
  ibq_slot_out u_slot_out (
    .clk          (clk),
    .rst          (rst),
    .load         (load),
    .slot_ready   (slot_ready),
    .x2_valid     (x2_valid),
    .x2_byte      (x2_byte),
    .x2_poison    (x2_poison),
    .x2_len       (x2_len),
    .x2_brvalid   (x2_brvalid),
    .x2_brtag     (x2_brtag),
    .x2_group_err (x2_group_err),
    .slot_valid   (slot_valid),
    .slot_bytes   (slot_bytes),
    .slot_len     (slot_len),
    .slot_poison  (slot_poison),
    .slot_brvalid (slot_brvalid),
    .slot_brtag   (slot_brtag),
    .mchk_err     (mchk_err)
  );

endmodule
