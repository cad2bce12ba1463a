module tambourin #(
  parameter int ENGINES = 3
) (
  input  logic        cclk,
  input  logic        cclk_rst_n,
  input  logic        stop_cclk_req,
  output logic        stop_cclk_ack,

  input  logic        sclk,
  input  logic        sclk_rst_n,
  input  logic        stop_sclk_req,
  output logic        stop_sclk_ack,
  input  logic [55:0] beam_rf,
  input  logic        beam_valid,
  input  logic        beam_firing_start,
  input  logic        beam_ensemble_start,

  input  logic        lclk,
  input  logic        lclk_rst_n,
  input  logic        stop_lclk_req,
  output logic        stop_lclk_ack,
  output logic [15:0] cable_data,
  output logic        cable_valid,
  input  logic        cable_ready,

  input  logic        pclk,
  input  logic        pclk_rst_n,
  input  logic        stop_pclk_req,
  output logic        stop_pclk_ack,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic [15:0] reg_rdata,
  output logic        reg_ack,
  output logic        reg_error,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int ENTRY_WIDTH = 157;
  localparam int SAMPLE_CONFIG_WIDTH = 28;
  localparam int CORE_CONFIG_WIDTH = 1043;

  // gated clocks and synchronized resets
  logic core_clk;
  logic core_rst_n;
  logic core_idle;
  logic core_wake;
  logic core_stop_pending;

  logic sample_clk;
  logic sample_rst_n;
  logic sample_idle;
  logic sample_wake;
  logic sample_stop_pending;

  logic link_clk;
  logic link_rst_n;
  logic link_idle;
  logic link_wake;
  logic link_stop_pending;

  logic register_clk;
  logic register_rst_n;
  logic register_idle;
  logic register_wake;
  logic register_stop_pending;

  clock_control #(.QUIET_CYCLES(0)) u_core_clock (
    .clk          (cclk),
    .rst_pin_n    (cclk_rst_n),
    .test_mode    (test_mode),
    .stop_req     (stop_cclk_req),
    .domain_idle  (core_idle),
    .wake         (core_wake),
    .activity     (1'b0),
    .stop_ack     (stop_cclk_ack),
    .stop_pending (core_stop_pending),
    .gclk         (core_clk),
    .rst_n        (core_rst_n)
  );

  clock_control #(.QUIET_CYCLES(8)) u_sample_clock (
    .clk          (sclk),
    .rst_pin_n    (sclk_rst_n),
    .test_mode    (test_mode),
    .stop_req     (stop_sclk_req),
    .domain_idle  (sample_idle),
    .wake         (sample_wake),
    .activity     (beam_valid),
    .stop_ack     (stop_sclk_ack),
    .stop_pending (sample_stop_pending),
    .gclk         (sample_clk),
    .rst_n        (sample_rst_n)
  );

  clock_control #(.QUIET_CYCLES(0)) u_link_clock (
    .clk          (lclk),
    .rst_pin_n    (lclk_rst_n),
    .test_mode    (test_mode),
    .stop_req     (stop_lclk_req),
    .domain_idle  (link_idle),
    .wake         (link_wake),
    .activity     (1'b0),
    .stop_ack     (stop_lclk_ack),
    .stop_pending (link_stop_pending),
    .gclk         (link_clk),
    .rst_n        (link_rst_n)
  );

  clock_control #(.QUIET_CYCLES(0)) u_register_clock (
    .clk          (pclk),
    .rst_pin_n    (pclk_rst_n),
    .test_mode    (test_mode),
    .stop_req     (stop_pclk_req),
    .domain_idle  (register_idle),
    .wake         (register_wake),
    .activity     (1'b0),
    .stop_ack     (stop_pclk_ack),
    .stop_pending (register_stop_pending),
    .gclk         (register_clk),
    .rst_n        (register_rst_n)
  );

  // configuration transfer
  logic                           sample_config_req;
  logic                           sample_config_ack;
  logic [SAMPLE_CONFIG_WIDTH-1:0] sample_config_data;
  logic                           sample_config_valid;
  logic [SAMPLE_CONFIG_WIDTH-1:0] sample_config;
  logic                           sample_pending_empty;
  logic [7:0]                     sample_config_number;

  logic                           core_config_req;
  logic                           core_config_ack;
  logic [CORE_CONFIG_WIDTH-1:0]   core_config_data;
  logic                           core_config_valid;
  logic [CORE_CONFIG_WIDTH-1:0]   core_config;
  logic                           core_bank_free;
  logic [7:0]                     core_config_number;

  register_file u_register_file (
    .test_mode            (test_mode),
    .clk                  (register_clk),
    .free_clk             (pclk),
    .rst_n                (register_rst_n),
    .stop_pending         (register_stop_pending),
    .idle                 (register_idle),
    .wake                 (register_wake),
    .sample_rst_pin_n     (sclk_rst_n),
    .core_rst_pin_n       (cclk_rst_n),
    .reg_req              (reg_req),
    .reg_write            (reg_write),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_rdata            (reg_rdata),
    .reg_ack              (reg_ack),
    .reg_error            (reg_error),
    .sample_config_req    (sample_config_req),
    .sample_config_ack    (sample_config_ack),
    .sample_config_data   (sample_config_data),
    .sample_pending_empty (sample_pending_empty),
    .sample_config_number (sample_config_number),
    .core_config_req      (core_config_req),
    .core_config_ack      (core_config_ack),
    .core_config_data     (core_config_data),
    .core_bank_free       (core_bank_free),
    .core_config_number   (core_config_number)
  );

  config_receiver #(.WIDTH(SAMPLE_CONFIG_WIDTH)) u_sample_config (
    .clk          (sample_clk),
    .rst_n        (sample_rst_n),
    .req          (sample_config_req),
    .data         (sample_config_data),
    .ack          (sample_config_ack),
    .config_valid (sample_config_valid),
    .config_data  (sample_config),
    .number       (sample_config_number)
  );

  config_receiver #(.WIDTH(CORE_CONFIG_WIDTH)) u_core_config (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .req          (core_config_req),
    .data         (core_config_data),
    .ack          (core_config_ack),
    .config_valid (core_config_valid),
    .config_data  (core_config),
    .number       (core_config_number)
  );

  // sample domain and input FIFO
  logic                   input_write_valid;
  logic                   input_write_ready;
  logic                   input_write_taken;
  logic [ENTRY_WIDTH-1:0] input_write_data;
  logic                   input_fifo_write_idle;
  logic                   input_read_valid;
  logic                   input_read_ready;
  logic [ENTRY_WIDTH-1:0] input_read_data;
  logic                   input_fifo_read_idle;
  logic                   sample_reset_seen;
  logic                   sample_path_idle;
  logic                   input_fifo_core_wake;
  logic                   core_running;

  sample_domain u_sample_domain (
    .clk                 (sample_clk),
    .free_clk            (sclk),
    .rst_n               (sample_rst_n),
    .beam_rf             (beam_rf),
    .beam_valid          (beam_valid),
    .beam_firing_start   (beam_firing_start),
    .beam_ensemble_start (beam_ensemble_start),
    .config_valid        (sample_config_valid),
    .config_data         (sample_config),
    .pending_empty       (sample_pending_empty),
    .core_running        (core_running),
    .write_valid         (input_write_valid),
    .write_ready         (input_write_ready),
    .write_taken         (input_write_taken),
    .write_data          (input_write_data),
    .idle                (sample_path_idle)
  );

  input_fifo #(.WIDTH(ENTRY_WIDTH)) u_input_fifo (
    .test_mode          (test_mode),
    .write_clk          (sample_clk),
    .write_rst_n        (sample_rst_n),
    .write_free_clk     (sclk),
    .write_rst_pin_n    (sclk_rst_n),
    .write_valid        (input_write_valid),
    .write_ready        (input_write_ready),
    .write_data         (input_write_data),
    .write_idle         (input_fifo_write_idle),
    .write_wake         (sample_wake),
    .write_partner_running (core_running),
    .write_taken        (input_write_taken),
    .read_clk           (core_clk),
    .read_free_clk      (cclk),
    .read_rst_n         (core_rst_n),
    .read_rst_pin_n     (cclk_rst_n),
    .read_valid         (input_read_valid),
    .read_ready         (input_read_ready),
    .read_data          (input_read_data),
    .read_idle          (input_fifo_read_idle),
    .read_wake          (input_fifo_core_wake),
    .write_reset_seen   (sample_reset_seen)
  );

  assign sample_idle = sample_path_idle & input_fifo_write_idle;

  // core domain and output FIFO
  logic        output_write_valid;
  logic        output_write_ready;
  logic [31:0] output_write_data;
  logic        output_write_first;
  logic        output_fifo_write_idle;
  logic [7:0]  link_lost_frames;
  logic        core_path_idle;
  logic        output_fifo_core_wake;

  core_domain #(.ENGINES(ENGINES), .ENTRY_WIDTH(ENTRY_WIDTH), .CONFIG_WIDTH(CORE_CONFIG_WIDTH)) u_core_domain (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .config_valid       (core_config_valid),
    .config_data        (core_config),
    .bank_free          (core_bank_free),
    .input_valid        (input_read_valid),
    .input_ready        (input_read_ready),
    .input_data         (input_read_data),
    .sample_reset_seen  (sample_reset_seen),
    .output_valid       (output_write_valid),
    .output_ready       (output_write_ready),
    .output_data        (output_write_data),
    .output_first       (output_write_first),
    .link_lost_frames   (link_lost_frames),
    .idle               (core_path_idle)
  );

  assign core_idle = core_path_idle & input_fifo_read_idle & output_fifo_write_idle;
  assign core_wake = input_fifo_core_wake | output_fifo_core_wake;

  logic        link_read_valid;
  logic        link_read_ready;
  logic        link_read_taken;
  logic [31:0] link_read_data;
  logic        link_close_frame;
  logic        link_close_done;
  logic        output_fifo_read_idle;
  logic        cable_idle;

  output_fifo u_output_fifo (
    .test_mode        (test_mode),
    .write_clk        (core_clk),
    .write_rst_n      (core_rst_n),
    .write_free_clk   (cclk),
    .write_rst_pin_n  (cclk_rst_n),
    .write_valid      (output_write_valid),
    .write_ready      (output_write_ready),
    .write_data       (output_write_data),
    .write_first      (output_write_first),
    .write_idle       (output_fifo_write_idle),
    .write_wake       (output_fifo_core_wake),
    .lost_frames      (link_lost_frames),
    .read_clk         (link_clk),
    .read_rst_n       (link_rst_n),
    .read_free_clk    (lclk),
    .read_rst_pin_n   (lclk_rst_n),
    .read_valid       (link_read_valid),
    .read_ready       (link_read_ready),
    .read_taken       (link_read_taken),
    .read_data        (link_read_data),
    .close_frame      (link_close_frame),
    .close_done       (link_close_done),
    .read_idle        (output_fifo_read_idle),
    .read_wake        (link_wake)
  );

  cable_interface u_cable_interface (
    .clk          (link_clk),
    .rst_n        (link_rst_n),
    .stop_pending (link_stop_pending),
    .read_valid   (link_read_valid),
    .read_ready   (link_read_ready),
    .read_taken   (link_read_taken),
    .read_data    (link_read_data),
    .close_frame  (link_close_frame),
    .close_done   (link_close_done),
    .cable_data   (cable_data),
    .cable_valid  (cable_valid),
    .cable_ready  (cable_ready),
    .idle         (cable_idle)
  );

  assign link_idle = cable_idle & output_fifo_read_idle;

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
