module input_fifo #(
  parameter int WIDTH = 157
) (
  input  logic             test_mode,
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_free_clk,
  input  logic             write_rst_pin_n,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_idle,
  output logic             write_wake,
  output logic             write_partner_running,
  output logic             write_taken,
  input  logic             read_clk,
  input  logic             read_free_clk,
  input  logic             read_rst_n,
  input  logic             read_rst_pin_n,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data,
  output logic             read_idle,
  output logic             read_wake,
  output logic             write_reset_seen
);

  function automatic logic [3:0] to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] from_gray(input logic [3:0] value);
    logic [3:0] binary;
    binary[3] = value[3];
    binary[2] = binary[3] ^ value[2];
    binary[1] = binary[2] ^ value[1];
    binary[0] = binary[1] ^ value[0];
    return binary;
  endfunction

  logic [WIDTH-1:0] memory [8];

  logic [3:0] write_pointer;
  logic [3:0] write_gray;
  logic [3:0] write_gray_prior;
  logic       adopt_pending;
  logic       write_adopted;
  logic       write_toggle;
  logic [3:0] read_pointer;
  logic [3:0] read_gray;
  logic       read_step;
  logic       read_adopt_pending;

  // partner reset flags, cleared at once by the partner's reset pin
  logic read_reset_flag_n;
  logic write_reset_flag_n;

  reset_sync u_read_reset_flag (
    .clk       (write_free_clk),
    .rst_pin_n (read_rst_pin_n),
    .test_mode (test_mode),
    .rst_n     (read_reset_flag_n)
  );

  reset_sync u_write_reset_flag (
    .clk       (read_free_clk),
    .rst_pin_n (write_rst_pin_n),
    .test_mode (test_mode),
    .rst_n     (write_reset_flag_n)
  );

  // The waiting starts of the write side are cleared by a core reset, through a synchronizer because the flag
  // falls at once.
  sync_cell u_read_running_sync (
    .clk   (write_free_clk),
    .rst_n (1'b1),
    .d     (read_reset_flag_n),
    .q     (write_partner_running)
  );

  // realignment handshakes
  logic       write_request;
  logic       write_adopt;
  logic       write_aligned;
  logic       read_request;
  logic       read_adopt;
  logic       read_aligned;
  logic       write_answer_ready;
  logic [3:0] write_answer;
  logic       read_answer_ready;
  logic [3:0] read_answer;

  realign_requester u_write_requester (
    .clk          (write_clk),
    .rst_n        (write_rst_n),
    .answer_ready (read_answer_ready),
    .request      (write_request),
    .adopt        (write_adopt),
    .aligned      (write_aligned)
  );

  realign_requester u_read_requester (
    .clk          (read_clk),
    .rst_n        (read_rst_n),
    .answer_ready (write_answer_ready),
    .request      (read_request),
    .adopt        (read_adopt),
    .aligned      (read_aligned)
  );

  // write side, view of the read pointer
  logic [3:0] read_gray_seen;
  logic [3:0] read_copy;
  logic       read_copy_live;
  logic       read_copy_live_seen;
  logic       full;
  logic       write_accept;

  for (genvar i = 0; i < 4; i++) begin : g_read_pointer_sync
    sync_cell u_sync (
      .clk   (write_clk),
      .rst_n (1'b1),
      .d     (read_gray[i]),
      .q     (read_gray_seen[i])
    );
  end

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      read_copy <= 4'd0;
    end else if (read_copy_live_seen) begin
      read_copy <= read_gray_seen;
    end
  end

  assign full = write_gray == {~read_copy[3:2], read_copy[1:0]};
  assign write_ready = write_aligned & ~full;
  assign write_accept = write_valid & write_ready;

  // write side, pointer and storage
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_toggle <= 1'b0;
    end else if (write_accept) begin
      write_toggle <= ~write_toggle;
    end
  end

  // The published pointer has no reset and moves only on a write or on the adoption of the read side's answer. It
  // therefore holds through a sample reset, and the read side's synchronizers never see a reset change it. It
  // counts from its own value, and the storage is addressed from it, so a sample reset that meets a write
  // changes at most the one bit that decides it. The adoption is taken by one register and applied an edge
  // later from the held answer, for the same reason.
  assign write_pointer = from_gray(write_gray);

  always_ff @(posedge write_clk) begin
    adopt_pending <= write_adopt;
  end

  always_ff @(posedge write_clk) begin
    if (adopt_pending) begin
      write_gray <= to_gray(read_answer);
    end else if (write_accept) begin
      write_gray <= to_gray(write_pointer + 4'd1);
    end
  end

  // The holding register is copied into the slot at the pointer whenever that slot may hold no unread entry,
  // and a write only moves the pointer. A sample reset that meets a write then finds the slot already whole.
  // The guard takes the synchronized read pointer and live flag, which no sample reset clears. While the copy
  // is not live the slot is written anyway, because the core drops every entry written before its answer and
  // far fewer than eight entries follow the answer before the flag is seen.
  logic slot_taken;

  assign slot_taken = read_copy_live_seen & (write_gray == {~read_gray_seen[3:2], read_gray_seen[1:0]});

  always_ff @(posedge write_clk) begin
    if (!slot_taken) begin
      memory[write_pointer[2:0]] <= write_data;
    end
  end

  // a write seen one edge later, from registers without reset, for the sample domain's queue
  always_ff @(posedge write_clk) begin
    write_gray_prior <= write_gray;
    write_adopted <= adopt_pending;
  end

  assign write_taken = ~write_adopted & (write_gray == to_gray(from_gray(write_gray_prior) + 4'd1));

  // write side answers a read-side request with its write pointer, once its own pointer is settled
  logic read_request_seen;
  logic answer_hold;

  sync_cell u_read_request_sync (
    .clk   (write_free_clk),
    .rst_n (write_rst_n),
    .d     (read_request),
    .q     (read_request_seen)
  );

  // The answer follows the pointer until one register without reset decides to hold it, and is offered an
  // edge later, so a sample reset never leaves part of an offered answer changed.
  always_ff @(posedge write_free_clk) begin
    answer_hold <= read_request_seen & (write_aligned | answer_hold);
  end

  always_ff @(posedge write_free_clk) begin
    if (!answer_hold) begin
      write_answer <= write_pointer;
    end
  end

  always_ff @(posedge write_free_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_answer_ready <= 1'b0;
    end else begin
      write_answer_ready <= answer_hold & read_request_seen;
    end
  end

  // A sample reset can clear the answer after the read side has adopted it and before its request is seen to
  // fall, so the read side's aligned level also marks the copy live.
  logic read_aligned_seen;

  sync_cell u_read_aligned_sync (
    .clk   (write_free_clk),
    .rst_n (write_rst_n),
    .d     (read_aligned),
    .q     (read_aligned_seen)
  );

  always_ff @(posedge write_free_clk or negedge read_reset_flag_n) begin
    if (!read_reset_flag_n) begin
      read_copy_live <= 1'b0;
    end else if ((write_answer_ready && !read_request_seen) || read_aligned_seen) begin
      read_copy_live <= 1'b1;
    end
  end

  // The flag falls at once on a core reset, so it is synchronized before the clock controller and the
  // write side read it.
  sync_cell u_read_copy_live_sync (
    .clk   (write_free_clk),
    .rst_n (1'b1),
    .d     (read_copy_live),
    .q     (read_copy_live_seen)
  );

  assign write_wake = read_request_seen | ~read_copy_live_seen;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_idle <= 1'b0;
    end else begin
      write_idle <= write_aligned & ~write_answer_ready & ~read_request_seen & read_copy_live_seen;
    end
  end

  // read side, view of the write pointer
  logic [3:0] write_gray_seen;
  logic [3:0] write_copy;
  logic       write_copy_live;
  logic       empty;
  logic       read_accept;

  for (genvar i = 0; i < 4; i++) begin : g_write_pointer_sync
    sync_cell u_sync (
      .clk   (read_clk),
      .rst_n (read_rst_n),
      .d     (write_gray[i]),
      .q     (write_gray_seen[i])
    );
  end

  // The copy is held at zero from a core reset until the core adopts the sample side's answer, because the published
  // pointer has no valid value before the write side's first realignment. A sample reset does not freeze it: the
  // published pointer holds through that reset, and the answer must count every write made before it.
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      write_copy_live <= 1'b0;
    end else if (read_adopt) begin
      write_copy_live <= 1'b1;
    end
  end

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      write_copy <= 4'd0;
    end else if (write_copy_live || read_adopt) begin
      write_copy <= write_gray_seen;
    end
  end

  assign empty = to_gray(read_pointer) == write_copy;
  assign read_valid = read_aligned & ~empty;
  assign read_accept = read_valid & read_ready;
  assign read_data = memory[read_pointer[2:0]];

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pointer <= 4'd0;
    end else if (read_adopt) begin
      read_pointer <= write_answer;
    end else if (read_accept) begin
      read_pointer <= read_pointer + 4'd1;
    end
  end

  // Published without reset, as on the write side. One register without reset takes each read and the adoption,
  // and the pointer counts from its own value or takes the held answer at the next edge, so a core reset that
  // meets either edge finds it whole.
  always_ff @(posedge read_clk) begin
    read_step <= read_accept;
    read_adopt_pending <= read_adopt;
  end

  always_ff @(posedge read_clk) begin
    if (read_adopt_pending) begin
      read_gray <= to_gray(write_answer);
    end else if (read_step) begin
      read_gray <= to_gray(from_gray(read_gray) + 4'd1);
    end
  end

  // read side answers a write-side request with its copy of the write pointer
  logic write_request_seen;
  logic read_answers;
  logic read_answer_taken;

  sync_cell u_write_request_sync (
    .clk   (read_free_clk),
    .rst_n (read_rst_n),
    .d     (write_request),
    .q     (write_request_seen)
  );

  // The answer is captured at one edge and offered at the next, so a core reset that meets the capture has cleared
  // the offer before it could rise, and a captured answer changes only while no offer stands.
  assign read_answers = write_request_seen & ~read_answer_ready & ~read_answer_taken;

  always_ff @(posedge read_free_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_answer_taken <= 1'b0;
      read_answer_ready <= 1'b0;
    end else begin
      read_answer_taken <= read_answers;
      if (read_answer_taken) begin
        read_answer_ready <= 1'b1;
      end else if (!write_request_seen) begin
        read_answer_ready <= 1'b0;
      end
    end
  end

  always_ff @(posedge read_free_clk) begin
    if (read_answers) begin
      read_answer <= from_gray(write_copy);
    end
  end

  // wake for a write, a sample reset or a realignment request
  logic toggle_seen;
  logic toggle_prior;

  sync_cell u_toggle_sync (
    .clk   (read_free_clk),
    .rst_n (read_rst_n),
    .d     (write_toggle),
    .q     (toggle_seen)
  );

  always_ff @(posedge read_free_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      toggle_prior <= 1'b0;
    end else begin
      toggle_prior <= toggle_seen;
    end
  end

  // one pulse for each sample reset
  logic write_reset_level;
  logic write_reset_prior;

  sync_cell u_write_reset_sync (
    .clk   (read_free_clk),
    .rst_n (read_rst_n),
    .d     (~write_reset_flag_n),
    .q     (write_reset_level)
  );

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      write_reset_prior <= 1'b0;
    end else begin
      write_reset_prior <= write_reset_level;
    end
  end

  assign write_reset_seen = write_reset_level & ~write_reset_prior;
  assign read_wake = (toggle_seen ^ toggle_prior) | write_request_seen | write_reset_level;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_idle <= 1'b0;
    end else begin
      read_idle <= read_aligned & empty & ~read_answer_ready & ~write_request_seen & ~write_reset_level & ~write_reset_seen &
                   ~read_step & ~read_adopt_pending;
    end
  end

endmodule
