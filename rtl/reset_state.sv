module reset_state (
  input  logic clock,
  input  logic reset_n,
  output logic active
);

  // Hold active low for eight cycles after the reset ends, so that a short
  // reset is still seen by the slower domains that sample this flag.
  logic [2:0] count;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      count <= 3'd0;
      active <= 1'b0;
    end else if (!active) begin
      count <= count + 3'd1;
      active <= count == 3'd7;
    end
  end

endmodule
