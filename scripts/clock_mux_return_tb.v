`timescale 1ns/1ps

module clock_mux_return_tb;

  localparam real NATIVE_HALF = 3.75;
  localparam real LEGACY_HALF = 5.0;
  localparam real RING_PERIOD = 40.0;
  localparam real MIN_PULSE = 3.75;
  localparam real SWITCH_LIMIT = 80.0;
  localparam real SETTLE_LIMIT = 80.0;
  localparam real OBSERVE = 400.0;
  localparam real ROUNDING = 0.001;
  localparam real NONE = 1.0e9;
  localparam integer MAX_TRAINS = 32;

  // case timing from the first clk_nat edge of the case
  // Every change lies 0.1 ns off the 0.25 ns grid of clk_nat and the clk_leg phases 0.05 ns off it, so no select
  // change or ring edge meets a pad clock edge in the same time step.
  localparam real RELEASE_AT = 60.1;
  localparam real CHANGE_AT = 330.0;
  localparam real OFFSET_FIRST = 0.1;
  localparam real OFFSET_STEP = 1.75;
  localparam real PHASE_FIRST = 0.3;
  // clk_nat and clk_leg edges meet on a grid of 1.25 ns, so the phases step by 1.5 ns to change the closest
  // approach of their edges as well.
  localparam real PHASE_STEP = 1.5;
  // The review's case has the write at a clk_nat rise and the ring reset at a clk_leg rise 21.5 ns later. Each comes
  // 0.05 ns after its edge here, so the synchronizers take the select at the same edges as in the review.
  localparam real REVIEW_PHASE = 1.5;
  localparam real REVIEW_OFFSET = 0.05;
  localparam real REVIEW_RETURN = 21.5;
  // The ring needs many cycles after a reset before it can write, so this short reset is harsher than any real one.
  localparam real RESET_WIDTH = 0.25;

  reg clk_nat = 1'b0;
  reg clk_leg = 1'b0;
  reg clk_ring = 1'b0;
  reg clk_scan = 1'b0;
  reg reset_n = 1'b0;
  reg ring_reset_n = 1'b1;
  reg scan_mode = 1'b0;
  reg write_strobe = 1'b0;
  reg write_value = 1'b0;
  reg select_register = 1'b0;
  wire mux_select;
  wire clk_trk;
  wire clk_merge;
  wire nat_gated;
  wire leg_gated;

  // CLOCK_SELECT [0] as the ring holds it
  always @(posedge clk_ring or negedge ring_reset_n) begin
    if (!ring_reset_n) select_register <= 1'b0;
    else if (write_strobe) select_register <= write_value;
  end

`ifdef SELECT_HOLD
  // held form
  // u_select_hold takes the ring register's next value on clk_ring and drives the mux's select itself.
  wire select_next = ring_reset_n && (write_strobe ? write_value : select_register);

  clock_mux_cut dut (
    .clk_nat       (clk_nat),
    .clk_leg       (clk_leg),
    .reset_n       (reset_n),
    .select_next   (select_next),
    .clk_ring      (clk_ring),
    .scan_mode     (scan_mode),
    .clk_scan      (clk_scan),
    .clk_trk       (clk_trk),
`ifdef CLOCK_MUX_SDF
    .clk_merge     (clk_merge),
`endif
    .nat_gated     (nat_gated),
    .leg_gated     (leg_gated),
    .select_legacy (mux_select)
  );
`else
  clock_mux_cut dut (
    .clk_nat       (clk_nat),
    .clk_leg       (clk_leg),
    .reset_n       (reset_n),
    .select_legacy (select_register),
    .scan_mode     (scan_mode),
    .clk_scan      (clk_scan),
    .clk_trk       (clk_trk),
`ifdef CLOCK_MUX_SDF
    .clk_merge     (clk_merge),
`endif
    .nat_gated     (nat_gated),
    .leg_gated     (leg_gated)
  );
  assign mux_select = select_register;
`endif

  // timed form
  // clk_trk is observed at the scan mux output or, with +observe=merge, at the merge gate's output. Each edge is
  // traced to the pad clock edge that came sta's delay before it, within path_margin.
  real min_pulse;
  real path_margin;
  real native_rise;
  real native_fall;
  real legacy_rise;
  real legacy_fall;
  reg at_merge = 1'b0;
  string observed_at;
  wire observed = at_merge ? clk_merge : clk_trk;

