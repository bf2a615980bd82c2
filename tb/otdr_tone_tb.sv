`timescale 1ns/1ps

module otdr_tone_tb;

  localparam int ToneLatency = 32;
  localparam int ResetCycles = 16;
  localparam int FlushCycles = 64;
  localparam int Period = 8512;
  localparam int Blocks = 2;
  localparam int Results = Period / 8;
  localparam int Settings = 5;
  localparam string CaseFolder = "tests/cases/tone/";

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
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
    .test_mode    (test_mode),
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

  // case files
  logic [39:0] stim [0:Blocks*Period-1];
  logic [79:0] expect_words [0:Settings*Blocks*Results-1];
  logic [79:0] settings [0:Settings-1];
  logic [31:0] info [0:15];

  task automatic load_case();
    $readmemh({CaseFolder, "stim.hex"}, stim);
    $readmemh({CaseFolder, "expect.hex"}, expect_words);
    $readmemh({CaseFolder, "config.hex"}, settings);
    $readmemh({CaseFolder, "info.hex"}, info);
    if (info[0] != Blocks || info[1] != Period || info[2] != Settings || info[6] != 24) begin
      $display("BENCH FAIL: tone case made for another bench (info %0d %0d %0d %0d)",
               info[0], info[1], info[2], info[6]);
      $finish;
    end
  endtask

  int errors = 0;

  task automatic fail(string text);
    errors++;
    if (errors <= 20) $display("ERROR %0t: %s", $time, text);
  endtask

  // expected shots
  typedef struct {
    int     base;
    int     count;
    int     length;
    longint marker_edge;
  } shot_t;

  shot_t  pending [$];
  shot_t  current;
  bit     in_shot = 0;
  bit     armed = 0;
  int     index = 0;
  int     delivered = 0;
  longint edges = 0;
  longint last_valid = -1;
  longint reset_edge = 0;
  longint checked = 0;
  longint expected = 0;
  longint first_marker_edge = -1;
  longint last_checked_edge = -1;
  int     bad_intervals = 0;

  // exact slots
  // Result n of a shot is due ToneLatency + 1 + 8n edges after its marker when
  // samples 0 to 8n + 7 all precede the next marker, and nothing else is due.
  bit     exact = 0;
  shot_t  recent [$];
  longint exact_last_valid = -1;

  function automatic string fields(logic [79:0] word);
    return $sformatf("YQ %05h YI %05h XQ %05h XI %05h", word[79:60], word[59:40], word[39:20],
                     word[19:0]);
  endfunction

  // shots of zero samples have a negative base and expect zero
  function automatic logic [79:0] model_word(int position);
    if (position < 0) return '0;
    return expect_words[position];
  endfunction

  // output monitor
  // Outputs are read at each rising edge, before the edge updates them. The tone
  // enters reset one cycle after its port, so the two edges after rst_n falls are
  // not judged.
  always @(posedge clk) begin
    edges <= edges + 1;

    if (!rst_n && edges - reset_edge >= 2) begin
      if (res_valid || res_first) fail("result flags high in reset");
    end else if (rst_n && edges - reset_edge >= 2 && !exact) begin
      if (res_first && !res_valid) fail("first flag without a valid result");

      if (res_valid) begin
        if (!armed) fail("result before the first marker after reset");

        // the spacing holds across a marker only when the shot before it lasted
        // a multiple of 8 cycles
        if (pending.size() != 0 &&
            (!in_shot || (pending[0].marker_edge - current.marker_edge) % 8 != 0))
          last_valid = -1;
        if (last_valid >= 0 && edges - last_valid != 8) begin
          bad_intervals++;
          fail($sformatf("results %0d cycles apart", edges - last_valid));
        end
        last_valid = edges;

        if (res_first) begin
          if (pending.size() == 0) begin
            fail("first flag with no marker outstanding");
            in_shot = 0;
          end else begin
            // a shot cut short by the next marker delivers every result whose
            // samples precede the marker, and exactly length / 8 for a multiple of 8
            if (in_shot && current.marker_edge + current.length == pending[0].marker_edge &&
                (delivered < current.length / 8 ||
                 (current.length % 8 == 0 && delivered != current.length / 8)))
              fail($sformatf("%0d results of a shot of %0d cycles", delivered, current.length));
            current = pending.pop_front();
            in_shot = 1;
            index = 0;
            delivered = 0;
            if (edges - current.marker_edge != ToneLatency + 1)
              fail($sformatf("first result %0d cycles after its marker, expected %0d",
                             edges - current.marker_edge - 1, ToneLatency));
          end
        end

        if (in_shot) delivered++;

        if (in_shot && index < current.count) begin
          if (res_data !== model_word(current.base + index))
            fail($sformatf("result %0d: %s, model %s", index, fields(res_data),
                           fields(model_word(current.base + index))));
          checked++;
          last_checked_edge = edges;
          index++;
        end
      end
    end
  end

  always @(posedge clk) begin
    int     shot;
    int     result;
    longint offset;
    longint distance;

    if (exact && rst_n && edges - reset_edge >= 2) begin
      while (recent.size() > 1 && edges > recent[1].marker_edge + ToneLatency + 1)
        void'(recent.pop_front());

      shot = -1;
      result = 0;
      foreach (recent[k]) begin
        offset = edges - recent[k].marker_edge - (ToneLatency + 1);
        distance = (k + 1 < recent.size()) ? recent[k + 1].marker_edge - recent[k].marker_edge : -1;
        if (offset >= 0 && offset % 8 == 0 && (distance < 0 || offset + 8 <= distance)) begin
          shot = k;
          result = int'(offset / 8);
        end
      end

      if (res_valid) begin
        if (exact_last_valid >= 0 && edges - exact_last_valid < 8) begin
          bad_intervals++;
          fail($sformatf("results %0d cycles apart", edges - exact_last_valid));
        end
        exact_last_valid = edges;
      end

      if (shot < 0) begin
        if (res_valid || res_first)
          fail($sformatf("res_valid %b res_first %b with no result due (%0d cycles after the last marker)",
                         res_valid, res_first, recent.size() == 0 ? -1 : edges - recent[$].marker_edge));
      end else begin
        distance = (shot + 1 < recent.size()) ? recent[shot + 1].marker_edge - recent[shot].marker_edge : -1;
        if (!res_valid)
          fail($sformatf("result %0d of a shot of %0d cycles missing from its slot", result, distance));
        if (res_first != (result == 0))
          fail($sformatf("res_first %b with result %0d of a shot of %0d cycles", res_first, result, distance));
        if (res_valid && result < recent[shot].count) begin
          if (res_data !== model_word(recent[shot].base + result))
            fail($sformatf("result %0d of a shot of %0d cycles: %s, model %s", result, distance,
                           fields(res_data), fields(model_word(recent[shot].base + result))));
          checked++;
          last_checked_edge = edges;
        end
      end
    end
  end

  // stimulus
  task automatic clocks(int count);
    repeat (count) @(posedge clk);
    #(period_ns / 10.0);
  endtask

  task automatic configure(int setting);
    nco_step = settings[setting][31:0];
    code = settings[setting][55:32];
    shift = settings[setting][75:72];
  endtask

  task automatic enter_reset();
    rst_n = 1'b0;
    reset_edge = edges;
    pending.delete();
    recent.delete();
    in_shot = 0;
    armed = 0;
    last_valid = -1;
    exact_last_valid = -1;
  endtask

  task automatic reset(int length);
    enter_reset();
    clocks(length);
    rst_n = 1'b1;
  endtask

  // res_data stays zero for twice the flush time, once the flush time has passed
  task automatic check_flushed(string condition);
    int nonzero;
    clocks(FlushCycles - 1);
    nonzero = 0;
    repeat (2 * FlushCycles) begin
      clocks(1);
      if (res_data !== '0) nonzero++;
    end
    if (nonzero != 0)
      fail($sformatf("res_data nonzero in %0d cycles from cycle %0d of %s with zero samples",
                     nonzero, FlushCycles, condition));
  endtask

  task automatic idle(int count);
    smp_x = '0;
    smp_y = '0;
    smp_marker = 1'b0;
    clocks(count);
  endtask

  // lines 0 .. length-1 of a block, marker on line 0; the first check results of
  // the shot are compared with the model. Block -1 is all zero.
  task automatic play(int setting, int block, int length, int check);
    shot_t shot;
    shot.base = block < 0 ? -1 - Results : (setting * Blocks + block) * Results;
    shot.count = check;
    shot.length = length;
    shot.marker_edge = edges;
    pending.push_back(shot);
    recent.push_back(shot);
    expected += check;
    armed = 1;
    if (first_marker_edge < 0) first_marker_edge = shot.marker_edge;
    for (int line = 0; line < length; line++) begin
      {smp_y, smp_x} = block < 0 ? 40'd0 : stim[block * Period + line];
      smp_marker = (line == 0);
      clocks(1);
    end
    smp_marker = 1'b0;
  endtask

  task automatic full_shots(int setting);
    configure(setting);
    idle(200);
    for (int block = 0; block < Blocks; block++)
      play(setting, block, Period, Results);
    idle(8 * 8);
  endtask

  // runs

  task automatic run_workload();
    reset(ResetCycles);
    full_shots(0);
    $display("FIGURE cycles %0d", last_checked_edge - first_marker_edge);
    $display("FIGURE latency %0d", ToneLatency);
    $display("FIGURE result_interval 8");
  endtask

  task automatic run_tones();
    reset(ResetCycles);
    for (int setting = 1; setting < Settings; setting++)
      full_shots(setting);
  endtask

  // no result before the first marker, after a reset alone and after one that
  // cuts a shot a few cycles after its marker
  task automatic run_quiet();
    int cuts [6] = '{1, 4, 9, 14, 100, 700};
    configure(0);
    reset(ResetCycles);
    idle(400);
    foreach (cuts[k]) begin
      play(0, 0, cuts[k], 0);
      reset(ResetCycles);
      idle(400);
    end

    // a marker in the first cycle after the release meets the tone still in
    // reset, and one in the second cycle starts a shot
    reset(ResetCycles);
    smp_marker = 1'b1;
    clocks(1);
    smp_marker = 1'b0;
    idle(400);
    reset(ResetCycles);
    smp_marker = 1'b1;
    clocks(1);
    play(0, 0, Period, Results);
    idle(8 * 8);
  endtask

  // zero samples through a long reset clear the correlator and the combs
  task automatic run_flush();
    configure(0);
    reset(ResetCycles);
    idle(1);
    play(0, 0, 3000, 3000 / 8 - 5);
    smp_x = '0;
    smp_y = '0;
    enter_reset();
    check_flushed("a reset");
    rst_n = 1'b1;
    idle(400);

    play(0, -1, 8 * 80, 80);
    play(0, 1, Period, Results);
    idle(8 * 8);
  endtask

  // test_mode opens every clock gate, so zero samples flush as in reset
  task automatic run_capture();
    configure(0);
    reset(ResetCycles);
    idle(1);
    play(0, 0, 3000, 3000 / 8 - 5);
    smp_x = '0;
    smp_y = '0;
    test_mode = 1'b1;
    check_flushed("test_mode");
    test_mode = 1'b0;
    idle(400);

    // the first marker after test mode starts a clean shot
    play(0, 1, Period, Results);
    idle(8 * 8);
  endtask

  // shots shorter than the case's blocks, back to back
  task automatic run_timing();
    int lengths [7] = '{8 * 40, 8 * 60, 8 * 40 + 3, 8 * 33, 8 * 200, 8 * 33 + 5, 8 * 41};
    exact = 1;
    configure(2);
    reset(ResetCycles);
    idle(1);
    foreach (lengths[k])
      play(2, k % Blocks, lengths[k], lengths[k] / 8);
    play(2, 1, Period, Results);
    idle(8 * 8);
  endtask

  // markers at every distance mod 8 from one cycle up, each shot first followed
  // by a long one, then in a row so that several shots are in the pipeline
  task automatic run_distance();
    int lengths [$];
    lengths = '{625, 8 * 40, 871, 8 * 40};
    for (int residue = 1; residue < 8; residue++)
      lengths = {lengths, 8 * 40 + residue, 8 * 40};
    for (int length = 1; length <= 30; length++)
      lengths = {lengths, length, 8 * 40};
    lengths = {lengths, 625, 1, 871};
    for (int length = 2; length <= 30; length++)
      lengths.push_back(length);
    lengths = {lengths, 8 * 77 + 7, 8 * 2 + 7, 8 * 108 + 1};

    exact = 1;
    configure(1);
    reset(ResetCycles);
    idle(1);
    foreach (lengths[k])
      play(1, k % Blocks, lengths[k], lengths[k] / 8);
    play(1, 0, Period, Results);
    idle(8 * 8);
  endtask

  initial begin
    string test;
    if ($value$plusargs("period_ns=%f", period_ns)) ;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    fork
      begin
        #500000;
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    join_none

    load_case();
    case (test)
      "workload": run_workload();
      "tones":    run_tones();
      "quiet":    run_quiet();
      "flush":    run_flush();
      "capture":  run_capture();
      "timing":   run_timing();
      "distance": run_distance();
      default:    fail({"unknown test ", test});
    endcase

    if (checked != expected)
      fail($sformatf("%0d results compared, %0d expected", checked, expected));
    if (bad_intervals != 0)
      fail($sformatf("%0d result intervals other than 8 cycles", bad_intervals));
    $display("test %s: %0d results compared with the model, %0d errors", test, checked, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
