diff --git a/tb/deskew_top_tb.sv b/tb/deskew_top_tb.sv
index 60ef236..ee4c4f3 100644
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
@@ -2957,6 +2967,442 @@ module deskew_top_tb;
     resume_after_switch();
   endtask
 
+  // pad clocks that start after the release of rst_trk_n
+  // The release is placed 20 ns after a clk_ring edge and clear of every pad clock edge, so the hold takes the select
+  // at exactly its third clk_ring edge and no synchronizer sees two inputs change at once.
+  localparam real START_AFTER_RING = 20.0;
+  localparam real START_MARGIN = 0.5;
+  localparam real START_EDGE_GAP = 0.3;
+  localparam real START_LONG_NS = 20000.0;
+  localparam int START_SYNC_LEAD = 40;
+  localparam int START_LOCK_CYCLES = 1500;
+  localparam int START_TRAFFIC_CYCLES = 2500;
+
+  real native_rise = -1.0;
+  real legacy_rise = -1.0;
+  bit start_unlocked = 1'b0;
+  string start_failures [$];
+
+  always @(posedge clk_nat)
+    native_rise = $realtime;
+
+  always @(posedge clk_leg)
+    legacy_rise = $realtime;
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
+  task automatic start_release_time(bit late_legacy, real delay, output real release_at, output real hold_at);
+    int guard;
+    @(posedge clk_ring);
+    hold_at = $realtime + 3.0 * ring_period;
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
+  function automatic int ordinal_of(ref real edges [$], input real at);
+    foreach (edges[index])
+      if (edges[index] > at - 0.0005 && edges[index] < at + 0.0005)
+        return index + 1;
+    return 0;
+  endfunction
+
+  function automatic real fifth_edge(ref real edges [$]);
+    return edges.size() >= 5 ? edges[4] : 1.0e12;
+  endfunction
+
+  // The first clk_leg pulse comes after the fifth clk_leg edge and after the third once the hold has switched, since
+  // the select passes two flops and the enable rises on a falling edge. It is the fifth where clk_leg starts with the
+  // switch done and clk_nat closed.
+  function automatic string leg_first_fault(real first, real nat_close, ref real leg [$], input real hold_at);
+    real earliest;
+    real latest;
+    int after;
+    earliest = fifth_edge(leg);
+    after = 0;
+    foreach (leg[index])
+      if (leg[index] > hold_at) begin
+        after++;
+        if (after == 3 && leg[index] > earliest)
+          earliest = leg[index];
+      end
+    latest = hold_at + 2.5 * native_period + 3.0 * legacy_period;
+    if (fifth_edge(leg) > latest)
+      latest = fifth_edge(leg);
+    if (first < earliest - 0.0005)
+      return $sformatf("clk_trk's first clk_leg pulse at %0.3f ns comes before %0.3f ns, the fifth rising edge of clk_leg after the release or the third after the hold takes CLOCK_SELECT [0] at %0.3f ns",
+                       first, earliest, hold_at);
+    if (nat_close >= 0.0 && first < nat_close + PULSE_MIN_NS - 0.0005)
+      return $sformatf("clk_trk's first clk_leg pulse at %0.3f ns comes under %0.2f ns after the last clk_nat pulse ends at %0.3f ns",
+                       first, PULSE_MIN_NS, nat_close);
+    if (first > latest + 0.0005)
+      return $sformatf("clk_trk's first clk_leg pulse at %0.3f ns comes after %0.3f ns, the fifth rising edge of clk_leg or the end of the switch from the hold's edge at %0.3f ns",
+                       first, latest, hold_at);
+    if (leg.size() >= 3 && leg[2] > hold_at + START_MARGIN && leg[2] > nat_close + START_MARGIN
+        && first > fifth_edge(leg) + 0.0005)
+      return $sformatf("clk_trk's first clk_leg pulse at %0.3f ns is not at the fifth rising edge of clk_leg after its start (%0.3f ns), with the switch done and clk_nat closed",
+                       first, fifth_edge(leg));
+    return "";
+  endfunction
+
+  // The first two clk_trk edges after the release pass the clk_trk reset synchronizer, and the next three reach
+  // det_phase three cycles later, so the first edge seen is the sixth. Where no edge of the other clock can come
+  // between, the first pulse is the edge of the same clock five before it.
+  function automatic void judge_start(bit legacy, real release_at, real hold_at, real watch_to, output string text);
+    real nat [$];
+    real leg [$];
+    real at;
+    real previous;
+    real first_nat;
+    real first_leg;
+    real last_nat;
+    real first_seen;
+    real nat_close;
+    string reason;
+    int fitted;
+    int previous_source;
+    int source;
+    int nat_ordinal;
+    int leg_ordinal;
+    int seen_source;
+    int seen_ordinal;
+    bit nat_after_hold;
+
+    // pad clock edges after the release
+    foreach (switch_nat[index])
+      if (switch_nat[index] > release_at)
+        nat.push_back(switch_nat[index]);
+    foreach (switch_leg[index])
+      if (switch_leg[index] > release_at)
+        leg.push_back(switch_leg[index]);
+    nat_after_hold = legacy && (nat.size() < 3 || nat[2] > hold_at + START_MARGIN);
+
+    // clk_trk edges
+    previous = -1.0;
+    previous_source = -1;
+    first_nat = -1.0;
+    first_leg = -1.0;
+    last_nat = -1.0;
+    first_seen = -1.0;
+    seen_source = -1;
+    seen_ordinal = 0;
+    foreach (switch_trk[index]) begin
+      at = switch_trk[index];
+      nat_ordinal = ordinal_of(nat, at);
+      leg_ordinal = ordinal_of(leg, at);
+      source = nat_ordinal > 0 ? 0 : (leg_ordinal > 0 ? 1 : -1);
+      if (source < 0)
+        case_fault(FAULT_NEITHER, $sformatf("clk_trk edge at %0.3f ns is on neither clk_nat nor clk_leg", at));
+      if (previous >= 0.0 && at - previous < high_time(previous_source) + PULSE_MIN_NS - 0.0005)
+        case_fault(FAULT_PULSE, $sformatf("clk_trk edges at %0.3f ns (%s) and %0.3f ns (%s) leave a low phase of at most %0.3f ns",
+                                          previous, clock_name(previous_source), at, clock_name(source),
+                                          at - previous - high_time(previous_source)));
+      if (first_seen < 0.0) begin
+        first_seen = at;
+        seen_source = source;
+        seen_ordinal = source == 0 ? nat_ordinal : leg_ordinal;
+      end
+      if (source == 0) begin
+        if (first_nat < 0.0)
+          first_nat = at;
+        last_nat = at;
+        if (first_leg >= 0.0)
+          case_fault(FAULT_ORDER, $sformatf("clk_trk follows clk_nat at %0.3f ns, after clk_leg took over at %0.3f ns",
+                                            at, first_leg));
+        else if (nat_after_hold)
+          case_fault(FAULT_ORDER, $sformatf("clk_trk follows clk_nat at %0.3f ns, which started after the hold took CLOCK_SELECT [0] at 1 at %0.3f ns",
+                                            at, hold_at));
+        else if (legacy && at > hold_at + 2.5 * native_period)
+          case_fault(FAULT_ORDER, $sformatf("clk_trk follows clk_nat at %0.3f ns, over 2.5 clk_nat cycles after the hold took CLOCK_SELECT [0] at 1 at %0.3f ns",
+                                            at, hold_at));
+      end else if (source == 1) begin
+        if (first_leg < 0.0)
+          first_leg = at;
+        if (!legacy)
+          case_fault(FAULT_ORDER, $sformatf("clk_trk follows clk_leg at %0.3f ns with CLOCK_SELECT [0] at 0", at));
+        else if (at < hold_at)
+          case_fault(FAULT_ORDER, $sformatf("clk_trk follows clk_leg at %0.3f ns, before the hold takes CLOCK_SELECT [0] at %0.3f ns",
+                                            at, hold_at));
+      end
+      previous = at;
+      previous_source = source;
+    end
+
+    // every edge of the applied clock once it runs
+    if ((legacy ? first_leg : first_nat) < 0.0)
+      case_fault(FAULT_LATE, $sformatf("clk_trk never follows %s up to %0.3f ns", clock_name(legacy), watch_to));
+    else if (legacy) begin
+      foreach (leg[index])
+        if (leg[index] > first_leg + 0.0005 && leg[index] < watch_to && !edge_in(switch_trk, leg[index]))
+          case_fault(FAULT_SETTLE, $sformatf("clk_trk leaves out the clk_leg edge at %0.3f ns, after its first at %0.3f ns",
+                                             leg[index], first_leg));
+    end else
+      foreach (nat[index])
+        if (nat[index] > first_nat + 0.0005 && nat[index] < watch_to && !edge_in(switch_trk, nat[index]))
+          case_fault(FAULT_SETTLE, $sformatf("clk_trk leaves out the clk_nat edge at %0.3f ns, after its first at %0.3f ns",
+                                             nat[index], first_nat));
+    if (legacy && first_nat >= 0.0)
+      foreach (nat[index])
+        if (nat[index] > first_nat + 0.0005 && nat[index] < hold_at && !edge_in(switch_trk, nat[index]))
+          case_fault(FAULT_SETTLE, $sformatf("clk_trk leaves out the clk_nat edge at %0.3f ns, before the hold takes CLOCK_SELECT [0] at %0.3f ns",
+                                             nat[index], hold_at));
+
+    // first pulses, five edges before the first one seen
+    text = "no clk_trk edge seen";
+    if (seen_source == 0) begin
+      text = $sformatf("first clk_nat pulse at its rising edge %0d after the release (%0.3f ns)", seen_ordinal - 5,
+                       seen_ordinal > 5 ? nat[seen_ordinal - 6] : -1.0);
+      if (seen_ordinal != 10)
+        case_fault(FAULT_LATE, $sformatf("the first clk_trk edge seen, at %0.3f ns, is the rising edge %0d of clk_nat after the release, so clk_trk's first pulse came at edge %0d, where the fifth is required",
+                                         first_seen, seen_ordinal, seen_ordinal - 5));
+      if (legacy && first_leg >= 0.0) begin
+        text = {text, $sformatf(", first clk_leg pulse at %0.3f ns", first_leg)};
+        reason = leg_first_fault(first_leg, last_nat + native_period / 2.0, leg, hold_at);
+        if (reason != "")
+          case_fault(FAULT_LATE, reason);
+      end
+    end else if (seen_source == 1 && legacy) begin
+      // clk_nat pulses from its fifth edge may stand among the hidden edges, ahead of the clk_leg ones
+      fitted = -1;
+      for (int hidden = 0; hidden < 6 && fitted < 0; hidden++) begin
+        if (seen_ordinal - 6 + hidden < 0)
+          continue;
+        nat_close = -1.0;
+        if (hidden > 0) begin
+          if (nat_after_hold || nat.size() < 4 + hidden || nat[3 + hidden] > hold_at + 2.5 * native_period)
+            continue;
+          nat_close = nat[3 + hidden] + native_period / 2.0;
+        end
+        if (leg_first_fault(leg[seen_ordinal - 6 + hidden], nat_close, leg, hold_at) == "")
+          fitted = hidden;
+      end
+      text = $sformatf("first clk_trk edge seen at %0.3f ns, the rising edge %0d of clk_leg", first_seen, seen_ordinal);
+      if (fitted < 0)
+        case_fault(FAULT_LATE, $sformatf("the first clk_trk edge seen, at %0.3f ns, is the rising edge %0d of clk_leg after the release, which fits no run of clk_nat pulses from its fifth edge followed by a first clk_leg pulse that the switch allows",
+                                         first_seen, seen_ordinal));
+      else
+        text = $sformatf("%0d clk_nat pulses and the first clk_leg pulse (%0.3f ns) among the edges that the clk_trk reset hides",
+                         fitted, leg[seen_ordinal - 6 + fitted]);
+    end
+  endfunction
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
+    real hold_at;
+    real late_start;
+    real first_by;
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
+    start_release_time(late_legacy, delay, release_at, hold_at);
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
+    if (legacy)
+      first_by = hold_at + 2.5 * native_period + 3.0 * legacy_period;
+    else
+      first_by = (late_legacy ? release_at : late_start) + 5.0 * native_period;
+    if (late_start + (legacy ? 5.0 : 12.0) * late_period > first_by)
+      first_by = late_start + (legacy ? 5.0 : 12.0) * late_period;
+    watch_to = first_by + 20.0 * (legacy ? legacy_period : native_period);
+    if (late_start + 12.0 * late_period + 10.0 * native_period > watch_to)
+      watch_to = late_start + 12.0 * late_period + 10.0 * native_period;
+    #(watch_to - $realtime);
+    switch_watch = 1'b0;
+    ramp_watch = 1'b0;
+    start_unlocked = 1'b0;
+    judge_start(legacy, release_at, hold_at, watch_to - 1.0, text);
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
+    start_release_time(late_legacy, delay, release_at, hold_at);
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
+    // clock from the first tick on. Until then the inputs stay idle and the track logic keeps its reset state.
+    start_unlocked = 1'b1;
+    if (legacy)
+      #(hold_at + 2.5 * native_period + 1.0 - $realtime);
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
+  endtask
+
   // fmt_ready random every cycle, changing tape speed, det_count 3, sync errors and misses
   function automatic void set_speed(int choice);
     case (choice)
@@ -3132,6 +3578,16 @@ module deskew_top_tb;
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
@@ -4042,7 +4498,10 @@ module deskew_top_tb;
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
@@ -4054,7 +4513,9 @@ module deskew_top_tb;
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
