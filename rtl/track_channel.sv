module track_channel (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_enable,
  input  logic [12:0] control,
  input  logic [23:0] pattern,
  input  logic [17:0] velocity,
  input  logic [11:0] read_column,
  input  logic        read_valid,

  input  logic [1:0]  det_bits,
  input  logic [1:0]  det_count,
  input  logic [7:0]  det_error,
  input  logic        det_dropout,
  output logic [9:0]  det_phase,
  output logic        det_locked,

  output logic [11:0] est_interval,
  output logic        est_strobe,
  output logic [11:0] pos_column,
  output logic [11:0] pos_first,
  output logic        pos_locked,

  output logic [2:0]  state,
  output logic [11:0] live_count,
  output logic [15:0] integrator_word,
  output logic        loss_event,

  input  logic        read_clock,
  input  logic        read_reset_n,
  input  logic        rd_enable,
  input  logic [7:0]  rd_address,
  output logic [15:0] read_data
);

  logic       enable;
  logic [2:0] proportional_shift;
  logic [2:0] integral_shift;
  logic [1:0] threshold;
  logic [3:0] window;
  assign enable = control[0];
  assign proportional_shift = control[3:1];
  assign integral_shift = control[6:4];
  assign threshold = control[8:7];
  assign window = control[12:9];

  // detector port flops
  logic [1:0] bits_port;
  logic [1:0] count_port;
  logic [7:0] error_port;
  logic       dropout_port;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      bits_port <= 2'd0;
      count_port <= 2'd0;
      error_port <= 8'd0;
      dropout_port <= 1'b0;
    end else begin
      bits_port <= det_bits;
      count_port <= det_count;
      error_port <= det_error;
      dropout_port <= det_dropout;
    end
  end

  // sync correlator
  logic [16:0] history;
  logic [1:0]  received;
  logic        lost;
  logic        match_first;
  logic        match_second;

  sync_correlator u_correlator (
    .clock        (clock),
    .reset_n      (reset_n),
    .enable       (enable),
    .pattern      (pattern),
    .threshold    (threshold),
    .bits         (bits_port),
    .count        (count_port),
    .dropout      (dropout_port),
    .history      (history),
    .received     (received),
    .lost         (lost),
    .match_first  (match_first),
    .match_second (match_second)
  );

  // loop filter
  logic [17:0] integrator;
  logic [9:0] phase_word;

  loop_filter u_loop (
    .clock              (clock),
    .reset_n            (reset_n),
    .enable             (enable),
    .proportional_shift (proportional_shift),
    .integral_shift     (integral_shift),
    .error              (error_port),
    .dropout            (dropout_port),
    .velocity           (velocity),
    .integrator         (integrator),
    .phase_word         (phase_word)
  );

  // dropout sequencer
  logic        locked;
  logic        column_done;
  logic [11:0] complete_count;
  logic [15:0] word;
  logic        state_loss;
  logic        interval_strobe;
  logic [11:0] interval;

  dropout_sequencer u_sequencer (
    .clock           (clock),
    .reset_n         (reset_n),
    .scan_enable     (scan_enable),
    .enable          (enable),
    .window          (window),
    .received        (received),
    .lost            (lost),
    .match_first     (match_first),
    .match_second    (match_second),
    .history         (history),
    .integrator      (integrator),
    .state           (state),
    .locked          (locked),
    .live_count      (live_count),
    .complete_count  (complete_count),
    .column_done     (column_done),
    .word            (word),
    .loss            (state_loss),
    .interval_strobe (interval_strobe),
    .interval        (interval)
  );

  // queue writer
  logic        write_enable;
  logic [7:0]  write_address;
  logic [15:0] write_data;
  logic [11:0] report_first;
  logic [11:0] report_column;
  logic        report_locked;

  queue_writer u_writer (
    .clock         (clock),
    .reset_n       (reset_n),
    .scan_enable   (scan_enable),
    .column_done   (column_done),
    .word          (word),
    .complete_count (complete_count),
    .state_loss    (state_loss),
    .locked        (locked),
    .read_column   (read_column),
    .read_valid    (read_valid),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .loss_event    (loss_event),
    .report_first  (report_first),
    .report_column (report_column),
    .report_locked (report_locked)
  );

  // read request flops
  // Each track registers the request for its own SRAM. One shared register would drive the pins of all four
  // SRAMs, and its nets would run over the SRAM column, where no vertical layer is free.
  logic       read_enable;
  logic [7:0] read_address;

  always_ff @(posedge read_clock or negedge read_reset_n) begin
    if (!read_reset_n) begin
      read_enable <= 1'b0;
      read_address <= 8'd0;
    end else begin
      read_enable <= rd_enable;
      read_address <= rd_address;
    end
  end

  sram_2p_256x16 u_sram (
    .write_clock   (clock),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_clock    (read_clock),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  assign integrator_word = integrator[17:2];

  // output port flops
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      det_phase <= 10'd0;
      det_locked <= 1'b0;
      est_strobe <= 1'b0;
      pos_column <= 12'd0;
      pos_first <= 12'd0;
      pos_locked <= 1'b0;
    end else begin
      det_phase <= phase_word;
      det_locked <= locked;
      est_strobe <= interval_strobe;
      pos_column <= report_column;
      pos_first <= report_first;
      pos_locked <= report_locked;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      est_interval <= 12'd0;
    end else if (interval_strobe) begin
      est_interval <= interval;
    end
  end

endmodule
