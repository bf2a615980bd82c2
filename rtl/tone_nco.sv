module tone_nco (
  input  logic              clk,
  input  logic              restart,
  input  logic              restart_high,
  input  logic [31:0]       step,
  output logic signed [9:0] cosine_even,
  output logic signed [9:0] minus_sine_even,
  output logic signed [9:0] cosine_odd,
  output logic signed [9:0] minus_sine_odd
);

  // two phase accumulators, one per sample of the cycle
  // the upper half adds the registered carry of the lower half one cycle
  // later, so neither add is longer than 16 bits.
  logic [16:0] low_total_even;
  logic [16:0] low_total_odd;
  logic [15:0] low_even;
  logic [15:0] low_odd;
  logic        carry_even;
  logic        carry_odd;
  logic [15:0] high_even;
  logic [15:0] high_odd;
  logic [16:0] high_total_even;
  logic [16:0] high_total_odd;

  assign low_total_even = {1'b0, low_even} + {1'b0, step[14:0], 1'b0};
  assign low_total_odd = {1'b0, low_odd} + {1'b0, step[14:0], 1'b0};

  always_ff @(posedge clk) begin
    if (restart) begin
      low_even <= '0;
      carry_even <= 1'b0;
      low_odd <= step[15:0];
      carry_odd <= 1'b0;
    end else begin
      low_even <= low_total_even[15:0];
      carry_even <= low_total_even[16];
      low_odd <= low_total_odd[15:0];
      carry_odd <= low_total_odd[16];
    end
  end

  assign high_total_even = {high_even, 1'b1} + {step[30:15], carry_even};
  assign high_total_odd = {high_odd, 1'b1} + {step[30:15], carry_odd};

  always_ff @(posedge clk) begin
    if (restart_high) begin
      high_even <= '0;
      high_odd <= step[31:16];
    end else begin
      high_even <= high_total_even[16:1];
      high_odd <= high_total_odd[16:1];
    end
  end

  // table lookup
  tone_sine_table u_table_even (
    .clk        (clk),
    .phase      (high_even[15:6]),
    .cosine     (cosine_even),
    .minus_sine (minus_sine_even)
  );

  tone_sine_table u_table_odd (
    .clk        (clk),
    .phase      (high_odd[15:6]),
    .cosine     (cosine_odd),
    .minus_sine (minus_sine_odd)
  );

endmodule
