module otdr_tone #(
  parameter int CODE_CHIPS = 24
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic [3:0]            scan_in,
  output logic [3:0]            scan_out,
  input  logic [19:0]           smp_x,
  input  logic [19:0]           smp_y,
  input  logic                  smp_marker,
  output logic [79:0]           res_data,
  output logic                  res_valid,
  output logic                  res_first,
  input  logic [31:0]           cfg_nco_step,
  input  logic [CODE_CHIPS-1:0] cfg_code,
  input  logic [3:0]            cfg_shift
);

  // chains are stitched in the layout
  assign scan_out = '0;

  logic test_enable;

  assign test_enable = scan_en | test_mode;

  // reset port register
  // The clock gates' enables take the reset, and their clock pins sit early on the tree, so
  // the reset from the top is registered once before any logic reads it.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // port registers
  logic [19:0]           sample_x;
  logic [19:0]           sample_y;
  logic                  marker;
  logic [31:0]           nco_step;
  logic [CODE_CHIPS-1:0] code;
  logic [3:0]            shift;

  tone_input #(
    .CODE_CHIPS (CODE_CHIPS)
  ) u_input (
    .clk          (clk),
    .rst_n        (reset_n),
    .smp_x        (smp_x),
    .smp_y        (smp_y),
    .smp_marker   (smp_marker),
    .cfg_nco_step (cfg_nco_step),
    .cfg_code     (cfg_code),
    .cfg_shift    (cfg_shift),
    .sample_x     (sample_x),
    .sample_y     (sample_y),
    .marker       (marker),
    .nco_step     (nco_step),
    .code         (code),
    .shift        (shift)
  );

  // shot timing
  // shot_age[k] is high k cycles after the input register took a marker, so
  // each stage restarts when the marker's own sample reaches it and the
  // previous shot drains. slot is high 1, 9, 17, ... cycles after the marker.
  // strobe_age[k] is slot delayed by k, so a stage that restarts at age k + 1
  // keeps the previous shot's decimation phase for as long as it holds that
  // shot's data, whatever the distance between the markers.
  logic [31:1] shot_age;
  logic [7:0]  ring;
  logic        slot;
  logic [30:1] strobe_age;

  assign slot = ring[1];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      shot_age <= '0;
      ring <= 8'b0000_0001;
      strobe_age <= '0;
    end else begin
      shot_age <= {shot_age[30:1], marker};
      ring <= marker ? 8'b0000_0010 : {ring[6:0], ring[7]};
      strobe_age <= {strobe_age[29:1], slot};
    end
  end

  // results of the previous shot that hold samples of the next one
  // They reach the output register 24 to 30 cycles after the next marker,
  // when the distance is not a multiple of 8, and are dropped.
  logic overtaken;

  assign overtaken = |shot_age[30:24];

  // oscillator and mixer
  logic signed [9:0] cosine_even;
  logic signed [9:0] minus_sine_even;
  logic signed [9:0] cosine_odd;
  logic signed [9:0] minus_sine_odd;

  tone_nco u_nco (
    .clk             (clk),
    .restart         (marker),
    .restart_high    (shot_age[1]),
    .step            (nco_step),
    .cosine_even     (cosine_even),
    .minus_sine_even (minus_sine_even),
    .cosine_odd      (cosine_odd),
    .minus_sine_odd  (minus_sine_odd)
  );

  logic [3:0][1:0][18:0] product;

  tone_mixer u_mixer (
    .clk             (clk),
    .sample_x        (sample_x),
    .sample_y        (sample_y),
    .cosine_even     (cosine_even),
    .minus_sine_even (minus_sine_even),
    .cosine_odd      (cosine_odd),
    .minus_sine_odd  (minus_sine_odd),
    .product         (product)
  );

  // decimation and correlation per stream
  logic [3:0][19:0] correlation;

  for (genvar stream = 0; stream < 4; stream++) begin : stream_path
    logic signed [14:0] scaled;
    logic signed [19:0] stream_correlation;

    tone_cic u_cic (
      .clk              (clk),
      .rst_n            (reset_n),
      .test_enable      (test_enable),
      .shift            (shift),
      .sample_even      (product[stream][0]),
      .sample_odd       (product[stream][1]),
      .clear_history    (shot_age[6]),
      .clear_integrator (shot_age[14:10]),
      .comb_strobe      (strobe_age[24:20]),
      .clear_comb       (shot_age[25:21]),
      .scaled           (scaled)
    );

    tone_correlator #(
      .CODE_CHIPS (CODE_CHIPS)
    ) u_correlator (
      .clk         (clk),
      .rst_n       (reset_n),
      .test_enable (test_enable),
      .strobe_low  (strobe_age[28]),
      .strobe_high (strobe_age[29]),
      .clear_low   (shot_age[29]),
      .clear_high  (shot_age[30]),
      .code        (code),
      .sample      (scaled),
      .correlation (stream_correlation)
    );

    assign correlation[stream] = stream_correlation;
  end

  tone_result u_result (
    .clk         (clk),
    .rst_n       (reset_n),
    .first       (shot_age[31] & !overtaken),
    .strobe      (strobe_age[30] & !overtaken),
    .correlation (correlation),
    .res_data    (res_data),
    .res_valid   (res_valid),
    .res_first   (res_first)
  );

endmodule
