module ensemble_tracker #(
  parameter int ENTRY_WIDTH = 157
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   input_valid,
  output logic                   input_ready,
  input  logic [ENTRY_WIDTH-1:0] input_data,
  input  logic                   sample_reset_seen,

  input  logic                   config_valid,
  input  logic [18:0]            config_fields,
  output logic                   config_write,
  output logic                   config_bank,
  output logic                   bank_free,

  output logic                   write,
  output logic [3:0]             write_firing,
  output logic [6:0]             write_gate,
  output logic [127:0]           write_samples,
  input  logic [1:0]             read_busy,
  output logic                   write_pending,
  output logic                   write_pending_macro,

  output logic [1:0]             slot_active,
  output logic [7:0]             slot_ready_limit [2],
  output logic [1:0]             slot_bank,
  output logic [3:0]             slot_flags [2],
  output logic [1:0]             slot_missing,
  output logic                   write_slot,
  output logic [7:0]             write_limit,
  input  logic                   slot_release,
  input  logic                   slot_release_index,
  input  logic                   dispatch_slot,
  output logic                   late_incomplete,

  output logic [7:0]             bank_number [2],
  output logic [3:0]             bank_last_firing [2],
  output logic [2:0]             bank_bases [2],

  input  logic                   gate_loaded,
  input  logic                   gate_loaded_bank,
  input  logic                   record_done,
  input  logic                   record_bank,

  output logic                   idle
);

  // entry stage
  logic                   entry_valid;
  logic [ENTRY_WIDTH-1:0] entry;
  logic                   consume;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else if (input_ready) begin
      entry_valid <= input_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (input_ready & input_valid) begin
      entry <= input_data;
    end
  end

  assign input_ready = !entry_valid | consume;

  logic [127:0] entry_samples;
  logic [6:0]   entry_gate;
  logic [3:0]   entry_firing;
  logic [7:0]   entry_tag;
  logic         entry_ensemble_start;
  logic         entry_marker;
  logic [3:0]   entry_flags;
  logic [3:0]   entry_last_firing;

  assign entry_samples = entry[127:0];
  assign entry_gate = entry[134:128];
  assign entry_firing = entry[138:135];
  assign entry_tag = entry[146:139];
  assign entry_ensemble_start = entry[147];
  assign entry_marker = entry[148];
  assign entry_flags = entry[152:149];
  assign entry_last_firing = entry[156:153];

  // slot table, one slot for each ensemble between its first write and its last load
  logic [7:0] slot_write_limit [2];
  logic [3:0] slot_last_firing [2];
  logic       next_slot;
  logic       write_open;
  logic       macro_free;
  logic [7:0] gate_limit;
  logic       last_dispatched;
  logic       take;

  // A marker carries no samples. With an ensemble start it opens the ensemble, and without one it flags the
  // open ensemble's beams incomplete, or closes it when its gate is 127. Once that ensemble's last gate has
  // been dispatched, the flags in its tag may already be in an engine, so the flag goes to the packer's final
  // status instead.
  logic close_marker;

  assign close_marker = entry_marker & !entry_ensemble_start & (entry_gate == 7'd127);
  assign next_slot = !write_slot;
  assign last_dispatched = (dispatch_slot != write_slot) & !slot_active[dispatch_slot];
  assign write_open = slot_active[write_slot] & (entry_marker ? !last_dispatched : (slot_ready_limit[write_slot] != 8'd128));
  assign macro_free = !read_busy[entry_firing[3]];
  assign gate_limit = entry_marker ? 8'd0 : {1'b0, entry_gate} + 8'd1;

  // an ensemble start waits for a free slot, other entries outside an open ensemble are dropped
  always_comb begin
    if (!entry_valid) begin
      write_pending = 1'b0;
    end else if (entry_ensemble_start) begin
      write_pending = !slot_active[next_slot];
    end else begin
      write_pending = write_open;
    end
  end

  assign write_pending_macro = entry_firing[3];
  assign consume = entry_valid & (write_pending ? macro_free : !entry_ensemble_start);
  assign take = consume & write_pending;
  assign write = take & !entry_marker;
  assign late_incomplete = consume & entry_marker & !entry_ensemble_start & !write_pending & !close_marker;
  assign write_firing = entry_firing;
  assign write_gate = entry_gate;
  assign write_samples = entry_samples;

  // a sample reset closes the ensemble once the entries written before it are used
  logic close_pending;
  logic close_now;
  logic open_now;

  assign open_now = take & entry_ensemble_start;
  assign close_now = open_now | (take & close_marker) | (close_pending & !input_valid & !entry_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_pending <= 1'b0;
    end else if (sample_reset_seen) begin
      close_pending <= 1'b1;
    end else if (close_now) begin
      close_pending <= 1'b0;
    end
  end

  // bank lookup by tag
  logic       newest_bank;
  logic       active_bank;
  logic [1:0] tag_match;
  logic       lookup_bank;
  logic       lookup_missing;

  assign tag_match[0] = bank_number[0] == entry_tag;
  assign tag_match[1] = bank_number[1] == entry_tag;
  assign lookup_missing = tag_match == 2'b00;

  always_comb begin
    case (tag_match)
      2'b01: lookup_bank = 1'b0;
      2'b10: lookup_bank = 1'b1;
      default: lookup_bank = newest_bank;
    endcase
  end

  // slot updates
  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic this_write;
    logic this_open;
    logic this_close;

    assign this_write = take & !entry_ensemble_start & (write_slot == s[0]);
    assign this_open = open_now & (next_slot == s[0]);
    assign this_close = close_now & (write_slot == s[0]) & slot_active[s] & (slot_ready_limit[s] != 8'd128);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_active[s] <= 1'b0;
        slot_ready_limit[s] <= '0;
        slot_write_limit[s] <= '0;
        slot_flags[s] <= '0;
        slot_last_firing[s] <= '0;
        slot_bank[s] <= 1'b0;
        slot_missing[s] <= 1'b0;
      end else if (this_open) begin
        slot_active[s] <= 1'b1;
        slot_ready_limit[s] <= (entry_firing == entry_last_firing) ? gate_limit : 8'd0;
        slot_write_limit[s] <= gate_limit;
        slot_flags[s] <= entry_flags;
        slot_last_firing[s] <= entry_last_firing;
        slot_bank[s] <= lookup_bank;
        slot_missing[s] <= lookup_missing;
      end else if (this_close) begin
        slot_ready_limit[s] <= 8'd128;
        slot_flags[s] <= 4'hf;
      end else if (this_write) begin
        slot_flags[s] <= slot_flags[s] | entry_flags;
        if ((entry_firing == slot_last_firing[s]) && (gate_limit > slot_ready_limit[s])) begin
          slot_ready_limit[s] <= gate_limit;
        end
        if (gate_limit > slot_write_limit[s]) begin
          slot_write_limit[s] <= gate_limit;
        end
      end else if (slot_release & (slot_release_index == s[0])) begin
        slot_active[s] <= 1'b0;
      end
    end
  end

  // the first ensemble after reset takes slot 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= 1'b1;
    end else if (open_now) begin
      write_slot <= next_slot;
    end
  end

  assign write_limit = slot_write_limit[write_slot];

  // configuration banks
  logic load_bank;

  assign load_bank = !active_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newest_bank <= 1'b0;
      active_bank <= 1'b0;
    end else begin
      if (config_valid) begin
        newest_bank <= load_bank;
      end
      if (open_now) begin
        active_bank <= lookup_bank;
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_number[b] <= 8'd0;
        bank_last_firing[b] <= 4'd15;
        bank_bases[b] <= 3'd0;
      end else if (config_valid & (load_bank == b[0])) begin
        bank_number[b] <= config_fields[7:0];
        bank_last_firing[b] <= config_fields[11:8];
        bank_bases[b] <= config_fields[14:12];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_write <= 1'b0;
      config_bank <= 1'b0;
    end else begin
      config_write <= config_valid;
      config_bank <= load_bank;
    end
  end

  // gates of each bank in an engine or in the packer
  logic [5:0] outstanding [2];

  for (genvar b = 0; b < 2; b++) begin : g_outstanding
    logic increment;
    logic decrement;

    assign increment = gate_loaded & (gate_loaded_bank == b[0]);
    assign decrement = record_done & (record_bank == b[0]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        outstanding[b] <= '0;
      end else if (increment & !decrement) begin
        outstanding[b] <= outstanding[b] + 6'd1;
      end else if (decrement & !increment) begin
        outstanding[b] <= outstanding[b] - 6'd1;
      end
    end
  end

  // bank free once the new number is in use and the other bank has drained
  logic       load_pending;
  logic       loaded_bank;
  logic [7:0] loaded_number;
  logic       loaded_tag_seen;
  logic       other_bank_used;

  assign other_bank_used = (slot_active[0] & (slot_bank[0] != loaded_bank))
                         | (slot_active[1] & (slot_bank[1] != loaded_bank))
                         | (outstanding[!loaded_bank] != 6'd0);

  // A reset sample domain is offered the loaded number again if the register domain still holds it, and
  // may otherwise never activate it. The wait ends at that number's tag, or at an ensemble on the
  // defaults after the sample reset, which shows that the sample domain no longer has it.
  logic sample_restarted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_pending <= 1'b0;
      loaded_bank <= 1'b0;
      loaded_number <= '0;
      loaded_tag_seen <= 1'b0;
      sample_restarted <= 1'b0;
    end else if (config_valid) begin
      load_pending <= 1'b1;
      loaded_bank <= load_bank;
      loaded_number <= config_fields[7:0];
      loaded_tag_seen <= 1'b0;
      sample_restarted <= 1'b0;
    end else begin
      if (sample_reset_seen) begin
        sample_restarted <= 1'b1;
      end
      if (open_now & ((entry_tag == loaded_number) | (sample_restarted & (entry_tag == 8'd0)))) begin
        loaded_tag_seen <= 1'b1;
      end
      if (load_pending & loaded_tag_seen & !other_bank_used) begin
        load_pending <= 1'b0;
      end
    end
  end

  assign bank_free = !load_pending;

  assign idle = !entry_valid & !close_pending;

endmodule
