module sync_correlator (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        enable,
  input  logic [23:0] pattern,
  input  logic [1:0]  threshold,
  input  logic [1:0]  bits,
  input  logic [1:0]  count,
  input  logic        dropout,
  output logic [16:0] history,
  output logic [1:0]  received,
  output logic        lost,
  output logic        match_first,
  output logic        match_second
);

  logic [22:0] recent;
  logic [1:0]  arriving;
  logic [23:0] window_first;
  logic [23:0] window_second;
  logic [4:0]  errors_first;
  logic [4:0]  errors_second;

  function automatic logic [4:0] ones(input logic [23:0] value);
    logic [4:0] total;
    total = 5'd0;
    for (int i = 0; i < 24; i++) begin
      total = total + {4'd0, value[i]};
    end
    return total;
  endfunction

  // bits taken this cycle
  // a count of 3 counts as 2, and bits that come with a dropout or to a disabled track are dropped
  always_comb begin
    arriving = 2'd0;
    if (enable && !dropout) begin
      arriving = count[1] ? 2'd2 : {1'b0, count[0]};
    end
  end

  // windows ending on each new bit
  assign window_first = {recent[22:0], bits[0]};
  assign window_second = {recent[21:0], bits[0], bits[1]};
  assign errors_first = ones(window_first ^ pattern);
  assign errors_second = ones(window_second ^ pattern);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      recent <= '0;
      received <= 2'd0;
      lost <= 1'b0;
      match_first <= 1'b0;
      match_second <= 1'b0;
    end else begin
      if (arriving == 2'd2) begin
        recent <= {recent[20:0], bits[0], bits[1]};
      end else if (arriving == 2'd1) begin
        recent <= {recent[21:0], bits[0]};
      end
      received <= arriving;
      lost <= enable && dropout;
      match_first <= errors_first <= {3'd0, threshold};
      match_second <= errors_second <= {3'd0, threshold};
    end
  end

  assign history = recent[16:0];

endmodule
