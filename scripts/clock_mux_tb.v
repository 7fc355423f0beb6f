`timescale 1ns/1ps

module clock_mux_tb;

  localparam real NATIVE_HALF = 3.75;
  localparam real LEGACY_HALF = 5.0;
  localparam real MIN_PULSE = 3.75;
  localparam real SWITCH_LIMIT = 80.0;
  // a clk_trk edge is traced to the pad clock that rose within this window before it
  localparam real PATH_WINDOW = 1.0;
  // pulses are given in ps, so a width may round by one
  localparam real ROUNDING = 0.001;

  reg clk_nat = 1'b0;
  reg clk_leg = 1'b0;
  reg clk_scan = 1'b0;
  reg reset_n = 1'b0;
  reg select_legacy = 1'b0;
  reg scan_mode = 1'b0;
  reg hold_legacy = 1'b1;
  wire clk_trk;

  clock_mux_cut dut (
    .clk_nat       (clk_nat),
    .clk_leg       (clk_leg),
    .reset_n       (reset_n),
    .select_legacy (select_legacy),
    .scan_mode     (scan_mode),
    .clk_scan      (clk_scan),
    .clk_trk       (clk_trk)
  );

  integer seed;
  integer trials;
  integer switches;
  // A timed run centres a narrower window on the pad to clk_trk delays that sta gives.
  real native_delay = 0.0;
  real legacy_delay = 0.0;
  real path_early = 0.0;
  real path_late = PATH_WINDOW;

`ifdef CLOCK_MUX_SDF
  initial $sdf_annotate(`CLOCK_MUX_SDF, dut);
`endif

  function traced(input real offset);
    traced = offset >= -path_early && offset < path_late;
  endfunction

  function real random_ns(input real low, input real high);
    random_ns = low + (high - low) * ($urandom % 100000) / 100000.0;
  endfunction

  // pad clocks
  // The legacy clock stops while the mux is in reset and restarts at a random phase, so that every trial
  // meets the native clock at another offset.
  always #(NATIVE_HALF) clk_nat = ~clk_nat;
  always #20.0 clk_scan = ~clk_scan;

  initial begin
    forever begin
      if (hold_legacy) begin
        clk_leg = 1'b0;
        wait (!hold_legacy);
        #(random_ns(0.0, 10.0));
      end
      clk_leg = 1'b1;
      #(LEGACY_HALF);
      clk_leg = 1'b0;
      #(LEGACY_HALF);
    end
  end

  // clk_trk edges and pulses
  realtime last_native;
  realtime last_legacy;
  realtime last_rise;
  realtime last_fall;
  realtime released;
  realtime narrowest_high;
  realtime narrowest_low;
  realtime narrowest_high_at;
  realtime narrowest_low_at;
  realtime switch_start;
  realtime slowest_switch;
  integer rises;
  integer unexplained;
  integer mixed;
  integer unknown_level;
  integer measured;
  integer incomplete;
  realtime native_fastest;
  realtime native_slowest;
  realtime legacy_fastest;
  realtime legacy_slowest;
  integer native_traced;
  integer legacy_traced;
  reg switch_pending;
  reg switch_target;
  reg switch_done;
  reg live;

  initial begin
    last_native = -100.0;
    last_legacy = -100.0;
    last_rise = -100.0;
    last_fall = -100.0;
    released = 0.0;
    narrowest_high = 1.0e9;
    narrowest_low = 1.0e9;
    narrowest_high_at = 0.0;
    narrowest_low_at = 0.0;
    slowest_switch = 0.0;
    rises = 0;
    unexplained = 0;
    mixed = 0;
    unknown_level = 0;
    measured = 0;
    incomplete = 0;
    native_fastest = 1.0e9;
    native_slowest = 0.0;
    legacy_fastest = 1.0e9;
    legacy_slowest = 0.0;
    native_traced = 0;
    legacy_traced = 0;
    switch_pending = 1'b0;
    switch_done = 1'b0;
    switch_target = 1'b0;
    live = 1'b0;
  end

  always @(posedge clk_nat) last_native = $realtime;
  always @(posedge clk_leg) last_legacy = $realtime;

  always @(clk_trk) begin
    if (live && clk_trk !== 1'b0 && clk_trk !== 1'b1) begin
      unknown_level = unknown_level + 1;
    end
  end

  always @(posedge clk_trk) begin : rise
    reg from_native;
    reg from_legacy;
    if (live) begin
      rises = rises + 1;
      if (last_fall > released && $realtime - last_fall < narrowest_low) begin
        narrowest_low = $realtime - last_fall;
        narrowest_low_at = $realtime;
      end
      from_native = traced($realtime - last_native - native_delay);
      from_legacy = traced($realtime - last_legacy - legacy_delay);
      if (!from_native && !from_legacy) begin
        unexplained = unexplained + 1;
        $display("clk_trk rises at %0.3f ns with no pad clock edge before it", $realtime);
      end else if (from_native != from_legacy) begin
        if (from_native) begin
          native_traced = native_traced + 1;
          if ($realtime - last_native < native_fastest) native_fastest = $realtime - last_native;
          if ($realtime - last_native > native_slowest) native_slowest = $realtime - last_native;
        end else begin
          legacy_traced = legacy_traced + 1;
          if ($realtime - last_legacy < legacy_fastest) legacy_fastest = $realtime - last_legacy;
          if ($realtime - last_legacy > legacy_slowest) legacy_slowest = $realtime - last_legacy;
        end
        if (switch_pending && from_legacy == switch_target) begin
          switch_pending = 1'b0;
          switch_done = 1'b1;
          measured = measured + 1;
          if ($realtime - switch_start > slowest_switch) begin
            slowest_switch = $realtime - switch_start;
          end
        end else if (switch_done && from_legacy != switch_target) begin
          mixed = mixed + 1;
          $display("clk_trk rises at %0.3f ns from the %s clock after the switch completed", $realtime,
                   from_legacy ? "legacy" : "native");
        end
      end
    end
    last_rise = $realtime;
  end

  always @(negedge clk_trk) begin
    if (live && last_rise > released && $realtime - last_rise < narrowest_high) begin
      narrowest_high = $realtime - last_rise;
      narrowest_high_at = $realtime;
    end
    last_fall = $realtime;
  end

  // trials
  integer trial;
  integer change;
  integer waited;
  reg failed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("trials=%d", trials)) trials = 50;
    if (!$value$plusargs("switches=%d", switches)) switches = 8;
    if (!$value$plusargs("native_delay=%f", native_delay)) native_delay = 0.0;
    if (!$value$plusargs("legacy_delay=%f", legacy_delay)) legacy_delay = 0.0;
    if (!$value$plusargs("path_early=%f", path_early)) path_early = 0.0;
    if (!$value$plusargs("path_late=%f", path_late)) path_late = PATH_WINDOW;
    waited = $urandom(seed);

    for (trial = 0; trial < trials; trial = trial + 1) begin
      live = 1'b0;
      reset_n = 1'b0;
      hold_legacy = 1'b1;
      switch_done = 1'b0;
      switch_pending = 1'b0;
      #(random_ns(30.0, 60.0));
      select_legacy = $urandom % 2;
      hold_legacy = 1'b0;
      #(random_ns(25.0, 45.0));
      reset_n = 1'b1;
      released = $realtime;
      live = 1'b1;
      #(random_ns(120.0, 160.0));

      for (change = 0; change < switches; change = change + 1) begin
        switch_done = 1'b0;
        switch_target = !select_legacy;
        switch_start = $realtime;
        switch_pending = 1'b1;
        select_legacy = switch_target;
        waited = 0;
        while (switch_pending && waited < 400) begin
          #1;
          waited = waited + 1;
        end
        if (switch_pending) begin
          incomplete = incomplete + 1;
          switch_pending = 1'b0;
          $display("switch to %s at %0.3f ns gave no edge of the new clock within 400 ns",
                   switch_target ? "legacy" : "native", switch_start);
        end
        #(random_ns(40.0, 110.0));
      end
    end
    live = 1'b0;

    $display("switches measured: %0d of %0d, clk_trk rising edges: %0d", measured, trials * switches, rises);
    $display("narrowest high pulse: %0.3f ns at %0.3f ns (at least %0.2f)", narrowest_high, narrowest_high_at, MIN_PULSE);
    $display("narrowest low pulse: %0.3f ns at %0.3f ns (at least %0.2f)", narrowest_low, narrowest_low_at, MIN_PULSE);
    $display("slowest switch: %0.3f ns, %0.2f clk_leg cycles (at most 8)", slowest_switch, slowest_switch / (2.0 * LEGACY_HALF));
    $display("edges from the old clock after a switch: %0d, edges with no pad clock edge: %0d, unknown levels: %0d",
             mixed, unexplained, unknown_level);
