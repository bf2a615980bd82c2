module combiner_weight (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] noise_recip,
  input  logic [15:0]  mean,
  input  logic [15:0]  mean_power,
  input  logic         mean_valid,
  input  logic [2:0]   mean_index,

  output logic [18:0]  weight_total,
  output logic [34:0]  product_sum,
  output logic [34:0]  product_carry,
  output logic         totals_valid
);

  localparam int WIDTH = 35;
  localparam int DIGITS = 9;

  typedef logic [WIDTH-1:0] row_t;
  typedef logic [DIGITS-1:0][WIDTH-1:0] rows_t;
  typedef logic [3 * DIGITS - 1:0] digits_t;

  // radix-4 Booth digits of an unsigned 16-bit multiplier, {negative, double, single} each
  function automatic digits_t booth_digits(logic [15:0] multiplier);
    logic [18:0] extended;
    logic        high;
    logic        middle;
    logic        low;
    digits_t     digits;

    extended = {2'b00, multiplier, 1'b0};
    for (int digit = 0; digit < DIGITS; digit++) begin
      high = extended[2 * digit + 2];
      middle = extended[2 * digit + 1];
      low = extended[2 * digit];
      digits[3 * digit + 2] = high & ~(middle & low);
      digits[3 * digit + 1] = (high & ~middle & ~low) | (~high & middle & low);
      digits[3 * digit] = middle ^ low;
    end
    return digits;
  endfunction

  // Booth partial products, packed by column into 9 rows.
  // Sign extension uses the usual constant: e e ~e on row 0 and 1 ~e on
  // the others, which makes the sum exact modulo 2**35.
  function automatic rows_t booth_rows(logic [15:0] multiplicand, digits_t digits);
    logic [16:0] selected;
    logic        negative;
    int          height [WIDTH];
    logic [DIGITS * WIDTH - 1:0] placed;

    for (int column = 0; column < WIDTH; column++) begin
      height[column] = 0;
    end
    placed = '0;

    for (int digit = 0; digit < DIGITS; digit++) begin
      negative = digits[3 * digit + 2];
      selected = ({17{digits[3 * digit]}} & {1'b0, multiplicand}) | ({17{digits[3 * digit + 1]}} & {multiplicand, 1'b0});
      selected = selected ^ {17{negative}};
      for (int bit_index = 0; bit_index < 17; bit_index++) begin
        if (2 * digit + bit_index < WIDTH) begin
          placed[WIDTH * height[2 * digit + bit_index] + 2 * digit + bit_index] = selected[bit_index];
          height[2 * digit + bit_index] = height[2 * digit + bit_index] + 1;
        end
      end
      if (digit == 0) begin
        placed[WIDTH * height[17] + 17] = negative;
        height[17] = height[17] + 1;
        placed[WIDTH * height[18] + 18] = negative;
        height[18] = height[18] + 1;
        placed[WIDTH * height[19] + 19] = ~negative;
        height[19] = height[19] + 1;
      end else begin
        placed[WIDTH * height[2 * digit + 17] + 2 * digit + 17] = ~negative;
        height[2 * digit + 17] = height[2 * digit + 17] + 1;
        if (2 * digit + 18 < WIDTH) begin
          placed[WIDTH * height[2 * digit + 18] + 2 * digit + 18] = 1'b1;
          height[2 * digit + 18] = height[2 * digit + 18] + 1;
        end
      end
      if (digit < DIGITS - 1) begin
        placed[WIDTH * height[2 * digit] + 2 * digit] = negative;
        height[2 * digit] = height[2 * digit] + 1;
      end
    end
    return placed;
  endfunction

  // carry-save reduction to two rows, left in rows 0 and 1
  function automatic rows_t reduce(rows_t rows);
    rows_t level;
    row_t  x;
    row_t  y;
    row_t  z;
    int    count;
    int    next;

    level = rows;
    count = DIGITS;
    for (int step = 0; step < 8; step++) begin
      if (count > 2) begin
        next = 0;
        for (int group = 0; group < DIGITS - 2; group += 3) begin
          if (group + 2 < count) begin
            x = level[group];
            y = level[group + 1];
            z = level[group + 2];
            level[next] = x ^ y ^ z;
            level[next + 1] = ((x & y) | (x & z) | (y & z)) << 1;
            next = next + 2;
          end
        end
        for (int row = 0; row < DIGITS; row++) begin
          if (row >= count - count % 3 && row < count) begin
            level[next] = level[row];
            next = next + 1;
          end
        end
        count = next;
      end
    end
    return level;
  endfunction

  logic [2:0]  next_index;
  digits_t     recip_digits_q;
  rows_t       scaled;
  logic [31:0] scaled_sum_q;
  logic [31:0] scaled_carry_q;
  logic [31:0] scaled_total;
  logic [15:0] power_q;
  logic [2:0]  valid_q;
  logic [2:0]  index_q [3];
  logic [15:0] weight_q;
  logic [15:0] weight_delayed_q;
  digits_t     power_digits_q;
  rows_t       weighted;
  row_t        weighted_sum_q;
  row_t        weighted_carry_q;
  logic        clear_q;
  row_t        kept_sum;
  row_t        kept_carry;
  row_t        partial_sum;
  row_t        partial_carry;

  // noise reciprocal of the channel that arrives next
  assign next_index = mean_valid ? mean_index + 3'd1 : 3'd0;

  always_ff @(posedge clk) begin
    recip_digits_q <= booth_digits(noise_recip[16 * next_index +: 16]);
  end

  // w = (m' * r) >> 16
  assign scaled = reduce(booth_rows(mean, recip_digits_q));
  assign scaled_total = scaled_sum_q + scaled_carry_q;

  always_ff @(posedge clk) begin
    scaled_sum_q <= scaled[0][31:0];
    scaled_carry_q <= scaled[1][31:0];
    power_q <= mean_power;
    weight_q <= scaled_total[31:16];
    power_digits_q <= booth_digits(power_q);
  end

  // w * p
  assign weighted = reduce(booth_rows(weight_q, power_digits_q));

  always_ff @(posedge clk) begin
    weighted_sum_q <= weighted[0];
    weighted_carry_q <= weighted[1];
    weight_delayed_q <= weight_q;
  end

  // S and W over the bin's channels, restarted at channel 0. S stays in
  // carry-save form, so the loop holds no carry chain. The divider adds
  // the two rows as it loads.
  assign kept_sum = clear_q ? '0 : product_sum;
  assign kept_carry = clear_q ? '0 : product_carry;
  assign partial_sum = kept_sum ^ kept_carry ^ weighted_sum_q;
  assign partial_carry = ((kept_sum & kept_carry) | (kept_sum & weighted_sum_q) | (kept_carry & weighted_sum_q)) << 1;

  always_ff @(posedge clk) begin
    weight_total <= (clear_q ? 19'd0 : weight_total) + {3'd0, weight_delayed_q};
    product_sum <= partial_sum ^ partial_carry ^ weighted_carry_q;
    product_carry <= ((partial_sum & partial_carry) | (partial_sum & weighted_carry_q) | (partial_carry & weighted_carry_q)) << 1;
  end

  // channel tags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      totals_valid <= 1'b0;
    end else begin
      valid_q <= {valid_q[1:0], mean_valid};
      totals_valid <= valid_q[2] & (index_q[2] == 3'd7);
    end
  end

  always_ff @(posedge clk) begin
    index_q[0] <= mean_index;
    index_q[1] <= index_q[0];
    index_q[2] <= index_q[1];
    clear_q <= index_q[1] == 3'd0;
  end

endmodule
