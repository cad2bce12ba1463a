module reset_flags_bad (
  input  logic cclk,
  input  logic cclk_rst_n,
  input  logic lclk_rst_n,
  input  logic test_mode,
  input  logic clear,
  output logic state,
  output logic gate_enable,
  output logic wake_seen
);

  logic core_rst_n;
  logic link_reset_n;
  logic pending;
  logic pending_synchronized;
  logic synchronized;

  reset_sync u_core_reset (
    .clk       (cclk),
    .rst_pin_n (cclk_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  reset_sync u_link_reset_flag (
    .clk       (cclk),
    .rst_pin_n (lclk_rst_n),
    .test_mode (test_mode),
    .rst_n     (link_reset_n)
  );

  // read at once by two registers of a controller
  always_ff @(posedge cclk or negedge link_reset_n) begin
    if (!link_reset_n) begin
      pending <= 1'b1;
    end else if (clear) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge cclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= 1'b0;
      gate_enable <= 1'b1;
    end else if (pending) begin
      state <= 1'b1;
      gate_enable <= 1'b1;
    end else begin
      state <= 1'b0;
      gate_enable <= 1'b0;
    end
  end

  // read through a synchronizer
  always_ff @(posedge cclk or negedge link_reset_n) begin
    if (!link_reset_n) begin
      pending_synchronized <= 1'b1;
    end else if (clear) begin
      pending_synchronized <= 1'b0;
    end
  end

  sync_cell u_pending_sync (
    .clk   (cclk),
    .rst_n (core_rst_n),
    .d     (pending_synchronized),
    .q     (synchronized)
  );

  always_ff @(posedge cclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      wake_seen <= 1'b0;
    end else begin
      wake_seen <= synchronized;
    end
  end

endmodule
