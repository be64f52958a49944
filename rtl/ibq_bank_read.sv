// Read control of one bank and the hold register of its byte lanes.
// The bank reads the word of its next chunk at every edge once that chunk is written, and the
// fresh flag says that the read data holds it. The mark half loads from a fresh read; at that
// edge the bank reads the same word again and the address moves on, so the byte half loads the
// word one edge later. When that edge is stalled, the hold register keeps the word and the byte
// half loads from it at the first edge after the stall.
module ibq_bank_read
  import ibq_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   stall,
  input  logic                                   write,
  input  logic                                   load,
  // Bits 45:44 of a byte word are written 0 and not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [BYTE_MACROS-1:0][WORD_BITS-1:0]  rd_word,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                                   rd_desc_err,
  output logic [BANK_ADDR_BITS-1:0]              rd_addr,
  output logic                                   rd_en,
  output logic                                   fresh,
  output logic                                   byte_load,
  output logic [CHUNK_BYTES-1:0][LANE_BITS-1:0]  byte_lane,
  output logic                                   byte_desc_err
);

  logic [BANK_ADDR_BITS:0]                written;
  logic [BANK_ADDR_BITS:0]                loaded;
  logic [BANK_ADDR_BITS:0]                pending;
  logic                                   due;
  logic                                   held;
  logic [CHUNK_BYTES-1:0][LANE_BITS-1:0]  read_lane;
  logic [CHUNK_BYTES-1:0][LANE_BITS-1:0]  hold_lane;
  logic                                   hold_desc_err;

  // Byte lanes of the read words
  for (genvar k = 0; k < CHUNK_BYTES; k++) begin : g_lane
    assign read_lane[k] = rd_word[k / LANES][LANE_BITS * (k % LANES) +: LANE_BITS];
  end

  // Chunks written and chunks loaded, modulo twice the bank's words
  // The load comes late from the head loop, so it only enables a counter. The word address of
  // the next chunk is the count of chunks loaded.
  always_ff @(posedge clk) begin
    if (rst) begin
      written <= '0;
    end else if (write) begin
      written <= written + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      loaded <= '0;
    end else if (load) begin
      loaded <= loaded + 1'b1;
    end
  end

  assign pending = written - loaded;
  assign rd_addr = loaded[BANK_ADDR_BITS-1:0];
  assign rd_en = pending != '0;

  // Fresh read data
  // At a load edge the bank reads the loaded word again for the byte half, so the data after
  // that edge is not the next chunk.
  always_ff @(posedge clk) begin
    if (rst) begin
      fresh <= 1'b0;
    end else begin
      fresh <= rd_en & ~load;
    end
  end

  // Byte half load due one edge after the mark half
  always_ff @(posedge clk) begin
    if (rst) begin
      due <= 1'b0;
    end else begin
      due <= load;
    end
  end

  // Hold register for a stalled byte load
  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 1'b0;
    end else begin
      held <= stall & (held | due);
    end
  end

  always_ff @(posedge clk) begin
    if (stall & due) begin
      hold_lane <= read_lane;
      hold_desc_err <= rd_desc_err;
    end
  end

  assign byte_load = ~stall & (due | held);
  assign byte_lane = held ? hold_lane : read_lane;
  assign byte_desc_err = held ? hold_desc_err : rd_desc_err;

  // Checks
  a_load_written : assert property (@(posedge clk) disable iff (rst) !load || rd_en);
  // The reset synchronizer's flops have no reset, so rst is unknown until the pin's low level has
  // passed both of them, and an unknown rst disables this check as a high one does.
  a_pending_range : assert property (@(posedge clk) disable iff (rst !== 1'b0) pending <= (BANK_ADDR_BITS + 1)'(CHUNK_BYTES));
  a_one_byte_source : assert property (@(posedge clk) disable iff (rst) !(due && held));

endmodule
