// Marks and descriptor of one bank's read data, masked to the chunk's valid bytes, with the
// descriptor parity check
module ibq_mark_decode
  import ibq_pkg::*;
(
  // Data bits and unused descriptor bits are not read here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [MACROS-1:0][WORD_BITS-1:0]  rd_word,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [CHUNK_BYTES-1:0]            start_mark,
  output logic [CHUNK_BYTES-1:0]            end_mark,
  output logic [CHUNK_BYTES-1:0]            last_mark,
  output logic [4:0]                        first,
  output logic [4:0]                        last,
  output logic [BRTAG_BITS-1:0]             brtag,
  output logic                              brvalid,
  output logic                              desc_err
);

  logic [DESC_BITS-1:0]    desc;
  logic [CHUNK_BYTES-1:0]  in_range;

  assign desc = rd_word[DESC_MACRO][DESC_BITS-1:0];
  assign first = desc[DESC_FIRST_LSB +: 5];
  assign last = desc[DESC_LAST_LSB +: 5];
  assign brtag = desc[DESC_BRTAG_LSB +: BRTAG_BITS];
  assign brvalid = desc[DESC_BRVALID_BIT];
  assign desc_err = ^desc;

  // Marks of valid bytes only; the last valid byte as a one-hot, empty when first > last
  always_comb begin
    for (int k = 0; k < CHUNK_BYTES; k++) begin
      in_range[k] = (5'(k) >= first) && (5'(k) <= last);
      last_mark[k] = (5'(k) == last) && (first <= last);
    end
  end

  for (genvar k = 0; k < CHUNK_BYTES; k++) begin : g_byte
    assign start_mark[k] = rd_word[k / LANES][LANE_BITS * (k % LANES) + LANE_START_BIT] & in_range[k];
    assign end_mark[k] = rd_word[k / LANES][LANE_BITS * (k % LANES) + LANE_END_BIT] & in_range[k];
  end

endmodule
