module queue_writer (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_enable,
  input  logic        column_done,
  input  logic [15:0] word,
  input  logic [11:0] complete_count,
  input  logic        state_loss,
  input  logic        locked,
  input  logic [11:0] read_column,
  input  logic        read_valid,
  output logic        write_enable,
  output logic [7:0]  write_address,
  output logic [15:0] write_data,
  output logic        loss_event,
  output logic [11:0] report_first,
  output logic [11:0] report_column,
  output logic        report_locked
);

  // completed column
  // word and address are taken as the column completes and hold at the sram pins for the write a cycle
  // later, since the next column is at least three cycles away
  logic word_clock;

  clock_gate u_word_gate (
    .clock       (clock),
    .enable      (column_done),
    .test_enable (scan_enable),
    .gated_clock (word_clock)
  );

  always_ff @(posedge word_clock or negedge reset_n) begin
    if (!reset_n) begin
      write_address <= 8'd0;
      write_data <= 16'd0;
    end else begin
      write_address <= complete_count[7:0];
      write_data <= word;
    end
  end

  logic        pending;
  logic [11:0] live_taken;
  logic        state_loss_taken;
  logic        locked_taken;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pending <= 1'b0;
      live_taken <= 12'd0;
      state_loss_taken <= 1'b0;
      locked_taken <= 1'b0;
    end else begin
      pending <= column_done;
      live_taken <= complete_count;
      state_loss_taken <= state_loss;
      locked_taken <= locked;
    end
  end

  // overrun rule
  logic room;
  logic write;
  logic loss;
  assign room = read_valid && live_taken - read_column < 12'd256;
  assign write = pending && room;

  // valid run
  // kept as a length behind the live count, saturated at the 256 columns that the sram holds
  logic       written;
  logic [8:0] length;
  assign loss = state_loss_taken || (pending && !room && written);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      written <= 1'b0;
      length <= 9'd0;
      write_enable <= 1'b0;
    end else begin
      if (loss) begin
        written <= 1'b0;
        length <= 9'd0;
      end else if (write) begin
        written <= 1'b1;
        if (!length[8]) begin
          length <= length + 9'd1;
        end
      end
      write_enable <= write;
    end
  end

  // report stage
  logic [11:0] live_delayed;
  logic [8:0]  length_delayed;
  logic        loss_delayed;
  logic        holding;
  logic [11:0] hold_column;
  logic [8:0]  hold_length;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      live_delayed <= 12'd0;
      length_delayed <= 9'd0;
      loss_delayed <= 1'b0;
      report_locked <= 1'b0;
    end else begin
      live_delayed <= live_taken;
      length_delayed <= length;
      loss_delayed <= loss;
      report_locked <= locked_taken;
    end
  end

  // report hold
  logic [11:0] run_column;
  logic [8:0]  run_length;
  logic [11:0] run_distance;
  logic        in_run;
  assign run_column = holding ? hold_column : live_delayed;
  assign run_length = holding ? hold_length : length_delayed;
  assign run_distance = run_column - read_column;
  assign in_run = read_valid && run_length != 9'd0 && run_distance != 12'd0 && run_distance <= 12'd256;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      holding <= 1'b0;
      hold_column <= 12'd0;
      hold_length <= 9'd0;
    end else if (holding) begin
      holding <= in_run;
    end else if (loss_delayed && in_run) begin
      holding <= 1'b1;
      hold_column <= live_delayed;
      hold_length <= length_delayed;
    end
  end

  assign report_column = run_column;
  assign report_first = run_column - {3'd0, run_length};
  assign loss_event = loss_delayed;

endmodule
