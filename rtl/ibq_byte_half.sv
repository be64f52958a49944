// Byte half of one bank: the data bytes of the chunk in the mark half, an error flag per byte
// from the parity check of its 11-bit lane, and the chunk's descriptor check result
module ibq_byte_half
  import ibq_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   load,
  input  logic [CHUNK_BYTES-1:0][LANE_BITS-1:0]  lane,
  input  logic                                   lane_desc_err,
  output logic [CHUNK_BYTES-1:0][7:0]            data,
  output logic [CHUNK_BYTES-1:0]                 err,
  output logic                                   desc_err
);

  logic [CHUNK_BYTES-1:0][7:0]  lane_data;
  logic [CHUNK_BYTES-1:0]       lane_err;

  // Even parity over data, marks and parity bit
  for (genvar k = 0; k < CHUNK_BYTES; k++) begin : g_lane
    assign lane_data[k] = lane[k][LANE_DATA_LSB +: 8];
    assign lane_err[k] = ^lane[k];
  end

  always_ff @(posedge clk) begin
    if (load) begin
      data <= lane_data;
    end
  end

  // The flags reset so that no unknown error reaches the compaction stage before the first load
  always_ff @(posedge clk) begin
    if (rst) begin
      err <= '0;
      desc_err <= 1'b0;
    end else if (load) begin
      err <= lane_err;
      desc_err <= lane_desc_err;
    end
  end

endmodule
