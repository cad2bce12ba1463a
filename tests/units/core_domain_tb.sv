module core_domain_tb;

  localparam int ENGINES = 4;
  localparam int ENTRY_WIDTH = 157;
  localparam int CONFIG_WIDTH = 1043;
  localparam int FRAME_ENTRIES = 1539;
  localparam int LATENCY_LIMIT = 144;
  // one entry every 51 core cycles, four beams at 40 MHz decimated by 16
  localparam int ENTRY_SPACING = 51;

  logic                    clk;
  logic                    rst_n;
  logic                    config_valid;
  logic [CONFIG_WIDTH-1:0] config_data;
  logic                    bank_free;
  logic                    input_valid;
  logic                    input_ready;
  logic [ENTRY_WIDTH-1:0]  input_data;
  logic                    sample_reset_seen;
  logic                    output_valid;
  logic                    output_ready;
  logic [31:0]             output_data;
  logic                    output_first;
  logic [7:0]              link_lost_frames;
  logic                    idle;

  core_domain #(.ENGINES(ENGINES), .ENTRY_WIDTH(ENTRY_WIDTH), .CONFIG_WIDTH(CONFIG_WIDTH)) dut (.*);

  initial clk = 1'b0;
  always #4 clk = !clk;

  longint cycle;
  int     errors;

  always @(posedge clk) cycle <= cycle + 1;

  // test state
  typedef struct {
    int          count;
    logic [7:0]  number;
    logic [3:0]  last_firing;
    logic [3:0]  shift;
    logic [3:0]  start_flags;
    logic [3:0]  final_flags;
    logic        restart;
    logic        missing;
    logic [7:0]  lost;
    logic        expect_overrun;
    int          image;
  } frame_t;

  // sample images: 0 is the memory, the others belong to ensembles
  logic [31:0] image [8][4][16][128];
  logic        written [4][16][128];
  frame_t      expected [$];
  int          image_next;
  int          frame_count;
  logic        restart_expected;
  logic [7:0]  lost_expected;
  logic [7:0]  bank_numbers [2];
  logic [3:0]  bank_firings [2];
  logic [3:0]  bank_shifts [2];
  logic        newest_bank;
  logic        active_bank;
  int          output_ready_percent;
  int          spacing;
  longint      last_pop;
  logic [ENTRY_WIDTH-1:0] entries [$];
  longint      write_cycle [128];
  int          max_latency;
  int          overrun_records;
  int          frames_seen;

  // input FIFO read side
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      if (input_valid && input_ready) begin
        void'(entries.pop_front());
        last_pop = cycle;
      end
      input_valid <= entries.size() > 0 && (cycle - last_pop >= longint'(spacing) - 1);
      if (entries.size() > 0) input_data <= entries[0];
    end
  end

  // output FIFO write side
  always @(posedge clk) begin
    output_ready <= ($urandom_range(99) < output_ready_percent);
  end

  function automatic logic [31:0] sample_value(int b, int f, int g, int seed);
    logic [15:0] i;
    logic [15:0] q;
    i = 16'((b * 7919 + f * 104729 + g * 1299709 + seed * 15485863) ^ 16'h5a5a);
    q = 16'((b * 3571 + f * 2749 + g * 7727 + seed * 86028121) ^ 16'ha5c3);
    return {i >>> 3, q >>> 3};
  endfunction

  task automatic push_entry(int f, int g, logic [7:0] tag, logic start, logic [3:0] flags, logic [3:0] last_firing, int seed, int target);
    logic [ENTRY_WIDTH-1:0] e;
    e = '0;
    for (int b = 0; b < 4; b++) begin
      e[32*b +: 32] = sample_value(b, f, g, seed);
      if (target >= 0) begin
        image[0][b][f][g] = e[32*b +: 32];
        image[target][b][f][g] = e[32*b +: 32];
        written[b][f][g] = 1'b1;
      end
    end
    e[134:128] = 7'(g);
    e[138:135] = 4'(f);
    e[146:139] = tag;
    e[147] = start;
    e[148] = 1'b0;
    e[152:149] = flags;
    e[156:153] = last_firing;
    entries.push_back(e);
  endtask

  // bank the core will choose for a tag, mirroring the configuration rules
  function automatic logic lookup(logic [7:0] tag, output logic missing);
    logic m0;
    logic m1;
    m0 = bank_numbers[0] == tag;
    m1 = bank_numbers[1] == tag;
    missing = !(m0 || m1);
    if (m0 && !m1) return 1'b0;
    if (m1 && !m0) return 1'b1;
    return newest_bank;
  endfunction

  // one ensemble: firings 0 to last_firing, the last one cut at last_gates
  task automatic send_ensemble(logic [7:0] tag, logic [3:0] last_firing, int last_gates, int seed,
                               logic [3:0] flags, logic closed, int last_spacing);
    frame_t fr;
    logic   bank;
    logic   missing;
    int     target;
    target = image_next;
    image_next = (image_next == 7) ? 1 : image_next + 1;
    image[target] = image[0];
    bank = lookup(tag, missing);
    active_bank = bank;
    fr.count = frame_count;
    frame_count++;
    fr.number = bank_numbers[bank];
    fr.last_firing = bank_firings[bank];
    fr.shift = bank_shifts[bank];
    // an ensemble closed before any gate is ready opens its frame already closed
    fr.start_flags = (closed && last_gates == 0) ? 4'hf : flags;
    fr.final_flags = closed ? 4'hf : flags;
    fr.restart = restart_expected;
    restart_expected = 1'b0;
    fr.missing = missing;
    fr.lost = 8'd0;
    fr.expect_overrun = 1'b0;
    fr.image = target;
    expected.push_back(fr);
    for (int f = 0; f <= int'(last_firing); f++) begin
      for (int g = 0; g < ((f == int'(last_firing)) ? last_gates : 128); g++) begin
        push_entry(f, g, tag, (f == 0) && (g == 0), flags, last_firing, seed, target);
      end
      if (f == int'(last_firing) - 1) begin
        wait (entries.size() == 0);
        spacing = last_spacing;
      end
    end
  endtask

  task automatic load_config(logic [7:0] number, logic [3:0] last_firing, logic [3:0] shift);
    logic bank;
    bank = !active_bank;
    @(negedge clk);
    config_data = '0;
    config_data[7:0] = number;
    config_data[11:8] = last_firing;
    config_data[18:15] = shift;
    config_valid = 1'b1;
    @(negedge clk);
    config_valid = 1'b0;
    bank_numbers[bank] = number;
    bank_firings[bank] = last_firing;
    bank_shifts[bank] = shift;
    newest_bank = bank;
  endtask

  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    entries.delete();
    expected.delete();
    frame_fill = 0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    frame_count = 0;
    restart_expected = 1'b1;
    bank_numbers = '{8'd0, 8'd0};
    bank_firings = '{4'd15, 4'd15};
    bank_shifts = '{4'd8, 4'd8};
    newest_bank = 1'b0;
    active_bank = 1'b0;
  endtask

  task automatic drain(int limit);
    int waited;
    waited = 0;
    while ((expected.size() > 0 || entries.size() > 0 || !idle) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (expected.size() > 0) begin
      $error("%0d frames missing after %0d cycles", expected.size(), limit);
      errors++;
    end
  endtask

  // expected record from an ensemble image, K = 0
  function automatic longint round_shift(longint value, int shift);
    return (shift == 0) ? value : ((value + (longint'(1) <<< (shift - 1))) >>> shift);
  endfunction

  function automatic logic [95:0] record_value(int target, int b, int g, int last_firing, int shift, output logic saturated);
    longint r0, re, im, v;
    logic signed [15:0] i0, q0, i1, q1;
    logic [31:0] f0, f1, f2;
    r0 = 0; re = 0; im = 0; i0 = 0; q0 = 0;
    for (int n = 0; n <= last_firing; n++) begin
      i1 = image[target][b][n][g][31:16];
      q1 = image[target][b][n][g][15:0];
      r0 += longint'(i1) * i1 + longint'(q1) * q1;
      if (n > 0) begin
        re += longint'(i1) * i0 + longint'(q1) * q0;
        im += longint'(q1) * i0 - longint'(i1) * q0;
      end
      i0 = i1; q0 = q1;
    end
    saturated = 1'b0;
    v = round_shift(r0, shift);
    if (v > (longint'(1) <<< 30) - 1) begin v = (longint'(1) <<< 30) - 1; saturated = 1'b1; end
    f0 = {2'b00, 30'(v)};
    v = round_shift(re, shift);
    if (v > (longint'(1) <<< 31) - 1) begin v = (longint'(1) <<< 31) - 1; saturated = 1'b1; end
    if (v < -(longint'(1) <<< 31)) begin v = -(longint'(1) <<< 31); saturated = 1'b1; end
    f1 = 32'(v);
    v = round_shift(im, shift);
    if (v > (longint'(1) <<< 31) - 1) begin v = (longint'(1) <<< 31) - 1; saturated = 1'b1; end
    if (v < -(longint'(1) <<< 31)) begin v = -(longint'(1) <<< 31); saturated = 1'b1; end
    f2 = 32'(v);
    return {f0, f1, f2};
  endfunction

  // frame checker
  logic [31:0] frame_words [FRAME_ENTRIES];
  int          frame_fill;

  task automatic check_frame();
    frame_t      fr;
    logic [15:0] status;
    logic [15:0] final_status;
    logic        overrun_any;
    logic        saturated_any;
    frames_seen++;
    if (expected.size() == 0) begin
      $error("unexpected frame");
      errors++;
      return;
    end
    fr = expected.pop_front();
    status = {fr.lost, 2'b00, fr.missing, fr.restart, fr.start_flags};
    if (frame_words[0] !== {16'hd5e3, 16'(fr.count)}) begin
      $error("frame %0d: header word 0 %h", fr.count, frame_words[0]);
      errors++;
    end
    if (frame_words[1] !== {fr.number, fr.last_firing, 4'd0, status}) begin
      $error("frame %0d: header word 1 %h, expected %h", fr.count, frame_words[1], {fr.number, fr.last_firing, 4'd0, status});
      errors++;
    end
    overrun_any = 1'b0;
    saturated_any = 1'b0;
    for (int r = 0; r < 512; r++) begin
      logic [95:0] value;
      logic        saturated;
      logic [31:0] field;
      field = frame_words[2 + 3 * r];
      value = record_value(fr.image, r % 4, r / 4, int'(fr.last_firing), int'(fr.shift), saturated);
      overrun_any |= field[30];
      saturated_any |= field[31];
      if (field[30]) begin
        overrun_records++;
        if (!fr.expect_overrun) begin
          $error("frame %0d: record %0d flagged overrun", fr.count, r);
          errors++;
        end
      end else if ({field[31], 2'b00, field[29:0], frame_words[3 + 3 * r], frame_words[4 + 3 * r]} !== {saturated, value}) begin
        $error("frame %0d: record %0d is %h %h %h, expected %h", fr.count, r, field, frame_words[3 + 3 * r], frame_words[4 + 3 * r], value);
        errors++;
      end
    end
    final_status = {fr.lost, saturated_any, overrun_any, fr.missing, fr.restart, fr.final_flags};
    if (frame_words[FRAME_ENTRIES - 1] !== {final_status, 1'b1, 15'(fr.count)}) begin
      $error("frame %0d: trailer %h, expected %h", fr.count, frame_words[FRAME_ENTRIES - 1], {final_status, 1'b1, 15'(fr.count)});
      errors++;
    end
  endtask

  always @(posedge clk) begin
    if (rst_n && output_valid && output_ready) begin
      if (output_first != (frame_fill == 0)) begin
        $error("output_first %b at entry %0d", output_first, frame_fill);
        errors++;
      end
      frame_words[frame_fill] = output_data;
      // latency of a gate: its last record word against the write of its last sample
      if (frame_fill >= 2 && frame_fill < FRAME_ENTRIES - 1 && (frame_fill - 2) % 12 == 11) begin
        int g;
        g = (frame_fill - 2) / 12;
        if (write_cycle[g] >= 0) begin
          if (int'(cycle - write_cycle[g]) > max_latency) max_latency = int'(cycle - write_cycle[g]);
          write_cycle[g] = -1;
        end
      end
      frame_fill++;
      if (frame_fill == FRAME_ENTRIES) begin
        check_frame();
        frame_fill = 0;
      end
    end
  end

  // the pins carry the write in the cycle after it is issued
  logic [3:0] latency_firing;

  always @(posedge clk) begin
    if (rst_n && dut.write && dut.write_firing == latency_firing) write_cycle[dut.write_gate] <= cycle + 1;
  end

  // dispatch order, from the load tags
  int dispatch_index;

  always @(posedge clk) begin
    if (!rst_n) begin
      dispatch_index <= 0;
    end else if (dut.load_done) begin
      if ({dut.load_tag[12:6], dut.load_tag[14:13]} !== 9'(dispatch_index)) begin
        $error("dispatch %0d carries gate %0d beam %0d", dispatch_index, dut.load_tag[12:6], dut.load_tag[14:13]);
        errors++;
      end
      if (dut.load_tag[15] !== (dispatch_index == 511)) begin
        $error("frame end tag at dispatch %0d", dispatch_index);
        errors++;
      end
      dispatch_index <= (dispatch_index + 1) % 512;
    end
  end

  // memory contents against the written image
  event check_memories;

  for (genvar b = 0; b < 4; b++) begin : g_peek
    for (genvar x = 0; x < 2; x++) begin : g_macro
      always @(check_memories) begin
        for (int a = 0; a < 512; a++) begin
          logic [63:0] word;
          word = dut.g_beam[b].u_memory.g_macro[x].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a];
          for (int h = 0; h < 2; h++) begin
            int f;
            int g;
            f = 8 * x + 2 * (a / 128) + h;
            g = a % 128;
            if (written[b][f][g] && word[32 * h +: 32] !== image[0][b][f][g]) begin
              $error("beam %0d firing %0d gate %0d holds %h, expected %h", b, f, g, word[32 * h +: 32], image[0][b][f][g]);
              errors++;
            end
          end
        end
      end
    end
  end

  task automatic verify_memories();
    -> check_memories;
    #1;
  endtask

  // tests
  task automatic test_basic();
    core_reset();
    output_ready_percent = 80;
    spacing = 1;
    @(negedge clk);
    link_lost_frames = 8'd3;
    send_ensemble(8'd0, 4'd15, 128, 1, 4'h0, 1'b0, 1);
    expected[0].lost = 8'd3;
    // the count moves after the header's status has left, and the final status keeps the header's
    wait (frame_fill > 2 || frames_seen > 0);
    @(negedge clk);
    link_lost_frames = 8'd255;
    wait (frames_seen > 0 || expected.size() == 0);
    spacing = 1;
    send_ensemble(8'd0, 4'd15, 128, 2, 4'h2, 1'b0, 1);
    expected[$].lost = 8'd255;
    drain(40000);
    link_lost_frames = 8'd0;
    verify_memories();
  endtask

  task automatic test_latency();
    core_reset();
    output_ready_percent = 100;
    spacing = 1;
    latency_firing = 4'd15;
    for (int g = 0; g < 128; g++) write_cycle[g] = -1;
    max_latency = 0;
    send_ensemble(8'd0, 4'd15, 128, 3, 4'h0, 1'b0, 200);
    drain(40000);
    $display("latency: %0d cycles at most from the last sample write to the last record word", max_latency);
    if (max_latency > LATENCY_LIMIT || max_latency == 0) begin
      $error("latency %0d over %0d", max_latency, LATENCY_LIMIT);
      errors++;
    end
    latency_firing = 4'd0;
  endtask

  task automatic test_config();
    core_reset();
    output_ready_percent = 90;
    spacing = ENTRY_SPACING;
    if (bank_free !== 1'b1) begin
      $error("bank_free low after reset");
      errors++;
    end
    load_config(8'd5, 4'd3, 4'd2);
    repeat (2) @(negedge clk);
    if (bank_free !== 1'b0) begin
      $error("bank_free high after a load");
      errors++;
    end
    send_ensemble(8'd5, 4'd3, 128, 4, 4'h0, 1'b0, ENTRY_SPACING);
    send_ensemble(8'd9, 4'd3, 128, 5, 4'h0, 1'b0, ENTRY_SPACING);
    drain(40000);
    if (bank_free !== 1'b1) begin
      $error("bank_free low with every gate of the old bank gone");
      errors++;
    end
    load_config(8'd6, 4'd1, 4'd0);
    send_ensemble(8'd6, 4'd1, 128, 6, 4'h0, 1'b0, ENTRY_SPACING);
    drain(40000);
    verify_memories();
  endtask

  task automatic test_close();
    core_reset();
    output_ready_percent = 90;
    spacing = ENTRY_SPACING;
    load_config(8'd1, 4'd3, 4'd4);
    send_ensemble(8'd1, 4'd3, 60, 7, 4'h0, 1'b1, ENTRY_SPACING);
    send_ensemble(8'd1, 4'd3, 128, 8, 4'h4, 1'b0, ENTRY_SPACING);
    drain(40000);
    send_ensemble(8'd1, 4'd3, 0, 9, 4'h0, 1'b1, ENTRY_SPACING);
    wait (entries.size() == 0);
    @(negedge clk);
    sample_reset_seen = 1'b1;
    @(negedge clk);
    sample_reset_seen = 1'b0;
    drain(40000);
    verify_memories();
  endtask

  task automatic test_overrun();
    core_reset();
    spacing = 8;
    load_config(8'd2, 4'd1, 4'd0);
    output_ready_percent = 0;
    send_ensemble(8'd2, 4'd1, 128, 10, 4'h0, 1'b0, 8);
    expected[$].expect_overrun = 1'b1;
    send_ensemble(8'd2, 4'd1, 128, 11, 4'h0, 1'b0, 8);
    wait (entries.size() == 0);
    repeat (200) @(negedge clk);
    output_ready_percent = 100;
    drain(40000);
    if (overrun_records == 0) begin
      $error("no overrun flagged");
      errors++;
    end
    $display("overrun records: %0d of 1024", overrun_records);
    if (overrun_records > 1000) begin
      $error("every record flagged, loads before the overwrite were not told apart");
      errors++;
    end
  endtask

  task automatic test_reset();
    core_reset();
    output_ready_percent = 90;
    spacing = 1;
    send_ensemble(8'd0, 4'd15, 40, 12, 4'h0, 1'b0, 1);
    repeat (300) @(negedge clk);
    core_reset();
    for (int g = 0; g < 20; g++) push_entry(3, g, 8'd0, 1'b0, 4'h0, 4'd15, 13, -1);
    send_ensemble(8'd0, 4'd1, 128, 14, 4'h0, 1'b0, 1);
    drain(40000);
    verify_memories();
  endtask

  string test_name;

  initial begin
    errors = 0;
    cycle = 0;
    last_pop = 0;
    rst_n = 1'b0;
    config_valid = 1'b0;
    config_data = '0;
    sample_reset_seen = 1'b0;
    link_lost_frames = '0;
    output_ready_percent = 100;
    spacing = 1;
    image_next = 1;
    frame_fill = 0;
    frames_seen = 0;
    overrun_records = 0;
    latency_firing = 4'd0;
    max_latency = 0;
    for (int g = 0; g < 128; g++) write_cycle[g] = -1;
    written = '{default: '{default: '{default: 1'b0}}};
    if (!$value$plusargs("test=%s", test_name)) test_name = "all";
    if (test_name == "all" || test_name == "basic") test_basic();
    if (test_name == "all" || test_name == "latency") test_latency();
    if (test_name == "all" || test_name == "config") test_config();
    if (test_name == "all" || test_name == "close") test_close();
    if (test_name == "all" || test_name == "overrun") test_overrun();
    if (test_name == "all" || test_name == "reset") test_reset();
    repeat (10) @(negedge clk);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #100ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
