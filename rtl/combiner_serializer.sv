module combiner_serializer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         load,
  input  logic         load_first_shot,
  input  logic [319:0] result_data,

  output logic [19:0]  channel_i,
  output logic [19:0]  channel_q,
  output logic         channel_valid,
  output logic [2:0]   channel_index,
  output logic         channel_first_shot
);

  logic [319:0] hold_q;

  // channel c = 2 * tone + polarization sits at bits 40c+39..40c as {q, i}
  always_ff @(posedge clk) begin
    if (load) begin
      hold_q <= result_data;
    end else begin
      hold_q <= {40'd0, hold_q[319:40]};
    end
  end

  assign channel_i = hold_q[19:0];
  assign channel_q = hold_q[39:20];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      channel_valid <= 1'b0;
    end else if (load) begin
      channel_valid <= 1'b1;
    end else if (channel_index == 3'd7) begin
      channel_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      channel_index <= '0;
      channel_first_shot <= load_first_shot;
    end else begin
      channel_index <= channel_index + 3'd1;
    end
  end

endmodule
