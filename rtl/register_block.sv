module register_block #(
  parameter int CODE_CHIPS = 32
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       write_enable,
  input  logic [15:2]                write_address,
  input  logic [31:0]                write_data,
  input  logic [3:0]                 write_strobe,
  output logic [1:0]                 write_response,
  input  logic [15:2]                read_address,
  output logic [31:0]                read_data,
  output logic [1:0]                 read_response,
  output logic                       read_trace,
  input  logic                       status_busy,
  input  logic                       status_done,
  input  logic                       status_missed,
  input  logic                       status_align_error,
  input  logic                       status_cut_error,
  input  logic [16:0]                status_shot_count,
  input  logic [16:0]                status_missed_count,
  input  logic [15:0]                status_marker_latency,
  output logic                       start_request,
  output logic [15:0]                shots,
  output logic [23:0]                period,
  output logic [20:0]                cfg_window,
  output logic [3:0]                 cfg_mean_shift,
  output logic [1:0]                 cfg_trace_pair,
  output logic [127:0]               cfg_noise_recip,
  output logic [3:0][31:0]           cfg_nco_step,
  output logic [3:0][CODE_CHIPS-1:0] cfg_code,
  output logic [3:0][3:0]            cfg_shift
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  localparam logic [31:0] IDENTIFIER = 32'h4F544452;

  typedef enum logic [2:0] {
    UNMAPPED,
    READ_ONLY,
    CONTROL,
    READ_WRITE,
    TRACE_PAIR,
    TRACE
  } access_t;

  logic [19:0]      window;
  logic             start_wait;
  logic             busy;
  logic [20:0]      window_end;
  logic             start_allowed;
  access_t          write_access;
  access_t          read_access;
  logic             strobe_complete;
  logic             write_accepted;
  logic             start_accepted;
  logic [15:0][31:0] tone_words;
  logic [7:0][15:0]  noise_recip;

  function automatic access_t decode(input logic [15:2] address);
    logic [13:0] word;
    word = address;
    if (word == 14'h0001) begin
      decode = CONTROL;
    end else if (word <= 14'h0007) begin
      decode = READ_ONLY;
    end else if (word == 14'h000C) begin
      decode = TRACE_PAIR;
    end else if (word <= 14'h000B) begin
      decode = READ_WRITE;
    end else if (word[13:4] == 10'h004) begin
      decode = READ_WRITE;
    end else if (word[13:3] == 11'h010) begin
      decode = READ_WRITE;
    end else if (word[13:10] == 4'h1 || word[13:10] == 4'h2) begin
      decode = TRACE;
    end else begin
      decode = UNMAPPED;
    end
  endfunction

  assign write_access = decode(write_address);
  assign read_access = decode(read_address);

  // start checks
  assign busy = start_wait | status_busy;
  assign window_end = {1'b0, window} + 21'(CODE_CHIPS + 1024);
  assign start_allowed = !busy && period[2:0] == 3'd0 && window_end <= period[23:3];

  // write response
  assign strobe_complete = write_strobe == 4'hF;

  always_comb begin
    write_response = SLVERR;
    if (write_access == UNMAPPED) begin
      write_response = DECERR;
    end else if (strobe_complete) begin
      case (write_access)
        CONTROL: write_response = (!write_data[0] || start_allowed) ? OKAY : SLVERR;
        READ_WRITE: write_response = busy ? SLVERR : OKAY;
        TRACE_PAIR: write_response = OKAY;
        default: write_response = SLVERR;
      endcase
    end
  end

  assign write_accepted = write_enable && write_response == OKAY;
  assign start_accepted = write_accepted && write_access == CONTROL && write_data[0];

  // start handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_request <= 1'b0;
      start_wait <= 1'b0;
    end else begin
      start_request <= start_accepted;
      if (start_accepted) begin
        start_wait <= 1'b1;
      end else if (status_busy) begin
        start_wait <= 1'b0;
      end
    end
  end

  // configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shots <= '0;
      period <= 24'd9216;
      window <= '0;
      cfg_mean_shift <= 4'd4;
      cfg_trace_pair <= '0;
      noise_recip <= '1;
    end else if (write_accepted) begin
      case (write_address)
        14'h0008: shots <= write_data[15:0];
        14'h0009: period <= write_data[23:0];
        14'h000A: window <= write_data[19:0];
        14'h000B: cfg_mean_shift <= write_data[3:0];
        14'h000C: cfg_trace_pair <= write_data[1:0];
        default: ;
      endcase

      if (write_address[15:5] == 11'h010) begin
        noise_recip[write_address[4:2]] <= write_data[15:0];
      end
    end
  end

  assign cfg_noise_recip = noise_recip;

  // tone registers
  for (genvar tone = 0; tone < 4; tone++) begin : g_tone
    logic                  selected;
    logic [31:0]           nco_step;
    logic [CODE_CHIPS-1:0] code;
    logic [3:0]            shift;
    logic [63:0]           code_padded;

    assign selected = write_accepted && write_address[15:6] == 10'h004 && write_address[5:4] == 2'(tone);
    assign code_padded = 64'(code);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        nco_step <= '0;
        code <= '0;
        shift <= '0;
      end else if (selected) begin
        case (write_address[3:2])
          2'd0: nco_step <= write_data;
          2'd1: code <= CODE_CHIPS'({code_padded[63:32], write_data});
          2'd2: code <= CODE_CHIPS'({write_data, code_padded[31:0]});
          default: shift <= write_data[3:0];
        endcase
      end
    end

    assign cfg_nco_step[tone] = nco_step;
    assign cfg_code[tone] = code;
    assign cfg_shift[tone] = shift;
    assign tone_words[4 * tone] = nco_step;
    assign tone_words[4 * tone + 1] = code_padded[31:0];
    assign tone_words[4 * tone + 2] = code_padded[63:32];
    assign tone_words[4 * tone + 3] = 32'(shift);
  end

  // the combiner's window starts after the correlator's bin offset
  always_ff @(posedge clk) begin
    cfg_window <= window + 21'(CODE_CHIPS);
  end

  // read data
  always_comb begin
    read_data = '0;
    read_response = OKAY;
    read_trace = 1'b0;
    case (read_access)
      UNMAPPED: read_response = DECERR;
      TRACE: read_trace = 1'b1;
      default: ;
    endcase

    case (read_address)
      14'h0000: read_data = IDENTIFIER;
      14'h0002: read_data = {27'd0, status_cut_error & ~start_wait, status_align_error & ~start_wait,
                             status_missed & ~start_wait, status_done & ~start_wait, busy};
      14'h0003: read_data = start_wait ? '0 : 32'(status_shot_count);
      14'h0004: read_data = start_wait ? '0 : 32'(status_missed_count);
      14'h0005: read_data = 32'(CODE_CHIPS);
      14'h0006: read_data = 32'(CODE_CHIPS);
      14'h0007: read_data = 32'(status_marker_latency);
      14'h0008: read_data = 32'(shots);
      14'h0009: read_data = 32'(period);
      14'h000A: read_data = 32'(window);
      14'h000B: read_data = 32'(cfg_mean_shift);
      14'h000C: read_data = 32'(cfg_trace_pair);
      default: ;
    endcase

    if (read_address[15:6] == 10'h004) begin
      read_data = tone_words[read_address[5:2]];
    end

    if (read_address[15:5] == 11'h010) begin
      read_data = 32'(noise_recip[read_address[4:2]]);
    end
  end

endmodule
