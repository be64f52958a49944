// Register station of the resolved-branch update bus
module ibq_station #(
  parameter int WIDTH = 192
) (
  input  logic             clk,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  // The branch unit holds in_valid low through its own reset, which flushes
  // the valid register, so neither register has a reset of this block.
  always_ff @(posedge clk) begin
    out_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      out_data <= in_data;
    end
  end

endmodule
