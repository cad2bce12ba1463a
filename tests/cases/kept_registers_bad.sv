module kept_registers_bad (
  input  logic       sclk,
  input  logic       sclk_rst_n,
  input  logic       test_mode,
  input  logic       start,
  input  logic [3:0] number,
  output logic [3:0] count,
  output logic [3:0] stored,
  output logic [3:0] held
);

  logic rst_n;
  logic taken;
  logic [3:0] taken_number;
  logic seen;

  reset_sync u_sample_reset (
    .clk       (sclk),
    .rst_pin_n (sclk_rst_n),
    .test_mode (test_mode),
    .rst_n     (rst_n)
  );

  always_ff @(posedge sclk or negedge rst_n) begin
    if (!rst_n) begin
      taken <= 1'b0;
      taken_number <= 4'd0;
    end else begin
      taken <= start;
      taken_number <= number;
    end
  end

  // updated at once from registers that the reset clears
  always_ff @(posedge sclk) begin
    count <= count + 4'(taken);
  end

  // the reset net as a synchronous clear
  always_ff @(posedge sclk) begin
    if (!rst_n) begin
      stored <= 4'd0;
    end else if (start) begin
      stored <= number;
    end
  end

  // through one capture register, with steady data
  always_ff @(posedge sclk) begin
    seen <= taken;
    if (seen) begin
      held <= held + 4'd1;
    end
  end

endmodule
