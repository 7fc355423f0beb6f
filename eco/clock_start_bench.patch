diff --git a/tb/deskew_top_tb.sv b/tb/deskew_top_tb.sv
index 60ef236..a6ddf8e 100644
--- a/tb/deskew_top_tb.sv
+++ b/tb/deskew_top_tb.sv
@@ -84,11 +84,15 @@ module deskew_top_tb;
   real format_period = 10.0;
   real ring_period = 40.0;
   real watchdog_ns = 400000.0;
+  real watchdog_at = 400000.0;
 
   // clocks
-  // a stretch lengthens one low phase of its clock, moving it against the other clocks
+  // A stretch lengthens one low phase of its clock, moving it against the other clocks. A stop holds its clock low
+  // from the end of the pulse under way, and the clock rises again at the instant that the stop is lifted.
   real native_stretch = 0.0;
   real legacy_stretch = 0.0;
+  bit native_stopped = 1'b0;
+  bit legacy_stopped = 1'b0;
 
   initial begin
     if (!$value$plusargs("period_ns=%f", native_period))
@@ -100,6 +104,8 @@ module deskew_top_tb;
         #(native_stretch);
         native_stretch = 0.0;
       end
+      if (!clk_nat && native_stopped)
+        wait (!native_stopped);
       clk_nat = ~clk_nat;
     end
   end
@@ -112,6 +118,8 @@ module deskew_top_tb;
         #(legacy_stretch);
         legacy_stretch = 0.0;
       end
+      if (!clk_leg && legacy_stopped)
+        wait (!legacy_stopped);
       clk_leg = ~clk_leg;
     end
   end
@@ -274,6 +282,7 @@ module deskew_top_tb;
   int erased_words = 0;
   int misaligned_words = 0;
   int unerased_words = 0;
+  int unerased_track [TRACKS];
 
   // formatter beats
   longint fmt_cycle = 0;
@@ -768,6 +777,7 @@ module deskew_top_tb;
       end else begin
         all_erased = 1'b0;
         unerased_words++;
+        unerased_track[track]++;
         if (expected == ERASE)
           fail($sformatf("track %0d column %0d sent unerased, expected erased: %s", track, column % 4096, reason));
         if (record.column != column)
@@ -2957,6 +2967,916 @@ module deskew_top_tb;
     resume_after_switch();
   endtask
 
