module tone_input #(
  parameter int CODE_CHIPS = 32
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [19:0]           smp_x,
  input  logic [19:0]           smp_y,
  input  logic                  smp_marker,
  input  logic [31:0]           cfg_nco_step,
  input  logic [CODE_CHIPS-1:0] cfg_code,
  input  logic [3:0]            cfg_shift,
  output logic [19:0]           sample_x,
  output logic [19:0]           sample_y,
  output logic                  marker,
  output logic [31:0]           nco_step,
  output logic [CODE_CHIPS-1:0] code,
  output logic [3:0]            shift
);

  // samples
  always_ff @(posedge clk) begin
    sample_x <= smp_x;
    sample_y <= smp_y;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      marker <= 1'b0;
    else
      marker <= smp_marker;
  end

  // static configuration
  always_ff @(posedge clk) begin
    nco_step <= cfg_nco_step;
    code <= cfg_code;
    shift <= cfg_shift;
  end

endmodule
