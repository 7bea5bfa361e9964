module bypass (clk, rst_n, scan_mode, scan_en, scan_in, a, b, scan_out);
 input clk;
 input rst_n;
 input scan_mode;
 input scan_en;
 input scan_in;
 input a;
 input b;
 output scan_out;

 wire [7:0] address;
 wire [1:0] data_out;
 wire [29:0] spare;
 wire q_address;
 wire q_data;
 wire q_bypass;
 wire q_plain;
 wire macro_out;
 wire word;
 wire select;
 wire next_plain;
 wire enable;
 wire low;
 wire high;

 // address and data registers, the enable seen by the SRAM alone
 sg13g2_sdfrbpq_1 address_reg (.Q(q_address), .CLK(clk), .RESET_B(rst_n), .D(a), .SCD(scan_in), .SCE(scan_en));
 sg13g2_sdfrbpq_1 data_reg (.Q(q_data), .CLK(clk), .RESET_B(rst_n), .D(b), .SCD(q_address), .SCE(scan_en));
 sg13g2_buf_1 address_buffer (.X(address[0]), .A(q_address));
 sg13g2_inv_1 enable_inverter (.Y(enable), .A(q_data));

 sg13g2_tielo tie_low (.L_LO(low));
 sg13g2_tiehi tie_high (.L_HI(high));

 RM_IHPSG13_1P_256x32_c2_bm_bist memory (.A_CLK(clk), .A_MEN(enable), .A_WEN(enable), .A_REN(high),
    .A_ADDR({low, low, low, low, low, low, low, address[0]}), .A_DIN({{31{low}}, q_data}), .A_DLY(high),
    .A_DOUT({spare, data_out[1], macro_out}));

 // bypass on A_DOUT[0]: A_DIN[0] xor A_ADDR[0] in scan mode
 sg13g2_buf_1 select_buffer (.X(select), .A(scan_mode));
 sg13g2_xor2_1 bypass_xor (.X(word), .A(q_data), .B(address[0]));
 sg13g2_mux2_1 bypass_mux (.X(data_out[0]), .A0(macro_out), .A1(word), .S(select));

 // A_DOUT[1] has no bypass
 sg13g2_sdfrbpq_1 bypass_reg (.Q(q_bypass), .CLK(clk), .RESET_B(rst_n), .D(data_out[0]), .SCD(q_data), .SCE(scan_en));
 sg13g2_buf_1 plain_buffer (.X(next_plain), .A(data_out[1]));
 sg13g2_sdfrbpq_1 plain_reg (.Q(q_plain), .CLK(clk), .RESET_B(rst_n), .D(next_plain), .SCD(q_bypass), .SCE(scan_en));
 sg13g2_buf_1 scan_buffer (.X(scan_out), .A(q_plain));
endmodule
