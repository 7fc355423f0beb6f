`timescale 1ns/1ps

module four_state_tb;

  localparam logic [23:0] SYNC = 24'hF35A0C;
  localparam int FRAME_BITS = 1024;
  localparam realtime SETTLE = 100.0;

  // ports
  logic          clk_nat = 1'b0;
  logic          clk_leg = 1'b0;
  logic          clk_fmt = 1'b0;
  logic          clk_ring = 1'b0;
  logic          clk_scan = 1'b0;
  logic          rst_trk_n = 1'b1;
  logic          rst_fmt_n = 1'b1;
  logic          rst_ring_n = 1'b1;
  logic [31:0]   det_bits = '0;
  logic [31:0]   det_count = '0;
  logic [127:0]  det_error = '0;
  logic [15:0]   det_dropout = '0;
  wire  [159:0]  det_phase;
  wire  [15:0]   det_locked;
  wire  [63:0]   fmt_data;
  wire  [15:0]   fmt_erasure;
  wire  [11:0]   fmt_column;
  wire           fmt_valid;
  logic          fmt_ready = 1'b0;
  logic [7:0]    ring_in_data = '0;
  logic          ring_in_valid = 1'b0;
  wire  [7:0]    ring_out_data;
  wire           ring_out_valid;
  logic          scan_mode = 1'b0;
  logic          scan_en = 1'b0;
  logic [18:0]   scan_in = '0;
  wire  [18:0]   scan_out;

  deskew_top dut (.*);

  // clocks
  always #3.75 clk_nat = ~clk_nat;
  always #5.0 clk_leg = ~clk_leg;
  initial begin
    #1.3;
    forever #5.0 clk_fmt = ~clk_fmt;
  end
  always #20.0 clk_ring = ~clk_ring;
  always #20.0 clk_scan = ~clk_scan;

  // detector streams
  // Every track carries frames of a sync, a frame number and random payload, two bits a cycle, each track a few
  // bits behind the one before. Track 5 drops out once after the tracks have locked.
  int unsigned position [16];
  int unsigned cycle = 0;

  function automatic logic stream_bit(int unsigned place);
    int unsigned offset = place % FRAME_BITS;
    logic [7:0] frame = 8'(place / FRAME_BITS);
    if (offset < 24) return SYNC[23 - offset];
    if (offset < 32) return frame[7 - (offset - 24)];
    return 1'($urandom);
  endfunction

  always @(negedge clk_nat) begin
    if (rst_trk_n) begin
      cycle <= cycle + 1;
      for (int track = 0; track < 16; track++) begin
        det_bits[2 * track] <= stream_bit(position[track]);
        det_bits[2 * track + 1] <= stream_bit(position[track] + 1);
        det_count[2 * track +: 2] <= 2'd2;
        det_error[8 * track +: 8] <= 8'($signed($urandom_range(0, 16)) - 8);
        position[track] <= position[track] + 2;
      end
      det_dropout[5] <= cycle >= 1800 && cycle < 1860;
    end
  end

  always @(negedge clk_fmt) fmt_ready <= $urandom_range(0, 3) != 0;

  // ring requests
  task automatic ring_packet(input logic [7:0] header, input logic [15:0] address, input logic [15:0] data);
    logic [39:0] bytes;
    bytes = {header, address, data};
    for (int index = 4; index >= 0; index--) begin
      @(negedge clk_ring);
      ring_in_data = bytes[8 * index +: 8];
      ring_in_valid = 1'b1;
    end
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  // unknown outputs
  // Outputs are sampled every nanosecond, off every clock edge, from a little after the resets fall.
  localparam int OUTPUTS = 57;

  realtime checked_from = 1.0e9;
  realtime first_unknown [OUTPUTS];
  int unsigned unknown_count [OUTPUTS];
  int unsigned samples = 0;
  int unsigned beats = 0;
  int unsigned ring_bytes = 0;
  int unsigned locked_samples = 0;

  function automatic string output_name(int index);
    if (index < 16) return $sformatf("det_locked[%0d]", index);
    if (index < 32) return $sformatf("det_phase[%0d:%0d]", 10 * (index - 16) + 9, 10 * (index - 16));
    case (index)
      32: return "fmt_valid";
      33: return "fmt_data while fmt_valid";
      34: return "fmt_erasure while fmt_valid";
      35: return "fmt_column while fmt_valid";
      36: return "ring_out_valid";
      37: return "ring_out_data while ring_out_valid";
      default: return $sformatf("scan_out[%0d]", index - 38);
    endcase
  endfunction

  task automatic note(input int index, input logic known);
    if (!known) begin
      if (unknown_count[index] == 0) first_unknown[index] = $realtime;
      unknown_count[index]++;
    end
  endtask

  initial begin
    for (int index = 0; index < OUTPUTS; index++) unknown_count[index] = 0;
    #0.3;
    forever begin
      #1.0;
      if ($realtime >= checked_from) begin
        samples++;
        for (int track = 0; track < 16; track++) begin
          note(track, !$isunknown(det_locked[track]));
          note(16 + track, !$isunknown(det_phase[10 * track +: 10]));
        end
        if (det_locked === 16'hffff) locked_samples++;
        note(32, !$isunknown(fmt_valid));
        if (fmt_valid === 1'b1) begin
          note(33, !$isunknown(fmt_data));
          note(34, !$isunknown(fmt_erasure));
          note(35, !$isunknown(fmt_column));
        end
        note(36, !$isunknown(ring_out_valid));
        if (ring_out_valid === 1'b1) note(37, !$isunknown(ring_out_data));
        for (int chain = 0; chain < 19; chain++) note(38 + chain, !$isunknown(scan_out[chain]));
      end
    end
  end

  always @(posedge clk_fmt) if (fmt_valid === 1'b1 && fmt_ready) beats++;
  always @(posedge clk_ring) if (ring_out_valid === 1'b1) ring_bytes++;

  // run
  int unsigned cycles;

  initial begin
    int unsigned seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 3200;
    void'($urandom(seed));
    for (int track = 0; track < 16; track++) position[track] = 600 + 1000 * 16 - 5 * track;

    // Each reset falls after the start, so that every asynchronous reset sees an edge.
    #2.0;
    rst_trk_n = 1'b0;
    rst_fmt_n = 1'b0;
    rst_ring_n = 1'b0;
    checked_from = $realtime + SETTLE;
    #400.0;
    rst_ring_n = 1'b1;
    #33.0;
    rst_fmt_n = 1'b1;
    #21.0;
    rst_trk_n = 1'b1;

    repeat (200) @(posedge clk_ring);
    ring_packet(8'h85, 16'h0000, 16'h0000);
    repeat (40) @(posedge clk_ring);
    ring_packet(8'h85, 16'h0101, 16'h0000);
    repeat (40) @(posedge clk_ring);
    ring_packet(8'h85, 16'h1003, 16'h0000);

    wait (cycle >= cycles);
    report();
    $finish;
  end

  task automatic report();
    int unknown = 0;
    int worst = 0;
    $display("samples: %0d, 1 ns apart, from %0.1f ns", samples, checked_from);
    $display("formatter beats taken: %0d, ring bytes sent: %0d, samples with every track locked: %0d", beats, ring_bytes,
             locked_samples);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_count[index] != 0) begin
        $display("unknown: %s, first at %0.1f ns, in %0d samples", output_name(index), first_unknown[index],
                 unknown_count[index]);
        if (unknown == 0 || first_unknown[index] < first_unknown[worst]) worst = index;
        unknown++;
      end
    end
    if (unknown == 0) begin
      $display("unknown: none of det_locked, det_phase, fmt_valid, fmt_data, fmt_erasure, fmt_column, ring_out_valid, ring_out_data, scan_out");
    end
    if (unknown != 0) begin
      $display("CHECK four-state FAIL %0d outputs unknown, first %s at %0.1f ns", unknown, output_name(worst),
               first_unknown[worst]);
    end else if (beats == 0) begin
      $display("CHECK four-state FAIL no formatter beat was sent, so the formatter bus was not checked");
    end else if (ring_bytes == 0) begin
      $display("CHECK four-state FAIL the ring sent no byte, so ring_out_data was not checked");
    end else begin
      $display("CHECK four-state PASS");
    end
  endtask

endmodule
