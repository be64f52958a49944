// Slot output register at the south pins, the group poisoning rule and the machine-check pulse.
// A group error that no slot's own bytes explain poisons slot 0, or makes the group error-only
// when it has no slot. mchk_err is registered because slot_ready arrives too late in the cycle
// to reach an output in the same cycle.
module ibq_slot_out
  import ibq_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   load,
  input  logic                                   slot_ready,
  input  logic [SLOTS-1:0]                       x2_valid,
  input  logic [SLOTS-1:0][SLOT_BYTES-1:0][7:0]  x2_byte,
  input  logic [SLOTS-1:0]                       x2_poison,
  input  logic [SLOTS-1:0][LEN_BITS-1:0]         x2_len,
  input  logic [SLOTS-1:0]                       x2_brvalid,
  input  logic [SLOTS-1:0][BRTAG_BITS-1:0]       x2_brtag,
  input  logic                                   x2_group_err,
  output logic [SLOTS-1:0]                       slot_valid,
  output logic [SLOTS-1:0][SLOT_BYTES-1:0][7:0]  slot_bytes,
  output logic [SLOTS-1:0][LEN_BITS-1:0]         slot_len,
  output logic [SLOTS-1:0]                       slot_poison,
  output logic [SLOTS-1:0]                       slot_brvalid,
  output logic [SLOTS-1:0][BRTAG_BITS-1:0]       slot_brtag,
  output logic                                   mchk_err
);

  logic [SLOTS-1:0] out_valid;
  logic             group_has_slot;
  logic             group_unexplained;
  logic [SLOTS-1:0] group_poison;
  logic             group_error_only;
  logic             out_error_only;
  logic             out_poisoned;

  // Group poisoning rule
  // Valid slots are 0..n-1, so slot 0 tells whether the group has a slot.
  assign group_has_slot = x2_valid[0];
  assign group_unexplained = x2_group_err & ~(|x2_poison);

  always_comb begin
    group_poison = x2_poison;
    group_poison[0] = x2_poison[0] | (group_unexplained & group_has_slot);
  end

  assign group_error_only = group_unexplained & ~group_has_slot;

  // OUT register
  always_ff @(posedge clk) begin
    if (load) begin
      if (rst) begin
        out_valid <= '0;
        slot_poison <= '0;
        out_error_only <= 1'b0;
      end else begin
        out_valid <= x2_valid;
        slot_poison <= group_poison;
        out_error_only <= group_error_only;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      slot_bytes <= x2_byte;
      slot_len <= x2_len;
      slot_brvalid <= x2_brvalid;
      slot_brtag <= x2_brtag;
    end
  end

  // Valid at the pins
  // The synchronous reset clears OUT at the edge that ends the first reset cycle, so the valids
  // are gated with rst to keep a group from transferring in that cycle.
  assign slot_valid = out_valid & {SLOTS{~rst}};

  // Machine-check pulse
  // Poison is set on valid slots only, so a poisoned group at OUT transfers when slot_ready is
  // high. An error-only group has no valid slot, never stalls and leaves OUT after one cycle.
  assign out_poisoned = |slot_poison;

  always_ff @(posedge clk) begin
    if (rst) begin
      mchk_err <= 1'b0;
    end else begin
      mchk_err <= out_error_only | (out_poisoned & slot_ready);
    end
  end

endmodule
