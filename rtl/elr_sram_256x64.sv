// Single-port 256x64 window memory on the kit's SRAM macro.
module elr_sram_256x64 (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // TEST BYPASS
  // In scan mode the read data is a function of the macro's inputs, so that
  // the registers behind the macro capture a known word and the logic in
  // front of it is observed.
  logic [63:0] macro_read_data;
  logic [63:0] bypass_word;

  assign bypass_word = write_data ^ {{54{1'b0}}, write, enable, address};
  assign read_data = scan_mode ? bypass_word : macro_read_data;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (enable),
    .A_WEN      (write),
    .A_REN      (~write),
    .A_ADDR     (address),
    .A_DIN      (write_data),
    .A_DLY      (1'b1),
    .A_DOUT     (macro_read_data),
    .A_BM       ({64{1'b1}}),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN ({64{1'b0}}),
    .A_BIST_BM  ({64{1'b0}})
  );

endmodule
