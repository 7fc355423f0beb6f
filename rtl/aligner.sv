module aligner (
  input  logic              clock,
  input  logic              reset_n,
  input  logic              scan_en,
  input  logic              trk_active,

  input  logic              snapshot_ready,
  input  logic [15:0][11:0] snapshot_column,
  input  logic [15:0][11:0] snapshot_first,
  input  logic [15:0]       snapshot_locked,
  output logic              snapshot_take,

  input  logic              merge_room,
  output logic              rd_enable,
  output logic [7:0]        rd_address,
  output logic [11:0]       release_column,
  output logic [15:0]       release_erasure,

  output logic [11:0]       read_column,
  output logic              read_valid,
  output logic [11:0]       sent_column
);

  // signed comparison of two distances from the read column
  function automatic logic further(input logic [11:0] a, input logic [11:0] b);
    return {~a[11], a[10:0]} > {~b[11], b[10:0]};
  endfunction

  // leader of two {locked, distance} entries
  function automatic logic [12:0] leader_of(input logic [12:0] a, input logic [12:0] b);
    if (!a[12]) begin
      return b;
    end else if (b[12] && further(b[11:0], a[11:0])) begin
      return b;
    end else begin
      return a;
    end
  endfunction

  // snapshot processing
  // A new snapshot is worked through a side pipeline while the previous one
  // keeps deciding, and both go over in one cycle at the take.
  logic [2:0] phase;
  logic       sample;

  assign sample = phase == 3'd0 && snapshot_ready && trk_active;
  assign snapshot_take = phase == 3'd4 && trk_active;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      phase <= 3'd0;
    end else if (!trk_active) begin
      phase <= 3'd0;
    end else if (sample) begin
      phase <= 3'd1;
    end else if (phase == 3'd4) begin
      phase <= 3'd0;
    end else if (phase != 3'd0) begin
      phase <= phase + 3'd1;
    end
  end

  // decision state from the last snapshot taken
  logic [15:0][11:0] column;
  logic [15:0][11:0] first;
  logic [15:0]       locked;
  logic [15:0]       outside;
  logic [15:0]       empty;
  logic [11:0]       leader;
  logic              any_locked;
  logic              seen;

  // distances of the new counts
  logic              sample_clock;
  logic [15:0][11:0] distance;
  logic [15:0]       candidate;
  logic [15:0]       moved;
  logic [11:0]       sample_base;
  logic [11:0]       reference;
  logic [11:0]       base;

  // Distances are signed, so without a valid read column they are taken from
  // 1,024 columns behind a locked track, and every locked track within 1,024
  // columns of it is ordered by its true lead however the labels wrap.
  always_comb begin
    reference = read_column;
    for (int t = 15; t >= 0; t--) begin
      if (snapshot_locked[t]) begin
        reference = snapshot_column[t] - 12'd1024;
      end
    end
  end

  assign base = read_valid ? read_column : reference;

  clock_gate u_sample_gate (
    .clock       (clock),
    .enable      (sample),
    .test_enable (scan_en),
    .gated_clock (sample_clock)
  );

  always_ff @(posedge sample_clock or negedge reset_n) begin
    if (!reset_n) begin
      distance <= '0;
      candidate <= '0;
      moved <= '0;
      sample_base <= 12'd0;
    end else begin
      for (int t = 0; t < 16; t++) begin
        distance[t] <= snapshot_column[t] - base;
        moved[t] <= snapshot_column[t] != column[t];
      end
      // an empty track whose count has not moved is no candidate, so a locked track that stopped
      // receiving bits can never lead once the read column has passed it by half the label range.
      // Before the first take every track is empty and no count is known to have moved.
      for (int t = 0; t < 16; t++) begin
        candidate[t] <= seen && snapshot_locked[t] && !(empty[t] && snapshot_column[t] == column[t]);
      end
      sample_base <= base;
    end
  end

  // leader among the locked tracks
  logic [3:0][12:0] group_leader;
  logic [12:0]      sample_leader;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      group_leader <= '0;
      sample_leader <= 13'd0;
    end else begin
      for (int g = 0; g < 4; g++) begin
        group_leader[g] <= leader_of(
          leader_of({candidate[4*g], distance[4*g]}, {candidate[4*g+1], distance[4*g+1]}),
          leader_of({candidate[4*g+2], distance[4*g+2]}, {candidate[4*g+3], distance[4*g+3]}));
      end
      sample_leader <= leader_of(leader_of(group_leader[0], group_leader[1]),
                                 leader_of(group_leader[2], group_leader[3]));
    end
  end

  // window of each locked track
  logic [15:0] sample_outside;
  logic [15:0] outside_next;
  logic [11:0] sample_leader_column;
  logic        sample_any_locked;

  for (genvar t = 0; t < 16; t++) begin : g_window
    logic [11:0] track_distance;
    logic [12:0] behind_leader;

    assign track_distance = distance[t];
    assign behind_leader = {sample_leader[11], sample_leader[11:0]} - {track_distance[11], track_distance};
    assign outside_next[t] = candidate[t] && !behind_leader[12] && behind_leader[11:0] > 12'd128;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sample_outside <= '0;
      sample_leader_column <= 12'd0;
      sample_any_locked <= 1'b0;
    end else begin
      sample_outside <= outside_next;
      sample_leader_column <= sample_leader[11:0] + sample_base;
      sample_any_locked <= sample_leader[12];
    end
  end

  // take
  logic commit_clock;

  clock_gate u_commit_gate (
    .clock       (clock),
    .enable      (snapshot_take),
    .test_enable (scan_en),
    .gated_clock (commit_clock)
  );

  always_ff @(posedge commit_clock or negedge reset_n) begin
    if (!reset_n) begin
      column <= '0;
      first <= '0;
      locked <= '0;
      outside <= '0;
      leader <= 12'd0;
      any_locked <= 1'b0;
    end else begin
      column <= snapshot_column;
      first <= snapshot_first;
      locked <= snapshot_locked;
      outside <= sample_outside;
      leader <= sample_leader_column;
      any_locked <= sample_any_locked;
    end
  end

  // terms at the read column, one cycle behind it
  logic [15:0] behind;
  logic [15:0] valid;
  logic [15:0] count_passed;
  logic [15:0] first_passed;
  logic        leader_ahead;
  logic        leader_far;

  for (genvar t = 0; t < 16; t++) begin : g_terms
    logic [11:0] count_distance;
    logic [11:0] first_distance;

    assign count_distance = column[t] - read_column;
    assign first_distance = first[t] - read_column;
    assign count_passed[t] = count_distance[11] || count_distance == 12'd0;
    assign first_passed[t] = first_distance[11] || first_distance == 12'd0;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      behind <= '0;
      valid <= '0;
      leader_ahead <= 1'b0;
      leader_far <= 1'b0;
    end else begin
      behind <= count_passed;
      valid <= first_passed & ~count_passed;
      leader_ahead <= further(leader - read_column, 12'd0);
      leader_far <= further(leader - read_column, 12'd256);
    end
  end

  // decision
  // The terms are stale for one cycle after the read column or the snapshot
  // changes, and a take waits two more cycles, so that a snapshot caught
  // while clk_trk entered reset is dropped before it can release a column.
  logic        stale;
  logic [1:0]  settle;
  logic        snapshot_valid;
  logic        judge;
  logic [15:0] waiting;
  logic [15:0] live;
  logic        anchor_due;
  logic        anchor;
  logic        advance;
  logic [2:1]  released;
  logic        in_flight;

  assign judge = !stale && settle == 2'd0 && snapshot_valid && trk_active;
  assign waiting = locked & ~outside & ~empty & behind;
  assign live = valid & ~empty;
  assign in_flight = rd_enable || (|released);
  assign anchor_due = any_locked && (!read_valid || (leader_far && !(|live)));
  assign anchor = judge && anchor_due && !in_flight;
  assign advance = judge && !anchor_due && read_valid && merge_room && !(|waiting)
                && ((|live) || (any_locked && leader_ahead));

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stale <= 1'b1;
      settle <= 2'd0;
      snapshot_valid <= 1'b0;
      seen <= 1'b0;
    end else begin
      stale <= advance || anchor || snapshot_take;

      if (snapshot_take) begin
        settle <= 2'd2;
      end else if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end

      if (!trk_active) begin
        snapshot_valid <= 1'b0;
      end else if (snapshot_take) begin
        snapshot_valid <= 1'b1;
      end

      if (snapshot_take) begin
        seen <= 1'b1;
      end
    end
  end

  // A track is empty once the read column reaches its count while it is
  // unlocked or out of the window, until a snapshot shows the count moved.
  // Every track starts empty, and the first snapshot sets no count moving.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      empty <= '1;
    end else begin
      for (int t = 0; t < 16; t++) begin
        if (snapshot_take && seen && moved[t]) begin
          empty[t] <= 1'b0;
        end else if (judge && (!locked[t] || outside[t]) && behind[t]) begin
          empty[t] <= 1'b1;
        end
      end
    end
  end

  // read column
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_column <= 12'd0;
      read_valid <= 1'b0;
    end else if (!trk_active) begin
      read_valid <= 1'b0;
    end else if (anchor) begin
      read_column <= leader - 12'd128;
      read_valid <= 1'b1;
    end else if (advance) begin
      read_column <= read_column + 12'd1;
    end
  end

  // release to the partitions and the merge
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      rd_enable <= 1'b0;
      rd_address <= 8'd0;
      release_column <= 12'd0;
      release_erasure <= '0;
      released <= 2'd0;
    end else begin
      rd_enable <= advance;
      released <= {released[1], rd_enable};
      if (advance) begin
        rd_address <= read_column[7:0];
        release_column <= read_column;
        release_erasure <= ~live;
      end
    end
  end

  // Columns released in the last three cycles may not have been read from
  // the SRAMs yet, and the column sent to clk_trk stays behind them. A
  // re-anchoring waits until none is left.
  logic [1:0] recent;

  assign recent = {1'b0, rd_enable} + {1'b0, released[1]} + {1'b0, released[2]};
  assign sent_column = read_column - {10'd0, recent};

endmodule
