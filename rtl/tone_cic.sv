module tone_cic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic [3:0]         shift,
  input  logic [18:0]        sample_even,
  input  logic [18:0]        sample_odd,
  input  logic               clear_history,
  input  logic [4:0]         clear_integrator,
  input  logic [4:0]         comb_strobe,
  input  logic [4:0]         clear_comb,
  output logic signed [14:0] scaled
);

  // polyphase front end (1 + z^-1)^4 on the odd samples
  logic signed [18:0] even_current;
  logic signed [18:0] odd_current;
  logic signed [18:0] even_previous;
  logic signed [18:0] odd_previous;
  logic signed [18:0] odd_oldest;

  assign even_current = signed'(sample_even);
  assign odd_current = signed'(sample_odd);

  // history is zeroed one cycle ahead of the first sample of a shot
  always_ff @(posedge clk) begin
    if (clear_history) begin
      even_previous <= '0;
      odd_previous <= '0;
      odd_oldest <= '0;
    end else begin
      even_previous <= even_current;
      odd_previous <= odd_current;
      odd_oldest <= odd_previous;
    end
  end

  logic signed [19:0] even_pair;
  logic signed [19:0] odd_pair;
  logic signed [18:0] odd_middle;
  logic signed [20:0] inner_sum;
  logic signed [20:0] outer_sum;
  logic signed [22:0] front;

  always_ff @(posedge clk) begin
    even_pair <= 20'(even_current) + 20'(even_previous);
    odd_pair <= 20'(odd_current) + 20'(odd_oldest);
    odd_middle <= odd_previous;
  end

  always_ff @(posedge clk) begin
    inner_sum <= 21'(even_pair) + 21'(odd_middle);
    outer_sum <= 21'(odd_pair) + (21'(odd_middle) <<< 1);
  end

  always_ff @(posedge clk)
    front <= 23'(outer_sum) + (23'(inner_sum) <<< 2);

  // integrators at the full rate, wrapping at 35 bits
  // each integrator is split into bits 17:0 and a 17-bit upper half that
  // runs one cycle later on the registered carry, so the upper halves of
  // the chain and of the combs below are all one cycle behind.
  logic [16:0] front_high;

  always_ff @(posedge clk)
    front_high <= 17'(signed'(front[22:18]));

  logic [17:0] integrator_low [5];
  logic [16:0] integrator_high [5];

  assign integrator_low[0] = front[17:0];
  assign integrator_high[0] = front_high;

  for (genvar stage = 0; stage < 4; stage++) begin : integrate
    logic [18:0] low_total;
    logic [17:0] low;
    logic        carry;
    logic [17:0] high_total;
    logic [16:0] high;

    assign low_total = {1'b0, low} + {1'b0, integrator_low[stage]};
    assign high_total = {high, 1'b1} + {integrator_high[stage], carry};

    always_ff @(posedge clk) begin
      if (clear_integrator[stage]) begin
        low <= integrator_low[stage];
        carry <= 1'b0;
      end else begin
        low <= low_total[17:0];
        carry <= low_total[18];
      end
    end

    always_ff @(posedge clk) begin
      if (clear_integrator[stage + 1])
        high <= integrator_high[stage];
      else
        high <= high_total[17:1];
    end

    assign integrator_low[stage + 1] = low;
    assign integrator_high[stage + 1] = high;
  end

  // combs, lower half in one slot and upper half in the next
  logic [4:0] comb_clk;

  for (genvar slot = 0; slot < 5; slot++) begin : comb_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (comb_strobe[slot] | !rst_n),
      .test_enable (test_enable),
      .gated_clk   (comb_clk[slot])
    );
  end

  logic [17:0] comb_low [5];
  logic [16:0] comb_high [5];

  assign comb_low[0] = integrator_low[4];
  assign comb_high[0] = integrator_high[4];

  for (genvar stage = 0; stage < 4; stage++) begin : comb
    logic [19:0] low_total;
    logic [17:0] delayed_low;
    logic [17:0] difference_low;
    logic        carry;
    logic [17:0] high_total;
    logic [16:0] delayed_high;
    logic [16:0] difference_high;

    // the first sample of a shot subtracts zero
    // The previous shot's strobes go on until this one, so the delay holds no sample to clear.
    assign low_total = {1'b0, comb_low[stage], 1'b1} + {1'b0, ~delayed_low | {18{clear_comb[stage]}}, 1'b1};
    assign high_total = {comb_high[stage], 1'b1} + {~delayed_high | {17{clear_comb[stage + 1]}}, carry};

    always_ff @(posedge comb_clk[stage]) begin
      delayed_low <= comb_low[stage];
      difference_low <= low_total[18:1];
      carry <= low_total[19];
    end

    always_ff @(posedge comb_clk[stage + 1]) begin
      delayed_high <= comb_high[stage];
      difference_high <= high_total[17:1];
    end

    assign comb_low[stage + 1] = difference_low;
    assign comb_high[stage + 1] = difference_high;
  end

  // correlator input gain, x >>> (20 - shift) saturated to 15 bits
  // the comb output holds for seven cycles, so both registers run ungated.
  logic signed [29:0] coarse;
  logic signed [29:0] shifted;
  logic signed [14:0] saturated;

  assign coarse = {comb_high[4], comb_low[4][17:5]};

  always_ff @(posedge clk)
    shifted <= coarse >>> (~shift);

  always_comb begin
    if (shifted > 30'sd16383)
      saturated = 15'sd16383;
    else if (shifted < -30'sd16384)
      saturated = -15'sd16384;
    else
      saturated = shifted[14:0];
  end

  always_ff @(posedge clk)
    scaled <= saturated;

endmodule
