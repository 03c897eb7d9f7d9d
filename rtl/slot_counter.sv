// Schedule slot counter

module slot_counter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       stat_run,
  input  logic       cfg_busy,
  input  logic       drain_write,
  input  logic [7:0] drain_data,
  output logic [7:0] sched_slot,
  output logic       sched_act,
  output logic       sched_start,
  output logic       sched_running,
  output logic       sched_draining,
  output logic       stat_running
);

  localparam logic [3:0] FlushLast = 4'd9;

  logic       run_q;
  logic       armed_q;
  logic       active_q;
  logic       flush_q;
  logic [3:0] flush_count_q;
  logic [7:0] slot_q;
  logic [7:0] drain_frames_q;
  logic [7:0] frames_left_q;
  logic       draining_q;
  logic       start_q;
  logic       running_q;
  logic       busy_q;

  logic start;
  logic frame_end;
  logic last_read;
  logic flush_done;
  logic stopped_next;
  logic draining_next;

  // Drain length register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_frames_q <= 8'd1;
    end else if (drain_write) begin
      drain_frames_q <= drain_data;
    end
  end

  // Sample the run request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_q <= 1'b0;
    end else begin
      run_q <= stat_run;
    end
  end

  // Start only on a rising edge of stat_run seen after reset, once no table write is in flight
  assign start = armed_q & run_q & ~active_q & ~flush_q & ~cfg_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed_q <= 1'b0;
    end else if (!stat_run) begin
      armed_q <= 1'b1;
    end else if (start) begin
      armed_q <= 1'b0;
    end
  end

  // Step through the frame
  assign frame_end = active_q & (slot_q == 8'd255);
  assign last_read = frame_end & draining_q & (frames_left_q == 8'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_q <= 8'd0;
    end else if (start) begin
      slot_q <= 8'd0;
    end else if (active_q) begin
      slot_q <= slot_q + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
    end else if (start) begin
      active_q <= 1'b1;
    end else if (last_read) begin
      active_q <= 1'b0;
    end
  end

  // Let the pipelines empty after the last table read
  assign flush_done = flush_q & (flush_count_q == FlushLast);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_q <= 1'b0;
    end else if (last_read) begin
      flush_q <= 1'b1;
    end else if (flush_done) begin
      flush_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_count_q <= 4'd0;
    end else if (last_read) begin
      flush_count_q <= 4'd0;
    end else if (flush_q) begin
      flush_count_q <= flush_count_q + 4'd1;
    end
  end

  // Track the drain from the first cycle that sees stat_run low
  assign stopped_next = flush_done | (~active_q & ~flush_q & ~start);
  assign draining_next = ~stopped_next & (draining_q | ~stat_run);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining_q <= 1'b0;
    end else begin
      draining_q <= draining_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frames_left_q <= 8'd0;
    end else if (draining_next && !draining_q) begin
      frames_left_q <= drain_frames_q;
    end else if (frame_end && draining_q && frames_left_q != 8'd0) begin
      frames_left_q <= frames_left_q - 8'd1;
    end
  end

  // Pulse the start beside the first table read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q <= 1'b0;
    end else begin
      start_q <= start;
    end
  end

  // Raise stat_running in c(0), three cycles after the first read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_q <= 1'b0;
    end else if (active_q && slot_q == 8'd2) begin
      running_q <= 1'b1;
    end else if (flush_done) begin
      running_q <= 1'b0;
    end
  end

  // Close the configuration path while the counter runs or a start is asked for
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
    end else begin
      busy_q <= stat_run | ~stopped_next;
    end
  end

  assign sched_slot = slot_q;
  assign sched_act = active_q;
  assign sched_start = start_q;
  assign sched_running = busy_q;
  assign sched_draining = draining_q;
  assign stat_running = running_q;

endmodule
