module deskew_top (
  input  logic          clk_nat,
  input  logic          clk_leg,
  input  logic          clk_fmt,
  input  logic          clk_ring,
  input  logic          clk_scan,
  input  logic          rst_trk_n,
  input  logic          rst_fmt_n,
  input  logic          rst_ring_n,

  input  logic [31:0]   det_bits,
  input  logic [31:0]   det_count,
  input  logic [127:0]  det_error,
  input  logic [15:0]   det_dropout,
  output logic [159:0]  det_phase,
  output logic [15:0]   det_locked,

  output logic [63:0]   fmt_data,
  output logic [15:0]   fmt_erasure,
  output logic [11:0]   fmt_column,
  output logic          fmt_valid,
  input  logic          fmt_ready,

  input  logic [7:0]    ring_in_data,
  input  logic          ring_in_valid,
  output logic [7:0]    ring_out_data,
  output logic          ring_out_valid,

  input  logic          scan_mode,
  input  logic          scan_en,
  input  logic [18:0]   scan_in,
  output logic [18:0]   scan_out
);

endmodule
