module dropout_sequencer (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_enable,
  input  logic        enable,
  input  logic [3:0]  window,
  input  logic [1:0]  received,
  input  logic        lost,
  input  logic        match_first,
  input  logic        match_second,
  input  logic [16:0] history,
  input  logic [17:0] integrator,
  output logic [2:0]  state,
  output logic        locked,
  output logic [11:0] live_count,
  output logic [11:0] complete_count,
  output logic        column_done,
  output logic [15:0] word,
  output logic        loss,
  output logic        interval_strobe,
  output logic [11:0] interval
);

  localparam logic [2:0] SEARCH = 3'd0;
  localparam logic [2:0] CONFIRM = 3'd1;
  localparam logic [2:0] LOCKED = 3'd2;
  localparam logic [2:0] HOLD = 3'd3;
  localparam logic [2:0] RELOCK = 3'd4;

  logic [9:0]  position;
  logic [11:0] column;
  logic [7:0]  frame;
  logic [11:0] held_count;
  logic [3:0]  number_wait;
  logic        tried;
  logic        sync_seen;
  logic        missed;
  logic        measuring;

  logic [2:0]  state_next;
  logic [9:0]  position_next;
  logic [7:0]  frame_next;
  logic [3:0]  number_wait_next;
  logic        tried_next;
  logic        sync_seen_next;
  logic        missed_next;
  logic        hit;
  logic        miss;
  logic        entry;

  logic predicted;
  assign predicted = state == LOCKED || state == HOLD || state == RELOCK;

  // bits of this cycle
  // with two bits the first sits at position and the second at position + 1
  logic two;
  logic any;
  assign two = received[1];
  assign any = received[1] | received[0];

  // sync and frame number positions
  logic       at_sync_first;
  logic       sync_here;
  logic       sync_match;
  logic       number_here;
  logic [7:0] number_byte;
  logic       number_good;
  assign at_sync_first = any && position == 10'd23;
  assign sync_here = at_sync_first || (two && position == 10'd22);
  assign sync_match = at_sync_first ? match_first : match_second;
  assign number_here = (any && position == 10'd31) || (two && position == 10'd30);
  assign number_byte = (two && position == 10'd31) ? history[8:1] : history[7:0];
  assign number_good = sync_seen && number_byte == frame;

  // relock window around position 23
  logic [5:0] window_low;
  logic [5:0] window_high;
  logic [6:0] position_second;
  logic       near;
  logic       in_window_first;
  logic       in_window_second;
  logic       window_end;
  assign window_low = 6'd23 - {2'd0, window};
  assign window_high = 6'd23 + {2'd0, window};
  assign position_second = {1'b0, position[5:0]} + 7'd1;
  assign near = position[9:6] == 4'd0;
  assign in_window_first = any && near && position[5:0] >= window_low && position[5:0] <= window_high;
  assign in_window_second = two && near && position_second >= {1'b0, window_low} && position_second <= {1'b0, window_high};
  assign window_end = near && ((any && position[5:0] == window_high) || (two && position_second == {1'b0, window_high}));

  // pending frame number check
  // a candidate sync in SEARCH or a relock sync counts down the 8 bits to its frame number
  logic       waiting;
  logic       number_check;
  logic [7:0] check_byte;
  logic       check_after;
  logic [3:0] wait_left;
  logic [3:0] wait_start;
  logic       accept_first;
  logic       accept_second;
  assign waiting = number_wait != 4'd0;
  assign number_check = waiting && any && number_wait <= {2'd0, received};
  assign check_byte = (two && number_wait == 4'd1) ? history[8:1] : history[7:0];
  assign check_after = two && number_wait == 4'd1;
  assign wait_left = number_wait - {2'd0, received};
  assign accept_first = any && match_first;
  assign accept_second = two && match_second;
  assign wait_start = (two && accept_first) ? 4'd7 : 4'd8;

  // flywheel
  // the fraction is cleared outside dropouts, so it is 0 in the first cycle of HOLD
  logic [15:0] fraction;
  logic [18:0] fraction_sum;
  logic [2:0]  flywheel_step;
  assign fraction_sum = {3'd0, fraction} + {1'b0, integrator};
  assign flywheel_step = fraction_sum[18:16];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      fraction <= 16'd0;
    end else if (lost) begin
      fraction <= fraction_sum[15:0];
    end else begin
      fraction <= 16'd0;
    end
  end

  // position advance
  logic [2:0]  step;
  logic [10:0] advanced;
  logic [7:0]  frame_advanced;
  assign step = lost ? flywheel_step : {1'b0, received};
  assign advanced = {1'b0, position} + {8'd0, step};
  assign frame_advanced = advanced[10] ? frame + 8'd1 : frame;

  // track state
  always_comb begin
    state_next = state;
    position_next = position;
    frame_next = frame;
    number_wait_next = number_wait;
    tried_next = tried;
    sync_seen_next = sync_seen;
    missed_next = missed;
    loss = 1'b0;
    hit = 1'b0;
    miss = 1'b0;
    entry = 1'b0;

    if (!enable) begin
      state_next = SEARCH;
      number_wait_next = 4'd0;
      tried_next = 1'b0;
      sync_seen_next = 1'b0;
      missed_next = 1'b0;
      loss = state == LOCKED;
    end else if (lost) begin
      number_wait_next = 4'd0;
      if (predicted) begin
        state_next = HOLD;
        position_next = advanced[9:0];
        frame_next = frame_advanced;
        tried_next = 1'b0;
        missed_next = 1'b0;
        loss = state == LOCKED;
      end else if (state == CONFIRM) begin
        state_next = SEARCH;
      end
    end else begin
      position_next = advanced[9:0];
      frame_next = frame_advanced;
      if (advanced[10]) begin
        tried_next = 1'b0;
      end
      if (sync_here) begin
        sync_seen_next = sync_match;
      end

      case (state)
        SEARCH: begin
          if (number_check) begin
            state_next = CONFIRM;
            frame_next = check_byte;
            position_next = {9'd16, check_after};
            number_wait_next = 4'd0;
          end else if (waiting) begin
            number_wait_next = wait_left;
          end else if (accept_first || accept_second) begin
            number_wait_next = wait_start;
          end
        end

        CONFIRM: begin
          if (number_here) begin
            if (number_good) begin
              state_next = LOCKED;
              missed_next = 1'b0;
                      entry = 1'b1;
            end else begin
              state_next = SEARCH;
            end
          end
        end

        LOCKED: begin
          if (number_here) begin
            if (number_good) begin
              hit = 1'b1;
              missed_next = 1'b0;
                    end else begin
              // any miss stops writing, since a slipped bit would otherwise pass misaligned words as good
              miss = 1'b1;
              missed_next = 1'b1;
              loss = 1'b1;
              if (missed) begin
                state_next = SEARCH;
              end else begin
                state_next = RELOCK;
                tried_next = 1'b1;
              end
            end
          end
        end

        default: begin
          // HOLD ends with this cycle, whose bits are taken in RELOCK
          state_next = RELOCK;
          if (number_check) begin
            number_wait_next = 4'd0;
            if (check_byte == frame) begin
              state_next = LOCKED;
              position_next = {9'd16, check_after};
              missed_next = 1'b0;
              entry = 1'b1;
            end else begin
              miss = 1'b1;
              missed_next = 1'b1;
              if (missed) begin
                state_next = SEARCH;
              end
            end
          end else if (waiting) begin
            number_wait_next = wait_left;
          end else if (!tried && ((accept_first && in_window_first) || (accept_second && in_window_second))) begin
            tried_next = 1'b1;
            number_wait_next = (two && accept_first && in_window_first) ? 4'd7 : 4'd8;
          end else if (!tried && window_end) begin
            tried_next = 1'b1;
            miss = 1'b1;
            missed_next = 1'b1;
            if (missed) begin
              state_next = SEARCH;
              // A sync that ends on the cycle's second bit lies past the window, and SEARCH takes it at once.
              if (accept_second) begin
                number_wait_next = 4'd8;
              end
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= SEARCH;
      position <= 10'd0;
      frame <= 8'd0;
      held_count <= 12'd0;
      number_wait <= 4'd0;
      tried <= 1'b0;
      sync_seen <= 1'b0;
      missed <= 1'b0;
    end else begin
      state <= state_next;
      position <= position_next;
      frame <= frame_next;
      held_count <= live_count;
      number_wait <= number_wait_next;
      tried <= tried_next;
      sync_seen <= sync_seen_next;
      missed <= missed_next;
    end
  end

  // live column count
  // SEARCH and CONFIRM have no prediction and show the count held from when it was lost
  assign column = {frame[5:0], position[9:4]};
  assign live_count = predicted ? column : held_count;
  assign locked = state == LOCKED;

  // column completion
  // Columns 0 and 1 end before the frame number check, so both are written only after a hit: column 0, whose
  // word is kept, in the cycle of the check, which is also the end of column 1, and column 1 three cycles
  // later, once column 0 has left the writer's address and data flops. The kept word takes column 1 on the
  // edge that hands column 0 to the writer. The reported count stays on each column until it is written, so
  // a slip found by the check leaves both out of the track's run, and it is the address of every write.
  logic        column_end;
  logic        leaving;
  logic        first_end;
  logic        first_pending;
  logic [2:0]  second_wait;
  logic        second_ready;
  logic        keep;
  logic        kept_clock;
  logic [15:0] kept_word;
  logic [15:0] history_word;
  assign column_end = any && (position[3:0] == 4'd15 || (two && position[3:0] == 4'd14));
  assign leaving = number_here && !number_good;
  assign first_end = column_end && position[9:4] == 6'd0;
  assign second_ready = second_wait[2];
  assign keep = first_end || (first_pending && number_here);
  assign history_word = (two && position[0]) ? history[16:1] : history[15:0];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      first_pending <= 1'b0;
      second_wait <= 3'd0;
    end else begin
      first_pending <= enable && !lost && locked && (first_end || (first_pending && !number_here));
      second_wait[0] <= enable && !lost && locked && first_pending && number_here && number_good;
      second_wait[2:1] <= enable && !lost && locked ? second_wait[1:0] : 2'd0;
    end
  end

  clock_gate u_kept_gate (
    .clock       (clock),
    .enable      (keep),
    .test_enable (scan_enable),
    .gated_clock (kept_clock)
  );

  always_ff @(posedge kept_clock or negedge reset_n) begin
    if (!reset_n) begin
      kept_word <= 16'd0;
    end else begin
      kept_word <= history_word;
    end
  end

  assign column_done = enable && !lost && locked && ((column_end && !leaving && !first_end) || second_ready);
  assign word = (first_pending || second_ready) ? kept_word : history_word;

  always_comb begin
    if (first_pending) begin
      complete_count = {frame[5:0], 6'd0};
    end else if (|second_wait) begin
      complete_count = {frame[5:0], 6'd1};
    end else begin
      complete_count = live_count;
    end
  end

  // sync interval
  logic [11:0] interval_count;
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      measuring <= 1'b0;
      interval_count <= 12'd0;
    end else begin
      measuring <= hit || entry || (measuring && !miss && state_next == LOCKED);
      if (hit || entry) begin
        interval_count <= 12'd1;
      end else if (measuring && interval_count != 12'hfff) begin
        interval_count <= interval_count + 12'd1;
      end
    end
  end

  assign interval_strobe = hit && measuring;
  assign interval = interval_count;

endmodule
