module combiner_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [18:0] divisor,
  input  logic [34:0] dividend_sum,
  input  logic [34:0] dividend_carry,
  input  logic        load,

  output logic [15:0] quotient
);

  logic [34:0] dividend;
  logic [18:0] divisor_q;
  logic [20:0] triple_q;
  logic        zero_q;
  logic [18:0] remainder_q;
  logic [15:0] low_q;
  logic [13:0] digits_q;
  logic [2:0]  count_q;
  logic        running_q;
  logic [20:0] partial;
  logic [21:0] less_one;
  logic [21:0] less_two;
  logic [21:0] less_three;
  logic [1:0]  digit;
  logic [18:0] remainder_next;

  // Radix 4, two quotient bits a cycle for 8 cycles. The quotient never
  // exceeds 16 bits, so the upper 19 dividend bits start as the remainder.
  assign partial = {remainder_q, low_q[15:14]};
  assign less_one = {1'b0, partial} - {3'b000, divisor_q};
  assign less_two = {1'b0, partial} - {2'b00, divisor_q, 1'b0};
  assign less_three = {1'b0, partial} - {1'b0, triple_q};

  always_comb begin
    if (!less_three[21]) begin
      digit = 2'd3;
      remainder_next = less_three[18:0];
    end else if (!less_two[21]) begin
      digit = 2'd2;
      remainder_next = less_two[18:0];
    end else if (!less_one[21]) begin
      digit = 2'd1;
      remainder_next = less_one[18:0];
    end else begin
      digit = 2'd0;
      remainder_next = partial[18:0];
    end
  end

  assign dividend = dividend_sum + dividend_carry;

  always_ff @(posedge clk) begin
    if (load) begin
      divisor_q <= divisor;
      triple_q <= {2'b00, divisor} + {1'b0, divisor, 1'b0};
      zero_q <= divisor == '0;
      remainder_q <= dividend[34:16];
      low_q <= dividend[15:0];
    end else begin
      remainder_q <= remainder_next;
      low_q <= {low_q[13:0], 2'b00};
    end
    digits_q <= {digits_q[11:0], digit};
  end

  // iteration count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_q <= 1'b0;
    end else begin
      running_q <= load | (running_q & (count_q != 3'd7));
    end
  end

  always_ff @(posedge clk) begin
    count_q <= load ? 3'd0 : count_q + 3'd1;
    if (running_q && count_q == 3'd7) begin
      quotient <= zero_q ? 16'd0 : {digits_q, digit};
    end
  end

endmodule
