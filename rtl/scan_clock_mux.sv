module scan_clock_mux (
  input  logic functional_clock,
  input  logic scan_clock,
  input  logic scan_mode,
  output logic clock
);

  sg13g2_mux2_1 u_cell (
    .A0 (functional_clock),
    .A1 (scan_clock),
    .S  (scan_mode),
    .X  (clock)
  );

endmodule
