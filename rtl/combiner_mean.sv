module combiner_mean (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [3:0]   mean_shift,
  input  logic [15:0]  power,
  input  logic         power_valid,
  input  logic [2:0]   power_index,
  input  logic         power_first_shot,
  input  logic         mean_load,
  input  logic [127:0] read_word,

  output logic [15:0]  mean,
  output logic [15:0]  mean_power,
  output logic         mean_valid,
  output logic [2:0]   mean_index,
  output logic [127:0] write_word
);

  logic [127:0] stored_q;
  logic [15:0]  lfsr_q;
  logic [15:0]  dither_mask_q;
  logic [15:0]  dither;
  logic [17:0]  difference;
  logic [17:0]  difference_q;
  logic [15:0]  old_mean_q;
  logic [15:0]  power_q;
  logic         valid_q;
  logic [2:0]   index_q;
  logic         first_shot_q;
  logic [17:0]  step;
  logic [111:0] collected_q;

  // stored means of the bin, channel 0 first
  always_ff @(posedge clk) begin
    if (mean_load) begin
      stored_q <= read_word;
    end else begin
      stored_q <= {16'd0, stored_q[127:16]};
    end
  end

  // dither
  always_ff @(posedge clk) begin
    dither_mask_q <= ~(16'hffff << mean_shift);
  end

  assign dither = lfsr_q & dither_mask_q;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      lfsr_q <= 16'hace1;
    end else if (power_valid) begin
      lfsr_q <= {lfsr_q[14:0], lfsr_q[15] ^ lfsr_q[13] ^ lfsr_q[12] ^ lfsr_q[10]};
    end
  end

  // p - m + d
  assign difference = {2'b00, power} - {2'b00, stored_q[15:0]} + {2'b00, dither};

  always_ff @(posedge clk) begin
    difference_q <= difference;
    old_mean_q <= stored_q[15:0];
    power_q <= power;
    index_q <= power_index;
    first_shot_q <= power_first_shot;
  end

  // m + ((p - m + d) >>> s), which always lies between m and p
  assign step = $signed(difference_q) >>> mean_shift;

  always_ff @(posedge clk) begin
    mean <= first_shot_q ? power_q : old_mean_q + step[15:0];
    mean_power <= power_q;
    mean_index <= index_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      mean_valid <= 1'b0;
    end else begin
      valid_q <= power_valid;
      mean_valid <= valid_q;
    end
  end

  // The write takes channel 7 straight from its register and channels 0 to
  // 6 from the last seven cycles, so the word needs no load enable.
  always_ff @(posedge clk) begin
    collected_q <= {mean, collected_q[111:16]};
  end

  assign write_word = {mean, collected_q};

endmodule
