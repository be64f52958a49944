// Mark half: start and end marks, descriptor, descriptor parity result and valid bit of one chunk
// at the head. Two halves hold the head chunk and the next chunk, in that order, so that the head
// loop reads them without a bank select. A half loads from source 0 or, when the head moves on by
// one chunk, from source 1; its chunk leaves when the head leaves the head chunk.
module ibq_mark_half
  import ibq_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       stall,
  input  logic                       load,
  input  logic                       leave,
  input  logic                       take_source_1,
  input  logic [CHUNK_BYTES-1:0]     source_0_start,
  input  logic [CHUNK_BYTES-1:0]     source_0_end,
  input  logic [CHUNK_BYTES-1:0]     source_0_last_mark,
  input  logic [4:0]                 source_0_first,
  input  logic [4:0]                 source_0_last,
  input  logic [BRTAG_BITS-1:0]      source_0_brtag,
  input  logic                       source_0_brvalid,
  input  logic                       source_0_desc_err,
  input  logic [CHUNK_BYTES-1:0]     source_1_start,
  input  logic [CHUNK_BYTES-1:0]     source_1_end,
  input  logic [CHUNK_BYTES-1:0]     source_1_last_mark,
  input  logic [4:0]                 source_1_first,
  input  logic [4:0]                 source_1_last,
  input  logic [BRTAG_BITS-1:0]      source_1_brtag,
  input  logic                       source_1_brvalid,
  input  logic                       source_1_desc_err,
  output logic                       valid,
  output logic [CHUNK_BYTES-1:0]     start_mark,
  output logic [CHUNK_BYTES-1:0]     end_mark,
  output logic [CHUNK_BYTES-1:0]     last_mark,
  output logic [4:0]                 first,
  output logic [4:0]                 last,
  output logic [BRTAG_BITS-1:0]      brtag,
  output logic                       brvalid,
  output logic                       desc_err
);

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 1'b0;
    end else if (~stall) begin
      valid <= load | (valid & ~leave);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      if (take_source_1) begin
        start_mark <= source_1_start;
        end_mark <= source_1_end;
        last_mark <= source_1_last_mark;
        first <= source_1_first;
        last <= source_1_last;
        brtag <= source_1_brtag;
        brvalid <= source_1_brvalid;
        desc_err <= source_1_desc_err;
      end else begin
        start_mark <= source_0_start;
        end_mark <= source_0_end;
        last_mark <= source_0_last_mark;
        first <= source_0_first;
        last <= source_0_last;
        brtag <= source_0_brtag;
        brvalid <= source_0_brvalid;
        desc_err <= source_0_desc_err;
      end
    end
  end

endmodule
