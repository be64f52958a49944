// Reset synchronizer: asynchronous active-low pin to a synchronous active-high reset
module ibq_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst
);

  // No asynchronous reset on these flops because no ASAP7 scan flop has one.
  // Assertion and release both take two edges.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
  end

  assign rst = ~stage2 & ~scan_mode;

endmodule
