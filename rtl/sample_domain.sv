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
  logic         holding_free;
  logic         take_entry;
  logic         load_entry;
  logic         load_flag;
  logic         load_marker;
  logic [3:0]   entry_flags;
  logic [3:0]   marker_flags;

  // An ensemble start is written as a marker entry with no samples, or on the first entry of the ensemble
  // that the FIFO takes, so the core opens the ensemble whatever becomes of its first gate. Up to 255
  // starts wait while the FIFO is full. A start waits for an entry of the previous firing that is still in
  // the filters, because that entry belongs to the older ensemble.
  logic [7:0]   starts;
  logic         entry_ahead;
  logic         in_flight;
  logic         behind;
  logic         carrier;
  logic         start_taken;
  logic         start_effective;
  logic         flag_pending;
  logic         dropped;

  assign entry_complete = &beam_out_valid;
  assign entry_ahead = (in_flight | (sequenced_valid & sequenced_decimate)) & ~entry_complete;
  assign carrier = ~behind & (starts != 8'd0);
  assign holding_free = ~write_valid | write_ready;
  assign take_entry = holding_free & ((starts == 8'd0) | ((starts == 8'd1) & (behind | ~flag_pending)));
  assign load_entry = entry_complete & take_entry;
  assign load_flag = flag_pending & holding_free & ~load_entry;
  assign load_marker = carrier & holding_free & ~load_entry & ~flag_pending;
  assign start_taken = load_marker | (load_entry & carrier);
  assign start_effective = (activate & ~entry_ahead) | (behind & entry_complete);

  assign entry_flags = {4{entry_incomplete | dropped}};
  assign marker_flags = load_flag ? 4'hf : {4{dropped}};
  assign entry_head = load_entry ? {entry_length, entry_flags, 1'b0, carrier, entry_tag, entry_firing, entry_gate}
                                 : {active_length, marker_flags, 1'b1, load_marker, active_number, 4'd0, 7'd0};

  assign entry = {entry_head, beam_i[3], beam_q[3], beam_i[2], beam_q[2], beam_i[1], beam_q[1], beam_i[0], beam_q[0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      starts <= 8'd0;
      in_flight <= 1'b0;
      behind <= 1'b0;
      flag_pending <= 1'b0;
      dropped <= 1'b0;
    end else begin
      if (load_entry | load_flag | load_marker) begin
        write_valid <= 1'b1;
      end else if (write_ready) begin
        write_valid <= 1'b0;
      end

      if (activate & ~start_taken & (starts != 8'd255)) begin
        starts <= starts + 8'd1;
      end else if (~activate & start_taken) begin
        starts <= starts - 8'd1;
      end
      in_flight <= entry_ahead;
      behind <= (behind | (activate & entry_ahead)) & ~entry_complete;

      // a firing start after the last firing flags the ensemble once its own start has been written
      if (firing_extra & (starts == 8'd0)) begin
        flag_pending <= 1'b1;
      end else if (load_flag) begin
        flag_pending <= 1'b0;
      end

      if (start_effective) begin
        dropped <= 1'b0;
      end else if (entry_complete & ~take_entry) begin
        dropped <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_entry | load_flag | load_marker) begin
      write_data <= entry;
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
