// Configuration ring node on the ring clock.
// Every message is forwarded one ring cycle later. A request addressed to this node is answered
// in place with the register's value after the cycle. The node also runs the ring side of a
// repeating four-phase handshake that presents SLOT_LIMIT and ERR_INJECT to the core and brings
// back the error count and whether the core took an injection.
module ibq_ring_node
  import ibq_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  input  logic [5:0]  ring_node_id,
  input  logic        ack_async,
  input  logic [15:0] count_async,
  input  logic        inj_taken_async,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,
  output logic        req,
  output logic [3:0]  limit,
  output logic        inj_arm,
  output logic [3:0]  inj_macro,
  output logic [5:0]  inj_bit
);

  typedef enum logic [1:0] {
    RELEASE = 2'd0,
    PRESENT = 2'd1,
    WAIT_ACK = 2'd2,
    TAKE = 2'd3
  } round_state_t;

  logic        ack;
  logic [15:0] count;
  logic        inj_taken;

  logic         hit;
  logic         hit_write;
  logic [3:0]   hit_register;
  logic [15:0]  write_data;
  logic [3:0]   write_limit;
  logic         write_arm;
  logic [3:0]   write_macro;
  logic [5:0]   write_bit;
  logic         limit_write;
  logic         inject_write;
  logic [15:0]  answer;
  logic [31:0]  out_data_next;
  logic         forward_valid;

  logic [3:0]  slot_limit;
  logic        slot_limit_load;
  logic [3:0]  slot_limit_next;
  logic        arm;
  logic [3:0]  macro;
  logic [5:0]  bit_index;
  logic        arm_clear;
  logic        arm_load;
  logic        arm_next;
  logic        target_load;
  logic [15:0] count_shadow;
  logic        count_shadow_load;
  logic [15:0] count_shadow_next;

  round_state_t state;
  round_state_t state_next;
  logic         state_load;
  logic         present_load;
  logic         req_load;
  logic         req_next;
  logic         taking;

  // Synchronizers
  ibq_sync #(.WIDTH(1)) u_sync_ack (
    .clk (ring_clk),
    .d   (ack_async),
    .q   (ack)
  );

  ibq_sync #(.WIDTH(17)) u_sync_data (
    .clk (ring_clk),
    .d   ({count_async, inj_taken_async}),
    .q   ({count, inj_taken})
  );

  assign taking = (state == TAKE) & ack & ~ring_rst;

  // Message decode
  // ring_in_valid is ignored while ring_rst is high.
  assign hit = ring_in_valid & ~ring_rst & ~ring_in_data[MSG_RESPONSE_BIT] & (ring_in_data[MSG_NODE_LSB +: 6] == ring_node_id);
  assign hit_write = hit & ring_in_data[MSG_WRITE_BIT];
  assign hit_register = ring_in_data[MSG_REG_LSB +: 4];
  assign write_data = ring_in_data[MSG_DATA_LSB +: 16];
  assign write_limit = write_data[3:0];
  assign write_arm = write_data[INJ_ARM_BIT];
  assign write_macro = write_data[INJ_MACRO_LSB +: 4];
  assign write_bit = write_data[INJ_BIT_LSB +: 6];

  // A SLOT_LIMIT write of 0 or above 8 is ignored, and so is an ERR_INJECT write while armed.
  assign limit_write = hit_write & (hit_register == REG_SLOT_LIMIT) & (write_data >= 16'd1) & (write_data <= 16'(SLOTS));
  assign inject_write = hit_write & (hit_register == REG_ERR_INJECT) & ~arm;

  // SLOT_LIMIT
  assign slot_limit_load = limit_write | ring_rst;
  assign slot_limit_next = ring_rst ? SLOT_LIMIT_RESET : write_limit;

  always_ff @(posedge ring_clk) begin
    if (slot_limit_load) begin
      slot_limit <= slot_limit_next;
    end
  end

  // ERR_INJECT
  // The arm cannot be written while set, so the clear by the handshake never meets a write.
  assign arm_clear = taking & inj_taken;
  assign arm_load = inject_write | arm_clear | ring_rst;
  assign arm_next = ~ring_rst & inject_write & write_arm;
  assign target_load = inject_write | ring_rst;

  always_ff @(posedge ring_clk) begin
    if (arm_load) begin
      arm <= arm_next;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (target_load) begin
      macro <= ring_rst ? '0 : write_macro;
      bit_index <= ring_rst ? '0 : write_bit;
    end
  end

  // ERR_COUNT shadow
  assign count_shadow_load = taking | ring_rst;
  assign count_shadow_next = ring_rst ? '0 : count;

  always_ff @(posedge ring_clk) begin
    if (count_shadow_load) begin
      count_shadow <= count_shadow_next;
    end
  end

  // Answer in place
  // The answer carries the register's value at the end of this cycle, including a write by
  // the message itself and an update by the handshake at the same edge.
  always_comb begin
    case (hit_register)
      REG_SLOT_LIMIT: answer = {12'd0, limit_write ? write_limit : slot_limit};
      REG_ERR_INJECT: answer = {arm_load ? arm_next : arm, 5'd0, inject_write ? write_macro : macro, inject_write ? write_bit : bit_index};
      REG_ERR_COUNT: answer = taking ? count : count_shadow;
      default: answer = '0;
    endcase
  end

  always_comb begin
    out_data_next = ring_in_data;
    if (hit) begin
      out_data_next[MSG_RESPONSE_BIT] = 1'b1;
      out_data_next[MSG_DATA_LSB +: 16] = answer;
    end
  end

  // Forwarding, one ring cycle
  // The valid is gated with ring_rst as well, because the register clears only at the edge that
  // ends the first ring reset cycle.
  always_ff @(posedge ring_clk) begin
    forward_valid <= ring_in_valid & ~ring_rst;
  end

  assign ring_out_valid = forward_valid & ~ring_rst;

  always_ff @(posedge ring_clk) begin
    if (ring_in_valid) begin
      ring_out_data <= out_data_next;
    end
  end

  // Handshake rounds
  // RELEASE waits for ack low and latches the presented registers. req rises one ring cycle
  // after the latch. WAIT_ACK waits for ack high, and TAKE acts only when ack is still high one
  // ring cycle later: it takes the returned count and taken flag, which by then have been
  // stable for a ring cycle, and lowers req. After a reset of either side the core can still
  // raise ack for an earlier round. That ack falls within five core cycles of req falling, while
  // the second sample is taken at least two ring cycles after req fell, so TAKE returns to
  // WAIT_ACK instead of taking it.
  always_comb begin
    state_next = state;
    case (state)
      RELEASE: if (~ack) state_next = PRESENT;
      PRESENT: state_next = WAIT_ACK;
      WAIT_ACK: if (ack) state_next = TAKE;
      TAKE: begin
        if (ack) state_next = RELEASE;
        else state_next = WAIT_ACK;
      end
      default: state_next = RELEASE;
    endcase
    if (ring_rst) begin
      state_next = RELEASE;
    end
  end

  assign state_load = (state_next != state) | ring_rst;

  always_ff @(posedge ring_clk) begin
    if (state_load) begin
      state <= state_next;
    end
  end

  // The presented registers have no reset. They load only while req is low and the core's
  // ack has been seen low, so a ring reset never changes them under a high req.
  assign present_load = (state == RELEASE) & ~ack & ~ring_rst;

  always_ff @(posedge ring_clk) begin
    if (present_load) begin
      limit <= slot_limit;
      inj_arm <= arm;
      inj_macro <= macro;
      inj_bit <= bit_index;
    end
  end

  assign req_load = (state == PRESENT) | taking | ring_rst;
  assign req_next = ~ring_rst & (state == PRESENT);

  always_ff @(posedge ring_clk) begin
    if (req_load) begin
      req <= req_next;
    end
  end

endmodule
