module realign_requester (
  input  logic clk,
  input  logic rst_n,
  input  logic answer_ready,
  output logic request,
  output logic adopt,
  output logic aligned
);

  typedef enum logic [2:0] {
    START,
    ASKING,
    SETTLING,
    SETTLED,
    CLOSING,
    OPEN
  } state_t;

  state_t state;
  logic   answer_seen;

  sync_cell u_answer_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (answer_ready),
    .q     (answer_seen)
  );

  assign adopt = (state == ASKING) & answer_seen;

  // The side's published pointer takes the adopted answer an edge after the adoption, and the request falls one
  // cycle after that, so the far side sees the new pointer first.
  // aligned is a register of its own, because the far side synchronizes it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= START;
      request <= 1'b0;
      aligned <= 1'b0;
    end else begin
      case (state)
        START: begin
          state <= ASKING;
          request <= 1'b1;
        end
        ASKING: begin
          if (answer_seen) begin
            state <= SETTLING;
          end
        end
        SETTLING: begin
          state <= SETTLED;
        end
        SETTLED: begin
          state <= CLOSING;
          request <= 1'b0;
        end
        CLOSING: begin
          if (!answer_seen) begin
            state <= OPEN;
            aligned <= 1'b1;
          end
        end
        default: begin
          state <= OPEN;
          aligned <= 1'b1;
        end
      endcase
    end
  end

endmodule
