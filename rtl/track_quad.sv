module track_quad (
  input  logic         clk_trk,
  input  logic         clk_fmt,
  input  logic         rst_trk_n,
  input  logic         rst_fmt_n,

  input  logic [7:0]   det_bits,
  input  logic [7:0]   det_count,
  input  logic [31:0]  det_error,
  input  logic [3:0]   det_dropout,
  output logic [39:0]  det_phase,
  output logic [3:0]   det_locked,

  output logic [47:0]  est_interval,
  output logic [3:0]   est_strobe,
  input  logic [17:0]  est_velocity,

  input  logic         cfg_select,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_address,
  input  logic [15:0]  cfg_wdata,
  output logic [15:0]  cfg_rdata,

  input  logic         rd_enable,
  input  logic [7:0]   rd_address,
  output logic [63:0]  rd_data,

  output logic [47:0]  pos_column,
  output logic [47:0]  pos_first,
  output logic [3:0]   pos_locked,
  input  logic [11:0]  rd_column_trk,
  input  logic         rd_column_valid,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // resets held off in scan shift
  logic track_reset_n;
  logic format_reset_n;
  assign track_reset_n = rst_trk_n | scan_mode;
  assign format_reset_n = rst_fmt_n | scan_mode;

  // shared port flops
  logic [17:0] velocity;
  logic [11:0] read_column;
  logic        read_valid;

  always_ff @(posedge clk_trk or negedge track_reset_n) begin
    if (!track_reset_n) begin
      velocity <= 18'd0;
      read_column <= 12'd0;
      read_valid <= 1'b0;
    end else begin
      velocity <= est_velocity;
      read_column <= rd_column_trk;
      read_valid <= rd_column_valid;
    end
  end

  // track registers
  logic [3:0][12:0] control;
  logic [3:0][23:0] pattern;
  logic [3:0][2:0]  state;
  logic [3:0][11:0] live_count;
  logic [3:0][15:0] integrator_word;
  logic [3:0]       loss_event;

  track_registers u_registers (
    .clock           (clk_trk),
    .reset_n         (track_reset_n),
    .scan_enable     (scan_en),
    .cfg_select      (cfg_select),
    .cfg_write       (cfg_write),
    .cfg_address     (cfg_address),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata),
    .control         (control),
    .pattern         (pattern),
    .state           (state),
    .live_count      (live_count),
    .integrator_word (integrator_word),
    .loss_event      (loss_event)
  );

  // read port
  logic [3:0][15:0] read_data;

  read_port u_read_port (
    .clock        (clk_fmt),
    .reset_n      (format_reset_n),
    .scan_enable  (scan_en),
    .rd_enable    (rd_enable),
    .rd_data      (rd_data),
    .read_data    (read_data)
  );

  // tracks
  track_channel u_track0 (
    .clock           (clk_trk),
    .reset_n         (track_reset_n),
    .scan_enable     (scan_en),
    .control         (control[0]),
    .pattern         (pattern[0]),
    .velocity        (velocity),
    .read_column     (read_column),
    .read_valid      (read_valid),
    .det_bits        (det_bits[1:0]),
    .det_count       (det_count[1:0]),
    .det_error       (det_error[7:0]),
    .det_dropout     (det_dropout[0]),
    .det_phase       (det_phase[9:0]),
    .det_locked      (det_locked[0]),
    .est_interval    (est_interval[11:0]),
    .est_strobe      (est_strobe[0]),
    .pos_column      (pos_column[11:0]),
    .pos_first       (pos_first[11:0]),
    .pos_locked      (pos_locked[0]),
    .state           (state[0]),
    .live_count      (live_count[0]),
    .integrator_word (integrator_word[0]),
    .loss_event      (loss_event[0]),
    .read_clock      (clk_fmt),
    .read_reset_n    (format_reset_n),
    .rd_enable       (rd_enable),
    .rd_address      (rd_address),
    .read_data       (read_data[0])
  );

  track_channel u_track1 (
    .clock           (clk_trk),
    .reset_n         (track_reset_n),
    .scan_enable     (scan_en),
    .control         (control[1]),
    .pattern         (pattern[1]),
    .velocity        (velocity),
    .read_column     (read_column),
    .read_valid      (read_valid),
    .det_bits        (det_bits[3:2]),
    .det_count       (det_count[3:2]),
    .det_error       (det_error[15:8]),
    .det_dropout     (det_dropout[1]),
    .det_phase       (det_phase[19:10]),
    .det_locked      (det_locked[1]),
    .est_interval    (est_interval[23:12]),
    .est_strobe      (est_strobe[1]),
    .pos_column      (pos_column[23:12]),
    .pos_first       (pos_first[23:12]),
    .pos_locked      (pos_locked[1]),
    .state           (state[1]),
    .live_count      (live_count[1]),
    .integrator_word (integrator_word[1]),
    .loss_event      (loss_event[1]),
    .read_clock      (clk_fmt),
    .read_reset_n    (format_reset_n),
    .rd_enable       (rd_enable),
    .rd_address      (rd_address),
    .read_data       (read_data[1])
  );

  track_channel u_track2 (
    .clock           (clk_trk),
    .reset_n         (track_reset_n),
    .scan_enable     (scan_en),
    .control         (control[2]),
    .pattern         (pattern[2]),
    .velocity        (velocity),
    .read_column     (read_column),
    .read_valid      (read_valid),
    .det_bits        (det_bits[5:4]),
    .det_count       (det_count[5:4]),
    .det_error       (det_error[23:16]),
    .det_dropout     (det_dropout[2]),
    .det_phase       (det_phase[29:20]),
    .det_locked      (det_locked[2]),
    .est_interval    (est_interval[35:24]),
    .est_strobe      (est_strobe[2]),
    .pos_column      (pos_column[35:24]),
    .pos_first       (pos_first[35:24]),
    .pos_locked      (pos_locked[2]),
    .state           (state[2]),
    .live_count      (live_count[2]),
    .integrator_word (integrator_word[2]),
    .loss_event      (loss_event[2]),
    .read_clock      (clk_fmt),
    .read_reset_n    (format_reset_n),
    .rd_enable       (rd_enable),
    .rd_address      (rd_address),
    .read_data       (read_data[2])
  );

  track_channel u_track3 (
    .clock           (clk_trk),
    .reset_n         (track_reset_n),
    .scan_enable     (scan_en),
    .control         (control[3]),
    .pattern         (pattern[3]),
    .velocity        (velocity),
    .read_column     (read_column),
    .read_valid      (read_valid),
    .det_bits        (det_bits[7:6]),
    .det_count       (det_count[7:6]),
    .det_error       (det_error[31:24]),
    .det_dropout     (det_dropout[3]),
    .det_phase       (det_phase[39:30]),
    .det_locked      (det_locked[3]),
    .est_interval    (est_interval[47:36]),
    .est_strobe      (est_strobe[3]),
    .pos_column      (pos_column[47:36]),
    .pos_first       (pos_first[47:36]),
    .pos_locked      (pos_locked[3]),
    .state           (state[3]),
    .live_count      (live_count[3]),
    .integrator_word (integrator_word[3]),
    .loss_event      (loss_event[3]),
    .read_clock      (clk_fmt),
    .read_reset_n    (format_reset_n),
    .rd_enable       (rd_enable),
    .rd_address      (rd_address),
    .read_data       (read_data[3])
  );

  // scan chains are stitched after synthesis
  assign scan_out = 4'd0;

endmodule
