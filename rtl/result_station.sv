module result_station (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [79:0] in_data,
  input  logic        in_valid,
  input  logic        in_first,
  output logic [79:0] out_data,
  output logic        out_valid,
  output logic        out_first
);

  always_ff @(posedge clk) begin
    out_data <= in_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else begin
      out_valid <= in_valid;
      out_first <= in_first;
    end
  end

endmodule