+  // pad clocks that start after the release of rst_trk_n
+  // Where a pad clock runs through the release, the release is placed clear of its edges, and no edge of a late clock
+  // comes near one of the other clock, so that no synchronizer sees two inputs change at once.
+  localparam real START_AFTER_RING = 20.0;
+  localparam real START_MARGIN = 0.5;
+  localparam real START_EDGE_GAP = 0.3;
+  localparam real START_LONG_NS = 20000.0;
+  localparam int START_SYNC_LEAD = 40;
+  localparam int START_LOCK_CYCLES = 1500;
+  localparam int START_TRAFFIC_CYCLES = 2500;
+  localparam real SWEEP_FIRST = -60.0;
+  localparam real SWEEP_LAST = 40.0;
+  localparam real SWEEP_STEP = 0.5;
+  localparam int SWEEP_PHASES = 4;
+  localparam int ABSENT_WRITE_EDGE = 125;
+  localparam real ABSENT_NS = 25000.0;
+  localparam int CHANGE_NONE = 0;
+  localparam int CHANGE_WRITE = 1;
+  localparam int CHANGE_RING_RESET = 2;
+
+  typedef struct {
+    string label;
+    bit select_first;
+    real native_delay;
+    real legacy_delay;
+    int change;
+    int change_edge;
+    bit select_last;
+    bit read_absent;
+  } late_start_t;
+
+  real native_rise = -1.0;
+  real legacy_rise = -1.0;
+  real ring_rise = -1.0;
+  real write_latency = -1.0;
+  bit start_unlocked = 1'b0;
+  string start_failures [$];
+
+  // sweep phases of clk_leg against clk_ring
+  real sweep_legacy_phase [SWEEP_PHASES] = '{0.9, 3.4, 5.9, 8.4};
+
+  always @(posedge clk_nat)
+    native_rise = $realtime;
+
+  always @(posedge clk_leg)
+    legacy_rise = $realtime;
+
+  always @(posedge clk_ring)
+    ring_rise = $realtime;
+
+  always @(det_locked)
+    if (start_unlocked && det_locked !== '0)
+      fail($sformatf("det_locked reads %h at %0.3f ns, before any track has received a bit since the clk_trk reset",
+                     det_locked, $realtime));
+
+  task automatic stop_clock(bit legacy);
+    if (legacy) begin
+      legacy_stopped = 1'b1;
+      if (clk_leg)
+        @(negedge clk_leg);
+    end else begin
+      native_stopped = 1'b1;
+      if (clk_nat)
+        @(negedge clk_nat);
+    end
+  endtask
+
+  function automatic void start_clock(bit legacy);
+    if (legacy)
+      legacy_stopped = 1'b0;
+    else
+      native_stopped = 1'b0;
+  endfunction
+
+  function automatic real grid_distance(real at, real origin, real step);
+    real offset;
+    offset = wrap(at - origin, step);
+    return offset < step - offset ? offset : step - offset;
+  endfunction
+
+  // the running clock must not rise near the release, nor any edge of the late clock come near one of it
+  function automatic bit start_clear(bit late_legacy, real release_at, real delay);
+    real running_period;
+    real running_rise;
+    real late_period;
+    running_period = late_legacy ? native_period : legacy_period;
+    running_rise = late_legacy ? native_rise : legacy_rise;
+    late_period = late_legacy ? legacy_period : native_period;
+    if (grid_distance(release_at, running_rise, running_period) < START_MARGIN)
+      return 1'b0;
+    for (int step = 0; step < 80; step++)
+      if (grid_distance(release_at + delay + step * late_period / 2.0, running_rise, running_period / 2.0)
+          < START_EDGE_GAP)
+        return 1'b0;
+    return 1'b1;
+  endfunction
+
+  task automatic start_release_time(bit late_legacy, real delay, output real release_at);
+    int guard;
+    @(posedge clk_ring);
+    release_at = $realtime + START_AFTER_RING;
+    guard = 0;
+    while (!start_clear(late_legacy, release_at, delay) && guard < 100) begin
+      release_at += 0.05;
+      guard++;
+    end
+    if (guard >= 100)
+      fail($sformatf("no release time clear of the pad clocks near %0.3f ns", release_at));
+  endtask
+
+  function automatic real ring_edge_after(real at, int count);
+    return ring_rise + ($floor((at - ring_rise + 0.0005) / ring_period) + count) * ring_period;
+  endfunction
+
+  function automatic real edge_after(ref real edges [$], input real at, input int count);
+    foreach (edges[index])
+      if (edges[index] > at + 0.0005) begin
+        if (count == 1)
+          return edges[index];
+        count--;
+      end
+    return 1.0e12;
+  endfunction
+
+  function automatic string taken_text(bit taken);
+    if (taken)
+      return "follows";
+    return "leaves out";
+  endfunction
+
+  function automatic string change_name(int change);
+    if (change == CHANGE_WRITE)
+      return "write of 0";
+    return "clk_ring reset";
+  endfunction
+
+  function automatic string edge_name(int source, int ordinal);
+    if (source < 0)
+      return "on neither pad clock";
+    return $sformatf("the rising edge %0d of %s after the release", ordinal + 1, clock_name(source));
+  endfunction
+
+  // hold's first switch
+  // The native gate opens on the falling edge before the fifth rising edge of clk_nat. The legacy side leaves reset
+  // at its own second edge and has seen the gate at its second edge after that, and the hold, out of reset from the
+  // second clk_ring edge after the release, changes the select on the third clk_ring edge after it. The latest time
+  // counts each first synchronizer stage as a whole cycle.
+  function automatic void hold_window(ref real nat [$], ref real leg [$], input real release_at, output real earliest,
+                                      output real latest);
+    real gate_open;
+    real seen_first;
+    real seen_last;
+    real hold_ready;
+    int sample;
+    earliest = 1.0e12;
+    latest = 1.0e12;
+    if (nat.size() < 5 || leg.size() < 4)
+      return;
+    gate_open = nat[4] - native_period / 2.0;
+    sample = 2;
+    while (sample < leg.size() && leg[sample] <= gate_open)
+      sample++;
+    if (sample + 1 >= leg.size())
+      return;
+    seen_first = leg[sample + 1];
+    seen_last = (gate_open > leg[1] ? gate_open : leg[1]) + 2.0 * legacy_period;
+    hold_ready = ring_edge_after(release_at, 2);
+    earliest = ring_edge_after(seen_first > hold_ready ? seen_first : hold_ready, 3);
+    latest = (seen_last > hold_ready ? seen_last : hold_ready) + 3.0 * ring_period;
+  endfunction
+
+  // Every clk_trk edge seen at det_phase is matched to a pad clock edge. clk_trk runs on clk_nat from its fifth rising
+  // edge, on clk_leg once the hold has switched, and on clk_nat again where a return is asked for after that switch,
+  // each run taking every edge of its clock. The first two clk_trk edges after the release pass the clk_trk reset
+  // synchronizer and the next three reach det_phase three cycles later, so the first edge seen is the sixth.
+  function automatic void judge_late(bit select_first, real change_at, bit select_last, real return_by,
+                                     real release_at, real watch_to, output string text);
+    real nat [$];
+    real leg [$];
+    bit nat_taken [];
+    bit leg_taken [];
+    real run_first [3];
+    real run_last [3];
+    int run_ordinal [3];
+    int first_ordinal;
+    int runs;
+    int nat_next;
+    int leg_next;
+    int source;
+    int ordinal;
+    int previous_source;
+    int final_source;
+    real at;
+    real previous;
+    real hold_earliest;
+    real hold_latest;
+    real leg_earliest;
+    real leg_latest;
+    real settle_by;
+    bit leg_surely;
+    bit leg_maybe;
+    bit return_asked;
+    bit held;
+    bit native_ran;
+
+    // pad clock edges after the release
+    foreach (switch_nat[index])
+      if (switch_nat[index] > release_at)
+        nat.push_back(switch_nat[index]);
+    foreach (switch_leg[index])
+      if (switch_leg[index] > release_at)
+        leg.push_back(switch_leg[index]);
+    nat_taken = new[nat.size()];
+    leg_taken = new[leg.size()];
+    hold_window(nat, leg, release_at, hold_earliest, hold_latest);
+
+    // the select that the hold applies at its first switch
+    return_asked = change_at >= 0.0 && select_first && !select_last;
+    if (change_at < 0.0) begin
+      leg_surely = select_first;
+      leg_maybe = select_first;
+    end else if (change_at <= hold_earliest) begin
+      leg_surely = select_last;
+      leg_maybe = select_last;
+    end else if (change_at > hold_latest) begin
+      leg_surely = select_first;
+      leg_maybe = select_first;
+    end else begin
+      leg_surely = select_first && select_last;
+      leg_maybe = select_first || select_last;
+    end
+    if (change_at > hold_earliest && select_last && !select_first)
+      case_fault(FAULT_RING, $sformatf("CLOCK_SELECT [0] was set at %0.3f ns, after the earliest first switch of the hold at %0.3f ns, which this check does not judge",
+                                       change_at, hold_earliest));
+
+    // clk_trk edges in order
+    runs = 0;
+    nat_next = 0;
+    leg_next = 0;
+    previous = -1.0;
+    previous_source = -1;
+    first_ordinal = -1;
+    foreach (switch_trk[index]) begin
+      at = switch_trk[index];
+      while (nat_next < nat.size() && nat[nat_next] < at - 0.0005)
+        nat_next++;
+      while (leg_next < leg.size() && leg[leg_next] < at - 0.0005)
+        leg_next++;
+      source = -1;
+      ordinal = -1;
+      if (nat_next < nat.size() && nat[nat_next] <= at + 0.0005) begin
+        source = 0;
+        ordinal = nat_next;
+        nat_taken[ordinal] = 1'b1;
+      end else if (leg_next < leg.size() && leg[leg_next] <= at + 0.0005) begin
+        source = 1;
+        ordinal = leg_next;
+        leg_taken[ordinal] = 1'b1;
+      end
+      if (previous >= 0.0 && at - previous < high_time(previous_source) + PULSE_MIN_NS - 0.0005)
+        case_fault(FAULT_PULSE, $sformatf("clk_trk edges at %0.3f ns (%s) and %0.3f ns (%s) leave a low phase of at most %0.3f ns",
+                                          previous, clock_name(previous_source), at, clock_name(source),
+                                          at - previous - high_time(previous_source)));
+      if (source < 0)
+        case_fault(FAULT_NEITHER, $sformatf("clk_trk edge at %0.3f ns is on neither clk_nat nor clk_leg", at));
+      else if (runs == 0) begin
+        first_ordinal = ordinal;
+        if (source != 0 || ordinal != 9)
+          case_fault(FAULT_LATE, $sformatf("the first clk_trk edge seen, at %0.3f ns, is %s, where the first pulse must be the fifth rising edge of clk_nat and the first edge seen its tenth",
+                                           at, edge_name(source, ordinal)));
+        native_ran = source == 0;
+        runs = source == 0 ? 1 : 2;
+        run_first[runs - 1] = at;
+        run_ordinal[runs - 1] = ordinal;
+      end else if (source == (runs == 2 ? 1 : 0)) begin
+        if (ordinal != run_ordinal[runs - 1] + 1)
+          case_fault(FAULT_ORDER, $sformatf("clk_trk leaves out %s edges between %0.3f and %0.3f ns and then follows it again",
+                                            clock_name(source), run_last[runs - 1], at));
+        run_ordinal[runs - 1] = ordinal;
+      end else if (runs < 3) begin
+        runs++;
+        run_first[runs - 1] = at;
+        run_ordinal[runs - 1] = ordinal;
+      end else
+        case_fault(FAULT_ORDER, $sformatf("clk_trk follows %s at %0.3f ns, after its return to clk_nat at %0.3f ns",
+                                          clock_name(source), at, run_first[2]));
+      if (runs > 0)
+        run_last[runs - 1] = at;
+      previous = at;
+      previous_source = source;
+    end
+    if (runs == 0) begin
+      case_fault(FAULT_LATE, $sformatf("no clk_trk edge seen up to %0.3f ns", watch_to));
+      text = "no clk_trk edge seen";
+      return;
+    end
+    if (native_ran)
+      text = $sformatf("first clk_nat pulse at its rising edge %0d after the release (%0.3f ns)", first_ordinal - 4,
+                       first_ordinal >= 5 ? nat[first_ordinal - 5] : -1.0);
+    else
+      text = $sformatf("first clk_trk edge seen at %0.3f ns, %s", run_first[1], edge_name(1, first_ordinal));
+
+    // switch to clk_leg
+    leg_earliest = edge_after(leg, hold_earliest, 3);
+    if (leg.size() >= 5 && leg[4] > leg_earliest)
+      leg_earliest = leg[4];
+    leg_latest = hold_latest + 2.5 * native_period + 3.0 * legacy_period;
+    if (runs >= 2) begin
+      text = {text, $sformatf(", first clk_leg pulse at %0.3f ns, hold switch from %0.3f to %0.3f ns", run_first[1],
+                              hold_earliest, hold_latest)};
+      if (!leg_maybe)
+        case_fault(FAULT_ORDER, $sformatf("clk_trk follows clk_leg from %0.3f ns, where the hold's first switch must keep clk_nat",
+                                          run_first[1]));
+      else if (run_first[1] < leg_earliest - 0.0005)
+        case_fault(FAULT_ORDER, $sformatf("clk_trk's first clk_leg pulse at %0.3f ns comes before %0.3f ns, the fifth rising edge of clk_leg or the third after the earliest first switch of the hold at %0.3f ns",
+                                          run_first[1], leg_earliest, hold_earliest));
+      else if (run_first[1] > leg_latest + 0.0005)
+        case_fault(FAULT_LATE, $sformatf("clk_trk's first clk_leg pulse at %0.3f ns comes after %0.3f ns, the end of a switch from the hold's latest first switch at %0.3f ns",
+                                         run_first[1], leg_latest, hold_latest));
+      if (native_ran && run_last[0] > hold_latest + 2.5 * native_period + 0.0005)
+        case_fault(FAULT_ORDER, $sformatf("clk_trk follows clk_nat at %0.3f ns, over 2.5 clk_nat cycles after the hold's latest first switch at %0.3f ns",
+                                          run_last[0], hold_latest));
+      foreach (nat[index])
+        if (native_ran && nat[index] > run_first[0] + 0.0005 && nat[index] < hold_earliest && !nat_taken[index])
+          case_fault(FAULT_SETTLE, $sformatf("clk_trk leaves out the clk_nat edge at %0.3f ns, before the hold's earliest first switch at %0.3f ns",
+                                             nat[index], hold_earliest));
+    end else if (leg_surely && leg_latest < watch_to)
+      case_fault(FAULT_LATE, $sformatf("clk_trk never follows clk_leg, which it must by %0.3f ns (hold switch from %0.3f to %0.3f ns)",
+                                       leg_latest, hold_earliest, hold_latest));
+
+    // return to clk_nat, held for two clk_ring cycles where it comes during the switch
+    held = change_at < hold_latest + SELECT_HOLD_RING_CYCLES * ring_period;
+    settle_by = held ? hold_latest + SELECT_HOLD_RING_CYCLES * ring_period + SWITCH_CYCLES_MAX * legacy_period : return_by;
+    if (runs == 3) begin
+      text = {text, $sformatf(", return to clk_nat at %0.3f ns", run_first[2])};
+      if (!return_asked)
+        case_fault(FAULT_ORDER, $sformatf("clk_trk returns to clk_nat at %0.3f ns, where no return was asked for",
+                                          run_first[2]));
+      else begin
+        if (run_first[2] < change_at)
+          case_fault(FAULT_ORDER, $sformatf("clk_trk returns to clk_nat at %0.3f ns, before the return was asked for at %0.3f ns",
+                                            run_first[2], change_at));
+        if (held && run_first[2] < run_first[1] + 2.0 * ring_period - 0.0005)
+          case_fault(FAULT_HELD, $sformatf("clk_trk returns to clk_nat at %0.3f ns, %0.3f ns after its first clk_leg edge at %0.3f ns, where a held return waits %0.0f ns",
+                                           run_first[2], run_first[2] - run_first[1], run_first[1], 2.0 * ring_period));
+        if (held)
+          foreach (leg[index])
+            if (leg[index] > run_first[1] + 0.0005 && leg[index] < run_first[1] + 2.0 * ring_period - 0.0005
+                && !leg_taken[index])
+              case_fault(FAULT_HELD, $sformatf("clk_trk leaves out the clk_leg edge at %0.3f ns, within %0.0f ns of its first one at %0.3f ns, before a held return",
+                                               leg[index], 2.0 * ring_period, run_first[1]));
+        if (run_first[2] > settle_by + 0.0005)
+          case_fault(FAULT_LATE, $sformatf("clk_trk returns to clk_nat at %0.3f ns, after the bound of %0.3f ns",
+                                           run_first[2], settle_by));
+      end
+    end else if (runs == 2 && return_asked && settle_by < watch_to)
+      case_fault(FAULT_LATE, $sformatf("clk_trk never returns to clk_nat, which it must by %0.3f ns", settle_by));
+
+    // settled on the last clock
+    final_source = runs == 2 ? 1 : 0;
+    if (runs == 1)
+      settle_by = run_first[0];
+    else if (runs == 2)
+      settle_by = leg_latest;
+    foreach (nat[index])
+      if (nat[index] > settle_by + 0.0005 && nat[index] < watch_to && nat_taken[index] != (final_source == 0))
+        case_fault(FAULT_SETTLE, $sformatf("clk_trk %s the clk_nat edge at %0.3f ns, after it must have settled on %s by %0.3f ns",
+                                           taken_text(nat_taken[index]), nat[index], clock_name(final_source),
+                                           settle_by));
+    foreach (leg[index])
+      if (leg[index] > settle_by + 0.0005 && leg[index] < watch_to && leg_taken[index] != (final_source == 1))
+        case_fault(FAULT_SETTLE, $sformatf("clk_trk %s the clk_leg edge at %0.3f ns, after it must have settled on %s by %0.3f ns",
+                                           taken_text(leg_taken[index]), leg[index], clock_name(final_source),
+                                           settle_by));
+  endfunction
+
+  task automatic select_read_absent(bit legacy);
+    logic [15:0] data;
+    bit was_error;
+    ring_access(1'b0, ADDRESS_CLOCK_SELECT, 16'h0000, 0, data, was_error);
+    if (was_error)
+      case_fault(FAULT_READ, $sformatf("the read of CLOCK_SELECT at %0.3f ns gets an error response", $realtime));
+    else if (data[0] !== legacy || data[1] !== 1'b0)
+      case_fault(FAULT_READ, $sformatf("CLOCK_SELECT reads %h at %0.3f ns with a pad clock absent, where [0] must be %0d and [1] 0",
+                                       data, $realtime, legacy));
+  endtask
+
+  // every track a few bits before a sync, the odd tracks a frame behind the even ones
+  function automatic void place_syncs();
+    longint frame;
+    frame = 0;
+    for (int track = 0; track < TRACKS; track++)
+      if (((tape_position + offset[track]) >>> 10) > frame)
+        frame = (tape_position + offset[track]) >>> 10;
+    frame += 3;
+    for (int track = 0; track < TRACKS; track++)
+      offset[track] = (frame - track % 2) * 1024 - START_SYNC_LEAD - tape_position;
+  endfunction
+
+  task automatic start_case(bit legacy, bit late_legacy, real delay);
+    string label;
+    string text;
+    real late_period;
+    real release_at;
+    real late_start;
+    real watch_from;
+    real watch_to;
+    int words [TRACKS];
+    int waited;
+    int errors_before;
+    bit flowing;
+    late_period = late_legacy ? legacy_period : native_period;
+    label = $sformatf("clock start, CLOCK_SELECT [0] at %0d, %s %0.2f ns (%0.2f cycles) after the release", legacy,
+                      clock_name(late_legacy), delay, delay / late_period);
+
+    // edges at det_phase
+    case_faults.delete();
+    case_kinds = 0;
+    stop_tape_and_pause();
+    errors_before = errors;
+    trk_reset_now();
+    if (mirror_clock_select[0] != legacy)
+      ring_write(ADDRESS_CLOCK_SELECT, {15'd0, legacy});
+    stop_clock(late_legacy);
+    start_release_time(late_legacy, delay, release_at);
+    det_bits = '0;
+    det_count = '0;
+    det_dropout = '0;
+    det_error = '0;
+    ramp_start();
+    select_watch_start(watch_from);
+    #(release_at - $realtime);
+    rst_trk_n = 1'b1;
+    start_unlocked = 1'b1;
+    #(delay);
+    start_clock(late_legacy);
+    late_start = $realtime;
+    watch_to = late_start + SELECT_HOLD_RING_CYCLES * ring_period + SWITCH_CYCLES_MAX * legacy_period
+               + 20.0 * (legacy ? legacy_period : native_period);
+    if (late_start + 12.0 * late_period + 10.0 * native_period > watch_to)
+      watch_to = late_start + 12.0 * late_period + 10.0 * native_period;
+    #(watch_to - $realtime);
+    switch_watch = 1'b0;
+    ramp_watch = 1'b0;
+    start_unlocked = 1'b0;
+    judge_late(legacy, -1.0, legacy, 0.0, release_at, watch_to - 1.0, text);
+    select_read(legacy);
+    report_select(label, $sformatf("rst_trk_n released at %0.3f ns, %s", release_at, text));
+
+    // the same start with the model, the tape and the traffic
+    probe_reset();
+    det_error[8 * PROBE_TRACK +: 8] = 8'sd0;
+    trk_legacy = legacy;
+    trk_paused = 1'b0;
+    trk_wait(60);
+    trk_paused = 1'b1;
+    stop_clock(late_legacy);
+    start_release_time(late_legacy, delay, release_at);
+    det_bits = '0;
+    det_count = '0;
+    det_dropout = '0;
+    det_error = '0;
+    #(release_at - $realtime);
+    rst_trk_n = 1'b1;
+    trk_reset_release.push_back($realtime);
+    reset_release[reset_release.size() - 1] = $realtime;
+    late_start = release_at + delay;
+    fork
+      begin
+        #(delay);
+        start_clock(late_legacy);
+      end
+    join_none
+
+    // The model starts at the first tick that finds det_phase answering, so clk_trk must run only on the ticking
+    // clock from the first tick on. Until then the inputs stay idle and the track logic keeps its reset state. With
+    // clk_leg selected the ticks wait until the switch must be complete.
+    start_unlocked = 1'b1;
+    if (legacy)
+      #(late_start + SELECT_HOLD_RING_CYCLES * ring_period + SWITCH_CYCLES_MAX * legacy_period - $realtime);
+    start_unlocked = 1'b0;
+    trk_paused = 1'b0;
+    while (!model_running && $realtime < late_start + 2000.0)
+      #(native_period);
+    if (!model_running) begin
+      fail({label, ": the model found no first accepted clk_trk edge"});
+      wait (model_running);
+    end
+    for (int track = 0; track < TRACKS; track++)
+      target_integrator[track] = INTEGRATOR_RESET;
+    trk_wait(30);
+    place_syncs();
+    for (int track = 0; track < TRACKS; track++)
+      quiet[track] = 1'b0;
+    tape_running = 1'b1;
+    wait_locked('1, START_LOCK_CYCLES);
+    words = unerased_track;
+    waited = 0;
+    do begin
+      trk_wait(10);
+      waited += 10;
+      flowing = 1'b1;
+      for (int track = 0; track < TRACKS; track++)
+        if (unerased_track[track] == words[track])
+          flowing = 1'b0;
+    end while (!flowing && waited < START_TRAFFIC_CYCLES);
+    if (!flowing)
+      fail({label, $sformatf(": some track sent no unerased column within %0d clk_trk cycles of the lock", START_TRAFFIC_CYCLES)});
+    while ($realtime < late_start + 20.0 * late_period)
+      trk_wait(10);
+    note($sformatf("%s, with traffic: every track locked and sent unerased columns, %0d cycles after the lock", label,
+                   waited));
+    trk_wait(LAG + COMPARE_DELAY + 4);
+    if (errors > errors_before)
+      start_failures.push_back(label);
+  endtask
+
+  // a write of CLOCK_SELECT queued at a clk_ring edge, with the edge that takes it
+  task automatic select_write_timed(bit legacy, output real taken_at);
+    logic [7:0] bytes [5];
+    int identifier;
+    int guard;
+    real queued;
+    bytes = '{{2'b01, NODE_ADDRESS}, 8'h00, 8'h01, 8'h00, {7'd0, legacy}};
+    queued = $realtime;
+    response_rise = -1.0;
+    ring_queue(bytes, 0, RING_RESPONSE, ADDRESS_CLOCK_SELECT, 1'b1, {15'd0, legacy}, identifier);
+    mirror_clock_select = {15'd0, legacy};
+    clock_select_written = $realtime;
+    guard = 0;
+    while (!ring_done[identifier] && guard < 100) begin
+      @(posedge clk_ring);
+      guard++;
+    end
+    taken_at = response_rise;
+    if (!ring_done[identifier] || response_rise < queued)
+      case_fault(FAULT_RING, $sformatf("no response to the write of CLOCK_SELECT queued at %0.3f ns", queued));
+    else
+      write_latency = taken_at - queued;
+  endtask
+
+  // One start judged at det_phase alone, inside the clk_trk reset that the group has opened. A clock with a delay
+  // under 0 runs through the release. A write of CLOCK_SELECT is queued at the given clk_ring edge after the release,
+  // and a clk_ring reset comes 1.5 ns after that edge.
+  task automatic late_case(late_start_t start);
+    string text;
+    real release_at;
+    real watch_from;
+    real watch_to;
+    real change_at;
+    real change_edge;
+    real return_by;
+    real running_to;
+    bit change_done;
+    case_faults.delete();
+    case_kinds = 0;
+    probe_reset();
+    start_clock(1'b0);
+    start_clock(1'b1);
+    if (mirror_clock_select[0] != start.select_first)
+      ring_write(ADDRESS_CLOCK_SELECT, {15'd0, start.select_first});
+    if (start.native_delay >= 0.0)
+      stop_clock(1'b0);
+    if (start.legacy_delay >= 0.0)
+      stop_clock(1'b1);
+    if (start.native_delay >= 0.0 && start.legacy_delay < 0.0)
+      start_release_time(1'b0, start.native_delay, release_at);
+    else if (start.legacy_delay >= 0.0 && start.native_delay < 0.0)
+      start_release_time(1'b1, start.legacy_delay, release_at);
+    else begin
+      @(posedge clk_ring);
+      release_at = $realtime + START_AFTER_RING;
+    end
+    ramp_start();
+    select_watch_start(watch_from);
+    #(release_at - $realtime);
+    rst_trk_n = 1'b1;
+    start_unlocked = 1'b1;
+
+    // clock starts and the change of the select
+    running_to = release_at;
+    if (start.native_delay > 0.0 && release_at + start.native_delay > running_to)
+      running_to = release_at + start.native_delay;
+    if (start.legacy_delay > 0.0 && release_at + start.legacy_delay > running_to)
+      running_to = release_at + start.legacy_delay;
+    change_at = -1.0;
+    change_edge = ring_edge_after(release_at, start.change_edge);
+    change_done = start.change == CHANGE_NONE;
+    fork
+      if (start.native_delay >= 0.0) begin
+        #(release_at + start.native_delay - $realtime);
+        start_clock(1'b0);
+      end
+      if (start.legacy_delay >= 0.0) begin
+        #(release_at + start.legacy_delay - $realtime);
+        start_clock(1'b1);
+      end
+      if (start.change == CHANGE_WRITE) begin
+        #(change_edge - $realtime);
+        select_write_timed(start.select_last, change_at);
+        return_by = change_at + SWITCH_CYCLES_MAX * legacy_period;
+        if (start.read_absent)
+          select_read_absent(start.select_last);
+        change_done = 1'b1;
+      end else if (start.change == CHANGE_RING_RESET) begin
+        #(change_edge + 1.5 - $realtime);
+        ring_reset_now();
+        change_at = $realtime;
+        return_by = change_at + ring_period + SWITCH_CYCLES_MAX * legacy_period;
+        @(posedge clk_ring);
+        #1.5;
+        rst_ring_n = 1'b1;
+        ring_reset_release.push_back($realtime);
+        change_done = 1'b1;
+      end
+    join_none
+    wait (change_done);
+    if ($realtime < running_to)
+      #(running_to - $realtime);
+    watch_to = (change_at > running_to ? change_at : running_to) + 20.0 * legacy_period
+               + (start.change == CHANGE_NONE ? 1 : 2)
+                 * (SELECT_HOLD_RING_CYCLES * ring_period + SWITCH_CYCLES_MAX * legacy_period);
+    #(watch_to - $realtime);
+    switch_watch = 1'b0;
+    ramp_watch = 1'b0;
+    start_unlocked = 1'b0;
+    judge_late(start.select_first, change_at, start.select_last, return_by, release_at, watch_to - 1.0, text);
+    if (start.change == CHANGE_WRITE)
+      text = {text, $sformatf(", CLOCK_SELECT written at %0.3f ns", change_at)};
+    else if (start.change == CHANGE_RING_RESET)
+      text = {text, $sformatf(", clk_ring reset at %0.3f ns", change_at)};
+    select_read(start.change == CHANGE_NONE ? start.select_first : start.select_last);
+    report_select(start.label, $sformatf("rst_trk_n released at %0.3f ns, %s", release_at, text));
+  endtask
+
+  // a stretch of clk_leg that puts its rising edges this long after those of clk_ring
+  task automatic legacy_phase(real after_ring);
+    @(posedge clk_ring);
+    legacy_stretch = wrap(ring_rise + after_ring - legacy_rise - legacy_period, legacy_period);
+    repeat (2) @(posedge clk_ring);
+  endtask
+
+  task automatic late_group_open();
+    watchdog_at = $realtime + watchdog_ns;
+    stop_tape_and_pause();
+    trk_reset_now();
+  endtask
+
+  // The group's last release comes with the ticks on clk_nat, and every track must lock again.
+  task automatic late_group_close();
+    probe_reset();
+    switch_watch = 1'b0;
+    ramp_watch = 1'b0;
+    det_error[8 * PROBE_TRACK +: 8] = 8'sd0;
+    start_clock(1'b0);
+    start_clock(1'b1);
+    if (mirror_clock_select[0])
+      ring_write(ADDRESS_CLOCK_SELECT, 16'h0000);
+    trk_legacy = 1'b0;
+    trk_paused = 1'b0;
+    trk_wait(60);
+    release_trk_reset();
+    wait (model_running);
+    for (int track = 0; track < TRACKS; track++)
+      target_integrator[track] = INTEGRATOR_RESET;
+    trk_wait(30);
+    place_syncs();
+    for (int track = 0; track < TRACKS; track++)
+      quiet[track] = 1'b0;
+    tape_running = 1'b1;
+    wait_locked('1, START_LOCK_CYCLES);
+    trk_wait(500);
+  endtask
+
+  // failures of a group of starts, counted by kind with the first text of each
+  int group_cases;
+  int group_failed;
+  int group_kind_count [FAULT_KINDS];
+  string group_kind_first [FAULT_KINDS];
+  string group_failures [$];
+
+  function automatic void group_clear();
+    group_cases = 0;
+    group_failed = 0;
+    group_failures.delete();
+    for (int kind = 0; kind < FAULT_KINDS; kind++) begin
+      group_kind_count[kind] = 0;
+      group_kind_first[kind] = "";
+    end
+  endfunction
+
+  function automatic void group_count(string label);
+    string kinds;
+    group_cases++;
+    if (case_kinds == 0)
+      return;
+    group_failed++;
+    kinds = "";
+    for (int kind = 0; kind < FAULT_KINDS; kind++)
+      if (case_kinds[kind]) begin
+        if (kinds != "")
+          kinds = {kinds, ", "};
+        kinds = {kinds, fault_name(kind)};
+        if (group_kind_count[kind] == 0)
+          group_kind_first[kind] = {label, ": ", case_kind_fault[kind]};
+        group_kind_count[kind]++;
+      end
+    group_failures.push_back({label, " (", kinds, ")"});
+  endfunction
+
+  function automatic void group_report(string name);
+    $display("%s: %0d of %0d cases failed", name, group_failed, group_cases);
+    for (int kind = 0; kind < FAULT_KINDS; kind++)
+      if (group_kind_count[kind] > 0)
+        $display("%s:   %s in %0d, first in %s", name, fault_name(kind), group_kind_count[kind],
+                 group_kind_first[kind]);
+    foreach (group_failures[index])
+      $display("%s:   failed: %s", name, group_failures[index]);
+  endfunction
+
+  function automatic string sweep_ranges(ref real offsets [$], ref int kinds [$], input int kind);
+    string text;
+    int first;
+    bit hit;
+    text = "";
+    first = -1;
+    for (int index = 0; index <= offsets.size(); index++) begin
+      hit = index < offsets.size() && kinds[index][kind];
+      if (hit && first < 0)
+        first = index;
+      if (!hit && first >= 0) begin
+        if (text != "")
+          text = {text, ", "};
+        if (first == index - 1)
+          text = {text, $sformatf("%0.2f", offsets[first])};
+        else
+          text = {text, $sformatf("%0.2f to %0.2f", offsets[first], offsets[index - 1])};
+        first = -1;
+      end
+    end
+    return text;
+  endfunction
+
+  // clk_nat late with CLOCK_SELECT [0] at 1, swept across the third clk_ring edge after the release, where the hold
+  // made its first switch up to the release 1.5 candidate
+  task automatic start_sweep();
+    late_start_t start;
+    real offsets [$];
+    int kinds [$];
+    string ranges;
+    int steps;
+    late_group_open();
+    group_clear();
+    steps = int'((SWEEP_LAST - SWEEP_FIRST) / SWEEP_STEP);
+    for (int step = 0; step <= steps; step++) begin
+      legacy_phase(sweep_legacy_phase[step % SWEEP_PHASES]);
+      start.select_first = 1'b1;
+      start.native_delay = 3.0 * ring_period - START_AFTER_RING + SWEEP_FIRST + step * SWEEP_STEP;
+      start.legacy_delay = -1.0;
+      start.change = CHANGE_NONE;
+      start.change_edge = 0;
+      start.select_last = 1'b1;
+      start.read_absent = 1'b0;
+      start.label = $sformatf("clk_nat %0.2f ns from the third clk_ring edge, clk_leg %0.2f ns after clk_ring",
+                              SWEEP_FIRST + step * SWEEP_STEP, sweep_legacy_phase[step % SWEEP_PHASES]);
+      late_case(start);
+      offsets.push_back(SWEEP_FIRST + step * SWEEP_STEP);
+      kinds.push_back(case_kinds);
+      group_count(start.label);
+    end
+    late_group_close();
+    $display("start sweep: %0d of %0d starts of clk_nat from %0.2f to %0.2f ns of the third clk_ring edge failed",
+             group_failed, group_cases, SWEEP_FIRST, SWEEP_LAST);
+    for (int kind = 0; kind < FAULT_KINDS; kind++) begin
+      ranges = sweep_ranges(offsets, kinds, kind);
+      if (ranges != "")
+        $display("start sweep:   %s at %s ns, first in %s", fault_name(kind), ranges, group_kind_first[kind]);
+    end
+  endtask
+
+  // Both pad clocks stopped at the release with CLOCK_SELECT [0] at 1. They start in either order, and a write of 0 or
+  // a clk_ring reset comes while the second one is absent or just after it starts, or after both have run.
+  task automatic both_late();
+    late_start_t start;
+    real taken_at;
+    real write_at;
+    real reset_at;
+    real first_start [2] = '{-100.05, -40.35};
+    real second_start [9] = '{-30.1, -20.1, -10.1, -0.3, 0.3, 10.3, 40.3, 80.7, 120.3};
+    real reset_start [3] = '{-20.1, 0.3, 40.3};
+    real both_start [6] = '{-300.3, -250.3, -200.3, -170.3, -140.3, -110.3};
+    real native_from;
+    real legacy_from;
+    late_group_open();
+    group_clear();
+
+    // the write's latency from the edge that queues it
+    ring_wait_idle();
+    select_write_timed(1'b1, taken_at);
+    write_at = 3.0 * ring_period - START_AFTER_RING + write_latency;
+    reset_at = 3.0 * ring_period - START_AFTER_RING + 1.5;
+
+    for (int native_first = 1; native_first >= 0; native_first--) begin
+      for (int change = CHANGE_WRITE; change <= CHANGE_RING_RESET; change++)
+        foreach (first_start[first])
+          for (int second = 0; second < (change == CHANGE_WRITE ? 9 : 3); second++) begin
+            if (change == CHANGE_RING_RESET && first > 0)
+              continue;
+            start.select_first = 1'b1;
+            start.select_last = 1'b0;
+            start.change = change;
+            start.change_edge = 3;
+            start.read_absent = 1'b0;
+            if (change == CHANGE_WRITE) begin
+              native_from = native_first ? first_start[first] : second_start[second];
+              legacy_from = native_first ? second_start[second] : first_start[first];
+              start.native_delay = write_at + native_from;
+              start.legacy_delay = write_at + legacy_from;
+            end else begin
+              native_from = native_first ? first_start[first] : reset_start[second];
+              legacy_from = native_first ? reset_start[second] : first_start[first];
+              start.native_delay = reset_at + native_from;
+              start.legacy_delay = reset_at + legacy_from;
+            end
+            start.label = $sformatf("clk_nat %0.2f ns and clk_leg %0.2f ns from the %s", native_from, legacy_from,
+                                    change_name(change));
+            late_case(start);
+            group_count(start.label);
+          end
+
+      // the write after both clocks have run, around the hold's first switch
+      foreach (both_start[index]) begin
+        native_from = both_start[index] - (native_first ? 30.7 : 0.0);
+        legacy_from = both_start[index] - (native_first ? 0.0 : 30.7);
+        start.select_first = 1'b1;
+        start.select_last = 1'b0;
+        start.change = CHANGE_WRITE;
+        start.change_edge = 3;
+        start.read_absent = 1'b0;
+        start.native_delay = write_at + native_from;
+        start.legacy_delay = write_at + legacy_from;
+        start.label = $sformatf("clk_nat %0.2f ns and clk_leg %0.2f ns from the write of 0", native_from, legacy_from);
+        late_case(start);
+        group_count(start.label);
+      end
+    end
+    late_group_close();
+    group_report("both clocks late");
+  endtask
+
+  // One pad clock absent for 25 us, with CLOCK_SELECT written to the other value and read back during the absence.
+  // The absence stays under 30 us, because the probe track's integrator then reaches 2^16 and its phase word stops
+  // moving at each edge.
+  task automatic long_absence();
+    late_start_t start;
+    late_group_open();
+    group_clear();
+    for (int late_legacy = 0; late_legacy < 2; late_legacy++)
+      for (int legacy = 0; legacy < 2; legacy++) begin
+        start.select_first = legacy == 1;
+        start.select_last = legacy == 0;
+        start.native_delay = late_legacy ? -1.0 : ABSENT_NS;
+        start.legacy_delay = late_legacy ? ABSENT_NS : -1.0;
+        start.change = CHANGE_WRITE;
+        start.change_edge = ABSENT_WRITE_EDGE;
+        start.read_absent = 1'b1;
+        start.label = $sformatf("%s absent for %0.0f us, CLOCK_SELECT [0] at %0d written to %0d during the absence",
+                                clock_name(late_legacy), ABSENT_NS / 1000.0, legacy, legacy == 0);
+        late_case(start);
+        group_count(start.label);
+      end
+    late_group_close();
+    group_report("long absence");
+  endtask
+
+  // each pad clock late, with either select, from a fraction of a cycle to a long wait
+  task automatic test_clock_start();
+    real delays [$];
+    real late_period;
+
+    // The cases follow the clk_trk resets of the run without a new setup, so the watchdog is restarted for them and
+    // the integrators are first walked back from the run's velocity to their reset value with the tape stopped.
+    watchdog_at = $realtime + watchdog_ns;
+    tape_running = 1'b0;
+    rate_pattern = '{2};
+    for (int track = 0; track < TRACKS; track++) begin
+      target_integrator[track] = INTEGRATOR_RESET;
+      quiet[track] = 1'b1;
+    end
+    trk_wait(100);
+
+    for (int legacy = 1; legacy >= 0; legacy--)
+      for (int late_legacy = 0; late_legacy < 2; late_legacy++) begin
+        late_period = late_legacy ? legacy_period : native_period;
+        delays = '{0.3, late_period / 2.0, late_period, 3.0 * late_period, 10.0 * late_period, 100.0 * late_period,
+                   3.0 * ring_period - START_AFTER_RING + 1.3, START_LONG_NS};
+        foreach (delays[index])
+          start_case(legacy == 1, late_legacy == 1, delays[index]);
+      end
+
+    // the line limit can hide later failures, so each failed start is listed again
+    $display("clock start: %0d of %0d starts failed", start_failures.size(), 4 * delays.size());
+    foreach (start_failures[index])
+      $display("clock start:   %s", start_failures[index]);
+
+    start_sweep();
+    both_late();
+    long_absence();
+  endtask
+
   // fmt_ready random every cycle, changing tape speed, det_count 3, sync errors and misses
   function automatic void set_speed(int choice);
     case (choice)
@@ -3132,6 +4052,16 @@ module deskew_top_tb;
     end
     wait_locked('1, 5000);
     trk_wait(2500);
+
+    // a second dropout while the track waits in RELOCK
+    stop = 0;
+    for (int index = 0; index < TRACKS; index++) begin
+      stop = schedule_dropout(index, trk_cycle + 100 + 40 * index, 40, 64 + 2 * index);
+      add_dropout(index, stop + 100, 50 + 3 * index);
+    end
+    trk_wait(int'(stop - trk_cycle) + 200);
+    wait_locked('1, 3000);
+    trk_wait(1500);
     read_track(2, REGISTER_LOSSES);
     read_track(9, REGISTER_LOSSES);
   endtask
@@ -4042,7 +4972,10 @@ module deskew_top_tb;
       "relock_edge": test_reacquire(5, 4, 1);
       "overrun": test_overrun();
       "all_dropout": test_all_dropout();
-      "reset_trk": test_reset_trk();
+      "reset_trk": begin
+        test_reset_trk();
+        test_clock_start();
+      end
       "reset_fmt": test_reset_fmt();
       "ring": test_ring();
       default: fail($sformatf("unknown test %s", test_name));
@@ -4054,7 +4987,9 @@ module deskew_top_tb;
     string run;
     if (!$value$plusargs("watchdog_ns=%f", watchdog_ns))
       watchdog_ns = $value$plusargs("test=%s", run) && run == "legacy" ? 3000000.0 : 800000.0;
-    #(watchdog_ns);
+    watchdog_at = watchdog_ns;
+    while ($realtime < watchdog_at)
+      #(watchdog_at - $realtime);
     $display("BENCH ERROR at %0.1f ns: watchdog, the run did not finish", $realtime);
     $display("BENCH FAIL watchdog");
     $finish;
