module revision_strap #(
  parameter logic VALUE = 1'b0
) (
  output logic value
);

  logic high;
  logic low;

  // Both tie cells stay in every strap, so that a metal change can move the bit to the other one.
  (* dont_touch *) sg13g2_tiehi u_high (
    .L_HI (high)
  );

  (* dont_touch *) sg13g2_tielo u_low (
    .L_LO (low)
  );

  assign value = VALUE ? high : low;

endmodule
