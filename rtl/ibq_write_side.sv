// Chunk input register, parity generation and the write of the tail entry.
// A chunk sampled at E1 is written at E2 into bank tail[0], word tail[5:1], as eight byte words
// and one descriptor word with even parity per lane. The error injector, armed by a request from
// the configuration logic, flips one stored bit of the next chunk written, once.
module ibq_write_side
  import ibq_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                chk_valid,
  input  logic [255:0]                        chk_data,
  input  logic [31:0]                         chk_start,
  input  logic [31:0]                         chk_end,
  input  logic [4:0]                          chk_first,
  input  logic [4:0]                          chk_last,
  input  logic [7:0]                          chk_brtag,
  input  logic                                chk_brvalid,
  input  logic                                inj_req,
  input  logic [3:0]                          inj_macro,
  input  logic [5:0]                          inj_bit,
  output logic                                wr_fire,
  output logic [1:0]                          wr_en,
  output logic [4:0]                          wr_addr,
  output logic [MACROS-1:0][WORD_BITS-1:0]    wr_data
);

  logic         in_valid;
  logic [255:0] in_data;
  logic [31:0]  in_start;
  logic [31:0]  in_end;
  logic [4:0]   in_first;
  logic [4:0]   in_last;
  logic [7:0]   in_brtag;
  logic         in_brvalid;

  logic [ENTRY_BITS-1:0] tail;
  logic                  tail_load;
  logic [ENTRY_BITS-1:0] tail_next;

  logic [MACROS-1:0][WORD_BITS-1:0] word;
  logic [DESC_BITS-2:0]             descriptor;

  logic       inj_armed;
  logic       inj_armed_load;
  logic       inj_armed_next;
  logic [3:0] inj_armed_macro;
  logic [5:0] inj_armed_bit;

  // IN register
  // chk_valid is ignored while rst is high.
  always_ff @(posedge clk) begin
    in_valid <= chk_valid & ~rst;
  end

  always_ff @(posedge clk) begin
    if (chk_valid) begin
      in_data <= chk_data;
      in_start <= chk_start;
      in_end <= chk_end;
      in_first <= chk_first;
      in_last <= chk_last;
      in_brtag <= chk_brtag;
      in_brvalid <= chk_brvalid;
    end
  end

  // Byte words with lane parity
  for (genvar m = 0; m < BYTE_MACROS; m++) begin : g_byte_word
    for (genvar j = 0; j < LANES; j++) begin : g_lane
      localparam int BYTE_INDEX = LANES * m + j;

      assign word[m][LANE_BITS*j + LANE_DATA_LSB +: 8] = in_data[8*BYTE_INDEX +: 8];
      assign word[m][LANE_BITS*j + LANE_START_BIT] = in_start[BYTE_INDEX];
      assign word[m][LANE_BITS*j + LANE_END_BIT] = in_end[BYTE_INDEX];
      assign word[m][LANE_BITS*j + LANE_PARITY_BIT] = ^{in_end[BYTE_INDEX], in_start[BYTE_INDEX], in_data[8*BYTE_INDEX +: 8]};
    end
    assign word[m][WORD_BITS-1:LANES*LANE_BITS] = '0;
  end

  // Descriptor word with its parity
  assign descriptor = {in_brvalid, in_brtag, in_last, in_first};

  assign word[DESC_MACRO][DESC_FIRST_LSB +: 5] = in_first;
  assign word[DESC_MACRO][DESC_LAST_LSB +: 5] = in_last;
  assign word[DESC_MACRO][DESC_BRTAG_LSB +: BRTAG_BITS] = in_brtag;
  assign word[DESC_MACRO][DESC_BRVALID_BIT] = in_brvalid;
  assign word[DESC_MACRO][DESC_PARITY_BIT] = ^descriptor;
  assign word[DESC_MACRO][WORD_BITS-1:DESC_BITS] = '0;

  // Tail entry write at the next edge
  assign wr_fire = in_valid;
  assign wr_en[0] = in_valid & ~tail[0];
  assign wr_en[1] = in_valid & tail[0];
  assign wr_addr = tail[ENTRY_BITS-1:1];

  assign tail_load = wr_fire | rst;
  assign tail_next = rst ? '0 : tail + 1'b1;

  always_ff @(posedge clk) begin
    if (tail_load) begin
      tail <= tail_next;
    end
  end

  // Error injector
  // A request arms the injector and latches its target. The next chunk written stores the
  // target bit inverted, after parity generation, and the injector disarms. A new request
  // replaces one that has not yet been used.
  assign inj_armed_load = inj_req | wr_fire | rst;
  assign inj_armed_next = ~rst & inj_req;

  always_ff @(posedge clk) begin
    if (inj_armed_load) begin
      inj_armed <= inj_armed_next;
    end
  end

  always_ff @(posedge clk) begin
    if (inj_req) begin
      inj_armed_macro <= inj_macro;
      inj_armed_bit <= inj_bit;
    end
  end

  for (genvar m = 0; m < MACROS; m++) begin : g_inject
    for (genvar k = 0; k < WORD_BITS; k++) begin : g_bit
      assign wr_data[m][k] = word[m][k] ^ (inj_armed & (inj_armed_macro == 4'(m)) & (inj_armed_bit == 6'(k)));
    end
  end

endmodule
