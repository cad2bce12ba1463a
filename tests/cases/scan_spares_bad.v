module scan_spares_bad (input clk, input scan_in, output scan_out);
  wire q0;
  wire q1;
  sg13g2_sdfrbpq_1 first (.CLK(clk), .D(1'b0), .SCD(scan_in), .SCE(1'b0), .RESET_B(1'b1), .Q(q0));
  sg13g2_sdfrbpq_1 second (.CLK(clk), .D(1'b0), .SCD(q0), .SCE(1'b0), .RESET_B(1'b1), .Q(scan_out));
  sg13g2_sdfrbpq_1 fill2 (.CLK(clk), .D(1'b0), .SCD(1'b0), .SCE(1'b0), .RESET_B(1'b1), .Q());
  sg13g2_sdfrbpq_1 fill3 (.CLK(clk), .D(1'b0), .SCD(1'b0), .SCE(1'b0), .RESET_B(1'b1), .Q());
  sg13g2_sdfrbpq_1 fill4 (.CLK(clk), .D(1'b0), .SCD(1'b0), .SCE(1'b0), .RESET_B(1'b1), .Q());
  sg13g2_sdfrbpq_1 fill5 (.CLK(clk), .D(1'b0), .SCD(1'b0), .SCE(1'b0), .RESET_B(1'b1), .Q());
  sg13g2_sdfrbpq_1 fill6 (.CLK(clk), .D(1'b0), .SCD(1'b0), .SCE(1'b0), .RESET_B(1'b1), .Q());
  sg13g2_sdfrbpq_1 fill7 (.CLK(clk), .D(1'b0), .SCD(1'b0), .SCE(1'b0), .RESET_B(1'b1), .Q());
  sg13g2_dfrbpq_1 plain (.CLK(clk), .D(q0), .RESET_B(1'b1), .Q(q1));
  sg13g2_dfrbpq_1 spare_c000_flop (.CLK(1'b0), .D(1'b0), .RESET_B(1'b0), .Q());
endmodule
