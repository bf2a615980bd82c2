module input_register (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [19:0] adc_x,
  input  logic [19:0] adc_y,
  input  logic        adc_marker,
  input  logic        fire,
  output logic [19:0] sample_x,
  output logic [19:0] sample_y,
  output logic        marker,
  output logic        tx_trigger
);

  // samples
  always_ff @(posedge clk) begin
    sample_x <= adc_x;
    sample_y <= adc_y;
  end

  // marker and trigger
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker <= 1'b0;
      tx_trigger <= 1'b0;
    end else begin
      marker <= adc_marker;
      tx_trigger <= fire;
    end
  end

endmodule
