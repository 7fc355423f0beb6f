`timescale 1ns/1ps

module clock_start_tb;

  localparam real NATIVE_HALF = 3.75;
  localparam real LEGACY_HALF = 5.0;
  localparam real RING_PERIOD = 40.0;
  localparam real MIN_PULSE = 3.75;
  localparam real ROUNDING = 0.001;
  localparam real PERIOD_TOLERANCE = 0.01;
  localparam real NONE = 1.0e9;
  // clk_trk is judged from the release until the late clock has run this many cycles, and it must run on the
  // final select's clock for the last FINAL_CYCLES of them.
  localparam integer OBSERVE_CYCLES = 80;
  localparam integer FINAL_CYCLES = 8;
  localparam real WRITE_OBSERVE = 600.0;

  // case timing
  // clk_nat and clk_leg edges lie on a 1.25 ns grid from the running clock's first edge. The release, the ring
  // edges and the late clock's start are placed off that grid and off each other (0.05 ns at the closest), so no
  // two of them meet in one time step of the zero-delay run.
  localparam real RELEASE_AT = 60.0;
  localparam real RELEASE_FIRST = 0.1;
  localparam real RELEASE_STEP = 1.6;
  localparam real RING_FIRST = 0.55;
  localparam real RING_STEP = 6.65;
  localparam real EDGE_OFFSET = 0.3;
  localparam real LONG_WAIT = 5000.3;

  reg clk_nat = 1'b0;
  reg clk_leg = 1'b0;
  reg clk_ring = 1'b0;
  reg clk_scan = 1'b0;
  reg reset_n = 1'b0;
  reg scan_mode = 1'b0;
  reg write_strobe = 1'b0;
  reg write_value = 1'b0;
  reg select_register = 1'b0;
  wire mux_select;
  wire clk_trk;
  wire clk_merge;
  wire nat_gated;
  wire leg_gated;
  wire nat_enable;
  wire leg_enable;

  // CLOCK_SELECT [0] as the ring holds it
  always @(posedge clk_ring) begin
    if (write_strobe) select_register <= write_value;
  end

`ifdef SELECT_HOLD
  wire select_next = write_strobe ? write_value : select_register;

  clock_mux_cut dut (
    .clk_nat       (clk_nat),
    .clk_leg       (clk_leg),
    .reset_n       (reset_n),
    .select_next   (select_next),
    .clk_ring      (clk_ring),
    .scan_mode     (scan_mode),
    .clk_scan      (clk_scan),
    .clk_trk       (clk_trk),
    .clk_merge     (clk_merge),
    .nat_gated     (nat_gated),
    .leg_gated     (leg_gated),
    .nat_enable    (nat_enable),
    .leg_enable    (leg_enable),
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
    .clk_merge     (clk_merge),
    .nat_gated     (nat_gated),
    .leg_gated     (leg_gated),
    .nat_enable    (nat_enable),
    .leg_enable    (leg_enable)
  );
  assign mux_select = select_register;
