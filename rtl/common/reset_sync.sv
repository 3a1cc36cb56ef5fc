// Reset synchroniser
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic stage1_n;
  logic stage2;
  logic stage3_n;

  // Three plain flops; the kit cells have an inverting output
  DFFHQNx1_ASAP7_75t_L u_stage1 (
    .CLK(clk),
    .D(rst_n_in),
    .QN(stage1_n)
  );

  DFFHQNx1_ASAP7_75t_L u_stage2 (
    .CLK(clk),
    .D(stage1_n),
    .QN(stage2)
  );

  DFFHQNx1_ASAP7_75t_L u_stage3 (
    .CLK(clk),
    .D(stage2),
    .QN(stage3_n)
  );

  assign rst_n_out = ~stage3_n;

endmodule
