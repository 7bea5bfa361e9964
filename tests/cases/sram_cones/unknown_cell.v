module small (clk, rst_n, scan_en, scan_in, a, b, z, scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input scan_in;
 input a;
 input b;
 output z;
 output scan_out;

 wire [7:0] address;
 wire [1:0] data_out;
 wire [29:0] spare;
 wire q_address;
 wire q_other;
 wire q_capture;
 wire q_mixed;
 wire next_address;
 wire next_capture;
 wire next_mixed;
 wire enable;
 wire low;
 wire high;

 // address bit 0 through a gate and a buffer, observed nowhere else
 sg13g2_sdfrbpq_1 address_reg (.Q(q_address), .CLK(clk), .RESET_B(rst_n), .D(a), .SCD(scan_in), .SCE(scan_en));
 sg13g2_sdfrbpq_1 other_reg (.Q(q_other), .CLK(clk), .RESET_B(rst_n), .D(b), .SCD(q_address), .SCE(scan_en));
 sg13g2_nand2_7 address_gate (.Y(next_address), .A(q_address), .B(q_other));
 sg13g2_buf_1 address_buffer (.X(address[0]), .A(next_address));

 // enable also reaches a primary output
 sg13g2_inv_1 enable_inverter (.Y(enable), .A(q_other));
 sg13g2_buf_1 output_buffer (.X(z), .A(enable));

 sg13g2_tielo tie_low (.L_LO(low));
 sg13g2_tiehi tie_high (.L_HI(high));
 sg13g2_fill_2 FILLER_0 ();
 sg13g2_antennanp ANTENNA_0 (.A(a));

 RM_IHPSG13_1P_256x32_c2_bm_bist memory (.A_CLK(clk), .A_MEN(enable), .A_WEN(enable), .A_REN(high),
    .A_ADDR({low, low, low, low, low, low, low, address[0]}), .A_DLY(high),
    .A_DOUT({data_out[1], data_out[0], spare}));

 // data_out[0] only, data_out[1] mixed with a register
 sg13g2_buf_1 capture_buffer (.X(next_capture), .A(data_out[0]));
 sg13g2_sdfrbpq_1 capture_reg (.Q(q_capture), .CLK(clk), .RESET_B(rst_n), .D(next_capture), .SCD(q_other), .SCE(scan_en));
 sg13g2_and2_1 mixed_gate (.X(next_mixed), .A(data_out[1]), .B(q_capture));
 sg13g2_sdfrbpq_1 mixed_reg (.Q(q_mixed), .CLK(clk), .RESET_B(rst_n), .D(next_mixed), .SCD(q_capture), .SCE(scan_en));
 sg13g2_buf_1 scan_buffer (.X(scan_out), .A(q_mixed));
endmodule
