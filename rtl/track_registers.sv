module track_registers (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             scan_enable,

  input  logic             cfg_select,
  input  logic             cfg_write,
  input  logic [7:0]       cfg_address,
  input  logic [15:0]      cfg_wdata,
  output logic [15:0]      cfg_rdata,

  output logic [3:0][12:0] control,
  output logic [3:0][23:0] pattern,
  input  logic [3:0][2:0]  state,
  input  logic [3:0][11:0] live_count,
  input  logic [3:0][15:0] integrator_word,
  input  logic [3:0]       loss_event
);

  localparam logic [5:0] CONTROL = 6'd0;
  localparam logic [5:0] SYNC_HIGH = 6'd1;
  localparam logic [5:0] SYNC_LOW = 6'd2;
  localparam logic [5:0] STATUS = 6'd3;
  localparam logic [5:0] LOSSES = 6'd4;
  localparam logic [5:0] INTEGRATOR = 6'd5;

  // request port flops
  logic        select_port;
  logic        write_port;
  logic [7:0]  address_port;
  logic [15:0] wdata_port;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      select_port <= 1'b0;
      write_port <= 1'b0;
      address_port <= 8'd0;
      wdata_port <= 16'd0;
    end else begin
      select_port <= cfg_select;
      write_port <= cfg_write;
      address_port <= cfg_address;
      wdata_port <= cfg_wdata;
    end
  end

  logic [1:0] track;
  logic [5:0] register;
  logic       writing;
  assign track = address_port[7:6];
  assign register = address_port[5:0];
  assign writing = select_port && write_port;

  // register banks
  // one clock gate per bank on its write decode; the gates also open in reset, because simulation sees no
  // reset edge when reset is low from time zero and would leave gated flops at their initial values
  logic opening;
  assign opening = !reset_n;

  logic [3:0][15:0] losses;

  for (genvar t = 0; t < 4; t++) begin : g_track
    logic        here;
    logic        losses_clear;
    logic        control_clock;
    logic        high_clock;
    logic        low_clock;
    logic        losses_clock;
    logic [12:0] control_value;
    logic [7:0]  high_value;
    logic [15:0] low_value;
    logic [15:0] losses_value;
    assign here = writing && track == 2'(t);
    assign losses_clear = here && register == LOSSES;

    clock_gate u_control_gate (
      .clock       (clock),
      .enable      (opening || (here && register == CONTROL)),
      .test_enable (scan_enable),
      .gated_clock (control_clock)
    );

    clock_gate u_high_gate (
      .clock       (clock),
      .enable      (opening || (here && register == SYNC_HIGH)),
      .test_enable (scan_enable),
      .gated_clock (high_clock)
    );

    clock_gate u_low_gate (
      .clock       (clock),
      .enable      (opening || (here && register == SYNC_LOW)),
      .test_enable (scan_enable),
      .gated_clock (low_clock)
    );

    clock_gate u_losses_gate (
      .clock       (clock),
      .enable      (opening || losses_clear || loss_event[t]),
      .test_enable (scan_enable),
      .gated_clock (losses_clock)
    );

    always_ff @(posedge control_clock or negedge reset_n) begin
      if (!reset_n) begin
        control_value <= 13'h1505;
      end else begin
        control_value <= wdata_port[12:0];
      end
    end

    always_ff @(posedge high_clock or negedge reset_n) begin
      if (!reset_n) begin
        high_value <= 8'hf3;
      end else begin
        high_value <= wdata_port[7:0];
      end
    end

    always_ff @(posedge low_clock or negedge reset_n) begin
      if (!reset_n) begin
        low_value <= 16'h5a0c;
      end else begin
        low_value <= wdata_port;
      end
    end

    // loss counter, the clearing write wins
    always_ff @(posedge losses_clock or negedge reset_n) begin
      if (!reset_n) begin
        losses_value <= 16'd0;
      end else if (losses_clear) begin
        losses_value <= 16'd0;
      end else if (losses_value != 16'hffff) begin
        losses_value <= losses_value + 16'd1;
      end
    end

    assign control[t] = control_value;
    assign pattern[t] = {high_value, low_value};
    assign losses[t] = losses_value;
  end

  // read data
  logic        read_pending;
  logic [1:0]  read_track;
  logic [5:0]  read_register;
  logic [15:0] read_value;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_pending <= 1'b0;
      read_track <= 2'd0;
      read_register <= 6'd0;
    end else begin
      read_pending <= select_port && !write_port;
      read_track <= track;
      read_register <= register;
    end
  end

  // selected track, then register
  logic [12:0] read_control;
  logic [23:0] read_pattern;
  logic [2:0]  read_state;
  logic [11:0] read_live_count;
  logic [15:0] read_losses;
  logic [15:0] read_integrator;
  assign read_control = control[read_track];
  assign read_pattern = pattern[read_track];
  assign read_state = state[read_track];
  assign read_live_count = live_count[read_track];
  assign read_losses = losses[read_track];
  assign read_integrator = integrator_word[read_track];

  always_comb begin
    case (read_register)
      CONTROL: read_value = {3'd0, read_control};
      SYNC_HIGH: read_value = {8'd0, read_pattern[23:16]};
      SYNC_LOW: read_value = read_pattern[15:0];
      STATUS: read_value = {read_live_count, 1'b0, read_state};
      LOSSES: read_value = read_losses;
      INTEGRATOR: read_value = read_integrator;
      default: read_value = 16'd0;
    endcase
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      cfg_rdata <= 16'd0;
    end else if (read_pending) begin
      cfg_rdata <= read_value;
    end
  end

endmodule