`endif

`ifdef CLOCK_MUX_SDF
  initial $sdf_annotate(`CLOCK_MUX_SDF, dut);
`endif

  real min_pulse;

  initial begin
    if (!$value$plusargs("min_pulse=%f", min_pulse)) min_pulse = MIN_PULSE;
  end

  // clocks
  // Each clock stops at the end of its cycle when its run flag falls, and starts again with a rising edge at its
  // start time.
  reg native_run = 1'b0;
  reg legacy_run = 1'b0;
  reg ring_run = 1'b0;
  realtime native_start = 0.0;
  realtime legacy_start = 0.0;
  realtime ring_start = 0.0;
  realtime other_start = 0.0;

  initial begin
    forever begin
      clk_nat = 1'b0;
      wait (native_run);
      #(native_start - $realtime);
      while (native_run) begin
        clk_nat = 1'b1;
        #(NATIVE_HALF);
        clk_nat = 1'b0;
        #(NATIVE_HALF);
      end
    end
  end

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

  always #20.0 clk_scan = ~clk_scan;

  // case state
  reg live = 1'b0;
  realtime released = 0.0;
  realtime late_start = 0.0;
  real final_period = 0.0;
  reg final_select = 1'b0;

  // levels as seen after the active region, so that the edges of one time step are all recorded
  reg [1:0] place_seen = 2'b00;
  reg nat_seen = 1'b0;
  reg leg_seen = 1'b0;
  reg nat_enable_seen = 1'b0;
  reg leg_enable_seen = 1'b0;

  always @(clk_merge) place_seen[0] <= clk_merge;
  always @(clk_trk) place_seen[1] <= clk_trk;
  always @(nat_gated) nat_seen <= nat_gated;
  always @(leg_gated) leg_seen <= leg_gated;
  always @(nat_enable) nat_enable_seen <= nat_enable;
  always @(leg_enable) leg_enable_seen <= leg_enable;

  // pulses and the final run at each place (0 the merge gate, 1 the scan mux)
  realtime high_width [0:1];
  realtime low_width [0:1];
  realtime last_rise [0:1];
  realtime last_fall [0:1];
  realtime run_start [0:1];
  integer run_length [0:1];
  integer unknown_level;

  // overlaps: 0 the gated clocks both high, 1 the enables both 1
  reg overlapping [0:1];
  realtime overlap_first [0:1];
  realtime overlap_last [0:1];
  integer overlap_count [0:1];
  realtime gate_rose [0:1];

  task clear_case;
    integer index;
    begin
      for (index = 0; index < 2; index = index + 1) begin
        high_width[index] = NONE;
        low_width[index] = NONE;
        last_rise[index] = -NONE;
        last_fall[index] = -NONE;
        run_start[index] = NONE;
        run_length[index] = 0;
        overlapping[index] = 1'b0;
        overlap_first[index] = NONE;
        overlap_last[index] = -NONE;
        overlap_count[index] = 0;
        gate_rose[index] = -NONE;
      end
      unknown_level = 0;
    end
  endtask

  task place_edge(input integer place, input reg level);
    begin
      if (level === 1'b1) begin
        if (last_fall[place] > released && $realtime - last_fall[place] < low_width[place]) begin
          low_width[place] = $realtime - last_fall[place];
        end
        if ($realtime - last_rise[place] > final_period - PERIOD_TOLERANCE
            && $realtime - last_rise[place] < final_period + PERIOD_TOLERANCE) begin
          run_length[place] = run_length[place] + 1;
        end else begin
          run_start[place] = $realtime;
          run_length[place] = 0;
        end
        last_rise[place] = $realtime;
      end else if (level === 1'b0) begin
        if (last_rise[place] > released && $realtime - last_rise[place] < high_width[place]) begin
          high_width[place] = $realtime - last_rise[place];
        end
        last_fall[place] = $realtime;
      end else begin
        unknown_level = unknown_level + 1;
      end
    end
  endtask

  always @(place_seen[0]) if (live) place_edge(0, place_seen[0]);
  always @(place_seen[1]) if (live) place_edge(1, place_seen[1]);

  task overlap(input integer kind, input reg first, input reg second);
    begin
      if (first !== 1'b0 && first !== 1'b1 || second !== 1'b0 && second !== 1'b1) unknown_level = unknown_level + 1;
      if (first === 1'b1 && second === 1'b1) begin
        if (!overlapping[kind]) begin
          overlapping[kind] = 1'b1;
          overlap_count[kind] = overlap_count[kind] + 1;
          if (overlap_first[kind] == NONE) overlap_first[kind] = $realtime;
        end
      end else if (overlapping[kind]) begin
        overlapping[kind] = 1'b0;
        overlap_last[kind] = $realtime;
      end
    end
  endtask

  always @(nat_seen or leg_seen) if (live) overlap(0, nat_seen, leg_seen);
  always @(nat_enable_seen or leg_enable_seen) if (live) overlap(1, nat_enable_seen, leg_enable_seen);
  always @(posedge nat_seen) if (live) gate_rose[0] = $realtime;
  always @(posedge leg_seen) if (live) gate_rose[1] = $realtime;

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

  realtime case_start;
  realtime ring_first;
  realtime write_time;
  realtime case_end;

  // late: 0 clk_nat, 1 clk_leg. The late clock's first edge comes start_after from the release (reference 0), from
  // the hold's third clk_ring edge after the release (1) or from the write (2). write_edge: the clk_ring edge after
  // the release that takes a write of the other select, 0 for none. The other clock starts other_after from its
  // usual start, or from the write when both_late is set and it is absent at the release too.
  task run_case(input integer late, input reg select, input integer phase, input integer reference,
                input real start_after, input integer write_edge, input reg both_late, input real other_after);
    real late_period;
    begin
      live = 1'b0;
      reset_n = 1'b0;
      native_run = 1'b0;
      legacy_run = 1'b0;
      ring_run = 1'b0;
      write_strobe = 1'b0;
      select_register = select;

      case_start = 10.0 * $ceil(($realtime + 60.0) / 10.0);
      released = case_start + RELEASE_AT + RELEASE_FIRST + RELEASE_STEP * phase;
      ring_first = released + RING_FIRST + RING_STEP * phase;
      ring_start = ring_first - RING_PERIOD;
      write_time = write_edge ? ring_first + RING_PERIOD * (write_edge - 1) : 0.0;
      late_start = start_after + (reference == 2 ? write_time : reference == 1 ? ring_first + 2.0 * RING_PERIOD
                                                                                : released);
      other_start = other_after + (both_late ? write_time : case_start);
      native_start = late ? other_start : late_start;
      legacy_start = late ? late_start : other_start;
      late_period = late ? 2.0 * LEGACY_HALF : 2.0 * NATIVE_HALF;
      final_select = write_edge ? !select : select;
      final_period = final_select ? 2.0 * LEGACY_HALF : 2.0 * NATIVE_HALF;
      case_end = late_start + OBSERVE_CYCLES * late_period;
      if (write_edge && write_time + WRITE_OBSERVE > case_end) case_end = write_time + WRITE_OBSERVE;

      #(case_start - 2.0 - $realtime);
      native_run = 1'b1;
      legacy_run = 1'b1;
      ring_run = 1'b1;

      #(released - $realtime);
      clear_case;
      reset_n = 1'b1;
      live = 1'b1;

      if (write_edge) write_at(write_time, !select);
      #(case_end - $realtime);
      live = 1'b0;
    end
  endtask

  // case verdict
  localparam integer GATES = 0;
  localparam integer ENABLES = 1;
  localparam integer PULSE = 2;
  localparam integer UNKNOWN = 3;
  localparam integer FINAL = 4;

  reg [4:0] faults;
  real narrowest;
  string narrowest_where;

  task judge_case;
    integer place;
    integer kind;
    begin
      faults = 5'b0;
      narrowest = NONE;
      narrowest_where = "";
      for (place = 0; place < 2; place = place + 1) begin
        if (high_width[place] < narrowest) begin
          narrowest = high_width[place];
          narrowest_where = $sformatf("high at the %0s", place ? "scan mux" : "merge gate");
        end
        if (low_width[place] < narrowest) begin
          narrowest = low_width[place];
          narrowest_where = $sformatf("low at the %0s", place ? "scan mux" : "merge gate");
        end
        if (run_length[place] < FINAL_CYCLES || case_end - last_rise[place] > final_period + PERIOD_TOLERANCE)
          faults[FINAL] = 1'b1;
      end
      for (kind = 0; kind < 2; kind = kind + 1) begin
        if (overlapping[kind]) overlap_last[kind] = case_end;
      end
      if (narrowest < min_pulse - ROUNDING) faults[PULSE] = 1'b1;
      if (overlap_count[0] != 0) faults[GATES] = 1'b1;
      if (overlap_count[1] != 0) faults[ENABLES] = 1'b1;
      if (unknown_level != 0) faults[UNKNOWN] = 1'b1;
      if (mux_select !== final_select || case_end - gate_rose[final_select] > final_period + PERIOD_TOLERANCE
          || case_end - gate_rose[!final_select] < FINAL_CYCLES * final_period)
        faults[FINAL] = 1'b1;
    end
  endtask

  function string fault_list(input reg [4:0] found);
    string words;
    begin
      words = "";
      if (found[GATES]) words = {words, ", both gated clocks high at once"};
      if (found[ENABLES]) words = {words, ", both enables 1 at once"};
      if (found[PULSE]) words = {words, $sformatf(", a pulse under %0.2f ns", min_pulse)};
      if (found[UNKNOWN]) words = {words, ", an unknown level"};
      if (found[FINAL]) words = {words, ", clk_trk not running on the final select's clock"};
      fault_list = words.substr(2, words.len() - 1);
    end
  endfunction

  function string overlap_text(input integer kind);
    begin
      if (overlap_count[kind] == 0) overlap_text = "never";
      else if (overlap_count[kind] == 1) overlap_text = $sformatf("once, from %0.3f to %0.3f ns",
                                                                  overlap_first[kind] - late_start,
                                                                  overlap_last[kind] - late_start);
      else overlap_text = $sformatf("%0d times, from %0.3f to %0.3f ns", overlap_count[kind],
                                    overlap_first[kind] - late_start, overlap_last[kind] - late_start);
    end
  endfunction

  // sweep
  integer phases;
  integer late;
  integer select_index;
  integer kind;
  integer delay_index;
  integer phase;
  integer write_edge;
  integer steps;
  reg stepped;
  reg both_late;
  string step_name;
  real other_first;
  real other_step;
  reg select;
  real period;
  real start_after;
  string late_name;
  string title;
  string first_reason;
  string last_reason;
  string verdict;

  integer group_failed;
  integer group_kinds [0:4];
  real group_narrowest;
  real group_open;
  real group_close;
  real group_settle;
  string group_detail;
  integer total;
  integer total_failed;
  integer total_kinds [0:4];
  integer overlap_cases [0:1];
  real all_high [0:1];
  real all_low [0:1];
  string all_high_case [0:1];
  string all_low_case [0:1];

  // start delays in late clock cycles
  localparam integer CYCLE_DELAYS = 9;
  localparam integer RING_DELAYS = 4;
  localparam integer WRITE_DELAYS = 4;
  real cycle_delays [0:CYCLE_DELAYS-1];
  real ring_delays [0:RING_DELAYS-1];
  real write_delays [0:WRITE_DELAYS-1];

  // windows of a clk_nat start racing the hold's first switch, and of both clocks late with a write of 0
  // Both grids sit 0.05 ns or more off every edge of the other clocks, so no start shares a time step with them.
  localparam integer NEAR_SWITCH_STARTS = 61;
  localparam integer NEAR_SWITCH_LEGACY_DELAYS = 10;
  localparam real NEAR_SWITCH_FIRST = 12.55;
  localparam real NEAR_SWITCH_STEP = 0.25;
  localparam integer BOTH_LATE_WRITE_EDGE = 7;
  localparam integer BOTH_LATE_NATIVE_STARTS = 30;
  localparam real BOTH_LATE_NATIVE_FIRST = 100.05;
  localparam real BOTH_LATE_NATIVE_STEP = 0.25;
  localparam integer BOTH_LATE_LEGACY_STARTS = 31;
  localparam real BOTH_LATE_LEGACY_FIRST = 30.1;
  localparam real BOTH_LATE_LEGACY_STEP = 1.0;

  initial begin
    cycle_delays[0] = 0.0;
    cycle_delays[1] = 0.5;
    cycle_delays[2] = 1.0;
    cycle_delays[3] = 2.0;
    cycle_delays[4] = 3.0;
    cycle_delays[5] = 5.0;
    cycle_delays[6] = 10.0;
    cycle_delays[7] = 30.0;
    cycle_delays[8] = 100.0;
    ring_delays[0] = 0.0;
    ring_delays[1] = 0.0;
    ring_delays[2] = 0.5;
    ring_delays[3] = 2.0;
    write_delays[0] = 0.0;
    write_delays[1] = 1.0;
    write_delays[2] = 10.0;
    write_delays[3] = 100.0;
  end

  task run_group(input string name, input integer reference);
    integer index;
    integer step;
    integer group_steps;
    real lead;
    string opened;
    begin
      group_steps = stepped ? steps : phases;
      group_failed = 0;
      for (index = 0; index < 5; index = index + 1) group_kinds[index] = 0;
      group_narrowest = NONE;
      group_open = NONE;
      group_close = -NONE;
      group_settle = 0.0;
      group_detail = "";
      for (step = 0; step < group_steps; step = step + 1) begin
        phase = stepped ? 0 : step;
        run_case(late, select, phase, reference, start_after, write_edge, both_late,
                 stepped ? other_first + other_step * step : 0.0);
        judge_case;
        total = total + 1;
        if (narrowest < group_narrowest) group_narrowest = narrowest;
        for (index = 0; index < 2; index = index + 1) begin
          if (overlap_count[index] != 0) begin
            overlap_cases[index] = overlap_cases[index] + 1;
            if (overlap_first[index] - late_start < group_open) group_open = overlap_first[index] - late_start;
            if (overlap_last[index] - late_start > group_close) group_close = overlap_last[index] - late_start;
          end
          if (high_width[index] < all_high[index]) begin
            all_high[index] = high_width[index];
            all_high_case[index] = $sformatf("%0s, %0s %0d", name, step_name, step);
          end
          if (low_width[index] < all_low[index]) begin
            all_low[index] = low_width[index];
            all_low_case[index] = $sformatf("%0s, %0s %0d", name, step_name, step);
          end
        end
        if (run_start[1] - late_start > group_settle) group_settle = run_start[1] - late_start;
        if (faults != 0) begin
          group_failed = group_failed + 1;
          total_failed = total_failed + 1;
          for (index = 0; index < 5; index = index + 1) begin
            group_kinds[index] = group_kinds[index] + faults[index];
            total_kinds[index] = total_kinds[index] + faults[index];
          end
          if (group_detail == "" && stepped && !both_late) begin
            lead = ring_first + 2.0 * RING_PERIOD - other_start;
            lead = lead - 2.0 * LEGACY_HALF * $floor(lead / (2.0 * LEGACY_HALF));
            group_detail = $sformatf("  first failing %0s %0d: clk_leg rises %0.3f ns before the third clk_ring edge; gated clocks both high %0s, enables both 1 %0s, after the start; narrowest pulse %0.3f ns (%0s); %0s",
                                     step_name, step, lead, overlap_text(0), overlap_text(1), narrowest,
                                     narrowest_where, fault_list(faults));
          end
          if (group_detail == "" && both_late) begin
            group_detail = $sformatf("  first failing %0s %0d: %0s %0.3f ns after the release, the write %0.3f ns after it; gated clocks both high %0s, enables both 1 %0s, after the start; narrowest pulse %0.3f ns (%0s); %0s",
                                     step_name, step, late ? "clk_nat" : "clk_leg", other_start - released,
                                     write_time - other_start, overlap_text(0), overlap_text(1), narrowest,
                                     narrowest_where, fault_list(faults));
          end
          if (group_detail == "") begin
            group_detail = $sformatf("  first failing %0s %0d: release %0.3f ns after the running clock's first edge, first clk_ring edge %0.3f ns after the release; gated clocks both high %0s, enables both 1 %0s, after the start; narrowest pulse %0.3f ns (%0s); %0s",
                                     step_name, step, released - case_start, ring_first - released, overlap_text(0),
                                     overlap_text(1), narrowest, narrowest_where, fault_list(faults));
          end
          if (first_reason == "") first_reason = $sformatf("%0s, %0s %0d, with %0s", name, step_name, step,
                                                           fault_list(faults));
          last_reason = $sformatf("%0s, %0s %0d", name, step_name, step);
        end
      end
      if (group_failed == 0)
        $display("%0s: %0d %0ss, none failed, narrowest pulse %0.3f ns, gates never open at once, clk_trk on %0s from %0.3f ns after the start at the latest",
                 name, group_steps, step_name, group_narrowest, final_select ? "clk_leg" : "clk_nat", group_settle);
      else begin
        if (group_open < NONE) opened = $sformatf("both gates open from %0.3f to %0.3f ns after the start", group_open,
                                                  group_close);
        else opened = "gates never open at once";
        $display("%0s: %0d %0ss, %0d failed (gated clocks %0d, enables %0d, pulse %0d, unknown %0d, final %0d), narrowest pulse %0.3f ns, %0s",
                 name, group_steps, step_name, group_failed, group_kinds[GATES], group_kinds[ENABLES], group_kinds[PULSE],
                 group_kinds[UNKNOWN], group_kinds[FINAL], group_narrowest, opened);
        $display("%0s", group_detail);
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("phases=%d", phases)) phases = 6;
    total = 0;
    total_failed = 0;
    for (kind = 0; kind < 5; kind = kind + 1) total_kinds[kind] = 0;
    first_reason = "";
    last_reason = "";
    stepped = 1'b0;
    both_late = 1'b0;
    step_name = "phase";
    overlap_cases[0] = 0;
    overlap_cases[1] = 0;
    all_high[0] = NONE;
    all_high[1] = NONE;
    all_low[0] = NONE;
    all_low[1] = NONE;
    $display("sweep: %0d phases, release %0.2f ns plus %0.2f ns a phase after the running clock's first edge, first clk_ring edge %0.2f ns plus %0.2f ns a phase after the release; the late clock judged until it has run %0d cycles, the last %0d on the final select's clock",
             phases, RELEASE_AT + RELEASE_FIRST, RELEASE_STEP, RING_FIRST, RING_STEP, OBSERVE_CYCLES, FINAL_CYCLES);

    for (late = 0; late < 2; late = late + 1) begin
      late_name = late ? "clk_leg" : "clk_nat";
      period = late ? 2.0 * LEGACY_HALF : 2.0 * NATIVE_HALF;
      for (select_index = 0; select_index < 2; select_index = select_index + 1) begin
        select = select_index;
        write_edge = 0;

        // from the release
        for (delay_index = 0; delay_index < CYCLE_DELAYS; delay_index = delay_index + 1) begin
          start_after = delay_index ? cycle_delays[delay_index] * period : EDGE_OFFSET;
          if (delay_index) title = $sformatf("%0s late %0.1f cycles (%0.3f ns) after the release, select %0d",
                                             late_name, cycle_delays[delay_index], start_after, select);
          else title = $sformatf("%0s late %0.3f ns after the release, select %0d", late_name, start_after, select);
          run_group(title, 0);
        end
        start_after = LONG_WAIT;
        run_group($sformatf("%0s late %0.3f ns after the release, select %0d", late_name, start_after, select), 0);

        // from the hold's third clk_ring edge
        for (delay_index = 0; delay_index < RING_DELAYS; delay_index = delay_index + 1) begin
          start_after = ring_delays[delay_index] * period + (delay_index ? EDGE_OFFSET : -EDGE_OFFSET);
          title = $sformatf("%0s late %0.3f ns %0s the third clk_ring edge, select %0d", late_name,
                            start_after < 0.0 ? -start_after : start_after, start_after < 0.0 ? "before" : "after",
                            select);
          run_group(title, 1);
        end

        // a write of the other select while the late clock is absent
        for (write_edge = 3; write_edge <= 10; write_edge = write_edge + 7) begin
          for (delay_index = 0; delay_index < WRITE_DELAYS; delay_index = delay_index + 1) begin
            start_after = write_delays[delay_index] * period + EDGE_OFFSET;
            if (delay_index) title = $sformatf("%0s late %0.1f cycles and %0.3f ns after a write of %0d at clk_ring edge %0d, select %0d",
                                               late_name, write_delays[delay_index], EDGE_OFFSET, !select, write_edge,
                                               select);
            else title = $sformatf("%0s late %0.3f ns after a write of %0d at clk_ring edge %0d, select %0d", late_name,
                                   EDGE_OFFSET, !select, write_edge, select);
            run_group(title, 2);
          end
        end
        write_edge = 0;
      end
    end

    // clk_nat starting just before the hold's first switch to clk_leg
    // These groups step clk_leg in 1 ns against clk_ring instead of taking the phases, because the narrowest pulse
    // depends on where clk_leg's edges fall after the switch.
    late = 0;
    select = 1'b1;
    period = 2.0 * NATIVE_HALF;
    stepped = 1'b1;
    steps = NEAR_SWITCH_LEGACY_DELAYS;
    other_first = 0.0;
    other_step = 1.0;
    step_name = "clk_leg delay";
    for (delay_index = 0; delay_index < NEAR_SWITCH_STARTS; delay_index = delay_index + 1) begin
      start_after = -NEAR_SWITCH_FIRST - NEAR_SWITCH_STEP * delay_index;
      run_group($sformatf("clk_nat late %0.3f ns before the third clk_ring edge, clk_leg delayed 0 to %0d ns, select 1",
                          -start_after, NEAR_SWITCH_LEGACY_DELAYS - 1), 1);
    end

    // both clocks absent at the release, clk_nat first, then a write of 0 around clk_leg's start
    late = 1;
    period = 2.0 * LEGACY_HALF;
    write_edge = BOTH_LATE_WRITE_EDGE;
    both_late = 1'b1;
    steps = BOTH_LATE_NATIVE_STARTS;
    step_name = "clk_nat start";
    other_first = -BOTH_LATE_NATIVE_FIRST;
    other_step = BOTH_LATE_NATIVE_STEP;
    for (delay_index = 0; delay_index < BOTH_LATE_LEGACY_STARTS; delay_index = delay_index + 1) begin
      start_after = -BOTH_LATE_LEGACY_FIRST + BOTH_LATE_LEGACY_STEP * delay_index;
      run_group($sformatf("clk_leg late %0.3f ns before a write of 0 at clk_ring edge %0d, clk_nat %0.3f to %0.3f ns before the write, select 1",
                          -start_after, write_edge, -other_first,
                          -other_first - other_step * (BOTH_LATE_NATIVE_STARTS - 1)), 2);
    end
    stepped = 1'b0;
    both_late = 1'b0;
    write_edge = 0;

    $display("cases: %0d, failed: %0d", total, total_failed);
    $display("narrowest high pulse %0.3f ns at the merge gate: %0s", all_high[0], all_high_case[0]);
    $display("narrowest low pulse %0.3f ns at the merge gate: %0s", all_low[0], all_low_case[0]);
    $display("narrowest high pulse %0.3f ns at the scan mux: %0s", all_high[1], all_high_case[1]);
    $display("narrowest low pulse %0.3f ns at the scan mux: %0s", all_low[1], all_low_case[1]);
    $display("cases with both gated clocks high at once: %0d", overlap_cases[0]);
    $display("cases with both enables 1 at once: %0d", overlap_cases[1]);
    if (total_failed == 0) begin
      $display("CHECK clock-start PASS");
      $finish(0);
    end
    verdict = $sformatf("%0d of %0d cases failed (both gated clocks high at once in %0d, both enables 1 at once in %0d, a pulse under %0.2f ns in %0d, an unknown level in %0d, clk_trk not on the final select's clock in %0d), first %0s",
                        total_failed, total, total_kinds[GATES], total_kinds[ENABLES], min_pulse, total_kinds[PULSE],
                        total_kinds[UNKNOWN], total_kinds[FINAL], first_reason);
    if (total_failed > 1) verdict = {verdict, ", last ", last_reason};
    $display("CHECK clock-start FAIL %0s", verdict);
    $finish(1);
  end

endmodule
