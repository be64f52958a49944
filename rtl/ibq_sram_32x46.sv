// Queue memory wrapper: one 32x46 1R1W register file on the core clock
module ibq_sram_32x46 (
  input  logic        clk,
  input  logic        wr_en,
  input  logic [4:0]  wr_addr,
  input  logic [45:0] wr_data,
  input  logic        rd_en,
  input  logic [4:0]  rd_addr,
  output logic [45:0] rd_data
);

  fakeregfile_32x46 u_macro (
    .rdata_out (rd_data),
    .raddr_in  (rd_addr),
    .ren_in    (rd_en),
    .wdata_in  (wr_data),
    .waddr_in  (wr_addr),
    .wen_in    (wr_en),
    .wmask_in  ({46{1'b1}}),
    .rclk      (clk),
    .wclk      (clk)
  );

endmodule
