VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
COMPONENTS 17 ;
    - ANTENNA_1 sg13g2_antennanp + PLACED ( 120000 10000 ) N ;
    - FILLER_0_0 sg13g2_fill_2 + SOURCE DIST + PLACED ( 130000 10000 ) N ;
    - clock_trunk_tap_ne_buffer sg13g2_buf_16 + FIRM ( 10000 30000 ) N ;
    - clock_sram_0_buffer sg13g2_buf_16 + PLACED ( 30000 30000 ) N ;
    - clkbuf_leaf_0_clock_trunk_tap_ne sg13g2_buf_2 + PLACED ( 50000 30000 ) N ;
    - clkbuf_leaf_1__000003_ sg13g2_buf_2 + PLACED ( 70000 30000 ) N ;
    - u_core.u_gate.u_cell sg13g2_slgcp_1 + PLACED ( 10000 10000 ) N ;
    - u_core.count\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 20000 10000 ) N ;
    - u_core.data\[0\]$_DFFE_PP_ sg13g2_sdfrbpq_1 + PLACED ( 40000 10000 ) N ;
    - _000001_ sg13g2_nand2_7 + PLACED ( 60000 10000 ) N ;
    - _000002_ sg13g2_tiehi + PLACED ( 70000 10000 ) N ;
    - rebuffer3 sg13g2_buf_1 + PLACED ( 80000 10000 ) N ;
    - rebuffer4 sg13g2_buf_2 + PLACED ( 90000 10000 ) N ;
    - input1 sg13g2_buf_1 + PLACED ( 100000 10000 ) N ;
    - output2 sg13g2_buf_1 + PLACED ( 110000 10000 ) N ;
    - hold1 sg13g2_dlygate4sd3_1 + PLACED ( 90000 30000 ) N ;
    - u_core.u_ram.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 10000 50000 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 200 )
        + PLACED ( 10000 199800 ) S ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL ;
    - dout + NET dout + DIRECTION OUTPUT + USE SIGNAL ;
    - sram_q + NET sram_q + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 19 ;
    - clk ( PIN clk ) ( clock_trunk_tap_ne_buffer A ) + USE CLOCK ;
    - clock_trunk_tap_ne ( clock_trunk_tap_ne_buffer X ) ( clkbuf_leaf_0_clock_trunk_tap_ne A ) ( clock_sram_0_buffer A ) + USE CLOCK ;
    - clock_sram_0 ( clock_sram_0_buffer X ) ( u_core.u_ram.u_macro A_CLK ) + USE CLOCK ;
    - clknet_leaf_0 ( clkbuf_leaf_0_clock_trunk_tap_ne X ) ( u_core.u_gate.u_cell CLK )
      ( u_core.count\[0\]$_DFF_PP0_ CLK ) + USE CLOCK
      + ROUTED Metal2 ( 50000 30000 ) ( * 10000 )
      NEW Metal3 ( 20000 10000 ) ( 50000 * ) ;
    - _000003_ ( u_core.u_gate.u_cell GCLK ) ( clkbuf_leaf_1__000003_ A ) + USE CLOCK ;
    - clknet_leaf_1 ( clkbuf_leaf_1__000003_ X ) ( u_core.data\[0\]$_DFFE_PP_ CLK ) + USE CLOCK ;
    - count_q ( u_core.count\[0\]$_DFF_PP0_ Q ) ( _000001_ A ) ( u_core.u_ram.u_macro A_WEN ) + USE SIGNAL ;
    - data_q ( u_core.data\[0\]$_DFFE_PP_ Q ) ( _000001_ B ) ( output2 A ) ( u_core.count\[0\]$_DFF_PP0_ SCD ) + USE SIGNAL ;
    - nand_y ( _000001_ Y ) ( rebuffer3 A ) ( u_core.count\[0\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - enable ( rebuffer3 X ) ( u_core.u_gate.u_cell GATE ) ( hold1 A ) ( ANTENNA_1 A ) ( u_core.u_ram.u_macro A_REN ) + USE SIGNAL ;
    - sram_enable ( hold1 X ) ( u_core.u_ram.u_macro A_MEN ) + USE SIGNAL ;
    - tie_high ( _000002_ L_HI ) ( rebuffer4 A ) + USE SIGNAL ;
    - reset_high ( rebuffer4 X ) ( u_core.data\[0\]$_DFFE_PP_ RESET_B ) + USE SIGNAL ;
    - din ( PIN din ) ( input1 A ) + USE SIGNAL ;
    - din_buffered ( input1 X ) ( u_core.data\[0\]$_DFFE_PP_ D ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( u_core.count\[0\]$_DFF_PP0_ RESET_B ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_core.u_gate.u_cell SCE ) ( u_core.count\[0\]$_DFF_PP0_ SCE )
      ( u_core.data\[0\]$_DFFE_PP_ SCE ) + USE SIGNAL ;
    - dout ( output2 X ) ( PIN dout ) + USE SIGNAL ;
    - sram_q ( u_core.u_ram.u_macro A_DOUT[0] ) ( PIN sram_q ) + USE SIGNAL ;
END NETS
END DESIGN
