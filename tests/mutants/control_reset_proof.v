module control_reset_cut (
  input         test_mode,
  input         lclk,
  input         lclk_rst_n,
  input         cclk,
  input         cclk_rst_n,
  input         stop_lclk_req,
  input         stop_cclk_req,
  input         cable_ready,
  input         write_valid,
  input  [31:0] write_data,
  input         write_first,
  input         core_rest_idle,
  input         input_fifo_wake,
  input  [63:0] macro_read_data,
  output        stop_lclk_ack,
  output        link_clk,
  output        link_rst_n,
  output        link_stop_pending,
  output        link_idle,
  output        link_wake,
  output        read_valid,
  output        close_frame,
  output        cable_valid
);

  wire        core_clk;
  wire        core_rst_n;
  wire        core_idle;
  wire        core_wake;
  wire        core_stop_pending;
  wire        stop_cclk_ack;
  wire        write_ready;
  wire        write_idle;
  wire        write_wake;
  wire [7:0]  lost_frames;
  wire [1:0]  macro_write_enable;
  wire [8:0]  macro_write_address;
  wire [31:0] macro_write_data;
  wire [1:0]  macro_read_enable;
  wire [8:0]  macro_read_address;
  wire        read_ready;
  wire        read_taken;
  wire [31:0] read_data;
  wire        close_done;
  wire        read_idle;
  wire        cable_idle;
  wire [15:0] cable_data;

  // stop controllers
  clock_control u_link_clock (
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

  assign core_idle = core_rest_idle & write_idle;
  assign core_wake = input_fifo_wake | write_wake;

  clock_control u_core_clock (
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

  // output FIFO and cable
  output_fifo_probe u_output_fifo (
    .probe_write_enable  (macro_write_enable),
    .probe_write_address (macro_write_address),
    .probe_write_data    (macro_write_data),
    .probe_read_enable   (macro_read_enable),
    .probe_read_address  (macro_read_address),
    .probe_read_data     (macro_read_data),
    .test_mode           (test_mode),
    .write_clk           (core_clk),
    .write_rst_n         (core_rst_n),
    .write_free_clk      (cclk),
    .write_rst_pin_n     (cclk_rst_n),
    .write_valid         (write_valid),
    .write_ready         (write_ready),
    .write_data          (write_data),
    .write_first         (write_first),
    .write_idle          (write_idle),
    .write_wake          (write_wake),
    .lost_frames         (lost_frames),
    .read_clk            (link_clk),
    .read_rst_n          (link_rst_n),
    .read_free_clk       (lclk),
    .read_rst_pin_n      (lclk_rst_n),
    .read_valid          (read_valid),
    .read_ready          (read_ready),
    .read_taken          (read_taken),
    .read_data           (read_data),
    .close_frame         (close_frame),
    .close_done          (close_done),
    .read_idle           (read_idle),
    .read_wake           (link_wake)
  );

  cable_interface u_cable_interface (
    .clk          (link_clk),
    .rst_n        (link_rst_n),
    .stop_pending (link_stop_pending),
    .read_valid   (read_valid),
    .read_ready   (read_ready),
    .read_taken   (read_taken),
    .read_data    (read_data),
    .close_frame  (close_frame),
    .close_done   (close_done),
    .cable_data   (cable_data),
    .cable_valid  (cable_valid),
    .cable_ready  (cable_ready),
    .idle         (cable_idle)
  );

  assign link_idle = cable_idle & read_idle;

endmodule

module control_reset_proof #(
  parameter TEST_MODE = 0,
  parameter RESET_EDGES = 4,
  parameter VARIANT = 1,
  parameter PENDING_WHILE_READ = 1
) (
  input         lclk,
  input         lclk_rst_n,
  input         cclk,
  input         cclk_rst_n,
  input         stop_lclk_req,
  input         stop_cclk_req,
  input         cable_ready,
  input         write_valid,
  input  [31:0] write_data,
  input         write_first,
  input         core_rest_idle,
  input         input_fifo_wake,
  input  [63:0] macro_read_data,
  output        bad
);

  // original cut
  wire stop_lclk_ack;
  wire link_clk;
  wire link_rst_n;
  wire link_stop_pending;
  wire link_idle;
  wire link_wake;
  wire read_valid;
  wire close_frame;
  wire cable_valid;

  control_reset_cut u_cut (
    .test_mode         (TEST_MODE != 0),
    .lclk              (lclk),
    .lclk_rst_n        (lclk_rst_n),
    .cclk              (cclk),
    .cclk_rst_n        (cclk_rst_n),
    .stop_lclk_req     (stop_lclk_req),
    .stop_cclk_req     (stop_cclk_req),
    .cable_ready       (cable_ready),
    .write_valid       (write_valid),
    .write_data        (write_data),
    .write_first       (write_first),
    .core_rest_idle    (core_rest_idle),
    .input_fifo_wake   (input_fifo_wake),
    .macro_read_data   (macro_read_data),
    .stop_lclk_ack     (stop_lclk_ack),
    .link_clk          (link_clk),
    .link_rst_n        (link_rst_n),
    .link_stop_pending (link_stop_pending),
    .link_idle         (link_idle),
    .link_wake         (link_wake),
    .read_valid        (read_valid),
    .close_frame       (close_frame),
    .cable_valid       (cable_valid)
  );

  // The mutated controller runs beside the original one on the same inputs. Where its outputs agree
  // with the original's, a cut that it drives sees the same signals, so it takes the same inputs.
  wire mutant_ack;
  wire mutant_clk;
  wire mutant_rst_n;
  wire mutant_stop_pending;

  generate
    if (VARIANT == 1) begin : g_mutant
      clock_control_mutant u_link_clock (
        .clk          (lclk),
        .rst_pin_n    (lclk_rst_n),
        .test_mode    (TEST_MODE != 0),
        .stop_req     (stop_lclk_req),
        .domain_idle  (link_idle),
        .wake         (link_wake),
        .activity     (1'b0),
        .stop_ack     (mutant_ack),
        .stop_pending (mutant_stop_pending),
        .gclk         (mutant_clk),
        .rst_n        (mutant_rst_n)
      );
    end else begin : g_short_hold
      clock_control_short_hold u_link_clock (
        .clk          (lclk),
        .rst_pin_n    (lclk_rst_n),
        .test_mode    (TEST_MODE != 0),
        .stop_req     (stop_lclk_req),
        .domain_idle  (link_idle),
        .wake         (link_wake),
        .activity     (1'b0),
        .stop_ack     (mutant_ack),
        .stop_pending (mutant_stop_pending),
        .gclk         (mutant_clk),
        .rst_n        (mutant_rst_n)
      );
    end
  endgenerate

  // rising edges, seen against the previous step
  reg  lclk_last = 1'b0;
  reg  cclk_last = 1'b0;
  reg  lclk_rst_last = 1'b0;
  reg  cclk_rst_last = 1'b0;
  reg  started = 1'b0;
  wire lclk_rise;
  wire cclk_rise;

  assign lclk_rise = lclk & ~lclk_last;
  assign cclk_rise = cclk & ~cclk_last;

  always @($global_clock) begin
    lclk_last <= lclk;
    cclk_last <= cclk;
    lclk_rst_last <= lclk_rst_n;
    cclk_rst_last <= cclk_rst_n;
    started <= 1'b1;
  end

  // edges of each clock while each reset pin is low, saturating
  reg [2:0] lclk_edges_in_link_reset = 3'd0;
  reg [2:0] cclk_edges_in_link_reset = 3'd0;
  reg [2:0] lclk_edges_in_core_reset = 3'd0;
  reg [2:0] cclk_edges_in_core_reset = 3'd0;

  always @($global_clock) begin
    if (lclk_rst_n) begin
      lclk_edges_in_link_reset <= 3'd0;
      cclk_edges_in_link_reset <= 3'd0;
    end else begin
      if (lclk_rise && lclk_edges_in_link_reset != 3'd7) lclk_edges_in_link_reset <= lclk_edges_in_link_reset + 3'd1;
      if (cclk_rise && cclk_edges_in_link_reset != 3'd7) cclk_edges_in_link_reset <= cclk_edges_in_link_reset + 3'd1;
    end
    if (cclk_rst_n) begin
      lclk_edges_in_core_reset <= 3'd0;
      cclk_edges_in_core_reset <= 3'd0;
    end else begin
      if (lclk_rise && lclk_edges_in_core_reset != 3'd7) lclk_edges_in_core_reset <= lclk_edges_in_core_reset + 3'd1;
      if (cclk_rise && cclk_edges_in_core_reset != 3'd7) cclk_edges_in_core_reset <= cclk_edges_in_core_reset + 3'd1;
    end
  end

  // Assumptions: a power-up reset of both domains with both clocks low, no reset pin change in a step with
  // a rising edge, and every release after at least RESET_EDGES edges of both clocks. A step with a pin
  // change and an edge would leave the order of the two to the simulator.
  wire power_up_wrong;
  wire pin_at_edge;
  wire link_release;
  wire core_release;
  wire link_reset_short;
  wire core_reset_short;
  wire violation;
  reg  violated = 1'b0;

  assign power_up_wrong = ~started & (lclk | cclk | lclk_rst_n | cclk_rst_n);
  assign pin_at_edge = (lclk_rise | cclk_rise) & ((lclk_rst_n ^ lclk_rst_last) | (cclk_rst_n ^ cclk_rst_last));
  assign link_release = started & lclk_rst_n & ~lclk_rst_last;
  assign core_release = started & cclk_rst_n & ~cclk_rst_last;
  assign link_reset_short = link_release & ((lclk_edges_in_link_reset < RESET_EDGES) | (cclk_edges_in_link_reset < RESET_EDGES));
  assign core_reset_short = core_release & ((lclk_edges_in_core_reset < RESET_EDGES) | (cclk_edges_in_core_reset < RESET_EDGES));
  assign violation = power_up_wrong | pin_at_edge | link_reset_short | core_reset_short;

  always @($global_clock) begin
    violated <= violated | violation;
  end

  // The cable reads stop pending only while the output FIFO offers an entry, or a frame's close once a
  // word has gone out since the link's reset (at any time without PENDING_WHILE_READ, which must fail).
  reg  sent_since_reset = 1'b0;
  wire differ;

  always @($global_clock) begin
    if (!link_rst_n) begin
      sent_since_reset <= 1'b0;
    end else if (cable_valid) begin
      sent_since_reset <= 1'b1;
    end
  end

  assign differ = (mutant_ack != stop_lclk_ack) | (mutant_clk != link_clk) | (mutant_rst_n != link_rst_n)
                | ((read_valid | (close_frame & sent_since_reset) | (PENDING_WHILE_READ == 0)) & (mutant_stop_pending != link_stop_pending));
  assign bad = ~violated & ~violation & differ;

endmodule
