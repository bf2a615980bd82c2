module clock_divider (
  input  logic clk,
  input  logic run,
  input  logic test_mode,
  output logic axi_clk,
  output logic phase
);

  logic divided;
  logic functional_mode;

  // a high phase always lasts one clk period, because run only gates the rise
  always_ff @(posedge clk) begin
    divided <= run & ~divided;
  end

  assign phase = run & ~divided;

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
