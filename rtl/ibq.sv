// Instruction byte queue and compaction stage.
// Predecode writes one 32-byte chunk per cycle into a 64-entry queue of two banks by chunk
// parity. The read side advances a head through a window of the two chunks at the head, and the
// compaction network delivers up to eight instructions per cycle to the decode slots. A
// configuration ring on its own clock sets the slot limit, injects parity errors and reads the
// error count, and the resolved-branch update bus passes through two register stations.
module ibq
  import ibq_pkg::*;
#(
  parameter int WINDOW_BYTES = IBQ_WINDOW_BYTES
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         chk_valid,
  input  logic [255:0] chk_data,
  input  logic [31:0]  chk_start,
  input  logic [31:0]  chk_end,
  input  logic [4:0]   chk_first,
  input  logic [4:0]   chk_last,
  input  logic [7:0]   chk_brtag,
  input  logic         chk_brvalid,
  output logic         chk_credit,

  output logic [7:0]   slot_valid,
  output logic [959:0] slot_bytes,
  output logic [31:0]  slot_len,
  output logic [7:0]   slot_poison,
  output logic [7:0]   slot_brvalid,
  output logic [63:0]  slot_brtag,
  input  logic         slot_ready,
  output logic         mchk_err,

  input  logic         bru_in_valid,
  input  logic [191:0] bru_in_data,
  output logic         bru_out_valid,
  output logic [191:0] bru_out_data,

  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,
  input  logic [5:0]   ring_node_id,

  // scan_en and scan_in are connected by scan insertion
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [23:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [23:0]  scan_out
);

  logic rst;
  logic ring_rst;

  logic                             wr_fire;
  logic [BANKS-1:0]                 wr_en;
  logic [BANK_ADDR_BITS-1:0]        wr_addr;
  logic [MACROS-1:0][WORD_BITS-1:0] wr_data;

  logic [BANKS-1:0][BANK_ADDR_BITS-1:0]        rd_addr;
  logic [BANKS-1:0]                            rd_en;
  logic [BANKS-1:0][MACROS-1:0][WORD_BITS-1:0] rd_data;

  logic [RING_BYTES-1:0][7:0]        ring_byte;
  logic [RING_BYTES-1:0]             ring_err;
  logic [BANKS-1:0]                  ring_desc_err;
  logic                              sc_valid;
  logic [SLOTS-1:0]                  sc_slot_valid;
  logic [SLOTS-1:0][5:0]             sc_slot_off;
  logic [SLOTS-1:0][LEN_BITS-1:0]    sc_slot_len;
  logic [SLOTS-1:0]                  sc_slot_end_odd;
  logic [SLOTS-1:0]                  sc_slot_brvalid;
  logic [SLOTS-1:0][BRTAG_BITS-1:0]  sc_slot_brtag;
  logic [RING_BYTES-1:0]             sc_pass_mask;
  logic                              sc_desc_err;
  logic [1:0]                        free_count;
  logic                              stall;

  logic [3:0]  slot_limit;
  logic        inj_req;
  logic [3:0]  inj_macro;
  logic [5:0]  inj_bit;

  logic        cfg_req;
  logic [3:0]  cfg_limit;
  logic        cfg_inj_arm;
  logic [3:0]  cfg_inj_macro;
  logic [5:0]  cfg_inj_bit;
  logic        cfg_ack;
  logic [15:0] cfg_count;
  logic        cfg_inj_taken;

  logic         station_valid;
  logic [191:0] station_data;

  // Reset synchronizers
  ibq_reset_sync u_reset_sync_core (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst       (rst)
  );

  ibq_reset_sync u_reset_sync_ring (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst       (ring_rst)
  );

  // Chunk input and queue write
  ibq_write_side u_write_side (
    .clk         (clk),
    .rst         (rst),
    .chk_valid   (chk_valid),
    .chk_data    (chk_data),
    .chk_start   (chk_start),
    .chk_end     (chk_end),
    .chk_first   (chk_first),
    .chk_last    (chk_last),
    .chk_brtag   (chk_brtag),
    .chk_brvalid (chk_brvalid),
    .inj_req     (inj_req),
    .inj_macro   (inj_macro),
    .inj_bit     (inj_bit),
    .wr_fire     (wr_fire),
    .wr_en       (wr_en),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data)
  );

  ibq_credit u_credit (
    .clk        (clk),
    .rst        (rst),
    .free_count (free_count),
    .chk_credit (chk_credit)
  );

  // Queue memories, bank b holds the chunks of parity b
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    for (genvar m = 0; m < MACROS; m++) begin : g_macro
      ibq_sram_32x46 u_sram (
        .clk     (clk),
        .wr_en   (wr_en[b]),
        .wr_addr (wr_addr),
        .wr_data (wr_data[m]),
        .rd_en   (rd_en[b]),
        .rd_addr (rd_addr[b]),
        .rd_data (rd_data[b][m])
      );
    end
  end

  // Head loop, window ring and compaction
  ibq_read_side #(
    .WINDOW_BYTES (WINDOW_BYTES)
  ) u_read_side (
    .clk             (clk),
    .rst             (rst),
    .stall           (stall),
    .slot_limit      (slot_limit),
    .wr_fire         (wr_fire),
    .rd_addr         (rd_addr),
    .rd_en           (rd_en),
    .rd_data         (rd_data),
    .ring_byte       (ring_byte),
    .ring_err        (ring_err),
    .ring_desc_err   (ring_desc_err),
    .sc_valid        (sc_valid),
    .sc_slot_valid   (sc_slot_valid),
    .sc_slot_off     (sc_slot_off),
    .sc_slot_len     (sc_slot_len),
    .sc_slot_end_odd (sc_slot_end_odd),
    .sc_slot_brvalid (sc_slot_brvalid),
    .sc_slot_brtag   (sc_slot_brtag),
    .sc_pass_mask    (sc_pass_mask),
    .sc_desc_err     (sc_desc_err),
    .free_count      (free_count)
  );

  ibq_compact u_compact (
    .clk             (clk),
    .rst             (rst),
    .slot_ready      (slot_ready),
    .ring_byte       (ring_byte),
    .ring_err        (ring_err),
    .ring_desc_err   (ring_desc_err),
    .sc_valid        (sc_valid),
    .sc_slot_valid   (sc_slot_valid),
    .sc_slot_off     (sc_slot_off),
    .sc_slot_len     (sc_slot_len),
    .sc_slot_end_odd (sc_slot_end_odd),
    .sc_slot_brvalid (sc_slot_brvalid),
    .sc_slot_brtag   (sc_slot_brtag),
    .sc_pass_mask    (sc_pass_mask),
    .sc_desc_err     (sc_desc_err),
    .stall           (stall),
    .slot_valid      (slot_valid),
    .slot_bytes      (slot_bytes),
    .slot_len        (slot_len),
    .slot_poison     (slot_poison),
    .slot_brvalid    (slot_brvalid),
    .slot_brtag      (slot_brtag),
    .mchk_err        (mchk_err)
  );

  // Configuration crossing
  ibq_cfg_core u_cfg_core (
    .clk             (clk),
    .rst             (rst),
    .req_async       (cfg_req),
    .limit_async     (cfg_limit),
    .inj_arm_async   (cfg_inj_arm),
    .inj_macro_async (cfg_inj_macro),
    .inj_bit_async   (cfg_inj_bit),
    .mchk_err        (mchk_err),
    .ack             (cfg_ack),
    .count           (cfg_count),
    .inj_taken       (cfg_inj_taken),
    .slot_limit      (slot_limit),
    .inj_req         (inj_req),
    .inj_macro       (inj_macro),
    .inj_bit         (inj_bit)
  );

  ibq_ring_node u_ring_node (
    .ring_clk        (ring_clk),
    .ring_rst        (ring_rst),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_node_id    (ring_node_id),
    .ack_async       (cfg_ack),
    .count_async     (cfg_count),
    .inj_taken_async (cfg_inj_taken),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .req             (cfg_req),
    .limit           (cfg_limit),
    .inj_arm         (cfg_inj_arm),
    .inj_macro       (cfg_inj_macro),
    .inj_bit         (cfg_inj_bit)
  );

  // Resolved-branch update bus, S1 at the east edge and S2 at the west edge
  ibq_station #(
    .WIDTH (THROUGH_BITS)
  ) u_station_east (
    .clk       (clk),
    .in_valid  (bru_in_valid),
    .in_data   (bru_in_data),
    .out_valid (station_valid),
    .out_data  (station_data)
  );

  ibq_station #(
    .WIDTH (THROUGH_BITS)
  ) u_station_west (
    .clk       (clk),
    .in_valid  (station_valid),
    .in_data   (station_data),
    .out_valid (bru_out_valid),
    .out_data  (bru_out_data)
  );

  // Scan chains are stitched by scan insertion
  assign scan_out = '0;

endmodule
