module dispatcher #(
  parameter int ENGINES = 4,
  parameter int TAG_WIDTH = 16
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [1:0]           slot_active,
  input  logic [7:0]           slot_ready_limit [2],
  input  logic [1:0]           slot_bank,
  input  logic [3:0]           slot_flags [2],
  input  logic [1:0]           slot_missing,
  input  logic                 write_slot,
  input  logic [7:0]           write_limit,
  output logic                 slot_release,
  output logic                 slot_release_index,
  output logic                 dispatch_slot,

  input  logic [7:0]           bank_number [2],
  input  logic [3:0]           bank_last_firing [2],
  input  logic [2:0]           bank_bases [2],

  input  logic                 write_pending,
  input  logic                 write_pending_macro,
  input  logic [7:0]           read_busy,
  output logic [3:0]           read,
  output logic [2:0]           read_word,
  output logic [6:0]           read_gate,
  input  logic [63:0]          read_data [4],

  input  logic [ENGINES-1:0]   engine_free,
  output logic                 load_valid,
  output logic [2:0]           load_engine,
  output logic [2:0]           load_word,
  output logic [63:0]          load_data,
  output logic                 load_done,
  output logic [TAG_WIDTH-1:0] load_tag,
  output logic                 load_bank,
  input  logic                 result_taken,

  output logic                 open_valid,
  input  logic                 open_take,
  output logic [7:0]           open_number,
  output logic [3:0]           open_last_firing,
  output logic [2:0]           open_bases,
  output logic [3:0]           open_flags,
  output logic                 open_missing,

  output logic                 idle
);

  // dispatch pointer, (gate, beam) in order through one slot, then the other
  logic [6:0] dispatch_gate;
  logic [1:0] dispatch_beam;
  logic       dispatch_bank;
  logic       queued;
  logic       frame_first;
  logic       frame_last;

  assign dispatch_bank = slot_bank[dispatch_slot];
  assign queued = slot_active[dispatch_slot] & ({1'b0, dispatch_gate} < slot_ready_limit[dispatch_slot]);
  assign frame_first = (dispatch_gate == 7'd0) & (dispatch_beam == 2'd0);
  assign frame_last = (dispatch_gate == 7'd127) & (dispatch_beam == 2'd3);

  // engine choice, round robin over engines that are free and not being loaded
  logic [ENGINES-1:0] reserved;
  logic [ENGINES-1:0] recent;
  logic [ENGINES-1:0] eligible;
  logic [7:0]         eligible_padded;
  logic [2:0]         next_engine;
  logic [2:0]         chosen;
  logic               found;

  assign eligible = engine_free & ~reserved & ~recent;
  assign eligible_padded = 8'(eligible);

  logic [3:0] index;

  always_comb begin
    found = 1'b0;
    chosen = '0;
    index = '0;
    for (int i = 0; i < ENGINES; i++) begin
      index = {1'b0, next_engine} + 4'(i);
      if (index >= 4'(ENGINES)) begin
        index = index - 4'(ENGINES);
      end
      if (!found && eligible_padded[index[2:0]]) begin
        found = 1'b1;
        chosen = index[2:0];
      end
    end
  end

  // gates loaded and not yet returned by the engines
  logic [4:0] in_engine;
  logic       last_bank;
  logic       config_clear;

  assign config_clear = !frame_first | (dispatch_bank == last_bank) | (in_engine == 5'd0);

  // load sequencer, words in the order 0, 4, 1, 5, 2, 6, 3, 7 to alternate macros
  logic       load_active;
  logic [2:0] slot_count;
  logic [2:0] last_count;
  logic [1:0] sequence_beam;
  logic [6:0] sequence_gate;
  logic [2:0] sequence_engine;
  logic       sequence_slot;
  logic       sequence_bank;
  logic       sequence_frame_last;
  logic [2:0] word;
  logic [3:0] word_limit;
  logic       skip;
  logic       macro_ready;
  logic       issue;
  logic       advance;
  logic       finishing;
  logic       start;

  assign word = {slot_count[0], slot_count[2:1]};
  assign skip = {1'b0, word} >= word_limit;
  assign macro_ready = !read_busy[{sequence_beam, word[2]}] & !(write_pending & (write_pending_macro == word[2]));
  assign issue = load_active & !skip & macro_ready;
  assign advance = load_active & (skip | macro_ready);
  assign finishing = advance & (slot_count == last_count);
  assign start = queued & config_clear & (!frame_first | !open_valid) & found & (!load_active | finishing);

  // words of a gate, ceil(N/2), and the count of the last slot that reads one
  logic [3:0] start_last_firing;
  logic [3:0] start_word_limit;
  logic [2:0] start_last_count;

  assign start_last_firing = bank_last_firing[dispatch_bank];
  assign start_word_limit = {1'b0, start_last_firing[3:1]} + 4'd1;

  always_comb begin
    if (start_word_limit == 4'd8) begin
      start_last_count = 3'd7;
    end else if (start_word_limit > 4'd4) begin
      start_last_count = 3'd6;
    end else begin
      start_last_count = {start_word_limit[1:0] - 2'd1, 1'b0};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_active <= 1'b0;
      slot_count <= '0;
      last_count <= '0;
      word_limit <= '0;
      sequence_beam <= '0;
      sequence_gate <= '0;
      sequence_engine <= '0;
      sequence_slot <= 1'b0;
      sequence_bank <= 1'b0;
      sequence_frame_last <= 1'b0;
    end else if (start) begin
      load_active <= 1'b1;
      slot_count <= '0;
      last_count <= start_last_count;
      word_limit <= start_word_limit;
      sequence_beam <= dispatch_beam;
      sequence_gate <= dispatch_gate;
      sequence_engine <= chosen;
      sequence_slot <= dispatch_slot;
      sequence_bank <= dispatch_bank;
      sequence_frame_last <= frame_last;
    end else if (finishing) begin
      load_active <= 1'b0;
    end else if (advance) begin
      slot_count <= slot_count + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dispatch_slot <= 1'b0;
      dispatch_gate <= '0;
      dispatch_beam <= '0;
      last_bank <= 1'b0;
      next_engine <= '0;
    end else if (start) begin
      dispatch_beam <= dispatch_beam + 2'd1;
      if (dispatch_beam == 2'd3) begin
        dispatch_gate <= dispatch_gate + 7'd1;
      end
      if (frame_last) begin
        dispatch_slot <= !dispatch_slot;
      end
      last_bank <= dispatch_bank;
      next_engine <= (chosen == 3'(ENGINES - 1)) ? 3'd0 : chosen + 3'd1;
    end
  end

  // memory reads
  for (genvar b = 0; b < 4; b++) begin : g_read
    assign read[b] = issue & (sequence_beam == b[1:0]);
  end

  assign read_word = word;
  assign read_gate = sequence_gate;

  // read pipeline, matching the four cycles from request to captured data
  localparam int STAGES = 4;

  logic       stage_valid [STAGES];
  logic       stage_last [STAGES];
  logic [2:0] stage_word [STAGES];
  logic [2:0] stage_engine [STAGES];
  logic [1:0] stage_beam [STAGES];
  logic [6:0] stage_gate [STAGES];
  logic       stage_slot [STAGES];
  logic       stage_bank [STAGES];
  logic       stage_frame_last [STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < STAGES; s++) begin
        stage_valid[s] <= 1'b0;
        stage_last[s] <= 1'b0;
        stage_word[s] <= '0;
        stage_engine[s] <= '0;
        stage_beam[s] <= '0;
        stage_gate[s] <= '0;
        stage_slot[s] <= 1'b0;
        stage_bank[s] <= 1'b0;
        stage_frame_last[s] <= 1'b0;
      end
    end else begin
      stage_valid[0] <= issue;
      stage_last[0] <= issue & (slot_count == last_count);
      stage_word[0] <= word;
      stage_engine[0] <= sequence_engine;
      stage_beam[0] <= sequence_beam;
      stage_gate[0] <= sequence_gate;
      stage_slot[0] <= sequence_slot;
      stage_bank[0] <= sequence_bank;
      stage_frame_last[0] <= sequence_frame_last;
      for (int s = 1; s < STAGES; s++) begin
        stage_valid[s] <= stage_valid[s-1];
        stage_last[s] <= stage_last[s-1];
        stage_word[s] <= stage_word[s-1];
        stage_engine[s] <= stage_engine[s-1];
        stage_beam[s] <= stage_beam[s-1];
        stage_gate[s] <= stage_gate[s-1];
        stage_slot[s] <= stage_slot[s-1];
        stage_bank[s] <= stage_bank[s-1];
        stage_frame_last[s] <= stage_frame_last[s-1];
      end
    end
  end

  // overrun: the newer ensemble has already written this gate
  localparam int L = STAGES - 1;

  logic overrun;

  assign overrun = (stage_slot[L] != write_slot) & ({1'b0, stage_gate[L]} < write_limit);

  // load beat
  logic load_frame_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
      load_done <= 1'b0;
      load_engine <= '0;
      load_word <= '0;
      load_tag <= '0;
      load_bank <= 1'b0;
      load_frame_last <= 1'b0;
      slot_release_index <= 1'b0;
    end else begin
      load_valid <= stage_valid[L];
      load_done <= stage_valid[L] & stage_last[L];
      load_engine <= stage_engine[L];
      load_word <= stage_word[L];
      load_bank <= stage_bank[L];
      load_frame_last <= stage_frame_last[L];
      slot_release_index <= stage_slot[L];
      load_tag <= '0;
      load_tag[0] <= overrun;
      load_tag[1] <= stage_bank[L];
      load_tag[5:2] <= slot_flags[stage_slot[L]];
      load_tag[12:6] <= stage_gate[L];
      load_tag[14:13] <= stage_beam[L];
      load_tag[15] <= stage_frame_last[L];
    end
  end

  always_ff @(posedge clk) begin
    load_data <= read_data[stage_beam[L]];
  end

  assign slot_release = load_done & load_frame_last;

  // engine reservations last from the start of a load to its done beat,
  // and one more cycle so that engine_free reflects the load
  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        reserved[e] <= 1'b0;
        recent[e] <= 1'b0;
      end else begin
        if (start & (chosen == 3'(e))) begin
          reserved[e] <= 1'b1;
        end else if (load_done & (load_engine == 3'(e))) begin
          reserved[e] <= 1'b0;
        end
        recent[e] <= load_done & (load_engine == 3'(e));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_engine <= '0;
    end else if (start & !result_taken) begin
      in_engine <= in_engine + 5'd1;
    end else if (result_taken & !start) begin
      in_engine <= in_engine - 5'd1;
    end
  end

  // frame header fields, held until the packer takes them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_valid <= 1'b0;
      open_number <= '0;
      open_last_firing <= '0;
      open_bases <= '0;
      open_flags <= '0;
      open_missing <= 1'b0;
    end else if (start & frame_first) begin
      open_valid <= 1'b1;
      open_number <= bank_number[dispatch_bank];
      open_last_firing <= start_last_firing;
      open_bases <= bank_bases[dispatch_bank];
      open_flags <= slot_flags[dispatch_slot];
      open_missing <= slot_missing[dispatch_slot];
    end else if (open_take) begin
      open_valid <= 1'b0;
    end
  end

  logic pipeline_busy;

  always_comb begin
    pipeline_busy = load_valid;
    for (int s = 0; s < STAGES; s++) begin
      pipeline_busy = pipeline_busy | stage_valid[s];
    end
  end

  assign idle = !queued & !load_active & !pipeline_busy & (in_engine == 5'd0) & !open_valid;

endmodule
