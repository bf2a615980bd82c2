module tone_result (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              first,
  input  logic              strobe,
  input  logic [3:0][19:0]  correlation,
  output logic [79:0]       res_data,
  output logic              res_valid,
  output logic              res_first
);

  logic running;

  always_ff @(posedge clk)
    res_data <= correlation;

  // results of the previous shot drain after a marker, because every stage
  // restarts only when the marker's own sample reaches it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      res_valid <= 1'b0;
      res_first <= 1'b0;
    end else begin
      running <= running | first;
      res_valid <= strobe & (running | first);
      res_first <= first;
    end
  end

endmodule
