`timescale 1ns/1ps

module otdr_tone_tb;

  localparam int ToneLatency = 32;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [19:0] smp_x = '0;
  logic [19:0] smp_y = '0;
  logic        smp_marker = 1'b0;
  logic [79:0] res_data;
  logic        res_valid;
  logic        res_first;
  logic [3:0]  scan_out;
  logic [31:0] nco_step = '0;
  logic [23:0] code = '0;
  logic [3:0]  shift = '0;

  otdr_tone dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (4'd0),
    .scan_out     (scan_out),
    .smp_x        (smp_x),
    .smp_y        (smp_y),
    .smp_marker   (smp_marker),
    .res_data     (res_data),
    .res_valid    (res_valid),
    .res_first    (res_first),
    .cfg_nco_step (nco_step),
    .cfg_code     (code),
    .cfg_shift    (shift)
  );

  real period_ns = 1.0;
  always #(period_ns / 2.0) clk = ~clk;

  int errors = 0;
  longint cycle = 0;
  longint marker_cycle [$];
  longint first_seen [$];
  longint valid_count = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // outputs against the marker timing
  always @(posedge clk) begin
    if (rst_n && res_first) first_seen.push_back(cycle);
    if (rst_n && res_valid) valid_count <= valid_count + 1;
  end

  task automatic fail(string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
  endtask

  task automatic clocks(int count);
    repeat (count) @(posedge clk);
    #0.1;
  endtask

  task automatic mark();
    smp_marker = 1'b1;
    marker_cycle.push_back(cycle);
    clocks(1);
    smp_marker = 1'b0;
  endtask

  // no result before the first marker after reset
  task automatic quiet_after_reset();
    int seen;
    rst_n = 1'b0;
    clocks(16);
    rst_n = 1'b1;
    seen = 0;
    repeat (200) begin
      clocks(1);
      if (res_valid || res_first) seen++;
    end
    if (seen != 0) fail($sformatf("%0d result cycles before any marker after reset", seen));
  endtask

  // first result LT after the marker, then one every 8 cycles, also across a second marker
  task automatic result_timing();
    longint start;
    longint last_valid;
    int gaps_wrong;
    int firsts;
    first_seen.delete();
    marker_cycle.delete();
    smp_x = 20'h00801;
    smp_y = 20'h3FC05;
    mark();
    clocks(8 * 40 - 1);
    mark();
    start = cycle;
    gaps_wrong = 0;
    last_valid = -1;
    repeat (8 * 60) begin
      clocks(1);
      if (res_valid) begin
        if (last_valid >= 0 && cycle - last_valid != 8) gaps_wrong++;
        last_valid = cycle;
      end
    end
    firsts = first_seen.size();
    if (firsts != 2) fail($sformatf("%0d first flags for 2 markers", firsts));
    else begin
      for (int k = 0; k < 2; k++) begin
        if (first_seen[k] - marker_cycle[k] != ToneLatency + 1)
          fail($sformatf("first flag %0d cycles after the marker's input cycle, expected %0d",
                         first_seen[k] - marker_cycle[k], ToneLatency + 1));
      end
    end
    if (gaps_wrong != 0) fail($sformatf("%0d result intervals other than 8 cycles", gaps_wrong));
  endtask

  // all-zero samples give all-zero results, once the previous shot has drained
  task automatic zero_data();
    int nonzero;
    bit started;
    smp_x = '0;
    smp_y = '0;
    nco_step = 32'h2000_0000;
    code = 24'h5A5A5A;
    shift = 4'd15;
    mark();
    nonzero = 0;
    started = 0;
    repeat (8 * 80) begin
      clocks(1);
      if (res_first) started = 1;
      if (started && res_valid && res_data != '0) nonzero++;
    end
    if (!started) fail("no first flag after the marker");
    if (nonzero != 0) fail($sformatf("%0d nonzero results from zero samples", nonzero));
  endtask

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) ;
    fork
      begin
        #200000;
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    join_none
    quiet_after_reset();
    result_timing();
    zero_data();
    quiet_after_reset();
    $display("tone bench: %0d results seen, %0d errors", valid_count, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
