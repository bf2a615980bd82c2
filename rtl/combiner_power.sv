module combiner_power (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [19:0] channel_i,
  input  logic [19:0] channel_q,
  input  logic        channel_valid,
  input  logic [2:0]  channel_index,
  input  logic        channel_first_shot,

  output logic [15:0] power,
  output logic        power_valid,
  output logic [2:0]  power_index,
  output logic        power_first_shot
);

  localparam int WIDTH = 39;
  localparam int HEIGHT = 22;
  localparam int MIDDLE = 5;

  typedef logic [WIDTH-1:0] row_t;
  typedef logic [HEIGHT-1:0][WIDTH-1:0] rows_t;
  typedef logic [MIDDLE-1:0][WIDTH-1:0] middle_rows_t;

  rows_t        partial;
  middle_rows_t middle;
  middle_rows_t middle_q;
  row_t         sum;
  row_t         carry;
  row_t         sum_q;
  row_t         carry_q;
  row_t         total;
  logic         saturate;
  logic [1:0]   saturate_q;
  logic [1:0]   valid_q;
  logic [2:0]   index_q [2];
  logic [1:0]   first_shot_q;

  // partial products of i*i + q*q
  // A negative sample x is squared through its ones' complement y, as
  // x*x = y*y + 2*s*y + s with s the sign, so no negation adder is needed.
  // Each y*y is folded: cross terms y[a]*y[b] with a < b count twice.
  always_comb begin
    logic [18:0] magnitude [2];
    logic        sign [2];
    int          height [WIDTH];
    logic [HEIGHT * WIDTH - 1:0] placed;

    sign[0] = channel_i[19];
    sign[1] = channel_q[19];
    magnitude[0] = channel_i[18:0] ^ {19{channel_i[19]}};
    magnitude[1] = channel_q[18:0] ^ {19{channel_q[19]}};

    for (int column = 0; column < WIDTH; column++) begin
      height[column] = 0;
    end
    placed = '0;

    for (int operand = 0; operand < 2; operand++) begin
      placed[WIDTH * height[0]] = sign[operand];
      height[0] = height[0] + 1;
      for (int a = 0; a < 19; a++) begin
        placed[WIDTH * height[2 * a] + 2 * a] = magnitude[operand][a];
        height[2 * a] = height[2 * a] + 1;
        placed[WIDTH * height[a + 1] + a + 1] = sign[operand] & magnitude[operand][a];
        height[a + 1] = height[a + 1] + 1;
        for (int b = 0; b < 19; b++) begin
          if (b > a) begin
            placed[WIDTH * height[a + b + 1] + a + b + 1] = magnitude[operand][a] & magnitude[operand][b];
            height[a + b + 1] = height[a + b + 1] + 1;
          end
        end
      end
    end
    partial = placed;
  end

  // carry-save reduction, 22 to 5 rows
  always_comb begin
    rows_t level;
    row_t  x;
    row_t  y;
    row_t  z;
    int    count;
    int    next;

    level = partial;
    count = HEIGHT;
    for (int step = 0; step < 8; step++) begin
      if (count > MIDDLE) begin
        next = 0;
        for (int group = 0; group < HEIGHT - 2; group += 3) begin
          if (group + 2 < count) begin
            x = level[group];
            y = level[group + 1];
            z = level[group + 2];
            level[next] = x ^ y ^ z;
            level[next + 1] = ((x & y) | (x & z) | (y & z)) << 1;
            next = next + 2;
          end
        end
        for (int row = 0; row < HEIGHT; row++) begin
          if (row >= count - count % 3 && row < count) begin
            level[next] = level[row];
            next = next + 1;
          end
        end
        count = next;
      end
    end
    for (int row = 0; row < MIDDLE; row++) begin
      middle[row] = level[row];
    end
  end

  // 5 to 2 rows
  always_comb begin
    middle_rows_t level;
    row_t         x;
    row_t         y;
    row_t         z;
    int           count;
    int           next;

    level = middle_q;
    count = MIDDLE;
    for (int step = 0; step < 8; step++) begin
      if (count > 2) begin
        next = 0;
        for (int group = 0; group < MIDDLE - 2; group += 3) begin
          if (group + 2 < count) begin
            x = level[group];
            y = level[group + 1];
            z = level[group + 2];
            level[next] = x ^ y ^ z;
            level[next + 1] = ((x & y) | (x & z) | (y & z)) << 1;
            next = next + 2;
          end
        end
        for (int row = 0; row < MIDDLE; row++) begin
          if (row >= count - count % 3 && row < count) begin
            level[next] = level[row];
            next = next + 1;
          end
        end
        count = next;
      end
    end
    sum = level[0];
    carry = level[1];
  end

  // The sum reaches 2**39 only for i = q = -2**19, so that one case is
  // flagged at the input and the rows are kept 39 bits wide.
  assign saturate = channel_i == 20'h80000 && channel_q == 20'h80000;
  assign total = sum_q + carry_q;

  always_ff @(posedge clk) begin
    middle_q <= middle;
    sum_q <= sum;
    carry_q <= carry;
    saturate_q <= {saturate_q[0], saturate};
    power <= total[38:23] | {16{saturate_q[1]}};
  end

  // channel tags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      power_valid <= 1'b0;
    end else begin
      valid_q <= {valid_q[0], channel_valid};
      power_valid <= valid_q[1];
    end
  end

  always_ff @(posedge clk) begin
    index_q[0] <= channel_index;
    index_q[1] <= index_q[0];
    power_index <= index_q[1];
    first_shot_q <= {first_shot_q[0], channel_first_shot};
    power_first_shot <= first_shot_q[1];
  end

endmodule
