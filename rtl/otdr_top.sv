module otdr_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [19:0] adc_x,
  input  logic [19:0] adc_y,
  input  logic        adc_marker,
  output logic        tx_trigger,
  output logic        axi_aclk,
  input  logic        axi_aresetn,
  input  logic [15:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // must equal the default of otdr_tone, which is never overridden
  localparam int CODE_CHIPS = 24;

  logic                       phase;
  logic                       axi_clk;
  logic                       divider_run;
  logic                       core_rst_n;
  logic                       register_rst_n;
  logic                       axi_rst_n;

  logic [19:0]                sample_x;
  logic [19:0]                sample_y;
  logic                       marker;
  logic                       marker_accepted;
  logic                       fire;
  logic [19:0]                near_x;
  logic [19:0]                near_y;
  logic                       near_marker;
  logic [19:0]                far_x;
  logic [19:0]                far_y;
  logic                       far_marker;

  logic [3:0][79:0]           tone_data;
  logic [3:0]                 tone_valid;
  logic [3:0]                 tone_first;
  logic [3:0][79:0]           station_data;
  logic [3:0]                 station_valid;
  logic [3:0]                 station_first;

  logic                       acq_start;
  logic [16:0]                acq_shots;
  logic                       acq_align_error;
  logic                       acq_cut_error;
  logic                       trace_req;
  logic [10:0]                trace_addr;
  logic [31:0]                trace_data;
  logic                       trace_valid;

  logic                       start_request;
  logic [15:0]                shots;
  logic [23:0]                period;
  logic [20:0]                cfg_window;
  logic [3:0]                 cfg_mean_shift;
  logic [1:0]                 cfg_trace_pair;
  logic [127:0]               cfg_noise_recip;
  logic [3:0][31:0]           cfg_nco_step;
  logic [3:0][CODE_CHIPS-1:0] cfg_code;
  logic [3:0][3:0]            cfg_shift;

  logic                       status_busy;
  logic                       status_done;
  logic                       status_missed;
  logic                       status_align_error;
  logic                       status_cut_error;
  logic [16:0]                status_shot_count;
  logic [16:0]                status_missed_count;
  logic [15:0]                status_marker_latency;

  logic                       write_enable;
  logic [15:2]                write_address;
  logic [31:0]                write_data;
  logic [3:0]                 write_strobe;
  logic [1:0]                 write_response;
  logic [15:2]                read_address;
  logic [31:0]                read_data;
  logic [1:0]                 read_response;
  logic                       read_trace;
  logic                       trace_start;
  logic                       trace_done;
  logic [31:0]                trace_word;

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // clocks and resets
  reset_control u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .axi_aresetn(axi_aresetn),
    .phase(phase),
    .divider_run(divider_run),
    .core_rst_n(core_rst_n),
    .register_rst_n(register_rst_n),
    .axi_rst_n(axi_rst_n)
  );

  clock_divider u_clock_divider (
    .clk(clk),
    .run(divider_run),
    .test_mode(test_mode),
    .axi_clk(axi_clk),
    .phase(phase)
  );

  assign axi_aclk = axi_clk;

  // sample path
  input_register u_input (
    .clk(clk),
    .rst_n(core_rst_n),
    .adc_x(adc_x),
    .adc_y(adc_y),
    .adc_marker(adc_marker),
    .fire(fire),
    .sample_x(sample_x),
    .sample_y(sample_y),
    .marker(marker),
    .tx_trigger(tx_trigger)
  );

  sample_station u_sample_near (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_x(sample_x),
    .in_y(sample_y),
    .in_marker(marker_accepted),
    .out_x(near_x),
    .out_y(near_y),
    .out_marker(near_marker)
  );

  sample_station u_sample_far (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_x(sample_x),
    .in_y(sample_y),
    .in_marker(marker_accepted),
    .out_x(far_x),
    .out_y(far_y),
    .out_marker(far_marker)
  );

  // tones
  otdr_tone u_tone0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(),
    .smp_x(near_x),
    .smp_y(near_y),
    .smp_marker(near_marker),
    .res_data(tone_data[0]),
    .res_valid(tone_valid[0]),
    .res_first(tone_first[0]),
    .cfg_nco_step(cfg_nco_step[0]),
    .cfg_code(cfg_code[0]),
    .cfg_shift(cfg_shift[0])
  );

  otdr_tone u_tone1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(),
    .smp_x(near_x),
    .smp_y(near_y),
    .smp_marker(near_marker),
    .res_data(tone_data[1]),
    .res_valid(tone_valid[1]),
    .res_first(tone_first[1]),
    .cfg_nco_step(cfg_nco_step[1]),
    .cfg_code(cfg_code[1]),
    .cfg_shift(cfg_shift[1])
  );

  otdr_tone u_tone2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(),
    .smp_x(far_x),
    .smp_y(far_y),
    .smp_marker(far_marker),
    .res_data(tone_data[2]),
    .res_valid(tone_valid[2]),
    .res_first(tone_first[2]),
    .cfg_nco_step(cfg_nco_step[2]),
    .cfg_code(cfg_code[2]),
    .cfg_shift(cfg_shift[2])
  );

  otdr_tone u_tone3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(),
    .smp_x(far_x),
    .smp_y(far_y),
    .smp_marker(far_marker),
    .res_data(tone_data[3]),
    .res_valid(tone_valid[3]),
    .res_first(tone_first[3]),
    .cfg_nco_step(cfg_nco_step[3]),
    .cfg_code(cfg_code[3]),
    .cfg_shift(cfg_shift[3])
  );

  // result path
  result_station u_result_station0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_data(tone_data[0]),
    .in_valid(tone_valid[0]),
    .in_first(tone_first[0]),
    .out_data(station_data[0]),
    .out_valid(station_valid[0]),
    .out_first(station_first[0])
  );

  result_station u_result_station1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_data(tone_data[1]),
    .in_valid(tone_valid[1]),
    .in_first(tone_first[1]),
    .out_data(station_data[1]),
    .out_valid(station_valid[1]),
    .out_first(station_first[1])
  );

  result_station u_result_station2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_data(tone_data[2]),
    .in_valid(tone_valid[2]),
    .in_first(tone_first[2]),
    .out_data(station_data[2]),
    .out_valid(station_valid[2]),
    .out_first(station_first[2])
  );

  result_station u_result_station3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_data(tone_data[3]),
    .in_valid(tone_valid[3]),
    .in_first(tone_first[3]),
    .out_data(station_data[3]),
    .out_valid(station_valid[3]),
    .out_first(station_first[3])
  );

  otdr_combiner u_combiner (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(),
    .res0_data(station_data[0]),
    .res0_valid(station_valid[0]),
    .res0_first(station_first[0]),
    .res1_data(station_data[1]),
    .res1_valid(station_valid[1]),
    .res1_first(station_first[1]),
    .res2_data(station_data[2]),
    .res2_valid(station_valid[2]),
    .res2_first(station_first[2]),
    .res3_data(station_data[3]),
    .res3_valid(station_valid[3]),
    .res3_first(station_first[3]),
    .acq_start(acq_start),
    .acq_busy(),
    .acq_done(),
    .acq_shots(acq_shots),
    .acq_align_error(acq_align_error),
    .acq_cut_error(acq_cut_error),
    .cfg_window(cfg_window),
    .cfg_mean_shift(cfg_mean_shift),
    .cfg_noise_recip(cfg_noise_recip),
    .cfg_trace_pair(cfg_trace_pair),
    .trace_req(trace_req),
    .trace_addr(trace_addr),
    .trace_data(trace_data),
    .trace_valid(trace_valid)
  );

  // acquisition control
  shot_sequencer u_sequencer (
    .clk(clk),
    .rst_n(core_rst_n),
    .phase(phase),
    .start_request(start_request),
    .shots(shots),
    .period(period),
    .marker(marker),
    .first_result(station_first[0]),
    .combiner_shots(acq_shots),
    .combiner_align_error(acq_align_error),
    .combiner_cut_error(acq_cut_error),
    .fire(fire),
    .marker_accepted(marker_accepted),
    .acq_start(acq_start),
    .status_busy(status_busy),
    .status_done(status_done),
    .status_missed(status_missed),
    .status_align_error(status_align_error),
    .status_cut_error(status_cut_error),
    .status_shot_count(status_shot_count),
    .status_missed_count(status_missed_count),
    .status_marker_latency(status_marker_latency)
  );

  // host port
  register_block #(
    .CODE_CHIPS(CODE_CHIPS)
  ) u_registers (
    .clk(axi_clk),
    .rst_n(register_rst_n),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data),
    .write_strobe(write_strobe),
    .write_response(write_response),
    .read_address(read_address),
    .read_data(read_data),
    .read_response(read_response),
    .read_trace(read_trace),
    .status_busy(status_busy),
    .status_done(status_done),
    .status_missed(status_missed),
    .status_align_error(status_align_error),
    .status_cut_error(status_cut_error),
    .status_shot_count(status_shot_count),
    .status_missed_count(status_missed_count),
    .status_marker_latency(status_marker_latency),
    .start_request(start_request),
    .shots(shots),
    .period(period),
    .cfg_window(cfg_window),
    .cfg_mean_shift(cfg_mean_shift),
    .cfg_trace_pair(cfg_trace_pair),
    .cfg_noise_recip(cfg_noise_recip),
    .cfg_nco_step(cfg_nco_step),
    .cfg_code(cfg_code),
    .cfg_shift(cfg_shift)
  );

  axi_slave u_axi (
    .clk(axi_clk),
    .rst_n(axi_rst_n),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data),
    .write_strobe(write_strobe),
    .write_response(write_response),
    .read_address(read_address),
    .read_data(read_data),
    .read_response(read_response),
    .read_trace(read_trace),
    .trace_start(trace_start),
    .trace_done(trace_done),
    .trace_word(trace_word)
  );

  trace_bridge u_trace_bridge (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .phase(phase),
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .register_rst_n(register_rst_n),
    .trace_start(trace_start),
    .read_address(read_address),
    .trace_done(trace_done),
    .trace_word(trace_word),
    .trace_req(trace_req),
    .trace_addr(trace_addr),
    .trace_valid(trace_valid),
    .trace_data(trace_data)
  );

endmodule
