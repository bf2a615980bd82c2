module tone_correlator #(
  parameter int CODE_CHIPS = 32
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
  input  logic                  strobe_low,
  input  logic                  strobe_high,
  input  logic                  clear_low,
  input  logic                  clear_high,
  input  logic [CODE_CHIPS-1:0] code,
  input  logic signed [14:0]    sample,
  output logic signed [19:0]    correlation
);

  // width of a sum of terms in -16384 .. 16384
  function automatic int sum_bits(int terms);
    int bits;
    bits = 16;
    for (int power = 2; power <= terms; power = power * 2)
      bits = bits + 1;
    return bits;
  endfunction

  localparam int TOTAL_BITS = sum_bits(CODE_CHIPS);
  localparam int LOW_BITS = 10;
  localparam int TOP_BITS = TOTAL_BITS - LOW_BITS;

  // bits 9:0 of every partial sum update in one slot, the rest in the next
  logic low_clk;
  logic high_clk;

  clock_gate u_gate_low (
    .clk         (clk),
    .enable      (strobe_low | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (low_clk)
  );

  clock_gate u_gate_high (
    .clk         (clk),
    .enable      (strobe_high | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (high_clk)
  );

  // both signs of the input, held for the two slots
  logic signed [15:0] positive;
  logic signed [15:0] inverted;

  always_ff @(posedge clk) begin
    positive <= 16'(sample);
    inverted <= ~16'(sample);
  end

  // local copy of the code on the gated clock, so that each stream drives its
  // own selects and synthesis cannot merge the four copies
  logic [CODE_CHIPS-1:0] chip_sign;

  always_ff @(posedge low_clk)
    chip_sign <= code;

  // transposed form: partial sum k holds chips k .. CODE_CHIPS-1
  logic [LOW_BITS-1:0]        low_part [CODE_CHIPS];
  logic signed [TOP_BITS-1:0] high_part [CODE_CHIPS];

  for (genvar chip = 0; chip < CODE_CHIPS; chip++) begin : tap
    localparam int BITS = sum_bits(CODE_CHIPS - chip);
    localparam int HIGH_BITS = BITS - LOW_BITS;

    logic signed [BITS-1:0]      term;
    logic [LOW_BITS-1:0]         later_low;
    logic signed [HIGH_BITS-1:0] later_high;
    logic [LOW_BITS+1:0]         low_total;
    logic [HIGH_BITS:0]          high_total;
    logic [LOW_BITS-1:0]         low;
    logic                        carry;
    logic signed [HIGH_BITS-1:0] high;

    // -c is formed as ~c plus a carry into the extra low bit
    assign term = chip_sign[chip] ? BITS'(positive) : BITS'(inverted);

    // the first sample of a shot starts from zero partial sums, so that the
    // last result of the previous shot is still read out after the marker
    if (chip == CODE_CHIPS - 1) begin : last_chip
      assign later_low = '0;
      assign later_high = '0;
    end else begin : other_chip
      assign later_low = clear_low ? '0 : low_part[chip + 1];
      assign later_high = clear_high ? '0 : HIGH_BITS'(high_part[chip + 1]);
    end

    assign low_total = {1'b0, later_low, 1'b1} + {1'b0, term[LOW_BITS-1:0], !chip_sign[chip]};
    assign high_total = {later_high, 1'b1} + {term[BITS-1:LOW_BITS], carry};

    always_ff @(posedge low_clk) begin
      low <= low_total[LOW_BITS:1];
      carry <= low_total[LOW_BITS+1];
    end

    always_ff @(posedge high_clk)
      high <= high_total[HIGH_BITS:1];

    assign low_part[chip] = low;
    assign high_part[chip] = TOP_BITS'(high);
  end

  // saturate once
  logic signed [TOTAL_BITS-1:0] total;

  assign total = {high_part[0], low_part[0]};

  always_comb begin
    if (total > 524287)
      correlation = 20'sd524287;
    else if (total < -524288)
      correlation = -20'sd524288;
    else
      correlation = 20'(total);
  end

endmodule
