// Lap check against count check

// ClockModel 0 lets the two clocks rise in any order and at any rate.
// ClockModel 1 fixes the phase: the rises alternate, one receive rise
// between two core rises. ClockModel 2 lets the phase wander: the count of
// receive rises never leads or trails the count of core rises by more than
// Wander.
// Skew 1 gives the first stage of the count synchronizer its own branch of
// the core clock, count_sync_clk. Each of its rises pairs with a core rise,
// in the same step or later, on the other side of one receive rise. The
// branch may only lag: an early branch would let the second stage take the
// first stage's new value at the same edge, a hold race that the layout
// closes.
// Check 0 asks for the count check to fail in every cycle in which the lap
// check fails, Check 1 in that cycle or the next, and Check 2 only for the
// count distance to be at an edge of its passing range, D-3 or 2D-2.
module lap_check #(
  parameter integer ClockModel = 0,
  parameter integer Wander = 1,
  parameter integer Skew = 0,
  parameter integer Check = 0
) (
  input         core_clk,
  input         count_sync_clk,
  input         rx_clk,
  input         core_rst_pin_n,
  input         rx_rst_n,
  input         rx_valid,
  input         rx_frame,
  input [287:0] rx_flit,
  input         start,
  input [7:0]   slot,
  input         run,
  input [7:0]   offset,
  input         act_rx_we,
  input [6:0]   act_rx_addr
);

  wire       core_rst_n;
  wire       core_reset_ordered;
  wire       rx_reset_ordered;
  wire       rx_rst_sync_n;
  wire       rx_rst_core_first;
  wire       rx_rst_core_n;
  wire       aligned;
  wire       count_error;
  wire       lap_miss;
  wire       lap_error;
  wire [2:0] write_index;
  wire       write_lap;
  wire [3:0] write_gray;
  wire [5:0] entry_lap;
  wire [2:0] frame_index;
  wire [2:0] capture_index;
  wire       capture_pending;
  wire [2:0] next_index;
  wire       next_known;
  wire [2:0] read_index;
  wire [4:0] distance;

  lap_probe u_probe (
    .core_clk           (core_clk),
    .count_sync_clk     (Skew ? count_sync_clk : core_clk),
    .core_rst_pin_n     (core_rst_pin_n),
    .rx_clk             (rx_clk),
    .rx_rst_n           (rx_rst_n),
    .rx_valid           (rx_valid),
    .rx_frame           (rx_frame),
    .rx_flit            (rx_flit),
    .start              (start),
    .slot               (slot),
    .run                (run),
    .offset             (offset),
    .act_rx_we          (act_rx_we),
    .act_rx_addr        (act_rx_addr),
    .core_rst_n         (core_rst_n),
    .core_reset_ordered (core_reset_ordered),
    .rx_reset_ordered   (rx_reset_ordered),
    .rx_rst_sync_n      (rx_rst_sync_n),
    .rx_rst_core_first  (rx_rst_core_first),
    .rx_rst_core_n      (rx_rst_core_n),
    .aligned            (aligned),
    .count_error        (count_error),
    .lap_miss           (lap_miss),
    .lap_error          (lap_error),
    .write_index        (write_index),
    .write_lap          (write_lap),
    .write_gray         (write_gray),
    .entry_lap          (entry_lap),
    .frame_index        (frame_index),
    .capture_index      (capture_index),
    .capture_pending    (capture_pending),
    .next_index         (next_index),
    .next_known         (next_known),
    .read_index         (read_index),
    .distance           (distance)
  );

  // Find the clock rises
  // The past levels start high so that the first step shows no rise, as the
  // flops of the design see it.
  reg core_clk_past = 1'b1;
  reg count_sync_clk_past = 1'b1;
  reg rx_clk_past = 1'b1;
  reg core_rst_pin_past = 1'b0;
  reg rx_rst_pin_past = 1'b0;
  reg first_step = 1'b1;

  wire core_rise = core_clk && !core_clk_past;
  wire count_sync_rise = Skew && count_sync_clk && !count_sync_clk_past;
  wire rx_rise = rx_clk && !rx_clk_past;
  wire clock_moves = core_clk != core_clk_past || rx_clk != rx_clk_past ||
                     (Skew && count_sync_clk != count_sync_clk_past);
  wire pin_moves = core_rst_pin_n != core_rst_pin_past || rx_rst_n != rx_rst_pin_past;

  always @($global_clock) begin
    core_clk_past <= core_clk;
    count_sync_clk_past <= count_sync_clk;
    rx_clk_past <= rx_clk;
    core_rst_pin_past <= core_rst_pin_n;
    rx_rst_pin_past <= rx_rst_n;
    first_step <= 1'b0;
  end

  // Step only when a clock or a reset pin moves
  // A step in which nothing moves changes no state, and leaving it out keeps
  // the steps between two rises few enough for induction.
  always @* begin
    assume (first_step || clock_moves || pin_moves);
  end

  // Pair each count synchronizer rise with a core rise
  // A pair may straddle one receive rise and nothing else, which puts that
  // receive edge within the skew of the two branches.
  reg  [1:0] sync_lead = 2'd0;
  reg        sync_straddled = 1'b0;
  wire [1:0] sync_lead_now = sync_lead + {1'b0, count_sync_rise} - {1'b0, core_rise};

  always @($global_clock) begin
    sync_lead <= sync_lead_now;
    if (sync_lead_now == 2'd0) begin
      sync_straddled <= 1'b0;
    end else if (rx_rise) begin
      sync_straddled <= 1'b1;
    end
  end

  generate
    if (Skew) begin : g_skew
      always @* begin
        assume (sync_lead_now == 2'd0 || sync_lead_now == 2'd3);
        assume (sync_lead == 2'd0 || !rx_rise || !sync_straddled);
        assume (sync_lead == 2'd0 || sync_lead_now == 2'd0 || rx_rise);
      end
    end
  endgenerate

  // Constrain the order of the rises
  reg        rx_next;
  reg [7:0]  lead = 8'd0;
  wire [7:0] lead_now = lead + {7'd0, rx_rise} - {7'd0, core_rise};

  always @($global_clock) begin
    if (core_rise) begin
      rx_next <= 1'b1;
    end else if (rx_rise) begin
      rx_next <= 1'b0;
    end
    lead <= lead_now;
  end

  generate
    if (ClockModel == 1) begin : g_fixed
      always @* begin
        assume (!(core_rise && rx_rise));
        assume (!core_rise || !rx_next);
        assume (!rx_rise || rx_next);
      end
    end else if (ClockModel == 2) begin : g_wander
      always @* begin
        assume ($signed(lead_now) <= Wander && $signed(lead_now) >= -Wander);
      end
    end
  endgenerate

  // Hold each reset pin low for four rises of each clock
  reg [2:0] core_pin_core_rises = 3'd0;
  reg [2:0] core_pin_rx_rises = 3'd0;
  reg [2:0] rx_pin_core_rises = 3'd0;
  reg [2:0] rx_pin_rx_rises = 3'd0;

  always @($global_clock) begin
    if (core_rst_pin_n) begin
      core_pin_core_rises <= 3'd0;
      core_pin_rx_rises <= 3'd0;
    end else begin
      if (core_rise && !core_rst_pin_past && core_pin_core_rises != 3'd7) begin
        core_pin_core_rises <= core_pin_core_rises + 3'd1;
      end
      if (rx_rise && !core_rst_pin_past && core_pin_rx_rises != 3'd7) begin
        core_pin_rx_rises <= core_pin_rx_rises + 3'd1;
      end
    end

    if (rx_rst_n) begin
      rx_pin_core_rises <= 3'd0;
      rx_pin_rx_rises <= 3'd0;
    end else begin
      if (core_rise && !rx_rst_pin_past && rx_pin_core_rises != 3'd7) begin
        rx_pin_core_rises <= rx_pin_core_rises + 3'd1;
      end
      if (rx_rise && !rx_rst_pin_past && rx_pin_rx_rises != 3'd7) begin
        rx_pin_rx_rises <= rx_pin_rx_rises + 3'd1;
      end
    end
  end

  always @* begin
    if (first_step) begin
      assume (!core_rst_pin_n);
    end
    if (core_rst_pin_n && !core_rst_pin_past) begin
      assume (core_pin_core_rises >= 3'd4 && core_pin_rx_rises >= 3'd4);
    end
    if (rx_rst_n && !rx_rst_pin_past) begin
      assume (rx_pin_core_rises >= 3'd4 && rx_pin_rx_rises >= 3'd4);
    end
  end

  // Check only once each side has taken a clock edge in reset
  reg  core_rst_past = 1'b0;
  reg  rx_rst_sync_past = 1'b0;
  reg  core_reset_done = 1'b0;
  reg  rx_reset_done = 1'b0;
  wire started = core_reset_done && rx_reset_done;

  always @($global_clock) begin
    core_rst_past <= core_rst_n;
    rx_rst_sync_past <= rx_rst_sync_n;
    if (core_rise && !core_rst_past) begin
      core_reset_done <= 1'b1;
    end
    if (rx_rise && !rx_rst_sync_past) begin
      rx_reset_done <= 1'b1;
    end
  end

  // Keep the reset synchronizers ordered, each reset pin seen on the core
  // side, and both sides reset before the core pin is released
  // Induction needs these as stated facts: a state held from an unreachable
  // start would otherwise last the whole trace.
  always @* begin
    assert (core_reset_ordered);
    assert (rx_reset_ordered);
    assert (core_pin_core_rises < 3'd1 || !rx_rst_core_first);
    assert (core_pin_core_rises < 3'd2 || !rx_rst_core_n);
    assert (rx_pin_core_rises < 3'd1 || !rx_rst_core_first);
    assert (rx_pin_core_rises < 3'd2 || !rx_rst_core_n);
    assert (core_pin_core_rises < 3'd1 || !aligned);
    assert (core_pin_core_rises < 3'd1 || !next_known);
    assert (rx_pin_core_rises < 3'd3 || !next_known);
    assert (rx_pin_core_rises < 3'd3 || !aligned);
    assert (core_pin_core_rises < 3'd1 || core_reset_done);
    assert (core_pin_rx_rises < 3'd1 || rx_reset_done);
    assert (!core_rst_pin_past || started);
  end

  // Count the writes since the last receive reset, up to a full lap
  reg  [2:0] rx_writes = 3'd0;
  wire [2:0] rx_writes_now = !rx_rise ? rx_writes :
                             !rx_rst_sync_past ? 3'd0 :
                             rx_writes == 3'd6 ? rx_writes : rx_writes + 3'd1;

  always @($global_clock) begin
    rx_writes <= rx_writes_now;
  end

  // Derive the Gray count and the entry laps that the write pointer implies
  // An entry behind the pointer holds this lap; one at or after it holds the
  // previous lap, once a full lap has been written since the receive reset.
  wire [3:0] write_biased = {1'b0, write_index} + 4'd2 + (write_lap ? 4'd6 : 4'd0);
  wire [3:0] write_gray_implied = write_biased ^ (write_biased >> 1);
  reg  [5:0] entry_lap_implied;
  reg  [5:0] entry_behind;
  integer    entry;

  always @* begin
    for (entry = 0; entry < 6; entry = entry + 1) begin
      entry_behind[entry] = entry < write_index;
      entry_lap_implied[entry] = entry_behind[entry] ? write_lap : !write_lap;
    end
  end

  // Keep every pointer within the FIFO once its side has been reset, and
  // the Gray count and the entry laps in step with the write pointer
  always @* begin
    if (rx_reset_done) begin
      assert (write_index < 3'd6);
      assert (frame_index < 3'd6);
      assert (write_gray == write_gray_implied);
      assert (((entry_lap ^ entry_lap_implied) & entry_behind) == 6'd0);
      if (rx_writes_now == 3'd6) begin
        assert (entry_lap == entry_lap_implied);
      end else begin
        assert (!write_lap && write_index == rx_writes_now);
      end
    end
    if (core_reset_done) begin
      assert (read_index < 3'd6);
    end
    if (started) begin
      assert (!capture_pending || capture_index < 3'd6);
      assert (!next_known || next_index < 3'd6);
    end
  end

  // Align only a full lap after a receive reset
  // This holds only while the receive clock stays within a cycle of the core
  // clock, so the looser clock models leave it out.
  localparam CloseClocks = ClockModel == 1 || (ClockModel == 2 && Wander <= 1);

  wire pin_low = !rx_rst_n || !rx_rst_pin_past || !core_rst_pin_n || !core_rst_pin_past;

  always @* begin
    if (CloseClocks && started && !pin_low) begin
      assert (!next_known || rx_writes_now == 3'd6);
      assert (!aligned || rx_writes_now == 3'd6);
    end
  end

  // Compare the lap check with the count check
  // Only a cycle out of both resets counts: in a core reset every register
  // that takes the error resets, and a receive reset masks the error.
  wire checked = core_rst_n && rx_rst_core_n;
  wire lap_only = aligned && lap_error && !count_error && checked;
  reg  lap_only_past = 1'b0;

  always @(posedge core_clk) begin
    lap_only_past <= started && lap_only;
  end

  always @* begin
    if (started) begin
      if (Check == 0) begin
        assert (!lap_only);
      end else if (Check == 1) begin
        assert (!lap_only_past || count_error || !checked);
      end else begin
        assert (!lap_only || distance == 5'd3 || distance == 5'd10);
      end
    end
  end

  // Reach an alignment, a count error and a lap miss while aligned
  always @* begin
    if (started) begin
      cover (aligned && checked);
      cover (aligned && count_error && checked);
      cover (aligned && lap_miss && checked);
    end
  end

endmodule
