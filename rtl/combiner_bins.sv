module combiner_bins (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        result_valid,
  input  logic        result_first,
  input  logic [20:0] window,
  input  logic        window_zero,

  output logic        bin_load,
  output logic        bin_first_shot,
  output logic        mean_read,
  output logic [9:0]  mean_read_bin,
  output logic        mean_load,
  output logic        mean_write,
  output logic [9:0]  mean_write_bin,
  output logic        average_read,
  output logic [9:0]  average_read_bin,
  output logic        average_write,
  output logic [9:0]  average_write_bin,
  output logic        average_first_shot,

  output logic        acq_busy,
  output logic        acq_done,
  output logic [16:0] acq_shots,
  output logic        acq_cut_error
);

  // Bin schedule, in cycles after the bin's result is in the input register.
  // An SRAM access is requested in its slot and reaches the macro one cycle later.
  localparam int MEAN_READ = 1;
  localparam int MEAN_LOAD = 3;
  localparam int MEAN_WRITE = 12;
  localparam int AVERAGE_READ = 23;
  localparam int AVERAGE_WRITE = 26;
  localparam int DONE = 28;

  logic              first;
  logic              in_window;
  logic [9:0]        bin;
  logic              last;
  logic              cut;
  logic              shot_end;
  logic              open_q;
  logic              open_next;
  logic [10:0]       reached_q;
  logic [21:0]       position_q;
  logic [DONE-2:1]   slot_q;
  logic [DONE-1:1]   end_q;
  logic [9:0]        bin_q [4];
  logic [3:0]        bin_first_q;

  // window position of the current result
  assign first = result_valid & result_first;
  assign in_window = first ? window_zero : (position_q[21:10] == '0);
  assign bin = first ? '0 : position_q[9:0];

  always_ff @(posedge clk) begin
    if (result_valid) begin
      position_q <= first ? 22'd1 - {1'b0, window} : position_q + 22'd1;
    end
  end

  // shot start, end and cut
  assign bin_load = result_valid & in_window & (first | open_q);
  assign last = bin_load & (bin == 10'd1023);
  assign cut = first & open_q;
  assign shot_end = last | cut;
  assign open_next = first | (open_q & ~last);

  // bins written so far in this acquisition
  // Every shot writes window bins from 0 on, so they are always 0 to reached_q - 1, and a
  // bin that a cut first shot did not reach is first written by a later shot.
  assign bin_first_shot = {1'b0, bin} >= reached_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q <= 1'b0;
      reached_q <= '0;
    end else begin
      open_q <= open_next;
      if (start) begin
        reached_q <= '0;
      end else if (bin_load && bin_first_shot) begin
        reached_q <= {1'b0, bin} + 11'd1;
      end
    end
  end

  // slot and shot end pipelines
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_q <= '0;
      end_q <= '0;
    end else begin
      slot_q <= {slot_q[DONE-3:1], bin_load};
      end_q <= {end_q[DONE-2:1], shot_end};
    end
  end

  // bin number, handed on every 8 cycles
  always_ff @(posedge clk) begin
    if (bin_load) begin
      bin_q[0] <= bin;
      bin_first_q[0] <= bin_first_shot;
    end
    for (int stage = 1; stage < 4; stage++) begin
      if (slot_q[8 * stage]) begin
        bin_q[stage] <= bin_q[stage - 1];
        bin_first_q[stage] <= bin_first_q[stage - 1];
      end
    end
  end

  assign mean_read = slot_q[MEAN_READ];
  assign mean_read_bin = bin_q[0];
  assign mean_load = slot_q[MEAN_LOAD];
  assign mean_write = slot_q[MEAN_WRITE];
  assign mean_write_bin = bin_q[1];
  assign average_read = slot_q[AVERAGE_READ];
  assign average_read_bin = bin_q[2];
  assign average_write = slot_q[AVERAGE_WRITE];
  assign average_write_bin = bin_q[3];
  assign average_first_shot = bin_first_q[3];

  // acquisition status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acq_busy <= 1'b0;
      acq_done <= 1'b0;
      acq_shots <= '0;
      acq_cut_error <= 1'b0;
    end else begin
      acq_busy <= open_next | shot_end | (|end_q[DONE-2:1]);
      acq_done <= end_q[DONE-1];
      if (start) begin
        acq_shots <= '0;
      end else if (end_q[DONE-1]) begin
        acq_shots <= acq_shots + 17'd1;
      end
      if (cut) begin
        acq_cut_error <= 1'b1;
      end else if (start) begin
        acq_cut_error <= 1'b0;
      end
    end
  end

endmodule
