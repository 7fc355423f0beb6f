module deskew_top #(
  parameter int INTERVALS = 8
) (
  input  logic          clk_nat,
  input  logic          clk_leg,
  input  logic          clk_fmt,
  input  logic          clk_ring,
  input  logic          clk_scan,
  input  logic          rst_trk_n,
  input  logic          rst_fmt_n,
  input  logic          rst_ring_n,

  input  logic [31:0]   det_bits,
  input  logic [31:0]   det_count,
  input  logic [127:0]  det_error,
  input  logic [15:0]   det_dropout,
  output logic [159:0]  det_phase,
  output logic [15:0]   det_locked,

  output logic [63:0]   fmt_data,
  output logic [15:0]   fmt_erasure,
  output logic [11:0]   fmt_column,
  output logic          fmt_valid,
  input  logic          fmt_ready,

  input  logic [7:0]    ring_in_data,
  input  logic          ring_in_valid,
  output logic [7:0]    ring_out_data,
  output logic          ring_out_valid,

  input  logic          scan_mode,
  input  logic          scan_en,
  input  logic [18:0]   scan_in,
  output logic [18:0]   scan_out
);

  // clocks
  logic clk_trk;
  logic legacy_active;
  logic clock_select;
  logic clock_select_next;
  logic select_legacy;
  logic native_busy;
  logic legacy_busy;
  logic clock_trk;
  logic clock_fmt;
  logic clock_ring;

  clock_mux u_clock_mux (
    .clk_nat       (clk_nat),
    .clk_leg       (clk_leg),
    .reset_n       (rst_trk_n),
    .select_legacy (select_legacy),
    .clk_trk       (clk_trk),
    .legacy_active (legacy_active),
    .native_busy   (native_busy),
    .legacy_busy   (legacy_busy)
  );

  scan_clock_mux u_scan_mux_trk (
    .functional_clock (clk_trk),
    .scan_clock       (clk_scan),
    .scan_mode        (scan_mode),
    .clock            (clock_trk)
  );

  scan_clock_mux u_scan_mux_fmt (
    .functional_clock (clk_fmt),
    .scan_clock       (clk_scan),
    .scan_mode        (scan_mode),
    .clock            (clock_fmt)
  );

  scan_clock_mux u_scan_mux_ring (
    .functional_clock (clk_ring),
    .scan_clock       (clk_scan),
    .scan_mode        (scan_mode),
    .clock            (clock_ring)
  );

  // clock select, held during a switch
  clock_select_hold u_select_hold (
    .clock         (clock_ring),
    .trk_reset_n   (rst_trk_n),
    .scan_mode     (scan_mode),
    .select_next   (clock_select_next),
    .native_busy   (native_busy),
    .legacy_busy   (legacy_busy),
    .select_legacy (select_legacy)
  );

  // resets
  logic reset_trk_n;
  logic reset_fmt_n;
  logic reset_ring_n;

  reset_synchronizer u_reset_trk (
    .clock       (clock_trk),
    .reset_in_n  (rst_trk_n),
    .scan_mode   (scan_mode),
    .reset_out_n (reset_trk_n)
  );

  reset_synchronizer u_reset_fmt (
    .clock       (clock_fmt),
    .reset_in_n  (rst_fmt_n),
    .scan_mode   (scan_mode),
    .reset_out_n (reset_fmt_n)
  );

  reset_synchronizer u_reset_ring (
    .clock       (clock_ring),
    .reset_in_n  (rst_ring_n),
    .scan_mode   (scan_mode),
    .reset_out_n (reset_ring_n)
  );

  // reset state of each domain where another domain needs it
  logic trk_active;
  logic fmt_active;
  logic trk_active_fmt;
  logic trk_active_ring;
  logic fmt_active_trk;
  logic fmt_active_ring;
  logic legacy_active_ring;

  reset_state u_trk_state (
    .clock   (clock_trk),
    .reset_n (reset_trk_n),
    .active  (trk_active)
  );

  reset_state u_fmt_state (
    .clock   (clock_fmt),
    .reset_n (reset_fmt_n),
    .active  (fmt_active)
  );

  synchronizer u_sync_trk_active_fmt (
    .clock    (clock_fmt),
    .reset_n  (reset_fmt_n),
    .data_in  (trk_active),
    .data_out (trk_active_fmt)
  );

  synchronizer u_sync_trk_active_ring (
    .clock    (clock_ring),
    .reset_n  (reset_ring_n),
    .data_in  (trk_active),
    .data_out (trk_active_ring)
  );

  synchronizer u_sync_fmt_active_trk (
    .clock    (clock_trk),
    .reset_n  (reset_trk_n),
    .data_in  (fmt_active),
    .data_out (fmt_active_trk)
  );

  synchronizer u_sync_fmt_active_ring (
    .clock    (clock_ring),
    .reset_n  (reset_ring_n),
    .data_in  (fmt_active),
    .data_out (fmt_active_ring)
  );

  synchronizer u_sync_legacy_ring (
    .clock    (clock_ring),
    .reset_n  (reset_ring_n),
    .data_in  (legacy_active),
    .data_out (legacy_active_ring)
  );

  // partitions
  logic [3:0][47:0] quad_est_interval;
  logic [3:0][3:0]  quad_est_strobe;
  logic [3:0][47:0] quad_pos_column;
  logic [3:0][47:0] quad_pos_first;
  logic [3:0][3:0]  quad_pos_locked;
  logic [3:0][15:0] quad_cfg_rdata;
  logic [3:0][63:0] quad_rd_data;
  logic [3:0][3:0]  quad_scan_out;

  logic [17:0] est_velocity;
  logic [3:0]  cfg_select;
  logic        cfg_write;
  logic [15:0] cfg_access_address;
  logic [15:0] cfg_wdata;
  logic        rd_enable;
  logic [7:0]  rd_address;
  logic [11:0] rd_column_trk;
  logic        rd_column_valid;

  track_quad u_quad0 (
    .clk_trk         (clock_trk),
    .clk_fmt         (clock_fmt),
    .rst_trk_n       (reset_trk_n),
    .rst_fmt_n       (reset_fmt_n),
    .det_bits        (det_bits[7:0]),
    .det_count       (det_count[7:0]),
    .det_error       (det_error[31:0]),
    .det_dropout     (det_dropout[3:0]),
    .det_phase       (det_phase[39:0]),
    .det_locked      (det_locked[3:0]),
    .est_interval    (quad_est_interval[0]),
    .est_strobe      (quad_est_strobe[0]),
    .est_velocity    (est_velocity),
    .cfg_select      (cfg_select[0]),
    .cfg_write       (cfg_write),
    .cfg_address     (cfg_access_address[7:0]),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (quad_cfg_rdata[0]),
    .rd_enable       (rd_enable),
    .rd_address      (rd_address),
    .rd_data         (quad_rd_data[0]),
    .pos_column      (quad_pos_column[0]),
    .pos_first       (quad_pos_first[0]),
    .pos_locked      (quad_pos_locked[0]),
    .rd_column_trk   (rd_column_trk),
    .rd_column_valid (rd_column_valid),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[3:0]),
    .scan_out        (quad_scan_out[0])
  );

  track_quad u_quad1 (
    .clk_trk         (clock_trk),
    .clk_fmt         (clock_fmt),
    .rst_trk_n       (reset_trk_n),
    .rst_fmt_n       (reset_fmt_n),
    .det_bits        (det_bits[15:8]),
    .det_count       (det_count[15:8]),
    .det_error       (det_error[63:32]),
    .det_dropout     (det_dropout[7:4]),
    .det_phase       (det_phase[79:40]),
    .det_locked      (det_locked[7:4]),
    .est_interval    (quad_est_interval[1]),
    .est_strobe      (quad_est_strobe[1]),
    .est_velocity    (est_velocity),
    .cfg_select      (cfg_select[1]),
    .cfg_write       (cfg_write),
    .cfg_address     (cfg_access_address[7:0]),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (quad_cfg_rdata[1]),
    .rd_enable       (rd_enable),
    .rd_address      (rd_address),
    .rd_data         (quad_rd_data[1]),
    .pos_column      (quad_pos_column[1]),
    .pos_first       (quad_pos_first[1]),
    .pos_locked      (quad_pos_locked[1]),
    .rd_column_trk   (rd_column_trk),
    .rd_column_valid (rd_column_valid),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[7:4]),
    .scan_out        (quad_scan_out[1])
  );

  track_quad u_quad2 (
    .clk_trk         (clock_trk),
    .clk_fmt         (clock_fmt),
    .rst_trk_n       (reset_trk_n),
    .rst_fmt_n       (reset_fmt_n),
    .det_bits        (det_bits[23:16]),
    .det_count       (det_count[23:16]),
    .det_error       (det_error[95:64]),
    .det_dropout     (det_dropout[11:8]),
    .det_phase       (det_phase[119:80]),
    .det_locked      (det_locked[11:8]),
    .est_interval    (quad_est_interval[2]),
    .est_strobe      (quad_est_strobe[2]),
    .est_velocity    (est_velocity),
    .cfg_select      (cfg_select[2]),
    .cfg_write       (cfg_write),
    .cfg_address     (cfg_access_address[7:0]),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (quad_cfg_rdata[2]),
    .rd_enable       (rd_enable),
    .rd_address      (rd_address),
    .rd_data         (quad_rd_data[2]),
    .pos_column      (quad_pos_column[2]),
    .pos_first       (quad_pos_first[2]),
    .pos_locked      (quad_pos_locked[2]),
    .rd_column_trk   (rd_column_trk),
    .rd_column_valid (rd_column_valid),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[11:8]),
    .scan_out        (quad_scan_out[2])
  );

  track_quad u_quad3 (
    .clk_trk         (clock_trk),
    .clk_fmt         (clock_fmt),
    .rst_trk_n       (reset_trk_n),
    .rst_fmt_n       (reset_fmt_n),
    .det_bits        (det_bits[31:24]),
    .det_count       (det_count[31:24]),
    .det_error       (det_error[127:96]),
    .det_dropout     (det_dropout[15:12]),
    .det_phase       (det_phase[159:120]),
    .det_locked      (det_locked[15:12]),
    .est_interval    (quad_est_interval[3]),
    .est_strobe      (quad_est_strobe[3]),
    .est_velocity    (est_velocity),
    .cfg_select      (cfg_select[3]),
    .cfg_write       (cfg_write),
    .cfg_address     (cfg_access_address[7:0]),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (quad_cfg_rdata[3]),
    .rd_enable       (rd_enable),
    .rd_address      (rd_address),
    .rd_data         (quad_rd_data[3]),
    .pos_column      (quad_pos_column[3]),
    .pos_first       (quad_pos_first[3]),
    .pos_locked      (quad_pos_locked[3]),
    .rd_column_trk   (rd_column_trk),
    .rd_column_valid (rd_column_valid),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[15:12]),
    .scan_out        (quad_scan_out[3])
  );

  // top chains are stitched at insertion
  assign scan_out = {3'b000, quad_scan_out};

  // velocity estimator
  logic [15:0] velocity_preset;
  logic [4:0]  velocity_tracks;
  logic [15:0] pos_locked;

  assign pos_locked = quad_pos_locked;

  velocity_estimator #(
    .INTERVALS (INTERVALS)
  ) u_velocity_estimator (
    .clock    (clock_trk),
    .reset_n  (reset_trk_n),
    .scan_en  (scan_en),
    .interval (quad_est_interval),
    .strobe   (quad_est_strobe),
    .locked   (pos_locked),
    .preset   (velocity_preset),
    .velocity (est_velocity),
    .tracks   (velocity_tracks)
  );

  // position snapshot and read column
  logic              read_column_valid;
  logic [11:0]       sent_column;
  logic              snapshot_take;
  logic              snapshot_ready;
  logic [15:0][11:0] snapshot_column;
  logic [15:0][11:0] snapshot_first;
  logic [15:0]       snapshot_locked;

  position_snapshot u_position_snapshot (
    .clock_trk         (clock_trk),
    .reset_trk_n       (reset_trk_n),
    .trk_active        (trk_active),
    .fmt_active_trk    (fmt_active_trk),
    .scan_en           (scan_en),
    .pos_column        (quad_pos_column),
    .pos_first         (quad_pos_first),
    .pos_locked        (pos_locked),
    .rd_column_trk     (rd_column_trk),
    .rd_column_valid   (rd_column_valid),
    .clock_fmt         (clock_fmt),
    .reset_fmt_n       (reset_fmt_n),
    .fmt_active        (fmt_active),
    .trk_active_fmt    (trk_active_fmt),
    .read_column       (sent_column),
    .read_column_valid (read_column_valid),
    .take              (snapshot_take),
    .ready             (snapshot_ready),
    .snapshot_column   (snapshot_column),
    .snapshot_first    (snapshot_first),
    .snapshot_locked   (snapshot_locked)
  );

  // aligner and column merge
  logic        merge_room;
  logic [11:0] release_column;
  logic [15:0] release_erasure;
  logic [11:0] read_column;
  logic [15:0] columns_sent;

  aligner u_aligner (
    .clock           (clock_fmt),
    .reset_n         (reset_fmt_n),
    .scan_en         (scan_en),
    .trk_active      (trk_active_fmt),
    .snapshot_ready  (snapshot_ready),
    .snapshot_column (snapshot_column),
    .snapshot_first  (snapshot_first),
    .snapshot_locked (snapshot_locked),
    .snapshot_take   (snapshot_take),
    .merge_room      (merge_room),
    .rd_enable       (rd_enable),
    .rd_address      (rd_address),
    .release_column  (release_column),
    .release_erasure (release_erasure),
    .read_column     (read_column),
    .read_valid      (read_column_valid),
    .sent_column     (sent_column)
  );

  column_merge u_column_merge (
    .clock           (clock_fmt),
    .reset_n         (reset_fmt_n),
    .scan_en         (scan_en),
    .release_valid   (rd_enable),
    .release_column  (release_column),
    .release_erasure (release_erasure),
    .room            (merge_room),
    .rd_data         (quad_rd_data),
    .fmt_data        (fmt_data),
    .fmt_erasure     (fmt_erasure),
    .fmt_column      (fmt_column),
    .fmt_valid       (fmt_valid),
    .fmt_ready       (fmt_ready),
    .columns_sent    (columns_sent)
  );

  // register ring
  logic        request_write;
  logic [15:0] request_address;
  logic [15:0] request_data;
  logic        trk_start;
  logic        trk_done;
  logic        trk_error;
  logic [15:0] trk_read_data;
  logic        fmt_start;
  logic        fmt_done;
  logic        fmt_error;
  logic [15:0] fmt_read_data;

  register_ring u_register_ring (
    .clock           (clock_ring),
    .reset_n         (reset_ring_n),
    .ring_in_data    (ring_in_data),
    .ring_in_valid   (ring_in_valid),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_out_valid),
    .legacy_active   (legacy_active_ring),
    .clock_select    (clock_select),
    .clock_select_next (clock_select_next),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .trk_start       (trk_start),
    .trk_done        (trk_done),
    .trk_error       (trk_error),
    .trk_read_data   (trk_read_data),
    .fmt_start       (fmt_start),
    .fmt_done        (fmt_done),
    .fmt_error       (fmt_error),
    .fmt_read_data   (fmt_read_data)
  );

  // clk_trk registers
  // The partitions answer a read three cycles after cfg_select, which is
  // itself registered once, so the bridge samples five cycles after access.
  logic        trk_access_valid;
  logic [15:0] trk_read_value;
  logic        quad_access;

  register_bridge #(
    .LATENCY (5)
  ) u_bridge_trk (
    .clock_ring       (clock_ring),
    .reset_ring_n     (reset_ring_n),
    .start            (trk_start),
    .target_active    (trk_active_ring),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .done             (trk_done),
    .error            (trk_error),
    .read_data        (trk_read_data),
    .clock_target     (clock_trk),
    .reset_target_n   (reset_trk_n),
    .access_valid     (trk_access_valid),
    .access_write     (cfg_write),
    .access_address   (cfg_access_address),
    .access_data      (cfg_wdata),
    .access_read_data (trk_read_value)
  );

  assign quad_access = cfg_access_address[15:10] == 6'b000100;

  always_ff @(posedge clock_trk or negedge reset_trk_n) begin
    if (!reset_trk_n) begin
      cfg_select <= 4'd0;
      velocity_preset <= 16'h8000;
    end else begin
      for (int p = 0; p < 4; p++) begin
        cfg_select[p] <= trk_access_valid && quad_access && cfg_access_address[9:8] == 2'(p);
      end
      if (trk_access_valid && cfg_write && cfg_access_address == 16'h0100) begin
        velocity_preset <= cfg_wdata;
      end
    end
  end

  always_comb begin
    if (quad_access) begin
      trk_read_value = quad_cfg_rdata[cfg_access_address[9:8]];
    end else begin
      case (cfg_access_address)
        16'h0100: trk_read_value = velocity_preset;
        16'h0101: trk_read_value = est_velocity[17:2];
        16'h0102: trk_read_value = {11'd0, velocity_tracks};
        default:  trk_read_value = 16'd0;
      endcase
    end
  end

  // clk_fmt registers, all read-only
  logic [15:0] fmt_access_address;
  logic [15:0] fmt_read_value;

  register_bridge #(
    .LATENCY (1)
  ) u_bridge_fmt (
    .clock_ring       (clock_ring),
    .reset_ring_n     (reset_ring_n),
    .start            (fmt_start),
    .target_active    (fmt_active_ring),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .done             (fmt_done),
    .error            (fmt_error),
    .read_data        (fmt_read_data),
    .clock_target     (clock_fmt),
    .reset_target_n   (reset_fmt_n),
    .access_valid     (),
    .access_write     (),
    .access_address   (fmt_access_address),
    .access_data      (),
    .access_read_data (fmt_read_value)
  );

  always_comb begin
    case (fmt_access_address)
      16'h0200: fmt_read_value = {3'd0, read_column_valid, read_column};
      16'h0201: fmt_read_value = columns_sent;
      default:  fmt_read_value = 16'd0;
    endcase
  end

endmodule
