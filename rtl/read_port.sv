module read_port (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             scan_enable,
  input  logic             rd_enable,
  output logic [63:0]      rd_data,
  input  logic [3:0][15:0] read_data
);

  // request port flop
  // The tracks register their own copies of the request for their SRAMs.
  logic read_enable;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= rd_enable;
    end
  end

  // read pipeline
  logic data_ready;
  logic data_captured;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      data_ready <= 1'b0;
      data_captured <= 1'b0;
    end else begin
      data_ready <= read_enable;
      data_captured <= data_ready;
    end
  end

  // read registers beside each sram
  logic [3:0][15:0] captured;

  for (genvar t = 0; t < 4; t++) begin : g_track
    logic        capture_clock;
    logic [15:0] capture_value;

    clock_gate u_capture_gate (
      .clock       (clock),
      .enable      (data_ready),
      .test_enable (scan_enable),
      .gated_clock (capture_clock)
    );

    always_ff @(posedge capture_clock or negedge reset_n) begin
      if (!reset_n) begin
        capture_value <= 16'd0;
      end else begin
        capture_value <= read_data[t];
      end
    end

    assign captured[t] = capture_value;
  end

  // north edge flops
  logic output_clock;

  clock_gate u_output_gate (
    .clock       (clock),
    .enable      (data_captured),
    .test_enable (scan_enable),
    .gated_clock (output_clock)
  );

  always_ff @(posedge output_clock or negedge reset_n) begin
    if (!reset_n) begin
      rd_data <= 64'd0;
    end else begin
      rd_data <= captured;
    end
  end

endmodule
