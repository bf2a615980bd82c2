module combiner_trace (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              mean_read,
  input  logic [9:0]        mean_read_bin,
  input  logic              mean_write,
  input  logic [9:0]        mean_write_bin,
  input  logic              average_read,
  input  logic [9:0]        average_read_bin,
  input  logic              average_write,
  input  logic [9:0]        average_write_bin,

  input  logic              trace_request,
  input  logic [10:0]       trace_address,
  input  logic [1:0]        trace_pair,

  output logic [3:0]        mean_select,
  output logic              mean_write_enable,
  output logic [7:0]        mean_address,
  input  logic [3:0][127:0] mean_bank_data,
  output logic [127:0]      mean_word,

  output logic [3:0]        average_select,
  output logic              average_write_enable,
  output logic [7:0]        average_address,
  input  logic [3:0][31:0]  average_bank_data,
  output logic [31:0]       average_word,

  output logic [31:0]       trace_data,
  output logic              trace_valid
);

  logic        trace_idle;
  logic        trace_wanted;
  logic        trace_mean;
  logic        trace_average;
  logic        trace_issue;
  logic        pending_q;
  logic        access_q;
  logic        access_mean_q;
  logic [1:0]  access_bank_q;
  logic        return_q;
  logic        return_mean_q;
  logic [1:0]  return_bank_q;
  logic [127:0] trace_word;
  logic [31:0] mean_pair;
  logic        mean_access;
  logic [9:0]  mean_bin;
  logic [1:0]  mean_bank_q;
  logic [1:0]  mean_return_bank_q;
  logic        average_access;
  logic [9:0]  average_bin;
  logic [1:0]  average_bank_q;
  logic [1:0]  average_return_bank_q;

  // A request is taken when trace_req is high and the port is idle. Reads
  // of the bin schedule have fixed slots, so a trace read takes the next
  // cycle in which its SRAM kind has none.
  assign trace_idle = ~pending_q & ~access_q & ~return_q & ~trace_valid;
  assign trace_wanted = pending_q | (trace_idle & trace_request);
  assign trace_mean = trace_wanted & trace_address[10] & ~(mean_read | mean_write);
  assign trace_average = trace_wanted & ~trace_address[10] & ~(average_read | average_write);
  assign trace_issue = trace_mean | trace_average;

  // mean SRAM port
  assign mean_access = mean_read | mean_write | trace_mean;
  assign mean_bin = mean_write ? mean_write_bin : (mean_read ? mean_read_bin : trace_address[9:0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mean_select <= '0;
      mean_write_enable <= 1'b0;
    end else begin
      mean_select <= mean_access ? 4'b0001 << mean_bin[9:8] : 4'b0000;
      mean_write_enable <= mean_write;
    end
  end

  always_ff @(posedge clk) begin
    mean_address <= mean_bin[7:0];
    mean_bank_q <= mean_bin[9:8];
    mean_return_bank_q <= mean_bank_q;
  end

  assign mean_word = mean_bank_data[mean_return_bank_q];

  // average SRAM port
  assign average_access = average_read | average_write | trace_average;
  assign average_bin = average_write ? average_write_bin : (average_read ? average_read_bin : trace_address[9:0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      average_select <= '0;
      average_write_enable <= 1'b0;
    end else begin
      average_select <= average_access ? 4'b0001 << average_bin[9:8] : 4'b0000;
      average_write_enable <= average_write;
    end
  end

  always_ff @(posedge clk) begin
    average_address <= average_bin[7:0];
    average_bank_q <= average_bin[9:8];
    average_return_bank_q <= average_bank_q;
  end

  assign average_word = average_bank_data[average_return_bank_q];

  // four-phase handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
      access_q <= 1'b0;
      return_q <= 1'b0;
      trace_valid <= 1'b0;
    end else begin
      pending_q <= trace_wanted & ~trace_issue;
      access_q <= trace_issue;
      return_q <= access_q;
      trace_valid <= return_q | (trace_valid & trace_request);
    end
  end

  // The trace word has its own bank select, so that the wide select of
  // mean_word stays off this path.
  assign trace_word = mean_bank_data[return_bank_q];
  assign mean_pair = trace_word[32 * trace_pair +: 32];

  always_ff @(posedge clk) begin
    access_mean_q <= trace_address[10];
    access_bank_q <= trace_address[9:8];
    return_mean_q <= access_mean_q;
    return_bank_q <= access_bank_q;
    if (return_q) begin
      trace_data <= return_mean_q ? mean_pair : average_word;
    end
  end

endmodule
