module position_snapshot (
  input  logic              clock_trk,
  input  logic              reset_trk_n,
  input  logic              trk_active,
  input  logic              fmt_active_trk,
  input  logic              scan_en,
  input  logic [15:0][11:0] pos_column,
  input  logic [15:0][11:0] pos_first,
  input  logic [15:0]       pos_locked,
  output logic [11:0]       rd_column_trk,
  output logic              rd_column_valid,

  input  logic              clock_fmt,
  input  logic              reset_fmt_n,
  input  logic              fmt_active,
  input  logic              trk_active_fmt,
  input  logic [11:0]       read_column,
  input  logic              read_column_valid,
  input  logic              take,
  output logic              ready,
  output logic [15:0][11:0] snapshot_column,
  output logic [15:0][11:0] snapshot_first,
  output logic [15:0]       snapshot_locked
);

  logic        request;
  logic [11:0] request_column;
  logic        request_valid;
  logic        acknowledge;

  // track side
  logic request_trk;
  logic capture;

  synchronizer u_request_sync (
    .clock    (clock_trk),
    .reset_n  (reset_trk_n),
    .data_in  (request),
    .data_out (request_trk)
  );

  assign capture = request_trk != acknowledge && trk_active && fmt_active_trk;

  always_ff @(posedge clock_trk or negedge reset_trk_n) begin
    if (!reset_trk_n) begin
      acknowledge <= 1'b0;
      rd_column_trk <= 12'd0;
      rd_column_valid <= 1'b0;
    end else begin
      if (capture) begin
        acknowledge <= request_trk;
        rd_column_trk <= request_column;
      end

      if (!fmt_active_trk) begin
        rd_column_valid <= 1'b0;
      end else if (capture) begin
        rd_column_valid <= request_valid;
      end
    end
  end

  // all 16 positions sampled on one edge
  logic snapshot_clock;

  clock_gate u_snapshot_gate (
    .clock       (clock_trk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clock (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock or negedge reset_trk_n) begin
    if (!reset_trk_n) begin
      snapshot_column <= '0;
      snapshot_first <= '0;
      snapshot_locked <= '0;
    end else begin
      snapshot_column <= pos_column;
      snapshot_first <= pos_first;
      snapshot_locked <= pos_locked;
    end
  end

  // formatter side
  logic acknowledge_fmt;
  logic waiting;
  logic restart;
  logic renew;

  synchronizer u_acknowledge_sync (
    .clock    (clock_fmt),
    .reset_n  (reset_fmt_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_fmt)
  );

  // After either reset the request is restarted from the acknowledge as it
  // stands and carries an invalid read column, so that a request left over
  // from before the reset can be answered without harm.
  assign restart = !waiting && !ready && fmt_active;
  assign renew = ready && take;

  always_ff @(posedge clock_fmt or negedge reset_fmt_n) begin
    if (!reset_fmt_n) begin
      request <= 1'b0;
      request_column <= 12'd0;
      request_valid <= 1'b0;
      waiting <= 1'b0;
      ready <= 1'b0;
    end else if (!trk_active_fmt) begin
      request_valid <= 1'b0;
      waiting <= 1'b0;
      ready <= 1'b0;
    end else if (restart) begin
      request <= !acknowledge_fmt;
      waiting <= 1'b1;
    end else if (renew) begin
      request <= !request;
      request_column <= read_column;
      request_valid <= read_column_valid;
      waiting <= 1'b1;
      ready <= 1'b0;
    end else if (waiting && acknowledge_fmt == request) begin
      waiting <= 1'b0;
      ready <= 1'b1;
    end
  end

endmodule
