// Reset synchronizer, asserted asynchronously and released after two clock edges
module ins_rst_sync (
  input clk,
  input arst_n,
  output rst_n
);

  wire meta;
  wire sync_n;

  // The kit flip-flop has only QN. The reset holds the first stage's QN low through SETN and
  // D = 0 shifts in a 1, so the second stage takes QN with no gate between the stages.
  DFFASRHQNx1_ASAP7_75t_R u_meta (
    .CLK(clk),
    .D(1'b0),
    .RESETN(1'b1),
    .SETN(arst_n),
    .QN(meta)
  );

  DFFASRHQNx1_ASAP7_75t_R u_sync (
    .CLK(clk),
    .D(meta),
    .RESETN(arst_n),
    .SETN(1'b1),
    .QN(sync_n)
  );

  assign rst_n = ~sync_n;

endmodule
