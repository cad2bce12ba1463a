module length_bit_engine_proof #(
  parameter bit FLIP_ALWAYS = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load_write,
  input  logic [2:0]  load_word,
  input  logic [63:0] load_data,
  input  logic        load_done,
  input  logic [15:0] load_tag,
  input  logic        load_bank,
  input  logic [7:0]  bank_length_minus_one,
  input  logic        length_flip,
  input  logic [5:0]  bank_bases,
  input  logic [7:0]  bank_shift,
  input  logic [1:0]  bank_wrap,
  input  logic [63:0] coefficients,
  input  logic        result_taken,
  output logic        bad
);

  // The second engine sees bit 2 of bank 0's length flipped at will while bank 0 is away from its wrap
  // (at any time with FLIP_ALWAYS, which must fail). The length reaches nothing in an engine but the
  // gate's length register, so the engines agree everywhere while that register agrees.
  logic [7:0]  length [2];
  logic        engine_free [2];
  logic        coefficient_bank [2];
  logic        result_valid [2];
  logic [29:0] result_r0 [2];
  logic        result_saturated [2];
  logic [31:0] result_r1_real [2];
  logic [31:0] result_r1_imag [2];
  logic [15:0] result_tag [2];
  logic [3:0]  probe_length [2];

  assign length[0] = bank_length_minus_one;
  assign length[1] = bank_length_minus_one ^ {5'd0, length_flip & (FLIP_ALWAYS | ~bank_wrap[0]), 2'd0};

  for (genvar side = 0; side < 2; side++) begin : g_side
    filter_engine_probe #(.TAG_WIDTH(16)) u_engine (
      .probe_length          (probe_length[side]),
      .clk                   (clk),
      .rst_n                 (rst_n),
      .load_write            (load_write),
      .load_word             (load_word),
      .load_data             (load_data),
      .load_done             (load_done),
      .load_tag              (load_tag),
      .load_bank             (load_bank),
      .engine_free           (engine_free[side]),
      .bank_length_minus_one (length[side]),
      .bank_bases            (bank_bases),
      .bank_shift            (bank_shift),
      .bank_wrap             (bank_wrap),
      .coefficient_bank      (coefficient_bank[side]),
      .coefficients          (coefficients),
      .result_valid          (result_valid[side]),
      .result_taken          (result_taken),
      .result_r0             (result_r0[side]),
      .result_saturated      (result_saturated[side]),
      .result_r1_real        (result_r1_real[side]),
      .result_r1_imag        (result_r1_imag[side]),
      .result_tag            (result_tag[side])
    );
  end

  assign bad = probe_length[0] != probe_length[1];

endmodule
