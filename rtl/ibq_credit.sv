// Credit return to predecode.
// After the synchronous reset ends, the block waits CREDIT_DELAY cycles and then grants the
// 64 entries as credits, one per cycle, from a pending counter preset to 64. Every entry that
// the read side frees adds one to the counter, so a burst of frees returns over later cycles.
module ibq_credit
  import ibq_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic [1:0] free_count,
  output logic       chk_credit
);

  localparam int DELAY_BITS = $clog2(CREDIT_DELAY + 1);
  localparam int PENDING_BITS = $clog2(CREDIT_INITIAL + 1);

  logic [DELAY_BITS-1:0]   delay_count;
  logic                    delay_running;
  logic                    delay_load;
  logic [DELAY_BITS-1:0]   delay_next;
  logic [PENDING_BITS-1:0] pending;
  logic                    grant;
  logic                    pending_load;
  logic [PENDING_BITS-1:0] pending_next;
  logic                    credit_out;

  // Start delay
  // The counter is preset at the reset edges and reaches zero CREDIT_DELAY - 1 edges after
  // rst falls, so the first credit is high CREDIT_DELAY cycles after the first cycle without rst.
  assign delay_running = delay_count != '0;
  assign delay_load = delay_running | rst;
  assign delay_next = rst ? DELAY_BITS'(CREDIT_DELAY - 1) : delay_count - 1'b1;

  always_ff @(posedge clk) begin
    if (delay_load) begin
      delay_count <= delay_next;
    end
  end

  // Pending credits
  assign grant = ~delay_running & (pending != '0);
  assign pending_load = grant | (free_count != 2'd0) | rst;
  assign pending_next = rst ? PENDING_BITS'(CREDIT_INITIAL) : pending + PENDING_BITS'(free_count) - PENDING_BITS'(grant);

  always_ff @(posedge clk) begin
    if (pending_load) begin
      pending <= pending_next;
    end
  end

  // Credit output register
  // The register clears only at the edge that ends the first reset cycle, so the output is gated
  // with rst as well.
  always_ff @(posedge clk) begin
    credit_out <= grant & ~rst;
  end

  assign chk_credit = credit_out & ~rst;

endmodule
