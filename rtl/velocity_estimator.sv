module velocity_estimator #(
  parameter int INTERVALS = 6
) (
  input  logic              clock,
  input  logic              reset_n,
  input  logic              scan_en,
  input  logic [15:0][11:0] interval,
  input  logic [15:0]       strobe,
  input  logic [15:0]       locked,
  input  logic [15:0]       preset,
  output logic [17:0]       velocity,
  output logic [4:0]        tracks
);

  localparam int PAIRS = (INTERVALS + 1) / 2;
  localparam int SWEEP_STEPS = 20;

  // sweep over the tracks after any change
  // Sweeps start at least SWEEP_STEPS cycles apart, which is longer than a
  // division. Every sweep result is therefore divided and none waits.
  logic       pending;
  logic       sweeping;
  logic [4:0] step;
  logic       start;
  logic       reading;

  assign start = pending && !sweeping;
  assign reading = sweeping && !step[4];

  // interval history of each track
  // A strobe or an unlock that comes while a sweep reads the tracks is kept and
  // applied when the reads end, so that every sweep reads one state of all
  // tracks. The interval port holds its value until the track's next strobe.
  logic [15:0][INTERVALS-1:0][11:0] history;
  logic [15:0][3:0]                 held;
  logic [15:0]                      qualified;
  logic [15:0]                      strobe_due;
  logic [15:0]                      unlock_due;

  for (genvar t = 0; t < 16; t++) begin : g_track
    logic take_strobe;
    logic take_unlock;
    logic history_clock;

    assign take_strobe = !reading && (strobe[t] || strobe_due[t]);
    assign take_unlock = !reading && (!locked[t] || unlock_due[t]);

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        strobe_due[t] <= 1'b0;
        unlock_due[t] <= 1'b0;
      end else begin
        strobe_due[t] <= reading && (strobe[t] || strobe_due[t]);
        unlock_due[t] <= reading && (!locked[t] || unlock_due[t]);
      end
    end

    clock_gate u_history_gate (
      .clock       (clock),
      .enable      (take_strobe),
      .test_enable (scan_en),
      .gated_clock (history_clock)
    );

    logic [INTERVALS-1:0][11:0] intervals;

    always_ff @(posedge history_clock or negedge reset_n) begin
      if (!reset_n) begin
        intervals <= '0;
      end else begin
        intervals <= {intervals[INTERVALS-2:0], interval[t]};
      end
    end

    assign history[t] = intervals;

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        held[t] <= 4'd0;
      end else if (take_unlock) begin
        held[t] <= 4'd0;
      end else if (take_strobe && !qualified[t]) begin
        held[t] <= held[t] + 4'd1;
      end
    end

    assign qualified[t] = held[t] == 4'(INTERVALS);
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pending <= 1'b0;
      sweeping <= 1'b0;
      step <= 5'd0;
    end else begin
      pending <= (|strobe) || (|(qualified & (~locked | unlock_due))) || (pending && !start);

      if (start) begin
        sweeping <= 1'b1;
        step <= 5'd0;
      end else if (sweeping) begin
        sweeping <= step != 5'(SWEEP_STEPS - 1);
        step <= step + 5'd1;
      end
    end
  end

  // intervals of one track
  logic [INTERVALS-1:0][11:0] selected;
  logic                       selected_qualified;
  logic [4:1]                 stage_valid;
  logic [4:1]                 stage_first;
  logic [5:1]                 stage_last;
  logic [4:2]                 stage_qualified;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      selected <= '0;
      selected_qualified <= 1'b0;
      stage_valid <= '0;
      stage_first <= '0;
      stage_last <= '0;
      stage_qualified <= '0;
    end else begin
      selected <= history[step[3:0]];
      selected_qualified <= qualified[step[3:0]];
      stage_valid <= {stage_valid[3:1], reading};
      stage_first <= {stage_first[3:1], reading && step == 5'd0};
      stage_last <= {stage_last[4:1], reading && step == 5'd15};
      stage_qualified <= {stage_qualified[3:2], selected_qualified};
    end
  end

  // pair order and pair sums
  logic [PAIRS-1:0][11:0] pair_high;
  logic [PAIRS-1:0][11:0] pair_low;
  logic [PAIRS-1:0][12:0] pair_sum;

  for (genvar g = 0; g < PAIRS; g++) begin : g_pair
    logic [11:0] first;
    logic [11:0] second;
    logic [11:0] addend;

    assign first = selected[2*g];

    if (2*g + 1 < INTERVALS) begin : g_full
      assign second = selected[2*g+1];
      assign addend = selected[2*g+1];
    end else begin : g_single
      assign second = selected[2*g];
      assign addend = 12'd0;
    end

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        pair_high[g] <= 12'd0;
        pair_low[g] <= 12'd0;
        pair_sum[g] <= 13'd0;
      end else begin
        pair_high[g] <= (second > first) ? second : first;
        pair_low[g] <= (second > first) ? first : second;
        pair_sum[g] <= {1'b0, first} + {1'b0, addend};
      end
    end
  end

  // largest, smallest and total
  // Unused inputs of the four-way trees repeat pair 0, which leaves the
  // largest and smallest unchanged.
  logic [3:0][11:0] high_in;
  logic [3:0][11:0] low_in;
  logic [3:0][14:0] sum_in;

  for (genvar g = 0; g < 4; g++) begin : g_tree_input
    if (g < PAIRS) begin : g_pair_input
      assign high_in[g] = pair_high[g];
      assign low_in[g] = pair_low[g];
      assign sum_in[g] = {2'b00, pair_sum[g]};
    end else begin : g_repeat_input
      assign high_in[g] = pair_high[0];
      assign low_in[g] = pair_low[0];
      assign sum_in[g] = 15'd0;
    end
  end

  logic [11:0] high_01;
  logic [11:0] high_23;
  logic [11:0] low_01;
  logic [11:0] low_23;

  assign high_01 = (high_in[1] > high_in[0]) ? high_in[1] : high_in[0];
  assign high_23 = (high_in[3] > high_in[2]) ? high_in[3] : high_in[2];
  assign low_01 = (low_in[1] < low_in[0]) ? low_in[1] : low_in[0];
  assign low_23 = (low_in[3] < low_in[2]) ? low_in[3] : low_in[2];

  logic [11:0] largest;
  logic [11:0] smallest;
  logic [14:0] total;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      largest <= 12'd0;
      smallest <= 12'd0;
      total <= 15'd0;
    end else begin
      largest <= (high_23 > high_01) ? high_23 : high_01;
      smallest <= (low_23 < low_01) ? low_23 : low_01;
      total <= (sum_in[0] + sum_in[1]) + (sum_in[2] + sum_in[3]);
    end
  end

  // trimmed sum
  logic [14:0] trimmed;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      trimmed <= 15'd0;
    end else begin
      trimmed <= total - {3'd0, largest} - {3'd0, smallest};
    end
  end

  // sums over the qualifying tracks
  logic [18:0] sum;
  logic [4:0]  count;
  logic [18:0] sum_base;
  logic [4:0]  count_base;

  assign sum_base = stage_first[4] ? 19'd0 : sum;
  assign count_base = stage_first[4] ? 5'd0 : count;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sum <= 19'd0;
      count <= 5'd0;
    end else if (stage_valid[4] && stage_qualified[4]) begin
      sum <= sum_base + {4'd0, trimmed};
      count <= count_base + 5'd1;
    end else if (stage_valid[4]) begin
      sum <= sum_base;
      count <= count_base;
    end
  end

  // divider for min(2^18 - 1, 2^26 * count * (INTERVALS - 2) / sum)
  // The quotient is below 2^18 exactly when (count * (INTERVALS - 2)) << 8
  // is below the sum, and that shifted product is then the first remainder.
  logic [6:0]  scaled_count;
  logic [14:0] first_remainder;
  logic        load;

  assign scaled_count = 7'(count * (INTERVALS - 2));
  assign first_remainder = {scaled_count, 8'd0};
  assign load = stage_last[5] && count != 5'd0;

  logic        dividing;
  logic [4:0]  iteration;
  logic        saturated;
  logic [18:0] divisor;
  logic [18:0] remainder;
  logic [16:0] quotient;
  logic [4:0]  divided_count;
  logic [19:0] shifted;
  logic [19:0] difference;
  logic        fits;

  assign shifted = {remainder, 1'b0};
  assign difference = shifted - {1'b0, divisor};
  assign fits = !difference[19];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      dividing <= 1'b0;
      iteration <= 5'd0;
      saturated <= 1'b0;
      divisor <= 19'd0;
      remainder <= 19'd0;
      quotient <= 17'd0;
      divided_count <= 5'd0;
    end else if (load) begin
      dividing <= 1'b1;
      iteration <= 5'd0;
      saturated <= {4'd0, first_remainder} >= sum;
      divisor <= sum;
      remainder <= {4'd0, first_remainder};
      divided_count <= count;
    end else if (dividing) begin
      dividing <= iteration != 5'd17;
      iteration <= iteration + 5'd1;
      remainder <= fits ? difference[18:0] : shifted[18:0];
      quotient <= {quotient[15:0], fits};
    end
  end

  // published estimate
  logic publish;
  logic estimated;

  assign publish = dividing && iteration == 5'd17;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      estimated <= 1'b0;
      velocity <= 18'h20000;
      tracks <= 5'd0;
    end else if (publish) begin
      estimated <= 1'b1;
      velocity <= saturated ? 18'h3FFFF : {quotient, fits};
      tracks <= divided_count;
    end else if (!estimated) begin
      velocity <= {preset, 2'b00};
    end
  end

endmodule
