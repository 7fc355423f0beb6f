`timescale 1ns / 1ps

module deskew_top_tb;
  import deskew_model_pkg::*;

  localparam int LAG = 4;
  localparam int HISTORY = 256;
  localparam int LOCK_LATENCY_MAX = 16;
  localparam int COMPARE_DELAY = 20;
  localparam int TRACE = 2048;
  localparam int MERGE_COLUMNS = 128;
  localparam real HANDSHAKE_NS = 1000.0;
  localparam real SNAPSHOT_NS = 600.0;
  localparam real VALID_MARGIN_NS = 1500.0;
  localparam real FLUSH_NS = 2000.0;
  localparam real JUMP_WINDOW_NS = 3000.0;
  localparam int KEEP = 1;
  localparam int ERASE = 0;
  localparam int EITHER = 2;
  localparam int RING_FORWARD = 0;
  localparam int RING_RESPONSE = 1;

  logic clk_nat = 1'b0;
  logic clk_leg = 1'b0;
  logic clk_fmt = 1'b0;
  logic clk_ring = 1'b0;
  logic clk_scan = 1'b0;
  logic rst_trk_n = 1'b1;
  logic rst_fmt_n = 1'b1;
  logic rst_ring_n = 1'b1;
  logic [31:0] det_bits = '0;
  logic [31:0] det_count = '0;
  logic [127:0] det_error = '0;
  logic [15:0] det_dropout = '0;
  logic [159:0] det_phase;
  logic [15:0] det_locked;
  logic [63:0] fmt_data;
  logic [15:0] fmt_erasure;
  logic [11:0] fmt_column;
  logic fmt_valid;
  logic fmt_ready = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_out_data;
  logic ring_out_valid;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [18:0] scan_in = '0;
  logic [18:0] scan_out;

  deskew_top dut (
    .clk_nat(clk_nat),
    .clk_leg(clk_leg),
    .clk_fmt(clk_fmt),
    .clk_ring(clk_ring),
    .clk_scan(clk_scan),
    .rst_trk_n(rst_trk_n),
    .rst_fmt_n(rst_fmt_n),
    .rst_ring_n(rst_ring_n),
    .det_bits(det_bits),
    .det_count(det_count),
    .det_error(det_error),
    .det_dropout(det_dropout),
    .det_phase(det_phase),
    .det_locked(det_locked),
    .fmt_data(fmt_data),
    .fmt_erasure(fmt_erasure),
    .fmt_column(fmt_column),
    .fmt_valid(fmt_valid),
    .fmt_ready(fmt_ready),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  string test_name;
  real native_period = 7.5;
  real legacy_period = 10.0;
  real format_period = 10.0;
  real ring_period = 40.0;
  real watchdog_ns = 400000.0;
  real watchdog_at = 400000.0;

  // clocks
  // A stretch lengthens one low phase of its clock, moving it against the other clocks. A stop holds its clock low
  // from the end of the pulse under way, and the clock rises again at the instant that the stop is lifted.
  real native_stretch = 0.0;
  real legacy_stretch = 0.0;
  bit native_stopped = 1'b0;
  bit legacy_stopped = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", native_period))
      native_period = 7.5;
    #0.37;
    forever begin
      #(native_period / 2.0);
      if (!clk_nat && native_stretch > 0.0) begin
        #(native_stretch);
        native_stretch = 0.0;
      end
      if (!clk_nat && native_stopped)
        wait (!native_stopped);
      clk_nat = ~clk_nat;
    end
  end

  initial begin
    #1.91;
    forever begin
      #(legacy_period / 2.0);
      if (!clk_leg && legacy_stretch > 0.0) begin
        #(legacy_stretch);
        legacy_stretch = 0.0;
      end
      if (!clk_leg && legacy_stopped)
        wait (!legacy_stopped);
      clk_leg = ~clk_leg;
    end
  end

  initial begin
    #3.13;
    forever begin
      #(format_period / 2.0);
      clk_fmt = ~clk_fmt;
    end
  end

  initial begin
    #7.77;
    forever begin
      #(ring_period / 2.0);
      clk_ring = ~clk_ring;
    end
  end

  // error reporting
  int errors = 0;
  int error_lines = 0;

  function automatic void fail(string message);
    errors++;
    if (error_lines < 60) begin
      $display("BENCH ERROR at %0.1f ns: %s", $realtime, message);
      error_lines++;
    end
  endfunction

  function automatic void note(string message);
    $display("note at %0.1f ns: %s", $realtime, message);
  endfunction

  // models
  Random random;
  TrackStream streams [TRACKS];
  TrackModel models [TRACKS];
  LoopModel loops [TRACKS];
  Estimator estimator;
  int first_frame_number;
  longint unwrap_columns;

  // stimulus and observed outputs by clk_trk cycle
  logic [1:0] stimulus_bits [HISTORY][TRACKS];
  int stimulus_count [HISTORY][TRACKS];
  bit stimulus_dropout [HISTORY][TRACKS];
  logic signed [7:0] stimulus_error [HISTORY][TRACKS];
  longint stimulus_position [HISTORY][TRACKS];
  bit stimulus_uncertain [HISTORY][TRACKS];
  real stimulus_time [HISTORY];
  bit stimulus_reset [HISTORY];
  logic [9:0] observed_phase [HISTORY][TRACKS];
  bit observed_locked [HISTORY][TRACKS];

  // tape and detector settings
  longint trk_cycle = 0;
  bit trk_legacy = 1'b0;
  bit trk_paused = 1'b0;
  bit scan_phase = 1'b0;
  bit tape_running = 1'b0;
  int rate_pattern [$] = '{2};
  longint rate_index = 0;
  longint tape_position = 0;
  longint offset [TRACKS];
  longint dropout_start [TRACKS][$];
  longint dropout_stop [TRACKS][$];
  int count_three_percent = 0;
  int target_integrator [TRACKS];
  bit quiet [TRACKS];
  bit error_zero [TRACKS];
  bit stopped [TRACKS];
  bit status_loose [TRACKS];
  longint held_low [TRACKS];
  longint held_high [TRACKS];
  int error_noise = 12;
  longint probe_until = -1;
  int pending_integral [TRACKS];
  longint phase_skip_from [TRACKS][$];
  longint phase_skip_to [TRACKS][$];
  longint lock_skip_from [TRACKS][$];
  longint lock_skip_to [TRACKS][$];
  longint uncertain_from [TRACKS][$];
  longint uncertain_to [TRACKS][$];
  longint phase_extra_cycle [TRACKS];
  int phase_extra [TRACKS];

  // model domain state
  bit model_running = 1'b0;
  longint model_cycle = -1;
  longint trk_release_cycle = 0;
  bit trk_release_seen = 1'b0;
  longint first_accepted_offset = -1;
  bit trk_power_on = 1'b1;
  longint trk_judged_from = 0;
  int lock_latency [CAUSE_COUNT];
  int phase_errors [TRACKS];

  // configuration changes applied to the model at a clk_trk cycle
  typedef struct {
    longint cycle;
    int track;
    int register;
    logic [15:0] value;
  } config_change_t;
  config_change_t config_changes [$];

  // per-cycle traces for register checks
  real trace_time [TRACE];
  longint trace_cycle [TRACE];
  int trace_state [TRACE][TRACKS];
  longint trace_count [TRACE][TRACKS];
  int trace_integrator [TRACE][TRACKS];
  int trace_losses [TRACE][TRACKS];
  int trace_ambiguous [TRACE][TRACKS];

  // window bookkeeping from the model
  real window_time [TRACKS][$];
  bit window_value [TRACKS][$];
  real locked_time [$];
  bit locked_value [$];
  real leader_time [$];
  longint leader_value [$];
  bit window_last [TRACKS];
  bit [TRACKS-1:0] model_locked = '0;
  int model_state [TRACKS];
  longint model_count [TRACKS];
  int model_losses [TRACKS];
  int model_ambiguous [TRACKS];
  bit loop_certain [TRACKS];
  bit locked_last = 1'b0;
  longint leader_last = -1;

  // reset events of clk_trk and clk_fmt, and the start
  real reset_assert [$];
  real reset_release [$];
  real reset_first_output [$];
  int reset_domain [$];
  real trk_reset_assert [$];
  real trk_reset_release [$];
  real fmt_reset_assert [$];
  real fmt_reset_release [$];
  real ring_reset_assert [$];
  real ring_reset_release [$];

  // formatter output history
  longint sent_count_time_count [$];
  real sent_count_time [$];
  real output_time [$];
  longint output_column [$];
  real jump_time [$];
  longint last_column = -1;
  bit epoch_open = 1'b1;
  bit reanchor_allowed = 1'b0;
  longint columns_sent = 0;
  int columns_checked = 0;
  int jumps_seen = 0;
  int erased_words = 0;
  int misaligned_words = 0;
  int unerased_words = 0;
  int unerased_track [TRACKS];

  // formatter beats
  longint fmt_cycle = 0;
  bit held_valid = 1'b0;
  bit held_ready = 1'b0;
  logic [63:0] held_data;
  logic [15:0] held_erasure;
  logic [11:0] held_column;
  int beat_index = 0;
  logic [11:0] column_label;
  logic [15:0] column_mask;
  logic [15:0] column_words [TRACKS];
  real column_time;
  int ready_mode = 0;
  int ready_percent = 75;
  int ready_burst = 0;
  bit ready_value = 1'b1;
  longint beats_taken = 0;

  // drain measurement
  bit drain_armed = 1'b0;
  bit drain_done = 1'b0;
  longint drain_first_cycle;
  longint drain_last_cycle;
  longint drain_previous_cycle;
  int drain_columns = 0;
  int drain_beats = 0;
  real column_cycles_figure = -1.0;

  // relock measurement
  longint relock_worst = -1;
  int relocks_measured = 0;

  // columns sent while a stopped track lies far behind the read column
  longint watch_from = -1;
  longint watch_to = -1;
  int watch_columns = 0;
  bit [TRACKS-1:0] watch_mask = '0;
  int watch_excluded = -1;

  // ring
  longint ring_cycle = 0;
  logic [7:0] tx_byte [$];
  int tx_idle [$];
  int tx_last [$];
  int tx_wait = 0;
  typedef struct {
    logic [7:0] bytes [5];
    int kind;
    logic [15:0] address;
    bit write;
    logic [15:0] data;
    int identifier;
    longint last_in_cycle;
    real time_first;
    real time_last;
    bit expect_error;
    bit allow_error;
  } ring_expectation_t;
  ring_expectation_t ring_expected [$];
  ring_expectation_t ring_pending [$];
  int ring_identifier = 0;
  bit ring_done [int];
  logic [15:0] ring_data [int];
  bit ring_was_error [int];
  logic [7:0] ring_out_bytes [5];
  int ring_out_count = 0;
  longint ring_out_start;
  longint ring_out_last;
  real ring_out_start_time;
  real ring_last_byte_time;
  int ring_packets = 0;

  // register mirrors
  logic [15:0] mirror_clock_select = '0;
  bit mirror_overrun = 1'b0;
  logic [15:0] mirror_preset = 16'h8000;
  logic [15:0] preset_other;
  bit preset_other_valid = 1'b0;
  logic [15:0] mirror_control [TRACKS];
  logic [15:0] mirror_sync_high [TRACKS];
  logic [15:0] mirror_sync_low [TRACKS];
  real clock_select_written = -1.0e9;

  // throughput window
  longint window_start_cycle = -1;
  longint window_stop_cycle = -1;
  longint window_first_bit [TRACKS];
  longint window_last_bit [TRACKS];
  real track_bits_figure = -1.0;

  // time windows and history lookups

  function automatic longint sent_before(real at);
    int low;
    int high;
    int middle;
    if (output_time.size() == 0 || output_time[0] > at)
      return -1;
    low = 0;
    high = output_time.size() - 1;
    while (low < high) begin
      middle = (low + high + 1) / 2;
      if (output_time[middle] <= at)
        low = middle;
      else
        high = middle - 1;
    end
    return output_column[low];
  endfunction

  function automatic real output_time_of(longint column);
    int low;
    int high;
    int middle;
    if (output_column.size() == 0)
      return -1.0;
    low = 0;
    high = output_column.size() - 1;
    while (low < high) begin
      middle = (low + high) / 2;
      if (output_column[middle] < column)
        low = middle + 1;
      else
        high = middle;
    end
    if (output_column[low] == column)
      return output_time[low];
    return -1.0;
  endfunction

  function automatic bit jump_near(real early, real late);
    foreach (jump_time[index])
      if (jump_time[index] >= early && jump_time[index] <= late)
        return 1'b1;
    return 1'b0;
  endfunction

  // bounds of the read column that a partition used at a given time
  function automatic bit read_low(real at, output longint low);
    longint sent;
    sent = sent_before(at - HANDSHAKE_NS);
    low = sent + 1;
    if (sent < 0)
      return 1'b0;
    foreach (reset_assert[index])
      if (reset_assert[index] <= at && reset_assert[index] > at - HANDSHAKE_NS - FLUSH_NS)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit read_high(real at, output longint high);
    longint sent;
    sent = sent_before(at);
    high = sent + 1 + MERGE_COLUMNS;
    if (sent < 0)
      return 1'b0;
    if (jump_near(at - SNAPSHOT_NS, at + JUMP_WINDOW_NS))
      return 1'b0;
    return 1'b1;
  endfunction

  // 0 never, 1 always, 2 both within [early, late]
  function automatic int flag_over(ref real times [$], ref bit values [$], input real early, input real late);
    bit start;
    bit seen_other;
    start = 1'b0;
    foreach (times[index])
      if (times[index] <= early)
        start = values[index];
    seen_other = 1'b0;
    foreach (times[index])
      if (times[index] > early && times[index] <= late && values[index] != start)
        seen_other = 1'b1;
    if (seen_other)
      return 2;
    return start ? 1 : 0;
  endfunction

  function automatic void leader_range(real early, real late, output longint low, output longint high);
    longint start;
    start = -1;
    foreach (leader_time[index])
      if (leader_time[index] <= early)
        start = leader_value[index];
    low = start;
    high = start;
    foreach (leader_time[index])
      if (leader_time[index] > early && leader_time[index] <= late) begin
        if (low < 0 || leader_value[index] < low)
          low = leader_value[index];
        if (leader_value[index] > high)
          high = leader_value[index];
      end
  endfunction

  function automatic longint current_leader();
    longint best;
    best = -1;
    for (int track = 0; track < TRACKS; track++)
      if (model_state[track] == LOCKED && model_count[track] > best)
        best = model_count[track];
    return best;
  endfunction

  function automatic longint current_lead_any();
    longint best;
    best = -1;
    for (int track = 0; track < TRACKS; track++)
      if (model_count[track] > best)
        best = model_count[track];
    return best;
  endfunction

  // 2 in reset throughout, 0 out of reset throughout, 1 unclear
  function automatic int domain_reset_state(ref real asserts [$], ref real releases [$], input real early, input real late, input bit is_trk);
    real settle;
    settle = is_trk ? 3000.0 : 1000.0;
    for (int index = 0; index < asserts.size(); index++) begin
      if (asserts[index] <= early - 1000.0 && (index >= releases.size() || releases[index] >= late + 500.0))
        return 2;
    end
    for (int index = 0; index < asserts.size(); index++) begin
      if (asserts[index] <= late + 500.0 && (index >= releases.size() || releases[index] + settle >= early))
        return 1;
    end
    return 0;
  endfunction

  // erasure expected for one track word of a column sent at time sent_at
  function automatic longint first_written(int track, int run_index);
    run_record_t run;
    longint column;
    longint stop;
    run = models[track].runs[run_index];
    stop = run.finish >= 0 ? run.finish : run.first + 512;
    for (column = run.first; column < stop; column++)
      if (models[track].records[int'(column & (RECORDS - 1))].column == column
          && models[track].records[int'(column & (RECORDS - 1))].run == run_index
          && models[track].records[int'(column & (RECORDS - 1))].write_class != COLUMN_ABSENT)
        return column;
    return run.first;
  endfunction

  // the report is held when unread columns of a non-empty run precede the loss column
  function automatic bit hold_certain(int track, int run_index);
    run_record_t run;
    longint low;
    run = models[track].runs[run_index];
    if (!read_low(run.time_loss, low))
      return 1'b0;
    return low >= run.finish - 256 && first_written(track, run_index) < run.finish;
  endfunction

  // a locked track in the window whose count moves throughout holds the read column until it completes it
  function automatic bit waited_for(int track, real early, real late);
    int first;
    int last;
    longint cycle;
    int slot;
    if (model_state[track] != LOCKED || flag_over(window_time[track], window_value[track], early, late) != 0)
      return 1'b0;
    foreach (reset_assert[index])
      if (reset_assert[index] > early - FLUSH_NS && reset_assert[index] <= late)
        return 1'b0;
    if (jump_near(early - FLUSH_NS, late))
      return 1'b0;
    if (!trace_window(early, late, first, last) || trace_time[first] > early + 100.0)
      return 1'b0;
    if (trace_count[last][track] == trace_count[first][track])
      return 1'b0;
    for (cycle = trace_cycle[first]; cycle <= trace_cycle[last]; cycle++) begin
      slot = int'(cycle & (TRACE - 1));
      if (trace_state[slot][track] != LOCKED)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int classify(int track, longint column, real sent_at, real release_min, output string reason);
    column_record_t record;
    run_record_t run;
    run_record_t previous;
    real complete;
    longint low;
    longint high;
    bit have_low;
    bit have_high;
    bit previous_held;
    bit previous_maybe;
    int result;
    int window;

    result = KEEP;
    reason = "";
    record = models[track].records[int'(column & (RECORDS - 1))];
    if (record.column != column) begin
      reason = "the track never completed this column";
      return ERASE;
    end
    complete = record.time_complete;
    if (complete > sent_at) begin
      reason = "the column was not complete when sent";
      return ERASE;
    end

    // resets of clk_trk or clk_fmt between the write and the send
    for (int index = 0; index < reset_assert.size(); index++) begin
      if (reset_assert[index] > sent_at)
        continue;
      if (complete < reset_assert[index] - 100.0) begin
        if (sent_at > reset_assert[index] + FLUSH_NS) begin
          reason = "written before a reset";
          return ERASE;
        end
        result = EITHER;
      end else if (reset_first_output[index] >= 0.0) begin
        if (complete > reset_assert[index] + 100.0 && complete < reset_first_output[index] - VALID_MARGIN_NS) begin
          reason = "completed while the read column was not valid";
          return ERASE;
        end
        if (complete < reset_first_output[index] + VALID_MARGIN_NS)
          result = EITHER;
      end else
        result = EITHER;
    end

    if (record.write_class == COLUMN_ABSENT) begin
      reason = "the track did not write this column";
      return ERASE;
    end
    if (record.write_class == COLUMN_MAYBE)
      result = EITHER;

    // overrun rule against the read column
    have_low = read_low(complete, low);
    have_high = read_high(complete, high);
    if (have_low && column < low) begin
      reason = "the read column had passed it when it completed";
      return ERASE;
    end
    if (have_high && column - high >= 256) begin
      reason = "overrun";
      return ERASE;
    end
    if (!(have_low && column - low < 256))
      result = EITHER;

    // runs and later losses
    if (record.run >= 0 && record.run < models[track].runs.size()) begin
      run = models[track].runs[record.run];
      if (complete - run.time_start < SNAPSHOT_NS && (!have_low || column - low < MERGE_COLUMNS + 64))
        result = EITHER;
      if (run.finish >= 0 && run.time_loss < sent_at && run.time_loss > complete - 1.0) begin
        previous_held = 1'b0;
        previous_maybe = 1'b0;
        if (record.run > 0) begin
          previous = models[track].runs[record.run - 1];
          if (previous.finish >= 0 && hold_certain(track, record.run - 1)) begin
            have_low = read_low(run.time_loss, low);
            have_high = read_high(run.time_loss, high);
            previous_held = have_low && have_high && high < previous.finish && low >= previous.finish - 256;
            previous_maybe = !have_low || low < previous.finish;
          end
        end
        if (previous_held) begin
          if (run.time_loss + SNAPSHOT_NS < release_min) begin
            reason = "a second loss came while the first was held";
            return ERASE;
          end
          result = EITHER;
        end else if (previous_maybe || !hold_certain(track, record.run))
          result = EITHER;
      end
    end

    // a track that is not waited for may see the read column pass a column just as it completes
    window = flag_over(window_time[track], window_value[track], complete - SNAPSHOT_NS, complete + SNAPSHOT_NS);
    if (window != 0 && (!have_low || column - low < MERGE_COLUMNS + 64))
      result = EITHER;
    return result;
  endfunction

  function automatic longint nearest_column(logic [11:0] label, longint reference);
    longint base;
    longint candidate;
    base = reference - (reference % 4096);
    candidate = base + longint'(label);
    if (candidate - reference > 2048)
      candidate -= 4096;
    else if (reference - candidate > 2048)
      candidate += 4096;
    return candidate;
  endfunction

  function automatic void check_anchor(longint column, real sent_at, string when);
    longint low;
    longint high;
    leader_range(sent_at - 4000.0, sent_at, low, high);
    if (low < 0) begin
      fail($sformatf("%s column %0d sent with no locked track", when, column % 4096));
      return;
    end
    if (column + 128 < low || column + 128 > high)
      fail($sformatf("%s re-anchored at label %0d, expected the leading column less 128 (leader between %0d and %0d)",
                     when, column % 4096, low % 4096, high % 4096));
  endfunction

  function automatic void column_complete();
    longint column;
    longint delta;
    real release_min;
    real found;
    string reason;
    int expected;
    bit erased;
    bit all_erased;
    int locked_state;
    column_record_t record;
    longint bits;

    // column label sequence
    if (epoch_open || last_column < 0) begin
      if (current_leader() >= 0)
        column = nearest_column(column_label, current_leader() - 128);
      else
        column = nearest_column(column_label, current_lead_any() - 128);
      check_anchor(column, column_time, "first column after a reset");
      if (reset_first_output.size() > 0 && reset_first_output[reset_first_output.size() - 1] < 0.0)
        reset_first_output[reset_first_output.size() - 1] = column_time;
      jump_time.push_back(column_time);
      epoch_open = 1'b0;
    end else begin
      delta = (longint'(column_label) - last_column) & 4095;
      column = last_column + delta;
      if (reanchor_allowed && delta != 1) begin
        column = nearest_column(column_label, current_leader() - 128);
        delta = 1;
        jumps_seen++;
        jump_time.push_back(column_time);
        check_anchor(column, column_time, "after a clk_trk reset");
        reanchor_allowed = 1'b0;
        if (reset_first_output.size() > 0 && reset_first_output[reset_first_output.size() - 1] < 0.0)
          reset_first_output[reset_first_output.size() - 1] = column_time;
      end
      if (delta == 0 || delta >= 2048) begin
        fail($sformatf("column label %0d after %0d does not move forward", column_label, last_column % 4096));
        column = last_column + 1;
      end else if (delta != 1) begin
        jumps_seen++;
        jump_time.push_back(column_time);
        if (current_leader() - (last_column + 1) <= 250)
          fail($sformatf("column label jumps from %0d to %0d while the leader is at %0d",
                         last_column % 4096, column_label, current_leader() % 4096));
        else
          check_anchor(column, column_time, "re-anchored");
      end
    end
    last_column = column;
    output_time.push_back(column_time);
    output_column.push_back(column);
    columns_sent++;
    sent_count_time.push_back(column_time);
    sent_count_time_count.push_back(columns_sent);
    columns_checked++;

    found = output_time_of(column - MERGE_COLUMNS);
    release_min = found >= 0.0 ? found : column_time - 4000.0;
    if (jump_time.size() > 0 && jump_time[jump_time.size() - 1] > release_min)
      release_min = jump_time[jump_time.size() - 1] - 2000.0;

    // each track word against the model
    all_erased = 1'b1;
    for (int track = 0; track < TRACKS; track++) begin
      erased = column_mask[track];
      expected = classify(track, column, column_time, release_min, reason);
      record = models[track].records[int'(column & (RECORDS - 1))];
      if (erased) begin
        erased_words++;
        if (expected == KEEP) begin
          fail($sformatf("track %0d column %0d erased, but it was written and is in the window", track, column % 4096));
          if (error_lines < 4)
            $display("  the column completed at %0.1f ns, write class %0d, run %0d, column %0d last sent then",
                     record.time_complete, record.write_class, record.run, sent_before(record.time_complete) % 4096);
        end
        if ((record.column != column || record.time_complete > column_time)
            && waited_for(track, release_min - SNAPSHOT_NS, column_time))
          fail($sformatf("track %0d column %0d was released before the track completed it, while the track was locked in the window",
                         track, column % 4096));
        if (record.column == column)
          models[track].records[int'(column & (RECORDS - 1))].erased_seen = 1'b1;
      end else begin
        all_erased = 1'b0;
        unerased_words++;
        unerased_track[track]++;
        if (expected == ERASE)
          fail($sformatf("track %0d column %0d sent unerased, expected erased: %s", track, column % 4096, reason));
        if (record.column != column)
          fail($sformatf("track %0d column %0d sent unerased with no word recorded", track, column % 4096));
        else begin
          if (record.misaligned && record.write_class == COLUMN_WRITTEN) begin
            misaligned_words++;
            if (column_words[track] !== record.written)
              fail($sformatf("track %0d column %0d data %h, the track wrote %h after a bit slip", track, column % 4096,
                             column_words[track], record.written));
          end else if (column_words[track] !== record.word)
            fail($sformatf("track %0d column %0d data %h, the stream wrote %h", track, column % 4096, column_words[track], record.word));
          models[track].records[int'(column & (RECORDS - 1))].unerased_seen = 1'b1;
          for (int index = 0; index < models[track].returns.size(); index++)
            if (models[track].returns[index].pending && record.time_complete > models[track].returns[index].time_return) begin
              bits = record.last_bit - models[track].returns[index].return_bit + 1;
              models[track].returns[index].pending = 1'b0;
              relocks_measured++;
              if (bits > relock_worst)
                relock_worst = bits;
              if (bits > 2048)
                fail($sformatf("track %0d relock took %0d bits from the return to its first unerased column", track, bits));
            end
        end
      end
    end

    // every locked track in the window stays unerased while the read column passes a stopped track
    if (column >= watch_from && column < watch_to) begin
      if (watch_columns == 0)
        for (int track = 0; track < TRACKS; track++)
          watch_mask[track] = model_state[track] == LOCKED && !window_last[track] && track != watch_excluded;
      watch_columns++;
      for (int track = 0; track < TRACKS; track++)
        if (watch_mask[track] && column_mask[track])
          fail($sformatf("track %0d column %0d erased while the read column was %0d columns past the stopped track",
                         track, column % 4096, column - watch_from + 2000));
    end

    // nothing is released without a locked track unless some track holds data
    if (all_erased) begin
      locked_state = flag_over(locked_time, locked_value, release_min - SNAPSHOT_NS, column_time);
      if (locked_state == 0)
        fail($sformatf("column %0d sent with every track erased while no track was locked", column % 4096));
    end
  endfunction

  // det_locked against the model, COMPARE_DELAY cycles behind
  function automatic bit in_ranges(ref longint from [$], ref longint to [$], input longint cycle);
    foreach (from[index])
      if (cycle >= from[index] && cycle <= to[index])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void compare_lock(int track, longint cycle);
    string message;
    TrackModel model;
    model = models[track];
    model.compare_lock(cycle, observed_locked[int'(cycle & (HISTORY - 1))][track],
                       observed_locked[int'((cycle - 1) & (HISTORY - 1))][track],
                       in_ranges(lock_skip_from[track], lock_skip_to[track], cycle), LOCK_LATENCY_MAX,
                       lock_latency, message);
    if (message != "") begin
      if (model.lock_errors <= 3)
        fail(message);
      else
        errors++;
    end
  endfunction

  function automatic void apply_config(config_change_t change);
    int track;
    track = change.track;
    case (change.register)
      REGISTER_CONTROL: begin
        models[track].enabled = change.value[0];
        models[track].threshold = int'(change.value[8:7]);
        models[track].window = int'(change.value[12:9]);
        loops[track].enabled = change.value[0];
        loops[track].kp = int'(change.value[3:1]);
        loops[track].ki = int'(change.value[6:4]);
      end
      REGISTER_SYNC_HIGH:
        models[track].pattern[23:16] = change.value[7:0];
      REGISTER_SYNC_LOW:
        models[track].pattern[15:0] = change.value;
      REGISTER_LOSSES: begin
        models[track].losses = 0;
        models[track].ambiguous_losses = 0;
      end
      default: ;
    endcase
  endfunction

  function automatic void restart_model(longint cycle, real at);
    for (int track = 0; track < TRACKS; track++) begin
      models[track].reset(at, cycle);
      models[track].lock_changes.delete();
      models[track].lock_base = 1'b0;
      loops[track].kp = 2;
      loops[track].ki = 0;
      loops[track].enabled = 1'b1;
      loops[track].reset();
      pending_integral[track] = 0;
    end
    estimator.reset(at);
    model_running = 1'b1;
  endfunction

  function automatic void model_step(longint cycle);
    int slot;
    int earlier_slot;
    real at;
    int presets [$];
    logic [9:0] expected;
    bit matched;
    int count;
    longint leader;
    bit any_locked;
    bit outside;
    int trace_slot;
    interval_event_t event_entry;
    interval_event_t events [$];
    TrackModel model;
    LoopModel loop;
    logic [9:0] observed;
    int integrators_now [TRACKS];

    slot = int'((cycle) & (HISTORY - 1));
    at = stimulus_time[slot];

    // clk_trk reset and the first accepted edge after it
    if (stimulus_reset[slot]) begin
      model_running = 1'b0;
      for (int track = 0; track < TRACKS; track++) begin
        if (!trk_power_on && (observed_phase[slot][track] != 0 || observed_locked[slot][track] != 0))
          fail($sformatf("track %0d det_phase %0d det_locked %0d during the clk_trk reset",
                         track, observed_phase[slot][track], observed_locked[slot][track]));
      end
      return;
    end
    if (!model_running) begin
      if (!trk_release_seen)
        return;
      matched = 1'b0;
      for (int track = 0; track < TRACKS; track++)
        if (observed_phase[int'(((cycle + 3)) & (HISTORY - 1))][track] != 0)
          matched = 1'b1;
      if (!matched && cycle - trk_release_cycle < 40) begin
        for (int track = 0; track < TRACKS; track++)
          if (!trk_power_on && (observed_phase[slot][track] != 0 || observed_locked[slot][track] != 0))
            fail($sformatf("track %0d outputs change before the first accepted edge", track));
        return;
      end
      if (!matched)
        fail("no det_phase response within 40 clk_trk cycles of the end of the clk_trk reset");

      // judge power-on outputs only from the first clk_trk edge, two cycles before the first accepted edge, because
      // clk_trk is stopped while rst_trk_n is low and a random start can leave the synchronized reset low with no edge
      if (trk_power_on) begin
        trk_judged_from = cycle - 2;
        for (longint earlier = trk_judged_from; earlier < cycle; earlier++) begin
          earlier_slot = int'(earlier & (HISTORY - 1));
          for (int track = 0; track < TRACKS; track++)
            if (observed_phase[earlier_slot][track] != 0 || observed_locked[earlier_slot][track] != 0)
              fail($sformatf("track %0d det_phase %0d det_locked %0d after the first clk_trk edge of the power-on reset",
                             track, observed_phase[earlier_slot][track], observed_locked[earlier_slot][track]));
        end
      end
      trk_power_on = 1'b0;
      note($sformatf("first clk_trk edge accepted %0d cycles after rst_trk_n rose", cycle - trk_release_cycle));
      first_accepted_offset = cycle - trk_release_cycle;
      trk_release_seen = 1'b0;
      restart_model(cycle, at);
    end
    model_cycle = cycle;

    while (config_changes.size() > 0 && config_changes[0].cycle <= cycle)
      apply_config(config_changes.pop_front());

    // loop filters and det_phase
    for (int track = 0; track < TRACKS; track++) begin
      loop = loops[track];
      presets.delete();
      if (loop.dropout_before && !stimulus_dropout[slot][track])
        estimator.presets(at - 90.0 * native_period - 200.0, at, presets);
      if (presets.size() == 0)
        presets.push_back(loop.integrator());
      observed = observed_phase[int'((cycle + 3) & (HISTORY - 1))][track];
      if (cycle == phase_extra_cycle[track])
        for (int index = 0; index < loop.size; index++)
          loop.phases[index] = (loop.phases[index] + phase_extra[track]) & 16'hFFFF;
      integrators_now[track] = loop.integrator();
      matched = loop.step(stimulus_error[slot][track], stimulus_dropout[slot][track], presets, observed, expected);
      if (!matched && !loop.failed && !stimulus_reset[int'((cycle + 3) & (HISTORY - 1))]
          && !in_ranges(phase_skip_from[track], phase_skip_to[track], cycle + 3)) begin
        fail($sformatf("track %0d det_phase %0d at clk_trk cycle %0d, the loop equations give %0d",
                       track, observed, cycle + 3, expected));
        loop.failed = 1'b1;
      end
      integrators_now[track] = loop.integrator();
      loop_certain[track] = loop.size == 1 && !loop.failed;
    end

    // track channels
    for (int track = 0; track < TRACKS; track++) begin
      model = models[track];
      model.step(cycle, at, stimulus_bits[slot][track], stimulus_count[slot][track], stimulus_dropout[slot][track],
                 stimulus_position[slot][track], integrators_now[track], stimulus_uncertain[slot][track],
                 model_state[track], model_count[track]);
    end

    // estimator events in time order
    events.delete();
    for (int track = 0; track < TRACKS; track++) begin
      model = models[track];
      while (model.interval_events.size() > 0)
        events.push_back(model.interval_events.pop_front());
    end
    foreach (events[index])
      estimator.apply(events[index]);

    // leader, skew window and lock bookkeeping
    leader = current_leader();
    any_locked = leader >= 0;
    trace_slot = int'((cycle) & (TRACE - 1));
    trace_time[trace_slot] = at;
    trace_cycle[trace_slot] = cycle;
    for (int track = 0; track < TRACKS; track++) begin
      outside = model_state[track] == LOCKED && leader - model_count[track] > 128;
      if (outside != window_last[track] || window_time[track].size() == 0) begin
        window_time[track].push_back(at);
        window_value[track].push_back(outside);
        window_last[track] = outside;
      end
      model_locked[track] = model_state[track] == LOCKED;
      trace_state[trace_slot][track] = model_state[track];
      trace_count[trace_slot][track] = model_count[track];
      trace_integrator[trace_slot][track] = loop_certain[track] ? integrators_now[track] : -1;
    end
    if ((cycle & 63) == 0)
      for (int track = 0; track < TRACKS; track++) begin
        model = models[track];
        model_losses[track] = model.losses;
        model_ambiguous[track] = model.ambiguous_losses;
      end
    for (int track = 0; track < TRACKS; track++) begin
      trace_losses[trace_slot][track] = model_losses[track];
      trace_ambiguous[trace_slot][track] = model_ambiguous[track];
    end
    if (any_locked != locked_last || locked_time.size() == 0) begin
      locked_time.push_back(at);
      locked_value.push_back(any_locked);
      locked_last = any_locked;
    end
    if (any_locked && leader != leader_last) begin
      leader_time.push_back(at);
      leader_value.push_back(leader);
      leader_last = leader;
      while (leader_time.size() > 4096) begin
        void'(leader_time.pop_front());
        void'(leader_value.pop_front());
      end
    end
  endfunction

  // detector stimulus for the next clk_trk edge
  // bits that arrive with det_dropout set are never received, so they carry noise
  function automatic bit in_dropout(int track, longint cycle);
    foreach (dropout_start[track][index])
      if (cycle >= dropout_start[track][index] && cycle < dropout_stop[track][index])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int predicted_integrator(int track, longint cycle);
    int value;
    int shift;
    LoopModel loop;
    loop = loops[track];
    value = loop.integrator();
    shift = loop.ki;
    for (longint past = model_cycle + 1; past < cycle; past++)
      if (past >= 0)
        value += int'(stimulus_error[int'((past) & (HISTORY - 1))][track]) <<< shift;
    return value;
  endfunction

  function automatic logic signed [7:0] next_error(int track, longint cycle);
    int gap;
    int value;
    if (probe_until >= cycle)
      return 8'(-random.range(1, 100));
    if (error_zero[track])
      return 8'sd0;
    gap = target_integrator[track] - predicted_integrator(track, cycle);
    if (quiet[track]) begin
      value = gap >>> loops[track].ki;
      if (value > 127)
        value = 127;
      if (value < -128)
        value = -128;
      return 8'(value);
    end
    value = gap / 16;
    if (value > 24)
      value = 24;
    if (value < -24)
      value = -24;
    value += random.range(-error_noise, error_noise);
    if (value > 127)
      value = 127;
    if (value < -128)
      value = -128;
    return 8'(value);
  endfunction

  function automatic void drive_next(longint cycle, real at);
    int slot;
    int pattern_size;
    int pattern_index;
    int rate;
    int code;
    bit dropout;
    logic [1:0] bits;
    longint position;
    logic signed [7:0] error;
    TrackStream stream;
    int track_rate;

    slot = int'((cycle) & (HISTORY - 1));
    rate = 0;
    if (tape_running && !trk_paused) begin
      pattern_size = rate_pattern.size();
      pattern_index = int'(rate_index % longint'(pattern_size));
      rate = rate_pattern[pattern_index];
      rate_index++;
    end
    stimulus_time[slot] = at;
    for (int track = 0; track < TRACKS; track++) begin
      stream = streams[track];
      track_rate = rate;
      if (stopped[track]) begin
        offset[track] -= rate;
        track_rate = 0;
      end
      position = tape_position + offset[track];
      dropout = in_dropout(track, cycle);
      bits = '0;
      for (int index = 0; index < track_rate; index++)
        bits[index] = dropout ? 1'(random.below(2)) : stream.bit_at(position + index);
      code = track_rate;
      if (track_rate == 2 && random.chance(count_three_percent))
        code = 3;
      error = trk_paused ? 8'sd0 : next_error(track, cycle);
      stimulus_bits[slot][track] = bits;
      stimulus_count[slot][track] = track_rate;
      stimulus_dropout[slot][track] = dropout;
      stimulus_error[slot][track] = error;
      stimulus_position[slot][track] = position;
      stimulus_uncertain[slot][track] = in_ranges(uncertain_from[track], uncertain_to[track], cycle);
      det_bits[2 * track +: 2] = bits;
      det_count[2 * track +: 2] = 2'(code);
      det_error[8 * track +: 8] = error;
      det_dropout[track] = dropout;
    end
    tape_position += rate;
  endfunction

  // one clk_trk edge of the selected source clock
  bit trk_reset_before = 1'b0;
  event trk_tick_event;

  task automatic trk_tick();
    int slot;
    if (trk_paused || scan_phase)
      return;
    slot = int'((trk_cycle) & (HISTORY - 1));
    stimulus_reset[slot] = !rst_trk_n || trk_reset_before;
    for (int track = 0; track < TRACKS; track++) begin
      observed_phase[slot][track] = det_phase[10 * track +: 10];
      observed_locked[slot][track] = det_locked[track] === 1'b1;
    end
    if (rst_trk_n && trk_reset_before) begin
      trk_release_cycle = trk_cycle;
      trk_release_seen = 1'b1;
      probe_until = trk_cycle + 48;
    end
    trk_reset_before = !rst_trk_n;

    if (trk_cycle >= LAG)
      model_step(trk_cycle - LAG);
    if (model_running && trk_cycle - LAG - COMPARE_DELAY >= trk_judged_from)
      for (int track = 0; track < TRACKS; track++)
        compare_lock(track, trk_cycle - LAG - COMPARE_DELAY);

    drive_next(trk_cycle + 1, $realtime - 1.0 + (trk_legacy ? legacy_period : native_period));
    trk_cycle++;
    -> trk_tick_event;
  endtask

  always @(posedge clk_nat) begin
    #1;
    if (!trk_legacy)
      trk_tick();
  end

  always @(posedge clk_leg) begin
    #1;
    if (trk_legacy)
      trk_tick();
  end

  // formatter side
  function automatic bit next_ready();
    case (ready_mode)
      0: return 1'b1;
      1: return 1'b0;
      default: begin
        if (ready_burst > 0) begin
          ready_burst--;
          return ready_value;
        end
        if (random.chance(10)) begin
          ready_value = random.chance(ready_percent);
          ready_burst = random.range(2, 12);
          return ready_value;
        end
        return random.chance(ready_percent);
      end
    endcase
  endfunction

  function automatic void accept_beat(logic [63:0] data, logic [15:0] erasure, logic [11:0] label);
    int track;
    beats_taken++;
    if (beat_index == 0) begin
      column_label = label;
      column_mask = erasure;
      column_time = $realtime;
    end else if (label != column_label || erasure != column_mask)
      fail($sformatf("beat %0d carries label %0d mask %h inside column %0d mask %h (a beat was lost or repeated)",
                     beat_index, label, erasure, column_label, column_mask));
    for (int lane = 0; lane < 4; lane++) begin
      track = 4 * beat_index + lane;
      column_words[track] = data[16 * lane +: 16];
      if (erasure[track] && data[16 * lane +: 16] != 16'h0000)
        fail($sformatf("erased track %0d of column %0d carries data %h", track, label, data[16 * lane +: 16]));
    end

    if (drain_armed && !drain_done) begin
      if (drain_beats == 0 && beat_index == 0)
        drain_first_cycle = fmt_cycle;
      if (drain_beats > 0 || beat_index == 0) begin
        if (drain_beats > 0 && fmt_cycle != drain_previous_cycle + 1)
          fail($sformatf("beat gap of %0d cycles while draining a backlog with fmt_ready high", fmt_cycle - drain_previous_cycle - 1));
        drain_previous_cycle = fmt_cycle;
        drain_beats++;
        if (drain_beats == 4 * 64) begin
          drain_last_cycle = fmt_cycle;
          drain_done = 1'b1;
          column_cycles_figure = real'(drain_last_cycle - drain_first_cycle + 1) / 64.0;
        end
      end
    end

    beat_index++;
    if (beat_index == 4) begin
      beat_index = 0;
      column_complete();
    end
  endfunction

  task automatic format_tick();
    bit ready;
    if (scan_phase)
      return;
    fmt_cycle++;
    if (!rst_fmt_n) begin
      if (started && fmt_valid === 1'b1)
        fail("fmt_valid is 1 during the clk_fmt reset");
      beat_index = 0;
      held_valid = 1'b0;
      ready = next_ready();
      fmt_ready = ready;
      held_ready = ready;
      return;
    end
    if (held_valid && held_ready)
      accept_beat(held_data, held_erasure, held_column);
    else if (held_valid && !held_ready) begin
      if (fmt_valid !== 1'b1 || fmt_data !== held_data || fmt_erasure !== held_erasure || fmt_column !== held_column)
        fail("the beat on the bus changed while fmt_ready was low");
    end
    held_valid = fmt_valid === 1'b1;
    held_data = fmt_data;
    held_erasure = fmt_erasure;
    held_column = fmt_column;
    ready = next_ready();
    fmt_ready = ready;
    held_ready = ready;
  endtask

  always @(posedge clk_fmt) begin
    #1;
    format_tick();
  end

  // register ring
  function automatic int address_domain(logic [15:0] address);
    if (address <= 16'h0002)
      return 0;
    if (address >= 16'h0100 && address <= 16'h0102)
      return 1;
    if (address >= 16'h0200 && address <= 16'h0201)
      return 2;
    if (address >= 16'h1000 && address < 16'h1400 && address[5:0] <= 6'd5)
      return 1;
    return 3;
  endfunction

  function automatic bit trace_window(real early, real late, output int first, output int last);
    first = -1;
    last = -1;
    for (int index = 0; index < TRACE; index++) begin
      if (trace_time[index] >= early && trace_time[index] <= late && trace_cycle[index] <= model_cycle
          && model_cycle - trace_cycle[index] < TRACE) begin
        if (first < 0 || trace_cycle[index] < trace_cycle[first])
          first = index;
        if (last < 0 || trace_cycle[index] > trace_cycle[last])
          last = index;
      end
    end
    return first >= 0;
  endfunction

  function automatic void check_track_register(int track, int register, logic [15:0] data, real early, real late);
    int first;
    int last;
    bit found;
    longint cycle;
    int slot;
    int losses_low;
    int losses_high;
    if (!trace_window(early - 200.0, late + 200.0, first, last)) begin
      note($sformatf("no model trace for the read of track %0d register %0d", track, register));
      return;
    end
    found = 1'b0;
    losses_low = 1 << 30;
    losses_high = -1;
    for (cycle = trace_cycle[first]; cycle <= trace_cycle[last]; cycle++) begin
      slot = int'((cycle) & (TRACE - 1));
      case (register)
        REGISTER_STATUS:
          if (data[2:0] == 3'(trace_state[slot][track])
              && (data[15:4] == 12'(trace_count[slot][track])
                  || (status_loose[track] && trace_state[slot][track] <= CONFIRM
                      && ((longint'(data[15:4]) - held_low[track]) & 4095) <= held_high[track] - held_low[track])))
            found = 1'b1;
        REGISTER_INTEGRATOR:
          if (trace_integrator[slot][track] < 0 || data == 16'(trace_integrator[slot][track] >>> 2))
            found = 1'b1;
        REGISTER_LOSSES: begin
          if (trace_losses[slot][track] < losses_low)
            losses_low = trace_losses[slot][track];
          if (trace_losses[slot][track] + trace_ambiguous[slot][track] > losses_high)
            losses_high = trace_losses[slot][track] + trace_ambiguous[slot][track];
        end
        default: ;
      endcase
    end
    if (register == REGISTER_LOSSES)
      found = int'(data) >= losses_low && int'(data) <= losses_high;
    if (!found)
      fail($sformatf("track %0d register %0d reads %h, outside what the model held during the access", track, register, data));
  endfunction

  function automatic void check_read(logic [15:0] address, logic [15:0] data, real early, real late);
    int track;
    int register;
    int values [$];
    int counts [$];
    bit found;
    longint low;
    longint high;
    real window_early;
    if (address == ADDRESS_IDENTITY) begin
      if (data != IDENTITY_VALUE)
        fail($sformatf("IDENTITY reads %h", data));
    end else if (address == ADDRESS_CLOCK_SELECT) begin
      if (data[15:2] != 0 || data[0] != mirror_clock_select[0])
        fail($sformatf("CLOCK_SELECT reads %h, select written %0d", data, mirror_clock_select[0]));
      if (early - clock_select_written > 2000.0 && data[1] != mirror_clock_select[0])
        fail($sformatf("CLOCK_SELECT reads %h long after the switch", data));
    end else if (address == ADDRESS_RING_STATUS) begin
      if (data != {15'd0, mirror_overrun})
        fail($sformatf("RING_STATUS reads %h, expected %h", data, {15'd0, mirror_overrun}));
    end else if (address == ADDRESS_VELOCITY_PRESET) begin
      if (preset_other_valid && data == preset_other) begin
        mirror_preset = preset_other;
        preset_other_valid = 1'b0;
      end else if (data != mirror_preset)
        fail($sformatf("VELOCITY_PRESET reads %h, expected %h", data, mirror_preset));
    end else if (address == ADDRESS_VELOCITY || address == ADDRESS_VELOCITY_TRACKS) begin
      window_early = early - 90.0 * native_period - 300.0;
      found = 1'b0;
      for (int count = 4; count <= 8; count++) begin
        if (!estimator.candidate[count])
          continue;
        values.delete();
        counts.delete();
        estimator.allowed(count, window_early, late, values, counts);
        foreach (values[index])
          if ((address == ADDRESS_VELOCITY && data == 16'(values[index] >>> 2))
              || (address == ADDRESS_VELOCITY_TRACKS && data == 16'(counts[index])))
            found = 1'b1;
        if (address == ADDRESS_VELOCITY_TRACKS)
          foreach (values[index])
            if (counts[index] == 0 && index > 0 && data == 16'(counts[index - 1]))
              found = 1'b1;
      end
      if (!found) begin
        values.delete();
        counts.delete();
        estimator.allowed(6, window_early, late, values, counts);
        fail($sformatf("%s reads %h; the estimator allows %p (tracks %p) for INTERVALS 6",
                       address == ADDRESS_VELOCITY ? "VELOCITY" : "VELOCITY_TRACKS", data, values, counts));
        for (int count = 4; count <= 8; count++)
          foreach (estimator.history_time[count][index])
            if (estimator.history_time[count][index] > early - 20000.0)
              $display("  INTERVALS %0d from %0.1f ns: %h over %0d tracks (read from %0.1f to %0.1f ns)", count, estimator.history_time[count][index],
                       estimator.history_value[count][index], estimator.history_tracks[count][index], early, late);
      end else if (address == ADDRESS_VELOCITY) begin
        for (int count = 4; count <= 8; count++) begin
          if (!estimator.candidate[count])
            continue;
          values.delete();
          counts.delete();
          estimator.allowed(count, window_early, late, values, counts);
          found = 1'b0;
          foreach (values[index])
            if (data == 16'(values[index] >>> 2))
              found = 1'b1;
          if (!found) begin
            estimator.candidate[count] = 1'b0;
            note($sformatf("VELOCITY %h read from %0.1f to %0.1f ns rules out INTERVALS %0d, which allows %p",
                           data, early, late, count, values));
          end
        end
      end
    end else if (address == ADDRESS_READ_COLUMN) begin
      if (read_low(early, low) && sent_before(late + 2000.0) > sent_before(early)) begin
        high = sent_before(late) + 1 + MERGE_COLUMNS;
        if (!data[12])
          fail($sformatf("READ_COLUMN reads %h while columns are being sent", data));
        else if (((longint'(data[11:0]) - low) & 4095) > high - low)
          fail($sformatf("READ_COLUMN reads column %0d, outside %0d to %0d", data[11:0], low % 4096, high % 4096));
      end
    end else if (address == ADDRESS_COLUMNS_SENT) begin
      if (!columns_in_range(data, early, late))
        fail($sformatf("COLUMNS_SENT reads %0d", data));
    end else if (address >= 16'h1000 && address < 16'h1400) begin
      track = 4 * int'(address[9:8]) + int'(address[7:6]);
      register = int'(address[5:0]);
      case (register)
        REGISTER_CONTROL:
          if (data != (mirror_control[track] & 16'h1FFF))
            fail($sformatf("track %0d CONTROL reads %h, expected %h", track, data, mirror_control[track] & 16'h1FFF));
        REGISTER_SYNC_HIGH:
          if (data != (mirror_sync_high[track] & 16'h00FF))
            fail($sformatf("track %0d SYNC_HIGH reads %h, expected %h", track, data, mirror_sync_high[track] & 16'h00FF));
        REGISTER_SYNC_LOW:
          if (data != mirror_sync_low[track])
            fail($sformatf("track %0d SYNC_LOW reads %h, expected %h", track, data, mirror_sync_low[track]));
        REGISTER_STATUS, REGISTER_INTEGRATOR, REGISTER_LOSSES:
          check_track_register(track, register, data, early, late);
        default:
          if (data != 0)
            fail($sformatf("unmapped track register %h reads %h", address, data));
      endcase
    end else if (data != 0)
      fail($sformatf("unmapped address %h reads %h", address, data));
  endfunction

  function automatic bit columns_in_range(logic [15:0] data, real early, real late);
    longint low;
    longint high;
    low = -1;
    high = -1;
    foreach (sent_count_time[index]) begin
      if (sent_count_time[index] <= early)
        low = sent_count_time_count[index];
      if (sent_count_time[index] <= late)
        high = sent_count_time_count[index];
    end
    if (low < 0)
      low = 0;
    if (high < 0)
      high = 0;
    for (longint value = low - 1; value <= high + 1; value++)
      if (16'(value) == data)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void ring_packet_received();
    ring_expectation_t expected;
    logic [7:0] head;
    logic [15:0] data;
    bit error_response;
    longint latency;
    ring_packets++;
    if (ring_expected.size() == 0) begin
      fail($sformatf("unexpected ring packet %h %h %h %h %h", ring_out_bytes[0], ring_out_bytes[1],
                     ring_out_bytes[2], ring_out_bytes[3], ring_out_bytes[4]));
      return;
    end
    expected = ring_expected.pop_front();
    latency = ring_out_start - expected.last_in_cycle;
    data = {ring_out_bytes[3], ring_out_bytes[4]};
    if (expected.kind == RING_FORWARD) begin
      for (int index = 0; index < 5; index++)
        if (ring_out_bytes[index] != expected.bytes[index])
          fail($sformatf("forwarded byte %0d is %h, sent %h", index, ring_out_bytes[index], expected.bytes[index]));
      if (latency > 2)
        fail($sformatf("forwarded packet started %0d cycles after its last byte, limit 2", latency));
      ring_done[expected.identifier] = 1'b1;
      return;
    end
    head = ring_out_bytes[0];
    error_response = head == {2'b00, NODE_ADDRESS};
    if (latency > 16)
      fail($sformatf("response started %0d cycles after the request's last byte, limit 16", latency));
    if (!error_response && head != {2'b11, NODE_ADDRESS})
      fail($sformatf("response header %h to the request for %h", head, expected.address));
    if ({ring_out_bytes[1], ring_out_bytes[2]} != expected.address)
      fail($sformatf("response carries address %h, request %h", {ring_out_bytes[1], ring_out_bytes[2]}, expected.address));
    if (error_response) begin
      if (!expected.allow_error && !expected.expect_error)
        fail($sformatf("error response to %h while its domain is out of reset", expected.address));
      if (data != 0)
        fail($sformatf("error response carries data %h", data));
    end else begin
      if (expected.expect_error)
        fail($sformatf("normal response to %h while its domain is in reset", expected.address));
      if (expected.write) begin
        if (data != expected.data)
          fail($sformatf("write response to %h carries %h, written %h", expected.address, data, expected.data));
      end else if (!(expected.allow_error && !expected.expect_error && address_domain(expected.address) == 3))
        check_read(expected.address, data, expected.time_first, $realtime);
    end
    ring_data[expected.identifier] = data;
    ring_was_error[expected.identifier] = error_response;
    ring_done[expected.identifier] = 1'b1;
  endfunction

  task automatic ring_tick();
    if (scan_phase)
      return;
    ring_cycle++;
    if (!rst_ring_n) begin
      if (started && ring_out_valid === 1'b1)
        fail("ring_out_valid is 1 during the clk_ring reset");
      ring_out_count = 0;
      ring_in_valid = 1'b0;
      return;
    end
    if (ring_out_valid === 1'b1) begin
      if (ring_out_count == 0) begin
        ring_out_start = ring_cycle;
        ring_out_start_time = $realtime - 1.0;
      end else if (ring_cycle != ring_out_last + 1)
        fail("ring output bytes of one packet are not on consecutive cycles");
      ring_out_bytes[ring_out_count] = ring_out_data;
      ring_out_count++;
      ring_out_last = ring_cycle;
      if (ring_out_count == 5) begin
        ring_out_count = 0;
        ring_packet_received();
      end
    end else if (ring_out_count > 0) begin
      fail("ring output packet interrupted");
      ring_out_count = 0;
    end

    if (tx_wait > 0) begin
      tx_wait--;
      ring_in_valid = 1'b0;
    end else if (tx_byte.size() > 0) begin
      ring_in_valid = 1'b1;
      ring_in_data = tx_byte.pop_front();
      tx_wait = tx_idle.pop_front();
      if (tx_last.pop_front() >= 0) begin
        ring_last_byte_time = $realtime;
        ring_pending[0].last_in_cycle = ring_cycle + 1;
        ring_pending[0].time_last = $realtime;
        ring_expected.push_back(ring_pending.pop_front());
      end
    end else
      ring_in_valid = 1'b0;
  endtask

  always @(posedge clk_ring) begin
    #1;
    ring_tick();
  end

  task automatic ring_wait_idle();
    int guard;
    guard = 0;
    while ((tx_byte.size() > 0 || ring_expected.size() > 0 || ring_out_count > 0) && guard < 400) begin
      @(posedge clk_ring);
      guard++;
    end
    if (guard >= 400) begin
      fail("the ring node did not answer within 400 clk_ring cycles");
      ring_expected.delete();
    end
    repeat (2) @(posedge clk_ring);
  endtask

  // queue one packet; kind tells whether a response or the same bytes come back
  task automatic ring_send(logic [7:0] bytes [5], int gap, int kind, logic [15:0] address, bit write,
                           logic [15:0] data, output int identifier);
    ring_wait_idle();
    ring_queue(bytes, gap, kind, address, write, data, identifier);
  endtask

  function automatic void ring_queue(logic [7:0] bytes [5], int gap, int kind, logic [15:0] address, bit write,
                                     logic [15:0] data, output int identifier);
    ring_expectation_t entry;
    int domain;
    int reset_state;
    ring_identifier++;
    identifier = ring_identifier;
    entry.bytes = bytes;
    entry.kind = kind;
    entry.address = address;
    entry.write = write;
    entry.data = data;
    entry.identifier = identifier;
    entry.time_first = $realtime;
    entry.expect_error = 1'b0;
    entry.allow_error = 1'b0;
    domain = address_domain(address);
    if (kind == RING_RESPONSE) begin
      if (domain == 1)
        reset_state = domain_reset_state(trk_reset_assert, trk_reset_release, $realtime, $realtime + 2000.0, 1'b1);
      else if (domain == 2)
        reset_state = domain_reset_state(fmt_reset_assert, fmt_reset_release, $realtime, $realtime + 2000.0, 1'b0);
      else if (domain == 3)
        reset_state = 1;
      else
        reset_state = 0;
      entry.expect_error = reset_state == 2;
      entry.allow_error = reset_state == 1;
    end
    ring_done[identifier] = 1'b0;
    ring_pending.push_back(entry);
    for (int index = 0; index < 5; index++) begin
      tx_byte.push_back(bytes[index]);
      tx_idle.push_back(index < 4 ? gap : 0);
      tx_last.push_back(index == 4 ? identifier : -1);
    end
  endfunction

  task automatic ring_access(bit write, logic [15:0] address, logic [15:0] data, int gap,
                             output logic [15:0] result, output bit was_error);
    logic [7:0] bytes [5];
    int identifier;
    int guard;
    bytes[0] = {write ? 2'b01 : 2'b10, NODE_ADDRESS};
    bytes[1] = address[15:8];
    bytes[2] = address[7:0];
    bytes[3] = write ? data[15:8] : 8'h00;
    bytes[4] = write ? data[7:0] : 8'h00;
    ring_send(bytes, gap, RING_RESPONSE, address, write, data, identifier);
    guard = 0;
    while (!ring_done[identifier] && guard < 400) begin
      @(posedge clk_ring);
      guard++;
    end
    if (!ring_done[identifier]) begin
      fail($sformatf("no response to the ring access of %h", address));
      ring_expected.delete();
      ring_pending.delete();
      tx_byte.delete();
      tx_idle.delete();
      tx_last.delete();
      result = '0;
      was_error = 1'b1;
      return;
    end
    result = ring_data[identifier];
    was_error = ring_was_error[identifier];
  endtask

  task automatic ring_read(logic [15:0] address, output logic [15:0] data);
    bit was_error;
    ring_access(1'b0, address, 16'h0000, 0, data, was_error);
  endtask

  // a write reaches the model at the clk_trk cycle of its response
  task automatic ring_write(logic [15:0] address, logic [15:0] data);
    logic [15:0] result;
    bit was_error;
    longint first_cycle;
    config_change_t change;
    int track;
    first_cycle = trk_cycle;
    if (address >= 16'h1000 && address < 16'h1400) begin
      track = 4 * int'(address[9:8]) + int'(address[7:6]);
      if (address[5:0] == 6'd0) begin
        error_zero[track] = 1'b1;
        status_loose[track] = 1'b1;
        held_low[track] = model_count[track] - 1;
        phase_skip_from[track].push_back(first_cycle);
        phase_skip_to[track].push_back(first_cycle + 100000);
        lock_skip_from[track].push_back(first_cycle);
        lock_skip_to[track].push_back(first_cycle + 100000);
        uncertain_from[track].push_back(first_cycle);
        uncertain_to[track].push_back(first_cycle + 100000);
      end
    end
    ring_access(1'b1, address, data, 0, result, was_error);
    if (address >= 16'h1000 && address < 16'h1400 && address[5:0] == 6'd0)
      fork
        begin
          trk_wait(16);
          error_zero[4 * int'(address[9:8]) + int'(address[7:6])] = 1'b0;
        end
      join_none
    if (was_error) begin
      if (address >= 16'h1000 && address < 16'h1400 && address[5:0] == 6'd0) begin
        phase_skip_to[track][phase_skip_to[track].size() - 1] = trk_cycle + 12;
        lock_skip_to[track][lock_skip_to[track].size() - 1] = trk_cycle + LOCK_LATENCY_MAX + 4;
        uncertain_to[track][uncertain_to[track].size() - 1] = trk_cycle + 4;
      end
      return;
    end
    if (address == ADDRESS_CLOCK_SELECT) begin
      mirror_clock_select = data & 16'h0001;
      clock_select_written = $realtime;
    end else if (address == ADDRESS_RING_STATUS)
      mirror_overrun = 1'b0;
    else if (address == ADDRESS_VELOCITY_PRESET) begin
      mirror_preset = data;
      estimator.set_preset($realtime, int'(data));
    end else if (address >= 16'h1000 && address < 16'h1400) begin
      track = 4 * int'(address[9:8]) + int'(address[7:6]);
      change.cycle = trk_cycle;
      change.track = track;
      change.register = int'(address[5:0]);
      change.value = data;
      case (change.register)
        REGISTER_CONTROL: mirror_control[track] = data;
        REGISTER_SYNC_HIGH: mirror_sync_high[track] = data;
        REGISTER_SYNC_LOW: mirror_sync_low[track] = data;
        default: ;
      endcase
      if (change.register <= REGISTER_SYNC_LOW || change.register == REGISTER_LOSSES)
        config_changes.push_back(change);
      if (change.register == REGISTER_CONTROL) begin
        held_high[track] = model_count[track] + 2;
        phase_skip_to[track][phase_skip_to[track].size() - 1] = trk_cycle + 12;
        lock_skip_to[track][lock_skip_to[track].size() - 1] = trk_cycle + LOCK_LATENCY_MAX + 4;
        uncertain_to[track][uncertain_to[track].size() - 1] = trk_cycle + 4;
      end
    end
  endtask

  bit access_done;
  bit access_error;

  // common test steps
  task automatic setup(int seed, int frame_number);
    random = new(longint'(seed));
    first_frame_number = frame_number;
    unwrap_columns = longint'(frame_number) * 64;
    estimator = new();
    for (int track = 0; track < TRACKS; track++) begin
      streams[track] = new(seed * 131 + track * 7 + 1, frame_number);
      models[track] = new(track, unwrap_columns * 16, streams[track]);
      model_state[track] = SEARCH;
      model_count[track] = 0;
      model_losses[track] = 0;
      model_ambiguous[track] = 0;
      loop_certain[track] = 1'b1;
      loops[track] = new();
      offset[track] = 0;
      target_integrator[track] = INTEGRATOR_RESET;
      quiet[track] = 1'b0;
      error_zero[track] = 1'b0;
      stopped[track] = 1'b0;
      status_loose[track] = 1'b0;
      phase_errors[track] = 0;
      phase_extra_cycle[track] = -1;
      phase_extra[track] = 0;
      window_last[track] = 1'b0;
      mirror_control[track] = CONTROL_RESET;
      mirror_sync_high[track] = 16'h00F3;
      mirror_sync_low[track] = 16'h5A0C;
    end
    for (int cause = 0; cause < CAUSE_COUNT; cause++)
      lock_latency[cause] = 3;
    for (int index = 0; index < TRACE; index++) begin
      trace_time[index] = -1.0e9;
      trace_cycle[index] = -1;
    end
    #1;
    rst_trk_n = 1'b0;
    rst_fmt_n = 1'b0;
    rst_ring_n = 1'b0;
    reset_assert.push_back(0.0);
    reset_release.push_back(0.0);
    reset_first_output.push_back(-1.0);
    reset_domain.push_back(0);
  endtask

  task automatic trk_wait(int cycles);
    repeat (cycles) @(trk_tick_event);
  endtask

  // outputs are judged only once the first reset has acted
  bit started = 1'b0;

  task automatic release_resets();
    #200;
    started = 1'b1;
    @(posedge clk_ring);
    #1.5;
    rst_ring_n = 1'b1;
    @(posedge clk_fmt);
    #1.5;
    rst_fmt_n = 1'b1;
    @(trk_tick_event);
    #0.5;
    rst_trk_n = 1'b1;
  endtask

  function automatic bit all_locked(bit [TRACKS-1:0] which);
    return (which & ~model_locked) == '0;
  endfunction

  task automatic wait_locked(bit [TRACKS-1:0] which, int limit);
    int waited;
    waited = 0;
    while (!all_locked(which) && waited < limit) begin
      @(trk_tick_event);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("tracks %h did not all lock within %0d clk_trk cycles (model)", which, limit));
  endtask

  task automatic wait_columns(longint column, int limit_ns);
    int waited;
    waited = 0;
    while (last_column < column && waited < limit_ns / 10) begin
      @(posedge clk_fmt);
      waited++;
    end
    if (last_column < column)
      fail($sformatf("column %0d was not sent within %0d ns (last sent %0d)", column % 4096, limit_ns, last_column % 4096));
  endtask

  function automatic longint future_position(int track, longint cycle);
    longint position;
    longint steps;
    longint period_bits;
    int size;
    int index;
    position = tape_position + offset[track];
    size = rate_pattern.size();
    period_bits = 0;
    foreach (rate_pattern[slot])
      period_bits += rate_pattern[slot];
    steps = cycle - trk_cycle - 1;
    if (steps <= 0)
      return position;
    position += (steps / size) * period_bits;
    for (longint step = 0; step < steps % size; step++) begin
      index = int'((rate_index + step) % longint'(size));
      position = position + longint'(rate_pattern[index]);
    end
    return position;
  endfunction

  // a dropout from start whose return lands on frame position phase
  function automatic longint schedule_dropout(int track, longint start, int shortest, int phase);
    longint stop;
    stop = start + shortest;
    while ((future_position(track, stop) & 1023) != phase && stop < start + shortest + 4096)
      stop++;
    if ((future_position(track, stop) & 1023) != phase)
      stop = start + shortest;
    dropout_start[track].push_back(start);
    dropout_stop[track].push_back(stop);
    return stop;
  endfunction

  function automatic void add_dropout(int track, longint start, int length);
    dropout_start[track].push_back(start);
    dropout_stop[track].push_back(start + length);
  endfunction

  task automatic wait_phase(int track, int low, int high);
    int guard;
    guard = 0;
    while (((((tape_position + offset[track]) & 1023) < low) || (((tape_position + offset[track]) & 1023) > high)) && guard < 2000) begin
      @(trk_tick_event);
      guard++;
    end
  endtask

  function automatic int current_frame(int track);
    return int'((tape_position + offset[track]) >>> 10);
  endfunction

  task automatic assert_trk_reset();
    @(trk_tick_event);
    #0.5;
    trk_reset_now();
  endtask

  task automatic trk_reset_now();
    rst_trk_n = 1'b0;
    #0.3;
    if (det_locked !== '0 || det_phase !== '0)
      fail("det_locked or det_phase did not clear when rst_trk_n was asserted");
    trk_reset_assert.push_back($realtime);
    reset_assert.push_back($realtime);
    reset_release.push_back(-1.0);
    reset_first_output.push_back(-1.0);
    reset_domain.push_back(1);
    reanchor_allowed = 1'b1;
    mirror_preset = 16'h8000;
    for (int track = 0; track < TRACKS; track++) begin
      mirror_control[track] = CONTROL_RESET;
      mirror_sync_high[track] = 16'h00F3;
      mirror_sync_low[track] = 16'h5A0C;
    end
  endtask

  task automatic release_trk_reset();
    @(trk_tick_event);
    #0.5;
    rst_trk_n = 1'b1;
    trk_reset_release.push_back($realtime);
    reset_release[reset_release.size() - 1] = $realtime;
  endtask

  task automatic assert_fmt_reset();
    @(posedge clk_fmt);
    #1.5;
    rst_fmt_n = 1'b0;
    #0.3;
    if (fmt_valid !== 1'b0)
      fail("fmt_valid did not clear when rst_fmt_n was asserted");
    fmt_reset_assert.push_back($realtime);
    reset_assert.push_back($realtime);
    reset_release.push_back(-1.0);
    reset_first_output.push_back(-1.0);
    reset_domain.push_back(2);
    epoch_open = 1'b1;
    columns_sent = 0;
    sent_count_time.push_back($realtime);
    sent_count_time_count.push_back(0);
  endtask

  task automatic release_fmt_reset();
    @(posedge clk_fmt);
    #1.5;
    rst_fmt_n = 1'b1;
    fmt_reset_release.push_back($realtime);
    reset_release[reset_release.size() - 1] = $realtime;
  endtask

  task automatic assert_ring_reset();
    @(posedge clk_ring);
    #1.5;
    ring_reset_now();
  endtask

  task automatic ring_reset_now();
    rst_ring_n = 1'b0;
    #0.3;
    if (ring_out_valid !== 1'b0)
      fail("ring_out_valid did not clear when rst_ring_n was asserted");
    ring_reset_assert.push_back($realtime);
    mirror_clock_select = '0;
    mirror_overrun = 1'b0;
    ring_expected.delete();
    ring_pending.delete();
    tx_byte.delete();
    tx_idle.delete();
    tx_last.delete();
    tx_wait = 0;
  endtask

  // sample bits of every track that came out unerased over the throughput window
  task automatic measure_track_bits();
    longint bits;
    longint first;
    longint last;
    longint column;
    longint low;
    longint high;
    longint stop_column;
    int slot;
    stop_column = -1;
    for (int track = 0; track < TRACKS; track++) begin
      column = ((window_last_bit[track] - 1) >>> 4) + unwrap_columns;
      if (column > stop_column)
        stop_column = column;
    end
    wait_columns(stop_column, 200000);
    bits = 0;
    for (int track = 0; track < TRACKS; track++) begin
      first = window_first_bit[track];
      last = window_last_bit[track];
      for (longint stream_column = first >>> 4; stream_column <= (last - 1) >>> 4; stream_column++) begin
        column = stream_column + unwrap_columns;
        slot = int'(column & (RECORDS - 1));
        low = stream_column * 16 > first ? stream_column * 16 : first;
        high = stream_column * 16 + 16 < last ? stream_column * 16 + 16 : last;
        if (models[track].records[slot].column == column && models[track].records[slot].unerased_seen)
          bits += high - low;
      end
    end
    track_bits_figure = real'(bits) / real'(TRACKS * (window_stop_cycle - window_start_cycle));
  endtask

  task automatic open_window(int cycles);
    window_start_cycle = trk_cycle + 1;
    for (int track = 0; track < TRACKS; track++)
      window_first_bit[track] = tape_position + offset[track];
    trk_wait(cycles);
    window_stop_cycle = trk_cycle + 1;
    for (int track = 0; track < TRACKS; track++)
      window_last_bit[track] = tape_position + offset[track];
  endtask

  task automatic read_check(logic [15:0] address);
    logic [15:0] data;
    ring_read(address, data);
  endtask

  task automatic read_track(int track, int register);
    read_check(track_address(track, register));
  endtask

  // sustained workload: 16 tracks at two bits a cycle, a backlog drained with fmt_ready high
  task automatic test_workload();
    int skew;
    setup(11, 62);
    for (int track = 0; track < TRACKS; track++) begin
      skew = track == 0 ? 0 : (track == 9 ? 120 * 16 + 5 : random.range(0, 118 * 16));
      offset[track] = 4096 + 1920 + 16 - skew;
    end
    rate_pattern = '{2};
    tape_running = 1'b1;
    ready_mode = 0;
    release_resets();
    wait_locked('1, 6000);
    trk_wait(1500);
    fork
      open_window(5000);
      begin
        trk_wait(600);
        ready_mode = 1;
        #7000;
        drain_armed = 1'b1;
        ready_mode = 0;
      end
      begin
        read_check(ADDRESS_VELOCITY);
        read_check(ADDRESS_VELOCITY_TRACKS);
        read_check(ADDRESS_COLUMNS_SENT);
        read_check(ADDRESS_READ_COLUMN);
        read_track(3, REGISTER_STATUS);
        read_track(12, REGISTER_INTEGRATOR);
        read_track(7, REGISTER_LOSSES);
      end
    join
    measure_track_bits();
    if (!drain_done)
      fail("the backlog drain did not send 64 columns");
  endtask

  // clock switch to clk_leg with the tape stopped, traffic at 10 ns, and back
  // The probe track's integrator is left 64 above its reset value, so that its phase word steps by one at every
  // clk_trk edge while the tape is stopped and each edge of the switch can be timed at det_phase.
  localparam int PROBE_TRACK = 0;
  localparam int PROBE_STEP = 64;
  localparam real PULSE_MIN_NS = 3.75;
  localparam int SWITCH_CYCLES_MAX = 8;

  bit switch_watch = 1'b0;
  logic [9:0] switch_phase;
  int switch_edges;
  real switch_nat [$];
  real switch_leg [$];
  real switch_trk [$];

  // After a clk_trk reset the probe track's det_error is held at 16 instead, so that its phase word moves at every
  // clk_trk edge from the loop's reset values, by at least one step and by a known amount.
  localparam logic signed [7:0] RAMP_ERROR = 8'sd16;

  bit ramp_watch = 1'b0;
  LoopModel ramp_loop = new();
  int ramp_presets [$];
  logic [9:0] ramp_expected;

  // clock select returned by a clk_ring reset during a switch
  localparam int SELECT_PHASES = 4;
  localparam int SELECT_FINE_OFFSETS = 151;
  localparam int SELECT_OFFSETS = 158;
  localparam real SELECT_OFFSET_FIRST = 0.25;
  localparam real SELECT_OFFSET_STEP = 0.5;
  localparam real SELECT_COARSE_FIRST = 80.25;
  localparam real SELECT_COARSE_STEP = 20.0;
  localparam int SELECT_HOLD_RING_CYCLES = 5;
  localparam real SELECT_RELEASE_LEAD = 0.75;
  localparam real SELECT_RESET_AFTER_EDGE = 20.25;
  localparam int FAULT_PULSE = 0;
  localparam int FAULT_NEITHER = 1;
  localparam int FAULT_ORDER = 2;
  localparam int FAULT_LATE = 3;
  localparam int FAULT_SETTLE = 4;
  localparam int FAULT_READ = 5;
  localparam int FAULT_RING = 6;
  localparam int FAULT_HELD = 7;
  localparam int FAULT_KINDS = 8;

  bit select_watch = 1'b0;
  int case_kinds;
  string case_faults [$];
  string case_kind_fault [FAULT_KINDS];

  // the first fault of each kind is kept
  function automatic void case_fault(int kind, string message);
    if (case_kinds[kind] == 1'b0) begin
      case_faults.push_back(message);
      case_kind_fault[kind] = message;
    end
    case_kinds[kind] = 1'b1;
  endfunction

  always @(posedge clk_nat)
    if (switch_watch)
      switch_nat.push_back($realtime);

  always @(posedge clk_leg)
    if (switch_watch)
      switch_leg.push_back($realtime);

  // pad clock edges are still recorded while det_phase is ignored
  bit phase_ignored = 1'b0;

  always @(det_phase)
    if (switch_watch && !phase_ignored && det_phase[10 * PROBE_TRACK +: 10] != switch_phase) begin
      if (ramp_watch) begin
        if (!ramp_loop.step(RAMP_ERROR, 1'b0, ramp_presets, det_phase[10 * PROBE_TRACK +: 10], ramp_expected))
          case_fault(FAULT_PULSE, $sformatf("det_phase of the probe track reads %0d at %0.3f ns, where one more edge gives %0d",
                                            det_phase[10 * PROBE_TRACK +: 10], $realtime, ramp_expected));
      end else if (det_phase[10 * PROBE_TRACK +: 10] != switch_phase + 10'd1) begin
        if (select_watch)
          case_fault(FAULT_PULSE, $sformatf("det_phase of the probe track stepped by %0d at %0.3f ns",
                                            10'(det_phase[10 * PROBE_TRACK +: 10] - switch_phase), $realtime));
        else
          fail($sformatf("det_phase of the probe track stepped from %0d to %0d at one instant of the clock switch",
                         switch_phase, det_phase[10 * PROBE_TRACK +: 10]));
      end
      if (!ramp_watch)
        switch_edges += int'(10'(det_phase[10 * PROBE_TRACK +: 10] - switch_phase));
      switch_phase = det_phase[10 * PROBE_TRACK +: 10];
      switch_trk.push_back($realtime);
    end

  function automatic bit edge_in(ref real edges [$], input real at);
    foreach (edges[index])
      if (edges[index] > at - 0.0005 && edges[index] < at + 0.0005)
        return 1'b1;
    return 1'b0;
  endfunction

  // written_from is the last request byte and written_by the response, between which the select changes
  function automatic void check_switch(bit legacy, real watch_from, real written_from, real written_by, real watch_to);
    real done_by;
    real old_edges [$];
    real new_edges [$];
    bit on_old;
    bit on_new;
    bit new_seen;
    real last_old;
    real first_new;
    done_by = written_by + SWITCH_CYCLES_MAX * legacy_period;
    old_edges = legacy ? switch_nat : switch_leg;
    new_edges = legacy ? switch_leg : switch_nat;
    new_seen = 1'b0;
    last_old = -1.0;
    first_new = -1.0;
    foreach (switch_trk[index]) begin
      on_old = edge_in(old_edges, switch_trk[index]);
      on_new = edge_in(new_edges, switch_trk[index]);
      if (!on_old && !on_new)
        fail($sformatf("clk_trk edge at %0.3f ns is on neither clk_nat nor clk_leg", switch_trk[index]));
      if (index > 0 && switch_trk[index] - switch_trk[index - 1] < 2.0 * PULSE_MIN_NS - 0.0005)
        fail($sformatf("clk_trk edges at %0.3f and %0.3f ns leave a pulse under %0.2f ns", switch_trk[index - 1],
                       switch_trk[index], PULSE_MIN_NS));
      if (on_new && !on_old) begin
        if (switch_trk[index] < written_from)
          fail($sformatf("clk_trk follows the new clock at %0.3f ns, before CLOCK_SELECT was written", switch_trk[index]));
        if (!new_seen)
          first_new = switch_trk[index];
        new_seen = 1'b1;
      end
      if (on_old && !on_new) begin
        if (new_seen)
          fail($sformatf("clk_trk follows the old clock at %0.3f ns, after the new clock's first edge", switch_trk[index]));
        if (switch_trk[index] > done_by)
          fail($sformatf("clk_trk follows the old clock at %0.3f ns, over %0d clk_leg cycles after the write",
                         switch_trk[index], SWITCH_CYCLES_MAX));
        last_old = switch_trk[index];
      end
    end
    foreach (old_edges[index])
      if (old_edges[index] > watch_from && old_edges[index] < written_from && !edge_in(switch_trk, old_edges[index]))
        fail($sformatf("clk_trk missed the old clock's edge at %0.3f ns before the switch", old_edges[index]));
    foreach (new_edges[index])
      if (new_edges[index] > done_by && new_edges[index] <= watch_to && !edge_in(switch_trk, new_edges[index]))
        fail($sformatf("clk_trk missed the new clock's edge at %0.3f ns, over %0d clk_leg cycles after the write",
                       new_edges[index], SWITCH_CYCLES_MAX));
    if (first_new < 0.0)
      fail("clk_trk never followed the new clock");
    else
      note($sformatf("clock switch: last old edge %0.3f ns, first new edge %0.3f ns, %0.2f clk_leg cycles after the response to the write",
                     last_old, first_new, (first_new - written_by) / legacy_period));
  endfunction

  task automatic stop_tape_and_pause();
    logic [15:0] data;
    tape_running = 1'b0;
    for (int track = 0; track < TRACKS; track++) begin
      target_integrator[track] = track == PROBE_TRACK ? INTEGRATOR_RESET + PROBE_STEP : INTEGRATOR_RESET;
      quiet[track] = 1'b1;
    end
    trk_wait(200);
    for (int track = 0; track < TRACKS; track++)
      if (predicted_integrator(track, trk_cycle + 1) != target_integrator[track])
        fail($sformatf("track %0d integrator did not settle before the clock switch", track));
    trk_wait(20);
    trk_paused = 1'b1;
    for (int track = 0; track < TRACKS; track++)
      models[track].measure_poisoned = 1'b1;
  endtask

  task automatic resume_after_switch();
    trk_paused = 1'b0;
    trk_wait(30);
    for (int track = 0; track < TRACKS; track++)
      quiet[track] = 1'b0;
    tape_running = 1'b1;
  endtask

  task automatic switch_clock(bit legacy);
    logic [15:0] data;
    int polls;
    longint pause_cycle;
    real watch_from;
    real written_from;
    real written_by;
    stop_tape_and_pause();

    // every clk_trk edge from here to the first tick on the new clock
    pause_cycle = trk_cycle;
    watch_from = $realtime;
    switch_nat.delete();
    switch_leg.delete();
    switch_trk.delete();
    switch_phase = det_phase[10 * PROBE_TRACK +: 10];
    switch_edges = 0;
    switch_watch = 1'b1;

    ring_write(ADDRESS_CLOCK_SELECT, {15'd0, legacy});
    written_from = ring_last_byte_time;
    written_by = ring_out_start_time;
    polls = 0;
    data = '0;
    do begin
      ring_read(ADDRESS_CLOCK_SELECT, data);
      polls++;
    end while (data[1] != legacy && polls < 6);
    if (data[1] != legacy)
      fail($sformatf("CLOCK_SELECT[1] did not reach %0d after the switch", legacy));
    #300;
    trk_legacy = legacy;
    trk_paused = 1'b0;
    @(trk_tick_event);
    switch_watch = 1'b0;
    check_switch(legacy, watch_from, written_from, written_by, $realtime);

    // the model saw one edge where the paused ticks had more
    phase_extra_cycle[PROBE_TRACK] = pause_cycle - 3;
    phase_extra[PROBE_TRACK] = PROBE_STEP * (switch_edges - 1);
    target_integrator[PROBE_TRACK] = INTEGRATOR_RESET;
    resume_after_switch();
  endtask

  task automatic test_legacy();
    longint start;
    setup(23, 250);
    for (int track = 0; track < TRACKS; track++)
      offset[track] = 3000 + random.range(0, 60 * 16);
    rate_pattern = '{2};
    tape_running = 1'b1;
    release_resets();
    wait_locked('1, 6000);
    trk_wait(1200);
    read_check(ADDRESS_CLOCK_SELECT);
    switch_clock(1'b1);
    wait_locked('1, 4000);
    start = trk_cycle + 200;
    for (int track = 0; track < 4; track++)
      void'(schedule_dropout(4 * track + 1, start + 300 * track, 60 + 20 * track, 500 + 37 * track));
    trk_wait(4000);
    read_check(ADDRESS_CLOCK_SELECT);
    read_check(ADDRESS_VELOCITY);
    read_track(1, REGISTER_STATUS);
    switch_clock(1'b0);
    wait_locked('1, 4000);
    trk_wait(1500);
    read_check(ADDRESS_CLOCK_SELECT);
    select_returns();
    wait_locked('1, 6000);
    trk_wait(1000);
    read_check(ADDRESS_CLOCK_SELECT);
  endtask

  // Each phase places the write's clk_ring edge this long after a rise of clk_nat and of clk_leg. Phase 0 is the
  // review's case, clk_nat rising just before the write and clk_leg 1.4 ns after it. No edge of either clock meets
  // a clk_ring edge or a reset, whose offsets are kept off the bench's ring ticks at 1 ns after an edge.
  real select_after_native [SELECT_PHASES] = '{0.1, 2.1, 4.4, 6.35};
  real select_after_legacy [SELECT_PHASES] = '{8.6, 4.9, 1.15, 3.55};
  real select_latency = -1.0;
  real write_after_native;
  real write_after_legacy;
  real response_rise = -1.0;
  int select_kinds [2 * SELECT_PHASES * SELECT_OFFSETS];
  string select_first [2 * SELECT_PHASES * FAULT_KINDS];
  string select_phase_text [SELECT_PHASES];
  string case_text;

  always @(posedge ring_out_valid)
    response_rise = $realtime;

  function automatic string clock_name(int source);
    if (source == 0)
      return "clk_nat";
    if (source == 1)
      return "clk_leg";
    return "neither clock";
  endfunction

  function automatic string direction_name(bit toward_legacy);
    return toward_legacy ? "switch to clk_leg cut short" : "switch to clk_nat";
  endfunction

  function automatic string fault_name(int kind);
    case (kind)
      FAULT_PULSE: return "short pulse";
      FAULT_NEITHER: return "edge on neither clock";
      FAULT_ORDER: return "edge order";
      FAULT_LATE: return "switch late";
      FAULT_SETTLE: return "not settled";
      FAULT_READ: return "CLOCK_SELECT read";
      FAULT_HELD: return "held return too soon";
      default: return "ring timing";
    endcase
  endfunction

  function automatic real high_time(int source);
    if (source == 0)
      return native_period / 2.0;
    if (source == 1)
      return legacy_period / 2.0;
    return PULSE_MIN_NS;
  endfunction

  function automatic void select_watch_start(output real watch_from);
    switch_nat.delete();
    switch_leg.delete();
    switch_trk.delete();
    watch_from = $realtime;
  endfunction

  function automatic string edge_text(real at);
    real nat_before;
    real leg_before;
    nat_before = at;
    leg_before = at;
    foreach (switch_nat[index])
      if (switch_nat[index] <= at)
        nat_before = switch_nat[index];
    foreach (switch_leg[index])
      if (switch_leg[index] <= at)
        leg_before = switch_leg[index];
    write_after_native = at - nat_before;
    write_after_legacy = at - leg_before;
    return $sformatf("write edge at %0.2f ns, %0.2f ns after a clk_nat rise and %0.2f ns after a clk_leg rise", at,
                     write_after_native, write_after_legacy);
  endfunction

  function automatic real wrap(real value, real period);
    return value - period * $floor(value / period);
  endfunction

  // write edges lie a multiple of 120 ns apart, so the last one gives the stretches
  task automatic select_phase(int phase);
    native_stretch = wrap(write_after_native - select_after_native[phase], native_period);
    legacy_stretch = wrap(write_after_legacy - select_after_legacy[phase], legacy_period);
    repeat (2) @(posedge clk_ring);
  endtask

  // The low phase before a rising edge is taken as the time since the last one less that edge's own high phase,
  // which the merge can only lengthen. A pulse merged with one of the other clock hides that clock's rising edge,
  // so a short phase inside such a merge is not seen. After a clk_trk reset (restart) the first edges are hidden by
  // the reset synchronizer and the loop's pipeline, so the watch may begin on the new clock.
  function automatic void judge_select(bit from_legacy, bit must_switch, bit returns, bit restart, real watch_from,
                                       real written_from, real done_by, real return_from, real settle_by,
                                       bit settle_legacy, real watch_to, output real last_old,
                                       input bit held = 1'b0);
    real pad_time [$];
    int pad_source [$];
    int pad_ordinal [$];
    bit pad_taken [];
    int expected [3];
    real run_first [3];
    int runs;
    int nat;
    int leg;
    int pointer;
    int source;
    int ordinal;
    int previous_source;
    int previous_ordinal;
    real previous;
    real at;

    // both pad clocks in time order
    nat = 0;
    leg = 0;
    while (nat < switch_nat.size() || leg < switch_leg.size())
      if (leg >= switch_leg.size() || (nat < switch_nat.size() && switch_nat[nat] < switch_leg[leg])) begin
        pad_time.push_back(switch_nat[nat]);
        pad_source.push_back(0);
        pad_ordinal.push_back(nat);
        nat++;
      end else begin
        pad_time.push_back(switch_leg[leg]);
        pad_source.push_back(1);
        pad_ordinal.push_back(leg);
        leg++;
      end
    pad_taken = new[pad_time.size()];

    // clk_trk edges
    expected = '{int'(from_legacy), int'(!from_legacy), int'(from_legacy)};
    runs = 0;
    pointer = 0;
    previous = -1.0;
    previous_source = -1;
    previous_ordinal = -1;
    last_old = -1.0;
    foreach (switch_trk[index]) begin
      at = switch_trk[index];
      while (pointer < pad_time.size() && pad_time[pointer] < at - 0.0005)
        pointer++;
      source = -1;
      ordinal = -1;
      if (pointer < pad_time.size() && pad_time[pointer] <= at + 0.0005) begin
        source = pad_source[pointer];
        ordinal = pad_ordinal[pointer];
        pad_taken[pointer] = 1'b1;
      end
      if (previous >= 0.0 && at - previous < high_time(previous_source) + PULSE_MIN_NS - 0.0005)
        case_fault(FAULT_PULSE, $sformatf("clk_trk edges at %0.3f ns (%s) and %0.3f ns (%s) leave a low phase of at most %0.3f ns",
                                          previous, clock_name(previous_source), at, clock_name(source),
                                          at - previous - high_time(previous_source)));
      if (source < 0)
        case_fault(FAULT_NEITHER, $sformatf("clk_trk edge at %0.3f ns is on neither clk_nat nor clk_leg", at));
      else if (runs > 0 && source == expected[runs - 1]) begin
        if (source == previous_source && ordinal != previous_ordinal + 1)
          case_fault(FAULT_ORDER, $sformatf("clk_trk leaves out %s edges between %0.3f and %0.3f ns and then follows it again",
                                            clock_name(source), previous, at));
      end else if (runs < (returns ? 3 : 2) && source == expected[runs]) begin
        run_first[runs] = at;
        runs++;
      end else if (runs == 0 && restart && source == expected[1]) begin
        run_first[0] = at;
        run_first[1] = at;
        runs = 2;
      end else if (runs == 0)
        case_fault(FAULT_ORDER, $sformatf("the first clk_trk edge, at %0.3f ns, is on %s", at, clock_name(source)));
      else
        case_fault(FAULT_ORDER, $sformatf("clk_trk follows %s at %0.3f ns, after %s took over at %0.3f ns",
                                          clock_name(source), at, clock_name(expected[runs - 1]), run_first[runs - 1]));
      if (runs == 1 && source == expected[0])
        last_old = at;
      previous = at;
      previous_source = source;
      previous_ordinal = ordinal;
    end

    // switch and return times
    if (runs >= 2) begin
      if (run_first[1] < written_from)
        case_fault(FAULT_ORDER, $sformatf("clk_trk follows %s from %0.3f ns, before the write's last byte at %0.3f ns",
                                          clock_name(expected[1]), run_first[1], written_from));
      if (run_first[1] > done_by + 0.0005 && restart)
        case_fault(FAULT_LATE, $sformatf("clk_trk follows %s from %0.3f ns, after the bound of %0.3f ns from the release",
                                         clock_name(expected[1]), run_first[1], done_by));
      else if (run_first[1] > done_by + 0.0005)
        case_fault(FAULT_LATE, $sformatf("clk_trk follows %s from %0.3f ns, over %0d clk_leg cycles after the write (%0.3f ns)",
                                         clock_name(expected[1]), run_first[1], SWITCH_CYCLES_MAX, done_by));
    end else if (must_switch)
      case_fault(FAULT_LATE, $sformatf("clk_trk never follows %s, which it must by %0.3f ns", clock_name(expected[1]),
                                       done_by));
    if (runs == 3 && run_first[2] < return_from)
      case_fault(FAULT_ORDER, $sformatf("clk_trk returns to %s at %0.3f ns, before the return was asked for at %0.3f ns",
                                        clock_name(expected[2]), run_first[2], return_from));

    // held return, two clk_ring cycles on the new clock
    if (held && runs == 3 && run_first[2] < run_first[1] + 2.0 * ring_period - 0.0005)
      case_fault(FAULT_HELD, $sformatf("clk_trk returns to %s at %0.3f ns, %0.3f ns after its first %s edge at %0.3f ns, where a held return waits %0.0f ns",
                                       clock_name(expected[2]), run_first[2], run_first[2] - run_first[1],
                                       clock_name(expected[1]), run_first[1], 2.0 * ring_period));
    if (held && runs >= 2)
      foreach (pad_time[index])
        if (pad_source[index] == expected[1] && pad_time[index] > run_first[1] + 0.0005
            && pad_time[index] < run_first[1] + 2.0 * ring_period - 0.0005 && !pad_taken[index])
          case_fault(FAULT_HELD, $sformatf("clk_trk leaves out the %s edge at %0.3f ns, within %0.0f ns of its first one at %0.3f ns, before a held return",
                                           clock_name(expected[1]), pad_time[index], 2.0 * ring_period, run_first[1]));

    // pad edges that clk_trk must or must not take
    foreach (pad_time[index]) begin
      at = pad_time[index];
      source = pad_source[index];
      if (at > watch_from + 0.001 && at < written_from && source == expected[0] && !pad_taken[index])
        case_fault(FAULT_ORDER, $sformatf("clk_trk leaves out the %s edge at %0.3f ns, before the write",
                                          clock_name(source), at));
      if (runs >= 2 && at > done_by && at < return_from && source == expected[1] && !pad_taken[index])
        case_fault(FAULT_ORDER, $sformatf("clk_trk leaves out the %s edge at %0.3f ns, after the switch to it",
                                          clock_name(source), at));
      if (at > settle_by && at < watch_to - 0.001) begin
        if (source == int'(settle_legacy) && !pad_taken[index])
          case_fault(FAULT_SETTLE, $sformatf("clk_trk leaves out the %s edge at %0.3f ns, after it must have settled by %0.3f ns",
                                             clock_name(source), at, settle_by));
        if (source != int'(settle_legacy) && pad_taken[index])
          case_fault(FAULT_SETTLE, $sformatf("clk_trk follows %s at %0.3f ns, after it must have settled on %s by %0.3f ns",
                                             clock_name(source), at, clock_name(int'(settle_legacy)), settle_by));
      end
    end
  endfunction

  // a write of CLOCK_SELECT started on every third clk_ring cycle
  task automatic select_send(bit legacy, output real written_from);
    logic [7:0] bytes [5];
    int identifier;
    bytes = '{{2'b01, NODE_ADDRESS}, 8'h00, 8'h01, 8'h00, {7'd0, legacy}};
    ring_wait_idle();
    while (ring_cycle % 3 != 0)
      @(posedge clk_ring);
    response_rise = -1.0;
    ring_queue(bytes, 0, RING_RESPONSE, ADDRESS_CLOCK_SELECT, 1'b1, {15'd0, legacy}, identifier);
    mirror_clock_select = {15'd0, legacy};
    clock_select_written = $realtime;
    while (tx_byte.size() > 0)
      @(posedge clk_ring);
    written_from = ring_last_byte_time;
  endtask

  task automatic select_read(bit legacy);
    logic [15:0] data;
    bit was_error;
    ring_access(1'b0, ADDRESS_CLOCK_SELECT, 16'h0000, 0, data, was_error);
    if (was_error)
      case_fault(FAULT_READ, $sformatf("the read of CLOCK_SELECT at %0.3f ns gets an error response", $realtime));
    else if (data[0] !== legacy || data[1] !== legacy)
      case_fault(FAULT_READ, $sformatf("CLOCK_SELECT reads %h at %0.3f ns, where [0] must be %0d and [1] equal to it",
                                       data, $realtime, legacy));
  endtask

  // one clk_ring reset at offset ns after the clk_ring edge at which the write changes the select
  task automatic select_case(bit toward_legacy, real offset);
    real watch_from;
    real written_from;
    real write_edge;
    real reset_at;
    real write_by;
    real done_by;
    real settle_by;
    real last_old;
    bit made;
    bit held;
    case_faults.delete();
    case_kinds = 0;

    // on clk_leg first for a switch back
    if (!toward_legacy) begin
      select_watch_start(watch_from);
      select_send(1'b1, written_from);
      ring_wait_idle();
      if (response_rise < written_from)
        case_fault(FAULT_RING, "no response to the write of CLOCK_SELECT that switches to clk_leg");
      done_by = response_rise + SWITCH_CYCLES_MAX * legacy_period;
      judge_select(1'b0, 1'b1, 1'b0, 1'b0, watch_from, written_from, done_by, $realtime, done_by, 1'b1, $realtime,
                   last_old);
    end

    select_watch_start(watch_from);
    select_send(toward_legacy, written_from);
    write_edge = written_from - 1.0 + select_latency;
    reset_at = write_edge + offset;
    if (reset_at < $realtime) begin
      case_fault(FAULT_RING, $sformatf("the write edge at %0.3f ns came before its last byte", write_edge));
      reset_at = $realtime;
    end
    #(reset_at - $realtime);

    // the write is known to be made once its response has begun, and is made by the reset at the latest
    made = response_rise > written_from;
    if (made && (response_rise < write_edge - 0.001 || response_rise > write_edge + 0.001))
      case_fault(FAULT_RING, $sformatf("the response began at %0.3f ns, not at the write edge %0.3f ns",
                                       response_rise, write_edge));
    write_by = made ? response_rise : reset_at;
    done_by = write_by + SWITCH_CYCLES_MAX * legacy_period;

    // A reset within five clk_ring cycles of the write is held, and the mux is settled within five clk_ring and eight
    // clk_leg cycles of the write. A later reset starts the switch back on the next clk_ring edge. A reset that finds
    // the write to clk_leg lost may still have come just after it, so it counts as held. After a write to clk_nat
    // the reset asks for the same clock, so the write's own bound holds, or the reset's if it finds the write lost.
    if (toward_legacy)
      settle_by = !made || reset_at < write_by + SELECT_HOLD_RING_CYCLES * ring_period
                  ? write_by + SELECT_HOLD_RING_CYCLES * ring_period + SWITCH_CYCLES_MAX * legacy_period
                  : reset_at + ring_period + SWITCH_CYCLES_MAX * legacy_period;
    else begin
      if (!made && reset_at + ring_period + SWITCH_CYCLES_MAX * legacy_period > done_by)
        done_by = reset_at + ring_period + SWITCH_CYCLES_MAX * legacy_period;
      settle_by = done_by;
    end
    held = toward_legacy && made && reset_at < write_by + SELECT_HOLD_RING_CYCLES * ring_period;
    ring_reset_now();
    @(posedge clk_ring);
    #1.5;
    rst_ring_n = 1'b1;
    ring_reset_release.push_back($realtime);

    // the read's last byte comes three clk_ring cycles after settle_by, so [1] has passed its synchronizer
    if (settle_by - 3.0 * ring_period > $realtime)
      #(settle_by - 3.0 * ring_period - $realtime);
    select_read(1'b0);
    judge_select(!toward_legacy, toward_legacy ? made : 1'b1, toward_legacy, 1'b0, watch_from, written_from, done_by,
                 reset_at, settle_by, 1'b0, $realtime, last_old, held);
    case_text = edge_text(write_edge);
  endtask

  // fine steps across the switch, then coarse ones up to the end of the hold
  function automatic real select_offset(int step);
    if (step < SELECT_FINE_OFFSETS)
      return SELECT_OFFSET_FIRST + step * SELECT_OFFSET_STEP;
    return SELECT_COARSE_FIRST + (step - SELECT_FINE_OFFSETS) * SELECT_COARSE_STEP;
  endfunction

  function automatic void report_case(string label, bit toward_legacy, real offset, int phase);
    string heading;
    heading = $sformatf("%s: %s, clk_ring reset %0.2f ns after the write edge, phase %0d (%s)", label,
                        direction_name(toward_legacy), offset, phase, case_text);
    if (case_kinds == 0) begin
      note({heading, ", passed"});
      return;
    end
    fail({heading, ", failed"});
    foreach (case_faults[index])
      fail({label, ": ", case_faults[index]});
  endfunction

  function automatic string offset_ranges(int direction, int phase, int kind);
    string text;
    int first;
    bit hit;
    text = "";
    first = -1;
    for (int step = 0; step <= SELECT_OFFSETS; step++) begin
      hit = step < SELECT_OFFSETS && select_kinds[(direction * SELECT_PHASES + phase) * SELECT_OFFSETS + step][kind];
      if (hit && first < 0)
        first = step;
      if (!hit && first >= 0) begin
        if (text != "")
          text = {text, ", "};
        if (first == step - 1)
          text = {text, $sformatf("%0.2f", select_offset(first))};
        else
          text = {text, $sformatf("%0.2f-%0.2f", select_offset(first), select_offset(step - 1))};
        first = -1;
      end
    end
    return text;
  endfunction

  // CLOCK_SELECT written to 1 and then to 0, the second write's first byte arriving at the edge that takes the
  // response's last byte. The two writes still change the select ten clk_ring cycles apart, long after the first
  // switch has completed. The first write also gives the clk_ring edge at which the select changes.
  task automatic select_second_write();
    real watch_from;
    real first_from;
    real first_by;
    real second_from;
    real second_by;
    real last_old;
    logic [7:0] bytes [5];
    int identifier;
    int guard;
    case_faults.delete();
    case_kinds = 0;
    select_watch_start(watch_from);
    select_send(1'b1, first_from);
    wait (response_rise > first_from);
    first_by = response_rise;
    select_latency = first_by - (first_from - 1.0);

    bytes = '{{2'b01, NODE_ADDRESS}, 8'h00, 8'h01, 8'h00, 8'h00};
    tx_wait = 4;
    ring_queue(bytes, 0, RING_RESPONSE, ADDRESS_CLOCK_SELECT, 1'b1, 16'h0000, identifier);
    mirror_clock_select = '0;
    clock_select_written = $realtime;
    guard = 0;
    while (!ring_done[identifier] && guard < 100) begin
      @(posedge clk_ring);
      guard++;
    end
    if (!ring_done[identifier])
      case_fault(FAULT_RING, "no response to the second write of CLOCK_SELECT");
    second_from = ring_last_byte_time;
    second_by = response_rise;
    select_read(1'b0);
    judge_select(1'b0, 1'b1, 1'b1, 1'b0, watch_from, first_from, first_by + SWITCH_CYCLES_MAX * legacy_period, second_from,
                 second_by + SWITCH_CYCLES_MAX * legacy_period, 1'b0, $realtime, last_old);
    case_text = edge_text(first_by);
    if (case_kinds == 0)
      note($sformatf("second write: CLOCK_SELECT written at %0.3f and %0.3f ns, passed (%s)", first_by, second_by,
                     case_text));
    else begin
      fail($sformatf("second write: CLOCK_SELECT written at %0.3f and %0.3f ns, failed", first_by, second_by));
      foreach (case_faults[index])
        fail({"second write: ", case_faults[index]});
    end

    // the sweep counts its offsets from the response's first byte, so the select must change at that edge
    if (last_old - first_by <= native_period || last_old - first_by > 2.0 * native_period + 0.001)
      fail($sformatf("the last clk_nat edge at %0.3f ns is not the second one after the response edge at %0.3f ns",
                     last_old, first_by));
  endtask

  // rst_trk_n asserted again within the clk_trk reset that the bench has recorded
  task automatic probe_reset();
    switch_watch = 1'b0;
    rst_trk_n = 1'b0;
    #0.3;
    if (det_locked !== '0 || det_phase !== '0)
      fail("det_locked or det_phase did not clear when rst_trk_n was asserted");
  endtask

  function automatic void ramp_start();
    det_error[8 * PROBE_TRACK +: 8] = RAMP_ERROR;
    ramp_loop.reset();
    switch_phase = '0;
    ramp_watch = 1'b1;
    switch_watch = 1'b1;
  endfunction

  function automatic string restart_text(real release_at, real last_old);
    real first_new;
    first_new = -1.0;
    foreach (switch_trk[index])
      if (first_new < 0.0 && switch_trk[index] > last_old + 0.001)
        first_new = switch_trk[index];
    if (last_old < 0.0)
      return $sformatf("no clk_nat edge seen, first clk_leg edge %0.3f ns, %0.2f clk_ring cycles after the release",
                       first_new, (first_new - release_at) / ring_period);
    return $sformatf("last clk_nat edge %0.3f ns, first clk_leg edge %0.3f ns, %0.2f clk_ring cycles after the release",
                     last_old, first_new, (first_new - release_at) / ring_period);
  endfunction

  function automatic void report_select(string label, string text);
    if (case_kinds == 0) begin
      note($sformatf("%s: %s, passed", label, text));
      return;
    end
    fail($sformatf("%s: %s, failed", label, text));
    foreach (case_faults[index])
      fail({label, ": ", case_faults[index]});
  endfunction

  // CLOCK_SELECT written to 1 with clk_nat selected, the write taken at the first clk_ring edge after the release
  // of rst_trk_n. The write comes within five clk_ring cycles of the release, so its bound runs from the release.
  task automatic select_after_release();
    logic [7:0] bytes [5];
    int identifier;
    int guard;
    real watch_from;
    real write_edge;
    real release_at;
    real written_from;
    real settle_by;
    real last_old;
    case_faults.delete();
    case_kinds = 0;
    ring_wait_idle();
    switch_watch = 1'b0;
    trk_reset_now();
    ramp_start();
    repeat (3) @(posedge clk_ring);
    while (ring_cycle % 3 != 0)
      @(posedge clk_ring);

    bytes = '{{2'b01, NODE_ADDRESS}, 8'h00, 8'h01, 8'h00, 8'h01};
    response_rise = -1.0;
    ring_queue(bytes, 0, RING_RESPONSE, ADDRESS_CLOCK_SELECT, 1'b1, 16'h0001, identifier);
    mirror_clock_select = 16'h0001;
    clock_select_written = $realtime;
    write_edge = $realtime + 4.0 * ring_period + select_latency;
    #(write_edge - SELECT_RELEASE_LEAD - $realtime);
    select_watch_start(watch_from);
    rst_trk_n = 1'b1;
    release_at = $realtime;
    guard = 0;
    while (!ring_done[identifier] && guard < 100) begin
      @(posedge clk_ring);
      guard++;
    end
    written_from = ring_last_byte_time;
    if (!ring_done[identifier])
      case_fault(FAULT_RING, "no response to the write of CLOCK_SELECT after the release");
    else if (response_rise < write_edge - 0.001 || response_rise > write_edge + 0.001)
      case_fault(FAULT_RING, $sformatf("the response began at %0.3f ns, not at %0.3f ns, the first clk_ring edge after the release",
                                       response_rise, write_edge));

    settle_by = release_at + SELECT_HOLD_RING_CYCLES * ring_period + SWITCH_CYCLES_MAX * legacy_period;
    if (settle_by - 3.0 * ring_period > $realtime)
      #(settle_by - 3.0 * ring_period - $realtime);
    select_read(1'b1);
    judge_select(1'b0, 1'b1, 1'b0, 1'b1, watch_from, written_from, settle_by, $realtime, settle_by, 1'b1, $realtime,
                 last_old);
    report_select("write after a clk_trk reset",
                  $sformatf("rst_trk_n released at %0.3f ns, CLOCK_SELECT written at %0.3f ns, %s", release_at,
                            write_edge, restart_text(release_at, last_old)));
  endtask

  // rst_trk_n asserted and released alone with clk_leg selected
  task automatic select_reset_on_legacy();
    real watch_from;
    real release_at;
    real settle_by;
    real last_old;
    case_faults.delete();
    case_kinds = 0;
    ring_wait_idle();
    while (ring_cycle % 3 != 0)
      @(posedge clk_ring);
    #(SELECT_RESET_AFTER_EDGE);
    probe_reset();
    ramp_start();
    repeat (3) @(posedge clk_ring);
    while (ring_cycle % 3 != 0)
      @(posedge clk_ring);
    #(SELECT_RESET_AFTER_EDGE);
    select_watch_start(watch_from);
    rst_trk_n = 1'b1;
    release_at = $realtime;

    settle_by = release_at + SELECT_HOLD_RING_CYCLES * ring_period + SWITCH_CYCLES_MAX * legacy_period;
    #(settle_by - 3.0 * ring_period - $realtime);
    select_read(1'b1);
    judge_select(1'b0, 1'b1, 1'b0, 1'b1, watch_from, release_at, settle_by, $realtime, settle_by, 1'b1, $realtime,
                 last_old);
    report_select("clk_trk reset on clk_leg", $sformatf("rst_trk_n released at %0.3f ns, %s", release_at,
                                                         restart_text(release_at, last_old)));
  endtask

  task automatic select_native_after_resets();
    real watch_from;
    real written_from;
    real done_by;
    real last_old;
    case_faults.delete();
    case_kinds = 0;
    select_watch_start(watch_from);
    select_send(1'b0, written_from);
    ring_wait_idle();
    if (response_rise < written_from)
      case_fault(FAULT_RING, "no response to the write of CLOCK_SELECT that switches to clk_nat");
    done_by = response_rise + SWITCH_CYCLES_MAX * legacy_period;
    judge_select(1'b1, 1'b1, 1'b0, 1'b0, watch_from, written_from, done_by, $realtime, done_by, 1'b0, $realtime,
                 last_old);
    report_select("switch to clk_nat after the clk_trk resets", $sformatf("CLOCK_SELECT written at %0.3f ns",
                                                                           response_rise));
  endtask

  task automatic select_returns();
    int index;
    int failed;
    bit shown;
    string line;
    string ranges;
    stop_tape_and_pause();
    switch_phase = det_phase[10 * PROBE_TRACK +: 10];
    switch_edges = 0;
    switch_watch = 1'b1;
    select_watch = 1'b1;

    select_second_write();
    select_phase(0);
    select_case(1'b1, 21.5);
    report_case("review case", 1'b1, 21.5, 0);

    // sweep
    shown = 1'b0;
    for (int phase = 0; phase < SELECT_PHASES; phase++) begin
      select_phase(phase);
      for (int direction = 0; direction < 2; direction++)
        for (int step = 0; step < SELECT_OFFSETS; step++) begin
          select_case(direction == 0, select_offset(step));
          index = (direction * SELECT_PHASES + phase) * SELECT_OFFSETS + step;
          select_kinds[index] = case_kinds;
          for (int kind = 0; kind < FAULT_KINDS; kind++)
            if (case_kinds[kind] && select_first[(direction * SELECT_PHASES + phase) * FAULT_KINDS + kind] == "")
              select_first[(direction * SELECT_PHASES + phase) * FAULT_KINDS + kind] =
                $sformatf("%0.2f ns: %s", select_offset(step), case_kind_fault[kind]);
          if (direction == 0 && step == 0)
            select_phase_text[phase] = case_text;
          if (case_kinds != 0 && !shown) begin
            report_case("first failing case", direction == 0, select_offset(step), phase);
            shown = 1'b1;
          end
        end
    end

    // counts by direction and phase
    for (int direction = 0; direction < 2; direction++)
      for (int phase = 0; phase < SELECT_PHASES; phase++) begin
        failed = 0;
        for (int step = 0; step < SELECT_OFFSETS; step++)
          if (select_kinds[(direction * SELECT_PHASES + phase) * SELECT_OFFSETS + step] != 0)
            failed++;
        line = $sformatf("select sweep: %s, phase %0d (%s): %0d cases, %0d failed", direction_name(direction == 0),
                         phase, select_phase_text[phase], SELECT_OFFSETS, failed);
        if (failed == 0)
          note(line);
        else begin
          fail(line);
          for (int kind = 0; kind < FAULT_KINDS; kind++) begin
            ranges = offset_ranges(direction, phase, kind);
            if (ranges != "")
              $display("select sweep:   %s at offsets %s ns, first at %s", fault_name(kind), ranges,
                       select_first[(direction * SELECT_PHASES + phase) * FAULT_KINDS + kind]);
          end
        end
      end

    // clk_trk resets, counted by the bench as one from the first assertion to the last release
    select_after_release();
    release_returns();
    select_reset_on_legacy();
    select_native_after_resets();
    probe_reset();
    ramp_watch = 1'b0;
    det_error[8 * PROBE_TRACK +: 8] = 8'sd0;

    // The last release comes with the ticks running on clk_nat, so the model restarts from it as after any clk_trk
    // reset. Its det_locked checks lag the ticks, so the reset must last longer than that lag before the release.
    select_watch = 1'b0;
    trk_paused = 1'b0;
    trk_wait(60);
    release_trk_reset();
    wait (model_running);
    target_integrator[PROBE_TRACK] = INTEGRATOR_RESET;
    resume_after_switch();
  endtask

  // pad clocks that start after the release of rst_trk_n
  // Where a pad clock runs through the release, the release is placed clear of its edges, and no edge of a late clock
  // comes near one of the other clock, so that no synchronizer sees two inputs change at once.
  localparam real START_AFTER_RING = 20.0;
  localparam real START_MARGIN = 0.5;
  localparam real START_EDGE_GAP = 0.3;
  localparam real START_LONG_NS = 20000.0;
  localparam int START_SYNC_LEAD = 40;
  localparam int START_LOCK_CYCLES = 1500;
  localparam int START_TRAFFIC_CYCLES = 2500;
  localparam real SWEEP_FIRST = -60.0;
  localparam real SWEEP_LAST = 40.0;
  localparam real SWEEP_STEP = 0.5;
  localparam int SWEEP_PHASES = 4;
  localparam int ABSENT_WRITE_EDGE = 125;
  localparam real ABSENT_NS = 25000.0;
  localparam int CHANGE_NONE = 0;
  localparam int CHANGE_WRITE = 1;
  localparam int CHANGE_RING_RESET = 2;

  typedef struct {
    string label;
    bit select_first;
    real native_delay;
    real legacy_delay;
    int change;
    int change_edge;
    bit select_last;
    bit read_absent;
  } late_start_t;

  real native_rise = -1.0;
  real legacy_rise = -1.0;
  real ring_rise = -1.0;
  real write_latency = -1.0;
  bit start_unlocked = 1'b0;
  string start_failures [$];

  // sweep phases of clk_leg against clk_ring
  real sweep_legacy_phase [SWEEP_PHASES] = '{0.9, 3.4, 5.9, 8.4};

  always @(posedge clk_nat)
    native_rise = $realtime;

  always @(posedge clk_leg)
    legacy_rise = $realtime;

  always @(posedge clk_ring)
    ring_rise = $realtime;

  always @(det_locked)
    if (start_unlocked && det_locked !== '0)
      fail($sformatf("det_locked reads %h at %0.3f ns, before any track has received a bit since the clk_trk reset",
                     det_locked, $realtime));

  task automatic stop_clock(bit legacy);
    if (legacy) begin
      legacy_stopped = 1'b1;
      if (clk_leg)
        @(negedge clk_leg);
    end else begin
      native_stopped = 1'b1;
      if (clk_nat)
        @(negedge clk_nat);
    end
  endtask

  function automatic void start_clock(bit legacy);
    if (legacy)
      legacy_stopped = 1'b0;
    else
      native_stopped = 1'b0;
  endfunction

  function automatic real grid_distance(real at, real origin, real step);
    real offset;
    offset = wrap(at - origin, step);
    return offset < step - offset ? offset : step - offset;
  endfunction

  // the running clock must not rise near the release, nor any edge of the late clock come near one of it
  function automatic bit start_clear(bit late_legacy, real release_at, real delay);
    real running_period;
    real running_rise;
    real late_period;
    running_period = late_legacy ? native_period : legacy_period;
    running_rise = late_legacy ? native_rise : legacy_rise;
    late_period = late_legacy ? legacy_period : native_period;
    if (grid_distance(release_at, running_rise, running_period) < START_MARGIN)
      return 1'b0;
    for (int step = 0; step < 80; step++)
      if (grid_distance(release_at + delay + step * late_period / 2.0, running_rise, running_period / 2.0)
          < START_EDGE_GAP)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic start_release_time(bit late_legacy, real delay, output real release_at);
    int guard;
    @(posedge clk_ring);
    release_at = $realtime + START_AFTER_RING;
    guard = 0;
    while (!start_clear(late_legacy, release_at, delay) && guard < 100) begin
      release_at += 0.05;
      guard++;
    end
    if (guard >= 100)
      fail($sformatf("no release time clear of the pad clocks near %0.3f ns", release_at));
  endtask

  function automatic real ring_edge_after(real at, int count);
    return ring_rise + ($floor((at - ring_rise + 0.0005) / ring_period) + count) * ring_period;
  endfunction

  function automatic real edge_after(ref real edges [$], input real at, input int count);
    foreach (edges[index])
      if (edges[index] > at + 0.0005) begin
        if (count == 1)
          return edges[index];
        count--;
      end
    return 1.0e12;
  endfunction

  function automatic string taken_text(bit taken);
    if (taken)
      return "follows";
    return "leaves out";
  endfunction

  function automatic string change_name(int change);
    if (change == CHANGE_WRITE)
      return "write of 0";
    return "clk_ring reset";
  endfunction

  function automatic string seen_name(int ordinal);
    if (ordinal == 9)
      return "its tenth";
    return $sformatf("its rising edge %0d after the release", ordinal + 1);
  endfunction

  function automatic string edge_name(int source, int ordinal);
    if (source < 0)
      return "on neither pad clock";
    return $sformatf("the rising edge %0d of %s after the release", ordinal + 1, clock_name(source));
  endfunction

  // hold's first switch
  // The native gate opens on the falling edge before the fifth rising edge of clk_nat. The legacy side leaves reset
  // at its own second edge and has seen the gate at its second edge after that, and the hold, out of reset from the
  // second clk_ring edge after the release, changes the select on the third clk_ring edge after it. The latest time
  // counts each first synchronizer stage as a whole cycle.
  function automatic void hold_window(ref real nat [$], ref real leg [$], input real release_at, output real earliest,
                                      output real latest);
    real gate_open;
    real seen_first;
    real seen_last;
    real hold_ready;
    int sample;
    earliest = 1.0e12;
    latest = 1.0e12;
    if (nat.size() < 5 || leg.size() < 4)
      return;
    gate_open = nat[4] - native_period / 2.0;
    sample = 2;
    while (sample < leg.size() && leg[sample] <= gate_open)
      sample++;
    if (sample + 1 >= leg.size())
      return;
    seen_first = leg[sample + 1];
    seen_last = (gate_open > leg[1] ? gate_open : leg[1]) + 2.0 * legacy_period;
    hold_ready = ring_edge_after(release_at, 2);
    earliest = ring_edge_after(seen_first > hold_ready ? seen_first : hold_ready, 3);
    latest = (seen_last > hold_ready ? seen_last : hold_ready) + 3.0 * ring_period;
  endfunction

  // Every clk_trk edge seen at det_phase is matched to a pad clock edge. clk_trk runs on clk_nat from its fifth rising
  // edge, on clk_leg once the hold has switched, and on clk_nat again where a return is asked for after that switch,
  // each run taking every edge of its clock. The first two clk_trk edges after the release pass the clk_trk reset
  // synchronizer and the next three reach det_phase three cycles later, so the first edge seen is the sixth, and
  // first_seen is the index of that clk_nat edge after the release.
  function automatic void judge_late(bit select_first, real change_at, bit select_last, real return_by,
                                     real release_at, real watch_to, output string text, input int first_seen = 9);
    real nat [$];
    real leg [$];
    bit nat_taken [];
    bit leg_taken [];
    real run_first [3];
    real run_last [3];
    int run_ordinal [3];
    int first_ordinal;
    int runs;
    int nat_next;
    int leg_next;
    int source;
    int ordinal;
    int previous_source;
    int final_source;
    real at;
    real previous;
    real hold_earliest;
    real hold_latest;
    real leg_earliest;
    real leg_latest;
    real settle_by;
    bit leg_surely;
    bit leg_maybe;
    bit return_asked;
    bit held;
    bit native_ran;

    // pad clock edges after the release
    foreach (switch_nat[index])
      if (switch_nat[index] > release_at)
        nat.push_back(switch_nat[index]);
    foreach (switch_leg[index])
      if (switch_leg[index] > release_at)
        leg.push_back(switch_leg[index]);
    nat_taken = new[nat.size()];
    leg_taken = new[leg.size()];
    hold_window(nat, leg, release_at, hold_earliest, hold_latest);

    // the select that the hold applies at its first switch
    return_asked = change_at >= 0.0 && select_first && !select_last;
    if (change_at < 0.0) begin
      leg_surely = select_first;
      leg_maybe = select_first;
    end else if (change_at <= hold_earliest) begin
      leg_surely = select_last;
      leg_maybe = select_last;
    end else if (change_at > hold_latest) begin
      leg_surely = select_first;
      leg_maybe = select_first;
    end else begin
      leg_surely = select_first && select_last;
      leg_maybe = select_first || select_last;
    end
    if (change_at > hold_earliest && select_last && !select_first)
      case_fault(FAULT_RING, $sformatf("CLOCK_SELECT [0] was set at %0.3f ns, after the earliest first switch of the hold at %0.3f ns, which this check does not judge",
                                       change_at, hold_earliest));

    // clk_trk edges in order
    runs = 0;
    nat_next = 0;
    leg_next = 0;
    previous = -1.0;
    previous_source = -1;
    first_ordinal = -1;
    foreach (switch_trk[index]) begin
      at = switch_trk[index];
      while (nat_next < nat.size() && nat[nat_next] < at - 0.0005)
        nat_next++;
      while (leg_next < leg.size() && leg[leg_next] < at - 0.0005)
        leg_next++;
      source = -1;
      ordinal = -1;
      if (nat_next < nat.size() && nat[nat_next] <= at + 0.0005) begin
        source = 0;
        ordinal = nat_next;
        nat_taken[ordinal] = 1'b1;
      end else if (leg_next < leg.size() && leg[leg_next] <= at + 0.0005) begin
        source = 1;
        ordinal = leg_next;
        leg_taken[ordinal] = 1'b1;
      end
      if (previous >= 0.0 && at - previous < high_time(previous_source) + PULSE_MIN_NS - 0.0005)
        case_fault(FAULT_PULSE, $sformatf("clk_trk edges at %0.3f ns (%s) and %0.3f ns (%s) leave a low phase of at most %0.3f ns",
                                          previous, clock_name(previous_source), at, clock_name(source),
                                          at - previous - high_time(previous_source)));
      if (source < 0)
        case_fault(FAULT_NEITHER, $sformatf("clk_trk edge at %0.3f ns is on neither clk_nat nor clk_leg", at));
      else if (runs == 0) begin
        first_ordinal = ordinal;
        if (source != 0 || ordinal != first_seen)
          case_fault(FAULT_LATE, $sformatf("the first clk_trk edge seen, at %0.3f ns, is %s, where the first pulse must be the fifth rising edge of clk_nat and the first edge seen %s",
                                           at, edge_name(source, ordinal), seen_name(first_seen)));
        native_ran = source == 0;
        runs = source == 0 ? 1 : 2;
        run_first[runs - 1] = at;
        run_ordinal[runs - 1] = ordinal;
      end else if (source == (runs == 2 ? 1 : 0)) begin
        if (ordinal != run_ordinal[runs - 1] + 1)
          case_fault(FAULT_ORDER, $sformatf("clk_trk leaves out %s edges between %0.3f and %0.3f ns and then follows it again",
                                            clock_name(source), run_last[runs - 1], at));
        run_ordinal[runs - 1] = ordinal;
      end else if (runs < 3) begin
        runs++;
        run_first[runs - 1] = at;
        run_ordinal[runs - 1] = ordinal;
      end else
        case_fault(FAULT_ORDER, $sformatf("clk_trk follows %s at %0.3f ns, after its return to clk_nat at %0.3f ns",
                                          clock_name(source), at, run_first[2]));
      if (runs > 0)
        run_last[runs - 1] = at;
      previous = at;
      previous_source = source;
    end
    if (runs == 0) begin
      case_fault(FAULT_LATE, $sformatf("no clk_trk edge seen up to %0.3f ns", watch_to));
      text = "no clk_trk edge seen";
      return;
    end
    if (native_ran)
      text = $sformatf("first clk_nat pulse at its rising edge %0d after the release (%0.3f ns)",
                       first_ordinal - first_seen + 5,
                       first_ordinal >= first_seen - 4 ? nat[first_ordinal - first_seen + 4] : -1.0);
    else
      text = $sformatf("first clk_trk edge seen at %0.3f ns, %s", run_first[1], edge_name(1, first_ordinal));

    // switch to clk_leg
    leg_earliest = edge_after(leg, hold_earliest, 3);
    if (leg.size() >= 5 && leg[4] > leg_earliest)
      leg_earliest = leg[4];
    leg_latest = hold_latest + 2.5 * native_period + 3.0 * legacy_period;
    if (runs >= 2) begin
      text = {text, $sformatf(", first clk_leg pulse at %0.3f ns, hold switch from %0.3f to %0.3f ns", run_first[1],
                              hold_earliest, hold_latest)};
      if (!leg_maybe)
        case_fault(FAULT_ORDER, $sformatf("clk_trk follows clk_leg from %0.3f ns, where the hold's first switch must keep clk_nat",
                                          run_first[1]));
      else if (run_first[1] < leg_earliest - 0.0005)
        case_fault(FAULT_ORDER, $sformatf("clk_trk's first clk_leg pulse at %0.3f ns comes before %0.3f ns, the fifth rising edge of clk_leg or the third after the earliest first switch of the hold at %0.3f ns",
                                          run_first[1], leg_earliest, hold_earliest));
      else if (run_first[1] > leg_latest + 0.0005)
        case_fault(FAULT_LATE, $sformatf("clk_trk's first clk_leg pulse at %0.3f ns comes after %0.3f ns, the end of a switch from the hold's latest first switch at %0.3f ns",
                                         run_first[1], leg_latest, hold_latest));
      if (native_ran && run_last[0] > hold_latest + 2.5 * native_period + 0.0005)
        case_fault(FAULT_ORDER, $sformatf("clk_trk follows clk_nat at %0.3f ns, over 2.5 clk_nat cycles after the hold's latest first switch at %0.3f ns",
                                          run_last[0], hold_latest));
      foreach (nat[index])
        if (native_ran && nat[index] > run_first[0] + 0.0005 && nat[index] < hold_earliest && !nat_taken[index])
          case_fault(FAULT_SETTLE, $sformatf("clk_trk leaves out the clk_nat edge at %0.3f ns, before the hold's earliest first switch at %0.3f ns",
                                             nat[index], hold_earliest));
    end else if (leg_surely && leg_latest < watch_to)
      case_fault(FAULT_LATE, $sformatf("clk_trk never follows clk_leg, which it must by %0.3f ns (hold switch from %0.3f to %0.3f ns)",
                                       leg_latest, hold_earliest, hold_latest));

    // return to clk_nat, held for two clk_ring cycles where it comes during the switch
    held = change_at < hold_latest + SELECT_HOLD_RING_CYCLES * ring_period;
    settle_by = held ? hold_latest + SELECT_HOLD_RING_CYCLES * ring_period + SWITCH_CYCLES_MAX * legacy_period : return_by;
    if (runs == 3) begin
      text = {text, $sformatf(", return to clk_nat at %0.3f ns", run_first[2])};
      if (!return_asked)
        case_fault(FAULT_ORDER, $sformatf("clk_trk returns to clk_nat at %0.3f ns, where no return was asked for",
                                          run_first[2]));
      else begin
        if (run_first[2] < change_at)
          case_fault(FAULT_ORDER, $sformatf("clk_trk returns to clk_nat at %0.3f ns, before the return was asked for at %0.3f ns",
                                            run_first[2], change_at));
        if (held && run_first[2] < run_first[1] + 2.0 * ring_period - 0.0005)
          case_fault(FAULT_HELD, $sformatf("clk_trk returns to clk_nat at %0.3f ns, %0.3f ns after its first clk_leg edge at %0.3f ns, where a held return waits %0.0f ns",
                                           run_first[2], run_first[2] - run_first[1], run_first[1], 2.0 * ring_period));
        if (held)
          foreach (leg[index])
            if (leg[index] > run_first[1] + 0.0005 && leg[index] < run_first[1] + 2.0 * ring_period - 0.0005
                && !leg_taken[index])
              case_fault(FAULT_HELD, $sformatf("clk_trk leaves out the clk_leg edge at %0.3f ns, within %0.0f ns of its first one at %0.3f ns, before a held return",
                                               leg[index], 2.0 * ring_period, run_first[1]));
        if (run_first[2] > settle_by + 0.0005)
          case_fault(FAULT_LATE, $sformatf("clk_trk returns to clk_nat at %0.3f ns, after the bound of %0.3f ns",
                                           run_first[2], settle_by));
      end
    end else if (runs == 2 && return_asked && settle_by < watch_to)
      case_fault(FAULT_LATE, $sformatf("clk_trk never returns to clk_nat, which it must by %0.3f ns", settle_by));

    // settled on the last clock
    final_source = runs == 2 ? 1 : 0;
    if (runs == 1)
      settle_by = run_first[0];
    else if (runs == 2)
      settle_by = leg_latest;
    foreach (nat[index])
      if (nat[index] > settle_by + 0.0005 && nat[index] < watch_to && nat_taken[index] != (final_source == 0))
        case_fault(FAULT_SETTLE, $sformatf("clk_trk %s the clk_nat edge at %0.3f ns, after it must have settled on %s by %0.3f ns",
                                           taken_text(nat_taken[index]), nat[index], clock_name(final_source),
                                           settle_by));
    foreach (leg[index])
      if (leg[index] > settle_by + 0.0005 && leg[index] < watch_to && leg_taken[index] != (final_source == 1))
        case_fault(FAULT_SETTLE, $sformatf("clk_trk %s the clk_leg edge at %0.3f ns, after it must have settled on %s by %0.3f ns",
                                           taken_text(leg_taken[index]), leg[index], clock_name(final_source),
                                           settle_by));
  endfunction

  task automatic select_read_absent(bit legacy);
    logic [15:0] data;
    bit was_error;
    ring_access(1'b0, ADDRESS_CLOCK_SELECT, 16'h0000, 0, data, was_error);
    if (was_error)
      case_fault(FAULT_READ, $sformatf("the read of CLOCK_SELECT at %0.3f ns gets an error response", $realtime));
    else if (data[0] !== legacy || data[1] !== 1'b0)
      case_fault(FAULT_READ, $sformatf("CLOCK_SELECT reads %h at %0.3f ns with a pad clock absent, where [0] must be %0d and [1] 0",
                                       data, $realtime, legacy));
  endtask

  // every track a few bits before a sync, the odd tracks a frame behind the even ones
  function automatic void place_syncs();
    longint frame;
    frame = 0;
    for (int track = 0; track < TRACKS; track++)
      if (((tape_position + offset[track]) >>> 10) > frame)
        frame = (tape_position + offset[track]) >>> 10;
    frame += 3;
    for (int track = 0; track < TRACKS; track++)
      offset[track] = (frame - track % 2) * 1024 - START_SYNC_LEAD - tape_position;
  endfunction

  task automatic start_case(bit legacy, bit late_legacy, real delay);
    string label;
    string text;
    real late_period;
    real release_at;
    real late_start;
    real watch_from;
    real watch_to;
    int words [TRACKS];
    int waited;
    int errors_before;
    bit flowing;
    late_period = late_legacy ? legacy_period : native_period;
    label = $sformatf("clock start, CLOCK_SELECT [0] at %0d, %s %0.2f ns (%0.2f cycles) after the release", legacy,
                      clock_name(late_legacy), delay, delay / late_period);

    // edges at det_phase
    case_faults.delete();
    case_kinds = 0;
    stop_tape_and_pause();
    errors_before = errors;
    trk_reset_now();
    if (mirror_clock_select[0] != legacy)
      ring_write(ADDRESS_CLOCK_SELECT, {15'd0, legacy});
    stop_clock(late_legacy);
    start_release_time(late_legacy, delay, release_at);
    det_bits = '0;
    det_count = '0;
    det_dropout = '0;
    det_error = '0;
    ramp_start();
    select_watch_start(watch_from);
    #(release_at - $realtime);
    rst_trk_n = 1'b1;
    start_unlocked = 1'b1;
    #(delay);
    start_clock(late_legacy);
    late_start = $realtime;
    watch_to = late_start + SELECT_HOLD_RING_CYCLES * ring_period + SWITCH_CYCLES_MAX * legacy_period
               + 20.0 * (legacy ? legacy_period : native_period);
    if (late_start + 12.0 * late_period + 10.0 * native_period > watch_to)
      watch_to = late_start + 12.0 * late_period + 10.0 * native_period;
    #(watch_to - $realtime);
    switch_watch = 1'b0;
    ramp_watch = 1'b0;
    start_unlocked = 1'b0;
    judge_late(legacy, -1.0, legacy, 0.0, release_at, watch_to - 1.0, text);
    select_read(legacy);
    report_select(label, $sformatf("rst_trk_n released at %0.3f ns, %s", release_at, text));

    // the same start with the model, the tape and the traffic
    probe_reset();
    det_error[8 * PROBE_TRACK +: 8] = 8'sd0;
    trk_legacy = legacy;
    trk_paused = 1'b0;
    trk_wait(60);
    trk_paused = 1'b1;
    stop_clock(late_legacy);
    start_release_time(late_legacy, delay, release_at);
    det_bits = '0;
    det_count = '0;
    det_dropout = '0;
    det_error = '0;
    #(release_at - $realtime);
    rst_trk_n = 1'b1;
    trk_reset_release.push_back($realtime);
    reset_release[reset_release.size() - 1] = $realtime;
    late_start = release_at + delay;
    fork
      begin
        #(delay);
        start_clock(late_legacy);
      end
    join_none

    // The model starts at the first tick that finds det_phase answering, so clk_trk must run only on the ticking
    // clock from the first tick on. Until then the inputs stay idle and the track logic keeps its reset state. With
    // clk_leg selected the ticks wait until the switch must be complete.
    start_unlocked = 1'b1;
    if (legacy)
      #(late_start + SELECT_HOLD_RING_CYCLES * ring_period + SWITCH_CYCLES_MAX * legacy_period - $realtime);
    start_unlocked = 1'b0;
    trk_paused = 1'b0;
    while (!model_running && $realtime < late_start + 2000.0)
      #(native_period);
    if (!model_running) begin
      fail({label, ": the model found no first accepted clk_trk edge"});
      wait (model_running);
    end
    for (int track = 0; track < TRACKS; track++)
      target_integrator[track] = INTEGRATOR_RESET;
    trk_wait(30);
    place_syncs();
    for (int track = 0; track < TRACKS; track++)
      quiet[track] = 1'b0;
    tape_running = 1'b1;
    wait_locked('1, START_LOCK_CYCLES);
    words = unerased_track;
    waited = 0;
    do begin
      trk_wait(10);
      waited += 10;
      flowing = 1'b1;
      for (int track = 0; track < TRACKS; track++)
        if (unerased_track[track] == words[track])
          flowing = 1'b0;
    end while (!flowing && waited < START_TRAFFIC_CYCLES);
    if (!flowing)
      fail({label, $sformatf(": some track sent no unerased column within %0d clk_trk cycles of the lock", START_TRAFFIC_CYCLES)});
    while ($realtime < late_start + 20.0 * late_period)
      trk_wait(10);
    note($sformatf("%s, with traffic: every track locked and sent unerased columns, %0d cycles after the lock", label,
                   waited));
    trk_wait(LAG + COMPARE_DELAY + 4);
    if (errors > errors_before)
      start_failures.push_back(label);
  endtask

  // a write of CLOCK_SELECT queued at a clk_ring edge, with the edge that takes it
  task automatic select_write_timed(bit legacy, output real taken_at);
    logic [7:0] bytes [5];
    int identifier;
    int guard;
    real queued;
    bytes = '{{2'b01, NODE_ADDRESS}, 8'h00, 8'h01, 8'h00, {7'd0, legacy}};
    queued = $realtime;
    response_rise = -1.0;
    ring_queue(bytes, 0, RING_RESPONSE, ADDRESS_CLOCK_SELECT, 1'b1, {15'd0, legacy}, identifier);
    mirror_clock_select = {15'd0, legacy};
    clock_select_written = $realtime;
    guard = 0;
    while (!ring_done[identifier] && guard < 100) begin
      @(posedge clk_ring);
      guard++;
    end
    taken_at = response_rise;
    if (!ring_done[identifier] || response_rise < queued)
      case_fault(FAULT_RING, $sformatf("no response to the write of CLOCK_SELECT queued at %0.3f ns", queued));
    else
      write_latency = taken_at - queued;
  endtask

  // One start judged at det_phase alone, inside the clk_trk reset that the group has opened. A clock with a delay
  // under 0 runs through the release. A write of CLOCK_SELECT is queued at the given clk_ring edge after the release,
  // and a clk_ring reset comes 1.5 ns after that edge.
  task automatic late_case(late_start_t start);
    string text;
    real release_at;
    real watch_from;
    real watch_to;
    real change_at;
    real change_edge;
    real return_by;
    real running_to;
    bit change_done;
    case_faults.delete();
    case_kinds = 0;
    probe_reset();
    start_clock(1'b0);
    start_clock(1'b1);
    if (mirror_clock_select[0] != start.select_first)
      ring_write(ADDRESS_CLOCK_SELECT, {15'd0, start.select_first});
    if (start.native_delay >= 0.0)
      stop_clock(1'b0);
    if (start.legacy_delay >= 0.0)
      stop_clock(1'b1);
    if (start.native_delay >= 0.0 && start.legacy_delay < 0.0)
      start_release_time(1'b0, start.native_delay, release_at);
    else if (start.legacy_delay >= 0.0 && start.native_delay < 0.0)
      start_release_time(1'b1, start.legacy_delay, release_at);
    else begin
      @(posedge clk_ring);
      release_at = $realtime + START_AFTER_RING;
    end
    ramp_start();
    select_watch_start(watch_from);
    #(release_at - $realtime);
    rst_trk_n = 1'b1;
    start_unlocked = 1'b1;

    // clock starts and the change of the select
    running_to = release_at;
    if (start.native_delay > 0.0 && release_at + start.native_delay > running_to)
      running_to = release_at + start.native_delay;
    if (start.legacy_delay > 0.0 && release_at + start.legacy_delay > running_to)
      running_to = release_at + start.legacy_delay;
    change_at = -1.0;
    change_edge = ring_edge_after(release_at, start.change_edge);
    change_done = start.change == CHANGE_NONE;
    fork
      if (start.native_delay >= 0.0) begin
        #(release_at + start.native_delay - $realtime);
        start_clock(1'b0);
      end
      if (start.legacy_delay >= 0.0) begin
        #(release_at + start.legacy_delay - $realtime);
        start_clock(1'b1);
      end
      if (start.change == CHANGE_WRITE) begin
        #(change_edge - $realtime);
        select_write_timed(start.select_last, change_at);
        return_by = change_at + SWITCH_CYCLES_MAX * legacy_period;
        if (start.read_absent)
          select_read_absent(start.select_last);
        change_done = 1'b1;
      end else if (start.change == CHANGE_RING_RESET) begin
        #(change_edge + 1.5 - $realtime);
        ring_reset_now();
        change_at = $realtime;
        return_by = change_at + ring_period + SWITCH_CYCLES_MAX * legacy_period;
        @(posedge clk_ring);
        #1.5;
        rst_ring_n = 1'b1;
        ring_reset_release.push_back($realtime);
        change_done = 1'b1;
      end
    join_none
    wait (change_done);
    if ($realtime < running_to)
      #(running_to - $realtime);
    watch_to = (change_at > running_to ? change_at : running_to) + 20.0 * legacy_period
               + (start.change == CHANGE_NONE ? 1 : 2)
                 * (SELECT_HOLD_RING_CYCLES * ring_period + SWITCH_CYCLES_MAX * legacy_period);
    #(watch_to - $realtime);
    switch_watch = 1'b0;
    ramp_watch = 1'b0;
    start_unlocked = 1'b0;
    judge_late(start.select_first, change_at, start.select_last, return_by, release_at, watch_to - 1.0, text);
    if (start.change == CHANGE_WRITE)
      text = {text, $sformatf(", CLOCK_SELECT written at %0.3f ns", change_at)};
    else if (start.change == CHANGE_RING_RESET)
      text = {text, $sformatf(", clk_ring reset at %0.3f ns", change_at)};
    select_read(start.change == CHANGE_NONE ? start.select_first : start.select_last);
    report_select(start.label, $sformatf("rst_trk_n released at %0.3f ns, %s", release_at, text));
  endtask

  // a stretch of clk_leg that puts its rising edges this long after those of clk_ring
  task automatic legacy_phase(real after_ring);
    @(posedge clk_ring);
    legacy_stretch = wrap(ring_rise + after_ring - legacy_rise - legacy_period, legacy_period);
    repeat (2) @(posedge clk_ring);
  endtask

  task automatic late_group_open();
    watchdog_at = $realtime + watchdog_ns;
    stop_tape_and_pause();
    trk_reset_now();
  endtask

  // The group's last release comes with the ticks on clk_nat, and every track must lock again.
  task automatic late_group_close();
    probe_reset();
    switch_watch = 1'b0;
    ramp_watch = 1'b0;
    det_error[8 * PROBE_TRACK +: 8] = 8'sd0;
    start_clock(1'b0);
    start_clock(1'b1);
    if (mirror_clock_select[0])
      ring_write(ADDRESS_CLOCK_SELECT, 16'h0000);
    trk_legacy = 1'b0;
    trk_paused = 1'b0;
    trk_wait(60);
    release_trk_reset();
    wait (model_running);
    for (int track = 0; track < TRACKS; track++)
      target_integrator[track] = INTEGRATOR_RESET;
    trk_wait(30);
    place_syncs();
    for (int track = 0; track < TRACKS; track++)
      quiet[track] = 1'b0;
    tape_running = 1'b1;
    wait_locked('1, START_LOCK_CYCLES);
    trk_wait(500);
  endtask

  // failures of a group of starts, counted by kind with the first text of each
  int group_cases;
  int group_failed;
  int group_kind_count [FAULT_KINDS];
  string group_kind_first [FAULT_KINDS];
  string group_failures [$];

  function automatic void group_clear();
    group_cases = 0;
    group_failed = 0;
    group_failures.delete();
    for (int kind = 0; kind < FAULT_KINDS; kind++) begin
      group_kind_count[kind] = 0;
      group_kind_first[kind] = "";
    end
  endfunction

  function automatic void group_count(string label);
    string kinds;
    group_cases++;
    if (case_kinds == 0)
      return;
    group_failed++;
    kinds = "";
    for (int kind = 0; kind < FAULT_KINDS; kind++)
      if (case_kinds[kind]) begin
        if (kinds != "")
          kinds = {kinds, ", "};
        kinds = {kinds, fault_name(kind)};
        if (group_kind_count[kind] == 0)
          group_kind_first[kind] = {label, ": ", case_kind_fault[kind]};
        group_kind_count[kind]++;
      end
    group_failures.push_back({label, " (", kinds, ")"});
  endfunction

  function automatic void group_report(string name);
    $display("%s: %0d of %0d cases failed", name, group_failed, group_cases);
    for (int kind = 0; kind < FAULT_KINDS; kind++)
      if (group_kind_count[kind] > 0)
        $display("%s:   %s in %0d, first in %s", name, fault_name(kind), group_kind_count[kind],
                 group_kind_first[kind]);
    foreach (group_failures[index])
      $display("%s:   failed: %s", name, group_failures[index]);
  endfunction

  function automatic string sweep_ranges(ref real offsets [$], ref int kinds [$], input int kind);
    string text;
    int first;
    bit hit;
    text = "";
    first = -1;
    for (int index = 0; index <= offsets.size(); index++) begin
      hit = index < offsets.size() && kinds[index][kind];
      if (hit && first < 0)
        first = index;
      if (!hit && first >= 0) begin
        if (text != "")
          text = {text, ", "};
        if (first == index - 1)
          text = {text, $sformatf("%0.2f", offsets[first])};
        else
          text = {text, $sformatf("%0.2f to %0.2f", offsets[first], offsets[index - 1])};
        first = -1;
      end
    end
    return text;
  endfunction

  // clk_nat late with CLOCK_SELECT [0] at 1, swept across the third clk_ring edge after the release, where the hold
  // made its first switch up to the release 1.5 candidate
  task automatic start_sweep();
    late_start_t start;
    real offsets [$];
    int kinds [$];
    string ranges;
    int steps;
    late_group_open();
    group_clear();
    steps = int'((SWEEP_LAST - SWEEP_FIRST) / SWEEP_STEP);
    for (int step = 0; step <= steps; step++) begin
      legacy_phase(sweep_legacy_phase[step % SWEEP_PHASES]);
      start.select_first = 1'b1;
      start.native_delay = 3.0 * ring_period - START_AFTER_RING + SWEEP_FIRST + step * SWEEP_STEP;
      start.legacy_delay = -1.0;
      start.change = CHANGE_NONE;
      start.change_edge = 0;
      start.select_last = 1'b1;
      start.read_absent = 1'b0;
      start.label = $sformatf("clk_nat %0.2f ns from the third clk_ring edge, clk_leg %0.2f ns after clk_ring",
                              SWEEP_FIRST + step * SWEEP_STEP, sweep_legacy_phase[step % SWEEP_PHASES]);
      late_case(start);
      offsets.push_back(SWEEP_FIRST + step * SWEEP_STEP);
      kinds.push_back(case_kinds);
      group_count(start.label);
    end
    late_group_close();
    $display("start sweep: %0d of %0d starts of clk_nat from %0.2f to %0.2f ns of the third clk_ring edge failed",
             group_failed, group_cases, SWEEP_FIRST, SWEEP_LAST);
    for (int kind = 0; kind < FAULT_KINDS; kind++) begin
      ranges = sweep_ranges(offsets, kinds, kind);
      if (ranges != "")
        $display("start sweep:   %s at %s ns, first in %s", fault_name(kind), ranges, group_kind_first[kind]);
    end
  endtask

  // Both pad clocks stopped at the release with CLOCK_SELECT [0] at 1. They start in either order, and a write of 0 or
  // a clk_ring reset comes while the second one is absent or just after it starts, or after both have run.
  task automatic both_late();
    late_start_t start;
    real taken_at;
    real write_at;
    real reset_at;
    real first_start [2] = '{-100.05, -40.35};
    real second_start [9] = '{-30.1, -20.1, -10.1, -0.3, 0.3, 10.3, 40.3, 80.7, 120.3};
    real reset_start [3] = '{-20.1, 0.3, 40.3};
    real both_start [6] = '{-300.3, -250.3, -200.3, -170.3, -140.3, -110.3};
    real native_from;
    real legacy_from;
    late_group_open();
    group_clear();

    // the write's latency from the edge that queues it
    ring_wait_idle();
    select_write_timed(1'b1, taken_at);
    write_at = 3.0 * ring_period - START_AFTER_RING + write_latency;
    reset_at = 3.0 * ring_period - START_AFTER_RING + 1.5;

    for (int native_first = 1; native_first >= 0; native_first--) begin
      for (int change = CHANGE_WRITE; change <= CHANGE_RING_RESET; change++)
        foreach (first_start[first])
          for (int second = 0; second < (change == CHANGE_WRITE ? 9 : 3); second++) begin
            if (change == CHANGE_RING_RESET && first > 0)
              continue;
            start.select_first = 1'b1;
            start.select_last = 1'b0;
            start.change = change;
            start.change_edge = 3;
            start.read_absent = 1'b0;
            if (change == CHANGE_WRITE) begin
              native_from = native_first ? first_start[first] : second_start[second];
              legacy_from = native_first ? second_start[second] : first_start[first];
              start.native_delay = write_at + native_from;
              start.legacy_delay = write_at + legacy_from;
            end else begin
              native_from = native_first ? first_start[first] : reset_start[second];
              legacy_from = native_first ? reset_start[second] : first_start[first];
              start.native_delay = reset_at + native_from;
              start.legacy_delay = reset_at + legacy_from;
            end
            start.label = $sformatf("clk_nat %0.2f ns and clk_leg %0.2f ns from the %s", native_from, legacy_from,
                                    change_name(change));
            late_case(start);
            group_count(start.label);
          end

      // the write after both clocks have run, around the hold's first switch
      foreach (both_start[index]) begin
        native_from = both_start[index] - (native_first ? 30.7 : 0.0);
        legacy_from = both_start[index] - (native_first ? 0.0 : 30.7);
        start.select_first = 1'b1;
        start.select_last = 1'b0;
        start.change = CHANGE_WRITE;
        start.change_edge = 3;
        start.read_absent = 1'b0;
        start.native_delay = write_at + native_from;
        start.legacy_delay = write_at + legacy_from;
        start.label = $sformatf("clk_nat %0.2f ns and clk_leg %0.2f ns from the write of 0", native_from, legacy_from);
        late_case(start);
        group_count(start.label);
      end
    end
    late_group_close();
    group_report("both clocks late");
  endtask

  // One pad clock absent for 25 us, with CLOCK_SELECT written to the other value and read back during the absence.
  // The absence stays under 30 us, because the probe track's integrator then reaches 2^16 and its phase word stops
  // moving at each edge.
  task automatic long_absence();
    late_start_t start;
    late_group_open();
    group_clear();
    for (int late_legacy = 0; late_legacy < 2; late_legacy++)
      for (int legacy = 0; legacy < 2; legacy++) begin
        start.select_first = legacy == 1;
        start.select_last = legacy == 0;
        start.native_delay = late_legacy ? -1.0 : ABSENT_NS;
        start.legacy_delay = late_legacy ? ABSENT_NS : -1.0;
        start.change = CHANGE_WRITE;
        start.change_edge = ABSENT_WRITE_EDGE;
        start.read_absent = 1'b1;
        start.label = $sformatf("%s absent for %0.0f us, CLOCK_SELECT [0] at %0d written to %0d during the absence",
                                clock_name(late_legacy), ABSENT_NS / 1000.0, legacy, legacy == 0);
        late_case(start);
        group_count(start.label);
      end
    late_group_close();
    group_report("long absence");
  endtask

  // pad clock phases against a release
  // clk_nat and clk_leg rise these times after the release, and the release lies a whole number of grid steps after
  // a clk_ring edge. On these grids no pad clock edge comes within 0.15 ns of a clk_ring edge, of the release or of
  // an edge of the other pad clock.
  localparam real PHASE_GRID = 0.625;
  localparam int SELECT_START_RING_CYCLES = 10;

  function automatic real phase_native(int phase);
    return 0.3 + PHASE_GRID * ((phase * 5) % 12);
  endfunction

  function automatic real phase_legacy(int phase);
    return 0.15 + PHASE_GRID * (1 + (phase * 7) % 15);
  endfunction

  // pad clock stretches
  function automatic void pad_phase(real at, real after_native, real after_legacy);
    native_stretch = wrap(at + after_native - native_rise - native_period, native_period);
    legacy_stretch = wrap(at + after_legacy - legacy_rise - legacy_period, legacy_period);
  endfunction

  // first clk_nat edge after clk_leg
  function automatic real return_edge();
    bit legacy_seen;
    legacy_seen = 1'b0;
    foreach (switch_trk[index]) begin
      if (edge_in(switch_leg, switch_trk[index]))
        legacy_seen = 1'b1;
      else if (legacy_seen && edge_in(switch_nat, switch_trk[index]))
        return switch_trk[index];
    end
    return -1.0;
  endfunction

  // return to clk_nat around the hold's first switch
  // CLOCK_SELECT [0] stays at 1 through a clk_trk reset. The return is a write of 0 taken at the first clk_ring edge
  // 200 ns or more after the release, or a clk_ring reset 1 ns after the clk_ring edge of the hold's first switch.
  localparam int RETURN_PHASES = 40;
  localparam real RETURN_WRITE_NS = 200.0;
  localparam real RETURN_RESET_NS = 1.0;
  localparam real RETURN_HOLD_KNOWN_NS = 90.0;

  function automatic real return_release(int phase);
    return PHASE_GRID * (1 + (phase * 37) % 63);
  endfunction

  task automatic release_return(int phase, int change, output real returned);
    real release_at;
    real watch_from;
    real watch_to;
    real write_edge;
    real queue_at;
    real change_at;
    real return_by;
    real settle_limit;
    real hold_earliest;
    real hold_latest;
    real nat [$];
    real leg [$];
    bit change_done;
    string label;
    string text;
    case_faults.delete();
    case_kinds = 0;
    label = $sformatf("%s, phase %0d (release %0.3f ns after clk_ring, clk_nat %0.3f ns and clk_leg %0.3f ns after the release)",
                      change_name(change), phase, return_release(phase), phase_native(phase), phase_legacy(phase));
    ring_wait_idle();
    probe_reset();
    if (mirror_clock_select[0] != 1'b1)
      ring_write(ADDRESS_CLOCK_SELECT, 16'h0001);

    @(posedge clk_ring);
    release_at = $realtime + 3.0 * ring_period + return_release(phase);
    pad_phase(release_at, phase_native(phase), phase_legacy(phase));
    ramp_start();
    select_watch_start(watch_from);
    change_at = -1.0;
    return_by = 0.0;
    change_done = 1'b0;

    // write queued ahead by its latency
    if (change == CHANGE_WRITE) begin
      write_edge = ring_edge_after(release_at + RETURN_WRITE_NS, 1);
      queue_at = write_edge - write_latency;
      if (queue_at < $realtime) begin
        case_fault(FAULT_RING, $sformatf("the write for the clk_ring edge at %0.3f ns had to be queued at %0.3f ns, before %0.3f ns",
                                         write_edge, queue_at, $realtime));
        queue_at = $realtime;
      end
      fork
        begin
          #(queue_at - $realtime);
          select_write_timed(1'b0, change_at);
          if (change_at < write_edge - 0.001 || change_at > write_edge + 0.001)
            case_fault(FAULT_RING, $sformatf("the write of 0 was taken at %0.3f ns, not at %0.3f ns", change_at,
                                             write_edge));
          return_by = change_at + SWITCH_CYCLES_MAX * legacy_period;
          change_done = 1'b1;
        end
      join_none
    end
    #(release_at - $realtime);
    rst_trk_n = 1'b1;

    // Without delays the hold switches on the earliest edge that hold_window gives.
    if (change == CHANGE_RING_RESET) begin
      #(RETURN_HOLD_KNOWN_NS);
      foreach (switch_nat[index])
        if (switch_nat[index] > release_at)
          nat.push_back(switch_nat[index]);
      foreach (switch_leg[index])
        if (switch_leg[index] > release_at)
          leg.push_back(switch_leg[index]);
      hold_window(nat, leg, release_at, hold_earliest, hold_latest);
      if (hold_earliest > release_at + SELECT_START_RING_CYCLES * ring_period)
        case_fault(FAULT_LATE, $sformatf("no first switch of the hold found from the pad clock edges up to %0.3f ns",
                                         $realtime));
      else
        #(hold_earliest + RETURN_RESET_NS - $realtime);
      change_at = $realtime;
      ring_reset_now();
      return_by = change_at + ring_period + SWITCH_CYCLES_MAX * legacy_period;
      @(posedge clk_ring);
      #1.5;
      rst_ring_n = 1'b1;
      ring_reset_release.push_back($realtime);
      change_done = 1'b1;
    end

    // watched 20 clk_leg cycles past the settling bound
    settle_limit = release_at + SELECT_START_RING_CYCLES * ring_period + SWITCH_CYCLES_MAX * legacy_period;
    watch_to = settle_limit + 20.0 * legacy_period;
    wait (change_done);
    if ($realtime < watch_to)
      #(watch_to - $realtime);
    switch_watch = 1'b0;
    ramp_watch = 1'b0;
    judge_late(1'b1, change_at, 1'b0, return_by, release_at, watch_to - 1.0, text);
    returned = return_edge();
    if (returned > settle_limit + 0.0005)
      case_fault(FAULT_SETTLE, $sformatf("clk_trk returns to clk_nat at %0.3f ns, after %0.3f ns, ten clk_ring and eight clk_leg cycles after the release",
                                         returned, settle_limit));
    select_read(1'b0);
    report_select(label, $sformatf("rst_trk_n released at %0.3f ns, %s, %s at %0.3f ns", release_at, text,
                                   change_name(change), change_at));
    group_count(label);
    if (returned >= 0.0)
      returned -= release_at;
  endtask

  task automatic release_returns();
    real taken_at;
    real returned;
    real earliest;
    real latest;
    group_clear();
    earliest = 1.0e12;
    latest = -1.0;

    // the write's latency, with the select unchanged
    ring_wait_idle();
    select_write_timed(1'b1, taken_at);
    for (int phase = 0; phase < RETURN_PHASES; phase++)
      for (int change = CHANGE_WRITE; change <= CHANGE_RING_RESET; change++) begin
        release_return(phase, change, returned);
        if (returned >= 0.0 && returned < earliest)
          earliest = returned;
        if (returned > latest)
          latest = returned;
      end
    group_report("release return");
    $display("release return: clk_trk back on clk_nat %0.3f to %0.3f ns after the release, within %0.0f ns", earliest,
             latest, SELECT_START_RING_CYCLES * ring_period + SWITCH_CYCLES_MAX * legacy_period);

    // clk_leg again for the next case
    ring_write(ADDRESS_CLOCK_SELECT, 16'h0001);
  endtask

  // each pad clock late, with either select, from a fraction of a cycle to a long wait
  task automatic test_clock_start();
    real delays [$];
    real late_period;

    // The cases follow the clk_trk resets of the run without a new setup, so the watchdog is restarted for them and
    // the integrators are first walked back from the run's velocity to their reset value with the tape stopped.
    watchdog_at = $realtime + watchdog_ns;
    tape_running = 1'b0;
    rate_pattern = '{2};
    for (int track = 0; track < TRACKS; track++) begin
      target_integrator[track] = INTEGRATOR_RESET;
      quiet[track] = 1'b1;
    end
    trk_wait(100);

    for (int legacy = 1; legacy >= 0; legacy--)
      for (int late_legacy = 0; late_legacy < 2; late_legacy++) begin
        late_period = late_legacy ? legacy_period : native_period;
        delays = '{0.3, late_period / 2.0, late_period, 3.0 * late_period, 10.0 * late_period, 100.0 * late_period,
                   3.0 * ring_period - START_AFTER_RING + 1.3, START_LONG_NS};
        foreach (delays[index])
          start_case(legacy == 1, late_legacy == 1, delays[index]);
      end

    // the line limit can hide later failures, so each failed start is listed again
    $display("clock start: %0d of %0d starts failed", start_failures.size(), 4 * delays.size());
    foreach (start_failures[index])
      $display("clock start:   %s", start_failures[index]);

    start_sweep();
    both_late();
    long_absence();
  endtask

  // fmt_ready random every cycle, changing tape speed, det_count 3, sync errors and misses
  function automatic void set_speed(int choice);
    case (choice)
      0: rate_pattern = '{2, 2, 2, 1, 1};
      1: rate_pattern = '{2, 2, 1};
      2: rate_pattern = '{2, 1};
      default: rate_pattern = '{2};
    endcase
    rate_index = 0;
    for (int track = 0; track < TRACKS; track++)
      case (choice)
        0: target_integrator[track] = 104858;
        1: target_integrator[track] = 109227;
        2: target_integrator[track] = 98304;
        default: target_integrator[track] = INTEGRATOR_RESET;
      endcase
  endfunction

  // the lowest track that receives frame position 31 in a clk_trk cycle still to come, and how many do
  function automatic int sync_checks(longint cycle, output int lowest);
    int count;
    longint first;
    longint after;
    count = 0;
    lowest = -1;
    for (int track = TRACKS - 1; track >= 0; track--) begin
      first = future_position(track, cycle);
      after = future_position(track, cycle + 1);
      if (((after - 32) >>> 10) != ((first - 32) >>> 10)) begin
        count++;
        lowest = track;
      end
    end
    return count;
  endfunction

  // stop the tape just after a strobe that comes while the estimator still sweeps the tracks for the one
  // before, and after it has read the strobing track
  task automatic stop_after_close_strobes();
    longint previous;
    longint chosen;
    longint gap;
    int count;
    int track;
    previous = -1;
    chosen = -1;
    for (longint cycle = trk_cycle + 2; cycle < trk_cycle + 4000 && chosen < 0; cycle++) begin
      count = sync_checks(cycle, track);
      if (count > 0) begin
        if (previous >= 0 && count == 1 && cycle - previous >= track + 4 && cycle - previous <= 18) begin
          chosen = cycle;
          gap = cycle - previous;
        end
        previous = cycle;
      end
    end
    if (chosen < 0)
      fail("no pair of sync checks close enough within 4,000 cycles");
    else begin
      note($sformatf("tape stops after the sync check of track %0d at clk_trk cycle %0d, %0d cycles after the one before",
                     track, chosen, gap));
      while (trk_cycle < chosen)
        @(trk_tick_event);
    end
    tape_running = 1'b0;
  endtask

  task automatic test_ready_random();
    setup(37, 120);
    for (int track = 0; track < TRACKS; track++)
      offset[track] = 3000 + random.range(0, 90 * 16);
    set_speed(0);
    count_three_percent = 25;
    ready_mode = 2;
    ready_percent = 80;
    tape_running = 1'b1;
    for (int track = 0; track < TRACKS; track++) begin
      for (longint frame = 8; frame < 30; frame += 2)
        streams[track].sync_errors[frame] = random.range(1, 2);
      streams[track].sync_errors[longint'(11 + 2 * (track % 6))] = 3;
      streams[track].number_flip[longint'(12 + 2 * (track % 5))] = 8'h01 << (track % 8);
    end
    for (int track = 0; track < TRACKS; track += 5) begin
      streams[track].sync_errors[25] = 4;
      streams[track].sync_errors[26] = 5;
    end
    release_resets();
    wait_locked('1, 8000);
    for (int speed = 1; speed <= 4; speed++) begin
      repeat (4) begin
        trk_wait(700);
        read_check(ADDRESS_VELOCITY);
        read_check(ADDRESS_VELOCITY_TRACKS);
      end
      // with the tape stopped no strobe comes, so the estimate must hold every interval seen
      if (speed % 2 == 0) begin
        stop_after_close_strobes();
        trk_wait(200);
        read_check(ADDRESS_VELOCITY);
        read_check(ADDRESS_VELOCITY_TRACKS);
        tape_running = 1'b1;
      end
      set_speed(speed % 4);
    end

    // a speed drop leaves the shortest intervals oldest in every track's history
    set_speed(3);
    trk_wait(8 * 512 + 2000);
    set_speed(2);
    trk_wait(5 * 683);
    repeat (8) begin
      read_check(ADDRESS_VELOCITY);
      trk_wait(200);
    end
    read_track(3, REGISTER_LOSSES);
    read_track(12, REGISTER_STATUS);
    read_check(ADDRESS_COLUMNS_SENT);

    // with the tape stopped, tracks that drop out one at a time leave the estimate without a strobe
    tape_running = 1'b0;
    trk_wait(200);
    for (int track = 0; track < TRACKS; track++) begin
      add_dropout(track, trk_cycle + 5, 100);
      trk_wait(200);
      read_check(ADDRESS_VELOCITY_TRACKS);
      foreach (models[track].returns[index])
        models[track].returns[index].pending = 1'b0;
    end
  endtask

  // dropouts that end at every frame phase on skewed tracks
  task automatic test_dropouts();
    int phases [$];
    int phase;
    int track;
    int next_track [2];
    longint start [TRACKS];
    longint stop;
    int length;
    setup(41, 190);
    for (int index = 0; index < TRACKS; index++) begin
      offset[index] = 3000 + 2 * random.range(0, 30 * 8) + (index % 2);
      start[index] = -1;
    end
    rate_pattern = '{2};
    tape_running = 1'b1;
    release_resets();
    wait_locked('1, 6000);
    trk_wait(600);
    for (phase = 0; phase < 48; phase++)
      phases.push_back(phase);
    for (phase = 48; phase < 1024; phase += 16)
      phases.push_back(phase + (phase / 16) % 16);
    next_track[0] = 0;
    next_track[1] = 1;
    for (int index = 0; index < TRACKS; index++)
      start[index] = trk_cycle + 200 + 90 * index;
    foreach (phases[index]) begin
      phase = phases[index];
      track = next_track[phase % 2];
      next_track[phase % 2] = (track + 2) % TRACKS;
      length = random.range(24, 360);
      stop = schedule_dropout(track, start[track], length, phase);
      start[track] = stop + 1500 + random.range(0, 200);
    end
    begin
      longint latest;
      latest = 0;
      for (int index = 0; index < TRACKS; index++)
        if (dropout_stop[index].size() > 0 && dropout_stop[index][dropout_stop[index].size() - 1] > latest)
          latest = dropout_stop[index][dropout_stop[index].size() - 1];
      trk_wait(int'(latest - trk_cycle) + 200);
    end
    wait_locked('1, 5000);
    trk_wait(2500);

    // a second dropout while the track waits in RELOCK
    stop = 0;
    for (int index = 0; index < TRACKS; index++) begin
      stop = schedule_dropout(index, trk_cycle + 100 + 40 * index, 40, 64 + 2 * index);
      add_dropout(index, stop + 100, 50 + 3 * index);
    end
    trk_wait(int'(stop - trk_cycle) + 200);
    wait_locked('1, 3000);
    trk_wait(1500);
    read_track(2, REGISTER_LOSSES);
    read_track(9, REGISTER_LOSSES);
    test_slips();
  endtask

  // wrong predictions: wrong held frequencies, a tape stop reported as a dropout, bit slips
  task automatic test_reacquire(int ahead, int spread, int edges);
    longint start;
    setup(59, 230);
    for (int track = 0; track < TRACKS; track++)
      offset[track] = 3000 + random.range(0, 60 * 16);
    set_speed(1);
    tape_running = 1'b1;
    release_resets();
    wait_locked('1, 6000);
    trk_wait(1000);

    // held frequencies that put the prediction 40 bits ahead or 14 to 18 bits behind
    for (int track = 0; track < TRACKS; track++)
      target_integrator[track] += (track % 2 == 0 ? 40 : -(14 + track % 5)) * 65536 / (1000 + 30 * track);
    trk_wait(400);
    for (int track = 0; track < TRACKS; track++)
      add_dropout(track, trk_cycle + 5 + 20 * track, 1000 + 30 * track);
    trk_wait(350);
    set_speed(1);
    trk_wait(1700);
    for (int track = 0; track < TRACKS; track++)
      models[track].returns[models[track].returns.size() - 1].pending = 1'b0;
    wait_locked('1, 6000);
    trk_wait(1000);
    read_track(2, REGISTER_LOSSES);
    read_track(11, REGISTER_STATUS);

    // the tape stops and every track reports a dropout while its flywheel runs on
    tape_running = 1'b0;
    start = trk_cycle + 2;
    for (int track = 0; track < TRACKS; track++)
      add_dropout(track, start + track, 1200);
    trk_wait(1230);
    tape_running = 1'b1;
    trk_wait(20);
    for (int track = 0; track < TRACKS; track++)
      models[track].returns[models[track].returns.size() - 1].pending = 1'b0;
    wait_locked('1, 6000);
    trk_wait(1000);

    // single bits lost without a dropout
    for (int track = 3; track < TRACKS; track += 5) begin
      wait_phase(track, 400, 600);
      offset[track] += 1;
      trk_wait(100);
    end
    trk_wait(2500);
    wait_locked('1, 4000);
    read_track(8, REGISTER_LOSSES);
    trk_wait(1500);

    // a relock window of 2 bits, and held frequencies that put the prediction a few bits ahead of the sync on
    // even tracks and behind it on odd tracks
    for (int track = 0; track < TRACKS; track++)
      ring_write(track_address(track, REGISTER_CONTROL), (CONTROL_RESET & 16'hE1FF) | 16'h0400);
    for (int track = 0; track < TRACKS; track++)
      target_integrator[track] += (track % 2 == 0 ? 1 : -1) * (ahead + track % spread) * 65536 / (1000 + 30 * track);
    trk_wait(400);
    for (int track = 0; track < TRACKS; track++)
      add_dropout(track, trk_cycle + 5 + 20 * track, 1000 + 30 * track);
    trk_wait(350);
    set_speed(1);
    trk_wait(1700);
    for (int track = 0; track < TRACKS; track++)
      models[track].returns[models[track].returns.size() - 1].pending = 1'b0;
    wait_locked('1, 6000);
    trk_wait(500);
    if (edges == 1)
      relock_at_window_edges(2, 4, 1'b0);
    else if (edges == 2)
      relock_at_window_edges(2, 1, 1'b1);
    jump_ahead(16'hFF00);
  endtask

  // exact held frequencies, with the head moved during the dropout so that the sync ends on the first or last
  // bit of the relock window or just outside it, and a wrong frame number on the first sync at each edge;
  // with late_sync the sync ends on the bit after the window, in the cycle of the window's last bit
  task automatic relock_at_window_edges(int window, int passes, bit late_sync);
    longint stop [TRACKS];
    longint length;
    bit moved [TRACKS];
    bit odd;
    int role [TRACKS];
    int shift;
    int extra [TRACKS];
    int fraction;
    set_speed(3);
    for (int track = 0; track < TRACKS; track++)
      quiet[track] = 1'b1;
    trk_wait(300);
    for (int pass = 0; pass < passes; pass++) begin

      // the flywheel's fraction ends just short of a carry, or just past one that adds a bit
      for (int track = 0; track < TRACKS; track++) begin
        odd = 1'((tape_position + offset[track]) & 1);
        moved[track] = !late_sync || odd;
        role[track] = late_sync ? 1 : (track + pass) % 4;
        extra[track] = 0;
        if (!moved[track])
          continue;
        stop[track] = schedule_dropout(track, trk_cycle + 40, 100, 600 + int'(odd));
        length = stop[track] - trk_cycle - 40;
        fraction = 0;
        if (!late_sync && (role[track] == 0 || role[track] == 3))
          fraction = int'((65536 - 16) / length);
        else if (!late_sync) begin
          fraction = int'((65536 + 16 + length - 1) / length);
          extra[track] = 1;
        end
        target_integrator[track] = INTEGRATOR_RESET + fraction;
      end

      // the sync placed against the window while the track is in dropout
      trk_wait(60);
      for (int track = 0; track < TRACKS; track++) begin
        if (!moved[track])
          continue;
        odd = 1'((tape_position + offset[track]) & 1);
        case (role[track])
          0: shift = window;
          1: shift = window + 1 + int'(odd && !late_sync);
          2: shift = -window;
          default: shift = -window - 1;
        endcase
        offset[track] -= shift - extra[track];
        if (role[track] % 2 == 0)
          streams[track].number_flip[((future_position(track, stop[track]) >>> 10) + 1)] = 8'h02;
      end
      trk_wait(600);
      for (int track = 0; track < TRACKS; track++)
        if (moved[track])
          models[track].returns[models[track].returns.size() - 1].pending = 1'b0;
      wait_locked('1, 6000);
      trk_wait(200);
    end
    for (int track = 0; track < TRACKS; track++) begin
      quiet[track] = 1'b0;
      target_integrator[track] = INTEGRATOR_RESET;
    end
  endtask

  // tracks that jump 140 columns ahead of the front, so that the others lie locked behind the read column
  task automatic jump_ahead(bit [TRACKS-1:0] which);
    longint front;
    longint behind;
    int waited;
    front = offset[0];
    for (int track = 1; track < TRACKS; track++)
      if (offset[track] > front)
        front = offset[track];
    for (int track = 0; track < TRACKS; track++)
      if (which[track])
        offset[track] = front + 140 * 16 + 3 * track;
    trk_wait(1200);
    wait_locked(which, 4000);

    // the tracks left behind are out of the window, so the read column must pass them
    waited = 0;
    do begin
      trk_wait(100);
      waited += 100;
      behind = 1 << 30;
      for (int track = 0; track < TRACKS; track++)
        if (!which[track] && last_column - model_count[track] < behind)
          behind = last_column - model_count[track];
    end while (behind < 8 && waited < 6000);
    note($sformatf("the last column sent lies %0d columns past the tracks left behind, %0d cycles after the jump",
                   behind, waited + 1200));
    if (behind < 8)
      fail("the read column did not pass the tracks left more than 128 columns behind");
    trk_wait(800);
  endtask

  // rates of single tracks
  // A track gets no bits on the cycles picked by its idle share, so it moves 2 * (1 - share / 65536) bits a cycle.
  // The shares change at idle_switch, and the pattern depends only on the cycle, so positions can be predicted.
  bit rates_on = 1'b0;
  int idle_before [TRACKS];
  int idle_after [TRACKS];
  longint idle_switch = 0;

  function automatic bit tape_idle(int track, longint cycle);
    longint share;
    share = cycle < idle_switch ? idle_before[track] : idle_after[track];
    return (((cycle + 1) * share) >>> 16) != ((cycle * share) >>> 16);
  endfunction

  task automatic drive_rates();
    while (rates_on) begin
      for (int track = 0; track < TRACKS; track++)
        stopped[track] = tape_idle(track, trk_cycle + 1);
      @(trk_tick_event);
    end
    for (int track = 0; track < TRACKS; track++)
      stopped[track] = 1'b0;
  endtask

  function automatic void rate_targets(bit after);
    for (int track = 0; track < TRACKS; track++)
      target_integrator[track] = 2 * (65536 - (after ? idle_after[track] : idle_before[track]));
  endfunction

  // first bit that the track receives in a future cycle
  function automatic longint position_at(int track, longint cycle);
    longint position;
    position = tape_position + offset[track];
    for (longint step = trk_cycle + 1; step < cycle; step++)
      if (!tape_idle(track, step))
        position += 2;
    return position;
  endfunction

  // first future cycle from which on the track receives frame position 31, -1 if none comes by the limit
  function automatic longint next_sync(int track, longint from, longint limit);
    longint position;
    position = tape_position + offset[track];
    for (longint cycle = trk_cycle + 1; cycle <= limit; cycle++)
      if (!tape_idle(track, cycle)) begin
        if (cycle >= from && ((position + 2 - 32) >>> 10) != ((position - 32) >>> 10))
          return cycle;
        position += 2;
      end
    return -1;
  endfunction

  function automatic bit all_qualified(bit [TRACKS-1:0] which);
    for (int track = 0; track < TRACKS; track++)
      if (which[track] && estimator.intervals_held(track) < 8)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_qualified(bit [TRACKS-1:0] which, int limit);
    int waited;
    waited = 0;
    while (!all_qualified(which) && waited < limit) begin
      trk_wait(50);
      waited += 50;
    end
    if (!all_qualified(which))
      fail($sformatf("tracks %h did not all hold eight intervals within %0d clk_trk cycles (model)", which, limit));
  endtask

  task automatic wait_cycle(longint cycle);
    while (trk_cycle < cycle)
      @(trk_tick_event);
  endtask

  // Every track runs at its own rate, tracks 0 to 3 among the slowest, until all 16 qualify. A strobe that no other
  // strobe has preceded for 40 cycles starts a pass over the tracks, and every track drops out in the next cycle, so
  // their clears come while the tracks are read. The estimate must stay one of the whole 16 tracks, which the reads
  // and the integrator presets at the end of the dropout show.
  task automatic estimate_after_unlock(output longint chosen);
    int rank [TRACKS] = '{15, 12, 14, 10, 3, 7, 0, 9, 5, 13, 1, 8, 11, 2, 6, 4};
    real mean;
    real rate;
    longint front;
    longint checks [TRACKS][$];
    longint check;
    int count;
    int strober;
    bit quiet;
    longint from;

    assert_trk_reset();
    rate_pattern = '{2};
    rate_index = 0;
    idle_switch = 64'h3FFF_FFFF_FFFF_FFFF;
    mean = 0.0;
    for (int track = 0; track < TRACKS; track++) begin
      idle_before[track] = 4588 + 15073 * rank[track] / 15;
      idle_after[track] = idle_before[track];
      mean += 2.0 * (65536 - idle_before[track]) / 65536.0 / TRACKS;
    end

    // the fast tracks start behind, so that the tracks pass each other halfway to the case and stay in the window
    front = 0;
    for (int track = 0; track < TRACKS; track++)
      if (tape_position + offset[track] > front)
        front = tape_position + offset[track];
    for (int track = 0; track < TRACKS; track++) begin
      rate = 2.0 * (65536 - idle_before[track]) / 65536.0;
      offset[track] = front + 2048 - tape_position + longint'((mean - rate) * 3700.0);
    end
    rate_targets(1'b0);
    rates_on = 1'b1;
    fork
      drive_rates();
    join_none
    #400;
    release_trk_reset();
    wait (model_running);
    wait_locked('1, 4000);
    wait_qualified('1, 10000);
    trk_wait(100);
    read_check(ADDRESS_VELOCITY);
    read_check(ADDRESS_VELOCITY_TRACKS);

    // a strobe clear of the others
    from = trk_cycle + 60;
    for (int track = 0; track < TRACKS; track++) begin
      check = next_sync(track, trk_cycle + 1, trk_cycle + 3000);
      while (check >= 0) begin
        checks[track].push_back(check);
        check = next_sync(track, check + 1, trk_cycle + 3000);
      end
    end
    chosen = -1;
    for (longint cycle = from; cycle < from + 2900 && chosen < 0; cycle++) begin
      count = 0;
      quiet = 1'b1;
      for (int track = 0; track < TRACKS; track++)
        foreach (checks[track][index])
          if (checks[track][index] == cycle) begin
            count++;
            strober = track;
          end else if (checks[track][index] >= cycle - 40 && checks[track][index] < cycle)
            quiet = 1'b0;
      if (count == 1 && quiet)
        chosen = cycle;
    end
    if (chosen < 0) begin
      fail("no sync check clear of the others within 3,000 cycles");
      chosen = trk_cycle;
      return;
    end
    note($sformatf("track %0d strobes at clk_trk cycle %0d, every track drops out from the next cycle", strober, chosen));
    for (int track = 0; track < TRACKS; track++)
      add_dropout(track, chosen + 1, 1500);
    wait_cycle(chosen + 300);
    read_check(ADDRESS_VELOCITY);
    read_check(ADDRESS_VELOCITY_TRACKS);
    wait_cycle(chosen + 700);
    read_check(ADDRESS_VELOCITY_TRACKS);
  endtask

  // Tracks 8, 0 and 15 share one rate from idle_switch on, with their heads 0, 11 and 20 bits apart, so in every
  // frame the strobes of tracks 0 and 15 follow that of track 8 within the pass over the tracks that it starts,
  // track 0 after its read and track 15 before its own. Before idle_switch the three run at 1.6, 1.5 and 1.7 bits a
  // cycle, so the two later strobes change the estimate by different amounts. The other tracks are in dropout and
  // return one by one across the time that the pass is published, each taking the estimate as its preset. A clk_trk
  // reset starts the case, so that the loops are judged afresh.
  task automatic estimate_two_strobes();
    int gap [TRACKS];
    longint target;
    longint moved [TRACKS];
    longint first;
    longint second;
    longint third;
    longint start;
    int probe;

    assert_trk_reset();
    idle_switch = trk_cycle + 5400;
    for (int track = 0; track < TRACKS; track++) begin
      idle_before[track] = 9830;
      idle_after[track] = 6554;
      gap[track] = 200 + 16 * track;
    end
    idle_before[8] = 13107;
    idle_before[0] = 16384;
    gap[8] = 0;
    gap[0] = 11;
    gap[15] = 20;
    rate_targets(1'b0);

    // heads moved forward only
    target = 0;
    for (int track = 0; track < TRACKS; track++)
      if (position_at(track, idle_switch) + gap[track] > target)
        target = position_at(track, idle_switch) + gap[track];
    for (int track = 0; track < TRACKS; track++)
      moved[track] = target - gap[track] - position_at(track, idle_switch);
    for (int track = 0; track < TRACKS; track++)
      offset[track] += moved[track];
    #400;
    release_trk_reset();
    wait (model_running);
    wait_locked('1, 4000);
    wait_cycle(idle_switch);
    rate_targets(1'b1);
    trk_wait(1200);
    wait_qualified(16'h8101, 4000);

    // a read while the histories mix both rates leaves the model one INTERVALS, and so few presets to follow
    read_check(ADDRESS_VELOCITY);

    // the next frame of track 8
    first = next_sync(8, trk_cycle + 500, trk_cycle + 1300);
    if (first < 0) begin
      fail("no sync check of track 8 within 1,000 cycles");
      return;
    end
    second = next_sync(0, first, first + 700);
    third = next_sync(15, first, first + 700);
    note($sformatf("track 8 strobes at clk_trk cycle %0d, tracks 0 and 15 %0d and %0d cycles later", first,
                   second - first, third - first));
    if (!(second > first && third > second && third - first <= 16))
      fail("the strobes of tracks 0 and 15 do not follow that of track 8 within 16 cycles");

    // the probes drop out together where no strobe has started a pass, so that they leave one estimate of the
    // three tracks
    start = -1;
    for (longint cycle = first - 150; cycle > first - 420 && start < 0; cycle--) begin
      start = cycle;
      for (int track = 0; track < TRACKS; track++)
        if (next_sync(track, cycle - 45, cycle + 5) >= 0)
          start = -1;
    end
    if (start < 0) begin
      fail("no cycle without a strobe in the 45 before it for the probes to drop out");
      start = first - 200;
    end
    probe = 0;
    for (int track = 0; track < TRACKS; track++)
      if (track != 0 && track != 8 && track != 15) begin
        add_dropout(track, start, first + 30 + 3 * probe - start);
        probe++;
      end
    wait_cycle(first + 300);
    read_check(ADDRESS_VELOCITY);
    read_check(ADDRESS_VELOCITY_TRACKS);
    forget_returns();
    wait_locked('1, 4000);
    trk_wait(500);
  endtask

  // The estimate is the mean of tracks at other rates, so a track that returns from these dropouts may miss its
  // relock window and acquire afresh. Its relock time is not judged.
  function automatic void forget_returns();
    for (int track = 0; track < TRACKS; track++)
      foreach (models[track].returns[index])
        models[track].returns[index].pending = 1'b0;
  endfunction

  task automatic test_estimate_states();
    longint chosen;
    estimate_after_unlock(chosen);
    wait_cycle(chosen + 1700);
    forget_returns();
    estimate_two_strobes();
    rates_on = 1'b0;
    for (int track = 0; track < TRACKS; track++)
      target_integrator[track] = INTEGRATOR_RESET;
    trk_wait(400);
  endtask

  // One track loses a bit and another gets one bit twice in the payload of a frame, without det_dropout. Every
  // column that either sends after the slip is judged against the tape. Columns of the slipped frame may carry the
  // shifted words, but columns 0 and 1 of the next frame must go out erased, and no later column may be misaligned.
  task automatic test_slips();
    int tracks [2] = '{4, 11};
    int shifts [2] = '{1, -1};
    longint slip_column [2];
    longint zero_column [2];
    int shifted [2];
    bit zero_seen [2];
    longint last;
    longint seen;
    longint column;
    int track;
    int waited;
    column_record_t record;

    trk_wait(200);
    for (int index = 0; index < 2; index++) begin
      track = tracks[index];
      wait_phase(track, 300, 700);
      slip_column[index] = ((tape_position + offset[track]) >>> 4) + unwrap_columns;
      zero_column[index] = (((tape_position + offset[track]) >>> 10) + 1) * 64 + unwrap_columns;
      offset[track] += shifts[index];
      note($sformatf("track %0d gets %s bit in column %0d", track, shifts[index] > 0 ? "one less" : "one more",
                     slip_column[index] % 4096));
      shifted[index] = 0;
      zero_seen[index] = 1'b0;
    end

    // every column sent up to column 8 of the frame after next
    last = zero_column[0] > zero_column[1] ? zero_column[0] : zero_column[1];
    last += 72;
    seen = columns_checked;
    waited = 0;
    while (last_column < last && waited < 4000) begin
      @(posedge clk_fmt);
      #2;
      waited++;
      if (columns_checked == seen)
        continue;
      seen = columns_checked;
      waited = 0;
      column = last_column;
      for (int index = 0; index < 2; index++) begin
        track = tracks[index];
        if (column <= slip_column[index])
          continue;
        record = models[track].records[int'(column & (RECORDS - 1))];
        if (column == zero_column[index])
          zero_seen[index] = 1'b1;
        if (column_mask[track])
          continue;
        if (column == zero_column[index] || column == zero_column[index] + 1)
          fail($sformatf("track %0d column %0d, column %0d of the frame after the slip, sent unerased with %h (tape %h)",
                         track, column % 4096, column - zero_column[index], column_words[track], record.word));
        else if (record.column == column && column_words[track] !== record.word) begin
          if (column > zero_column[index])
            fail($sformatf("track %0d column %0d sent unerased with %h, the tape holds %h", track, column % 4096,
                           column_words[track], record.word));
          else
            shifted[index]++;
        end
      end
    end
    for (int index = 0; index < 2; index++) begin
      note($sformatf("track %0d sent %0d shifted words in the frame of the slip", tracks[index], shifted[index]));
      if (!zero_seen[index])
        fail($sformatf("column %0d was not sent after the slip of track %0d", zero_column[index] % 4096,
                       tracks[index]));
    end
    wait_locked('1, 3000);
    trk_wait(1000);
  endtask

  // Every track locked and the tape stopped without det_dropout, so the output drains up to the lowest count. A
  // clk_fmt reset then leaves every track empty, and nothing may go out until the tape moves again.
  task automatic reset_fmt_stopped();
    longint lowest;
    longint leading;
    int sent;
    int index;
    real released;
    ready_mode = 0;
    tape_running = 1'b0;
    trk_wait(40 * 8);
    lowest = model_count[0];
    leading = model_count[0];
    for (int track = 1; track < TRACKS; track++) begin
      if (model_count[track] < lowest)
        lowest = model_count[track];
      if (model_count[track] > leading)
        leading = model_count[track];
    end
    note($sformatf("tape stopped with the counts from %0d to %0d, last column sent %0d", lowest % 4096,
                   leading % 4096, last_column % 4096));
    if (last_column >= lowest || last_column < lowest - 2)
      fail($sformatf("the output stopped at column %0d, the lowest stopped count is %0d", last_column % 4096,
                     lowest % 4096));

    sent = output_time.size();
    assert_fmt_reset();
    #(random.range(50, 250));
    release_fmt_reset();
    released = $realtime;
    #6000;
    for (index = sent; index < output_time.size(); index++)
      fail($sformatf("column %0d sent %0.1f ns after the clk_fmt reset, while the tape stood and no count had moved",
                     output_column[index] % 4096, output_time[index] - released));

    // the tape moves again
    tape_running = 1'b1;
    wait_columns(leading + 8, 20000);
    read_check(ADDRESS_COLUMNS_SENT);
    trk_wait(500);
  endtask

  // skews just inside and just outside 128 columns, a stopped track, a dead and a disabled track over the label wrap
  task automatic test_window();
    longint held;
    real outside_time;
    real resumed_time;
    int jumps_before;
    setup(53, 7);
    for (int track = 0; track < TRACKS; track++)
      offset[track] = 6000 - random.range(0, 40 * 16);
    offset[0] = 6000;
    offset[8] = 6000 - 2040;
    offset[9] = 6000 - 2072;
    rate_pattern = '{2};
    tape_running = 1'b1;
    release_resets();
    wait_locked('1, 7000);
    trk_wait(1500);

    // a locked track that stops holds the read column until it falls more than 128 columns behind
    stopped[5] = 1'b1;
    trk_wait(LAG + 2);
    held = model_count[5];
    outside_time = -1.0;
    resumed_time = -1.0;
    repeat (2500) begin
      @(trk_tick_event);
      if (outside_time < 0.0 && current_leader() - held > 128)
        outside_time = $realtime;
      if (resumed_time < 0.0 && last_column >= held)
        resumed_time = $realtime;
    end
    note($sformatf("stopped track at column %0d left the window at %0.1f ns, the column was sent at %0.1f ns",
                   held % 4096, outside_time, resumed_time));
    if (resumed_time < 0.0)
      fail($sformatf("the read column stayed at the stopped track's column %0d", held % 4096));
    else if (outside_time < 0.0 || resumed_time < outside_time - 1000.0)
      fail($sformatf("column %0d was sent at %0.1f ns while the stopped track was still in the window (until %0.1f ns)",
                     held % 4096, resumed_time, outside_time));

    // the stopped track stays locked while the read column runs more than 2,048 columns past it
    watch_excluded = 5;
    watch_from = held + 2000;
    watch_to = held + 2200;
    jumps_before = jumps_seen;

    // a dead track and a disabled track, a formatter stall, and the label wrap
    streams[15].garbage_from = current_frame(15) + 3;
    ring_write(track_address(14, REGISTER_CONTROL), CONTROL_RESET & 16'hFFFE);
    trk_wait(3000);
    read_track(15, REGISTER_STATUS);
    read_track(14, REGISTER_STATUS);
    ready_mode = 1;
    #5000;
    ready_mode = 0;
    trk_wait(35000);
    read_track(15, REGISTER_STATUS);
    read_track(5, REGISTER_STATUS);
    read_check(ADDRESS_COLUMNS_SENT);
    note($sformatf("%0d columns sent from %0d to %0d columns past the stopped track, %0d tracks watched, last column %0d past it",
                   watch_columns, watch_from - held, watch_to - held, $countones(watch_mask), last_column - held));
    if (watch_columns != watch_to - watch_from)
      fail($sformatf("%0d of the %0d columns from %0d to %0d past the stopped track were sent",
                     watch_columns, watch_to - watch_from, watch_from - held, watch_to - held));
    if (jumps_seen != jumps_before)
      fail($sformatf("%0d label jumps while the stopped track was behind the read column", jumps_seen - jumps_before));
    if (model_state[5] != LOCKED)
      fail("the stopped track left LOCKED without receiving bits");
  endtask

  // fmt_ready held low until the SRAMs overrun, then a stall with two losses on one track
  task automatic test_overrun();
    logic [15:0] data;
    longint stop;
    setup(67, 33);
    for (int track = 0; track < TRACKS; track++)
      offset[track] = 3000 + random.range(0, 24 * 16);
    offset[3] = 3000 + 28 * 16;
    rate_pattern = '{2};
    tape_running = 1'b1;
    release_resets();
    wait_locked('1, 6000);
    trk_wait(800);
    ready_mode = 1;
    trk_wait(3600);
    ready_mode = 0;
    trk_wait(4000);
    read_check(ADDRESS_READ_COLUMN);

    ready_mode = 1;
    trk_wait(1000);
    ring_read(ADDRESS_READ_COLUMN, data);
    note($sformatf("during the stall the read column is %0d, %0d columns past the last column sent",
                   data[11:0], (longint'(data[11:0]) - last_column - 1) & 4095));
    add_dropout(3, trk_cycle + 10, 40);
    trk_wait(60);
    wait_locked(16'h0008, 1200);
    trk_wait(8 * 20);
    add_dropout(3, trk_cycle + 10, 40);
    trk_wait(110);
      ready_mode = 0;
    trk_wait(3000);
    wait_locked('1, 4000);
    trk_wait(1000);
  endtask

  // every track in dropout: the last columns go out, then nothing until a relock
  task automatic test_all_dropout();
    longint start;
    longint expected_last;
    longint finish;
    setup(71, 99);
    for (int track = 0; track < TRACKS; track++) begin
      offset[track] = 3000 + random.range(0, 60 * 16);
      target_integrator[track] = 104858;
    end
    rate_pattern = '{2, 2, 2, 1, 1};
    tape_running = 1'b1;
    release_resets();
    wait_locked('1, 8000);
    trk_wait(8000);
    read_check(ADDRESS_VELOCITY);
    start = trk_cycle + 20;
    for (int track = 0; track < TRACKS; track++)
      add_dropout(track, start + random.range(0, 40), 3000 + random.range(0, 40));
    trk_wait(1500);
    expected_last = -1;
    for (int track = 0; track < TRACKS; track++) begin
      finish = models[track].runs[models[track].runs.size() - 1].finish;
      if (finish > expected_last)
        expected_last = finish;
    end
    read_check(ADDRESS_VELOCITY);
    if (last_column < expected_last - 2)
      fail($sformatf("only column %0d was sent after every track lost lock; the tracks held data up to %0d",
                     last_column % 4096, (expected_last - 1) % 4096));
    trk_wait(2000);
    wait_locked('1, 5000);
    trk_wait(2500);
    start = trk_cycle + 20;
    for (int track = 0; track < TRACKS; track++)
      add_dropout(track, start + random.range(0, 40), 700 + random.range(0, 40));
    trk_wait(2000);
    wait_locked('1, 5000);
    trk_wait(2000);
    jump_ahead(16'h00FF);
    test_estimate_states();
  endtask

  // clk_trk reset alone in mid-traffic, the estimator preset, and the first accepted edge
  task automatic test_reset_trk();
    logic [15:0] data;
    bit was_error;
    longint release_cycle;
    longint first_cycle;
    longint frame;
    setup(83, 140);
    for (int track = 0; track < TRACKS; track++) begin
      offset[track] = 3000 + random.range(0, 50 * 16);
      target_integrator[track] = 104858;
    end
    rate_pattern = '{2, 2, 2, 1, 1};
    tape_running = 1'b1;
    release_resets();
    wait_locked('1, 8000);
    trk_wait(6500);
    read_check(ADDRESS_VELOCITY);
    read_check(ADDRESS_VELOCITY_TRACKS);

    assert_trk_reset();
    #400;
    read_check(ADDRESS_VELOCITY);
    ring_write(ADDRESS_VELOCITY_PRESET, 16'h4000);
    read_track(5, REGISTER_STATUS);
    read_check(ADDRESS_IDENTITY);
    release_trk_reset();
    wait (model_running);
    ring_write(ADDRESS_VELOCITY_PRESET, 16'h7000);
    read_check(ADDRESS_VELOCITY);
    wait_locked(16'h0004, 4000);
    add_dropout(2, trk_cycle + 40, 90);
    repeat (30) begin
      read_check(ADDRESS_VELOCITY);
      read_check(ADDRESS_VELOCITY_TRACKS);
      trk_wait(200);
    end
    read_check(ADDRESS_VELOCITY_PRESET);
    trk_wait(2000);

    // second reset: a sync with two errors starts on the first accepted edge
    rate_pattern = '{2};
    rate_index = 0;
    trk_wait(200);
    assert_trk_reset();
    trk_wait(60);
    release_cycle = trk_cycle + 1;
    first_cycle = release_cycle + first_accepted_offset;
    for (int track = 0; track < TRACKS; track++) begin
      frame = ((tape_position + offset[track]) >>> 10) + 3;
      streams[track].sync_mask[frame] = 24'h002040;
      offset[track] = frame * 1024 - (tape_position + 2 * (first_cycle - trk_cycle - 1));
    end
    release_trk_reset();
    wait (model_running);
    if (model_cycle != first_cycle)
      note($sformatf("first accepted edge moved from %0d to %0d cycles after the reset", first_cycle - release_cycle,
                     model_cycle - release_cycle));
    wait_locked('1, 3000);
    trk_wait(3000);

    // a clk_trk reset that starts while a read of that domain is in progress gives an error response
    access_done = 1'b0;
    fork
      begin
        ring_access(1'b0, ADDRESS_VELOCITY_PRESET, 16'h0000, 0, data, access_error);
        access_done = 1'b1;
      end
    join_none
    wait (ring_expected.size() > 0);
    @(posedge clk_ring);
    assert_trk_reset();
    if (ring_expected.size() > 0)
      ring_expected[0].expect_error = 1'b1;
    else
      fail("the read of VELOCITY_PRESET was answered before the clk_trk reset");
    trk_wait(60);
    release_trk_reset();
    wait (access_done);
    wait (model_running);
    wait_locked('1, 3000);
    trk_wait(1500);
    target_reset_sweep(1'b0);
  endtask

  // clk_fmt reset alone in the middle of a column, then a handshake on the first cycle
  task automatic test_reset_fmt();
    logic [15:0] data;
    setup(97, 210);
    for (int track = 0; track < TRACKS; track++)
      offset[track] = 3000 + random.range(0, 70 * 16);
    rate_pattern = '{2};
    tape_running = 1'b1;
    ready_mode = 2;
    ready_percent = 85;
    release_resets();
    wait_locked('1, 6000);
    trk_wait(2500);
    read_check(ADDRESS_COLUMNS_SENT);
    wait (beat_index == 2);
    assert_fmt_reset();
    #300;
    read_check(ADDRESS_READ_COLUMN);
    read_check(ADDRESS_COLUMNS_SENT);
    read_check(ADDRESS_VELOCITY);
    ready_mode = 0;
    release_fmt_reset();
    trk_wait(3000);
    read_check(ADDRESS_COLUMNS_SENT);
    read_check(ADDRESS_READ_COLUMN);
    ready_mode = 2;
    trk_wait(2000);

    // a clk_fmt reset that starts while a read of that domain is in progress gives an error response
    access_done = 1'b0;
    fork
      begin
        ring_access(1'b0, ADDRESS_COLUMNS_SENT, 16'h0000, 0, data, access_error);
        access_done = 1'b1;
      end
    join_none
    wait (ring_expected.size() > 0);
    @(posedge clk_ring);
    assert_fmt_reset();
    if (ring_expected.size() > 0)
      ring_expected[0].expect_error = 1'b1;
    else
      fail("the read of COLUMNS_SENT was answered before the clk_fmt reset");
    #200;
    release_fmt_reset();
    wait (access_done);
    trk_wait(3000);
    read_check(ADDRESS_COLUMNS_SENT);
    target_reset_sweep(1'b1);
    reset_fmt_stopped();
  endtask

  // register ring: every register, forwarding, overrun, the ring reset, track settings
  task automatic ring_raw(logic [7:0] b0, logic [7:0] b1, logic [7:0] b2, logic [7:0] b3, logic [7:0] b4, int gap);
    logic [7:0] bytes [5];
    int identifier;
    int guard;
    bytes = '{b0, b1, b2, b3, b4};
    ring_send(bytes, gap, RING_FORWARD, 16'h0000, 1'b0, 16'h0000, identifier);
    guard = 0;
    while (!ring_done[identifier] && guard < 200) begin
      @(posedge clk_ring);
      guard++;
    end
    if (!ring_done[identifier])
      fail($sformatf("packet %h %h %h %h %h was not forwarded", b0, b1, b2, b3, b4));
  endtask

  // ring accesses cut by a reset
  localparam logic [15:0] PRESET_HELD = 16'h10C8;
  localparam logic [15:0] CONTROL_WRITTEN = 16'hABCD;
  localparam logic [15:0] CONTROL_OTHER = 16'h5433;
  localparam real CUT_HOLD_NS = 50.0;

  bit cut_done;
  bit cut_error;
  logic [15:0] cut_result;

  // The tape is stopped and every integrator is brought to its reset value, at which the phase accumulator stands
  // still, so that the bench can stop ticking while clk_trk runs on.
  task automatic pause_tracks();
    int waited;
    bit settled;
    tape_running = 1'b0;
    for (int track = 0; track < TRACKS; track++) begin
      target_integrator[track] = INTEGRATOR_RESET;
      quiet[track] = 1'b1;
    end
    waited = 0;
    do begin
      trk_wait(20);
      waited += 20;
      settled = 1'b1;
      for (int track = 0; track < TRACKS; track++)
        if (predicted_integrator(track, trk_cycle + 1) != INTEGRATOR_RESET)
          settled = 1'b0;
    end while (!settled && waited < 2000);
    if (!settled)
      fail("the integrators did not reach their reset value with the tape stopped");
    trk_wait(20);
    trk_paused = 1'b1;
    for (int track = 0; track < TRACKS; track++)
      models[track].measure_poisoned = 1'b1;
  endtask

  function automatic string operation_name(bit write);
    return write ? "write" : "read";
  endfunction

  function automatic string reset_name(bit fmt_side);
    return fmt_side ? "rst_fmt_n" : "rst_trk_n";
  endfunction

  task automatic target_reset(bit fmt_side);
    if (!fmt_side) begin
      trk_reset_now();
      return;
    end
    rst_fmt_n = 1'b0;
    #0.3;
    if (fmt_valid !== 1'b0)
      fail("fmt_valid did not clear when rst_fmt_n was asserted");
    fmt_reset_assert.push_back($realtime);
    reset_assert.push_back($realtime);
    reset_release.push_back(-1.0);
    reset_first_output.push_back(-1.0);
    reset_domain.push_back(2);
    epoch_open = 1'b1;
    columns_sent = 0;
    sent_count_time.push_back($realtime);
    sent_count_time_count.push_back(0);
  endtask

  task automatic target_release(bit fmt_side);
    if (fmt_side) begin
      rst_fmt_n = 1'b1;
      fmt_reset_release.push_back($realtime);
    end else begin
      rst_trk_n = 1'b1;
      trk_reset_release.push_back($realtime);
    end
    reset_release[reset_release.size() - 1] = $realtime;
  endtask

  // An access of VELOCITY_PRESET (clk_trk) or READ_COLUMN (clk_fmt) whose domain is reset offset ns after the
  // clk_ring edge that takes its last byte. A normal response is allowed only for a reset asserted at most two clk_ring
  // cycles before its first byte, and then carries the value held before the reset. The read column moves with the
  // traffic, so it must be valid and at most 64 columns past the one read before.
  task automatic cut_access(bit fmt_side, bit write, real offset, bit hold_long, logic [15:0] held, inout real latest);
    logic [15:0] address;
    real taken;
    real reset_at;
    real first_byte;
    string access;
    address = fmt_side ? ADDRESS_READ_COLUMN : ADDRESS_VELOCITY_PRESET;
    access = $sformatf("%s of %h with %s asserted %0.1f ns after the clk_ring edge that took the last byte",
                       operation_name(write), address, reset_name(fmt_side), offset);
    cut_done = 1'b0;
    fork
      begin
        ring_access(write, address, PRESET_HELD, 0, cut_result, cut_error);
        cut_done = 1'b1;
      end
    join_none
    wait (ring_expected.size() > 0);
    ring_expected[0].allow_error = 1'b1;
    ring_expected[0].expect_error = 1'b0;
    taken = ring_expected[0].time_last - 1.0 + ring_period;
    #(taken + offset - $realtime);
    reset_at = $realtime;
    target_reset(fmt_side);
    if (!fmt_side && !write)
      mirror_preset = held;
    if (hold_long)
      wait (cut_done);
    #(CUT_HOLD_NS);
    target_release(fmt_side);
    wait (cut_done);
    if (!fmt_side)
      mirror_preset = 16'h8000;

    first_byte = ring_out_start_time;
    if (first_byte - taken > latest)
      latest = first_byte - taken;
    if (cut_error && reset_at > first_byte)
      fail($sformatf("%s: error response, whose first byte came %0.1f ns before the reset", access,
                     reset_at - first_byte));
    else if (!cut_error && first_byte - reset_at > 2.0 * ring_period)
      fail($sformatf("%s: normal response %h, first byte %0.1f ns after the reset", access, cut_result,
                     first_byte - reset_at));
    else if (!cut_error && !write && !fmt_side && cut_result != held)
      fail($sformatf("%s: normal response %h, the register held %h", access, cut_result, held));
    else if (!cut_error && !write && fmt_side && (!cut_result[12] || ((cut_result - held) & 16'h0FFF) > 64))
      fail($sformatf("%s: normal response %h, the register read %h before", access, cut_result, held));
  endtask

  // the first access after a reset is answered normally
  task automatic access_after_reset(bit fmt_side, bit write, output logic [15:0] data);
    logic [15:0] address;
    address = fmt_side ? ADDRESS_READ_COLUMN : ADDRESS_VELOCITY_PRESET;
    ring_access(write, address, PRESET_HELD, 0, data, cut_error);
    if (cut_error)
      fail($sformatf("%s of %h after the reset got an error response", operation_name(write), address));
    else if (write)
      mirror_preset = PRESET_HELD;
  endtask

  // Reads and writes alternate, and so do resets held past the response and 50 ns pulses. The sweep ends 40 ns
  // after the latest first response byte seen. clk_trk is swept with the tape stopped, and clk_fmt during traffic,
  // since the read column is valid after a clk_fmt reset only once the tracks move.
  task automatic target_reset_sweep(bit fmt_side);
    logic [15:0] held;
    real latest;
    int index;
    int polls;
    watchdog_at = $realtime + watchdog_ns;
    if (!fmt_side)
      pause_tracks();
    latest = 0.0;
    index = 0;
    for (int step = -39; step < latest + 40.0; step += fmt_side && step < 80 ? 4 : 1) begin
      if (fmt_side) begin
        polls = 0;
        do begin
          access_after_reset(1'b1, 1'b0, held);
          polls++;
        end while (!held[12] && polls < 8);
        if (!held[12])
          fail($sformatf("READ_COLUMN still reads %h after %0d reads following the clk_fmt reset", held, polls));
      end else begin
        access_after_reset(1'b0, !index[0], held);
        held = PRESET_HELD;
      end
      cut_access(fmt_side, index[0], step + 0.5, index[1], held, latest);
      #(ring_period);
      index++;
    end
    note($sformatf("%0d accesses cut by %s, first response bytes up to %0.1f ns after the last request byte",
                   index, reset_name(fmt_side), latest));

    // one more reset with the ticks running restarts the model
    if (!fmt_side) begin
      trk_reset_now();
      trk_paused = 1'b0;
      trk_wait(60);
      release_trk_reset();
      wait (model_running);
      for (int track = 0; track < TRACKS; track++)
        quiet[track] = 1'b0;
      tape_running = 1'b1;
      wait_locked('1, 4000);
    end
    trk_wait(1500);
  endtask

  // A clk_ring reset offset ns after the clk_ring edge that takes the last byte of a write of CONTROL of track 0. The
  // write is handed to clk_trk at the third clk_ring edge after that one, and must be made as sent once a clk_trk edge
  // has followed the hand-over. Before that it may be lost, so those cases write the value already held. A cut read
  // of COLUMNS_SENT must leave READ_COLUMN as it was, with the tape stopped.
  task automatic ring_reset_case(bit fmt_side, real offset, logic [15:0] column);
    logic [7:0] bytes [5];
    logic [15:0] data;
    logic [15:0] result;
    int identifier;
    int guard;
    real taken;
    real seen;
    string access;
    string reference;
    reference = "the clk_ring edge that took the last byte";
    data = mirror_control[0] == CONTROL_WRITTEN ? CONTROL_OTHER : CONTROL_WRITTEN;
    ring_wait_idle();
    taken = $realtime + 5.0 * ring_period;
    seen = native_rise + native_period * $ceil((taken + 3.0 * ring_period - native_rise) / native_period);
    if (fmt_side) begin
      access = $sformatf("read of COLUMNS_SENT with rst_ring_n asserted %0.1f ns after %s", offset, reference);
      bytes = '{{2'b10, NODE_ADDRESS}, ADDRESS_COLUMNS_SENT[15:8], ADDRESS_COLUMNS_SENT[7:0], 8'h00, 8'h00};
      ring_queue(bytes, 0, RING_RESPONSE, ADDRESS_COLUMNS_SENT, 1'b0, 16'h0000, identifier);
    end else begin
      if (taken + offset < seen)
        data = mirror_control[0];
      access = $sformatf("write of %h to CONTROL of track 0 with rst_ring_n asserted %0.1f ns after %s", data, offset,
                         reference);
      access = $sformatf("%s, %0.1f ns after the first clk_trk edge that can take it", access, taken + offset - seen);
      bytes = '{{2'b01, NODE_ADDRESS}, 8'h10, 8'h00, data[15:8], data[7:0]};
      ring_queue(bytes, 0, RING_RESPONSE, 16'h1000, 1'b1, data, identifier);
    end
    wait (ring_expected.size() > 0);
    if (ring_expected[0].time_last - 1.0 + ring_period != taken)
      fail($sformatf("the last byte of the %s was taken at %0.1f ns", access,
                     ring_expected[0].time_last - 1.0 + ring_period));
    #(taken + offset - $realtime);
    ring_reset_now();
    #(2.0 * ring_period);
    rst_ring_n = 1'b1;
    ring_reset_release.push_back($realtime);
    if (!fmt_side)
      mirror_control[0] = data;

    // read back from the first cycle after the reset, the third clk_ring edge after the release
    repeat (2) @(posedge clk_ring);
    if (fmt_side) begin
      bytes = '{{2'b10, NODE_ADDRESS}, ADDRESS_READ_COLUMN[15:8], ADDRESS_READ_COLUMN[7:0], 8'h00, 8'h00};
      ring_queue(bytes, 0, RING_RESPONSE, ADDRESS_READ_COLUMN, 1'b0, 16'h0000, identifier);
    end else begin
      bytes = '{{2'b10, NODE_ADDRESS}, 8'h10, 8'h00, 8'h00, 8'h00};
      ring_queue(bytes, 0, RING_RESPONSE, 16'h1000, 1'b0, 16'h0000, identifier);
    end
    guard = 0;
    while (!ring_done[identifier] && guard < 400) begin
      @(posedge clk_ring);
      guard++;
    end
    if (!ring_done[identifier]) begin
      fail($sformatf("no response to the read after the %s", access));
      return;
    end
    result = ring_data[identifier];
    if (ring_was_error[identifier])
      fail($sformatf("the read after the %s got an error response", access));
    else if (fmt_side && result != column)
      fail($sformatf("READ_COLUMN reads %h after the %s, and %h before", result, access, column));
    else if (!fmt_side && result != (data & 16'h1FFF)) begin
      fail($sformatf("CONTROL of track 0 reads %h after the %s", result, access));
      mirror_control[0] = result;
    end
  endtask

  task automatic ring_reset_sweep();
    logic [15:0] control;
    logic [15:0] column;
    logic [15:0] data;
    watchdog_at = $realtime + watchdog_ns;
    pause_tracks();
    #(2000.0);
    control = mirror_control[0];
    ring_read(ADDRESS_READ_COLUMN, column);

    // 1 ns steps from one clk_ring cycle before the hand-over to two after it
    for (int step = 0; step < 360; step += (step >= 80 && step < 200) ? 1 : 5)
      ring_reset_case(1'b0, step + 0.5, column);
    for (int step = 0; step < 360; step += 10)
      ring_reset_case(1'b1, step + 0.5, column);

    // nothing else was written
    for (int track = 0; track < TRACKS; track++) begin
      read_track(track, REGISTER_CONTROL);
      read_track(track, REGISTER_SYNC_HIGH);
      read_track(track, REGISTER_SYNC_LOW);
    end
    read_check(ADDRESS_VELOCITY_PRESET);
    ring_read(ADDRESS_READ_COLUMN, data);
    if (data != column)
      fail($sformatf("READ_COLUMN reads %h after the clk_ring resets, and %h before", data, column));
    ring_write(track_address(0, REGISTER_CONTROL), control);
    resume_after_switch();
    trk_wait(300);
  endtask

  task automatic test_ring();
    logic [15:0] unmapped [10] = '{16'h0003, 16'h00FF, 16'h0103, 16'h0202, 16'h0300, 16'h1006, 16'h103F, 16'h1400,
                                   16'h8001, 16'hFFFF};
    logic [15:0] data;
    logic [15:0] address;
    bit was_error;
    logic [7:0] bytes [5];
    int identifier;
    bit [TRACKS-1:0] confirm_dropped;
    confirm_dropped = '0;
    setup(101, 77);
    for (int track = 0; track < TRACKS; track++)
      offset[track] = 3000 + random.range(0, 50 * 16);

    // wrong frame numbers and dropouts while tracks acquire
    for (int track = 1; track <= 2; track++)
      streams[track].number_flip[(offset[track] >>> 10) + 2] = 8'h10;
    for (int track = 3; track <= 5; track++)
      add_dropout(track, 300 * (track - 2), 20);
    rate_pattern = '{2};
    tape_running = 1'b1;
    release_resets();

    // a dropout while a track confirms its candidate sends it back to SEARCH
    for (int cycle = 0; cycle < 4000 && (confirm_dropped & 16'h4444) != 16'h4444; cycle++) begin
      @(trk_tick_event);
      for (int track = 2; track < TRACKS; track += 4)
        if (!confirm_dropped[track] && model_state[track] == CONFIRM) begin
          add_dropout(track, trk_cycle + 30, 25);
          confirm_dropped[track] = 1'b1;
        end
    end
    if ((confirm_dropped & 16'h4444) != 16'h4444)
      fail($sformatf("tracks %h never reached CONFIRM", ~confirm_dropped & 16'h4444));
    wait_locked('1, 7000);
    trk_wait(300);

    // every register of the map
    read_check(ADDRESS_IDENTITY);
    read_check(ADDRESS_CLOCK_SELECT);
    read_check(ADDRESS_RING_STATUS);
    read_check(ADDRESS_VELOCITY_PRESET);
    read_check(ADDRESS_VELOCITY);
    read_check(ADDRESS_VELOCITY_TRACKS);
    read_check(ADDRESS_READ_COLUMN);
    read_check(ADDRESS_COLUMNS_SENT);
    for (int track = 0; track < TRACKS; track++)
      read_track(track, REGISTER_CONTROL);
    for (int index = 0; index < 4; index++)
      for (int register = 1; register <= 2; register++)
        read_track(5 * index, register);
    for (int track = 0; track < TRACKS; track++) begin
      read_track(track, REGISTER_STATUS);
      read_track(track, REGISTER_LOSSES);
      read_track(track, REGISTER_INTEGRATOR);
    end
    read_track(15, 6);
    for (int track = 12; track < 16; track++)
      ring_write(track_address(track, REGISTER_CONTROL), (CONTROL_RESET & 16'hE1FF) | 16'((track - 4) << 9));
    for (int track = 12; track < 16; track++) begin
      read_track(track, REGISTER_CONTROL);
      read_track(track, REGISTER_SYNC_LOW);
      read_track(27 - track, REGISTER_CONTROL);
      read_track(track, REGISTER_SYNC_HIGH);
    end
    for (int track = 12; track < 16; track++)
      ring_write(track_address(track, REGISTER_CONTROL), CONTROL_RESET);
    ring_write(ADDRESS_VELOCITY_PRESET, 16'h5A5A);
    read_check(ADDRESS_VELOCITY_PRESET);
    ring_write(ADDRESS_VELOCITY_PRESET, 16'h8000);
    ring_write(ADDRESS_IDENTITY, 16'h1234);
    read_check(ADDRESS_IDENTITY);
    ring_write(ADDRESS_VELOCITY, 16'h1111);
    ring_write(ADDRESS_COLUMNS_SENT, 16'h2222);
    foreach (unmapped[index]) begin
      ring_write(unmapped[index], 16'hBEEF);
      read_check(unmapped[index]);
    end
    ring_write(track_address(13, REGISTER_SYNC_HIGH), 16'hFFF3);
    read_track(13, REGISTER_SYNC_HIGH);
    ring_write(track_address(13, REGISTER_SYNC_LOW), 16'h5A0C);
    ring_write(track_address(13, REGISTER_STATUS), 16'hFFFF);
    read_track(13, REGISTER_STATUS);
    ring_write(track_address(13, REGISTER_INTEGRATOR), 16'h0000);
    read_track(13, REGISTER_INTEGRATOR);

    // packets for other nodes and responses pass unchanged, with idle cycles between input bytes
    ring_raw(8'h43, 8'h00, 8'h01, 8'h12, 8'h34, 0);
    ring_raw(8'h83, 8'h01, 8'h00, 8'h00, 8'h00, 2);
    ring_raw(8'hC5, 8'h00, 8'h00, 8'hD5, 8'h16, 1);
    ring_raw(8'h05, 8'h01, 8'h01, 8'h00, 8'h00, 0);
    ring_raw(8'h7F, 8'hAA, 8'h55, 8'hAA, 8'h55, 3);
    ring_raw(8'h3F, 8'h00, 8'h00, 8'h00, 8'h00, 0);
    ring_access(1'b0, ADDRESS_IDENTITY, 16'h0000, 3, data, was_error);

    // a byte while the node is busy is discarded and sets the overrun flag
    bytes = '{{2'b10, NODE_ADDRESS}, 8'h00, 8'h00, 8'h00, 8'h00};
    ring_send(bytes, 0, RING_RESPONSE, ADDRESS_IDENTITY, 1'b0, 16'h0000, identifier);
    tx_byte.push_back(8'h85);
    tx_idle.push_back(0);
    tx_last.push_back(-1);
    tx_idle[tx_idle.size() - 2] = 1;
    mirror_overrun = 1'b1;
    ring_wait_idle();
    read_check(ADDRESS_RING_STATUS);
    ring_write(ADDRESS_RING_STATUS, 16'h0000);
    read_check(ADDRESS_RING_STATUS);

    // loop gains, threshold and relock window of single tracks
    ring_write(track_address(6, REGISTER_CONTROL), 16'h1504);
    trk_wait(100);
    read_track(6, REGISTER_STATUS);
    wait_phase(6, 100, 500);
    ring_write(track_address(6, REGISTER_CONTROL), 16'h1519);
    read_track(6, REGISTER_CONTROL);
    ring_write(track_address(7, REGISTER_CONTROL), 16'h1405);
    for (int ahead = 3; ahead < 9; ahead++)
      streams[7].sync_errors[longint'(current_frame(7) + ahead)] = 1;
    ring_write(track_address(11, REGISTER_CONTROL), 16'h1504);
    ring_write(track_address(11, REGISTER_SYNC_HIGH), 16'h0030);
    ring_write(track_address(11, REGISTER_SYNC_LOW), 16'h5ACF);
    streams[11].pattern = 24'h305ACF;
    ring_write(track_address(12, REGISTER_CONTROL), 16'h0505);
    trk_wait(2400);
    wait_phase(11, 100, 500);
    ring_write(track_address(11, REGISTER_CONTROL), 16'h1505);
    read_track(11, REGISTER_SYNC_HIGH);
    read_track(11, REGISTER_SYNC_LOW);
    target_integrator[12] = INTEGRATOR_RESET + 1500;
    target_integrator[13] = INTEGRATOR_RESET + 400;
    trk_wait(300);
    add_dropout(12, trk_cycle + 4, 400);
    add_dropout(13, trk_cycle + 4, 400);
    add_dropout(4, trk_cycle + 4, 200);

    // a wrong frame number on the first relock sync is one miss, and the rest of that window counts as tried
    for (int track = 0; track < TRACKS; track += 10) begin
      longint stop;
      stop = schedule_dropout(track, trk_cycle + 4, 60, 600 + int'((tape_position + offset[track]) & 1));
      streams[track].number_flip[(future_position(track, stop) >>> 10) + 1] = 8'h04;
    end
    trk_wait(20);
    target_integrator[12] = INTEGRATOR_RESET;
    target_integrator[13] = INTEGRATOR_RESET;
    trk_wait(420);
    models[12].returns[models[12].returns.size() - 1].pending = 1'b0;
    trk_wait(1580);
    read_track(4, REGISTER_LOSSES);
    ring_write(track_address(4, REGISTER_LOSSES), 16'h0000);
    read_track(4, REGISTER_LOSSES);
    read_track(6, REGISTER_INTEGRATOR);

    // the integrator of one track driven into both limits
    ring_write(track_address(9, REGISTER_CONTROL), CONTROL_RESET | 16'h0070);
    quiet[9] = 1'b1;
    target_integrator[9] = INTEGRATOR_MAX + 20000;
    trk_wait(80);
    read_track(9, REGISTER_INTEGRATOR);
    target_integrator[9] = -20000;
    trk_wait(80);
    read_track(9, REGISTER_INTEGRATOR);
    target_integrator[9] = INTEGRATOR_RESET;
    trk_wait(80);
    quiet[9] = 1'b0;
    ring_write(track_address(9, REGISTER_CONTROL), CONTROL_RESET);
    trk_wait(2500);
    wait_locked('1, 8000);

    // with the sync pattern 000001 and a threshold of 1, a slip of 10 bits puts a match one bit before the
    // relock window and the accepted match on the first bit inside it, both in one cycle
    for (int track = 0; track < TRACKS; track++)
      ring_write(track_address(track, REGISTER_CONTROL), mirror_control[track] & 16'hFFFE);
    for (int track = 0; track < TRACKS; track++) begin
      ring_write(track_address(track, REGISTER_SYNC_HIGH), 16'h0000);
      ring_write(track_address(track, REGISTER_SYNC_LOW), 16'h0001);
      streams[track].pattern = 24'h000001;
      offset[track] += offset[track] & 1;
    end
    for (int track = 0; track < TRACKS; track++) begin
      wait_phase(track, 100, 600);
      ring_write(track_address(track, REGISTER_CONTROL), (mirror_control[track] & 16'hE07F) | 16'h1481);
    end
    wait_locked('1, 8000);
    trk_wait(300);
    begin
      bit [TRACKS-1:0] slipped;
      int phase;
      slipped = '0;
      while (slipped != '1) begin
        for (int track = 0; track < TRACKS; track++) begin
          phase = int'((tape_position + offset[track]) & 1023);
          if (!slipped[track] && phase >= 100 && phase <= 900) begin
            streams[track].tail_zero[current_frame(track) + 1] = 1'b1;
            offset[track] += 10;
            slipped[track] = 1'b1;
          end
        end
        @(trk_tick_event);
      end
    end
    trk_wait(1500);
    wait_locked('1, 4000);
    trk_wait(300);

    // every track disabled, its count held, and enabled again away from its sync
    for (int track = 0; track < TRACKS; track++)
      ring_write(track_address(track, REGISTER_CONTROL), mirror_control[track] & 16'hFFFE);
    trk_wait(1500);
    for (int track = 0; track < TRACKS; track++) begin
      read_track(track, REGISTER_STATUS);
      read_track(track, REGISTER_LOSSES);
    end
    for (int track = 0; track < TRACKS; track++) begin
      wait_phase(track, 100, 600);
      ring_write(track_address(track, REGISTER_CONTROL), mirror_control[track] | 16'h0001);
    end
    wait_locked('1, 6000);
    trk_wait(500);

    // ring reset: a write in progress completes, a response is cut, input is ignored
    bytes = '{{2'b01, NODE_ADDRESS}, 8'h01, 8'h00, 8'h66, 8'h00};
    ring_send(bytes, 0, RING_RESPONSE, ADDRESS_VELOCITY_PRESET, 1'b1, 16'h6600, identifier);
    wait (ring_out_valid === 1'b1);
    assert_ring_reset();
    preset_other = mirror_preset;
    preset_other_valid = 1'b1;
    mirror_preset = 16'h6600;
    repeat (3) @(posedge clk_ring);
    #1.5;
    ring_in_valid = 1'b1;
    ring_in_data = 8'h85;
    @(posedge clk_ring);
    #1.5;
    ring_in_valid = 1'b0;
    repeat (6) @(posedge clk_ring);
    #1.5;
    rst_ring_n = 1'b1;
    ring_reset_release.push_back($realtime);
    bytes = '{{2'b10, NODE_ADDRESS}, 8'h00, 8'h01, 8'h00, 8'h00};
    ring_pending.delete();
    begin
      ring_expectation_t entry;
      ring_identifier++;
      entry.bytes = bytes;
      entry.kind = RING_RESPONSE;
      entry.address = ADDRESS_CLOCK_SELECT;
      entry.write = 1'b0;
      entry.data = 16'h0000;
      entry.identifier = ring_identifier;
      entry.time_first = $realtime;
      entry.expect_error = 1'b0;
      entry.allow_error = 1'b0;
      ring_done[ring_identifier] = 1'b0;
      ring_pending.push_back(entry);
      for (int index = 0; index < 5; index++) begin
        tx_byte.push_back(bytes[index]);
        tx_idle.push_back(0);
        tx_last.push_back(index == 4 ? ring_identifier : -1);
      end
      tx_wait = 1;
    end
    ring_wait_idle();
    read_check(ADDRESS_RING_STATUS);
    read_check(ADDRESS_VELOCITY_PRESET);
    read_check(ADDRESS_IDENTITY);
    trk_wait(1000);
    ring_reset_sweep();
    test_scan_mode();
  endtask

  // scan mode: every domain on clk_scan, every reset held off, the ring node reaching clk_trk and clk_fmt
  localparam real SCAN_PERIOD = 40.0;

  real scan_rise = -1.0e9;
  real scan_stretch = 0.0;
  bit scan_watch = 1'b0;
  int scan_phase_changes = 0;

  always @(det_phase or det_locked or fmt_valid or fmt_column or fmt_erasure or ring_out_valid or ring_out_data)
    if (scan_watch) begin
      if ($realtime > scan_rise + 0.0005)
        fail($sformatf("an output changed at %0.3f ns in scan mode, %0.3f ns after the clk_scan edge", $realtime,
                       $realtime - scan_rise));
    end

  always @(det_phase[9:0])
    if (scan_watch)
      scan_phase_changes++;

  task automatic scan_exchange(logic [7:0] request [5], output logic [7:0] answer [5], output int latency);
    int received;
    int cycle;
    received = 0;
    latency = -1;
    for (cycle = 0; cycle < 30 && received < 5; cycle++) begin
      @(posedge clk_scan);
      #1;
      if (ring_out_valid === 1'b1) begin
        if (received == 0)
          latency = cycle - 5;
        answer[received] = ring_out_data;
        received++;
      end else if (received > 0)
        fail("ring output bytes of one packet are not on consecutive clk_scan cycles");
      #1;
      ring_in_valid = cycle < 5;
      ring_in_data = cycle < 5 ? request[cycle] : 8'h00;
    end
    if (received < 5) begin
      fail($sformatf("no whole ring packet within 25 clk_scan cycles of the request %h %h %h", request[0], request[1],
                     request[2]));
      latency = 99;
    end
  endtask

  function automatic bit packet_is(logic [7:0] answer [5], logic [7:0] b0, logic [7:0] b1, logic [7:0] b2,
                                    logic [7:0] b3, logic [7:0] b4);
    return answer[0] == b0 && answer[1] == b1 && answer[2] == b2 && answer[3] == b3 && answer[4] == b4;
  endfunction

  task automatic test_scan_mode();
    logic [7:0] request [5];
    logic [7:0] answer [5];
    int latency;
    tape_running = 1'b0;
    ring_wait_idle();
    scan_phase = 1'b1;
    ring_in_valid = 1'b0;
    det_count = '0;
    det_dropout = '0;
    det_error = '0;
    det_error[7:0] = 8'sd5;

    @(posedge clk_ring);
    #13.3;
    scan_mode = 1'b1;
    fork
      forever begin
        #(SCAN_PERIOD / 2.0);
        if (!clk_scan && scan_stretch > 0.0) begin
          #(scan_stretch);
          scan_stretch = 0.0;
        end
        if (!clk_scan)
          scan_rise = $realtime;
        clk_scan = ~clk_scan;
      end
    join_none
    repeat (4) @(posedge clk_scan);
    #2;
    rst_trk_n = 1'b0;
    rst_fmt_n = 1'b0;
    rst_ring_n = 1'b0;
    repeat (2) @(posedge clk_scan);
    scan_watch = 1'b1;

    // a packet for another node
    request = '{{2'b10, 6'h09}, 8'h12, 8'h34, 8'h56, 8'h78};
    scan_exchange(request, answer, latency);
    if (!packet_is(answer, request[0], request[1], request[2], request[3], request[4]) || latency > 2)
      fail($sformatf("in scan mode a packet for node 09 came back as %h %h %h %h %h after %0d cycles", answer[0],
                     answer[1], answer[2], answer[3], answer[4], latency));

    // ring, clk_trk and clk_fmt registers
    request = '{{2'b10, NODE_ADDRESS}, 8'h00, 8'h00, 8'h00, 8'h00};
    scan_exchange(request, answer, latency);
    if (!packet_is(answer, {2'b11, NODE_ADDRESS}, 8'h00, 8'h00, 8'hD5, 8'h16) || latency > 16)
      fail($sformatf("in scan mode IDENTITY reads as %h %h %h %h %h after %0d cycles", answer[0], answer[1],
                     answer[2], answer[3], answer[4], latency));
    request = '{{2'b01, NODE_ADDRESS}, 8'h01, 8'h00, 8'h5A, 8'h3C};
    scan_exchange(request, answer, latency);
    if (!packet_is(answer, {2'b11, NODE_ADDRESS}, 8'h01, 8'h00, 8'h5A, 8'h3C) || latency > 16)
      fail($sformatf("in scan mode the write of VELOCITY_PRESET is answered %h %h %h %h %h after %0d cycles",
                     answer[0], answer[1], answer[2], answer[3], answer[4], latency));
    request = '{{2'b10, NODE_ADDRESS}, 8'h01, 8'h00, 8'h00, 8'h00};
    scan_exchange(request, answer, latency);
    if (!packet_is(answer, {2'b11, NODE_ADDRESS}, 8'h01, 8'h00, 8'h5A, 8'h3C) || latency > 16)
      fail($sformatf("in scan mode VELOCITY_PRESET reads as %h %h %h %h %h after %0d cycles", answer[0], answer[1],
                     answer[2], answer[3], answer[4], latency));
    request = '{{2'b10, NODE_ADDRESS}, 8'h02, 8'h01, 8'h00, 8'h00};
    scan_exchange(request, answer, latency);
    if (answer[0] != {2'b11, NODE_ADDRESS} || answer[1] != 8'h02 || answer[2] != 8'h01 || latency > 16)
      fail($sformatf("in scan mode COLUMNS_SENT is answered %h %h %h after %0d cycles", answer[0], answer[1],
                     answer[2], latency));

    if (scan_phase_changes < 10)
      fail($sformatf("det_phase of track 0 changed %0d times in scan mode with det_error at 5", scan_phase_changes));
    note($sformatf("scan mode: det_phase of track 0 changed %0d times", scan_phase_changes));
    scan_watch = 1'b0;
    scan_restarts();
  endtask

  // rst_trk_n pulsed in shift mode with the hold on clk_leg, and shift mode left soon after the release
  // clk_scan is first moved onto the clk_ring edges, so that the hold's clock runs on unchanged through the exit. The
  // exit comes 19.2 ns after a clk_scan edge, while clk_scan is still high, so that the scan clock muxes give no rising
  // edge as they change over. One clk_scan edge lies between the release and the exit, so the clk_trk domain's own
  // reset synchronizer holds the domain in reset from the exit to the first clk_trk edge after it, and the first edge
  // seen at det_phase is the fifth after the exit.
  localparam int SCAN_PHASES = 8;
  localparam real SCAN_PULSE_NS = 56.0;
  localparam real SCAN_EXIT_AFTER_EDGE = 19.2;
  localparam int SCAN_LEAD_CYCLES = 10;

  int scan_exit_steps [SCAN_PHASES] = '{2, 11, 19, 28, 36, 45, 53, 62};
  bit scan_select = 1'b0;
  int scan_write_latency = 0;

  task automatic scan_write_select(bit legacy);
    logic [7:0] request [5];
    logic [7:0] answer [5];
    int latency;
    request = '{{2'b01, NODE_ADDRESS}, 8'h00, 8'h01, 8'h00, {7'd0, legacy}};
    scan_exchange(request, answer, latency);
    if (!packet_is(answer, {2'b11, NODE_ADDRESS}, 8'h00, 8'h01, 8'h00, {7'd0, legacy}))
      case_fault(FAULT_RING, $sformatf("in shift mode the write of CLOCK_SELECT is answered %h %h %h %h %h", answer[0],
                                       answer[1], answer[2], answer[3], answer[4]));
    else
      scan_write_latency = latency;
    scan_select = legacy;
  endtask

  task automatic scan_restart(int phase, int change);
    real exit_at;
    real release_at;
    real write_edge;
    real write_start;
    real change_at;
    real return_by;
    real watch_from;
    real watch_to;
    real nat [$];
    int first_seen;
    bit answered;
    string label;
    string text;
    case_faults.delete();
    case_kinds = 0;

    // clk_trk on clk_leg through the hold
    if (!scan_select) begin
      scan_write_select(1'b1);
      repeat (SELECT_START_RING_CYCLES) @(posedge clk_scan);
    end

    // held low, rst_ring_n takes effect at the exit
    rst_ring_n = change != CHANGE_RING_RESET;

    @(posedge clk_scan);
    exit_at = scan_rise + SCAN_LEAD_CYCLES * SCAN_PERIOD + SCAN_EXIT_AFTER_EDGE;
    release_at = exit_at - SCAN_EXIT_AFTER_EDGE - PHASE_GRID * scan_exit_steps[phase];
    label = $sformatf("%s, shift mode left %0.3f ns after the release, clk_nat %0.3f ns and clk_leg %0.3f ns after it",
                      change == CHANGE_NONE ? string'("CLOCK_SELECT [0] held at 1") : change_name(change),
                      exit_at - release_at, phase_native(phase), phase_legacy(phase));
    pad_phase(release_at, phase_native(phase), phase_legacy(phase));
    change_at = -1.0;
    return_by = 0.0;
    answered = 1'b1;

    // a write of 0 taken at the first clk_scan edge after the release
    if (change == CHANGE_WRITE) begin
      write_edge = exit_at - SCAN_EXIT_AFTER_EDGE;
      write_start = write_edge - (5 + scan_write_latency) * SCAN_PERIOD - 1.0;
      if (write_start < $realtime)
        case_fault(FAULT_RING, $sformatf("the write for the clk_scan edge at %0.3f ns had to start at %0.3f ns, before %0.3f ns",
                                         write_edge, write_start, $realtime));
      answered = 1'b0;
      fork
        begin
          if (write_start > $realtime)
            #(write_start - $realtime);
          scan_write_select(1'b0);
          if (response_rise < write_edge - 0.001 || response_rise > write_edge + 0.001)
            case_fault(FAULT_RING, $sformatf("the write of 0 was taken at %0.3f ns, not at %0.3f ns", response_rise,
                                             write_edge));
          answered = 1'b1;
        end
      join_none
      change_at = write_edge;
      return_by = change_at + SWITCH_CYCLES_MAX * legacy_period;
    end

    #(release_at - SCAN_PULSE_NS - $realtime);
    rst_trk_n = 1'b0;
    #(SCAN_PULSE_NS - 1.0);
    det_error[8 * PROBE_TRACK +: 8] = RAMP_ERROR;
    select_watch_start(watch_from);
    phase_ignored = 1'b1;
    switch_watch = 1'b1;
    #(release_at - $realtime);
    rst_trk_n = 1'b1;

    // det_phase is watched from the reset that the exit gives the clk_trk domain
    #(exit_at - $realtime);
    scan_mode = 1'b0;
    if (change == CHANGE_RING_RESET) begin
      change_at = $realtime;
      return_by = change_at + ring_period + SWITCH_CYCLES_MAX * legacy_period;
      scan_select = 1'b0;
    end
    #0.05;
    phase_ignored = 1'b0;
    ramp_start();
    if (change == CHANGE_RING_RESET) begin
      @(posedge clk_ring);
      #1.5;
      rst_ring_n = 1'b1;
    end
    watch_to = release_at + SELECT_START_RING_CYCLES * ring_period + (SWITCH_CYCLES_MAX + 20) * legacy_period;
    #(watch_to - $realtime);
    wait (answered);
    switch_watch = 1'b0;
    ramp_watch = 1'b0;
    foreach (switch_nat[index])
      if (switch_nat[index] > release_at)
        nat.push_back(switch_nat[index]);
    first_seen = 4;
    while (first_seen < nat.size() && nat[first_seen] < exit_at)
      first_seen++;
    judge_late(1'b1, change_at, change == CHANGE_NONE, return_by, release_at, watch_to - 1.0, text, first_seen + 4);
    report_select(label, $sformatf("rst_trk_n released at %0.3f ns, shift mode left at %0.3f ns, %s", release_at,
                                   exit_at, text));
    group_count(label);

    // back to shift mode
    @(posedge clk_scan);
    #5.0;
    scan_mode = 1'b1;
  endtask

  task automatic scan_restarts();
    @(posedge clk_ring);
    #1;
    scan_stretch = wrap(ring_rise - scan_rise, SCAN_PERIOD);
    repeat (2) @(posedge clk_ring);
    #1;
    if (scan_rise < ring_rise - 0.0005 || scan_rise > ring_rise + 0.0005)
      fail($sformatf("clk_scan rose at %0.3f ns, not with clk_ring at %0.3f ns", scan_rise, ring_rise));
    group_clear();

    // CLOCK_SELECT [0] set to 1 and rst_trk_n released in shift mode
    case_faults.delete();
    case_kinds = 0;
    scan_write_select(1'b1);
    if (case_kinds != 0)
      fail(case_faults[0]);
    rst_trk_n = 1'b1;
    repeat (SELECT_START_RING_CYCLES) @(posedge clk_scan);

    for (int phase = 0; phase < SCAN_PHASES; phase++)
      for (int change = CHANGE_NONE; change <= CHANGE_RING_RESET; change++)
        scan_restart(phase, change);
    group_report("scan restart");
  endtask

  task automatic finish_test();
    int pending;
    if (!scan_phase)
      trk_wait(200);
    pending = 0;
    for (int track = 0; track < TRACKS; track++)
      foreach (models[track].returns[index])
        if (models[track].returns[index].pending && models[track].returns[index].time_return < $realtime - 30000.0
            && !window_last[track] && models[track].state == LOCKED) begin
          fail($sformatf("track %0d sent no unerased column after its return at %0.1f ns", track,
                         models[track].returns[index].time_return));
          pending++;
        end
    $display("summary: %0d columns checked, %0d words unerased, %0d erased, %0d label jumps, %0d ring packets",
             columns_checked, unerased_words, erased_words, jumps_seen, ring_packets);
    if (misaligned_words > 0)
      $display("summary: %0d words written shifted after a bit slip were sent unerased", misaligned_words);
    $display("summary: det_locked latencies %p, INTERVALS candidates %p", lock_latency, estimator.candidate);
    if (relocks_measured > 0)
      $display("summary: %0d relocks measured, longest %0d bits from the return to the first unerased column",
               relocks_measured, relock_worst);
    if (test_name == "workload") begin
      $display("FIGURE column_cycles %0.3f", column_cycles_figure);
      $display("FIGURE track_bits_per_clock %0.3f", track_bits_figure);
    end
    if (test_name == "dropout_phases")
      $display("FIGURE relock_bits %0d", relock_worst);
    if (columns_checked == 0)
      fail("no column was sent");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    random = new(1);
    case (test_name)
      "workload": test_workload();
      "legacy": test_legacy();
      "ready_random": test_ready_random();
      "dropout_phases": test_dropouts();
      "skew_window": test_window();
      "reacquire": test_reacquire(7, 3, 2);
      "relock_edge": test_reacquire(5, 4, 1);
      "overrun": test_overrun();
      "all_dropout": test_all_dropout();
      "reset_trk": begin
        test_reset_trk();
        test_clock_start();
      end
      "reset_fmt": test_reset_fmt();
      "ring": test_ring();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

  initial begin
    string run;
    if (!$value$plusargs("watchdog_ns=%f", watchdog_ns))
      watchdog_ns = $value$plusargs("test=%s", run) && run == "legacy" ? 3000000.0 : 800000.0;
    watchdog_at = watchdog_ns;
    while ($realtime < watchdog_at)
      #(watchdog_at - $realtime);
    $display("BENCH ERROR at %0.1f ns: watchdog, the run did not finish", $realtime);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
