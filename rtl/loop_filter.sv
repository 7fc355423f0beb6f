module loop_filter (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        enable,
  input  logic [2:0]  proportional_shift,
  input  logic [2:0]  integral_shift,
  input  logic [7:0]  error,
  input  logic        dropout,
  input  logic [17:0] velocity,
  output logic [17:0] integrator,
  output logic [9:0]  phase_word
);

  localparam logic [17:0] INTEGRATOR_RESET = 18'h20000;

  logic [15:0] phase;
  logic [15:0] proportional_term;
  logic [14:0] integral_term;
  logic        held;
  logic        was_held;
  logic [15:0] phase_step;
  logic [19:0] integral_sum;
  logic [17:0] integral_saturated;

  // shifted terms
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      proportional_term <= 16'd0;
      integral_term <= 15'd0;
      held <= 1'b0;
      was_held <= 1'b0;
    end else begin
      proportional_term <= {{8{error[7]}}, error} << proportional_shift;
      integral_term <= {{7{error[7]}}, error} << integral_shift;
      held <= enable && dropout;
      was_held <= held;
    end
  end

  // integrator and phase accumulator
  assign phase_step = held ? 16'd0 : proportional_term;
  assign integral_sum = {2'b00, integrator} + {{5{integral_term[14]}}, integral_term};

  always_comb begin
    if (integral_sum[19]) begin
      integral_saturated = 18'd0;
    end else if (integral_sum[18]) begin
      integral_saturated = 18'h3ffff;
    end else begin
      integral_saturated = integral_sum[17:0];
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      integrator <= INTEGRATOR_RESET;
      phase <= 16'd0;
    end else if (!enable) begin
      integrator <= INTEGRATOR_RESET;
      phase <= 16'd0;
    end else begin
      phase <= phase + integrator[15:0] + phase_step;
      if (!held) begin
        integrator <= was_held ? velocity : integral_saturated;
      end
    end
  end

  assign phase_word = phase[15:6];

endmodule
