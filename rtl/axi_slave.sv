module axi_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] s_axi_awaddr,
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
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        write_enable,
  output logic [15:2] write_address,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  input  logic [1:0]  write_response,
  output logic [15:2] read_address,
  input  logic [31:0] read_data,
  input  logic [1:0]  read_response,
  input  logic        read_trace,
  output logic        trace_start,
  input  logic        trace_done,
  input  logic [31:0] trace_word
);

  logic write_ready;
  logic read_ready;
  logic trace_wait;
  logic write_handshake;
  logic read_handshake;

  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;
  assign s_axi_arready = read_ready;

  // a transfer takes place only at an edge where its valids and readies are
  // all high; the register block, the response and a trace read act on that
  // handshake alone, and never while this domain is in reset
  assign write_handshake = write_ready & s_axi_awvalid & s_axi_wvalid;
  assign read_handshake = read_ready & s_axi_arvalid;
  assign write_enable = write_handshake & rst_n;
  assign trace_start = read_handshake & read_trace & rst_n;

  // write channel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= 2'b00;
    end else begin
      write_ready <= s_axi_awvalid && s_axi_wvalid && !write_ready && !s_axi_bvalid;
      if (write_handshake) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp <= write_response;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!write_ready) begin
      write_address <= s_axi_awaddr[15:2];
      write_data <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
  end

  // read channel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ready <= 1'b0;
      trace_wait <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= 2'b00;
      s_axi_rdata <= '0;
    end else begin
      read_ready <= s_axi_arvalid && !read_ready && !trace_wait && !s_axi_rvalid;
      if (read_handshake && read_trace) begin
        trace_wait <= 1'b1;
      end else if (read_handshake) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rresp <= read_response;
        s_axi_rdata <= read_data;
      end else if (trace_wait && trace_done) begin
        trace_wait <= 1'b0;
        s_axi_rvalid <= 1'b1;
        s_axi_rresp <= 2'b00;
        s_axi_rdata <= trace_word;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!read_ready) begin
      read_address <= s_axi_araddr[15:2];
    end
  end

endmodule
