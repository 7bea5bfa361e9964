VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
COMPONENTS 10 ;
    - u_core.u_gate.u_cell sg13g2_slgcp_1 + PLACED ( 10000 10000 ) N ;
    - u_core.count\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 20000 10000 ) N ;
    - u_core.data\[0\]$_DFFE_PP_ sg13g2_sdfrbpq_1 + PLACED ( 40000 10000 ) N ;
    - _000001_ sg13g2_nand2_1 + PLACED ( 60000 10000 ) N ;
    - _000002_ sg13g2_tiehi + PLACED ( 70000 10000 ) N ;
    - rebuffer3 sg13g2_buf_1 + PLACED ( 80000 10000 ) N ;
    - rebuffer4 sg13g2_buf_2 + PLACED ( 90000 10000 ) N ;
    - input1 sg13g2_buf_1 + PLACED ( 100000 10000 ) N ;
    - output2 sg13g2_buf_1 + PLACED ( 110000 10000 ) N ;
    - u_core.u_ram.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 10000 50000 ) N ;
END COMPONENTS
END DESIGN
