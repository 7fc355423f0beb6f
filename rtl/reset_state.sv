module reset_state (
  input  logic clock,
  input  logic reset_n,
  output logic active
);

  // Hold active low for four cycles after the reset ends, so that a short
  // reset is still seen by the domains that sample this flag.
  logic [1:0] count;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      count <= 2'd0;
      active <= 1'b0;
    end else if (!active) begin
      count <= count + 2'd1;
      active <= count == 2'd3;
    end
  end

endmodule
