// Resolved-branch update bus: random beats at the east pins, checked at the west pins two cycles later
`timescale 1ns/1ps
module ibq_through_agent (
  input  logic         clk,
  input  logic         rst_n,
  input  int           valid_percent,
  output logic         bru_in_valid,
  output logic [191:0] bru_in_data,
  input  logic         bru_out_valid,
  input  logic [191:0] bru_out_data
);

  localparam int DEPTH = 3;
  localparam int TAG_SLOTS = 4096;

  logic in_valid_history [DEPTH];
  logic [191:0] in_data_history [DEPTH];
  longint tag_cycle [TAG_SLOTS];
  longint cycle = 0;
  longint edges_driven = 0;
  logic [191:0] last_out_data = '0;
  logic next_valid = 1'b0;
  logic [191:0] next_data = '0;
  int beat_tag = 0;
  int errors = 0;
  longint beats_in = 0;
  longint beats_out = 0;
  longint delay_min = 1000000;
  longint delay_max = -1;

  initial begin
    bru_in_valid = 1'b0;
    bru_in_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      in_valid_history[i] = 1'b0;
      in_data_history[i] = '0;
    end
    for (int i = 0; i < TAG_SLOTS; i++)
      tag_cycle[i] = -1;
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 10)
      $display("BENCH FAIL: through bus at cycle %0d: %s", cycle, message);
  endfunction

  // Each beat carries its tag in the low 32 bits so that its delay can be measured
  always @(posedge clk) begin
    logic valid;
    logic [191:0] data;

    cycle <= cycle + 1;

    // Check the west pins against the beat sampled two edges ago
    if (edges_driven >= 2) begin
      if ($isunknown(bru_out_valid))
        fail("bru_out_valid unknown");
      else if (bru_out_valid !== in_valid_history[1])
        fail($sformatf("bru_out_valid %0b, expected %0b", bru_out_valid, in_valid_history[1]));
      else if (bru_out_valid && bru_out_data !== in_data_history[1])
        fail($sformatf("bru_out_data %h, expected %h", bru_out_data, in_data_history[1]));
      else if (!bru_out_valid && beats_out > 0 && bru_out_data !== last_out_data)
        fail("bru_out_data changed without bru_out_valid");
    end
    if (edges_driven >= 2 && bru_out_valid === 1'b1)
      last_out_data = bru_out_data;

    // Measure the delay of each beat by its tag
    if (edges_driven >= 2 && bru_out_valid === 1'b1) begin
      int tag;
      longint delay;
      tag = int'(bru_out_data[31:0]);
      if (tag >= 0 && tag < beat_tag && tag_cycle[tag % TAG_SLOTS] >= 0) begin
        delay = cycle - tag_cycle[tag % TAG_SLOTS];
        if (delay < delay_min)
          delay_min = delay;
        if (delay > delay_max)
          delay_max = delay;
        beats_out++;
      end
    end

    // Record the beat the block samples at this edge
    in_valid_history[1] = in_valid_history[0];
    in_data_history[1] = in_data_history[0];
    in_valid_history[0] = bru_in_valid;
    in_data_history[0] = bru_in_data;
    if (bru_in_valid === 1'b1) begin
      tag_cycle[int'(bru_in_data[31:0]) % TAG_SLOTS] = cycle;
      beats_in++;
    end
    edges_driven <= edges_driven + 1;

    // The branch unit holds its valid low through its own reset
    valid = rst_n && ($urandom_range(99) < valid_percent);
    data = {$urandom, $urandom, $urandom, $urandom, $urandom, 32'(beat_tag)};
    if (valid)
      beat_tag <= beat_tag + 1;
    else
      data[31:0] = 32'hffff_ffff;
    next_valid = valid;
    next_data = data;
  end

  // Inputs change at the falling edge, away from the sampling edge
  always @(negedge clk) begin
    bru_in_valid = next_valid;
    bru_in_data = next_data;
  end

endmodule
