module column_merge (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             scan_en,

  input  logic             release_valid,
  input  logic [11:0]      release_column,
  input  logic [15:0]      release_erasure,
  output logic             room,
  input  logic [3:0][63:0] rd_data,

  output logic [63:0]      fmt_data,
  output logic [15:0]      fmt_erasure,
  output logic [11:0]      fmt_column,
  output logic             fmt_valid,
  input  logic             fmt_ready,

  output logic [15:0]      columns_sent
);

  // rd_data changes four cycles after rd_enable leaves its flop
  localparam int READ_LATENCY = 4;

  // Three columns may be released and not yet sent, two in the column buffer
  // and one held in the partitions' read flops. A read is issued only with
  // a free place, and the held column then always moves on before the next
  // read's data replaces it.
  logic [2:0][11:0] label;
  logic [2:0][15:0] erasure;
  logic [1:0]       label_write;
  logic [1:0]       label_read;
  logic [1:0]       outstanding;

  logic [READ_LATENCY:1] arriving;
  logic                  held;
  logic                  present;
  logic                  load;

  logic [1:0][3:0][63:0] buffer;
  logic                  buffer_write;
  logic                  buffer_read;
  logic [1:0]            buffered;
  logic [1:0]            beat;
  logic                  fill;
  logic                  finish;

  logic [1:0][63:0] skid_data;
  logic [1:0][15:0] skid_erasure;
  logic [1:0][11:0] skid_column;
  logic [1:0]       skid_last;
  logic [1:0]       skid_write;
  logic [1:0]       skid_read;
  logic [1:0]       skid_count;
  logic             skid_full;
  logic             skid_empty;

  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    return (slot == 2'd2) ? 2'd0 : slot + 2'd1;
  endfunction

  assign room = {1'b0, outstanding} + {2'b00, release_valid} < 3'd3;

  assign skid_count = skid_write - skid_read;
  assign skid_full = skid_count == 2'd2;
  assign skid_empty = skid_count == 2'd0;

  assign present = arriving[READ_LATENCY] || held;
  assign fill = buffered != 2'd0 && !skid_full;
  assign finish = fill && beat == 2'd3;
  assign load = present && (buffered != 2'd2 || finish);

  // labels and erasure masks of released columns
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      label <= '0;
      erasure <= '0;
      label_write <= 2'd0;
      label_read <= 2'd0;
      outstanding <= 2'd0;
    end else begin
      if (release_valid) begin
        label[label_write] <= release_column;
        erasure[label_write] <= release_erasure;
        label_write <= next_slot(label_write);
      end

      if (finish) begin
        label_read <= next_slot(label_read);
      end

      outstanding <= outstanding + {1'b0, release_valid} - {1'b0, finish};
    end
  end

  // read data arrival
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      arriving <= '0;
      held <= 1'b0;
    end else begin
      arriving <= {arriving[READ_LATENCY-1:1], release_valid};
      held <= present && !load;
    end
  end

  // column buffer, loaded from all four partitions in one cycle
  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic entry_clock;
    logic [3:0][63:0] entry;

    clock_gate u_entry_gate (
      .clock       (clock),
      .enable      (load && buffer_write == 1'(e)),
      .test_enable (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock or negedge reset_n) begin
      if (!reset_n) begin
        entry <= '0;
      end else begin
        entry <= rd_data;
      end
    end

    assign buffer[e] = entry;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      buffer_write <= 1'b0;
      buffer_read <= 1'b0;
      buffered <= 2'd0;
      beat <= 2'd0;
    end else begin
      if (load) begin
        buffer_write <= !buffer_write;
      end

      if (fill) begin
        beat <= beat + 2'd1;
      end

      if (finish) begin
        buffer_read <= !buffer_read;
      end

      buffered <= buffered + {1'b0, load} - {1'b0, finish};
    end
  end

  // next beat, with erased tracks cleared
  logic [3:0][63:0] head;
  logic [63:0]      head_beat;
  logic [63:0]      beat_data;
  logic [15:0]      beat_erasure;
  logic [3:0]       beat_erased;

  assign head = buffer[buffer_read];
  assign head_beat = head[beat];
  assign beat_erasure = erasure[label_read];
  assign beat_erased = beat_erasure[4*beat +: 4];

  for (genvar i = 0; i < 4; i++) begin : g_word
    assign beat_data[16*i +: 16] = beat_erased[i] ? 16'd0 : head_beat[16*i +: 16];
  end

  // two-entry skid buffer, filled from registered state only
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      skid_data <= '0;
      skid_erasure <= '0;
      skid_column <= '0;
      skid_last <= '0;
      skid_write <= 2'd0;
    end else if (fill) begin
      skid_data[skid_write[0]] <= beat_data;
      skid_erasure[skid_write[0]] <= beat_erasure;
      skid_column[skid_write[0]] <= label[label_read];
      skid_last[skid_write[0]] <= beat == 2'd3;
      skid_write <= skid_write + 2'd1;
    end
  end

  // formatter output flops
  logic take_beat;
  logic fmt_last;

  assign take_beat = !fmt_valid || fmt_ready;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      fmt_data <= 64'd0;
      fmt_erasure <= 16'd0;
      fmt_column <= 12'd0;
      fmt_last <= 1'b0;
      fmt_valid <= 1'b0;
      skid_read <= 2'd0;
    end else if (take_beat) begin
      fmt_data <= skid_data[skid_read[0]];
      fmt_erasure <= skid_erasure[skid_read[0]];
      fmt_column <= skid_column[skid_read[0]];
      fmt_last <= skid_last[skid_read[0]];
      fmt_valid <= !skid_empty;
      skid_read <= skid_read + {1'b0, !skid_empty};
    end
  end

  // Columns are counted one cycle after their last beat is taken, which
  // keeps fmt_ready off the counter's carry chain.
  logic column_taken;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      column_taken <= 1'b0;
      columns_sent <= 16'd0;
    end else begin
      column_taken <= fmt_valid && fmt_ready && fmt_last;
      if (column_taken) begin
        columns_sent <= columns_sent + 16'd1;
      end
    end
  end

endmodule
