module views_bad (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] data_in,
  output logic [3:0] data_out,
  output logic       valid,
  input  logic       stop_clk_req,
  output logic       stop_clk_ack,
  input  logic       test_mode
);
endmodule
