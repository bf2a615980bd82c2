module combiner_average (
  input  logic        clk,
  input  logic [15:0] quotient,
  input  logic [31:0] read_word,
  input  logic        first_shot,

  output logic [31:0] write_word
);

  logic [31:0] stored_q;

  // Both registers load every cycle. The schedule reads the average so that
  // it is here in the cycle the quotient arrives, and writes the next cycle.
  // The first shot clears the old word as it is read.
  always_ff @(posedge clk) begin
    stored_q <= first_shot ? 32'd0 : read_word;
    write_word <= stored_q + {16'd0, quotient};
  end

endmodule
