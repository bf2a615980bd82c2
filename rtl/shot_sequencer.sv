module shot_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        phase,
  input  logic        start_request,
  input  logic [15:0] shots,
  input  logic [23:0] period,
  input  logic        marker,
  input  logic        first_result,
  input  logic [16:0] combiner_shots,
  input  logic        combiner_align_error,
  input  logic        combiner_cut_error,
  output logic        fire,
  output logic        marker_accepted,
  output logic        acq_start,
  output logic        status_busy,
  output logic        status_done,
  output logic        status_missed,
  output logic        status_align_error,
  output logic        status_cut_error,
  output logic [16:0] status_shot_count,
  output logic [16:0] status_missed_count,
  output logic [15:0] status_marker_latency
);

  logic        start_taken;
  logic        counting;
  logic [23:0] period_count;
  logic [15:0] triggers_left;
  logic        boundary;
  logic [1:0]  boundary_delay;
  logic [1:0]  fire_delay;
  logic        window_edge;
  logic        outstanding;
  logic        triggers_resolved;
  logic [6:0]  recent_marker;
  logic        dropped_shot;
  logic        dropped_error;
  logic        busy;
  logic        done;
  logic        missed_error;
  logic [16:0] accepted_count;
  logic [16:0] missed_count;
  logic        resolved;
  logic        shots_match;
  logic [2:0]  settle_count;
  logic        settled;
  logic        older_waiting;
  logic        newer_waiting;
  logic [15:0] older_count;
  logic [15:0] newer_count;
  logic        older_waiting_next;
  logic        newer_waiting_next;
  logic [15:0] older_count_next;
  logic [15:0] newer_count_next;
  logic [15:0] marker_latency;

  // a start request lasts one axi_clk cycle and is taken in its first clk cycle
  assign start_taken = start_request & ~phase;

  // trigger timing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counting <= 1'b0;
      period_count <= '0;
      triggers_left <= '0;
      boundary <= 1'b0;
      fire <= 1'b0;
    end else if (start_taken) begin
      counting <= 1'b1;
      period_count <= period - 1'b1;
      triggers_left <= shots;
      boundary <= 1'b1;
      fire <= 1'b1;
    end else if (counting && period_count == '0) begin
      counting <= triggers_left != '0;
      period_count <= period - 1'b1;
      triggers_left <= triggers_left - (triggers_left != '0);
      boundary <= 1'b1;
      fire <= triggers_left != '0;
    end else begin
      if (counting) begin
        period_count <= period_count - 1'b1;
      end
      boundary <= 1'b0;
      fire <= 1'b0;
    end
  end

  // a window opens three cycles after its trigger is decided, matching the
  // trigger output register and the marker input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      boundary_delay <= '0;
      fire_delay <= '0;
    end else begin
      boundary_delay <= {boundary_delay[0], boundary};
      fire_delay <= {fire_delay[0], fire};
    end
  end

  assign window_edge = boundary_delay[1];

  assign marker_accepted = marker & outstanding;

  // shots without results
  // A shot gives no result when the next accepted marker follows it by fewer than 8 cycles.
  // The combiner never ends such a shot, so it is not counted, and it is reported as cut.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recent_marker <= '0;
    end else begin
      recent_marker <= {recent_marker[5:0], marker_accepted};
    end
  end

  assign dropped_shot = marker_accepted & (|recent_marker);

  // markers and missed shots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 1'b0;
      accepted_count <= '0;
      missed_count <= '0;
      missed_error <= 1'b0;
      dropped_error <= 1'b0;
    end else if (start_taken) begin
      outstanding <= 1'b0;
      accepted_count <= '0;
      missed_count <= '0;
      missed_error <= 1'b0;
      dropped_error <= 1'b0;
    end else begin
      if (window_edge) begin
        outstanding <= fire_delay[1];
      end else if (marker_accepted) begin
        outstanding <= 1'b0;
      end

      if (marker_accepted && !dropped_shot) begin
        accepted_count <= accepted_count + 1'b1;
      end

      if (dropped_shot) begin
        dropped_error <= 1'b1;
      end

      if (window_edge && outstanding && !marker) begin
        missed_count <= missed_count + 1'b1;
        missed_error <= 1'b1;
      end
    end
  end

  // every trigger has fired and has its marker or has timed out
  assign triggers_resolved = triggers_left == '0 && !fire && fire_delay == '0 && !outstanding;

  // resolved and shots_match load on the same edge, because the count
  // compared must be the final one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resolved <= 1'b0;
      shots_match <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      acq_start <= 1'b0;
    end else begin
      resolved <= triggers_resolved && !start_taken;
      shots_match <= combiner_shots == accepted_count;
      acq_start <= start_taken;
      if (start_taken) begin
        busy <= 1'b1;
        done <= 1'b0;
      end else if (busy && resolved && shots_match) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // combiner status is masked for a few cycles after a start, until the
  // combiner has seen acq_start and cleared its counts and errors
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (start_taken) begin
      settle_count <= '1;
    end else if (settle_count != '0) begin
      settle_count <= settle_count - 1'b1;
    end
  end

  assign settled = settle_count == '0;

  // marker latency
  // Each marker is measured to its own shot's first result. Two accepted markers can be
  // closer than the latency, so the older count runs on beside the newer one, and the count
  // of a dropped shot restarts for the marker that dropped it.
  always_comb begin
    older_waiting_next = older_waiting;
    newer_waiting_next = newer_waiting;
    older_count_next = older_count + 16'(older_waiting);
    newer_count_next = newer_count + 16'(newer_waiting);

    if (first_result && older_waiting) begin
      older_waiting_next = newer_waiting;
      older_count_next = newer_count + 16'd1;
      newer_waiting_next = 1'b0;
    end

    if (marker_accepted) begin
      if (dropped_shot && newer_waiting_next) begin
        newer_count_next = 16'd1;
      end else if (dropped_shot || !older_waiting_next) begin
        older_waiting_next = 1'b1;
        older_count_next = 16'd1;
      end else begin
        newer_waiting_next = 1'b1;
        newer_count_next = 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older_waiting <= 1'b0;
      newer_waiting <= 1'b0;
      older_count <= '0;
      newer_count <= '0;
      marker_latency <= '0;
    end else begin
      older_waiting <= older_waiting_next;
      newer_waiting <= newer_waiting_next;
      older_count <= older_count_next;
      newer_count <= newer_count_next;
      if (first_result && older_waiting) begin
        marker_latency <= older_count + 16'd1;
      end
    end
  end

  // status read by axi_clk registers changes only on clk edges where axi_clk
  // does not rise, to avoid a race in zero-delay simulation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_busy <= 1'b0;
      status_done <= 1'b0;
      status_missed <= 1'b0;
      status_align_error <= 1'b0;
      status_cut_error <= 1'b0;
      status_shot_count <= '0;
      status_missed_count <= '0;
      status_marker_latency <= '0;
    end else if (!phase) begin
      status_busy <= busy;
      status_done <= done;
      status_missed <= missed_error;
      status_align_error <= combiner_align_error & settled;
      status_cut_error <= (combiner_cut_error & settled) | dropped_error;
      status_shot_count <= settled ? combiner_shots : '0;
      status_missed_count <= missed_count;
      status_marker_latency <= marker_latency;
    end
  end

endmodule
