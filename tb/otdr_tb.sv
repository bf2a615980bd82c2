`timescale 1ns/1ps

module otdr_tb;

  localparam logic [31:0] IdValue = 32'h4F544452;

  // tone latency LT from the interface document (-1 would mean not stated)
  localparam int ToneLatency = 32;

  localparam int ResetCycles = 16;
  localparam int AxiResetCycles = 4;
  localparam int TraceWaitLimit = 16;
  localparam int WindowBins = 1024;
  localparam int StimDepth = 1 << 17;
  localparam int MaxBlocks = 64;
  localparam int TransferLimit = 400;
  localparam int ErrorPrintLimit = 40;

  // most cycles from the last shot's window bin 1023 at the combiner to done
  // busy low and done 31 or 32 cycles after the capture, seen by the next STATUS poll
  localparam int DoneLimit = 40;

  // register map
  localparam logic [15:0] AddrId = 16'h0000;
  localparam logic [15:0] AddrCtrl = 16'h0004;
  localparam logic [15:0] AddrStatus = 16'h0008;
  localparam logic [15:0] AddrShotCount = 16'h000C;
  localparam logic [15:0] AddrMissedCount = 16'h0010;
  localparam logic [15:0] AddrCodeChips = 16'h0014;
  localparam logic [15:0] AddrBinOffset = 16'h0018;
  localparam logic [15:0] AddrMarkerLatency = 16'h001C;
  localparam logic [15:0] AddrShots = 16'h0020;
  localparam logic [15:0] AddrPeriod = 16'h0024;
  localparam logic [15:0] AddrWindow = 16'h0028;
  localparam logic [15:0] AddrMeanShift = 16'h002C;
  localparam logic [15:0] AddrTracePair = 16'h0030;
  localparam logic [15:0] AddrNcoStep = 16'h0100;
  localparam logic [15:0] AddrCodeLo = 16'h0104;
  localparam logic [15:0] AddrCodeHi = 16'h0108;
  localparam logic [15:0] AddrGain = 16'h010C;
  localparam logic [15:0] AddrNoiseRecip = 16'h0200;
  localparam logic [15:0] AddrTrace = 16'h1000;
  localparam logic [15:0] AddrMeans = 16'h2000;

  localparam int StatusBusy = 0;
  localparam int StatusDone = 1;
  localparam int StatusMissed = 2;
  localparam int StatusAlign = 3;
  localparam int StatusCut = 4;

  localparam logic [1:0] RespOkay = 2'b00;
  localparam logic [1:0] RespSlverr = 2'b10;
  localparam logic [1:0] RespDecerr = 2'b11;

  typedef enum int {KindNone, KindRo, KindCtrl, KindRw, KindTrace} register_kind_t;

  typedef struct packed {
    longint     taken_ps;
    logic [1:0] response;
    bit         is_start;
  } write_log_t;

  typedef struct packed {
    bit          completed;
    logic [1:0]  response;
    logic [31:0] data;
    longint      taken_ps;
    longint      response_ps;
  } transfer_t;

  // design ports
  logic        clk;
  logic        rst_n;
  logic [19:0] adc_x;
  logic [19:0] adc_y;
  logic        adc_marker;
  logic        tx_trigger;
  logic        axi_aclk;
  logic        axi_aresetn;
  logic [15:0] s_axi_awaddr;
  logic [2:0]  s_axi_awprot;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [15:0] s_axi_araddr;
  logic [2:0]  s_axi_arprot;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  otdr_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .adc_x         (adc_x),
    .adc_y         (adc_y),
    .adc_marker    (adc_marker),
    .tx_trigger    (tx_trigger),
    .axi_aclk      (axi_aclk),
    .axi_aresetn   (axi_aresetn),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run settings
  real    period_ns;
  longint period_ps;
  real    drive_delay;
  string  test_name;
  int     receiver_delay;
  int     errors;
  bit     bench_armed;
  int     code_chips;

  // case data
  string       case_name;
  logic [47:0] case_config [0:255];
  logic [39:0] case_stim [0:StimDepth-1];
  logic [31:0] case_expect [0:5119];
  logic [31:0] previous_expect [0:5119];
  logic [31:0] case_info [0:15];
  int          stim_blocks;
  int          stim_period;
  int          withheld_block;

  // receiver and trigger bookkeeping
  longint clk_cycle;
  bit     trigger_previous;
  bit     acquisition_active;
  bit     start_in_flight;
  bit     start_tentative;
  int     start_triggers;
  int     start_period;
  int     triggers_seen;
  int     triggers_expected;
  int     trigger_period;
  longint last_trigger_cycle;
  longint first_trigger_ps;
  longint trigger_ignore_until;
  longint marker_capture_ps [0:MaxBlocks-1];
  longint pending_cycle [$];
  int     pending_block [$];
  int     play_block;
  int     play_line;
  longint extra_marker_cycle;
  int     block_delay [0:MaxBlocks-1];

  // host side
  int     reset_generation;
  int     bready_hold;
  int     rready_hold;
  logic [31:0] shadow [logic [15:0]];
  logic [15:0] rw_addresses [$];

  // reset windows
  bit     in_core_reset;
  bit     in_axi_reset;
  longint core_reset_ps;
  int     axi_edges_in_reset;
  int     core_clk_edges;
  longint core_cleared_ps;
  int     axi_clk_edges;
  longint axi_cleared_ps;
  longint last_axi_rise_ps;
  longint last_axi_edge_ps;

  // protocol monitor
  int     reads_outstanding;
  int     writes_outstanding;
  bit     previous_bvalid;
  bit     previous_bready;
  logic [1:0]  previous_bresp;
  bit     previous_rvalid;
  bit     previous_rready;
  logic [31:0] previous_rdata;
  logic [1:0]  previous_rresp;
  logic [4:0]  outputs_at_fall;
  longint outputs_at_fall_ps;

  // uncertain write cut by a reset
  bit          uncertain_valid;
  logic [15:0] uncertain_address;
  logic [31:0] uncertain_value;

  longint start_trigger_cycles;
  longint start_taken_ps;

  // trace read timing
  longint trace_latency_min;
  longint trace_latency_max;
  int     trace_reads;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  // only the first errors are printed; the count covers all
  function automatic void report_error(string message);
    errors++;
    if (errors <= ErrorPrintLimit)
      $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic logic [4:0] axi_outputs();
    return {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid};
  endfunction

  // register map model

  function automatic register_kind_t kind_of(logic [15:0] address);
    logic [15:0] word;
    word = address & 16'hFFFC;
    if (word == AddrCtrl)
      return KindCtrl;
    if (word <= AddrMarkerLatency)
      return KindRo;
    if (word >= AddrShots && word <= AddrTracePair)
      return KindRw;
    if (word >= 16'h0100 && word <= 16'h013C)
      return KindRw;
    if (word >= 16'h0200 && word <= 16'h021C)
      return KindRw;
    if (word >= AddrTrace && word <= 16'h2FFC)
      return KindTrace;
    return KindNone;
  endfunction

  function automatic logic [31:0] mask_of(logic [15:0] address);
    logic [15:0] word;
    word = address & 16'hFFFC;
    case (word)
      AddrShots: return 32'h0000FFFF;
      AddrPeriod: return 32'h00FFFFFF;
      AddrWindow: return 32'h000FFFFF;
      AddrMeanShift: return 32'h0000000F;
      AddrTracePair: return 32'h00000003;
      default: ;
    endcase
    if (word >= 16'h0200)
      return 32'h0000FFFF;
    case (word[3:0])
      4'h0: return 32'hFFFFFFFF;
      4'h4: return (code_chips >= 32) ? 32'hFFFFFFFF : (32'h1 << code_chips) - 1;
      4'h8: return (code_chips > 32) ? (32'h1 << (code_chips - 32)) - 1 : 32'h0;
      default: return 32'h0000000F;
    endcase
  endfunction

  function automatic logic [31:0] reset_of(logic [15:0] address);
    logic [15:0] word;
    word = address & 16'hFFFC;
    if (word == AddrPeriod)
      return 32'd9216;
    if (word == AddrMeanShift)
      return 32'd4;
    if (word >= AddrNoiseRecip && word <= 16'h021C)
      return 32'h0000FFFF;
    return 32'h0;
  endfunction

  function automatic void shadow_reset();
    foreach (rw_addresses[index])
      shadow[rw_addresses[index]] = reset_of(rw_addresses[index]);
  endfunction

  // clock and receiver
  // a trigger seen in cycle t gets its block from cycle t + receiver_delay, marker on line 0.
  // A block with a block_delay above 0 comes after that instead, which must keep the blocks in
  // order.

  always @(posedge clk) begin
    longint sampled_cycle;
    int block;
    logic [39:0] sample;
    bit marker;

    sampled_cycle = clk_cycle;
    clk_cycle = clk_cycle + 1;

    // trigger monitor
    if (bench_armed && tx_trigger) begin
      block = -1;
      if (trigger_previous)
        report_error("tx_trigger high for more than one cycle");
      if (sampled_cycle <= trigger_ignore_until) begin
        // reset synchronizer still open
      end else if (acquisition_active && triggers_seen < triggers_expected) begin
        if (triggers_seen > 0 && sampled_cycle - last_trigger_cycle != trigger_period)
          report_error($sformatf("trigger spacing %0d cycles, PERIOD is %0d",
                                 sampled_cycle - last_trigger_cycle, trigger_period));
        block = triggers_seen;
        triggers_seen++;
      end else if (start_in_flight && !start_tentative) begin
        start_tentative = 1;
        acquisition_active = 1;
        triggers_seen = 1;
        triggers_expected = start_triggers;
        trigger_period = start_period;
        first_trigger_ps = now_ps();
        block = 0;
      end else begin
        report_error("tx_trigger with no acquisition running");
      end
      if (block == 0)
        first_trigger_ps = now_ps();
      last_trigger_cycle = sampled_cycle;
      if (block >= 0) begin
        if (block < MaxBlocks && block_delay[block] > 0)
          pending_cycle.push_back(sampled_cycle + block_delay[block]);
        else
          pending_cycle.push_back(sampled_cycle + receiver_delay);
        pending_block.push_back(block);
      end
    end
    trigger_previous = bench_armed && tx_trigger;

    // receiver
    marker = 0;
    if (pending_cycle.size() > 0 && pending_cycle[0] == clk_cycle) begin
      void'(pending_cycle.pop_front());
      play_block = pending_block.pop_front();
      play_line = 0;
      if (play_block < MaxBlocks)
        marker_capture_ps[play_block] = now_ps() + period_ps;
      marker = (play_block < stim_blocks) && (play_block != withheld_block);
    end else if (play_block >= 0) begin
      play_line++;
      if (play_line >= stim_period)
        play_block = -1;
    end
    if (play_block >= 0 && play_block < stim_blocks)
      sample = case_stim[play_block * stim_period + play_line];
    else
      sample = '0;
    if (clk_cycle == extra_marker_cycle)
      marker = 1;

    #(drive_delay);
    adc_x = sample[19:0];
    adc_y = sample[39:20];
    adc_marker = marker;
  end

  // reset windows and axi_aclk shape

  // a reset is sampled at the first clk edge and reaches its domain two edges later, so the
  // AXI registers clear at the first axi_aclk edge after that; outputs are judged from then on.
  always @(posedge clk) begin
    if (bench_armed && in_core_reset && core_cleared_ps > 0 && now_ps() > core_cleared_ps &&
        axi_outputs() != 5'b0)
      report_error($sformatf("AXI outputs %b during the rst_n sequence", axi_outputs()));
    if (in_core_reset)
      core_clk_edges++;
    if (in_axi_reset)
      axi_clk_edges++;
  end

  always @(axi_aclk) begin
    longint phase;
    phase = now_ps() - last_axi_edge_ps;
    if (bench_armed) begin
      assert (phase >= period_ps - 1)
        else $error("axi_aclk phase of %0d ps", phase);
      if (axi_aclk === 1'b0)
        assert (phase <= period_ps + 1)
          else $error("axi_aclk high phase of %0d ps, not one clk period", phase);
      if (axi_aclk === 1'b1)
        assert (clk === 1'b1)
          else $error("axi_aclk rose away from a clk rising edge");
    end
    last_axi_edge_ps = now_ps();
    if (axi_aclk === 1'b1) begin
      last_axi_rise_ps = now_ps();
      if (in_core_reset && !rst_n)
        axi_edges_in_reset++;
    end
  end

  // AXI protocol monitor; outputs are sampled before the rising edge

  always @(negedge clk) begin
    if (axi_aclk === 1'b0) begin
      outputs_at_fall = axi_outputs();
      outputs_at_fall_ps = now_ps();
    end
  end

  always @(posedge axi_aclk) begin
    bit quiet;
    quiet = !bench_armed || in_core_reset || in_axi_reset;
    if (in_core_reset && core_clk_edges >= 4 && core_cleared_ps == 0)
      core_cleared_ps = now_ps();
    if (in_axi_reset) begin
      if (bench_armed && axi_cleared_ps > 0 && !axi_aresetn && axi_outputs() != 5'b0)
        report_error($sformatf("AXI outputs %b during axi_aresetn", axi_outputs()));
      if (axi_clk_edges >= 4 && axi_cleared_ps == 0)
        axi_cleared_ps = now_ps();
    end
    if (quiet) begin
      reads_outstanding = 0;
      writes_outstanding = 0;
    end else begin
      if (now_ps() - outputs_at_fall_ps == period_ps / 2)
        assert (axi_outputs() == outputs_at_fall)
          else $error("AXI outputs changed between edges of axi_aclk");
      if (previous_bvalid && !previous_bready)
        assert (s_axi_bvalid && s_axi_bresp == previous_bresp)
          else $error("BVALID or BRESP changed before BREADY");
      if (previous_rvalid && !previous_rready)
        assert (s_axi_rvalid && s_axi_rdata == previous_rdata && s_axi_rresp == previous_rresp)
          else $error("RVALID or read data changed before RREADY");
      assert (s_axi_awready == s_axi_wready)
        else $error("AWREADY and WREADY differ");
      assert (!s_axi_rvalid || reads_outstanding == 1)
        else $error("read response with no read outstanding");
      assert (!s_axi_bvalid || writes_outstanding == 1)
        else $error("write response with no write outstanding");
      if (s_axi_rvalid && s_axi_rready)
        reads_outstanding--;
      if (s_axi_bvalid && s_axi_bready)
        writes_outstanding--;
      if (s_axi_arvalid && s_axi_arready) begin
        assert (reads_outstanding == 0)
          else $error("read taken while a read response is pending");
        reads_outstanding++;
      end
      if (s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready) begin
        assert (writes_outstanding == 0)
          else $error("write taken while a write response is pending");
        writes_outstanding++;
      end
    end
    previous_bvalid = s_axi_bvalid && !quiet;
    previous_bready = s_axi_bready;
    previous_bresp = s_axi_bresp;
    previous_rvalid = s_axi_rvalid && !quiet;
    previous_rready = s_axi_rready;
    previous_rdata = s_axi_rdata;
    previous_rresp = s_axi_rresp;
  end

  // host transfers
  // every task starts just after a rising edge of axi_aclk and returns just after one, so
  // transfers can follow back to back. A reset drops the transfer and the task returns.

  function automatic void drop_host_requests();
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_arvalid = 0;
  endfunction

  // one process per channel runs the transfers. The tasks below only hand over the request,
  // which keeps the code that Verilator inlines at every call small.
  logic [15:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  transfer_t   write_result;
  event        write_go;
  event        write_done;
  logic [15:0] read_address;
  transfer_t   read_result;
  event        read_go;
  event        read_done;

  task automatic write_transfer();
    int generation;
    int waited;
    int held;
    bit address_taken;
    bit data_taken;

    generation = reset_generation;
    write_result = '0;
    address_taken = 0;
    data_taken = 0;
    waited = 0;
    s_axi_awaddr = write_address;
    s_axi_awvalid = 1;
    s_axi_wdata = write_data;
    s_axi_wstrb = write_strobe;
    s_axi_wvalid = 1;
    while (!(address_taken && data_taken)) begin
      @(posedge axi_aclk);
      if (generation != reset_generation)
        return;
      if (s_axi_awvalid && s_axi_awready) begin
        address_taken = 1;
        write_result.taken_ps = now_ps();
      end
      if (s_axi_wvalid && s_axi_wready)
        data_taken = 1;
      #(drive_delay);
      if (address_taken)
        s_axi_awvalid = 0;
      if (data_taken)
        s_axi_wvalid = 0;
      if (++waited > TransferLimit) begin
        report_error($sformatf("write to 0x%04h not taken", write_address));
        drop_host_requests();
        return;
      end
    end

    held = 0;
    waited = 0;
    s_axi_bready = (bready_hold == 0);
    forever begin
      @(posedge axi_aclk);
      if (generation != reset_generation)
        return;
      if (s_axi_bvalid && s_axi_bready) begin
        write_result.response = s_axi_bresp;
        write_result.response_ps = now_ps();
        write_result.completed = 1;
        #(drive_delay);
        s_axi_bready = 1;
        return;
      end
      #(drive_delay);
      if (s_axi_bvalid)
        held++;
      if (held >= bready_hold)
        s_axi_bready = 1;
      if (++waited > TransferLimit) begin
        report_error($sformatf("no write response for 0x%04h", write_address));
        return;
      end
    end
  endtask

  task automatic read_transfer();
    int generation;
    int waited;
    int held;

    generation = reset_generation;
    read_result = '0;
    waited = 0;
    s_axi_araddr = read_address;
    s_axi_arvalid = 1;
    forever begin
      @(posedge axi_aclk);
      if (generation != reset_generation)
        return;
      if (s_axi_arvalid && s_axi_arready) begin
        read_result.taken_ps = now_ps();
        #(drive_delay);
        s_axi_arvalid = 0;
        break;
      end
      #(drive_delay);
      if (++waited > TransferLimit) begin
        report_error($sformatf("read of 0x%04h not taken", read_address));
        drop_host_requests();
        return;
      end
    end

    held = 0;
    waited = 0;
    s_axi_rready = (rready_hold == 0);
    forever begin
      @(posedge axi_aclk);
      if (generation != reset_generation)
        return;
      if (s_axi_rvalid && s_axi_rready) begin
        read_result.response = s_axi_rresp;
        read_result.data = s_axi_rdata;
        read_result.response_ps = now_ps();
        read_result.completed = 1;
        #(drive_delay);
        s_axi_rready = 1;
        return;
      end
      #(drive_delay);
      if (s_axi_rvalid)
        held++;
      if (held >= rready_hold)
        s_axi_rready = 1;
      if (++waited > TransferLimit) begin
        report_error($sformatf("no read response for 0x%04h", read_address));
        return;
      end
    end
  endtask

  initial forever begin
    @(write_go);
    write_transfer();
    -> write_done;
  end

  initial forever begin
    @(read_go);
    read_transfer();
    -> read_done;
  end

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, output transfer_t result);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    -> write_go;
    @(write_done);
    result = write_result;
  endtask

  task automatic axi_read(input logic [15:0] address, output transfer_t result);
    read_address = address;
    -> read_go;
    @(read_done);
    result = read_result;
  endtask

  task automatic axi_idle(int cycles);
    int generation;
    generation = reset_generation;
    repeat (cycles) begin
      @(posedge axi_aclk);
      if (generation != reset_generation)
        break;
    end
    #(drive_delay);
  endtask

  task automatic host_align();
    @(posedge axi_aclk);
    #(drive_delay);
  endtask

  function automatic string response_name(logic [1:0] response);
    case (response)
      RespOkay: return "OKAY";
      RespSlverr: return "SLVERR";
      RespDecerr: return "DECERR";
      default: return "EXOKAY";
    endcase
  endfunction

  function automatic void note_write(logic [15:0] address, logic [31:0] data, transfer_t result);
    if (result.completed && result.response == RespOkay && kind_of(address) == KindRw)
      shadow[address & 16'hFFFC] = data & mask_of(address);
  endfunction

  // checked accesses, each channel in its own process like the transfers
  logic [15:0] checked_write_address;
  logic [31:0] checked_write_data;
  logic [3:0]  checked_write_strobe;
  logic [1:0]  checked_write_expected;
  event        checked_write_go;
  event        checked_write_done;

  initial forever begin
    transfer_t result;
    @(checked_write_go);
    axi_write(checked_write_address, checked_write_data, checked_write_strobe, result);
    if (!result.completed)
      report_error($sformatf("write to 0x%04h dropped", checked_write_address));
    else if (result.response != checked_write_expected)
      report_error($sformatf("write 0x%08h to 0x%04h strobe %h: %s, expected %s", checked_write_data,
                             checked_write_address, checked_write_strobe, response_name(result.response),
                             response_name(checked_write_expected)));
    else if (bready_hold == 0 && result.response_ps - result.taken_ps != 2 * period_ps)
      report_error($sformatf("write response to 0x%04h not in the next cycle", checked_write_address));
    note_write(checked_write_address, checked_write_data, result);
    -> checked_write_done;
  end

  task automatic reg_write_expect(input logic [15:0] address, input logic [31:0] data,
                                  input logic [3:0] strobe, input logic [1:0] expected);
    checked_write_address = address;
    checked_write_data = data;
    checked_write_strobe = strobe;
    checked_write_expected = expected;
    -> checked_write_go;
    @(checked_write_done);
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    reg_write_expect(address, data, 4'hF, RespOkay);
  endtask

  // a checked read returns its data and, for trace addresses, its latency from the address
  // handshake to the response
  logic [15:0] checked_read_address;
  logic [1:0]  checked_read_expected;
  bit          checked_read_compare;
  logic [31:0] checked_read_value;
  string       checked_read_label;
  logic [31:0] checked_read_data;
  longint      checked_read_cycles;
  event        checked_read_go;
  event        checked_read_done;

  initial forever begin
    transfer_t result;
    bit trace;
    @(checked_read_go);
    trace = kind_of(checked_read_address) == KindTrace;
    axi_read(checked_read_address, result);
    checked_read_data = result.data;
    checked_read_cycles = -1;
    if (!result.completed) begin
      report_error($sformatf("read of 0x%04h dropped", checked_read_address));
    end else if (result.response != checked_read_expected) begin
      report_error($sformatf("read of 0x%04h: %s, expected %s", checked_read_address,
                             response_name(result.response), response_name(checked_read_expected)));
    end else if (trace) begin
      checked_read_cycles = (result.response_ps - result.taken_ps) / period_ps;
      trace_reads++;
      if (checked_read_cycles < trace_latency_min)
        trace_latency_min = checked_read_cycles;
      if (checked_read_cycles > trace_latency_max)
        trace_latency_max = checked_read_cycles;
    end else if (rready_hold == 0 && result.response_ps - result.taken_ps != 2 * period_ps) begin
      report_error($sformatf("read of 0x%04h not answered in the next cycle", checked_read_address));
    end
    if (checked_read_compare && result.completed && result.data !== checked_read_value)
      report_error($sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h", checked_read_label,
                             checked_read_address, result.data, checked_read_value));
    -> checked_read_done;
  end

  task automatic reg_read_expect(input logic [15:0] address, input logic [1:0] expected,
                                 output logic [31:0] data);
    checked_read_address = address;
    checked_read_expected = expected;
    checked_read_compare = 0;
    -> checked_read_go;
    @(checked_read_done);
    data = checked_read_data;
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    reg_read_expect(address, RespOkay, data);
  endtask

  task automatic reg_check(input logic [15:0] address, input logic [31:0] expected, input string label);
    checked_read_address = address;
    checked_read_expected = RespOkay;
    checked_read_compare = 1;
    checked_read_value = expected;
    checked_read_label = label;
    -> checked_read_go;
    @(checked_read_done);
  endtask

  task automatic trace_read(input logic [15:0] address, output logic [31:0] data, output longint cycles);
    reg_read(address, data);
    cycles = checked_read_cycles;
  endtask

  // resets

  // rst_n low for the given length, checked, and left low
  task automatic core_reset_hold(input int length);
    reset_generation++;
    drop_host_requests();
    in_core_reset = 1;
    core_reset_ps = now_ps();
    core_clk_edges = 0;
    core_cleared_ps = 0;
    axi_edges_in_reset = 0;
    trigger_ignore_until = clk_cycle + 3;
    acquisition_active = 0;
    start_in_flight = 0;
    start_tentative = 0;
    rst_n = 0;
    repeat (length) @(posedge clk);
    #(drive_delay);
    if (bench_armed) begin
      assert (axi_aclk === 1'b0)
        else $error("axi_aclk is not stopped low at the end of rst_n");
      assert (axi_edges_in_reset >= 4 && axi_edges_in_reset <= 6)
        else $error("%0d axi_aclk rising edges during rst_n, expected 4 to 6", axi_edges_in_reset);
    end
  endtask

  task automatic core_reset(input int length);
    core_reset_hold(length);
    rst_n = 1;
    repeat (4) @(posedge axi_aclk);
    #(drive_delay);
    in_core_reset = 0;
    uncertain_valid = 0;
    shadow_reset();
  endtask

  // rst_n released for the given number of clk cycles and asserted again, so that the second
  // reset meets the release sequence of the first
  task automatic core_reset_again(input int gap);
    core_reset_hold(ResetCycles);
    rst_n = 1;
    repeat (gap) @(posedge clk);
    #(drive_delay);
    core_reset(ResetCycles);
  endtask

  task automatic axi_reset(input int cycles);
    reset_generation++;
    drop_host_requests();
    in_axi_reset = 1;
    axi_clk_edges = 0;
    axi_cleared_ps = 0;
    axi_aresetn = 0;
    repeat (cycles) @(posedge axi_aclk);
    #(drive_delay);
    axi_aresetn = 1;
    @(posedge axi_aclk);
    #(drive_delay);
    in_axi_reset = 0;
  endtask

  task automatic both_reset();
    reset_generation++;
    drop_host_requests();
    in_axi_reset = 1;
    axi_clk_edges = 0;
    axi_cleared_ps = 0;
    axi_aresetn = 0;
    core_reset(ResetCycles);
    axi_aresetn = 1;
    in_axi_reset = 0;
  endtask

  // an access in the first cycle after a reset: a read of ID together with a write and
  // its read-back
  task automatic first_access(input string label);
    transfer_t read_result;
    transfer_t write_result;
    longint started_ps;
    logic [31:0] value;
    started_ps = now_ps();
    value = $urandom % 4;
    fork
      axi_read(AddrId, read_result);
      axi_write(AddrTracePair, value, 4'hF, write_result);
    join
    if (!read_result.completed || read_result.response != RespOkay || read_result.data != IdValue)
      report_error($sformatf("%s: first read after reset gives %s 0x%08h", label,
                             response_name(read_result.response), read_result.data));
    if (!write_result.completed || write_result.response != RespOkay)
      report_error($sformatf("%s: first write after reset gives %s", label,
                             response_name(write_result.response)));
    note_write(AddrTracePair, value, write_result);
    reg_check(AddrTracePair, value, label);
    $display("  %s: first access answered after %0d axi_aclk cycles", label,
             (read_result.response_ps - started_ps) / (2 * period_ps));
  endtask

  // register checks

  task automatic check_configuration(input string label);
    foreach (rw_addresses[index])
      reg_check(rw_addresses[index], shadow[rw_addresses[index]], label);
    reg_check(AddrId, IdValue, label);
    reg_check(AddrCtrl, 32'h0, label);
    reg_check(AddrCodeChips, 32'(code_chips), label);
    reg_check(AddrBinOffset, 32'(code_chips), label);
  endtask

  task automatic check_reset_values(input string label);
    foreach (rw_addresses[index])
      reg_check(rw_addresses[index], reset_of(rw_addresses[index]), label);
    reg_check(AddrStatus, 32'h0, label);
    reg_check(AddrShotCount, 32'h0, label);
    reg_check(AddrMissedCount, 32'h0, label);
    reg_check(AddrMarkerLatency, 32'h0, label);
    check_configuration(label);
  endtask

  // test cases

  task automatic load_case(input string name);
    string folder;
    for (int index = 0; index < 5120; index++)
      previous_expect[index] = case_expect[index];
    folder = {"tests/cases/", name, "/"};
    for (int index = 0; index < 256; index++)
      case_config[index] = '1;
    $readmemh({folder, "info.hex"}, case_info);
    $readmemh({folder, "config.hex"}, case_config);
    $readmemh({folder, "expect.hex"}, case_expect);
    $readmemh({folder, "stim.hex"}, case_stim);
    case_name = name;
    stim_blocks = int'(case_info[0]);
    stim_period = int'(case_info[1]);
    withheld_block = (case_info[4] == 32'hFFFFFFFF) ? -1 : int'(case_info[4]);
    for (int block = 0; block < MaxBlocks; block++)
      block_delay[block] = (block < 8) ? int'(case_info[8 + block]) : 0;
    if (stim_blocks * stim_period > StimDepth || stim_blocks > MaxBlocks)
      report_error($sformatf("case %s is larger than the bench holds", name));
    if (int'(case_info[6]) != code_chips)
      report_error($sformatf("case %s was made for CODE_CHIPS %0d, the design has %0d", name,
                             case_info[6], code_chips));
  endtask

  task automatic program_case();
    for (int index = 0; index < 256; index++) begin
      if (case_config[index] == 48'hFFFFFFFFFFFF)
        break;
      reg_write(case_config[index][47:32], case_config[index][31:0]);
    end
  endtask

  // a trigger that comes before the start's response is booked to the start in flight, and
  // the response then confirms it or shows it as an error.
  task automatic issue_start(output transfer_t result);
    start_triggers = int'(shadow[AddrShots][15:0]) + 1;
    start_period = int'(shadow[AddrPeriod]);
    start_in_flight = 1;
    start_tentative = 0;
    axi_write(AddrCtrl, 32'h1, 4'hF, result);
    if (result.completed && result.response == RespOkay && !start_tentative) begin
      acquisition_active = 1;
      triggers_seen = 0;
      triggers_expected = start_triggers;
      trigger_period = start_period;
    end
    if (result.completed && result.response != RespOkay && start_tentative)
      report_error("a refused start issued tx_trigger");

    // a start cut by a reset after its handshake may still have been taken
    if (result.completed || result.taken_ps == 0)
      start_in_flight = 0;
    start_tentative = 0;
  endtask

  // STATUS and the counts polled from one cycle after a start is issued. A read taken after the
  // start's write must show busy and the cleared counts, whatever the core has seen so far.
  task automatic start_with_reads(input string label);
    logic [15:0] addresses [3];
    logic [31:0] expected [3];
    transfer_t reads [$];
    int checked;

    addresses = '{AddrMissedCount, AddrShotCount, AddrStatus};
    expected = '{32'h0, 32'h0, 32'h1};
    fork
      start_acquisition(RespOkay);
      begin
        transfer_t result;
        axi_idle(1);
        for (int index = 0; index < 6; index++) begin
          axi_read(addresses[index % 3], result);
          reads.push_back(result);
        end
      end
    join
    checked = 0;
    foreach (reads[index]) begin
      if (reads[index].taken_ps <= start_taken_ps)
        continue;
      checked++;
      if (reads[index].data !== expected[index % 3])
        report_error($sformatf("%s: 0x%04h reads 0x%08h after the start, expected 0x%08h", label,
                               addresses[index % 3], reads[index].data, expected[index % 3]));
    end
    if (checked == 0)
      report_error($sformatf("%s: no read was taken after the start", label));
  endtask

  // start an acquisition; the first trigger must follow the response within four clk cycles
  task automatic start_acquisition(input logic [1:0] expected);
    transfer_t result;
    longint bvalid_ps;
    longint trigger_cycles;
    int waited;

    issue_start(result);
    start_taken_ps = result.taken_ps;
    if (!result.completed)
      return;
    if (result.response != expected)
      report_error($sformatf("start: %s, expected %s", response_name(result.response),
                             response_name(expected)));
    if (result.response != RespOkay)
      return;

    waited = 0;
    while (triggers_seen == 0 && waited < 16) begin
      @(posedge clk);
      waited++;
    end
    bvalid_ps = result.response_ps - 2 * period_ps;
    trigger_cycles = (first_trigger_ps - period_ps - bvalid_ps) / period_ps;
    if (triggers_seen == 0 || trigger_cycles > 4)
      report_error($sformatf("first tx_trigger %0d clk cycles after the start response", trigger_cycles));
    start_trigger_cycles = trigger_cycles;
    host_align();
  endtask

  // wait until no acquisition is busy
  task automatic wait_idle();
    logic [31:0] status;
    longint limit_ps;
    limit_ps = now_ps() + 200000 * period_ps;
    do begin
      reg_read(AddrStatus, status);
      if (now_ps() > limit_ps) begin
        report_error("acquisition still busy");
        return;
      end
    end while (status[StatusBusy]);
  endtask

  // a write cut by axi_aresetn after its handshake may have taken effect
  task automatic resolve_uncertain_write();
    logic [31:0] data;
    if (!uncertain_valid)
      return;
    uncertain_valid = 0;
    reg_read(uncertain_address, data);
    if (data === (uncertain_value & mask_of(uncertain_address)))
      shadow[uncertain_address] = data;
  endtask

  // poll STATUS until done; returns the final STATUS
  task automatic wait_done(input string label, output logic [31:0] status);
    longint limit_ps;
    limit_ps = now_ps() + longint'(triggers_expected + 2) * trigger_period * period_ps + 200000 * period_ps;
    do begin
      reg_read(AddrStatus, status);
      if (now_ps() > limit_ps) begin
        report_error($sformatf("%s: done not reached, STATUS 0x%08h", label, status));
        return;
      end
    end while (!(status[StatusDone] && !status[StatusBusy]));
    if (acquisition_active && triggers_seen != triggers_expected)
      report_error($sformatf("%s: %0d triggers, expected %0d", label, triggers_seen, triggers_expected));
  endtask

  // compare the case's final state: STATUS, counts and the alignment bit
  task automatic check_case_status(input string label, input logic [31:0] status);
    if (status != case_info[7])
      report_error($sformatf("%s: STATUS 0x%08h, expected 0x%08h", label, status, case_info[7]));
    reg_check(AddrShotCount, case_info[3], label);
    reg_check(AddrMissedCount, case_info[5], label);
  endtask

  // one acquisition of the loaded case, from start to done
  task automatic acquire(input string label, input bit check_status);
    logic [31:0] status;
    program_case();
    start_acquisition(RespOkay);
    wait_done(label, status);
    if (check_status)
      check_case_status(label, status);
  endtask

  // read the trace (the first 64 bins, then every stride-th bin from a random first bin) and,
  // if asked, the means of all four pairs; returns the number of bins with a difference
  string trace_check_label;
  int    trace_check_stride;
  bit    trace_check_means;
  int    trace_check_bad;
  event  trace_check_go;
  event  trace_check_done;

  initial forever begin
    bit bad [0:WindowBins-1];
    int first;
    int printed;
    logic [31:0] data;
    longint cycles;
    logic [31:0] saved_pair;
    string scope;

    @(trace_check_go);
    for (int bin = 0; bin < WindowBins; bin++)
      bad[bin] = 0;
    first = (trace_check_stride > 1) ? 64 + int'($urandom % trace_check_stride) : 0;
    printed = 0;
    for (int bin = 0; bin < WindowBins; bin++) begin
      if (bin >= 64 && (bin - first) % trace_check_stride != 0)
        continue;
      trace_read(AddrTrace + 16'(4 * bin), data, cycles);
      if (data !== case_expect[bin]) begin
        bad[bin] = 1;
        if (printed++ < 8)
          report_error($sformatf("%s: TRACE %0d is 0x%08h, model 0x%08h", trace_check_label, bin, data, case_expect[bin]));
      end
    end
    if (trace_check_means) begin
      saved_pair = shadow[AddrTracePair];
      for (int pair = 0; pair < 4; pair++) begin
        reg_write(AddrTracePair, 32'(pair));
        for (int bin = 0; bin < WindowBins; bin++) begin
          if (bin >= 64 && (bin - first) % trace_check_stride != 0)
            continue;
          trace_read(AddrMeans + 16'(4 * bin), data, cycles);
          if (data !== case_expect[1024 + 4 * bin + pair]) begin
            bad[bin] = 1;
            if (printed++ < 8)
              report_error($sformatf("%s: MEANS %0d pair %0d is 0x%08h, model 0x%08h", trace_check_label, bin, pair,
                                     data, case_expect[1024 + 4 * bin + pair]));
          end
        end
      end
      reg_write(AddrTracePair, saved_pair);
    end
    trace_check_bad = 0;
    for (int bin = 0; bin < WindowBins; bin++)
      trace_check_bad += bad[bin];
    if (printed > 8)
      report_error($sformatf("%s: %0d more differences", trace_check_label, printed - 8));
    scope = trace_check_means ? "trace and means" : "trace";
    $display("  %s: %s of bins 0 to 63 and every %0d from bin %0d compared, %0d differ", trace_check_label, scope,
             trace_check_stride, first, trace_check_bad);
    -> trace_check_done;
  end

  task automatic check_trace(input string label, input int stride, input bit with_means,
                             output int bad_bins);
    trace_check_label = label;
    trace_check_stride = stride;
    trace_check_means = with_means;
    -> trace_check_go;
    @(trace_check_done);
    bad_bins = trace_check_bad;
  endtask

  // random traffic until the next reset: register writes and reads, trace reads, starts
  task automatic random_traffic();
    int generation;
    int choice;
    logic [15:0] address;
    logic [31:0] data;
    transfer_t result;

    generation = reset_generation;
    while (generation == reset_generation) begin
      choice = int'($urandom % 10);
      if (choice < 3) begin
        address = rw_addresses[$urandom % rw_addresses.size()];
        data = $urandom;
        if (address == AddrShots)
          data = $urandom % 3;
        if (address == AddrPeriod)
          data = 8448 + 8 * ($urandom % 16);
        if (address == AddrWindow)
          data = 0;
        traffic_write(address, data);
      end else if (choice < 5) begin
        address = rw_addresses[$urandom % rw_addresses.size()];
        axi_read(address, result);
        if (result.completed && result.data !== shadow[address])
          report_error($sformatf("random traffic: 0x%04h reads 0x%08h, expected 0x%08h", address,
                                 result.data, shadow[address]));
      end else if (choice < 7) begin
        axi_read(AddrTrace + 16'($urandom % 8192), result);
      end else if (choice < 8) begin
        if (!acquisition_active || triggers_seen == triggers_expected)
          issue_start(result);
      end else begin
        axi_read(AddrStatus, result);
        axi_idle(int'($urandom % 40));
      end
    end
  endtask

  task automatic traffic_write(input logic [15:0] address, input logic [31:0] data);
    transfer_t result;
    uncertain_valid = 1;
    uncertain_address = address;
    uncertain_value = data;
    axi_write(address, data, 4'hF, result);
    note_write(address, data, result);
    if (result.completed || result.taken_ps == 0)
      uncertain_valid = 0;
  endtask

  // writes to TRACE_PAIR and trace reads side by side until a reset cuts them
  task automatic traffic_until_reset();
    int generation;
    generation = reset_generation;
    fork
      begin
        transfer_t result;
        int index;
        index = 0;
        while (generation == reset_generation) begin
          traffic_write(AddrTracePair, 32'(index % 4));
          index++;
        end
      end
      begin
        transfer_t result;
        int index;
        index = 0;
        while (generation == reset_generation) begin
          axi_read(AddrTrace + 16'(4 * (index * 31 % 1024)), result);
          index++;
        end
      end
    join
  endtask

  // random traffic, then the given reset at a random point
  task automatic random_start(input int kind, input int longest);
    int wait_cycles;
    wait_cycles = 200 + int'($urandom % longest);
    fork
      random_traffic();
      begin
        repeat (wait_cycles) @(posedge clk);
        #(drive_delay);
        if (kind == 0)
          core_reset(ResetCycles);
        else if (kind == 1)
          axi_reset(AxiResetCycles);
        else
          both_reset();
      end
    join
    $display("  reset after %0d cycles of random traffic", wait_cycles);
  endtask

  // a trace read cut by a reset that is asserted the given number of clk cycles after the
  // read's address handshake
  task automatic cut_trace_read(input int kind, input int offset, input int bin);
    transfer_t result;
    fork
      begin
        axi_read(AddrTrace + 16'(4 * bin), result);
      end
      begin
        while (s_axi_arvalid !== 1'b1)
          @(posedge clk);
        @(posedge axi_aclk);
        while (!s_axi_arready) @(posedge axi_aclk);
        repeat (offset) @(posedge clk);
        #(drive_delay);
        if (kind == 0)
          core_reset(ResetCycles);
        else if (kind == 1)
          axi_reset(AxiResetCycles);
        else
          both_reset();
      end
    join
  endtask

  // a request whose readies come, and whose valids then fall with axi_aresetn in the cycle in
  // which the readies are high, as a master drives them during reset: no handshake, so no
  // transfer. No response may come for it, and nothing may change.
  task automatic cut_before_handshake(input bit write, input logic [15:0] address,
                                      input logic [31:0] data, input string label);
    int waited;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_araddr = address;
    if (write) begin
      s_axi_awvalid = 1;
      s_axi_wvalid = 1;
    end else begin
      s_axi_arvalid = 1;
    end
    waited = 0;
    do begin
      @(posedge axi_aclk);
      #(drive_delay);
      if (++waited > TransferLimit) begin
        report_error($sformatf("%s: no ready for 0x%04h", label, address));
        break;
      end
    end while (write ? !(s_axi_awready && s_axi_wready) : !s_axi_arready);
    fork
      axi_reset(AxiResetCycles);
      repeat (AxiResetCycles + 1) begin
        @(posedge axi_aclk);
        #(drive_delay);
        if (write && s_axi_bvalid)
          report_error($sformatf("%s: write response with no handshake", label));
        if (!write && s_axi_rvalid)
          report_error($sformatf("%s: read response with no handshake", label));
      end
    join
  endtask

  // runs

  task automatic run_workload();
    int shot_count;
    int shots;
    longint shot_end_ps [0:MaxBlocks-1];
    transfer_t result;
    logic [31:0] status;
    logic [31:0] latency;
    logic [31:0] window;
    longint first_bin_ps;
    longint span;
    longint tail;
    int bin_cycles;
    int worst;
    int bad_bins;

    $display("CHECK workload: trace and all means against the model, bin throughput");
    load_case("workload");
    program_case();
    shots = int'(case_info[3]);
    start_acquisition(RespOkay);

    // SHOT_COUNT is polled back to back, so a shot's end is known to within one poll
    shot_count = 0;
    while (shot_count < shots) begin
      axi_read(AddrShotCount, result);
      if (int'(result.data) > shot_count) begin
        for (int shot = shot_count; shot < int'(result.data) && shot < MaxBlocks; shot++)
          shot_end_ps[shot] = result.taken_ps;
        if (int'(result.data) > shot_count + 1)
          report_error($sformatf("SHOT_COUNT jumped from %0d to %0d between polls", shot_count, result.data));
        shot_count = int'(result.data);
      end
      if (now_ps() > longint'(shots + 4) * stim_period * period_ps + first_trigger_ps) begin
        report_error($sformatf("SHOT_COUNT stuck at %0d", shot_count));
        break;
      end
    end
    wait_done("workload", status);
    check_case_status("workload", status);
    reg_read(AddrMarkerLatency, latency);
    reg_read(AddrWindow, window);

    // throughput: a shot's first window bin reaches the combiner MARKER_LATENCY +
    // 8 * (WINDOW + BIN_OFFSET) cycles after its marker is captured, and the shot ends when
    // SHOT_COUNT steps. The combiner's fixed tail is taken from shot 0 and removed, and the
    // rest is divided over the 1023 bin intervals.
    worst = 0;
    tail = 0;
    for (int shot = 0; shot < shot_count && shot < MaxBlocks; shot++) begin
      first_bin_ps = marker_capture_ps[shot] + longint'(latency[15:0] + 8 * (window + code_chips)) * period_ps;
      span = (shot_end_ps[shot] - first_bin_ps) / period_ps;
      if (shot == 0)
        tail = span - 1023 * 8;
      bin_cycles = int'((span - tail) / 1023);
      if (bin_cycles > worst)
        worst = bin_cycles;
      $display("  shot %0d: %0d cycles from first window bin to shot end", shot, span);
    end
    $display("  combiner tail after bin 1023 (from shot 0): %0d cycles", tail);
    check_trace("workload", 1, 1, bad_bins);
    $display("FIGURE bin_cycles %0d", worst);
    $display("FIGURE missed_bins %0d", bad_bins);
    if (worst > 8)
      report_error($sformatf("bin_cycles %0d is over 8", worst));
  endtask

  task automatic run_latency();
    logic [31:0] status;
    logic [31:0] latency;
    logic [31:0] first_latency;
    longint end_ps;
    longint done_offset [0:7];
    int bad_bins;
    transfer_t result;
    int saved_delay;

    $display("CHECK latency: MARKER_LATENCY, alignment, first trigger, phase case at 8 marker delays");
    saved_delay = receiver_delay;
    load_case("phase");
    for (int phase = 0; phase < 8; phase++) begin
      receiver_delay = saved_delay + phase;
      program_case();
      start_acquisition(RespOkay);
      do begin
        axi_read(AddrShotCount, result);
      end while (result.completed && result.data == 0 && now_ps() < first_trigger_ps + 3 * stim_period * period_ps);
      end_ps = result.taken_ps;
      wait_done($sformatf("phase D=%0d", receiver_delay), status);
      check_case_status($sformatf("phase D=%0d", receiver_delay), status);
      if (status[StatusAlign])
        report_error("alignment error set");
      reg_read(AddrMarkerLatency, latency);
      if (phase == 0)
        first_latency = latency;
      else if (latency != first_latency)
        report_error($sformatf("MARKER_LATENCY %0d at D=%0d, %0d at D=%0d", latency, receiver_delay,
                               first_latency, saved_delay));
      done_offset[phase] = (end_ps - marker_capture_ps[0]) / period_ps;
      $display("  D=%0d: MARKER_LATENCY %0d, first trigger %0d cycles after the start response, shot end %0d cycles after the marker",
               receiver_delay, latency, start_trigger_cycles, done_offset[phase]);
      if (done_offset[phase] - done_offset[0] > 8 || done_offset[0] - done_offset[phase] > 8)
        report_error("shot end moves against the marker with the marker delay");
      check_trace($sformatf("phase D=%0d", receiver_delay), (phase == 0) ? 1 : 16, phase == 0, bad_bins);
    end
    receiver_delay = saved_delay;
    if (ToneLatency >= 0 && int'(first_latency) != ToneLatency + 4)
      report_error($sformatf("MARKER_LATENCY %0d, expected LT + 4 = %0d", first_latency, ToneLatency + 4));
    if (first_latency == 0)
      report_error("MARKER_LATENCY is 0 after an acquisition");
    $display("  MARKER_LATENCY %0d cycles, so LT = %0d if the result path adds 4", first_latency,
             int'(first_latency) - 4);
    $display("FIGURE marker_latency %0d", first_latency);
  endtask

  task automatic run_reset_core();
    int bad_bins;
    logic [31:0] status;
    int read_cycles;
    transfer_t result;
    longint start_ps;

    $display("CHECK reset_core: rst_n alone at %0d cycles in mid-traffic, from random states and in its release",
             ResetCycles);
    load_case("phase");

    // random start states
    for (int trial = 0; trial < 2; trial++) begin
      random_start(0, 12000);
      check_reset_values($sformatf("rst_n random %0d", trial));
      first_access($sformatf("rst_n random %0d", trial));
    end
    acquire("after random rst_n", 1);
    check_trace("after random rst_n", 1, 0, bad_bins);

    // during an acquisition and during register traffic
    program_case();
    start_acquisition(RespOkay);
    axi_idle(2000 + int'($urandom % 2000));
    fork
      traffic_until_reset();
      begin
        axi_idle(7);
        core_reset(ResetCycles);
      end
    join
    check_reset_values("rst_n mid acquisition");
    first_access("rst_n mid acquisition");
    acquire("after rst_n mid acquisition", 1);
    check_trace("after rst_n mid acquisition", 8, 0, bad_bins);

    // at each clk offset of a trace read
    start_ps = now_ps();
    axi_read(AddrTrace, result);
    read_cycles = int'((result.response_ps - result.taken_ps) / period_ps);
    $display("  idle trace read: %0d clk cycles from address to response", read_cycles);
    for (int offset = 0; offset <= read_cycles + 2; offset++) begin
      cut_trace_read(0, offset, 5 + offset);
      check_reset_values($sformatf("rst_n at trace offset %0d", offset));
      first_access($sformatf("rst_n at trace offset %0d", offset));
    end

    // asserted again in each cycle of the release sequence
    for (int gap = 1; gap <= 12; gap++) begin
      program_case();
      core_reset_again(gap);
      check_reset_values($sformatf("rst_n again after %0d cycles", gap));
      first_access($sformatf("rst_n again after %0d cycles", gap));
    end
    acquire("after the last rst_n", 1);
    check_trace("after the last rst_n", 4, 0, bad_bins);
  endtask

  task automatic run_reset_axi();
    int bad_bins;
    logic [31:0] status;
    int read_cycles;
    transfer_t result;
    logic [31:0] data;
    longint cycles;
    int bin;
    int other;

    $display("CHECK reset_axi: axi_aresetn alone at %0d axi_aclk cycles", AxiResetCycles);
    load_case("phase");
    acquire("first", 1);

    // random start states; configuration must survive
    for (int trial = 0; trial < 3; trial++) begin
      random_start(1, 3000);
      resolve_uncertain_write();
      check_configuration($sformatf("axi_aresetn random %0d", trial));
      first_access($sformatf("axi_aresetn random %0d", trial));
    end

    // mid acquisition, with trace reads running
    wait_idle();
    load_case("phase");
    program_case();
    start_acquisition(RespOkay);
    axi_idle(1500);
    fork
      traffic_until_reset();
      begin
        axi_idle(11);
        axi_reset(AxiResetCycles);
      end
    join
    resolve_uncertain_write();
    check_configuration("axi_aresetn mid acquisition");
    first_access("axi_aresetn mid acquisition");
    wait_done("axi_aresetn mid acquisition", status);
    check_case_status("axi_aresetn mid acquisition", status);
    check_trace("axi_aresetn mid acquisition", 1, 0, bad_bins);

    // at each clk offset of a trace read; the next read must return its own word
    axi_read(AddrTrace, result);
    read_cycles = int'((result.response_ps - result.taken_ps) / period_ps);
    $display("  idle trace read: %0d clk cycles from address to response", read_cycles);
    for (int offset = 0; offset <= read_cycles + 2; offset++) begin
      bin = 3 + 17 * offset;
      other = bin + 1;
      while (case_expect[other] == case_expect[bin] && other < 1023)
        other++;
      cut_trace_read(1, offset, bin);
      trace_read(AddrTrace + 16'(4 * other), data, cycles);
      if (data !== case_expect[other])
        report_error($sformatf("read after a cut one at offset %0d: bin %0d gives 0x%08h, expected 0x%08h",
                               offset, other, data, case_expect[other]));
      check_configuration($sformatf("axi_aresetn at trace offset %0d", offset));
      first_access($sformatf("axi_aresetn at trace offset %0d", offset));
    end
    acquire("after axi_aresetn", 1);
    check_trace("after axi_aresetn", 4, 1, bad_bins);

    // requests cut before their handshake: a write of 0 to TRACE_PAIR while it holds 3, a
    // START with a legal configuration, a register read and a trace read
    reg_write(AddrTracePair, 32'h3);
    cut_before_handshake(1, AddrTracePair, 32'h0, "TRACE_PAIR write cut before its handshake");
    reg_check(AddrTracePair, 32'h3, "TRACE_PAIR after a write cut before its handshake");
    cut_before_handshake(1, AddrCtrl, 32'h1, "START cut before its handshake");
    axi_idle(32);
    reg_read(AddrStatus, status);
    if (status[StatusBusy])
      report_error($sformatf("STATUS 0x%08h after a START cut before its handshake", status));
    program_case();
    check_configuration("configuration after a START cut before its handshake");
    cut_before_handshake(0, AddrStatus, 32'h0, "STATUS read cut before its handshake");
    cut_before_handshake(0, AddrTrace + 16'(4 * 5), 32'h0, "TRACE read cut before its handshake");
    trace_read(AddrTrace + 16'(4 * 6), data, cycles);
    if (data !== case_expect[6])
      report_error($sformatf("read after a trace read cut before its handshake: bin 6 gives 0x%08h, expected 0x%08h",
                             data, case_expect[6]));
    check_trace("after requests cut before their handshake", 4, 1, bad_bins);
  endtask

  task automatic run_reset_both();
    int bad_bins;
    int read_cycles;
    transfer_t result;

    $display("CHECK reset_both: rst_n and axi_aresetn together at their minimum lengths");
    load_case("phase");
    for (int trial = 0; trial < 3; trial++) begin
      random_start(2, 12000);
      check_reset_values($sformatf("both random %0d", trial));
      first_access($sformatf("both random %0d", trial));
    end
    acquire("after random resets", 1);
    check_trace("after random resets", 1, 0, bad_bins);

    axi_read(AddrTrace, result);
    read_cycles = int'((result.response_ps - result.taken_ps) / period_ps);
    for (int offset = 0; offset <= read_cycles + 2; offset++) begin
      cut_trace_read(2, offset, 9 + offset);
      check_reset_values($sformatf("both at trace offset %0d", offset));
      first_access($sformatf("both at trace offset %0d", offset));
    end
    acquire("after resets at trace offsets", 1);
    check_trace("after resets at trace offsets", 2, 0, bad_bins);
  endtask

  task automatic run_axi();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] status;
    transfer_t read_result;
    transfer_t write_result;
    logic [15:0] address;
    logic [15:0] unmapped [$];
    logic [15:0] read_only [$];
    int bad_bins;
    int taken;

    $display("CHECK axi: reset values, access, responses, requests that meet, back pressure");
    check_reset_values("reset value");

    // address bits 1:0 are ignored
    reg_check(AddrId | 16'h1, IdValue, "byte offset 1");
    reg_check(AddrId | 16'h2, IdValue, "byte offset 2");
    reg_check(AddrId | 16'h3, IdValue, "byte offset 3");
    reg_write(AddrPeriod | 16'h3, 32'd10000);
    reg_check(AddrPeriod, 32'd10000, "write with byte offset 3");

    // every RW register: all ones, a random word, zero, then its reset value
    foreach (rw_addresses[index]) begin
      address = rw_addresses[index];
      reg_write(address, 32'hFFFFFFFF);
      reg_check(address, mask_of(address), "all ones");
      data = $urandom;
      reg_write(address, data);
      reg_check(address, data & mask_of(address), "random word");
      reg_write(address, 32'h0);
      reg_check(address, 32'h0, "zero");
      reg_write(address, reset_of(address));
    end
    check_configuration("after access");

    // CTRL without START, RO registers, trace addresses, partial strobes
    reg_write_expect(AddrCtrl, 32'h0, 4'hF, RespOkay);
    reg_write_expect(AddrCtrl, 32'hFFFFFFFE, 4'hF, RespOkay);
    read_only = '{AddrId, AddrStatus, AddrShotCount, AddrMissedCount, AddrCodeChips, AddrBinOffset,
                  AddrMarkerLatency};
    foreach (read_only[index]) begin
      address = read_only[index];
      reg_read(address, old_value);
      reg_write_expect(address, ~old_value, 4'hF, RespSlverr);
      reg_check(address, old_value, "RO after write");
    end
    reg_write_expect(AddrTrace, 32'h12345678, 4'hF, RespSlverr);
    reg_write_expect(AddrTrace + 16'hFFC, 32'h12345678, 4'hF, RespSlverr);
    reg_write_expect(AddrMeans, 32'h12345678, 4'hF, RespSlverr);
    reg_write_expect(AddrMeans + 16'hFFC, 32'h12345678, 4'hF, RespSlverr);
    foreach (rw_addresses[index]) begin
      address = rw_addresses[index];
      reg_write_expect(address, ~shadow[address], 4'(1 << (index % 4)), RespSlverr);
      reg_write_expect(address, ~shadow[address], 4'h7, RespSlverr);
      reg_write_expect(address, ~shadow[address], 4'h0, RespSlverr);
    end
    check_configuration("after partial strobes");
    // a start with a partial strobe is booked as a start, so a trigger shows as an error
    start_in_flight = 1;
    start_tentative = 0;
    reg_write_expect(AddrCtrl, 32'h1, 4'h1, RespSlverr);
    reg_write_expect(AddrCtrl, 32'h1, 4'h7, RespSlverr);
    reg_write_expect(AddrCtrl, 32'h1, 4'hE, RespSlverr);
    repeat (8) @(posedge clk);
    host_align();
    if (start_tentative)
      report_error("a start with a partial strobe issued tx_trigger");
    start_in_flight = 0;
    start_tentative = 0;
    reg_check(AddrStatus, 32'h0, "STATUS after refused starts");

    // unmapped addresses
    unmapped = '{16'h0034, 16'h0038, 16'h00FC, 16'h0140, 16'h01FC, 16'h0220, 16'h0FFC,
                 16'h3000, 16'h4000, 16'h8000, 16'hFFFC};
    foreach (unmapped[index]) begin
      reg_read_expect(unmapped[index], RespDecerr, data);
      if (data !== 32'h0)
        report_error($sformatf("DECERR read of 0x%04h returns 0x%08h", unmapped[index], data));
      reg_write_expect(unmapped[index], 32'hFFFFFFFF, 4'hF, RespDecerr);
    end
    check_configuration("after DECERR");

    // while busy: configuration writes and start are refused, TRACE_PAIR is taken
    load_case("phase");
    program_case();
    start_acquisition(RespOkay);
    axi_idle(200);
    reg_check(AddrStatus, 32'h1, "STATUS while busy");
    foreach (rw_addresses[index]) begin
      address = rw_addresses[index];
      if (address == AddrTracePair)
        reg_write_expect(address, 32'h2, 4'hF, RespOkay);
      else
        reg_write_expect(address, ~shadow[address], 4'hF, RespSlverr);
    end
    start_acquisition(RespSlverr);
    reg_write_expect(AddrCtrl, 32'h0, 4'hF, RespOkay);
    check_configuration("while busy");
    wait_done("busy writes", status);
    check_case_status("busy writes", status);
    check_trace("busy writes", 8, 0, bad_bins);

    // read and write taken together: the read returns the old value
    for (int trial = 0; trial < 4; trial++) begin
      address = (trial < 2) ? AddrPeriod : AddrShots;
      old_value = shadow[address];
      data = (address == AddrPeriod) ? 32'd8448 + 32'(8 * trial) : 32'(trial + 7);
      fork
        axi_write(address, data, 4'hF, write_result);
        axi_read(address, read_result);
      join
      note_write(address, data, write_result);
      if (write_result.response != RespOkay)
        report_error("same-register write refused");
      if (read_result.taken_ps <= write_result.taken_ps && read_result.data !== old_value)
        report_error($sformatf("read taken with the write returns 0x%08h, old value 0x%08h",
                               read_result.data, old_value));
      if (read_result.taken_ps > write_result.taken_ps && read_result.data !== data)
        report_error($sformatf("read taken after the write returns 0x%08h, new value 0x%08h",
                               read_result.data, data));
      if (read_result.taken_ps == write_result.taken_ps)
        $display("  same-register read and write taken in one cycle");
      reg_check(address, data, "after same-register write");
    end
    for (int trial = 0; trial < 4; trial++) begin
      data = $urandom;
      fork
        axi_write(AddrNcoStep + 16'(16 * trial), data, 4'hF, write_result);
        axi_read(AddrNoiseRecip + 16'(4 * trial), read_result);
      join
      note_write(AddrNcoStep + 16'(16 * trial), data, write_result);
      if (read_result.data !== shadow[AddrNoiseRecip + 16'(4 * trial)])
        report_error("read beside a write to another register returns a wrong value");
    end
    check_configuration("after reads and writes together");

    // back to back
    for (int index = 0; index < 16; index++)
      reg_write(AddrNoiseRecip + 16'(4 * (index % 8)), 32'(index * 977));
    for (int index = 0; index < 16; index++)
      reg_check(AddrNoiseRecip + 16'(4 * (index % 8)), shadow[AddrNoiseRecip + 16'(4 * (index % 8))],
                "back to back");

    // BREADY and RREADY held low; no second transfer may be taken meanwhile
    bready_hold = 6;
    rready_hold = 6;
    reg_write(AddrWindow, 32'h5);
    reg_check(AddrWindow, 32'h5, "with RREADY held");
    bready_hold = 0;
    rready_hold = 0;

    // a second write and a second read must wait while the first response is held
    s_axi_bready = 0;
    s_axi_awaddr = AddrShots;
    s_axi_awvalid = 1;
    s_axi_wdata = 32'h11;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1;
    do @(posedge axi_aclk); while (!(s_axi_awready && s_axi_wready));
    #(drive_delay);
    s_axi_wdata = 32'h22;
    taken = 0;
    repeat (6) begin
      @(posedge axi_aclk);
      taken += int'(s_axi_awready);
    end
    if (taken != 0)
      report_error("second write taken while the first response waits for BREADY");
    if (!s_axi_bvalid || s_axi_bresp != RespOkay)
      report_error("held write response lost");
    #(drive_delay);
    s_axi_bready = 1;
    do @(posedge axi_aclk); while (!s_axi_awready);
    #(drive_delay);
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    do @(posedge axi_aclk); while (!s_axi_bvalid);
    if (s_axi_bresp != RespOkay)
      report_error("second write refused");
    #(drive_delay);
    shadow[AddrShots] = 32'h22;
    reg_check(AddrShots, 32'h22, "after held BREADY");

    s_axi_rready = 0;
    s_axi_araddr = AddrId;
    s_axi_arvalid = 1;
    do @(posedge axi_aclk); while (!s_axi_arready);
    #(drive_delay);
    s_axi_araddr = AddrPeriod;
    taken = 0;
    repeat (6) begin
      @(posedge axi_aclk);
      taken += int'(s_axi_arready);
    end
    if (taken != 0)
      report_error("second read taken while the first response waits for RREADY");
    if (!s_axi_rvalid || s_axi_rdata !== IdValue)
      report_error("held read response lost");
    #(drive_delay);
    s_axi_rready = 1;
    do @(posedge axi_aclk); while (!s_axi_arready);
    #(drive_delay);
    s_axi_arvalid = 0;
    do @(posedge axi_aclk); while (!s_axi_rvalid);
    if (s_axi_rdata !== shadow[AddrPeriod])
      report_error("second read after held RREADY returns a wrong value");
    #(drive_delay);
    check_configuration("end");
  endtask

  task automatic run_trace();
    logic [31:0] status;
    logic [31:0] latency;
    logic [31:0] data;
    logic [31:0] old_word;
    logic [31:0] new_word;
    longint cycles;
    longint first_bin_ps;
    longint idle_min;
    int front;
    int bin;
    int pair;
    int highest_new [0:1];
    bit is_means;
    int bad_bins;
    int reads;
    int implausible;

    $display("CHECK trace: reads during an acquisition, read at done, refused writes in the tail, trace wait");
    load_case("workload");
    acquire("workload", 1);
    check_trace("workload", 16, 1, bad_bins);
    reg_read(AddrMarkerLatency, latency);

    trace_latency_min = 1 << 30;
    trace_latency_max = 0;
    for (int index = 0; index < 32; index++)
      trace_read(AddrTrace + 16'(4 * (index * 33 % 1024)), data, cycles);
    idle_min = trace_latency_min;
    $display("  idle trace reads: %0d to %0d clk cycles", trace_latency_min, trace_latency_max);

    // reads while the phase case overwrites the workload's words. The model gives only the
    // final words, so a trace word must be the old one or at most the final one (A only
    // grows), and bins turn final in order. Means words are checked for their response only.
    load_case("phase");
    implausible = 0;
    for (int run = 0; run < 2; run++) begin
      receiver_delay = 20 + run;
      pair = run + 1;
      reg_write(AddrTracePair, 32'(pair));
      program_case();
      reg_write(AddrTracePair, 32'(pair));
      trace_latency_min = 1 << 30;
      trace_latency_max = 0;
      highest_new[0] = -1;
      highest_new[1] = -1;
      reads = 0;
      start_acquisition(RespOkay);
      while (clk_cycle <= last_trigger_cycle + receiver_delay + 1)
        @(posedge clk);
      host_align();
      while (1) begin
        axi_idle(int'($urandom % 6));
        first_bin_ps = marker_capture_ps[0] + longint'(latency + 8 * code_chips) * period_ps;
        front = int'((now_ps() - first_bin_ps) / (8 * period_ps));
        if (front > WindowBins + 8)
          break;
        bin = $urandom % 2 == 1 ? front + int'($urandom % 9) - 4 : int'($urandom % WindowBins);
        if (bin < 0)
          bin = 0;
        if (bin > WindowBins - 1)
          bin = WindowBins - 1;
        is_means = $urandom % 2 == 1;
        trace_read((is_means ? AddrMeans : AddrTrace) + 16'(4 * bin), data, cycles);
        reads++;
        old_word = is_means ? (run == 0 ? previous_expect[1024 + 4 * bin + pair] : case_expect[1024 + 4 * bin + pair])
                            : (run == 0 ? previous_expect[bin] : case_expect[bin]);
        new_word = is_means ? case_expect[1024 + 4 * bin + pair] : case_expect[bin];
        if (is_means) begin
          if (data === new_word && old_word != new_word && bin > highest_new[1])
            highest_new[1] = bin;
        end else if (data !== old_word && !(data <= new_word)) begin
          if (implausible++ < 8)
            report_error($sformatf("read of %s %0d during the shot: 0x%08h, not old 0x%08h and above final 0x%08h",
                                   is_means ? "MEANS" : "TRACE", bin, data, old_word, new_word));
        end else if (old_word != new_word) begin
          if (data == new_word && bin > highest_new[0])
            highest_new[0] = bin;
          if (data != new_word && bin <= highest_new[0])
            report_error($sformatf("TRACE %0d is not final after TRACE %0d was", bin, highest_new[0]));
        end
      end
      wait_done("phase during reads", status);
      check_case_status("phase during reads", status);

      // right after done, the last bin is final
      trace_read(AddrTrace + 16'(4 * 1023), data, cycles);
      if (data !== case_expect[1023])
        report_error($sformatf("TRACE 1023 right after done: 0x%08h, model 0x%08h", data, case_expect[1023]));
      trace_read(AddrMeans + 16'(4 * 1023), data, cycles);
      if (data !== case_expect[1024 + 4 * 1023 + pair])
        report_error("MEANS 1023 right after done differs from the model");
      $display("  D=%0d: %0d reads during the shot, %0d to %0d clk cycles each", receiver_delay, reads,
               trace_latency_min, trace_latency_max);
      if (trace_latency_max > idle_min + TraceWaitLimit + 2)
        report_error($sformatf("trace read took %0d cycles, idle %0d, the wait bound is %0d", trace_latency_max,
                               idle_min, TraceWaitLimit));
      check_trace("phase after reads", 4, 0, bad_bins);
    end
    if (implausible > 8)
      report_error($sformatf("%0d implausible reads in all", implausible));
    receiver_delay = 20;

    // tail: config writes and starts in every axi cycle from the trigger to done
    for (int offset = 0; offset < 3; offset++)
      tail_writes(offset);
  endtask

  // writes and starts go back to back from the trigger while STATUS is polled on the read
  // channel. A write taken after a read that saw done must be accepted, and a config write
  // taken before a read that saw busy must be refused.
  task automatic tail_writes(input int offset);
    write_log_t writes [$];
    longint status_ps [$];
    bit status_busy [$];
    bit stop;
    int count;
    logic [31:0] status;
    transfer_t result;
    int bad_bins;
    int refused;
    longint last_refused_ps;
    longint first_done_ps;
    logic [15:0] targets [4];

    targets = '{AddrNoiseRecip, AddrGain, AddrMeanShift, AddrNcoStep + 16'h10};
    receiver_delay = 20 + offset;
    program_case();
    start_acquisition(RespOkay);
    axi_idle(offset);
    stop = 0;
    count = 0;
    fork
      begin
        while (!stop) begin
          write_log_t entry;
          entry.is_start = (count + offset) % 2 == 1;
          if (entry.is_start) begin
            issue_start(result);
          end else begin
            axi_write(targets[(count / 2) % 4], 32'h0, 4'hF, result);
            note_write(targets[(count / 2) % 4], 32'h0, result);
          end
          entry.taken_ps = result.taken_ps;
          entry.response = result.response;
          writes.push_back(entry);
          count++;
          if (result.response == RespOkay || count > 20000)
            stop = 1;
        end
      end
      begin
        while (!stop) begin
          axi_read(AddrStatus, result);
          status_ps.push_back(result.taken_ps);
          status_busy.push_back(result.data[StatusBusy]);
        end
      end
    join

    first_done_ps = -1;
    foreach (status_ps[index])
      if (!status_busy[index] && first_done_ps < 0)
        first_done_ps = status_ps[index];
    refused = 0;
    last_refused_ps = 0;
    foreach (writes[index]) begin
      if (writes[index].response != RespOkay) begin
        refused++;
        last_refused_ps = writes[index].taken_ps;
        if (first_done_ps >= 0 && writes[index].taken_ps > first_done_ps)
          report_error($sformatf("tail offset %0d: write refused after STATUS showed done", offset));
      end else if (!writes[index].is_start) begin
        foreach (status_ps[other])
          if (status_busy[other] && status_ps[other] > writes[index].taken_ps)
            report_error($sformatf("tail offset %0d: config write accepted while busy", offset));
      end
    end
    $display("  tail offset %0d: %0d writes refused, the last %0d axi cycles before the accepted %s",
             offset, refused, (writes[writes.size() - 1].taken_ps - last_refused_ps) / (2 * period_ps),
             writes[writes.size() - 1].is_start ? "start" : "config write");
    wait_done("tail", status);
    check_configuration("tail");
    check_trace("tail", 16, 0, bad_bins);
  endtask

  task automatic run_markers();
    logic [31:0] status;
    int bad_bins;

    $display("CHECK markers: lost marker, marker with no trigger outstanding, marker before any trigger,",
             " window cut");

    // marker before any trigger
    extra_marker_cycle = clk_cycle + 40;
    axi_idle(60);
    reg_check(AddrStatus, 32'h0, "marker before any trigger");
    reg_check(AddrShotCount, 32'h0, "marker before any trigger");

    load_case("missed");
    acquire("missed", 1);
    check_trace("missed", 1, 0, bad_bins);
    check_trace("missed", 8, 1, bad_bins);

    // extra marker in mid-shot and one between acquisitions, after a start that clears the missed shot
    load_case("phase");
    program_case();
    start_with_reads("start after a missed shot");
    extra_marker_cycle = last_trigger_cycle + receiver_delay + 300;
    wait_done("extra marker", status);
    check_case_status("extra marker", status);
    check_trace("extra marker", 2, 0, bad_bins);
    extra_marker_cycle = clk_cycle + 20;
    axi_idle(40);
    reg_check(AddrStatus, 32'h2, "marker after done");
    reg_check(AddrShotCount, case_info[3], "marker after done");

    // a late marker, then an early one, whose first bin cuts the first shot's window
    block_delay[0] = int'(shadow[AddrPeriod]) / 2;
    program_case();
    start_acquisition(RespOkay);
    wait_done("window cut", status);
    block_delay[0] = 0;
    if (status != 32'h12)
      report_error($sformatf("window cut: STATUS 0x%08h, expected done and window cut 0x00000012", status));
    reg_check(AddrShotCount, case_info[3], "window cut");
    reg_check(AddrMissedCount, 32'h0, "window cut");
    acquire("after the window cut", 1);
    check_trace("after the window cut", 1, 0, bad_bins);
  endtask

  task automatic run_mean();
    int bad_bins;
    $display("CHECK mean: lowpower means, second acquisition at another window position");
    load_case("lowpower");
    acquire("lowpower", 1);
    check_trace("lowpower", 1, 1, bad_bins);
    load_case("workload");
    acquire("workload", 1);
    check_trace("workload", 8, 0, bad_bins);
    load_case("window");
    acquire("window", 1);
    check_trace("window", 1, 0, bad_bins);
    check_trace("window", 4, 1, bad_bins);
  endtask

  task automatic run_zero();
    int bad_bins;
    int nonzero;
    $display("CHECK zero: zero reciprocals, zero-power bins");
    load_case("zero");
    nonzero = 0;
    for (int bin = 0; bin < WindowBins; bin++)
      nonzero += (case_expect[bin] != 0);
    if (nonzero != 0)
      report_error("case zero expects a trace that is not all zero");
    acquire("zero", 1);
    check_trace("zero", 1, 0, bad_bins);
    check_trace("zero", 16, 1, bad_bins);
    load_case("zero_b");
    acquire("zero_b", 1);
    check_trace("zero_b", 1, 0, bad_bins);
    check_trace("zero_b", 16, 1, bad_bins);
  endtask

  task automatic run_refuse();
    logic [31:0] status;
    logic [31:0] limit;
    int bad_bins;

    $display("CHECK refuse: start refused for a bad PERIOD or a window past the next marker");
    load_case("phase");
    acquire("first", 1);
    limit = 32'(8 * (int'(shadow[AddrWindow]) + code_chips + 1024));
    if (shadow[AddrPeriod] != limit)
      $display("  note: the phase case is not at the limit (PERIOD %0d, limit %0d)", shadow[AddrPeriod], limit);
    for (int extra = 1; extra < 8; extra++) begin
      reg_write(AddrPeriod, limit + 32'(extra));
      start_acquisition(RespSlverr);
    end
    reg_write(AddrPeriod, limit - 1);
    start_acquisition(RespSlverr);
    reg_write(AddrPeriod, limit - 8);
    start_acquisition(RespSlverr);
    reg_write(AddrPeriod, limit);
    reg_write(AddrWindow, shadow[AddrWindow] + 1);
    start_acquisition(RespSlverr);
    reg_write(AddrWindow, 32'h000FFFFF);
    reg_write(AddrPeriod, 32'(8 * (32'hFFFFF + code_chips + 1024)) - 8);
    start_acquisition(RespSlverr);
    reg_check(AddrStatus, 32'h2, "STATUS after refused starts");
    reg_check(AddrShotCount, case_info[3], "SHOT_COUNT after refused starts");

    // exactly at the limit
    program_case();
    reg_write(AddrPeriod, limit);
    start_acquisition(RespOkay);
    wait_done("at the limit", status);
    check_case_status("at the limit", status);
    check_trace("at the limit", 1, 0, bad_bins);

    // a later window at its own limit
    reg_write(AddrWindow, 32'd100);
    reg_write(AddrPeriod, 32'(8 * (100 + code_chips + 1024)) - 8);
    start_acquisition(RespSlverr);
    reg_write(AddrPeriod, 32'(8 * (100 + code_chips + 1024)));
    start_acquisition(RespOkay);
    wait_done("window 100 at the limit", status);
    if (status[StatusCut])
      report_error("window cut at the PERIOD limit");

    // the largest window is accepted with the largest PERIOD; it is then cut by rst_n
    reg_write(AddrWindow, 32'h000FFFFF);
    reg_write(AddrPeriod, 32'h00FFFFF8);
    start_acquisition(RespOkay);
    axi_idle(100);
    core_reset(ResetCycles);
    check_reset_values("after the largest window");
  endtask

  // one acquisition of the programmed settings, polled to its end. Busy must fall within
  // DoneLimit cycles of the last shot's window bin 1023 reaching the combiner. An acquisition
  // that never ends is cut by rst_n, so that the next one is judged on its own.
  task automatic timed_acquisition(input string label, input logic [31:0] expected_status,
                                   input int expected_shots);
    transfer_t result;
    int last;
    int window;
    longint deadline_ps;
    longint last_bin_ps;
    longint done_cycles;

    last = int'(shadow[AddrShots][15:0]);
    window = int'(shadow[AddrWindow]);
    start_acquisition(RespOkay);
    deadline_ps = first_trigger_ps + longint'((last + 1) * int'(shadow[AddrPeriod]) + ToneLatency + 4 +
                                              8 * (window + code_chips + WindowBins) + DoneLimit + 200) * period_ps;
    do begin
      axi_read(AddrStatus, result);
      if (now_ps() > deadline_ps) begin
        report_error($sformatf("%s: acquisition not ended, STATUS 0x%08h", label, result.data));
        reg_check(AddrShotCount, 32'(expected_shots), label);
        reg_check(AddrMarkerLatency, 32'(ToneLatency + 4), label);
        core_reset(ResetCycles);
        return;
      end
    end while (!(result.data[StatusDone] && !result.data[StatusBusy]));

    last_bin_ps = marker_capture_ps[last] + longint'(ToneLatency + 4 + 8 * (window + code_chips + WindowBins - 1)) *
                  period_ps;
    done_cycles = (result.taken_ps - last_bin_ps) / period_ps;
    $display("  %s: done %0d cycles after window bin 1023 of the last shot reached the combiner", label, done_cycles);
    if (done_cycles < 0 || done_cycles > DoneLimit)
      report_error($sformatf("%s: done %0d cycles after the last shot's window bin 1023, expected 0 to %0d", label,
                             done_cycles, DoneLimit));
    if (result.data != expected_status)
      report_error($sformatf("%s: STATUS 0x%08h, expected 0x%08h", label, result.data, expected_status));
    reg_check(AddrShotCount, 32'(expected_shots), label);
    reg_check(AddrMissedCount, 32'h0, label);
    reg_check(AddrMarkerLatency, 32'(ToneLatency + 4), label);
  endtask

  // trace and the means of every pair for some window bins
  task automatic check_bins(input string label, input int first, input int count);
    logic [31:0] data;
    longint cycles;
    int bad;
    bad = 0;
    for (int bin = first; bin < first + count; bin++) begin
      trace_read(AddrTrace + 16'(4 * bin), data, cycles);
      if (data !== case_expect[bin]) begin
        if (bad < 8)
          report_error($sformatf("%s: TRACE %0d is 0x%08h, model 0x%08h", label, bin, data, case_expect[bin]));
        bad++;
      end
    end
    for (int pair = 0; pair < 4; pair++) begin
      reg_write(AddrTracePair, 32'(pair));
      for (int bin = first; bin < first + count; bin++) begin
        trace_read(AddrMeans + 16'(4 * bin), data, cycles);
        if (data !== case_expect[1024 + 4 * bin + pair]) begin
          if (bad < 8)
            report_error($sformatf("%s: MEANS %0d pair %0d is 0x%08h, model 0x%08h", label, bin, pair, data,
                                   case_expect[1024 + 4 * bin + pair]));
          bad++;
        end
      end
    end
    $display("  %s: trace and means of bins %0d to %0d compared, %0d words differ", label, first,
             first + count - 1, bad);
  endtask

  task automatic run_cut();
    int distances [2];
    int to_end [2];
    int shots [2];

    $display("CHECK cut: end of an acquisition, MARKER_LATENCY and window bins after markers",
             " closer than a window");

    // the second marker one cycle earlier in its window, at the shortest PERIOD
    load_case("odd");
    program_case();
    timed_acquisition("first shot of PERIOD - 1 cycles", case_info[7], int'(case_info[3]));
    check_bins("first shot of PERIOD - 1 cycles", 0, 16);
    check_bins("first shot of PERIOD - 1 cycles", 1016, 8);

    // the first shot is cut 12 window bins early, and the bins that it did not reach must not
    // keep the words of the acquisition before. Its PERIOD ends about 200 cycles after the
    // last shot, which busy must not wait for.
    load_case("stale");
    program_case();
    timed_acquisition("cut first shot", case_info[7], int'(case_info[3]));
    check_bins("cut first shot", 0, 8);
    check_bins("cut first shot", 1004, 20);

    // markers in neighbouring windows, the first to_end cycles before the end of its own. A
    // shot of fewer than 8 cycles has no result and is not counted.
    distances = '{3, 13};
    to_end = '{0, 5};
    shots = '{1, 2};
    load_case("phase");
    foreach (distances[k]) begin
      program_case();
      block_delay[0] = int'(shadow[AddrPeriod]) - to_end[k];
      block_delay[1] = distances[k] - to_end[k];
      timed_acquisition($sformatf("markers %0d cycles apart", distances[k]), 32'h12, shots[k]);
    end
  endtask

  // main

  initial begin
    logic [31:0] data;
    longint watchdog_cycles;

    clk = 0;
    rst_n = 0;
    axi_aresetn = 0;
    adc_x = '0;
    adc_y = '0;
    adc_marker = 0;
    s_axi_awaddr = '0;
    s_axi_awprot = '0;
    s_axi_awvalid = 0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 0;
    s_axi_bready = 1;
    s_axi_araddr = '0;
    s_axi_arprot = '0;
    s_axi_arvalid = 0;
    s_axi_rready = 1;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    errors = 0;
    uncertain_valid = 0;
    uncertain_address = 16'h0;
    uncertain_value = 32'h0;
    bench_armed = 0;
    code_chips = 32;
    clk_cycle = 0;
    trigger_previous = 0;
    acquisition_active = 0;
    start_in_flight = 0;
    start_tentative = 0;
    start_triggers = 0;
    start_period = 0;
    triggers_seen = 0;
    triggers_expected = 0;
    trigger_period = 0;
    last_trigger_cycle = 0;
    first_trigger_ps = 0;
    start_trigger_cycles = 0;
    start_taken_ps = 0;
    trigger_ignore_until = 0;
    pending_cycle.delete();
    pending_block.delete();
    play_block = -1;
    play_line = 0;
    extra_marker_cycle = -1;
    for (int block = 0; block < MaxBlocks; block++)
      block_delay[block] = 0;
    stim_blocks = 0;
    stim_period = 1;
    withheld_block = -1;
    reset_generation = 0;
    bready_hold = 0;
    rready_hold = 0;
    in_core_reset = 0;
    in_axi_reset = 0;
    core_reset_ps = 0;
    axi_edges_in_reset = 0;
    core_clk_edges = 0;
    core_cleared_ps = 0;
    axi_clk_edges = 0;
    axi_cleared_ps = 0;
    last_axi_rise_ps = 0;
    last_axi_edge_ps = 0;
    reads_outstanding = 0;
    writes_outstanding = 0;
    previous_bvalid = 0;
    previous_bready = 0;
    previous_bresp = '0;
    previous_rvalid = 0;
    previous_rready = 0;
    previous_rdata = '0;
    previous_rresp = '0;
    outputs_at_fall = '0;
    outputs_at_fall_ps = 0;
    trace_latency_min = 1 << 30;
    trace_latency_max = 0;
    trace_reads = 0;
    for (int index = 0; index < MaxBlocks; index++)
      marker_capture_ps[index] = 0;
    for (int index = 0; index < 5120; index++)
      case_expect[index] = '0;

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("delay=%d", receiver_delay))
      receiver_delay = 20;
    period_ps = longint'(period_ns * 1000.0);
    drive_delay = period_ns / 10.0;

    rw_addresses = '{AddrShots, AddrPeriod, AddrWindow, AddrMeanShift, AddrTracePair};
    for (int tone = 0; tone < 4; tone++) begin
      rw_addresses.push_back(AddrNcoStep + 16'(16 * tone));
      rw_addresses.push_back(AddrCodeLo + 16'(16 * tone));
      rw_addresses.push_back(AddrCodeHi + 16'(16 * tone));
      rw_addresses.push_back(AddrGain + 16'(16 * tone));
    end
    for (int channel = 0; channel < 8; channel++)
      rw_addresses.push_back(AddrNoiseRecip + 16'(4 * channel));
    shadow_reset();

    case (test_name)
      "workload", "axi", "trace", "markers", "zero", "refuse", "cut": watchdog_cycles = 2_000_000;
      default: watchdog_cycles = 4_000_000;
    endcase

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(period_ns * watchdog_cycles);
        $display("ERROR watchdog: %s still running after %0d clk cycles", test_name, watchdog_cycles);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // power-on reset with both resets; nothing is judged before it has acted
    repeat (24) @(posedge clk);
    #(drive_delay);
    rst_n = 1;
    axi_aresetn = 1;
    repeat (12) @(posedge clk);
    @(posedge axi_aclk);
    #(drive_delay);
    bench_armed = 1;
    core_reset(ResetCycles);

    reg_read(AddrCodeChips, data);
    code_chips = int'(data);
    $display("RUN %s: CODE_CHIPS %0d, marker delay %0d, clk period %0.3f ns", test_name, code_chips,
             receiver_delay, period_ns);
    if (code_chips < 24 || code_chips > 40)
      report_error($sformatf("CODE_CHIPS %0d outside 24 to 40", code_chips));

    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "reset_core": run_reset_core();
      "reset_axi": run_reset_axi();
      "reset_both": run_reset_both();
      "axi": run_axi();
      "trace": run_trace();
      "markers": run_markers();
      "mean": run_mean();
      "zero": run_zero();
      "refuse": run_refuse();
      "cut": run_cut();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase

    axi_idle(4);
    if (reads_outstanding != 0 || writes_outstanding != 0)
      report_error("a request was left without a response");
    $display("RUN %s: %0d clk cycles, %0d errors", test_name, clk_cycle, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
