// Bad input of the four-state check: ibq_credit with no reset on its pending credit counter.
// Otherwise a copy of the RTL module.
module ibq_credit
  import ibq_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic [1:0] free_count,
  output logic       chk_credit
);

  localparam int DELAY_BITS = $clog2(CREDIT_DELAY + 1);
  localparam int PENDING_BITS = $clog2(CREDIT_INITIAL + 1);

  logic [DELAY_BITS-1:0]   delay_count;
  logic                    delay_running;
  logic                    delay_load;
  logic [DELAY_BITS-1:0]   delay_next;
  logic [PENDING_BITS-1:0] pending;
  logic                    grant;
  logic                    pending_load;
  logic [PENDING_BITS-1:0] pending_next;

  // Start delay
  // The counter is preset at the reset edges and reaches zero CREDIT_DELAY - 1 edges after
  // rst falls, so the first credit is high CREDIT_DELAY cycles after the first cycle without rst.
  assign delay_running = delay_count != '0;
  assign delay_load = delay_running | rst;
  assign delay_next = rst ? DELAY_BITS'(CREDIT_DELAY - 1) : delay_count - 1'b1;

  always_ff @(posedge clk) begin
    if (delay_load) begin
      delay_count <= delay_next;
    end
  end

  // Pending credits
  assign grant = ~delay_running & (pending != '0);
  assign pending_load = grant | (free_count != 2'd0);
  assign pending_next = pending + PENDING_BITS'(free_count) - PENDING_BITS'(grant);

  always_ff @(posedge clk) begin
    if (pending_load) begin
      pending <= pending_next;
    end
  end

  // Credit output register
  always_ff @(posedge clk) begin
    chk_credit <= grant & ~rst;
  end

endmodule
