// Clock gate as synthesis inserts it, open in scan shift and in test mode
module ibq_clock_gate_scan (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  input  logic scan_mode,
  output logic gated_clk
);

  // Every copy of this OR sees the same two top ports, so opt_merge leaves
  // one OR gate and one test-enable net for all clock gates after flattening.
  ibq_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en | scan_mode),
    .gated_clk   (gated_clk)
  );

endmodule
