module firing_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid,
  input  logic        firing_start,
  input  logic        ensemble_start,
  input  logic [55:0] rf,
  input  logic        config_valid,
  input  logic [27:0] config_data,
  output logic        pending_empty,
  output logic [15:0] increment,
  output logic [7:0]  active_number,
  output logic [3:0]  active_length,
  output logic        activate,
  output logic [7:0]  start_number,
  output logic [3:0]  start_length,
  output logic        firing_extra,
  output logic        sample_valid,
  output logic        restart,
  output logic        decimate,
  output logic        first_gate,
  output logic [55:0] sample_rf,
  output logic [6:0]  entry_gate,
  output logic [3:0]  entry_firing,
  output logic [7:0]  entry_tag,
  output logic [3:0]  entry_length,
  output logic        entry_incomplete
);

  localparam logic [11:0] FIRING_SAMPLES = 12'd2048;

  // configuration, pending and active
  logic        pending_valid;
  logic [7:0]  pending_number;
  logic [3:0]  pending_length;
  logic [15:0] pending_increment;
  logic [3:0]  received_length;

  // an ensemble of one firing does not exist, so N - 1 = 0 is taken as N = 2
  assign received_length = (config_data[11:8] == 4'd0) ? 4'd1 : config_data[11:8];
  assign activate = valid & ensemble_start;
  assign pending_empty = ~pending_valid;

  // configuration of the ensemble that an activation starts
  assign start_number = pending_valid ? pending_number : active_number;
  assign start_length = pending_valid ? pending_length : active_length;

  // The configuration is cleared at an edge rather than at once, because the queue of waiting starts
  // takes a start's number and length without a sample reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (config_valid) begin
      pending_valid <= 1'b1;
    end else if (activate) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (config_valid) begin
      pending_number <= config_data[7:0];
      pending_length <= received_length;
      pending_increment <= config_data[27:12];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_number <= 8'd0;
      active_length <= 4'd15;
      increment <= 16'h1000;
    end else if (activate && pending_valid) begin
      active_number <= pending_number;
      active_length <= pending_length;
      increment <= pending_increment;
    end
  end

  // firing and sample counting
  logic        synced;
  logic        firing_open;
  logic [3:0]  firing;
  logic [11:0] count;
  logic        incomplete;
  logic        next_firing;
  logic        cut_short;
  logic        past_end;
  logic        accept;
  logic [10:0] position;

  assign next_firing = valid & firing_start & ~ensemble_start & synced;
  assign cut_short = next_firing & firing_open & (count != FIRING_SAMPLES);
  assign past_end = next_firing & (firing == active_length);
  assign position = firing_start ? 11'd0 : count[10:0];
  assign firing_extra = past_end & firing_open;

  always_comb begin
    if (ensemble_start) begin
      accept = valid;
    end else if (firing_start) begin
      accept = next_firing & ~past_end;
    end else begin
      accept = valid & firing_open & (count != FIRING_SAMPLES);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      synced <= 1'b0;
      firing_open <= 1'b0;
      firing <= 4'd0;
      count <= 12'd0;
      incomplete <= 1'b0;
    end else begin
      if (activate) begin
        synced <= 1'b1;
        firing_open <= 1'b1;
        firing <= 4'd0;
        incomplete <= 1'b0;
      end else if (past_end) begin
        firing_open <= 1'b0;
        incomplete <= 1'b1;
      end else if (next_firing) begin
        firing_open <= 1'b1;
        firing <= firing + 4'd1;
        incomplete <= incomplete | cut_short;
      end
      if (accept) begin
        count <= 12'(position) + 12'd1;
      end
    end
  end

  // accepted sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    restart <= firing_start;
    decimate <= position[3:0] == 4'hf;
    first_gate <= position[10:4] == 7'd0;
    sample_rf <= rf;
  end

  // entry fields, held until the decimated output leaves the filters
  always_ff @(posedge clk) begin
    if (accept && position[3:0] == 4'hf) begin
      entry_gate <= position[10:4];
      entry_firing <= firing;
      entry_tag <= active_number;
      entry_length <= active_length;
      entry_incomplete <= incomplete;
    end
  end

endmodule
