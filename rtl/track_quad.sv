module track_quad (
  input  logic         clk_trk,
  input  logic         clk_fmt,
  input  logic         rst_trk_n,
  input  logic         rst_fmt_n,

  input  logic [7:0]   det_bits,
  input  logic [7:0]   det_count,
  input  logic [31:0]  det_error,
  input  logic [3:0]   det_dropout,
  output logic [39:0]  det_phase,
  output logic [3:0]   det_locked,

  output logic [47:0]  est_interval,
  output logic [3:0]   est_strobe,
  input  logic [17:0]  est_velocity,

  input  logic         cfg_select,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_address,
  input  logic [15:0]  cfg_wdata,
  output logic [15:0]  cfg_rdata,

  input  logic         rd_enable,
  input  logic [7:0]   rd_address,
  output logic [63:0]  rd_data,

  output logic [47:0]  pos_column,
  output logic [47:0]  pos_first,
  output logic [3:0]   pos_locked,
  input  logic [11:0]  rd_column_trk,
  input  logic         rd_column_valid,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

endmodule
