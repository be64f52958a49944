// Scan flush of the gate-level netlist: every chain shifts a known stream from scan_in to scan_out
`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = 24;
  localparam int CHAIN_LIMIT = 400;
  localparam int WALK_BITS = 34;
  localparam int RANDOM_BITS = 64;
  localparam int PATTERN_BITS = WALK_BITS + RANDOM_BITS;
  localparam int MAX_CYCLES = PATTERN_BITS + CHAIN_LIMIT + 2;

  // Both clocks at the shift-mode period of 10 ns. The ring clock runs 2.5 ns behind the core
  // clock. The scan inputs change at 5 ns and the outputs are sampled at 8 ns of each core
  // cycle, clear of the rising edges of both clocks.
  localparam real PERIOD_NS = 10.0;
  localparam real RING_OFFSET_NS = 2.5;
  localparam real DRIVE_NS = 5.0;
  localparam real SAMPLE_NS = 8.0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Chain table from the netlist trace
  int chain_length [CHAINS];
  int chain_invert [CHAINS];
  int chain_broken [CHAINS];
  logic [8*16-1:0] chain_clock [CHAINS];

  logic [PATTERN_BITS-1:0] pattern [CHAINS];
  logic [MAX_CYCLES-1:0] seen [CHAINS];
  int cycles;

  ibq dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .chk_valid      (1'b0),
    .chk_data       (256'b0),
    .chk_start      (32'b0),
    .chk_end        (32'b0),
    .chk_first      (5'b0),
    .chk_last       (5'b0),
    .chk_brtag      (8'b0),
    .chk_brvalid    (1'b0),
    .chk_credit     (),
    .slot_valid     (),
    .slot_bytes     (),
    .slot_len       (),
    .slot_poison    (),
    .slot_brvalid   (),
    .slot_brtag     (),
    .slot_ready     (1'b0),
    .mchk_err       (),
    .bru_in_valid   (1'b0),
    .bru_in_data    (192'b0),
    .bru_out_valid  (),
    .bru_out_data   (),
    .ring_in_valid  (1'b0),
    .ring_in_data   (32'b0),
    .ring_out_valid (),
    .ring_out_data  (),
    .ring_node_id   (6'b0),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Core clock rising at 0, 10, 20 ns, ring clock at 2.5, 12.5 ns
  initial begin
    forever begin
      clk = 1'b1;
      #(PERIOD_NS / 2);
      clk = 1'b0;
      #(PERIOD_NS / 2);
    end
  end

  initial begin
    #(RING_OFFSET_NS);
    forever begin
      ring_clk = 1'b1;
      #(PERIOD_NS / 2);
      ring_clk = 1'b0;
      #(PERIOD_NS / 2);
    end
  end

  // Read the chain table
  task automatic read_table(input string path, output int ok);
    int handle;
    int index;
    int fields;
    ok = 1;
    for (int i = 0; i < CHAINS; i++) begin
      chain_length[i] = -1;
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("scan flush: cannot open the chain table %s", path);
      ok = 0;
      return;
    end
    for (int i = 0; i < CHAINS; i++) begin
      fields = $fscanf(handle, "%d %d %d %d %s\n", index, chain_length[i], chain_invert[i],
                       chain_broken[i], chain_clock[i]);
      if (fields != 5 || index != i) begin
        $display("scan flush: line %0d of the chain table is not chain %0d", i + 1, i);
        ok = 0;
      end
    end
    $fclose(handle);
  endtask

  // Patterns
  // A walking one in zeros and a walking zero in ones, then a 32-bit LFSR stream seeded per
  // chain, so a swap of two chains also shows.
  task automatic make_patterns();
    logic [31:0] lfsr;
    logic [WALK_BITS-1:0] walk;
    walk = {8'h00, 1'b1, 8'h00, 8'hff, 1'b0, 8'hff};
    for (int i = 0; i < CHAINS; i++) begin
      lfsr = 32'h1d87_2b41 ^ (32'(i + 1) * 32'h9e37_79b9);
      for (int k = 0; k < WALK_BITS; k++) begin
        pattern[i][k] = walk[WALK_BITS-1-k];
      end
      for (int k = WALK_BITS; k < PATTERN_BITS; k++) begin
        pattern[i][k] = lfsr[0];
        lfsr = {1'b0, lfsr[31:1]} ^ (lfsr[0] ? 32'h8020_0003 : 32'h0);
      end
    end
  endtask

  // Shift
  // The bit driven in cycle k enters the first flop at the next edge of its clock and shows at
  // scan_out after the edge that loads the last flop, so it is sampled in cycle k + length.
  initial begin
    string table_path;
    int ok;
    int passed;
    int mismatches;
    int first_bad;
    int found_delay;
    int found_invert;
    int matched;
    logic expected;

    if (!$value$plusargs("chains=%s", table_path)) begin
      $display("scan flush: no +chains=TABLE");
      $display("scan flush: FAIL");
      $finish;
    end
    read_table(table_path, ok);
    make_patterns();

    cycles = PATTERN_BITS + 2;
    for (int i = 0; i < CHAINS; i++) begin
      if (chain_length[i] < 0 || chain_length[i] > CHAIN_LIMIT) begin
        ok = 0;
      end else if (PATTERN_BITS + chain_length[i] + 2 > cycles) begin
        cycles = PATTERN_BITS + chain_length[i] + 2;
      end
    end

    for (int k = 0; k < cycles; k++) begin
      #(DRIVE_NS);
      for (int i = 0; i < CHAINS; i++) begin
        scan_in[i] = k < PATTERN_BITS ? pattern[i][k] : 1'b0;
      end
      #(SAMPLE_NS - DRIVE_NS);
      for (int i = 0; i < CHAINS; i++) begin
        seen[i][k] = scan_out[i];
      end
      #(PERIOD_NS - SAMPLE_NS);
    end

    // Check each chain against its own length and polarity
    passed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (chain_length[i] < 0 || chain_length[i] > CHAIN_LIMIT) begin
        $display("chain %2d: no usable length in the chain table: FAIL", i);
        continue;
      end
      mismatches = 0;
      first_bad = -1;
      for (int k = 0; k < PATTERN_BITS; k++) begin
        expected = pattern[i][k] ^ (chain_invert[i] != 0);
        if (seen[i][k + chain_length[i]] !== expected) begin
          mismatches++;
          if (first_bad < 0) begin
            first_bad = k;
          end
        end
      end

      if (mismatches == 0 && chain_broken[i] == 0) begin
        passed++;
        if (chain_invert[i] != 0) begin
          $display("chain %2d: %0s, %0d flops, inverting, %0d bits out after %0d cycles: pass", i,
                   chain_clock[i], chain_length[i], PATTERN_BITS, chain_length[i]);
        end else begin
          $display("chain %2d: %0s, %0d flops, in phase, %0d bits out after %0d cycles: pass", i,
                   chain_clock[i], chain_length[i], PATTERN_BITS, chain_length[i]);
        end
        continue;
      end

      $display("chain %2d: %0s, %0d flops, inversion %0d, %0d of %0d bits wrong, first at bit %0d: FAIL",
               i, chain_clock[i], chain_length[i], chain_invert[i], mismatches, PATTERN_BITS, first_bad);
      if (chain_broken[i] != 0) begin
        $display("          the trace of this chain failed");
      end

      // The delay and polarity at which the stream did come out
      found_delay = -1;
      found_invert = 0;
      for (int delay = 0; delay + PATTERN_BITS <= cycles && found_delay < 0; delay++) begin
        for (int invert = 0; invert < 2 && found_delay < 0; invert++) begin
          matched = 1;
          for (int k = 0; k < PATTERN_BITS && matched != 0; k++) begin
            if (seen[i][k + delay] !== (pattern[i][k] ^ (invert != 0))) begin
              matched = 0;
            end
          end
          if (matched != 0) begin
            found_delay = delay;
            found_invert = invert;
          end
        end
      end
      if (found_delay >= 0) begin
        $display("          the stream comes out after %0d cycles with inversion %0d", found_delay,
                 found_invert);
      end else begin
        $display("          the stream does not come out whole at any delay");
      end
    end

    if (ok != 0 && passed == CHAINS) begin
      $display("scan flush: PASS, %0d of %0d chains", passed, CHAINS);
    end else begin
      $display("scan flush: FAIL, %0d of %0d chains pass", passed, CHAINS);
    end
    $finish;
  end

endmodule
