module length_bit_basis_proof #(
  parameter bit ALLOW = 1
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          config_write,
  input  logic          config_bank,
  input  logic [1042:0] config_data,
  input  logic [2:0]    read_bank,
  output logic          bad
);

  logic [7:0]   length [2];
  logic [5:0]   bases [2];
  logic [7:0]   shift [2];
  logic [1:0]   wrap [2];
  logic [191:0] coefficients [2];

  basis_registers #(.ENGINES(3)) u_design (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .config_write          (config_write),
    .config_bank           (config_bank),
    .config_data           (config_data),
    .bank_length_minus_one (length[0]),
    .bank_bases            (bases[0]),
    .bank_shift            (shift[0]),
    .bank_wrap             (wrap[0]),
    .read_bank             (read_bank),
    .read_coefficients     (coefficients[0])
  );

  basis_registers_mutant #(.ENGINES(3)) u_mutant (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .config_write          (config_write),
    .config_bank           (config_bank),
    .config_data           (config_data),
    .bank_length_minus_one (length[1]),
    .bank_bases            (bases[1]),
    .bank_shift            (shift[1]),
    .bank_wrap             (wrap[1]),
    .read_bank             (read_bank),
    .read_coefficients     (coefficients[1])
  );

  // bit 2 of bank 0's length may differ only while bank 0's ring is away from its wrap (nowhere without
  // ALLOW, which must fail)
  logic [7:0] length_free;

  assign length_free = {5'd0, ALLOW & ~wrap[0][0], 2'd0};
  assign bad = (((length[0] ^ length[1]) & ~length_free) != 8'd0) | (bases[0] != bases[1]) | (shift[0] != shift[1])
             | (wrap[0] != wrap[1]) | (coefficients[0] != coefficients[1]);

endmodule
