module async_pins_bad (clk, rst_n, stop_req, test_mode, scan_en, d, q);
 input clk;
 input rst_n;
 input stop_req;
 input test_mode;
 input scan_en;
 input d;
 output q;

 wire one;
 wire rst_buffered;
 wire rst_inverted;
 wire rst_again;
 wire first;
 wire second;
 wire domain_rst_n;
 wire flag_first;
 wire flag_second;
 wire flag_n;
 wire data;
 wire gated;
 wire stop_first;
 wire stop;
 wire stop_copy;

 sg13g2_tiehi tie (.L_HI(one));
 sg13g2_buf_1 reset_buffer (.A(rst_n),
    .X(rst_buffered));

 // own synchronizer and test bypass
 sg13g2_sdfrbpq_1 \u_reset.first_stage$_DFF_PN0_  (.CLK(clk),
    .D(one),
    .RESET_B(rst_buffered),
    .SCD(d),
    .SCE(scan_en),
    .Q(first));
 sg13g2_sdfrbpq_1 \u_reset.second_stage$_DFF_PN0_  (.CLK(clk),
    .D(first),
    .RESET_B(rst_buffered),
    .SCD(first),
    .SCE(scan_en),
    .Q(second));
 sg13g2_mux2_1 reset_bypass (.A0(second),
    .A1(rst_buffered),
    .S(test_mode),
    .X(domain_rst_n));

 // partner flag with its second stage tied off
 sg13g2_sdfrbpq_1 \u_partner_flag.first_stage$_DFF_PN0_  (.CLK(clk),
    .D(one),
    .RESET_B(rst_buffered),
    .SCD(second),
    .SCE(scan_en),
    .Q(flag_first));
 sg13g2_sdfrbpq_1 \u_partner_flag.second_stage$_DFF_PN0_  (.CLK(clk),
    .D(flag_first),
    .RESET_B(one),
    .SCD(flag_first),
    .SCE(scan_en),
    .Q(flag_second));
 sg13g2_mux2_1 flag_bypass (.A0(flag_second),
    .A1(rst_buffered),
    .S(test_mode),
    .X(flag_n));

 // register cleared through two inverters
 sg13g2_inv_1 reset_inverter (.A(rst_n),
    .Y(rst_inverted));
 sg13g2_inv_2 reset_inverter_again (.A(rst_inverted),
    .Y(rst_again));
 sg13g2_sdfrbpq_1 \data_reg$_DFF_PN0_  (.CLK(clk),
    .D(d),
    .RESET_B(rst_again),
    .SCD(stop),
    .SCE(scan_en),
    .Q(data));

 // reset as data through a gate
 sg13g2_and2_1 reset_gate (.A(rst_buffered),
    .B(data),
    .X(gated));
 sg13g2_sdfrbpq_1 \result_reg$_DFF_PN0_  (.CLK(clk),
    .D(gated),
    .RESET_B(flag_n),
    .SCD(data),
    .SCE(scan_en),
    .Q(q));

 // stop synchronizer and a plain register on the request
 sg13g2_sdfrbpq_1 \u_stop_sync.first_stage$_DFF_PN0_  (.CLK(clk),
    .D(stop_req),
    .RESET_B(domain_rst_n),
    .SCD(q),
    .SCE(scan_en),
    .Q(stop_first));
 sg13g2_sdfrbpq_1 \u_stop_sync.q$_DFF_PN0_  (.CLK(clk),
    .D(stop_first),
    .RESET_B(domain_rst_n),
    .SCD(stop_first),
    .SCE(scan_en),
    .Q(stop));
 sg13g2_sdfrbpq_1 \stop_copy_reg$_DFF_PN0_  (.CLK(clk),
    .D(stop_req),
    .RESET_B(domain_rst_n),
    .SCD(stop),
    .SCE(scan_en),
    .Q(stop_copy));
endmodule
