module clock_divider (
  input  logic clk,
  input  logic run,
  input  logic test_mode,
  output logic axi_clk,
  output logic phase
);

  logic divided;
  logic divided_copy;
  logic functional_mode;

  // a high phase always lasts one clk period, because run only gates the rise
  always_ff @(posedge clk) begin
    divided <= run & ~divided;
  end

  // The divider flop is clocked at the root of the tree, well ahead of the registers, so the
  // phase comes from a copy on the register tree that toggles in step with it.
  always_ff @(posedge clk) begin
    divided_copy <= run & ~divided_copy;
  end

  assign phase = run & ~divided_copy;

  assign functional_mode = ~test_mode;

  // axi_clk is defined on this cell's output
  AO22x2_ASAP7_75t_R u_clock_select (
    .A1(clk),
    .A2(test_mode),
    .B1(divided),
    .B2(functional_mode),
    .Y(axi_clk)
  );

endmodule