`ifdef CLOCK_MUX_SDF
  initial $sdf_annotate(`CLOCK_MUX_SDF, dut);
`endif

  initial begin
    if (!$value$plusargs("observe=%s", observed_at)) observed_at = "scan";
    at_merge = observed_at == "merge";
    if (!$value$plusargs("min_pulse=%f", min_pulse)) min_pulse = MIN_PULSE;
    if (!$value$plusargs("path_margin=%f", path_margin)) path_margin = ROUNDING;
    if (!$value$plusargs("native_rise=%f", native_rise)) native_rise = 0.0;
    if (!$value$plusargs("native_fall=%f", native_fall)) native_fall = 0.0;
    if (!$value$plusargs("legacy_rise=%f", legacy_rise)) legacy_rise = 0.0;
    if (!$value$plusargs("legacy_fall=%f", legacy_fall)) legacy_fall = 0.0;
  end

  // pad and ring clocks
  // clk_nat runs throughout. clk_leg and clk_ring stop while the mux is in reset and restart at the phases of
  // the next case.
  reg legacy_run = 1'b0;
  reg ring_run = 1'b0;
  realtime legacy_start = 0.0;
  realtime ring_start = 0.0;

  initial begin
    forever begin
      clk_nat = 1'b1;
      #(NATIVE_HALF);
      clk_nat = 1'b0;
      #(NATIVE_HALF);
    end
  end

  always #20.0 clk_scan = ~clk_scan;

  initial begin
    forever begin
      clk_leg = 1'b0;
      wait (legacy_run);
      #(legacy_start - $realtime);
      while (legacy_run) begin
        clk_leg = 1'b1;
        #(LEGACY_HALF);
        clk_leg = 1'b0;
        #(LEGACY_HALF);
      end
    end
  end

  initial begin
    forever begin
      clk_ring = 1'b0;
      wait (ring_run);
      #(ring_start - $realtime);
      while (ring_run) begin
        clk_ring = 1'b1;
        #(RING_PERIOD / 2.0);
        clk_ring = 1'b0;
        #(RING_PERIOD / 2.0);
      end
    end
  end

  realtime native_rose = -100.0;
  realtime native_fell = -100.0;
  realtime legacy_rose = -100.0;
  realtime legacy_fell = -100.0;

  always @(posedge clk_nat) native_rose = $realtime;
  always @(negedge clk_nat) native_fell = $realtime;
  always @(posedge clk_leg) legacy_rose = $realtime;
  always @(negedge clk_leg) legacy_fell = $realtime;

  // case state
  reg live = 1'b0;
  realtime released = 0.0;
  realtime change_time = 0.0;
  realtime return_time = 0.0;

  realtime high_width;
  realtime high_at;
  realtime low_width;
  realtime low_at;
  integer unexplained;
  realtime unexplained_at;
  integer unknown_level;
  realtime last_rise;
  realtime last_fall;
  integer run_source;
  realtime run_start;
  realtime run_rise;

  reg pending;
  reg target;
  realtime switch_start;
  realtime last_change;
  realtime slowest_switch;
  integer changes;
  integer cancelled;
  integer slow_switches;

  integer trains [0:1];
  realtime train_open [0:2*MAX_TRAINS-1];
  realtime train_close [0:2*MAX_TRAINS-1];
  realtime gate_rose [0:1];

  task clear_case;
    begin
      high_width = NONE;
      high_at = 0.0;
      low_width = NONE;
      low_at = 0.0;
      unexplained = 0;
      unexplained_at = 0.0;
      unknown_level = 0;
      last_rise = -100.0;
      last_fall = -100.0;
      run_source = 2;
      run_start = 0.0;
      run_rise = 0.0;
      pending = 1'b0;
      target = 1'b0;
      switch_start = 0.0;
      last_change = 0.0;
      slowest_switch = 0.0;
      changes = 0;
      cancelled = 0;
      slow_switches = 0;
      trains[0] = 0;
      trains[1] = 0;
      gate_rose[0] = -100.0;
      gate_rose[1] = -100.0;
    end
  endtask

  // edges as seen after the active region, so that the pad clock edges of the same step are already recorded
  reg trk_seen = 1'b0;
  reg nat_seen = 1'b0;
  reg leg_seen = 1'b0;

  always @(observed) trk_seen <= observed;
  always @(nat_gated) nat_seen <= nat_gated;
  always @(leg_gated) leg_seen <= leg_gated;

  function from_edge(input realtime when, input real delay);
    from_edge = $realtime - when - delay < path_margin && $realtime - when - delay > -path_margin;
  endfunction

  always @(trk_seen) begin
    if (live && trk_seen !== 1'b0 && trk_seen !== 1'b1) unknown_level = unknown_level + 1;
  end

  always @(posedge trk_seen) begin : rise
    integer source;
    if (live) begin
      if (last_fall > released && $realtime - last_fall < low_width) begin
        low_width = $realtime - last_fall;
        low_at = $realtime;
      end
      source = from_edge(legacy_rose, legacy_rise) ? 1 : from_edge(native_rose, native_rise) ? 0 : 2;
      if (source == 2) begin
        if (unexplained == 0) unexplained_at = $realtime;
        unexplained = unexplained + 1;
      end else begin
        if (source != run_source) begin
          run_source = source;
          run_start = $realtime;
        end
        run_rise = $realtime;
        if (pending && source == target) begin
          pending = 1'b0;
          if ($realtime - switch_start > slowest_switch) slowest_switch = $realtime - switch_start;
        end
      end
    end
    last_rise = $realtime;
  end

  always @(negedge trk_seen) begin
    if (live) begin
      if (last_rise > released && $realtime - last_rise < high_width) begin
        high_width = $realtime - last_rise;
        high_at = $realtime;
      end
      if (!from_edge(native_fell, native_fall) && !from_edge(legacy_fell, legacy_fall)) begin
        if (unexplained == 0) unexplained_at = $realtime;
        unexplained = unexplained + 1;
      end
    end
    last_fall = $realtime;
  end

  // switches at the mux's select
  // A switch that the next change overtakes is counted as cancelled, unless it had already run over the limit.
  always @(mux_select) begin
    if (live) begin
      if (pending) begin
        if ($realtime - switch_start > SWITCH_LIMIT) slow_switches = slow_switches + 1;
        else cancelled = cancelled + 1;
      end
      pending = 1'b1;
      target = mux_select;
      switch_start = $realtime;
      last_change = $realtime;
      changes = changes + 1;
    end
  end

  // gate openings from the gated clocks
  // A run of gated pulses one period apart counts as open from the falling edge before its first pulse, where the
  // enable flop changes and the open latch passes it, to the fall of its last pulse.
  task gate_edge(input integer gate, input reg rising);
    integer slot;
    real period;
    begin
      period = gate ? 2.0 * LEGACY_HALF : 2.0 * NATIVE_HALF;
      slot = gate * MAX_TRAINS + trains[gate] - 1;
      if (rising) begin
        if (trains[gate] == 0 || $realtime - gate_rose[gate] > period + ROUNDING) begin
          if (trains[gate] < MAX_TRAINS) begin
            trains[gate] = trains[gate] + 1;
            slot = slot + 1;
          end
          train_open[slot] = $realtime - period / 2.0;
        end
        train_close[slot] = NONE;
        gate_rose[gate] = $realtime;
      end else if (trains[gate] > 0) begin
        train_close[slot] = $realtime;
      end
    end
  endtask

  always @(posedge nat_seen) if (live) gate_edge(0, 1'b1);
  always @(negedge nat_seen) if (live) gate_edge(0, 1'b0);
  always @(posedge leg_seen) if (live) gate_edge(1, 1'b1);
  always @(negedge leg_seen) if (live) gate_edge(1, 1'b0);

  // stimulus
  task automatic write_at(input realtime when, input reg value);
    begin
      #(when - 1.0 - $realtime);
      write_value = value;
      write_strobe = 1'b1;
      #(when + 1.0 - $realtime);
      write_strobe = 1'b0;
    end
  endtask

  task automatic ring_reset_at(input realtime when);
    begin
      #(when - $realtime);
      ring_reset_n = 1'b0;
      #(RESET_WIDTH);
      ring_reset_n = 1'b1;
    end
  endtask

  // Direction 0 writes 1 and then resets the ring. Direction 1 resets the ring from 1 and then writes 1.
  realtime case_start;
  realtime ring_edge;

  task run_case(input integer direction, input real phase, input real offset, input real after);
    begin
      live = 1'b0;
      reset_n = 1'b0;
      legacy_run = 1'b0;
      ring_run = 1'b0;
      ring_reset_n = 1'b0;
      #1;
      ring_reset_n = 1'b1;

      case_start = 30.0 * $ceil(($realtime + 45.0) / 30.0);
      change_time = case_start + CHANGE_AT + offset;
      return_time = change_time + after;
      ring_edge = direction ? return_time : change_time;
      ring_start = ring_edge - RING_PERIOD * $floor((ring_edge - case_start) / RING_PERIOD);
      legacy_start = case_start + phase;
      #(case_start - 2.0 - $realtime);
      legacy_run = 1'b1;
      ring_run = 1'b1;
      if (direction) write_at(ring_start, 1'b1);

      #(case_start + RELEASE_AT - $realtime);
      clear_case;
      reset_n = 1'b1;
      released = $realtime;
      live = 1'b1;

      fork
        if (direction) ring_reset_at(change_time);
        else write_at(change_time, 1'b1);
        if (direction) write_at(return_time, 1'b1);
        else ring_reset_at(return_time);
      join

      #(return_time + OBSERVE - $realtime);
      live = 1'b0;
    end
  endtask

  // case verdict
  reg [4:0] faults;
  realtime overlap_open;
  realtime overlap_close;
  realtime settle;
  reg final_select;

  localparam integer PULSE = 0;
  localparam integer EDGE = 1;
  localparam integer SETTLE = 2;
  localparam integer SWITCH = 3;
  localparam integer GATES = 4;

  task judge_case;
    integer native;
    integer legacy;
    realtime open;
    realtime close;
    realtime reference;
    begin
      faults = 5'b0;
      final_select = select_register;

      if (high_width < min_pulse - ROUNDING || low_width < min_pulse - ROUNDING) faults[PULSE] = 1'b1;
      if (unexplained != 0 || unknown_level != 0) faults[EDGE] = 1'b1;

      // settled when the last run of clk_trk edges comes from the final clock and is still running
      reference = changes > 0 ? last_change : return_time;
      settle = run_start > reference ? run_start - reference : 0.0;
      if (run_source != final_select || mux_select !== final_select || settle > SETTLE_LIMIT
          || $realtime - run_rise > 2.0 * (final_select ? 2.0 * LEGACY_HALF : 2.0 * NATIVE_HALF))
        faults[SETTLE] = 1'b1;

      if (slow_switches != 0 || slowest_switch > SWITCH_LIMIT || (pending && $realtime - switch_start > SWITCH_LIMIT))
        faults[SWITCH] = 1'b1;
`ifdef SELECT_HOLD
      // the hold must keep the mux's select until the switch is complete
      if (cancelled != 0) faults[SWITCH] = 1'b1;
