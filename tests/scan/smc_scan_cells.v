// Delayed sequential cells
`timescale 1ns/1ps

// The netlist is simulated without delays, and its clock tree reaches the flops
// through different numbers of zero-delay buffers. Every flop output is delayed
// by 50 ps, so that no flop can capture the new value of the flop ahead of it
// on the same scan_clk edge, whatever order the simulator evaluates them in.

module SDFHx1_delayed (output QN, input D, input SE, input SI, input CLK);
  wire cell_qn;
  SDFHx1_ASAP7_75t_R u_cell (.QN(cell_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.05 QN = cell_qn;
endmodule

module SDFHx2_delayed (output QN, input D, input SE, input SI, input CLK);
  wire cell_qn;
  SDFHx2_ASAP7_75t_R u_cell (.QN(cell_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.05 QN = cell_qn;
endmodule

module SDFHx3_delayed (output QN, input D, input SE, input SI, input CLK);
  wire cell_qn;
  SDFHx3_ASAP7_75t_R u_cell (.QN(cell_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.05 QN = cell_qn;
endmodule

module SDFHx4_delayed (output QN, input D, input SE, input SI, input CLK);
  wire cell_qn;
  SDFHx4_ASAP7_75t_R u_cell (.QN(cell_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.05 QN = cell_qn;
endmodule

module DFFASRHQNx1_delayed (output QN, input D, input RESETN, input SETN, input CLK);
  wire cell_qn;
  DFFASRHQNx1_ASAP7_75t_R u_cell (.QN(cell_qn), .D(D), .RESETN(RESETN), .SETN(SETN), .CLK(CLK));
  assign #0.05 QN = cell_qn;
endmodule
