// Behavioural model of the fakeregfile_32x46 macro, with the ports of its LEF and Liberty
module fakeregfile_32x46 (
  output logic [45:0] rdata_out,
  input  logic [4:0]  raddr_in,
  input  logic        ren_in,
  input  logic [45:0] wdata_in,
  input  logic [4:0]  waddr_in,
  input  logic        wen_in,
  input  logic [45:0] wmask_in,
  input  logic        rclk,
  input  logic        wclk
);

  logic [45:0] mem [32];

  // Write
  // An unknown enable, or an unknown address with the enable set, corrupts the whole array.
  // The design writes whole words, so a partial mask is flagged rather than modelled.
  always @(posedge wclk) begin
    if ($isunknown(wen_in) || (wen_in && $isunknown(waddr_in))) begin
      for (int i = 0; i < 32; i++) begin
        mem[i] <= 'x;
      end
    end else if (wen_in) begin
      mem[waddr_in] <= wdata_in;
      if (wmask_in != {46{1'b1}}) begin
        $error("fakeregfile_32x46 %m: partial write mask %h", wmask_in);
      end
    end
  end

  // Read
  // Read data is unknown when the read is disabled and when the same edge writes the word.
  always @(posedge rclk) begin
    if (ren_in !== 1'b1) begin
      rdata_out <= 'x;
    end else if (wen_in !== 1'b0 && (waddr_in === raddr_in || $isunknown(waddr_in))) begin
      rdata_out <= 'x;
    end else begin
      rdata_out <= mem[raddr_in];
    end
  end

endmodule