`endif

      overlap_open = NONE;
      overlap_close = NONE;
      for (native = 0; native < trains[0]; native = native + 1) begin
        for (legacy = 0; legacy < trains[1]; legacy = legacy + 1) begin
          open = train_open[native] > train_open[MAX_TRAINS + legacy] ? train_open[native]
                                                                      : train_open[MAX_TRAINS + legacy];
          close = train_close[native] < train_close[MAX_TRAINS + legacy] ? train_close[native]
                                                                         : train_close[MAX_TRAINS + legacy];
          if (open < close && open < overlap_open) begin
            overlap_open = open;
            overlap_close = close;
          end
        end
      end
      if (overlap_open < NONE) faults[GATES] = 1'b1;
    end
  endtask

  function string fault_list(input reg [4:0] found);
    string words;
    begin
      words = "";
      if (found[GATES]) words = {words, ", both gates open at once"};
      if (found[PULSE]) words = {words, $sformatf(", a pulse under %0.2f ns", min_pulse)};
      if (found[EDGE]) words = {words, ", an edge without a pad clock edge"};
      if (found[SETTLE]) words = {words, ", not settled on the final select"};
      if (found[SWITCH]) words = {words, ", a switch unfinished within eight clk_leg cycles"};
      fault_list = words.substr(2, words.len() - 1);
    end
  endfunction

  task show_case(input string title, input integer direction, input real phase, input real offset, input real after);
    begin
      $display("%0s: %0s, clk_leg %0.3f ns after clk_nat, select change %0.3f ns after a clk_nat rise, return %0.3f ns after it",
               title, direction ? "to clk_nat and back to 1" : "to clk_leg and back to 0", phase, offset, after);
      if (overlap_open < NONE)
        $display("  both gates open from %0.3f to %0.3f ns after the select change", overlap_open - change_time,
                 overlap_close - change_time);
      else
        $display("  the gates were never open at once");
      $display("  narrowest high pulse %0.3f ns ending at %0.3f ns, narrowest low pulse %0.3f ns ending at %0.3f ns, from the select change",
               high_width, high_at - change_time, low_width, low_at - change_time);
      $display("  edges with no pad clock edge: %0d%0s, unknown levels: %0d", unexplained,
               unexplained ? $sformatf(" (first %0.3f ns after the select change)", unexplained_at - change_time) : "",
               unknown_level);
      $display("  select changes at the mux: %0d, cancelled switches: %0d, slowest completed switch %0.3f ns, %0s",
               changes, cancelled, slowest_switch,
               slow_switches || pending ? "a switch over the limit or unfinished" : "none over the limit");
      $display("  final select %0d, mux select %0d, clk_trk on %0s from %0.3f ns after the last select change",
               final_select, mux_select, run_source == 0 ? "clk_nat" : run_source == 1 ? "clk_leg" : "no clock", settle);
      if (faults == 0) $display("  pass");
      else $display("  FAIL %0s", fault_list(faults));
    end
  endtask

  // sweep
  integer phases;
  real step;
  real last;
  integer direction;
  integer phase_index;
  integer offsets;
  integer returns;
  integer case_index;
  real offset;
  integer failed;
  integer group_cases;
  integer group_failed;
  integer kinds [0:4];
  integer kind;
  integer total;
  integer total_failed;
  real phase;
  real after;
  real narrowest;
  real first_fail;
  real last_fail;
  reg have_first;
  string first_reason;
  string review_reason;
  string verdict;

  // narrowest pulses and gate overlaps over all cases
  real all_high;
  real all_low;
  string all_high_case;
  string all_low_case;
  integer overlaps;

  task tally(input integer direction, input real phase, input real offset, input real after);
    string title;
    begin
      title = $sformatf("%0s, clk_leg %0.2f ns after clk_nat, change %0.2f ns after clk_nat, return after %0.1f ns",
                        direction ? "to clk_nat" : "to clk_leg", phase, offset, after);
      if (high_width < all_high) begin
        all_high = high_width;
        all_high_case = $sformatf("%0s, ending %0.3f ns after the change", title, high_at - change_time);
      end
      if (low_width < all_low) begin
        all_low = low_width;
        all_low_case = $sformatf("%0s, ending %0.3f ns after the change", title, low_at - change_time);
      end
      if (faults[GATES]) overlaps = overlaps + 1;
    end
  endtask

  initial begin
    if (!$value$plusargs("phases=%d", phases)) phases = 8;
    if (!$value$plusargs("step=%f", step)) step = 0.5;
    if (!$value$plusargs("last=%f", last)) last = 70.0;
    if (!$value$plusargs("offsets=%d", offsets)) offsets = 4;
    returns = $rtoi(last / step + ROUNDING) + 1;
    $display("sweep: returns 0 to %0.1f ns after the select change in steps of %0.2f ns, select changes %0d times %0.2f ns apart from %0.2f ns after a clk_nat rise, clk_leg at %0d phases %0.2f ns apart from %0.2f ns after clk_nat, modulo its period",
             last, step, offsets, OFFSET_STEP, OFFSET_FIRST, phases, PHASE_STEP, PHASE_FIRST);
    total = 0;
    total_failed = 0;
    have_first = 1'b0;
    all_high = NONE;
    all_low = NONE;
    all_high_case = "";
    all_low_case = "";
    overlaps = 0;

    // the review's case
    run_case(0, REVIEW_PHASE, REVIEW_OFFSET, REVIEW_RETURN);
    judge_case;
    show_case("review case", 0, REVIEW_PHASE, REVIEW_OFFSET, REVIEW_RETURN);
    tally(0, REVIEW_PHASE, REVIEW_OFFSET, REVIEW_RETURN);
    total = total + 1;
    review_reason = "";
    if (faults != 0) begin
      total_failed = total_failed + 1;
      review_reason = $sformatf("the review case with %0s (narrowest pulse %0.3f ns); ", fault_list(faults),
                                low_width < high_width ? low_width : high_width);
    end

    for (direction = 0; direction < 2; direction = direction + 1) begin
      for (phase_index = 0; phase_index < phases; phase_index = phase_index + 1) begin
        phase = PHASE_FIRST + PHASE_STEP * phase_index;
        phase = phase - 2.0 * LEGACY_HALF * $floor(phase / (2.0 * LEGACY_HALF));
        group_cases = 0;
        group_failed = 0;
        narrowest = NONE;
        first_fail = NONE;
        last_fail = -1.0;
        for (kind = 0; kind < 5; kind = kind + 1) kinds[kind] = 0;
        for (case_index = 0; case_index < offsets * returns; case_index = case_index + 1) begin
          offset = OFFSET_FIRST + OFFSET_STEP * (case_index / returns);
          after = (case_index % returns) * step;
          run_case(direction, phase, offset, after);
          judge_case;
          tally(direction, phase, offset, after);
          group_cases = group_cases + 1;
          if (high_width < narrowest) narrowest = high_width;
          if (low_width < narrowest) narrowest = low_width;
          if (faults != 0) begin
            group_failed = group_failed + 1;
            for (kind = 0; kind < 5; kind = kind + 1) kinds[kind] = kinds[kind] + faults[kind];
            if (after < first_fail) first_fail = after;
            if (after > last_fail) last_fail = after;
            if (!have_first) begin
              have_first = 1'b1;
              show_case("first failing case", direction, phase, offset, after);
              first_reason = $sformatf("first of the sweep %0s, clk_leg %0.2f ns after clk_nat, change %0.2f ns after clk_nat, return after %0.1f ns, with %0s",
                                       direction ? "to clk_nat" : "to clk_leg", phase, offset, after, fault_list(faults));
            end
          end
        end
        if (group_failed == 0)
          $display("%0s, clk_leg %0.2f ns after clk_nat: %0d cases, none failed, narrowest pulse %0.3f ns",
                   direction ? "to clk_nat and back to 1" : "to clk_leg and back to 0", phase, group_cases, narrowest);
        else
          $display("%0s, clk_leg %0.2f ns after clk_nat: %0d cases, %0d failed (returns %0.1f to %0.1f ns; gates %0d, pulse %0d, edge %0d, settle %0d, switch %0d), narrowest pulse %0.3f ns",
                   direction ? "to clk_nat and back to 1" : "to clk_leg and back to 0", phase, group_cases, group_failed,
                   first_fail, last_fail, kinds[GATES], kinds[PULSE], kinds[EDGE], kinds[SETTLE], kinds[SWITCH],
                   narrowest);
        total = total + group_cases;
        total_failed = total_failed + group_failed;
      end
    end

    $display("cases: %0d, failed: %0d", total, total_failed);
    $display("narrowest high pulse %0.3f ns: %0s", all_high, all_high_case);
    $display("narrowest low pulse %0.3f ns: %0s", all_low, all_low_case);
    $display("cases with both gates open at once: %0d", overlaps);
    if (total_failed == 0) begin
      $display("CHECK clock-mux-return PASS");
      $finish(0);
    end
    if (!have_first) first_reason = "none in the sweep";
    verdict = $sformatf("%0d of %0d cases failed: %0s%0s", total_failed, total, review_reason, first_reason);
    $display("CHECK clock-mux-return FAIL %0s", verdict);
    $finish(1);
  end

endmodule
