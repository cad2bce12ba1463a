module async_pins_bad (
  input  logic clk,
  input  logic rst_n,
  input  logic stop_req,
  input  logic test_mode,
  input  logic scan_en,
  input  logic d,
  output logic q
);
  logic domain_rst_n;
  logic flag_n;
  logic stop;

  reset_sync u_reset (.clk(clk), .rst_pin_n(rst_n), .test_mode(test_mode), .rst_n(domain_rst_n));
  reset_sync u_partner_flag (.clk(clk), .rst_pin_n(rst_n), .test_mode(test_mode), .rst_n(flag_n));
  sync_cell u_stop_sync (.clk(clk), .rst_n(domain_rst_n), .d(stop_req), .q(stop));
endmodule

module reset_sync (input logic clk, input logic rst_pin_n, input logic test_mode, output logic rst_n);
endmodule

module sync_cell (input logic clk, input logic rst_n, input logic d, output logic q);
endmodule
