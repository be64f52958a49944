// Test input of the scan flush: a small netlist with the ports of ibq and one to three flops
// a chain. Scan paths hold an inverter and buffers, and some flops take a clock through a
// clock gate and eight buffers, deeper than the clock of the flop before them.
module ibq (bru_in_valid,
    bru_out_valid,
    chk_brvalid,
    chk_credit,
    chk_valid,
    clk,
    mchk_err,
    ring_clk,
    ring_in_valid,
    ring_out_valid,
    ring_rst_n,
    rst_n,
    scan_en,
    scan_mode,
    slot_ready,
    bru_in_data,
    bru_out_data,
    chk_brtag,
    chk_data,
    chk_end,
    chk_first,
    chk_last,
    chk_start,
    ring_in_data,
    ring_node_id,
    ring_out_data,
    scan_in,
    scan_out,
    slot_brtag,
    slot_brvalid,
    slot_bytes,
    slot_len,
    slot_poison,
    slot_valid);
 input bru_in_valid;
 output bru_out_valid;
 input chk_brvalid;
 output chk_credit;
 input chk_valid;
 input clk;
 output mchk_err;
 input ring_clk;
 input ring_in_valid;
 output ring_out_valid;
 input ring_rst_n;
 input rst_n;
 input scan_en;
 input scan_mode;
 input slot_ready;
 input [191:0] bru_in_data;
 output [191:0] bru_out_data;
 input [7:0] chk_brtag;
 input [255:0] chk_data;
 input [31:0] chk_end;
 input [4:0] chk_first;
 input [4:0] chk_last;
 input [31:0] chk_start;
 input [31:0] ring_in_data;
 input [5:0] ring_node_id;
 output [31:0] ring_out_data;
 input [23:0] scan_in;
 output [23:0] scan_out;
 output [63:0] slot_brtag;
 output [7:0] slot_brvalid;
 output [959:0] slot_bytes;
 output [31:0] slot_len;
 output [7:0] slot_poison;
 output [7:0] slot_valid;

 ICGx1_ASAP7_75t_L gate (.ENA(1'b0),
    .GCLK(gated_0),
    .SE(test_enable),
    .CLK(clk));
 OR2x2_ASAP7_75t_R test_or (.A(scan_en),
    .B(scan_mode),
    .Y(test_enable));
 BUFx2_ASAP7_75t_R se_buffer (.A(scan_en),
    .Y(se));
 BUFx4_ASAP7_75t_SL clock_buffer_0 (.A(gated_0),
    .Y(gated_1));
 BUFx4_ASAP7_75t_SL clock_buffer_1 (.A(gated_1),
    .Y(gated_2));
 BUFx4_ASAP7_75t_SL clock_buffer_2 (.A(gated_2),
    .Y(gated_3));
 BUFx4_ASAP7_75t_SL clock_buffer_3 (.A(gated_3),
    .Y(gated_4));
 BUFx4_ASAP7_75t_SL clock_buffer_4 (.A(gated_4),
    .Y(gated_5));
 BUFx4_ASAP7_75t_SL clock_buffer_5 (.A(gated_5),
    .Y(gated_6));
 BUFx4_ASAP7_75t_SL clock_buffer_6 (.A(gated_6),
    .Y(gated_7));
 BUFx4_ASAP7_75t_SL clock_buffer_7 (.A(gated_7),
    .Y(gated_8));
 SDFHx1_ASAP7_75t_L chain0_a (.CLK(clk),
    .QN(q0_a),
    .D(1'b0),
    .SE(se),
    .SI(scan_in[0]));
 INVx1_ASAP7_75t_R chain0_inverter (.A(q0_a),
    .Y(q0_a_bar));
 SDFHx1_ASAP7_75t_L chain0_b (.CLK(clk),
    .QN(q0_b),
    .D(1'b0),
    .SE(se),
    .SI(q0_a_bar));
 BUFx2_ASAP7_75t_R chain1_in (.A(scan_in[1]),
    .Y(si1));
 SDFHx1_ASAP7_75t_L chain1_a (.CLK(clk),
    .QN(q1_a),
    .D(1'b0),
    .SE(se),
    .SI(si1));
 BUFx2_ASAP7_75t_R chain1_mid_0 (.A(q1_a),
    .Y(q1_a_0));
 HB1xp67_ASAP7_75t_R chain1_mid_1 (.A(q1_a_0),
    .Y(q1_a_1));
 SDFHx2_ASAP7_75t_R chain1_b (.CLK(clk),
    .QN(q1_b),
    .D(1'b0),
    .SE(se),
    .SI(q1_a_1));
 BUFx2_ASAP7_75t_R chain1_out (.A(q1_b),
    .Y(so1));
 SDFHx1_ASAP7_75t_L chain2_a (.CLK(clk),
    .QN(q2_a),
    .D(1'b0),
    .SE(se),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_L chain2_b (.CLK(gated_8),
    .QN(q2_b),
    .D(1'b0),
    .SE(se),
    .SI(q2_a));
 SDFHx1_ASAP7_75t_L chain2_c (.CLK(clk),
    .QN(q2_c),
    .D(1'b0),
    .SE(se),
    .SI(q2_b));
 SDFHx1_ASAP7_75t_L chain3_a (.CLK(gated_8),
    .QN(q3_a),
    .D(1'b0),
    .SE(se),
    .SI(scan_in[3]));
 INVx2_ASAP7_75t_R chain3_inverter_0 (.A(q3_a),
    .Y(q3_a_bar));
 INVx1_ASAP7_75t_R chain3_inverter_1 (.A(q3_a_bar),
    .Y(q3_a_1));
 SDFHx1_ASAP7_75t_L chain3_b (.CLK(clk),
    .QN(q3_b),
    .D(1'b0),
    .SE(se),
    .SI(q3_a_1));
 SDFHx1_ASAP7_75t_L chain4_a (.CLK(clk),
    .QN(q4_a),
    .D(1'b0),
    .SE(se),
    .SI(scan_in[4]));
 SDFHx1_ASAP7_75t_L chain5_a (.CLK(clk),
    .QN(q5_a),
    .D(1'b0),
    .SE(se),
    .SI(scan_in[5]));
 SDFHx1_ASAP7_75t_L chain6_a (.CLK(clk),
    .QN(q6_a),
    .D(1'b0),
    .SE(se),
    .SI(scan_in[6]));
 SDFHx1_ASAP7_75t_L chain7_a (.CLK(clk),
    .QN(q7_a),
    .D(1'b0),
    .SE(se),
    .SI(scan_in[7]));
 SDFHx1_ASAP7_75t_L chain8_a (.CLK(clk),
    .QN(q8_a),
    .D(1'b0),
    .SE(se),
    .SI(scan_in[8]));
 SDFHx1_ASAP7_75t_L chain9_a (.CLK(clk),
    .QN(q9_a),
    .D(1'b0),
    .SE(se),
    .SI(scan_in[9]));
 SDFHx1_ASAP7_75t_L chain10_a (.CLK(clk),
    .QN(q10_a),
    .D(1'b0),
    .SE(se),
    .SI(scan_in[10]));
 SDFHx1_ASAP7_75t_L chain11_a (.CLK(clk),
    .QN(q11_a),
    .D(1'b0),
    .SE(se),
    .SI(scan_in[11]));
 SDFHx1_ASAP7_75t_L chain12_a (.CLK(clk),
    .QN(q12_a),
    .D(1'b0),
    .SE(se),
    .SI(scan_in[12]));
 SDFHx1_ASAP7_75t_L chain13_a (.CLK(clk),
    .QN(q13_a),
    .D(1'b0),
    .SE(se),
    .SI(scan_in[13]));
 SDFHx1_ASAP7_75t_L chain14_a (.CLK(clk),
    .QN(q14_a),
    .D(1'b0),
    .SE(se),
    .SI(scan_in[14]));
 SDFHx1_ASAP7_75t_L chain15_a (.CLK(clk),
    .QN(q15_a),
    .D(1'b0),
    .SE(se),
    .SI(scan_in[15]));
 SDFHx1_ASAP7_75t_L chain16_a (.CLK(clk),
    .QN(q16_a),
    .D(1'b0),
    .SE(se),
    .SI(scan_in[16]));
 SDFHx1_ASAP7_75t_L chain17_a (.CLK(clk),
    .QN(q17_a),
    .D(1'b0),
    .SE(se),
    .SI(scan_in[17]));
 SDFHx1_ASAP7_75t_L chain18_a (.CLK(clk),
    .QN(q18_a),
    .D(1'b0),
    .SE(se),
    .SI(scan_in[18]));
 SDFHx1_ASAP7_75t_L chain19_a (.CLK(clk),
    .QN(q19_a),
    .D(1'b0),
    .SE(se),
    .SI(scan_in[19]));
 SDFHx1_ASAP7_75t_L chain20_a (.CLK(clk),
    .QN(q20_a),
    .D(1'b0),
    .SE(se),
    .SI(scan_in[20]));
 SDFHx1_ASAP7_75t_L chain21_a (.CLK(clk),
    .QN(q21_a),
    .D(1'b0),
    .SE(se),
    .SI(scan_in[21]));
 SDFHx1_ASAP7_75t_L chain22_a (.CLK(clk),
    .QN(q22_a),
    .D(1'b0),
    .SE(se),
    .SI(scan_in[22]));
 SDFHx1_ASAP7_75t_L chain23_a (.CLK(ring_clk),
    .QN(q23_a),
    .D(1'b0),
    .SE(se),
    .SI(scan_in[23]));
 SDFHx1_ASAP7_75t_L chain23_b (.CLK(ring_clk),
    .QN(q23_b),
    .D(1'b0),
    .SE(se),
    .SI(q23_a));
 assign scan_out[0] = q0_b;
 assign scan_out[1] = so1;
 assign scan_out[2] = q2_c;
 assign scan_out[3] = q3_b;
 assign scan_out[4] = q4_a;
 assign scan_out[5] = q5_a;
 assign scan_out[6] = q6_a;
 assign scan_out[7] = q7_a;
 assign scan_out[8] = q8_a;
 assign scan_out[9] = q9_a;
 assign scan_out[10] = q10_a;
 assign scan_out[11] = q11_a;
 assign scan_out[12] = q12_a;
 assign scan_out[13] = q13_a;
 assign scan_out[14] = q14_a;
 assign scan_out[15] = q15_a;
 assign scan_out[16] = q16_a;
 assign scan_out[17] = q17_a;
 assign scan_out[18] = q18_a;
 assign scan_out[19] = q19_a;
 assign scan_out[20] = q20_a;
 assign scan_out[21] = q21_a;
 assign scan_out[22] = q22_a;
 assign scan_out[23] = q23_b;
endmodule