`ifdef CLOCK_MUX_SDF
    $display("pad to clk_trk rise: clk_nat %0.3f to %0.3f ns over %0d edges, clk_leg %0.3f to %0.3f ns over %0d edges",
             native_fastest, native_slowest, native_traced, legacy_fastest, legacy_slowest, legacy_traced);
`endif

    failed = 1'b1;
    if (measured == 0) begin
      $display("CHECK clock-mux FAIL no switch was measured");
    end else if (incomplete != 0) begin
      $display("CHECK clock-mux FAIL %0d switches never completed", incomplete);
    end else if (unknown_level != 0) begin
      $display("CHECK clock-mux FAIL clk_trk was unknown %0d times", unknown_level);
    end else if (narrowest_high < MIN_PULSE - ROUNDING || narrowest_low < MIN_PULSE - ROUNDING) begin
      $display("CHECK clock-mux FAIL pulse of %0.3f ns on clk_trk, under %0.2f ns",
               narrowest_high < narrowest_low ? narrowest_high : narrowest_low, MIN_PULSE);
    end else if (slowest_switch > SWITCH_LIMIT) begin
      $display("CHECK clock-mux FAIL switch took %0.3f ns, over eight clk_leg cycles", slowest_switch);
    end else if (mixed != 0 || unexplained != 0) begin
      $display("CHECK clock-mux FAIL %0d edges of the old clock after a switch and %0d edges without a pad clock edge",
               mixed, unexplained);
    end else begin
      failed = 1'b0;
      $display("CHECK clock-mux PASS");
    end
    $finish(failed);
  end

endmodule
