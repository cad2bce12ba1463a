module views_bad (clk,
    rst_n,
    stop_clk_ack,
    stop_clk_req,
    test_mode,
    valid,
    VDD,
    VDDA,
    VSS,
    data_in,
    data_out);
 input clk;
 input rst_n;
 output stop_clk_ack;
 input stop_clk_req;
 input test_mode;
 output valid;
 inout VDD;
 inout VDDA;
 inout VSS;
 input [3:0] data_in;
 output [2:0] data_out;

 wire data_buffered;
 wire tie;

 sg13g2_tielo tie_cell (.L_LO(tie),
    .VDD(VDD),
    .VSS(VSS));
 sg13g2_buf_1 input_buffer (.A(data_in[0]),
    .X(data_buffered),
    .VDD(VDD),
    .VSS(VSS));
 sg13g2_dfrbpq_1 valid_reg (.CLK(clk),
    .D(VDD),
    .RESET_B(rst_n),
    .Q(valid),
    .VDD(VDD),
    .VSS(VSS));
 sg13g2_dfrbpq_1 ack_reg (.CLK(clk),
    .D(stop_clk_req),
    .RESET_B(rst_n),
    .Q(stop_clk_ack),
    .VDD(VDD),
    .VSS(VSS));
 RM_IHPSG13_1P_512x64_c2_bm_bist u_sram (.A_CLK(clk),
    .A_MEN(tie),
    .A_WEN(tie),
    .A_REN(tie),
    .A_DLY(tie),
    .A_DOUT({data_out[3],
    data_out[2],
    data_out[1],
    data_out[0]}),
    .\VSS! (VSS),
    .\VDD! (VDD),
    .\VDDARRAY! (VSS));
 sg13g2_fill_2 FILLER_0_0 (.VDD(VDD),
    .VSS(VSS));
 sg13g2_fill_1 FILLER_0_2 (.VDD(VDD));
endmodule
