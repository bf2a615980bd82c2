module reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic sync_n
);

  logic first_inverted;

  // plain kit flops are skipped by scan insertion
  // qn inverts at each stage and the second stage restores the level
  DFFHQNx1_ASAP7_75t_R u_first (
    .CLK(clk),
    .D(reset_n),
    .QN(first_inverted)
  );

  DFFHQNx1_ASAP7_75t_R u_second (
    .CLK(clk),
    .D(first_inverted),
    .QN(sync_n)
  );

endmodule
