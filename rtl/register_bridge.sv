module register_bridge #(
  parameter int LATENCY = 5
) (
  input  logic        clock_ring,
  input  logic        reset_ring_n,
  input  logic        start,
  input  logic        target_active,
  input  logic        request_write,
  input  logic [15:0] request_address,
  input  logic [15:0] request_data,
  output logic        done,
  output logic        error,
  output logic [15:0] read_data,

  input  logic        clock_target,
  input  logic        reset_target_n,
  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [15:0] access_data,
  input  logic [15:0] access_read_data
);

  logic        request;
  logic        acknowledge;
  logic        target_error;
  logic [15:0] response;

  // ring side
  logic acknowledge_ring;

  synchronizer u_acknowledge_sync (
    .clock    (clock_ring),
    .reset_n  (reset_ring_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_ring)
  );

  logic pending;
  logic raise;
  logic answered;
  logic refused;

  assign raise = pending && target_active && !request && !acknowledge_ring;
  assign answered = request && acknowledge_ring;
  assign refused = (pending || request) && !target_active;

  // A target whose reset the ring has seen answers with an error, even when its
  // acknowledge from before the reset is still in the synchronizer.
  assign done = answered || refused;
  assign error = !answered || refused || target_error;
  assign read_data = response;

  always_ff @(posedge clock_ring or negedge reset_ring_n) begin
    if (!reset_ring_n) begin
      pending <= 1'b0;
      request <= 1'b0;
    end else begin
      if (start) begin
        pending <= 1'b1;
      end else if (raise || refused) begin
        pending <= 1'b0;
      end

      if (raise) begin
        request <= 1'b1;
      end else if (done) begin
        request <= 1'b0;
      end
    end
  end

  // request fields
  // They have no reset, since the target can still take a request for two of its
  // cycles after a clk_ring reset has cleared it.
  logic        held_write;
  logic [15:0] held_address;
  logic [15:0] held_data;

  always_ff @(posedge clock_ring) begin
    if (raise) begin
      held_write <= request_write;
      held_address <= request_address;
      held_data <= request_data;
    end
  end

  // target side
  logic request_target;

  synchronizer u_request_sync (
    .clock    (clock_target),
    .reset_n  (reset_target_n),
    .data_in  (request),
    .data_out (request_target)
  );

  // A request that is already high when the target leaves reset was made
  // before the reset, so it is answered with an error and not executed.
  // primed waits for the synchronizer to refill before armed is judged.
  logic [1:0] primed;
  logic       armed;
  logic       busy;
  logic [2:0] wait_count;
  logic       accept;

  assign accept = primed[1] && request_target && !acknowledge && !busy;

  always_ff @(posedge clock_target or negedge reset_target_n) begin
    if (!reset_target_n) begin
      primed <= 2'b00;
      armed <= 1'b0;
      busy <= 1'b0;
      wait_count <= 3'd0;
      acknowledge <= 1'b0;
      access_valid <= 1'b0;
      access_write <= 1'b0;
      access_address <= 16'd0;
      access_data <= 16'd0;
    end else begin
      primed <= {primed[0], 1'b1};
      access_valid <= accept && armed;

      if (primed[1] && !request_target) begin
        armed <= 1'b1;
      end

      if (accept && armed) begin
        access_write <= held_write;
        access_address <= held_address;
        access_data <= held_data;
      end

      if (accept && armed) begin
        busy <= 1'b1;
        wait_count <= 3'(LATENCY - 1);
      end else if (busy && wait_count != 3'd0) begin
        wait_count <= wait_count - 3'd1;
      end else if (busy) begin
        busy <= 1'b0;
      end

      if (accept && !armed) begin
        acknowledge <= 1'b1;
      end else if (busy && wait_count == 3'd0) begin
        acknowledge <= 1'b1;
      end else if (acknowledge && primed[1] && !request_target) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // response
  // The result has no reset, so that an acknowledge from before a target reset,
  // still in the ring's synchronizer, is answered with the access's own result.
  always_ff @(posedge clock_target) begin
    if (accept && !armed) begin
      target_error <= 1'b1;
    end else if (busy && wait_count == 3'd0) begin
      target_error <= 1'b0;
      response <= access_read_data;
    end
  end

endmodule
