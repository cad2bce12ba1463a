module cable_interface (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stop_pending,
  input  logic        read_valid,
  output logic        read_ready,
  output logic        read_taken,
  input  logic [31:0] read_data,
  input  logic        close_frame,
  output logic        close_done,
  output logic [15:0] cable_data,
  output logic        cable_valid,
  input  logic        cable_ready,
  output logic        idle
);

  localparam logic [11:0] LAST_WORD = 12'd3077;
  localparam logic [11:0] FINAL_STATUS_WORD = 12'd3076;
  localparam logic [15:0] CLOSED_STATUS = 16'h0010;

  logic        slot_free;
  logic        send_enable;
  logic        load_entry_word;
  logic        load_pad_word;
  logic        low_half;
  logic        entry_end;
  logic [11:0] word_position;
  logic [14:0] ensemble_low;
  logic [15:0] entry_word;
  logic [15:0] pad_word;

  // a word already offered stays until taken
  assign slot_free = ~cable_valid | cable_ready;

  assign send_enable = ~stop_pending;

  assign load_entry_word = slot_free & send_enable & read_valid;
  assign load_pad_word = slot_free & send_enable & close_frame & ~read_valid & (word_position != 12'd0);
  assign read_ready = load_entry_word & low_half;
  assign read_taken = cable_valid & cable_ready & entry_end;
  assign close_done = close_frame & ~read_valid & ((word_position == 12'd0) | (load_pad_word & (word_position == LAST_WORD)));

  assign entry_word = low_half ? read_data[15:0] : read_data[31:16];

  always_comb begin
    if (word_position == LAST_WORD) begin
      pad_word = {1'b0, ensemble_low};
    end else if (word_position == FINAL_STATUS_WORD) begin
      pad_word = CLOSED_STATUS;
    end else begin
      pad_word = 16'd0;
    end
  end

  // output word, and whether it ends an output FIFO entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cable_valid <= 1'b0;
      cable_data <= 16'd0;
      entry_end <= 1'b0;
    end else if (load_entry_word) begin
      cable_valid <= 1'b1;
      cable_data <= entry_word;
      entry_end <= low_half;
    end else if (load_pad_word) begin
      cable_valid <= 1'b1;
      cable_data <= pad_word;
      entry_end <= 1'b0;
    end else if (cable_ready) begin
      cable_valid <= 1'b0;
      entry_end <= 1'b0;
    end
  end

  // position in the frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_half <= 1'b0;
      word_position <= 12'd0;
      ensemble_low <= 15'd0;
    end else begin
      if (load_entry_word) begin
        low_half <= ~low_half;
      end
      if (load_entry_word && word_position == 12'd1) begin
        ensemble_low <= read_data[14:0];
      end
      if (load_entry_word || load_pad_word) begin
        if (word_position == LAST_WORD) begin
          word_position <= 12'd0;
        end else begin
          word_position <= word_position + 12'd1;
        end
      end
    end
  end

  assign idle = ~cable_valid;

endmodule
