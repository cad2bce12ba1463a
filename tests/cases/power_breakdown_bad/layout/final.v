module tambourin (cclk,
    sclk,
    lclk,
    pclk,
    cclk_rst_n,
    scan_en,
    beam_valid,
    cable_valid);
 input cclk;
 input sclk;
 input lclk;
 input pclk;
 input cclk_rst_n;
 input scan_en;
 input beam_valid;
 output cable_valid;

 wire _000001_;
 wire _000002_;
 wire _000003_;
 wire _000004_;
 wire _000005_;
 wire _000006_;
 wire _000007_;
 wire _000008_;
 wire _000009_;
 wire _000013_;
 wire clknet_0_cclk;
 wire clknet_0__000001_;
 wire clknet_1__000003_;
 wire core_run;
 wire power_0;
 wire coefficient_0;
 wire phase_0;
 wire stray_clock;
 wire packed;
 wire number_0;
 wire one;

 sg13g2_buf_16 clkbuf_0_cclk (.X(clknet_0_cclk),
    .A(cclk));
 sg13g2_slgcp_1 \u_core_clock.u_gate.u_cell  (.GATE(core_run),
    .SCE(scan_en),
    .CLK(clknet_0_cclk),
    .GCLK(_000001_));
 sg13g2_sdfrbpq_1 \u_core_clock.u_stop_sync.q$_DFF_PP0_  (.Q(core_run),
    .CLK(clknet_0_cclk),
    .RESET_B(cclk_rst_n),
    .D(beam_valid),
    .SCD(core_run),
    .SCE(scan_en));
 sg13g2_buf_8 clkbuf_0__000001_ (.X(clknet_0__000001_),
    .A(_000001_));
 sg13g2_slgcp_1 clockgate_1 (.GATE(_000002_),
    .SCE(scan_en),
    .CLK(clknet_0__000001_),
    .GCLK(_000003_));
 sg13g2_buf_4 clkbuf_1__000003_ (.X(clknet_1__000003_),
    .A(_000003_));
 sg13g2_sdfrbpq_1 \u_core_domain.u_engines.g_engine[0].u_engine.power[0]$_DFFE_PP0P_  (.Q(power_0),
    .CLK(clknet_1__000003_),
    .RESET_B(cclk_rst_n),
    .D(_000004_),
    .SCD(scan_en),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_core_domain.u_engines.u_basis.coefficient[0]$_DFF_PP0_  (.Q(coefficient_0),
    .CLK(clknet_0__000001_),
    .RESET_B(cclk_rst_n),
    .D(_000005_),
    .SCD(power_0),
    .SCE(scan_en));
 sg13g2_nand2_1 _000010_ (.A(power_0),
    .B(coefficient_0),
    .Y(_000004_));
 sg13g2_inv_1 _000011_ (.A(beam_valid),
    .Y(_000005_));
 sg13g2_buf_1 rebuffer1 (.A(beam_valid),
    .X(_000002_));
 sg13g2_inv_1 _000012_ (.A(power_0),
    .Y(_000013_));
 sg13g2_sdfrbpq_1 \u_video_domain.u_mixer.phase[0]$_DFF_PP0_  (.Q(phase_0),
    .CLK(clknet_0__000001_),
    .RESET_B(cclk_rst_n),
    .D(phase_0),
    .SCD(coefficient_0),
    .SCE(scan_en));
 sg13g2_buf_4 clkbuf_9_stray (.X(stray_clock),
    .A(coefficient_0));
 sg13g2_sdfrbpq_1 \u_core_domain.u_packer.word[0]$_DFF_PP0_  (.Q(packed),
    .CLK(stray_clock),
    .RESET_B(cclk_rst_n),
    .D(phase_0),
    .SCD(phase_0),
    .SCE(scan_en));
 sg13g2_buf_4 output1 (.A(packed),
    .X(cable_valid));
 sg13g2_tiehi _000020_ (.L_HI(one));
 sg13g2_slgcp_1 \u_sample_clock.u_gate.u_cell  (.GATE(one),
    .SCE(scan_en),
    .CLK(sclk),
    .GCLK(_000006_));
 sg13g2_slgcp_1 \u_link_clock.u_gate.u_cell  (.GATE(one),
    .SCE(scan_en),
    .CLK(lclk),
    .GCLK(_000007_));
 sg13g2_slgcp_1 \u_register_clock.u_gate.u_cell  (.GATE(one),
    .SCE(scan_en),
    .CLK(pclk),
    .GCLK(_000008_));
 sg13g2_sdfrbpq_1 \u_register_file.number[0]$_DFFE_PP0P_  (.Q(number_0),
    .CLK(_000008_),
    .RESET_B(cclk_rst_n),
    .D(_000009_),
    .SCD(packed),
    .SCE(scan_en));
 sg13g2_inv_1 _000021_ (.A(number_0),
    .Y(_000009_));
 sg13g2_antennanp ANTENNA_1 (.A(beam_valid));
endmodule
