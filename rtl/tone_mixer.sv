module tone_mixer (
  input  logic                    clk,
  input  logic [19:0]             sample_x,
  input  logic [19:0]             sample_y,
  input  logic signed [9:0]       cosine_even,
  input  logic signed [9:0]       minus_sine_even,
  input  logic signed [9:0]       cosine_odd,
  input  logic signed [9:0]       minus_sine_odd,
  output logic [3:0][1:0][18:0]   product
);

  // align samples with the table output
  logic [3:0][3:0][9:0] sample_delay;

  always_ff @(posedge clk) begin
    sample_delay[0] <= {sample_y, sample_x};
    sample_delay[1] <= sample_delay[0];
    sample_delay[2] <= sample_delay[1];
    sample_delay[3] <= sample_delay[2];
  end

  logic [1:0][1:0][9:0] coefficient;

  assign coefficient[0][0] = cosine_even;
  assign coefficient[0][1] = cosine_odd;
  assign coefficient[1][0] = minus_sine_even;
  assign coefficient[1][1] = minus_sine_odd;

  // stream 0 to 3 is XI, XQ, YI, YQ
  for (genvar stream = 0; stream < 4; stream++) begin : stream_mix
    for (genvar parity = 0; parity < 2; parity++) begin : parity_mix
      logic signed [9:0]  operand;
      logic signed [9:0]  weight;
      logic signed [13:0] low_partial;
      logic signed [13:0] middle_partial;
      logic signed [11:0] high_partial;
      logic signed [18:0] lower_sum;
      logic signed [11:0] high_delayed;
      logic signed [18:0] result;

      assign operand = signed'(sample_delay[3][(stream / 2) * 2 + parity]);
      assign weight = signed'(coefficient[stream % 2][parity]);

      // weight split into unsigned bits 3:0 and 7:4 and signed bits 9:8
      always_ff @(posedge clk) begin
        low_partial <= operand * signed'({1'b0, weight[3:0]});
        middle_partial <= operand * signed'({1'b0, weight[7:4]});
        high_partial <= operand * signed'(weight[9:8]);
      end

      always_ff @(posedge clk) begin
        lower_sum <= 19'(low_partial) + (19'(middle_partial) <<< 4);
        high_delayed <= high_partial;
      end

      always_ff @(posedge clk)
        result <= lower_sum + (19'(high_delayed) <<< 8);

      assign product[stream][parity] = result;
    end
  end

endmodule
