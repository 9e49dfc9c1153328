// ASAP7 sequential cells for scan simulation, from their Liberty functions, with a clock-to-output delay
`timescale 1ns / 1ps

// A clock-to-output delay keeps a flop behind a deeper branch of a zero-delay clock tree from
// taking its neighbour's new value on the same edge.
`define CLOCK_TO_OUTPUT 0.02

module SDFHx1_ASAP7_75t_R (output reg QN, input CLK, input D, input SE, input SI);
  always @(posedge CLK) QN <= #(`CLOCK_TO_OUTPUT) SE ? ~SI : ~D;
endmodule

module SDFHx2_ASAP7_75t_R (output reg QN, input CLK, input D, input SE, input SI);
  always @(posedge CLK) QN <= #(`CLOCK_TO_OUTPUT) SE ? ~SI : ~D;
endmodule

module SDFHx3_ASAP7_75t_R (output reg QN, input CLK, input D, input SE, input SI);
  always @(posedge CLK) QN <= #(`CLOCK_TO_OUTPUT) SE ? ~SI : ~D;
endmodule

module SDFHx4_ASAP7_75t_R (output reg QN, input CLK, input D, input SE, input SI);
  always @(posedge CLK) QN <= #(`CLOCK_TO_OUTPUT) SE ? ~SI : ~D;
endmodule

module DFFHQNx1_ASAP7_75t_R (output reg QN, input CLK, input D);
  always @(posedge CLK) QN <= #(`CLOCK_TO_OUTPUT) ~D;
endmodule

module DFFHQNx2_ASAP7_75t_R (output reg QN, input CLK, input D);
  always @(posedge CLK) QN <= #(`CLOCK_TO_OUTPUT) ~D;
endmodule

module DFFHQNx3_ASAP7_75t_R (output reg QN, input CLK, input D);
  always @(posedge CLK) QN <= #(`CLOCK_TO_OUTPUT) ~D;
endmodule

// clear (!SETN) gives QN = 0 and wins over preset (!RESETN), as clear_preset_var1 L says
module DFFASRHQNx1_ASAP7_75t_R (output reg QN, input CLK, input D, input RESETN, input SETN);
  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN)
      QN <= #(`CLOCK_TO_OUTPUT) 1'b0;
    else if (!RESETN)
      QN <= #(`CLOCK_TO_OUTPUT) 1'b1;
    else
      QN <= #(`CLOCK_TO_OUTPUT) ~D;
  end
endmodule

// latch_posedge_precontrol: the enable is latched while CLK is low
module ICGx1_ASAP7_75t_R (output GCLK, input CLK, input ENA, input SE);
  reg enable;
  always @(CLK or ENA or SE) if (!CLK) enable <= ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module ICGx2_ASAP7_75t_R (output GCLK, input CLK, input ENA, input SE);
  reg enable;
  always @(CLK or ENA or SE) if (!CLK) enable <= ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module ICGx3_ASAP7_75t_R (output GCLK, input CLK, input ENA, input SE);
  reg enable;
  always @(CLK or ENA or SE) if (!CLK) enable <= ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module ICGx4_ASAP7_75t_R (output GCLK, input CLK, input ENA, input SE);
  reg enable;
  always @(CLK or ENA or SE) if (!CLK) enable <= ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module ICGx5_ASAP7_75t_R (output GCLK, input CLK, input ENA, input SE);
  reg enable;
  always @(CLK or ENA or SE) if (!CLK) enable <= ENA | SE;
  assign GCLK = CLK & enable;
endmodule
