// Configuration ring agent: drives messages, checks each forwarded one and keeps the expected registers
`timescale 1ns/1ps
module ibq_ring_agent (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [5:0]  node_id,
  output logic        ring_in_valid,
  output logic [31:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [31:0] ring_out_data
);

  // Reset synchronizer depth of the ring domain: a message is taken from the
  // third rising edge after ring_rst_n rises, and ring_out_valid is low from
  // the third edge after it falls, which samples the first ring cycle with the
  // synchronized reset high.
  localparam int SYNC_EDGES = 2;
  localparam int QUIET_EDGES = 3;

  localparam logic [3:0] REG_SLOT_LIMIT = 4'd0;
  localparam logic [3:0] REG_ERR_INJECT = 4'd1;
  localparam logic [3:0] REG_ERR_COUNT = 4'd2;

  int errors = 0;
  longint cycle = 0;
  int low_edges = 0;
  int high_edges = 0;
  longint messages_forwarded = 0;

  // Expected register state
  logic [3:0] slot_limit = 4'd8;
  logic [15:0] err_inject = '0;

  // Message sampled at the previous edge and whether the node took it
  logic previous_valid = 1'b0;
  logic [31:0] previous_data = '0;
  logic previous_taken = 1'b0;
  logic [31:0] previous_expected = '0;
  bit previous_inject_open = 0;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 10)
      $display("BENCH FAIL: ring at ring cycle %0d: %s", cycle, message);
  endfunction

  function automatic logic [31:0] message(logic [5:0] node, bit response, bit write, logic [3:0] register, logic [15:0] data);
    return {node, response, write, 4'b0000, register, data};
  endfunction

  // Apply a request to the expected registers and give the expected response.
  // ERR_INJECT.arm clears on its own when the core takes the request, so a
  // response with arm either way is accepted while it is armed.
  function automatic logic [31:0] expected_response(logic [31:0] request, output bit inject_open);
    logic [3:0] register;
    logic [15:0] data;
    logic [15:0] value;
    register = request[19:16];
    data = request[15:0];
    inject_open = 0;
    value = '0;
    case (register)
      REG_SLOT_LIMIT: begin
        if (request[24] && data[3:0] >= 1 && data[3:0] <= 8 && data[15:4] == 0)
          slot_limit = data[3:0];
        value = {12'd0, slot_limit};
      end
      REG_ERR_INJECT: begin
        if (request[24] && !err_inject[15])
          err_inject = data & 16'h83ff;
        value = err_inject;
        inject_open = err_inject[15];
      end
      REG_ERR_COUNT: begin
        value = '0;
      end
      default: value = '0;
    endcase
    return {request[31:26], 1'b1, request[24:16], value};
  endfunction

  always @(posedge ring_clk) begin
    bit taken;
    bit inject_open;
    logic [31:0] expected;

    cycle <= cycle + 1;

    if (ring_rst_n !== 1'b1) begin
      low_edges = low_edges + 1;
      high_edges = 0;
      slot_limit = 4'd8;
      err_inject = '0;
    end else begin
      high_edges = high_edges + 1;
      low_edges = 0;
    end

    // Forwarded message: one ring cycle after the node took it
    if (low_edges >= QUIET_EDGES || (ring_rst_n === 1'b1 && high_edges <= SYNC_EDGES)) begin
      if (ring_out_valid !== 1'b0)
        fail("ring_out_valid high while the ring domain is in reset");
    end else if (low_edges == 0) begin
      if ($isunknown(ring_out_valid))
        fail("ring_out_valid unknown");
      else if (ring_out_valid !== (previous_valid && previous_taken))
        fail($sformatf("ring_out_valid %0b, expected %0b", ring_out_valid, previous_valid && previous_taken));
      else if (ring_out_valid) begin
        messages_forwarded++;
        if (previous_inject_open && previous_data[19:16] == REG_ERR_INJECT) begin
          if ({ring_out_data[31:16], ring_out_data[14:0]} !== {previous_expected[31:16], previous_expected[14:0]})
            fail($sformatf("ERR_INJECT response %h, expected %h with either arm", ring_out_data, previous_expected));
          else if (ring_out_data[15] == 1'b0)
            err_inject[15] = 1'b0;
        end else if (previous_data[25] == 1'b0 && previous_data[31:26] == node_id && previous_data[19:16] == REG_ERR_COUNT) begin
          if (ring_out_data[31:16] !== previous_expected[31:16])
            fail($sformatf("ERR_COUNT response %h, expected header %h", ring_out_data, previous_expected[31:16]));
        end else if (ring_out_data !== previous_expected)
          fail($sformatf("forwarded %h, expected %h (sent %h)", ring_out_data, previous_expected, previous_data));
      end
    end

    // The message the node samples at this edge
    taken = ring_rst_n === 1'b1 ? high_edges > SYNC_EDGES : low_edges <= SYNC_EDGES;
    expected = ring_in_data;
    inject_open = 0;
    if (ring_in_valid && taken && ring_in_data[25] == 1'b0 && ring_in_data[31:26] == node_id)
      expected = expected_response(ring_in_data, inject_open);
    previous_valid = ring_in_valid;
    previous_data = ring_in_data;
    previous_taken = taken;
    previous_expected = expected;
    previous_inject_open = inject_open;
  end

  // Send one message and return what the node forwards for it
  // Inputs change and outputs are read at the falling edge
  task automatic transfer(input logic [31:0] request, output logic [31:0] forwarded);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = request;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    forwarded = ring_out_data;
    if (ring_out_valid !== 1'b1)
      fail($sformatf("no message forwarded for %h", request));
  endtask

  // Messages in consecutive ring cycles
  task automatic burst(input logic [31:0] requests[$]);
    foreach (requests[i]) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = requests[i];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    @(negedge ring_clk);
  endtask

  task automatic write_register(input logic [3:0] register, input logic [15:0] data, output logic [15:0] value);
    logic [31:0] forwarded;
    transfer(message(node_id, 0, 1, register, data), forwarded);
    value = forwarded[15:0];
  endtask

  task automatic read_register(input logic [3:0] register, output logic [15:0] value);
    logic [31:0] forwarded;
    transfer(message(node_id, 0, 0, register, '0), forwarded);
    value = forwarded[15:0];
  endtask

  // Drive one message in the first ring cycle in which the node takes it after a ring reset
  task automatic read_at_release(input logic [3:0] register, output logic [15:0] value);
    logic [31:0] forwarded;
    do
      @(negedge ring_clk);
    while (!(ring_rst_n === 1'b1 && high_edges == SYNC_EDGES - 1));
    transfer(message(node_id, 0, 0, register, '0), forwarded);
    value = forwarded[15:0];
  endtask

endmodule
