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
  input  logic         write_taken,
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

  // waiting starts and the close of an ensemble, as the queue below holds them in this cycle
  logic [7:0]   queue_total;
  logic         queue_close;
  logic [7:0]   issue_number;
  logic [3:0]   issue_length;

  assign waiting = (held_start & (queue_total != 8'd0)) ? queue_total - 8'd1 : queue_total;

  assign entry_complete = &beam_out_valid;
  assign entry_last = (entry_firing == entry_length) & (entry_gate == 7'd127) & ~behind & ~activate;
  assign entry_ahead = (in_flight | (sequenced_valid & sequenced_decimate)) & ~entry_complete;
  assign carrier = ~behind & (waiting != 8'd0);
  assign holding_free = ~write_valid | write_ready;
  assign take_entry = holding_free & ((waiting == 8'd0) | ((waiting == 8'd1) & (behind | ~flag_pending)));
  assign load_entry = entry_complete & take_entry;
  assign load_flag = flag_pending & holding_free & ~load_entry;
  assign load_marker = carrier & holding_free & ~load_entry & ~flag_pending;
  assign load_close = queue_close & ~held_close & (waiting == 8'd0) & holding_free & ~load_entry & ~flag_pending;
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
      // the core drops every ensemble that it has not opened, so a held entry goes with the waiting starts
      if (!core_running) begin
        write_valid <= 1'b0;
      end else if (load_entry | load_flag | load_marker | load_close) begin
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
      if (!core_running) begin
        held_last <= 1'b0;
      end else if (load_entry & entry_last) begin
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
  //
  // The sample reset asserts at any point of a cycle, so the queue registers take their next state only
  // from registers that it does not clear. Each event is first taken by one capture register, and the
  // queue applies it one edge later. A reset at the capture edge can then only lose a whole event: a start
  // that gives no frame, or a close or last gate that the reset closes anyway. A start leaves the queue when
  // the FIFO's published pointer has moved past its entry, so the queue follows the one register bit that
  // decided the write.
  logic [7:0]   total;
  logic [7:0]   run_count [4];
  logic [7:0]   run_number [4];
  logic [3:0]   run_length [4];
  logic [1:0]   run_head;
  logic [2:0]   run_used;
  logic         close_pending;
  logic         ensemble_open;

  // captured events
  logic         queue_live;
  logic         event_start;
  logic [7:0]   event_number;
  logic [3:0]   event_length;
  logic         event_drop_last;
  logic         event_reset;
  logic         written_start;
  logic         written_close;
  logic         written_last;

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

  // The start's configuration comes from the sequencer's registers, which the reset clears at an edge, so
  // it is steady whenever a start can be taken.
  always_ff @(posedge clk) begin
    queue_live <= core_running;
    running_prior <= core_running & running_seen;
    event_start <= activate;
    event_number <= start_number;
    event_length <= start_length;
    event_drop_last <= entry_complete & ~take_entry & entry_last;
    event_reset <= reset_begun;
    written_start <= write_data[147];
    written_close <= write_data[148] & ~write_data[147] & (write_data[134:128] == 7'd127);
    written_last <= held_last;
  end

  // queue update
  logic [1:0]   run_tail;
  logic [1:0]   run_next;
  logic         join_tail;
  logic         store;
  logic         store_new;
  logic         release_start;
  logic         head_ends;
  logic [7:0]   queue_count [4];
  logic [7:0]   queue_number [4];
  logic [3:0]   queue_length [4];
  logic [1:0]   queue_head;
  logic [2:0]   queue_used;
  logic         queue_open;
  logic [1:0]   issue_run;

  assign run_tail = run_head + run_used[1:0] - 2'd1;
  assign run_next = run_head + run_used[1:0];
  assign join_tail = (run_used != 3'd0) & (run_number[run_tail] == event_number) & (run_length[run_tail] == event_length);
  assign release_start = write_taken & written_start & (total != 8'd0);
  assign store = event_start & ((total != 8'd255) | release_start) & (join_tail | (run_used != 3'd4));
  assign store_new = store & ~join_tail;
  assign head_ends = release_start & (run_count[run_head] == 8'd1) & ~(store & join_tail & (run_used == 3'd1));

  assign queue_total = queue_live ? total + 8'(store) - 8'(release_start) : 8'd0;
  assign queue_head = queue_live ? run_head + 2'(head_ends) : 2'd0;
  assign queue_used = queue_live ? run_used + 3'(store_new) - 3'(head_ends) : 3'd0;

  // the open ensemble ends at its last gate's write, and a dropped last gate or a reset closes it
  always_comb begin
    queue_close = close_pending;
    queue_open = ensemble_open;
    if (!queue_live) begin
      queue_close = 1'b0;
      queue_open = 1'b0;
    end else if (store) begin
      queue_close = 1'b0;
      queue_open = 1'b1;
    end else if (event_drop_last | (event_reset & ensemble_open)) begin
      queue_close = 1'b1;
      queue_open = 1'b0;
    end else begin
      if (write_taken & written_close) begin
        queue_close = 1'b0;
      end
      if (write_taken & written_last) begin
        queue_open = 1'b0;
      end
    end
  end

  for (genvar r = 0; r < 4; r++) begin : g_run
    logic joined;
    logic released;
    logic opened;

    assign joined = store & join_tail & (run_tail == r[1:0]);
    assign released = release_start & (run_head == r[1:0]);
    assign opened = store_new & (run_next == r[1:0]);

    assign queue_count[r] = !queue_live ? 8'd0 : opened ? 8'd1 : run_count[r] + 8'(joined) - 8'(released);
    assign queue_number[r] = opened ? event_number : run_number[r];
    assign queue_length[r] = opened ? event_length : run_length[r];

    always_ff @(posedge clk) begin
      run_count[r] <= queue_count[r];
      run_number[r] <= queue_number[r];
      run_length[r] <= queue_length[r];
    end
  end

  always_ff @(posedge clk) begin
    total <= queue_total;
    run_head <= queue_head;
    run_used <= queue_used;
    close_pending <= queue_close;
    ensemble_open <= queue_open;
  end

  assign issue_run = (held_start & (queue_count[queue_head] == 8'd1)) ? queue_head + 2'd1 : queue_head;
  assign issue_number = queue_number[issue_run];
  assign issue_length = queue_length[issue_run];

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
