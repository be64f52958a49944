// Scan flops of the kit with a clock-to-output delay for the zero-delay flush simulation.
// Every cell model has zero delay, so a flop whose clock passes more buffers than the clock of
// the flop before it in the chain would sample the new value at the same edge. The delay keeps
// each output change after every clock edge of that time step.
`timescale 1ns/1ps

module scan_flop_delay_SDFHx1 (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  wire flop_qn;
  SDFHx1_ASAP7_75t_R u_flop (.QN(flop_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.02 QN = flop_qn;
endmodule

module scan_flop_delay_SDFHx2 (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  wire flop_qn;
  SDFHx2_ASAP7_75t_R u_flop (.QN(flop_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.02 QN = flop_qn;
endmodule

module scan_flop_delay_SDFHx3 (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  wire flop_qn;
  SDFHx3_ASAP7_75t_R u_flop (.QN(flop_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.02 QN = flop_qn;
endmodule

module scan_flop_delay_SDFHx4 (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  wire flop_qn;
  SDFHx4_ASAP7_75t_R u_flop (.QN(flop_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.02 QN = flop_qn;
endmodule
