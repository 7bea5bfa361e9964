// Top level of the eLoran multi-station timing receiver.
module raglan_elr
  import elr_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  // FRONT END (WEST)
  input  logic        fe_valid,
  input  logic [15:0] fe_sample_0,
  input  logic [15:0] fe_sample_1,
  output logic [1:0]  fe_blank,
  output logic [1:0]  fe_gain_step,

  // TIMING-BLOCK LINK (EAST)
  output logic        meas_valid,
  output logic [95:0] meas_data,
  input  logic        meas_ready,

  // APB3 (NORTH)
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // SCAN (NORTH)
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Chains are stitched after placement
  assign scan_out = '0;

endmodule
