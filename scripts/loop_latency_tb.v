`timescale 1ns/1ps

module loop_latency_tb;

  reg          clk_trk = 1'b0;
  reg          clk_fmt = 1'b0;
  reg          rst_trk_n = 1'b1;
  reg          rst_fmt_n = 1'b1;
  reg  [31:0]  det_error = 32'd0;
  wire [39:0]  det_phase;
  wire [3:0]   det_locked;
  wire [47:0]  est_interval;
  wire [3:0]   est_strobe;
  wire [15:0]  cfg_rdata;
  wire [63:0]  rd_data;
  wire [47:0]  pos_column;
  wire [47:0]  pos_first;
  wire [3:0]   pos_locked;
  wire [3:0]   scan_out;

  track_quad dut (
    .clk_trk         (clk_trk),
    .clk_fmt         (clk_fmt),
    .rst_trk_n       (rst_trk_n),
    .rst_fmt_n       (rst_fmt_n),
    .det_bits        (8'd0),
    .det_count       (8'd0),
    .det_error       (det_error),
    .det_dropout     (4'd0),
    .det_phase       (det_phase),
    .det_locked      (det_locked),
    .est_interval    (est_interval),
    .est_strobe      (est_strobe),
    .est_velocity    (18'h20000),
    .cfg_select      (1'b0),
    .cfg_write       (1'b0),
    .cfg_address     (8'd0),
    .cfg_wdata       (16'd0),
    .cfg_rdata       (cfg_rdata),
    .rd_enable       (1'b0),
    .rd_address      (8'd0),
    .rd_data         (rd_data),
    .pos_column      (pos_column),
    .pos_first       (pos_first),
    .pos_locked      (pos_locked),
    .rd_column_trk   (12'd0),
    .rd_column_valid (1'b0),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         (4'd0),
    .scan_out        (scan_out)
  );

  always #3.75 clk_trk = ~clk_trk;
  always #5.0 clk_fmt = ~clk_fmt;

  // step on one track's det_error
  // The step is applied at a falling edge, so the next rising edge is the one at which the port flop takes it.
  // Each later rising edge is counted until that track's det_phase has changed.
  integer track;
  integer edges;
  integer steady;
  reg [9:0] start_phase;
  reg changed;
  reg unknown;

  initial begin
    for (track = 0; track < 4; track = track + 1) begin
      det_error = 32'd0;
      #1.0;
      rst_trk_n = 1'b0;
      rst_fmt_n = 1'b0;
      repeat (4) @(posedge clk_trk);
      @(negedge clk_trk);
      rst_trk_n = 1'b1;
      rst_fmt_n = 1'b1;

      repeat (20) @(posedge clk_trk);
      start_phase = det_phase[10 * track +: 10];
      steady = 1;
      repeat (10) begin
        @(posedge clk_trk);
        #1.0;
        if (det_phase[10 * track +: 10] !== start_phase) steady = 0;
      end
      unknown = ^det_phase[10 * track +: 10] === 1'bx;

      @(negedge clk_trk);
      det_error[8 * track +: 8] = 8'h40;
      @(posedge clk_trk);
      edges = 0;
      changed = 1'b0;
      while (!changed && edges < 20) begin
        @(posedge clk_trk);
        edges = edges + 1;
        #(3.0);
        changed = det_phase[10 * track +: 10] !== start_phase;
      end
      if (unknown || ^det_phase[10 * track +: 10] === 1'bx) begin
        $display("track %0d: det_phase unknown", track);
      end else if (!steady) begin
        $display("track %0d: det_phase not steady start_phase the step", track);
      end else if (!changed) begin
        $display("track %0d: det_phase unchanged 20 edges after the step", track);
      end else begin
        $display("track %0d: det_phase changed %0d clk_trk edges after the det_error port flop took the step (%h to %h)",
                 track, edges, start_phase, det_phase[10 * track +: 10]);
      end
    end
    $finish;
  end

endmodule
