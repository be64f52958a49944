// Core side of the configuration crossing.
// Each handshake round takes the ring's SLOT_LIMIT and ERR_INJECT when the synchronized request
// is seen, and acknowledges one cycle later with a snapshot of the error count and whether an
// injection was taken. The injector request is issued when the request is seen low again, that
// is after the ring side has cleared its arm, so a reset of either side never replays it.
module ibq_cfg_core
  import ibq_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        req_async,
  input  logic [3:0]  limit_async,
  input  logic        inj_arm_async,
  input  logic [3:0]  inj_macro_async,
  input  logic [5:0]  inj_bit_async,
  input  logic        mchk_err,
  output logic        ack,
  output logic [15:0] count,
  output logic        inj_taken,
  output logic [3:0]  slot_limit,
  output logic        inj_req,
  output logic [3:0]  inj_macro,
  output logic [5:0]  inj_bit
);

  logic       req;
  logic [3:0] limit;
  logic       inj_arm;
  logic [3:0] inj_macro_sync;
  logic [5:0] inj_bit_sync;

  logic        capture;
  logic        raise;
  logic        release_ack;
  logic        captured;
  logic        captured_load;
  logic        captured_next;
  logic        ack_load;
  logic        ack_next;
  logic        slot_limit_load;
  logic [3:0]  slot_limit_next;
  logic [15:0] error_count;
  logic        error_count_load;
  logic [15:0] error_count_next;

  // Synchronizers
  ibq_sync #(.WIDTH(1)) u_sync_req (
    .clk (clk),
    .d   (req_async),
    .q   (req)
  );

  ibq_sync #(.WIDTH(15)) u_sync_data (
    .clk (clk),
    .d   ({limit_async, inj_arm_async, inj_macro_async, inj_bit_async}),
    .q   ({limit, inj_arm, inj_macro_sync, inj_bit_sync})
  );

  // Handshake
  // The ring side holds its data stable from one ring cycle before req rises until it sees ack
  // fall, so the synchronized data is settled whenever the synchronized req is high.
  assign capture = req & ~captured & ~ack;
  assign raise = captured & ~ack;
  assign release_ack = ack & ~req;

  assign captured_load = capture | raise | rst;
  assign captured_next = ~rst & capture;

  always_ff @(posedge clk) begin
    if (captured_load) begin
      captured <= captured_next;
    end
  end

  assign ack_load = raise | release_ack | rst;
  assign ack_next = ~rst & raise;

  always_ff @(posedge clk) begin
    if (ack_load) begin
      ack <= ack_next;
    end
  end

  // Taken configuration
  assign slot_limit_load = capture | rst;
  assign slot_limit_next = rst ? CORE_SLOT_LIMIT_RESET : limit;

  always_ff @(posedge clk) begin
    if (slot_limit_load) begin
      slot_limit <= slot_limit_next;
    end
  end

  // The acknowledge data has no reset, so it stays stable for the ring side through a core
  // reset that drops ack.
  always_ff @(posedge clk) begin
    if (capture) begin
      inj_taken <= inj_arm;
      inj_macro <= inj_macro_sync;
      inj_bit <= inj_bit_sync;
      count <= error_count;
    end
  end

  // One-shot injector request
  always_ff @(posedge clk) begin
    inj_req <= release_ack & inj_taken & ~rst;
  end

  // Error count, saturating
  assign error_count_load = (mchk_err & (error_count != 16'hffff)) | rst;
  assign error_count_next = rst ? '0 : error_count + 1'b1;

  always_ff @(posedge clk) begin
    if (error_count_load) begin
      error_count <= error_count_next;
    end
  end

endmodule
