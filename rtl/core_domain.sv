module core_domain #(
  parameter int ENGINES = 4,
  parameter int ENTRY_WIDTH = 157,
  parameter int CONFIG_WIDTH = 1043
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    config_valid,
  input  logic [CONFIG_WIDTH-1:0] config_data,
  output logic                    bank_free,

  input  logic                    input_valid,
  output logic                    input_ready,
  input  logic [ENTRY_WIDTH-1:0]  input_data,
  input  logic                    sample_reset_seen,

  output logic                    output_valid,
  input  logic                    output_ready,
  output logic [31:0]             output_data,
  output logic                    output_first,
  input  logic [7:0]              link_lost_frames,

  output logic                    idle
);

  localparam int TAG_WIDTH = 16;

  // ensembles and configuration banks
  logic         config_write;
  logic         config_bank;
  logic         write;
  logic [3:0]   write_firing;
  logic [6:0]   write_gate;
  logic [127:0] write_samples;
  logic         write_pending;
  logic         write_pending_macro;
  logic [7:0]   read_busy;
  logic [1:0]   read_busy_any;
  logic [1:0]   slot_active;
  logic [7:0]   slot_ready_limit [2];
  logic [1:0]   slot_bank;
  logic [3:0]   slot_flags [2];
  logic [1:0]   slot_missing;
  logic         write_slot;
  logic [7:0]   write_limit;
  logic         slot_release;
  logic         slot_release_index;
  logic         dispatch_slot;
  logic         late_incomplete;
  logic [7:0]   bank_number [2];
  logic [3:0]   bank_last_firing [2];
  logic [2:0]   bank_bases [2];
  logic         load_done;
  logic         load_bank;
  logic         record_done;
  logic         record_bank;
  logic         tracker_idle;

  assign read_busy_any[0] = read_busy[0] | read_busy[2] | read_busy[4] | read_busy[6];
  assign read_busy_any[1] = read_busy[1] | read_busy[3] | read_busy[5] | read_busy[7];

  ensemble_tracker #(.ENTRY_WIDTH(ENTRY_WIDTH)) u_tracker (
    .clk                 (clk),
    .rst_n               (rst_n),
    .input_valid         (input_valid),
    .input_ready         (input_ready),
    .input_data          (input_data),
    .sample_reset_seen   (sample_reset_seen),
    .config_valid        (config_valid),
    .config_fields       (config_data[18:0]),
    .config_write        (config_write),
    .config_bank         (config_bank),
    .bank_free           (bank_free),
    .write               (write),
    .write_firing        (write_firing),
    .write_gate          (write_gate),
    .write_samples       (write_samples),
    .read_busy           (read_busy_any),
    .write_pending       (write_pending),
    .write_pending_macro (write_pending_macro),
    .slot_active         (slot_active),
    .slot_ready_limit    (slot_ready_limit),
    .slot_bank           (slot_bank),
    .slot_flags          (slot_flags),
    .slot_missing        (slot_missing),
    .write_slot          (write_slot),
    .write_limit         (write_limit),
    .slot_release        (slot_release),
    .slot_release_index  (slot_release_index),
    .dispatch_slot       (dispatch_slot),
    .late_incomplete     (late_incomplete),
    .bank_number         (bank_number),
    .bank_last_firing    (bank_last_firing),
    .bank_bases          (bank_bases),
    .gate_loaded         (load_done),
    .gate_loaded_bank    (load_bank),
    .record_done         (record_done),
    .record_bank         (record_bank),
    .idle                (tracker_idle)
  );

  // ensemble memories, one for each beam
  logic [3:0]  read;
  logic [2:0]  read_word;
  logic [6:0]  read_gate;
  logic [63:0] read_data [4];

  for (genvar b = 0; b < 4; b++) begin : g_beam
    ensemble_memory u_memory (
      .clk          (clk),
      .rst_n        (rst_n),
      .write        (write),
      .write_firing (write_firing),
      .write_gate   (write_gate),
      .write_sample (write_samples[32*b +: 32]),
      .read         (read[b]),
      .read_word    (read_word),
      .read_gate    (read_gate),
      .read_busy    (read_busy[2*b +: 2]),
      .read_data    (read_data[b])
    );
  end

  // dispatch to the engines
  logic [ENGINES-1:0]   engine_free;
  logic                 load_valid;
  logic [2:0]           load_engine;
  logic [2:0]           load_word;
  logic [63:0]          load_data;
  logic [TAG_WIDTH-1:0] load_tag;
  logic                 result_valid;
  logic                 result_ready;
  logic [29:0]          result_r0;
  logic                 result_saturated;
  logic [31:0]          result_r1_real;
  logic [31:0]          result_r1_imag;
  logic [TAG_WIDTH-1:0] result_tag;
  logic                 engines_busy;
  logic                 open_valid;
  logic                 open_take;
  logic [7:0]           open_number;
  logic [3:0]           open_last_firing;
  logic [2:0]           open_bases;
  logic [3:0]           open_flags;
  logic                 open_missing;
  logic                 dispatcher_idle;

  dispatcher #(.ENGINES(ENGINES), .TAG_WIDTH(TAG_WIDTH)) u_dispatcher (
    .clk                 (clk),
    .rst_n               (rst_n),
    .slot_active         (slot_active),
    .slot_ready_limit    (slot_ready_limit),
    .slot_bank           (slot_bank),
    .slot_flags          (slot_flags),
    .slot_missing        (slot_missing),
    .write_slot          (write_slot),
    .write_limit         (write_limit),
    .slot_release        (slot_release),
    .slot_release_index  (slot_release_index),
    .dispatch_slot       (dispatch_slot),
    .bank_number         (bank_number),
    .bank_last_firing    (bank_last_firing),
    .bank_bases          (bank_bases),
    .write_pending       (write_pending),
    .write_pending_macro (write_pending_macro),
    .read_busy           (read_busy),
    .read                (read),
    .read_word           (read_word),
    .read_gate           (read_gate),
    .read_data           (read_data),
    .engine_free         (engine_free),
    .load_valid          (load_valid),
    .load_engine         (load_engine),
    .load_word           (load_word),
    .load_data           (load_data),
    .load_done           (load_done),
    .load_tag            (load_tag),
    .load_bank           (load_bank),
    .result_taken        (result_valid & result_ready),
    .open_valid          (open_valid),
    .open_take           (open_take),
    .open_number         (open_number),
    .open_last_firing    (open_last_firing),
    .open_bases          (open_bases),
    .open_flags          (open_flags),
    .open_missing        (open_missing),
    .idle                (dispatcher_idle)
  );

  engine_array #(.ENGINES(ENGINES), .CONFIG_WIDTH(CONFIG_WIDTH), .TAG_WIDTH(TAG_WIDTH)) u_engines (
    .clk              (clk),
    .rst_n            (rst_n),
    .config_write     (config_write),
    .config_bank      (config_bank),
    .config_data      (config_data),
    .engine_free      (engine_free),
    .load_valid       (load_valid),
    .load_engine      (load_engine),
    .load_word        (load_word),
    .load_data        (load_data),
    .load_done        (load_done),
    .load_tag         (load_tag),
    .load_bank        (load_bank),
    .result_valid     (result_valid),
    .result_ready     (result_ready),
    .result_r0        (result_r0),
    .result_saturated (result_saturated),
    .result_r1_real   (result_r1_real),
    .result_r1_imag   (result_r1_imag),
    .result_tag       (result_tag),
    .busy             (engines_busy)
  );

  // frames into the output FIFO
  logic packer_idle;

  packer #(.TAG_WIDTH(TAG_WIDTH)) u_packer (
    .clk              (clk),
    .rst_n            (rst_n),
    .open_valid       (open_valid),
    .open_take        (open_take),
    .open_number      (open_number),
    .open_last_firing (open_last_firing),
    .open_bases       (open_bases),
    .open_flags       (open_flags),
    .open_missing     (open_missing),
    .late_incomplete  (late_incomplete),
    .result_valid     (result_valid),
    .result_ready     (result_ready),
    .result_r0        (result_r0),
    .result_saturated (result_saturated),
    .result_r1_real   (result_r1_real),
    .result_r1_imag   (result_r1_imag),
    .result_tag       (result_tag),
    .output_valid     (output_valid),
    .output_ready     (output_ready),
    .output_data      (output_data),
    .output_first     (output_first),
    .link_lost_frames (link_lost_frames),
    .record_done      (record_done),
    .record_bank      (record_bank),
    .idle             (packer_idle)
  );

  // idle is registered, and a waiting input entry clears it at once because
  // an entry popped in the last cycle is not yet in the registered state
  logic idle_state;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_state <= 1'b0;
    end else begin
      idle_state <= tracker_idle & dispatcher_idle & !engines_busy & packer_idle & !input_valid & !sample_reset_seen;
    end
  end

  assign idle = idle_state & !input_valid;

endmodule
