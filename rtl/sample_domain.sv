module sample_domain (
  input  logic         clk,
  input  logic         free_clk,
  input  logic         rst_n,
  input  logic [55:0]  beam_rf,
  input  logic         beam_valid,
  input  logic         beam_firing_start,
  input  logic         beam_ensemble_start,
  input  logic         config_valid,
  input  logic [27:0]  config_data,
  output logic         pending_empty,
  input  logic         core_running,
  output logic         write_valid,
  input  logic         write_ready,
  output logic [156:0] write_data,
  output logic         idle
);

  // input registers
  logic [55:0] input_rf;
  logic        input_valid;
  logic        input_firing_start;
  logic        input_ensemble_start;

  // the input registers run on the ungated clock, so a sample that wakes a stopped domain is kept
  beam_input u_beam_input (
    .clk                 (free_clk),
    .rst_n               (rst_n),
    .beam_rf             (beam_rf),
    .beam_valid          (beam_valid),
    .beam_firing_start   (beam_firing_start),
    .beam_ensemble_start (beam_ensemble_start),
    .rf                  (input_rf),
    .valid               (input_valid),
    .firing_start        (input_firing_start),
    .ensemble_start      (input_ensemble_start)
  );

  // firing and ensemble sequencing
  logic [15:0] increment;
  logic [7:0]  active_number;
  logic [3:0]  active_length;
  logic        activate;
  logic [7:0]  start_number;
  logic [3:0]  start_length;
  logic        firing_extra;
  logic        sequenced_valid;
  logic        sequenced_restart;
  logic        sequenced_decimate;
  logic        sequenced_first;
  logic [55:0] sequenced_rf;
  logic [6:0]  entry_gate;
  logic [3:0]  entry_firing;
  logic [7:0]  entry_tag;
  logic [3:0]  entry_length;
  logic        entry_incomplete;

  firing_sequencer u_sequencer (
    .clk                  (clk),
    .rst_n                (rst_n),
    .valid                (input_valid),
    .firing_start         (input_firing_start),
    .ensemble_start       (input_ensemble_start),
    .rf                   (input_rf),
    .config_valid         (config_valid),
    .config_data          (config_data),
    .pending_empty        (pending_empty),
    .increment            (increment),
    .active_number        (active_number),
    .active_length        (active_length),
    .activate             (activate),
    .start_number         (start_number),
    .start_length         (start_length),
    .firing_extra         (firing_extra),
    .sample_valid         (sequenced_valid),
    .restart              (sequenced_restart),
    .decimate             (sequenced_decimate),
    .first_gate           (sequenced_first),
    .sample_rf            (sequenced_rf),
    .entry_gate           (entry_gate),
    .entry_firing         (entry_firing),
    .entry_tag            (entry_tag),
    .entry_length         (entry_length),
    .entry_incomplete     (entry_incomplete)
  );

  // oscillator, two stages
  logic signed [15:0] sine;
  logic signed [15:0] cosine;

  oscillator u_oscillator (
    .clk       (clk),
    .advance   (sequenced_valid),
    .restart   (sequenced_restart),
    .increment (increment),
    .sine      (sine),
    .cosine    (cosine)
  );

  logic        phase_valid;
  logic        phase_restart;
  logic        phase_decimate;
  logic        phase_first;
  logic [55:0] phase_rf;
  logic        mixer_valid;
  logic        mixer_restart;
  logic        mixer_decimate;
  logic        mixer_first;
  logic [55:0] mixer_rf;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_valid <= 1'b0;
      mixer_valid <= 1'b0;
    end else begin
      phase_valid <= sequenced_valid;
      mixer_valid <= phase_valid;
    end
  end

  always_ff @(posedge clk) begin
    phase_restart <= sequenced_restart;
    phase_decimate <= sequenced_decimate;
    phase_first <= sequenced_first;
    phase_rf <= sequenced_rf;
    mixer_restart <= phase_restart;
    mixer_decimate <= phase_decimate;
    mixer_first <= phase_first;
    mixer_rf <= phase_rf;
  end

  // demodulators
  logic [3:0]  beam_out_valid;
  logic [3:0]  beam_busy;
  logic [15:0] beam_i [4];
  logic [15:0] beam_q [4];

  for (genvar b = 0; b < 4; b++) begin : g_beam
    demodulator u_demodulator (
      .clk          (clk),
      .rst_n        (rst_n),
      .sample_valid (mixer_valid),
      .restart      (mixer_restart),
      .decimate     (mixer_decimate),
      .first_gate   (mixer_first),
      .rf           (mixer_rf[14*b+13:14*b]),
      .sine         (sine),
      .cosine       (cosine),
      .out_valid    (beam_out_valid[b]),
      .out_i        (beam_i[b]),
      .out_q        (beam_q[b]),
      .busy         (beam_busy[b])
    );
  end

  // FIFO write, one entry held while the FIFO is full
  logic [156:0] entry;
  logic [28:0]  entry_head;
  logic         entry_complete;
  logic         entry_last;
  logic         holding_free;
  logic         take_entry;
  logic         load_entry;
  logic         load_flag;
  logic         load_marker;
  logic         load_close;
  logic [3:0]   entry_flags;
  logic [3:0]   marker_flags;
  logic [7:0]   marker_number;
  logic [3:0]   marker_length;

  // An ensemble start is written as a marker entry with no samples, or on the first entry of the ensemble
  // that the FIFO takes, so the core opens the ensemble whatever becomes of its first gate. A start waits for
  // an entry of the previous firing that is still in the filters, because that entry belongs to the older
  // ensemble.
  logic [7:0]   waiting;
  logic         entry_ahead;
  logic         in_flight;
  logic         behind;
  logic         carrier;
  logic         start_effective;
  logic         flag_pending;
  logic         dropped;
  logic         held_last;

  // held entry
  logic         accept;
  logic         held_start;
  logic         held_close;

  assign accept = write_valid & write_ready;
  assign held_start = write_valid & write_data[147];
  assign held_close = write_valid & write_data[148] & ~write_data[147] & (write_data[134:128] == 7'd127);

  // waiting starts and the close of an ensemble, kept through a sample reset
  logic [7:0]   total;
  logic         close_pending;
  logic [7:0]   issue_number;
  logic [3:0]   issue_length;

  assign waiting = (held_start & (total != 8'd0)) ? total - 8'd1 : total;

  assign entry_complete = &beam_out_valid;
  assign entry_last = (entry_firing == entry_length) & (entry_gate == 7'd127) & ~behind & ~activate;
  assign entry_ahead = (in_flight | (sequenced_valid & sequenced_decimate)) & ~entry_complete;
  assign carrier = ~behind & (waiting != 8'd0);
  assign holding_free = ~write_valid | write_ready;
  assign take_entry = holding_free & ((waiting == 8'd0) | ((waiting == 8'd1) & (behind | ~flag_pending)));
  assign load_entry = entry_complete & take_entry;
  assign load_flag = flag_pending & holding_free & ~load_entry;
  assign load_marker = carrier & holding_free & ~load_entry & ~flag_pending;
  assign load_close = close_pending & ~held_close & (waiting == 8'd0) & holding_free & ~load_entry & ~flag_pending;
  assign start_effective = (activate & ~entry_ahead) | (behind & entry_complete);

  // A marker with gate 127 and no start closes the open ensemble, whose last gates will never come.
  assign entry_flags = {4{entry_incomplete | dropped}};
  assign marker_flags = (load_flag | load_close) ? 4'hf : {4{dropped}};
  assign marker_number = load_marker ? issue_number : active_number;
  assign marker_length = load_marker ? issue_length : active_length;
  assign entry_head = load_entry ? {entry_length, entry_flags, 1'b0, carrier, entry_tag, entry_firing, entry_gate}
                                 : {marker_length, marker_flags, 1'b1, load_marker, marker_number, 4'd0, {7{load_close}}};

  assign entry = {entry_head, beam_i[3], beam_q[3], beam_i[2], beam_q[2], beam_i[1], beam_q[1], beam_i[0], beam_q[0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      in_flight <= 1'b0;
      behind <= 1'b0;
      flag_pending <= 1'b0;
      dropped <= 1'b0;
      held_last <= 1'b0;
    end else begin
      if (load_entry | load_flag | load_marker | load_close) begin
        write_valid <= 1'b1;
      end else if (write_ready) begin
        write_valid <= 1'b0;
      end

      in_flight <= entry_ahead;
      behind <= (behind | (activate & entry_ahead)) & ~entry_complete;

      // a firing start after the last firing flags the ensemble once its own start has been written
      if (firing_extra & (waiting == 8'd0)) begin
        flag_pending <= 1'b1;
      end else if (load_flag) begin
        flag_pending <= 1'b0;
      end

      if (start_effective) begin
        dropped <= 1'b0;
      end else if (entry_complete & ~take_entry) begin
        dropped <= 1'b1;
      end

      // the newest ensemble's last gate in the holding register
      if (load_entry & entry_last) begin
        held_last <= 1'b1;
      end else if (accept | activate) begin
        held_last <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_entry | load_flag | load_marker | load_close) begin
      write_data <= entry;
    end
  end

  // Waiting starts are queued in runs of one configuration and leave the queue when the FIFO takes their
  // entry. The queue and the open-ensemble state have no sample reset, so a start that has not reached the
  // FIFO still gives a frame, and an ensemble cut by the reset is closed by a marker. A core reset clears
  // them through a synchronizer, since the core drops every ensemble that it has not opened.
  logic [7:0]   run_count [4];
  logic [7:0]   run_number [4];
  logic [3:0]   run_length [4];
  logic [1:0]   run_head;
  logic [2:0]   run_used;
  logic [1:0]   run_tail;
  logic [1:0]   run_next;
  logic [1:0]   issue_run;
  logic         join_tail;
  logic         store;
  logic         store_new;
  logic         release_start;
  logic         head_ends;
  logic         ensemble_open;

  assign run_tail = run_head + run_used[1:0] - 2'd1;
  assign run_next = run_head + run_used[1:0];
  assign join_tail = (run_used != 3'd0) & (run_number[run_tail] == start_number) & (run_length[run_tail] == start_length);
  assign store = activate & ((total != 8'd255) | release_start) & (join_tail | (run_used != 3'd4));
  assign store_new = store & ~join_tail;
  assign release_start = accept & write_data[147] & (total != 8'd0);
  assign head_ends = release_start & (run_count[run_head] == 8'd1) & ~(store & join_tail & (run_used == 3'd1));
  assign issue_run = (held_start & (run_count[run_head] == 8'd1)) ? run_head + 2'd1 : run_head;
  assign issue_number = run_number[issue_run];
  assign issue_length = run_length[issue_run];

  // sample reset seen from the queue
  logic running;
  logic running_seen;
  logic running_prior;
  logic reset_begun;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  sync_cell u_running_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (running),
    .q     (running_seen)
  );

  assign reset_begun = running_prior & ~running_seen;

  always_ff @(posedge clk) begin
    if (!core_running) begin
      running_prior <= 1'b0;
      total <= 8'd0;
      run_head <= 2'd0;
      run_used <= 3'd0;
      close_pending <= 1'b0;
      ensemble_open <= 1'b0;
    end else begin
      running_prior <= running_seen;
      total <= total + 8'(store) - 8'(release_start);
      run_head <= run_head + 2'(head_ends);
      run_used <= run_used + 3'(store_new) - 3'(head_ends);

      // the open ensemble ends at its last gate's write, and a dropped last gate or a reset closes it
      if (store) begin
        close_pending <= 1'b0;
        ensemble_open <= 1'b1;
      end else if ((entry_complete & ~take_entry & entry_last) | (reset_begun & ensemble_open)) begin
        close_pending <= 1'b1;
        ensemble_open <= 1'b0;
      end else begin
        if (accept & held_close) begin
          close_pending <= 1'b0;
        end
        if (accept & held_last) begin
          ensemble_open <= 1'b0;
        end
      end
    end
  end

  for (genvar r = 0; r < 4; r++) begin : g_run
    logic joined;
    logic released;

    assign joined = store & join_tail & (run_tail == r[1:0]);
    assign released = release_start & (run_head == r[1:0]);

    always_ff @(posedge clk) begin
      if (!core_running) begin
        run_count[r] <= 8'd0;
      end else if (store_new & (run_next == r[1:0])) begin
        run_count[r] <= 8'd1;
        run_number[r] <= start_number;
        run_length[r] <= start_length;
      end else begin
        run_count[r] <= run_count[r] + 8'(joined) - 8'(released);
      end
    end
  end

  // idle, registered for the clock control
  logic active;

  assign active = input_valid | sequenced_valid | phase_valid | mixer_valid | (|beam_busy) | write_valid | config_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= ~active;
    end
  end

endmodule
