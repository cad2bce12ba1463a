module core_kept_bad (
  input  logic       cclk,
  input  logic       cclk_rst_n,
  input  logic       test_mode,
  input  logic       fire_in,
  input  logic       request,
  input  logic [7:0] data,
  output logic [8:0] pins_address,
  output logic [8:0] held_pointer,
  output logic [3:0] answer_bad,
  output logic [3:0] answer_good,
  output logic       offer_bad,
  output logic       offer_good,
  output logic [3:0] loose,
  output logic [7:0] staged_word,
  output logic [1:0] wide_decision,
  output logic [31:0] read_data
);

  logic rst_n;
  logic fire;
  logic [3:0] pointer;
  logic step;
  logic enable_pin;
  logic taken;

  reset_sync u_core_reset (
    .clk       (cclk),
    .rst_pin_n (cclk_rst_n),
    .test_mode (test_mode),
    .rst_n     (rst_n)
  );

  always_ff @(posedge cclk or negedge rst_n) begin
    if (!rst_n) begin
      fire <= 1'b0;
      pointer <= 4'd0;
    end else begin
      fire <= fire_in;
      pointer <= pointer + 4'(fire);
    end
  end

  // a kept register loaded at once from registers that the reset clears
  always_ff @(posedge cclk) begin
    if (fire) begin
      pins_address <= {5'd0, pointer};
    end
  end

  // a kept register that counts from itself under a one-bit decision
  always_ff @(posedge cclk) begin
    step <= fire;
    if (step) begin
      held_pointer <= held_pointer + 9'd1;
    end
  end

  // a macro enable from a register that is not kept, and an address from a kept one
  always_ff @(posedge cclk) begin
    enable_pin <= fire;
  end

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK (cclk), .A_MEN (enable_pin), .A_WEN (enable_pin), .A_REN (1'b0), .A_ADDR (held_pointer),
    .A_DIN (32'd0), .A_DLY (1'b1), .A_DOUT (), .A_BM ({32{1'b1}}),
    .A_BIST_CLK (1'b0), .A_BIST_EN (1'b0), .A_BIST_MEN (1'b0), .A_BIST_WEN (1'b0), .A_BIST_REN (1'b0),
    .A_BIST_ADDR (9'd0), .A_BIST_DIN (32'd0), .A_BIST_BM (32'd0),
    .B_CLK (cclk), .B_MEN (1'b0), .B_WEN (1'b0), .B_REN (1'b0), .B_ADDR (9'd0), .B_DIN (32'd0), .B_DLY (1'b1),
    .B_DOUT (read_data), .B_BM (32'd0),
    .B_BIST_CLK (1'b0), .B_BIST_EN (1'b0), .B_BIST_MEN (1'b0), .B_BIST_WEN (1'b0), .B_BIST_REN (1'b0),
    .B_BIST_ADDR (9'd0), .B_BIST_DIN (32'd0), .B_BIST_BM (32'd0)
  );

  // an answer offered at the edge that captures it
  always_ff @(posedge cclk or negedge rst_n) begin
    if (!rst_n) begin
      offer_bad <= 1'b0;
    end else if (request && !offer_bad) begin
      offer_bad <= 1'b1;
    end else if (!request) begin
      offer_bad <= 1'b0;
    end
  end

  always_ff @(posedge cclk) begin
    if (request && !offer_bad) begin
      answer_bad <= pointer;
    end
  end

  // an answer offered an edge after its capture
  always_ff @(posedge cclk or negedge rst_n) begin
    if (!rst_n) begin
      taken <= 1'b0;
      offer_good <= 1'b0;
    end else begin
      taken <= request & ~offer_good & ~taken;
      if (taken) begin
        offer_good <= 1'b1;
      end else if (!request) begin
        offer_good <= 1'b0;
      end
    end
  end

  always_ff @(posedge cclk) begin
    if (request && !offer_good && !taken) begin
      answer_good <= pointer;
    end
  end

  // registers without reset that read cleared registers: one in no class, one staged, and a decision of two bits
  always_ff @(posedge cclk) begin
    loose <= pointer;
    if (fire) begin
      staged_word <= data;
    end
    wide_decision <= {fire, fire};
  end

endmodule
