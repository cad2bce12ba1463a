module packer #(
  parameter int TAG_WIDTH = 16
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 open_valid,
  output logic                 open_take,
  input  logic [7:0]           open_number,
  input  logic [3:0]           open_last_firing,
  input  logic [2:0]           open_bases,
  input  logic [3:0]           open_flags,
  input  logic                 open_missing,
  input  logic                 late_incomplete,

  input  logic                 result_valid,
  output logic                 result_ready,
  input  logic [29:0]          result_r0,
  input  logic                 result_saturated,
  input  logic [31:0]          result_r1_real,
  input  logic [31:0]          result_r1_imag,
  input  logic [TAG_WIDTH-1:0] result_tag,

  output logic                 output_valid,
  input  logic                 output_ready,
  output logic [31:0]          output_data,
  output logic                 output_first,

  input  logic [7:0]           link_lost_frames,

  output logic                 record_done,
  output logic                 record_bank,
  output logic                 idle
);

  localparam logic [15:0] SYNC_WORD = 16'hd5e3;
  localparam int RECORDS = 512;

  // word buffer, two cable words an entry
  logic [31:0] words [3];
  logic [2:0]  word_end;
  logic [2:0]  word_bank;
  logic [1:0]  word_status;
  logic [1:0]  word_count;
  logic        first_pending;
  logic        can_load;
  logic        shift;

  assign output_valid = word_count != 2'd0;
  // the frames lost on the link are filled in as the header's status leaves for the output FIFO
  assign output_data = word_status[0] ? {words[0][31:16], link_lost_frames, words[0][7:0]} : words[0];
  assign output_first = first_pending;
  assign shift = output_valid & output_ready;
  assign can_load = (word_count == 2'd0) | ((word_count == 2'd1) & output_ready);
  assign record_done = shift & word_end[0];
  assign record_bank = word_bank[0];

  // frame state
  logic        in_frame;
  logic [9:0]  record_count;
  logic [15:0] frame_count;
  logic        restart_pending;
  logic [7:0]  header_lost;
  logic [15:0] header_status;
  logic        overrun_seen;
  logic        saturation_seen;
  logic [3:0]  final_flags;
  logic        load_header;
  logic        load_record;
  logic        load_trailer;
  logic        records_complete;

  assign records_complete = record_count == 10'(RECORDS);
  assign load_header = !in_frame & open_valid & can_load;
  assign result_ready = in_frame & !records_complete & can_load;
  assign load_record = result_ready & result_valid;
  assign load_trailer = in_frame & records_complete & can_load;
  assign open_take = load_header;

  logic [15:0] start_status;
  logic [15:0] config_word;
  logic [15:0] final_status;

  assign start_status = {8'd0, 2'b00, open_missing, restart_pending, open_flags};
  assign config_word = {open_number, open_last_firing, 1'b0, open_bases};
  assign final_status = {header_lost, saturation_seen, overrun_seen, header_status[5:4], final_flags};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      record_count <= '0;
      frame_count <= '0;
      restart_pending <= 1'b1;
      header_status <= '0;
      overrun_seen <= 1'b0;
      saturation_seen <= 1'b0;
      final_flags <= '0;
    end else if (load_header) begin
      in_frame <= 1'b1;
      record_count <= '0;
      restart_pending <= 1'b0;
      header_status <= start_status;
      overrun_seen <= 1'b0;
      saturation_seen <= 1'b0;
      final_flags <= open_flags;
    end else if (load_record) begin
      record_count <= record_count + 10'd1;
      overrun_seen <= overrun_seen | result_tag[0];
      saturation_seen <= saturation_seen | result_saturated;
      final_flags <= final_flags | result_tag[5:2] | {4{late_incomplete}};
    end else if (load_trailer) begin
      in_frame <= 1'b0;
      frame_count <= frame_count + 16'd1;
    end else if (late_incomplete) begin
      final_flags <= 4'hf;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_lost <= '0;
    end else if (shift && word_status[0]) begin
      header_lost <= link_lost_frames;
    end
  end

  // word buffer loads and shifts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count <= '0;
      word_end <= '0;
      word_bank <= '0;
      word_status <= '0;
      first_pending <= 1'b0;
    end else if (load_header) begin
      word_count <= 2'd2;
      word_end <= 3'b000;
      word_bank <= 3'b000;
      word_status <= 2'b10;
      first_pending <= 1'b1;
    end else if (load_record) begin
      word_count <= 2'd3;
      word_end <= 3'b100;
      word_bank <= {3{result_tag[1]}};
      word_status <= 2'b00;
      first_pending <= 1'b0;
    end else if (load_trailer) begin
      word_count <= 2'd1;
      word_end <= 3'b000;
      word_bank <= 3'b000;
      word_status <= 2'b00;
      first_pending <= 1'b0;
    end else if (shift) begin
      word_count <= word_count - 2'd1;
      word_end <= {1'b0, word_end[2:1]};
      word_bank <= {1'b0, word_bank[2:1]};
      word_status <= {1'b0, word_status[1]};
      first_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_header) begin
      words[0] <= {SYNC_WORD, frame_count};
      words[1] <= {config_word, start_status};
    end else if (load_record) begin
      words[0] <= {result_saturated, result_tag[0], result_r0};
      words[1] <= result_r1_real;
      words[2] <= result_r1_imag;
    end else if (load_trailer) begin
      words[0] <= {final_status, 1'b1, frame_count[14:0]};
    end else if (shift) begin
      words[0] <= words[1];
      words[1] <= words[2];
    end
  end

  assign idle = (word_count == 2'd0) & !(in_frame & records_complete);

  // the last record of a frame carries the frame-last tag bit
  assert property (@(posedge clk) disable iff (!rst_n) load_record |-> (result_tag[15] == (record_count == 10'(RECORDS - 1))));

endmodule
