module output_fifo (
  input  logic test_mode,
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write_free_clk,
  input  logic        write_rst_pin_n,
  input  logic        write_valid,
  output logic        write_ready,
  input  logic [31:0] write_data,
  input  logic        write_first,
  output logic        write_idle,
  output logic        write_wake,
  output logic [7:0]  lost_frames,

  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        read_free_clk,
  input  logic        read_rst_pin_n,
  output logic        read_valid,
  input  logic        read_ready,
  input  logic        read_taken,
  output logic [31:0] read_data,
  output logic        close_frame,
  input  logic        close_done,
  output logic        read_idle,
  output logic        read_wake
);

  localparam logic [10:0] FRAME_ENTRIES = 11'd1539;
  localparam int QUEUE_DEPTH = 4;

  function automatic logic [10:0] to_gray(input logic [10:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [10:0] to_binary(input logic [10:0] gray);
    logic [10:0] value;
    value[10] = gray[10];
    for (int i = 9; i >= 0; i--) begin
      value[i] = value[i + 1] ^ gray[i];
    end
    return value;
  endfunction

  // crossing signals
  logic [10:0] write_published;
  logic [10:0] read_published;
  logic        core_request;
  logic        core_answer;
  logic        core_aligned;
  logic [10:0] core_answer_pointer;
  logic [10:0] core_answer_position;
  logic        link_request;
  logic        link_answer;
  logic        link_aligned;
  logic [10:0] link_answer_pointer;

  // macros
  logic [1:0]  macro_write_enable;
  logic [8:0]  macro_write_address;
  logic [31:0] macro_write_data;
  logic [1:0]  macro_read_enable;
  logic [8:0]  macro_read_address;
  logic [31:0] macro_read_data [2];

  for (genvar m = 0; m < 2; m++) begin : g_macro
    sram_2p_512x32 u_sram (
      .write_clk     (write_clk),
      .write_enable  (macro_write_enable[m]),
      .write_address (macro_write_address),
      .write_data    (macro_write_data),
      .read_clk      (read_clk),
      .read_enable   (macro_read_enable[m]),
      .read_address  (macro_read_address),
      .read_data     (macro_read_data[m])
    );
  end

  // core side: link reset flag
  logic link_reset_n;
  logic link_reset_pending;
  logic link_reset_pending_seen;
  logic link_aligned_seen;
  logic link_aligned_last;
  logic read_freeze;

  reset_sync u_link_reset_flag (
    .clk       (write_free_clk),
    .rst_pin_n (read_rst_pin_n),
    .test_mode (test_mode),
    .rst_n     (link_reset_n)
  );

  // the flag holds until the link has realigned, even across a reset of the link alone
  always_ff @(posedge write_free_clk or negedge link_reset_n) begin
    if (!link_reset_n) begin
      link_reset_pending <= 1'b1;
    end else if (link_aligned_seen && !link_aligned_last) begin
      link_reset_pending <= 1'b0;
    end
  end

  sync_cell u_link_aligned_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (link_aligned),
    .q     (link_aligned_seen)
  );

  // the flag rises at once on a link reset, so the clock controller reads it through a synchronizer
  sync_cell u_link_reset_pending_sync (
    .clk   (write_free_clk),
    .rst_n (write_rst_n),
    .d     (link_reset_pending),
    .q     (link_reset_pending_seen)
  );

  assign write_wake = link_reset_pending_seen;

  // core side: read pointer copy
  logic [10:0] read_gray_seen;
  logic [10:0] read_copy_gray;
  logic [10:0] read_copy_binary;

  for (genvar i = 0; i < 11; i++) begin : g_read_pointer_sync
    sync_cell u_sync (
      .clk   (write_clk),
      .rst_n (write_rst_n),
      .d     (read_published[i]),
      .q     (read_gray_seen[i])
    );
  end

  // core side: realignment handshakes
  logic link_request_seen;
  logic link_answer_seen;
  logic core_adopted;

  sync_cell u_link_request_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (link_request),
    .q     (link_request_seen)
  );

  sync_cell u_link_answer_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (link_answer),
    .q     (link_answer_seen)
  );

  // The link's published pointer holds through a link reset and moves only when
  // the link adopts the answer, so the copy is frozen just for the exchange. It
  // then counts every entry that the link released before its reset.
  assign read_freeze = link_request_seen | core_answer;

  // core side: pointers
  logic [10:0] write_binary;
  logic [10:0] write_gray;
  logic [10:0] frame_position;
  logic [10:0] frame_position_next;
  logic [10:0] outstanding;
  logic        write_full;
  logic        write_fire;
  logic        adopt_write;
  logic        stage_valid;
  logic [31:0] stage_data;
  logic        issue_valid;
  logic [31:0] issue_data;
  logic [10:0] issue_pointer;
  logic        write_adopt_pending;

  assign write_full = (write_binary[10] != read_copy_binary[10]) && (write_binary[9:0] == read_copy_binary[9:0]);
  // Writes wait while a link request is not yet answered, so that the answer is captured with no write in the
  // issue pipeline and the published pointer already counts every entry before the answer.
  assign write_ready = core_aligned & ~write_full & ~(link_request_seen & ~core_answer);
  assign write_fire = write_valid & write_ready;
  assign adopt_write = core_request & link_answer_seen & ~core_adopted;

  always_comb begin
    if (write_first) begin
      frame_position_next = 11'd1;
    end else if (frame_position == FRAME_ENTRIES - 11'd1) begin
      frame_position_next = 11'd0;
    end else begin
      frame_position_next = frame_position + 11'd1;
    end
  end

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= 11'd0;
      write_gray <= 11'd0;
      frame_position <= 11'd0;
    end else if (adopt_write) begin
      write_binary <= link_answer_pointer;
      write_gray <= to_gray(link_answer_pointer);
    end else if (write_fire) begin
      write_binary <= write_binary + 11'd1;
      write_gray <= to_gray(write_binary + 11'd1);
      frame_position <= frame_position_next;
    end
  end

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      read_copy_gray <= 11'd0;
      read_copy_binary <= 11'd0;
    end else begin
      if (!read_freeze) begin
        read_copy_gray <= read_gray_seen;
      end
      read_copy_binary <= to_binary(read_copy_gray);
    end
  end

  // A write reaches the macro through registers without reset, so that a core reset leaves the macro inputs and
  // the link's view of the pointer stable. The accepted word is staged, and one register decides an edge later
  // whether it is issued: a core reset that meets the staging edge has cleared core_aligned by then, so a word
  // that the reset may have split is never issued. The issued word, the issue pointer that addresses the macro
  // and counts from itself, the macro pins and the published pointer then take their next state only from
  // registers that a core reset does not clear, so a reset that meets any later edge finds each capture whole.
  // The adoption of the link's answer is decided by one register and applied an edge later from the held answer.
  // The pointer is published one cycle after the pins are set, when the macro takes the write.
  always_ff @(posedge write_clk) begin
    stage_valid <= write_fire;
    issue_valid <= stage_valid & core_aligned;
    write_adopt_pending <= adopt_write;
  end

  always_ff @(posedge write_clk) begin
    if (write_fire) begin
      stage_data <= write_data;
    end
  end

  always_ff @(posedge write_clk) begin
    if (stage_valid) begin
      issue_data <= stage_data;
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_adopt_pending) begin
      issue_pointer <= link_answer_pointer;
    end else if (issue_valid) begin
      issue_pointer <= issue_pointer + 11'd1;
    end
  end

  always_ff @(posedge write_clk) begin
    macro_write_enable[0] <= issue_valid & ~issue_pointer[0];
    macro_write_enable[1] <= issue_valid & issue_pointer[0];
    if (issue_valid) begin
      macro_write_address <= issue_pointer[9:1];
      macro_write_data <= issue_data;
    end
    write_published <= to_gray(issue_pointer);
  end

  // core side: own realignment after a core reset
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      core_request <= 1'b0;
      core_adopted <= 1'b0;
      core_aligned <= 1'b0;
    end else begin
      if (!core_aligned && !core_adopted && !core_request) begin
        core_request <= 1'b1;
      end
      if (adopt_write) begin
        core_adopted <= 1'b1;
      end
      if (core_adopted && core_request) begin
        core_request <= 1'b0;
      end
      if (core_adopted && !core_request && !link_answer_seen) begin
        core_aligned <= 1'b1;
      end
    end
  end

  // core side: answer to the link after a link reset
  // The answer is captured at one edge and offered at the next, so a core reset that meets the capture has cleared
  // the offer before it could rise, and a captured answer changes only while no offer stands.
  logic answer_start;
  logic core_answer_taken;

  assign answer_start = link_request_seen & ~core_answer & ~core_answer_taken & ~stage_valid & ~issue_valid;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      core_answer_taken <= 1'b0;
      core_answer <= 1'b0;
    end else begin
      core_answer_taken <= answer_start;
      if (core_answer_taken) begin
        core_answer <= 1'b1;
      end else if (!link_request_seen) begin
        core_answer <= 1'b0;
      end
    end
  end

  // core side: frames lost on the link
  // The link releases an entry once the cable has taken its second word, so the entries between the read
  // copy and the write pointer are the ones that a link reset loses. A frame is counted once, when the
  // first answer finds it cut, and the count restarts once the status word of the newest header has been
  // released.
  logic       frame_open;
  logic       status_sent;
  logic       status_pending;
  logic       newest_counted;
  logic       older_counted;
  logic       newest_cut;
  logic       older_cut;
  logic [7:0] lost_base;
  logic [8:0] lost_sum;

  assign outstanding = write_binary - read_copy_binary;
  assign frame_open = frame_position != 11'd0;
  assign status_sent = ~frame_open | ({1'b0, outstanding} + 12'd2 <= {1'b0, frame_position});
  assign newest_cut = core_adopted & ~newest_counted & (frame_open | (outstanding != 11'd0));
  assign older_cut = core_adopted & ~older_counted & frame_open & (outstanding > frame_position);
  assign lost_base = (status_pending & status_sent) ? 8'd0 : lost_frames;
  assign lost_sum = {1'b0, lost_base} + {8'd0, newest_cut} + {8'd0, older_cut};

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      lost_frames <= 8'd0;
      status_pending <= 1'b0;
      newest_counted <= 1'b0;
      older_counted <= 1'b0;
    end else begin
      if (answer_start) begin
        lost_frames <= lost_sum[8] ? 8'hff : lost_sum[7:0];
        status_pending <= 1'b0;
      end else if (status_pending && status_sent) begin
        lost_frames <= 8'd0;
        status_pending <= 1'b0;
      end

      // a new header makes the newest frame the older one
      if (write_fire && write_first) begin
        older_counted <= newest_counted | (answer_start & newest_cut);
        newest_counted <= 1'b0;
      end else begin
        if (answer_start && newest_cut) begin
          newest_counted <= 1'b1;
        end
        if (answer_start && older_cut) begin
          older_counted <= 1'b1;
        end
      end
      // the link drops a counted frame from the answer point on, so its status word never reaches the cable
      if (write_fire && !write_first && frame_position == 11'd1) begin
        status_pending <= ~newest_counted & ~(answer_start & newest_cut);
      end
    end
  end

  // answer data is held while core_answer is high, and a reset must not change it under the reader
  always_ff @(posedge write_clk) begin
    if (answer_start) begin
      core_answer_pointer <= write_binary;
      core_answer_position <= frame_position;
    end
  end

  assign write_idle = core_aligned & ~link_reset_pending_seen & ~core_answer & ~link_request_seen & ~stage_valid & ~issue_valid &
                      (macro_write_enable == 2'b00);

  // link side: core reset flag
  logic core_reset_n;
  logic core_reset_pending;
  logic core_aligned_seen;
  logic core_aligned_last;
  logic write_freeze_clear;
  logic write_freeze;

  reset_sync u_core_reset_flag (
    .clk       (read_free_clk),
    .rst_pin_n (write_rst_pin_n),
    .test_mode (test_mode),
    .rst_n     (core_reset_n)
  );

  always_ff @(posedge read_free_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      core_reset_pending <= 1'b1;
    end else if (core_aligned_seen && !core_aligned_last) begin
      core_reset_pending <= 1'b0;
    end
  end

  sync_cell u_core_aligned_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (core_aligned),
    .q     (core_aligned_seen)
  );

  // Inverted so that the copy is frozen from a link reset until the flag is seen
  // low. The core's published pointer is not valid before its first realignment.
  // The flag rises at once on a core reset, so the clock controller and the link
  // read it only through this synchronizer, which runs on the ungated clock.
  sync_cell u_write_freeze_sync (
    .clk   (read_free_clk),
    .rst_n (read_rst_n),
    .d     (~core_reset_pending),
    .q     (write_freeze_clear)
  );

  assign write_freeze = ~write_freeze_clear;
  assign read_wake = ~write_freeze_clear;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      link_aligned_last <= 1'b0;
    end else begin
      link_aligned_last <= link_aligned_seen;
    end
  end

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      core_aligned_last <= 1'b0;
    end else begin
      core_aligned_last <= core_aligned_seen;
    end
  end

  // link side: write pointer copy
  logic [10:0] write_gray_seen;
  logic [10:0] write_copy_gray;
  logic [10:0] write_copy_binary;

  for (genvar i = 0; i < 11; i++) begin : g_write_pointer_sync
    sync_cell u_sync (
      .clk   (read_clk),
      .rst_n (read_rst_n),
      .d     (write_published[i]),
      .q     (write_gray_seen[i])
    );
  end

  // link side: realignment handshakes
  logic core_request_seen;
  logic core_answer_seen;
  logic link_adopted;
  logic adopt_read;

  sync_cell u_core_request_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (core_request),
    .q     (core_request_seen)
  );

  sync_cell u_core_answer_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (core_answer),
    .q     (core_answer_seen)
  );

  assign adopt_read = link_request & core_answer_seen & ~link_adopted;

  // link side: fetch pipeline and queue
  logic [10:0] fetch_address;
  logic        release_step;
  logic        read_adopt_pending;
  logic [10:0] drop_count;
  logic        fetch_valid;
  logic        fetch_select;
  logic        capture_valid;
  logic        capture_select;
  logic [31:0] queue_data [QUEUE_DEPTH];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic [2:0]  queue_claimed;
  logic        queue_pop;
  logic        drop_entry;
  logic        fetch_start;
  logic        drained;
  logic        link_closing;
  logic [10:0] fetch_limit;

  // a frame left open by a core reset ends at the answered pointer, and its fill goes before later entries
  assign fetch_limit = link_closing ? link_answer_pointer : write_copy_binary;
  assign queue_claimed = queue_count + {2'd0, fetch_valid} + {2'd0, capture_valid};
  assign fetch_start = link_aligned & (fetch_address != fetch_limit) & (queue_claimed < 3'(QUEUE_DEPTH));
  assign read_valid = (queue_count != 3'd0) & (drop_count == 11'd0);
  assign read_data = queue_data[queue_head];
  assign drop_entry = (queue_count != 3'd0) & (drop_count != 11'd0);
  assign queue_pop = (read_valid & read_ready) | drop_entry;
  assign drained = (queue_count == 3'd0) & ~fetch_valid & ~capture_valid & (fetch_address == fetch_limit);

  always_ff @(posedge read_clk) begin
    macro_read_enable[0] <= fetch_start & ~fetch_address[0];
    macro_read_enable[1] <= fetch_start & fetch_address[0];
    if (fetch_start) begin
      macro_read_address <= fetch_address[9:1];
    end
    if (capture_valid) begin
      queue_data[queue_tail] <= macro_read_data[capture_select];
    end
  end

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      fetch_valid <= 1'b0;
      fetch_select <= 1'b0;
      capture_valid <= 1'b0;
      capture_select <= 1'b0;
    end else begin
      fetch_valid <= fetch_start;
      fetch_select <= fetch_address[0];
      capture_valid <= fetch_valid;
      capture_select <= fetch_select;
    end
  end

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (capture_valid) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + {2'd0, capture_valid} - {2'd0, queue_pop};
    end
  end

  // link side: answer to the core after a core reset
  // The core is answered with the frozen pointer at once, so a stopped link needs its clock only for the
  // exchange. The close waits for the entries before that pointer and, like any word, for the stop. The answer
  // is captured at one edge and offered at the next, so a link reset that meets the capture has cleared the offer
  // before it could rise, and a captured answer changes only while no offer stands.
  logic answer_core;
  logic link_answer_taken;

  assign answer_core = ~link_answer & ~link_answer_taken & ~link_closing & core_request_seen & link_aligned;
  assign close_frame = link_closing & (read_valid | drained);

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      link_closing <= 1'b0;
      link_answer_taken <= 1'b0;
      link_answer <= 1'b0;
    end else begin
      link_answer_taken <= answer_core;
      if (answer_core) begin
        link_closing <= 1'b1;
      end
      if (link_answer_taken) begin
        link_answer <= 1'b1;
      end
      if (link_closing && close_done) begin
        link_closing <= 1'b0;
      end
      if (link_answer && !core_request_seen) begin
        link_answer <= 1'b0;
      end
    end
  end

  always_ff @(posedge read_clk) begin
    if (answer_core) begin
      link_answer_pointer <= write_copy_binary;
    end
  end

  // link side: pointers
  // An entry is released when the cable takes its second word or when it is dropped, never both in one
  // cycle. One register without reset takes each release, and the published pointer counts it from its own
  // value at the next edge, so a link reset right after a release still shows it and a link reset that meets
  // either edge finds the pointer whole. The adoption of the core's answer is decided by one register and
  // applied an edge later from the held answer.
  always_ff @(posedge read_clk) begin
    release_step <= read_taken | drop_entry;
    read_adopt_pending <= adopt_read;
  end

  always_ff @(posedge read_clk) begin
    if (read_adopt_pending) begin
      read_published <= to_gray(core_answer_pointer);
    end else if (release_step) begin
      read_published <= to_gray(to_binary(read_published) + 11'd1);
    end
  end

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      fetch_address <= 11'd0;
      drop_count <= 11'd0;
    end else if (adopt_read) begin
      fetch_address <= core_answer_pointer;
      if (core_answer_position == 11'd0) begin
        drop_count <= 11'd0;
      end else begin
        drop_count <= FRAME_ENTRIES - core_answer_position;
      end
    end else begin
      if (fetch_start) begin
        fetch_address <= fetch_address + 11'd1;
      end
      if (link_closing && close_done) begin
        drop_count <= 11'd0;
      end else if (drop_entry) begin
        drop_count <= drop_count - 11'd1;
      end
    end
  end

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      write_copy_gray <= 11'd0;
      write_copy_binary <= 11'd0;
    end else if (adopt_read) begin
      write_copy_gray <= to_gray(core_answer_pointer);
      write_copy_binary <= core_answer_pointer;
    end else begin
      if (!write_freeze) begin
        write_copy_gray <= write_gray_seen;
      end
      write_copy_binary <= to_binary(write_copy_gray);
    end
  end

  // link side: own realignment after a link reset
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      link_request <= 1'b0;
      link_adopted <= 1'b0;
      link_aligned <= 1'b0;
    end else begin
      if (!link_aligned && !link_adopted && !link_request) begin
        link_request <= 1'b1;
      end
      if (adopt_read) begin
        link_adopted <= 1'b1;
      end
      if (link_adopted && link_request) begin
        link_request <= 1'b0;
      end
      if (link_adopted && !link_request && !core_answer_seen) begin
        link_aligned <= 1'b1;
      end
    end
  end

  assign read_idle = link_aligned & write_freeze_clear & ~link_answer & ~core_request_seen & ~fetch_valid & ~capture_valid & ~drop_entry &
                     ~release_step & ~read_adopt_pending;

  // no write lands on an unread entry, and no fetch passes the written entries
  write_within_depth: assert property (@(posedge write_clk) disable iff (!write_rst_n) write_fire |-> ((write_binary - read_copy_binary) < 11'd1024));
  fetch_behind_write: assert property (@(posedge read_clk) disable iff (!read_rst_n)
    fetch_start |-> ((write_copy_binary - fetch_address) != 11'd0 && (write_copy_binary - fetch_address) <= 11'd1024));

endmodule
