// Counters are sampled on the clock of the logic they watch, so a domain whose clock is stopped
// adds nothing. Each monitor prints its counts from a final block, after the bench's own summary.

module run_activity (
  input logic cclk,
  input logic core_clk,
  input logic core_rst_n,
  input logic sclk,
  input logic sample_clk,
  input logic sample_rst_n,
  input logic lclk,
  input logic link_clk,
  input logic link_rst_n,
  input logic cable_valid,
  input logic cable_ready
);

  bit core_started = 0;
  bit sample_started = 0;
  bit link_started = 0;
  longint core_run = 0;
  longint core_clock = 0;
  longint sample_run = 0;
  longint sample_clock = 0;
  longint link_run = 0;
  longint link_clock = 0;
  longint cable_words = 0;

  // run length on the free clocks, from the first release of each domain reset
  always @(posedge cclk) begin
    if (core_started || core_rst_n === 1'b1) begin
      core_started = 1;
      core_run++;
    end
  end

  always @(posedge sclk) begin
    if (sample_started || sample_rst_n === 1'b1) begin
      sample_started = 1;
      sample_run++;
    end
  end

  always @(posedge lclk) begin
    if (link_started || link_rst_n === 1'b1) begin
      link_started = 1;
      link_run++;
    end
  end

  // edges that reach the domains
  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1) core_clock++;
  end

  always @(posedge sample_clk) begin
    if (sample_rst_n === 1'b1) sample_clock++;
  end

  always @(posedge link_clk) begin
    if (link_rst_n === 1'b1) begin
      link_clock++;
      if (cable_valid === 1'b1 && cable_ready === 1'b1) cable_words++;
    end
  end

  final begin
    $display("PROFILE %m core_run %0d", core_run);
    $display("PROFILE %m core_clock %0d", core_clock);
    $display("PROFILE %m sample_run %0d", sample_run);
    $display("PROFILE %m sample_clock %0d", sample_clock);
    $display("PROFILE %m link_run %0d", link_run);
    $display("PROFILE %m link_clock %0d", link_clock);
    $display("PROFILE %m cable_words %0d", cable_words);
  end

endmodule

module engine_activity (
  input logic clk,
  input logic rst_n,
  input logic issuing,
  input logic finishing,
  input logic holding,
  input logic load_write,
  input logic load_done
);

  bit loading = 0;
  longint issue = 0;
  longint finish = 0;
  longint busy = 0;
  longint empty = 0;

  // The engine keeps no state while the dispatcher is between the words of a load, so the
  // monitor marks a gate as held from its first word to load_done.
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      loading = 0;
    end else begin
      if (issuing === 1'b1) issue++;
      if (finishing === 1'b1) finish++;
      if (issuing === 1'b1 || finishing === 1'b1) busy++;
      if (holding !== 1'b1 && load_write !== 1'b1 && !loading) empty++;
      if (load_done === 1'b1) loading = 0;
      else if (load_write === 1'b1) loading = 1;
    end
  end

  final begin
    $display("PROFILE %m issue %0d", issue);
    $display("PROFILE %m finish %0d", finish);
    $display("PROFILE %m busy %0d", busy);
    $display("PROFILE %m empty %0d", empty);
  end

endmodule

module single_port_activity (
  input logic clk,
  input logic rst_n,
  input logic enable,
  input logic write,
  input logic read
);

  longint enabled = 0;
  longint writes = 0;
  longint reads = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b1 && enable === 1'b1) begin
      enabled++;
      if (write === 1'b1) writes++;
      if (read === 1'b1) reads++;
    end
  end

  final begin
    $display("PROFILE %m enable %0d", enabled);
    $display("PROFILE %m write %0d", writes);
    $display("PROFILE %m read %0d", reads);
  end

endmodule

module two_port_activity (
  input logic write_clk,
  input logic write_enable,
  input logic read_clk,
  input logic read_enable
);

  longint writes = 0;
  longint reads = 0;

  always @(posedge write_clk) begin
    if (write_enable === 1'b1) writes++;
  end

  always @(posedge read_clk) begin
    if (read_enable === 1'b1) reads++;
  end

  final begin
    $display("PROFILE %m write %0d", writes);
    $display("PROFILE %m read %0d", reads);
  end

endmodule

module event_count #(
  parameter string NAME = "event"
) (
  input logic clk,
  input logic rst_n,
  input logic happened
);

  longint count = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b1 && happened === 1'b1) count++;
  end

  final begin
    $display("PROFILE %m %s %0d", NAME, count);
  end

endmodule

// binds
bind tambourin run_activity u_profile (
  .cclk         (cclk),
  .core_clk     (core_clk),
  .core_rst_n   (core_rst_n),
  .sclk         (sclk),
  .sample_clk   (sample_clk),
  .sample_rst_n (sample_rst_n),
  .lclk         (lclk),
  .link_clk     (link_clk),
  .link_rst_n   (link_rst_n),
  .cable_valid  (cable_valid),
  .cable_ready  (cable_ready)
);

bind filter_engine engine_activity u_profile (
  .clk        (clk),
  .rst_n      (rst_n),
  .issuing    (issue_state != IDLE),
  .finishing  (finish_state != COLLECT),
  .holding    ((|buffer_full) || (issue_state != IDLE) || (|project_valid) || (|fit_valid) || (finish_state != COLLECT) || result_valid),
  .load_write (load_write),
  .load_done  (load_done)
);

bind sram_1p_512x64 single_port_activity u_profile (
  .clk    (clk),
  .rst_n  (rst_n),
  .enable (enable_pin),
  .write  (write_pin),
  .read   (read_pin)
);

bind sram_2p_512x32 two_port_activity u_profile (
  .write_clk    (write_clk),
  .write_enable (write_enable),
  .read_clk     (read_clk),
  .read_enable  (read_enable)
);

// the packer takes a header, a record or a trailer, and emits a word to the output FIFO
bind packer event_count #(.NAME("take")) u_profile_take (
  .clk      (clk),
  .rst_n    (rst_n),
  .happened (load_header | load_record | load_trailer)
);

bind packer event_count #(.NAME("emit")) u_profile_emit (
  .clk      (clk),
  .rst_n    (rst_n),
  .happened (shift)
);

bind packer event_count #(.NAME("work")) u_profile_work (
  .clk      (clk),
  .rst_n    (rst_n),
  .happened (load_header | load_record | load_trailer | shift)
);

bind output_fifo event_count #(.NAME("write")) u_profile (
  .clk      (write_clk),
  .rst_n    (write_rst_n),
  .happened (write_fire)
);

// sequence counts the cycles that read a gate from the memories, load the words written into an engine
bind dispatcher event_count #(.NAME("sequence")) u_profile_sequence (
  .clk      (clk),
  .rst_n    (rst_n),
  .happened (load_active)
);

bind dispatcher event_count #(.NAME("load")) u_profile_load (
  .clk      (clk),
  .rst_n    (rst_n),
  .happened (load_valid)
);

bind dispatcher event_count #(.NAME("gates")) u_profile_gates (
  .clk      (clk),
  .rst_n    (rst_n),
  .happened (load_done)
);

bind demodulator event_count #(.NAME("sample")) u_profile (
  .clk      (clk),
  .rst_n    (rst_n),
  .happened (sample_valid)
);
