// Shared sizes, word formats and ring register addresses of the instruction byte queue
package ibq_pkg;

  // Not every unit uses every constant
  /* verilator lint_off UNUSEDPARAM */

  // Sizes
  localparam int IBQ_WINDOW_BYTES = 36;
  localparam int CHUNK_BYTES = 32;
  localparam int ENTRIES = 64;
  localparam int ENTRY_BITS = 6;
  localparam int BANKS = 2;
  localparam int BANK_WORDS = 32;
  localparam int BANK_ADDR_BITS = 5;
  localparam int MACROS = 9;
  localparam int BYTE_MACROS = 8;
  localparam int DESC_MACRO = 8;
  localparam int WORD_BITS = 46;
  localparam int LANES = 4;
  localparam int LANE_BITS = 11;
  localparam int RING_BYTES = 64;
  localparam int SLOTS = 8;
  localparam int SLOT_BYTES = 15;
  localparam int LEN_BITS = 4;
  localparam int BRTAG_BITS = 8;
  localparam int SCAN_CHAINS = 24;
  localparam int CREDIT_DELAY = 8;
  localparam int THROUGH_BITS = 192;

  // Byte macro lane: lane j of byte 4m+j at [11j +: 11]
  localparam int LANE_DATA_LSB = 0;
  localparam int LANE_START_BIT = 8;
  localparam int LANE_END_BIT = 9;
  localparam int LANE_PARITY_BIT = 10;

  // Descriptor macro word
  localparam int DESC_FIRST_LSB = 0;
  localparam int DESC_LAST_LSB = 5;
  localparam int DESC_BRTAG_LSB = 10;
  localparam int DESC_BRVALID_BIT = 18;
  localparam int DESC_PARITY_BIT = 19;
  localparam int DESC_BITS = 20;

  // Ring message
  localparam int MSG_NODE_LSB = 26;
  localparam int MSG_RESPONSE_BIT = 25;
  localparam int MSG_WRITE_BIT = 24;
  localparam int MSG_REG_LSB = 16;
  localparam int MSG_DATA_LSB = 0;

  // Ring registers
  localparam logic [3:0] REG_SLOT_LIMIT = 4'd0;
  localparam logic [3:0] REG_ERR_INJECT = 4'd1;
  localparam logic [3:0] REG_ERR_COUNT = 4'd2;

  // ERR_INJECT fields
  localparam int INJ_ARM_BIT = 15;
  localparam int INJ_MACRO_LSB = 6;
  localparam int INJ_BIT_LSB = 0;

  // Reset values
  localparam logic [3:0] SLOT_LIMIT_RESET = 4'd8;
  localparam logic [3:0] CORE_SLOT_LIMIT_RESET = 4'd1;
  localparam int CREDIT_INITIAL = 64;

  /* verilator lint_on UNUSEDPARAM */

endpackage
