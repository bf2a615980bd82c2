module trace_bridge (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        phase,
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        register_rst_n,
  input  logic        trace_start,
  input  logic [15:2] read_address,
  output logic        trace_done,
  output logic [31:0] trace_word,
  output logic        trace_req,
  output logic [10:0] trace_addr,
  input  logic        trace_valid,
  input  logic [31:0] trace_data
);

  logic valid_delayed;
  logic valid_hold;
  logic pending;
  logic in_flight;
  logic request_clear;

  // the answer is re-registered on clk edges where axi_clk does not rise, to
  // avoid a race in zero-delay simulation. both clk cycles before such an edge
  // are looked at, because a request dropped by axi_aresetn can leave
  // trace_valid high for a single cycle
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      valid_delayed <= 1'b0;
      valid_hold <= 1'b0;
    end else begin
      valid_delayed <= trace_valid;
      if (!phase) begin
        valid_hold <= trace_valid | valid_delayed;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!phase && trace_valid) begin
      trace_word <= trace_data;
    end
  end

  // a request cut by axi_aresetn stays in flight until the combiner answers
  // it, and only the block reset clears this flag
  always_ff @(posedge axi_clk) begin
    if (!register_rst_n) begin
      in_flight <= 1'b0;
    end else if (valid_hold) begin
      in_flight <= 1'b0;
    end else if (trace_req) begin
      in_flight <= 1'b1;
    end
  end

  assign request_clear = !valid_hold && !in_flight;

  assign trace_done = trace_req && valid_hold;

  // request
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      pending <= 1'b0;
      trace_req <= 1'b0;
    end else if (trace_done) begin
      trace_req <= 1'b0;
    end else if ((trace_start || pending) && request_clear) begin
      pending <= 1'b0;
      trace_req <= 1'b1;
    end else if (trace_start) begin
      pending <= 1'b1;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (trace_start) begin
      trace_addr <= {read_address[13], read_address[11:2]};
    end
  end

endmodule
