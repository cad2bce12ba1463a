module sample_domain_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         core_running = 1'b0;
  logic [55:0]  beam_rf = '0;
  logic         beam_valid = 1'b0;
  logic         beam_firing_start = 1'b0;
  logic         beam_ensemble_start = 1'b0;
  logic         config_valid = 1'b0;
  logic [27:0]  config_data = '0;
  logic         pending_empty;
  logic         write_valid;
  logic         write_ready = 1'b1;
  logic         write_taken = 1'b0;
  logic [156:0] write_data;
  logic         idle;

  sample_domain dut (
    .clk                 (clk),
    .free_clk            (clk),
    .rst_n               (rst_n),
    .beam_rf             (beam_rf),
    .beam_valid          (beam_valid),
    .beam_firing_start   (beam_firing_start),
    .beam_ensemble_start (beam_ensemble_start),
    .config_valid        (config_valid),
    .config_data         (config_data),
    .pending_empty       (pending_empty),
    .core_running        (core_running),
    .write_valid         (write_valid),
    .write_ready         (write_ready),
    .write_taken         (write_taken),
    .write_data          (write_data),
    .idle                (idle)
  );

  always #12.5 clk = ~clk;

  // the FIFO's published pointer shows a write one edge later
  always @(posedge clk) write_taken <= write_valid && write_ready;

  int errors = 0;
  int checked = 0;
  int saturated = 0;
  int gap_percent = 20;
  bit allow_drops = 1'b0;
  bit dropped_seen = 1'b0;
  bit ignore_unexpected = 1'b0;

  // bench view of the configuration
  int active_number = 0;
  int active_length = 15;
  int active_increment = 'h1000;
  bit pending = 1'b0;
  int pending_number;
  int pending_length;
  int pending_increment;
  int firing_index;
  bit ensemble_incomplete;

  // golden arithmetic, written from the specification
  function automatic int table_sine(int index);
    int quadrant = (index / 256) % 4;
    int step = index % 256;
    int k = (quadrant % 2 == 1) ? 255 - step : step;
    int magnitude = int'($floor(32767.0 * $sin(2.0 * 3.14159265358979 * (k + 0.5) / 1024.0) + 0.5));
    return (quadrant >= 2) ? -magnitude : magnitude;
  endfunction

  function automatic longint wrap27(longint value);
    longint low = value & 64'h7ffffff;
    return (low >= 64'h4000000) ? low - 64'h8000000 : low;
  endfunction

  function automatic int round_saturate(longint comb);
    longint scaled = (comb + 512) >>> 10;
    if (scaled > 32767) return 32767;
    if (scaled < -32768) return -32768;
    return int'(scaled);
  endfunction

  typedef struct {
    int firing;
    int gate;
    int tag;
    int length;
    bit incomplete;
    int i_value [4];
    int q_value [4];
  } entry_t;

  entry_t expected [$];

  // markers: an ensemble start, written after every entry of the firings before it, or a flag entry
  typedef struct {
    bit start;
    int tag;
    int length;
    int entries_before;
  } marker_t;

  marker_t markers [$];
  int entries_seen = 0;

  // writes taken aside from the scoreboard
  bit capturing = 1'b0;
  logic [156:0] captured [$];
  bit synced = 1'b0;
  bit flag_due = 1'b0;

  // samples of the firing being sent
  int firing_samples [4][$];

  task automatic close_firing(int firing, bit incomplete);
    int count = firing_samples[0].size();
    int base = expected.size();
    for (int g = 0; g < count / 16; g++) begin
      entry_t e;
      e.firing = firing;
      e.gate = g;
      e.tag = active_number;
      e.length = active_length;
      e.incomplete = incomplete;
      expected.push_back(e);
    end
    for (int b = 0; b < 4; b++) begin
      longint y1_i = 0;
      longint y2_i = 0;
      longint y3_i = 0;
      longint y1_q = 0;
      longint y2_q = 0;
      longint y3_q = 0;
      longint z_i [$];
      longint z_q [$];
      for (int n = 0; n < count; n++) begin
        int phase = (n * active_increment) % 65536;
        int index = phase / 64;
        longint x = firing_samples[b][n];
        longint product_cos = x * table_sine((index + 256) % 1024);
        longint product_sin = x * table_sine(index);
        y1_i += product_cos >>> 15;
        y1_q += -(product_sin >>> 15);
        y2_i += y1_i;
        y2_q += y1_q;
        y3_i += y2_i;
        y3_q += y2_q;
        if (n % 16 == 15) begin
          z_i.push_back(y3_i);
          z_q.push_back(y3_q);
        end
      end
      for (int g = 0; g < z_i.size(); g++) begin
        longint c_i = z_i[g] - 3 * ((g >= 1) ? z_i[g-1] : 0) + 3 * ((g >= 2) ? z_i[g-2] : 0) - ((g >= 3) ? z_i[g-3] : 0);
        longint c_q = z_q[g] - 3 * ((g >= 1) ? z_q[g-1] : 0) + 3 * ((g >= 2) ? z_q[g-2] : 0) - ((g >= 3) ? z_q[g-3] : 0);
        expected[base + g].i_value[b] = round_saturate(wrap27(c_i));
        expected[base + g].q_value[b] = round_saturate(wrap27(c_q));
      end
      firing_samples[b].delete();
    end
  endtask

  // stimulus
  int tone_step [4] = '{4096, 1337, 9000, 4096};
  int tone_amplitude [4] = '{6000, 8191, 300, 8191};

  function automatic int tone(int b, int n);
    real angle = 2.0 * 3.14159265358979 * ((n * tone_step[b]) % 65536) / 65536.0;
    int value;
    if (b == 3) begin
      // full scale square wave, a constant when the tone step is 0
      return ($cos(angle) >= 0.0) ? 8191 : -8192;
    end
    value = int'($floor(tone_amplitude[b] * $cos(angle + 0.3 * b) + 0.5));
    return value;
  endfunction

  task automatic send_sample(bit firing_start, bit ensemble_start, int n);
    while ($urandom_range(99) < gap_percent) begin
      @(negedge clk);
      beam_valid = 1'b0;
      beam_firing_start = 1'($urandom_range(1));
      beam_ensemble_start = 1'($urandom_range(1));
      beam_rf = {$urandom, $urandom};
    end
    @(negedge clk);
    beam_valid = 1'b1;
    beam_firing_start = firing_start;
    beam_ensemble_start = ensemble_start;
    for (int b = 0; b < 4; b++) begin
      beam_rf[14*b +: 14] = 14'(tone(b, n));
    end
  endtask

  task automatic idle_cycles(int count);
    repeat (count) begin
      @(negedge clk);
      beam_valid = 1'b0;
    end
  endtask

  // one firing of the given length; accepted says whether the DUT should take it
  task automatic send_firing(bit ensemble_start, int length, bit accepted);
    if (ensemble_start) begin
      marker_t m;
      if (pending) begin
        active_number = pending_number;
        active_length = pending_length;
        active_increment = pending_increment;
        pending = 1'b0;
      end
      firing_index = 0;
      ensemble_incomplete = 1'b0;
      m.start = 1'b1;
      m.tag = active_number;
      m.length = active_length;
      m.entries_before = entries_seen + expected.size();
      markers.push_back(m);
      synced = 1'b1;
      flag_due = 1'b1;
    end else if (!accepted && synced && flag_due) begin
      // the first firing start after the last firing
      marker_t m;
      m.start = 1'b0;
      markers.push_back(m);
      flag_due = 1'b0;
    end
    if (accepted) begin
      for (int n = 0; n < length && n < 2048; n++) begin
        for (int b = 0; b < 4; b++) firing_samples[b].push_back(tone(b, n));
      end
      close_firing(firing_index, ensemble_incomplete);
      if (length < 2048) ensemble_incomplete = 1'b1;
      firing_index++;
    end
    for (int n = 0; n < length; n++) begin
      send_sample(n == 0, ensemble_start && n == 0, n);
    end
  endtask

  task automatic send_config(int number, int length_minus_one, int increment);
    @(negedge clk);
    config_valid = 1'b1;
    config_data = {16'(increment), 4'(length_minus_one), 8'(number)};
    @(negedge clk);
    config_valid = 1'b0;
    pending = 1'b1;
    pending_number = number;
    pending_length = length_minus_one;
    pending_increment = increment;
  endtask

  // scoreboard
  always @(posedge clk) begin
    if (rst_n && write_valid && write_ready && capturing) begin
      captured.push_back(write_data);
    end else if (rst_n && write_valid && write_ready && write_data[148]) begin
      marker_t m;
      if (markers.size() == 0 && ignore_unexpected) begin
        checked++;
      end else if (markers.size() == 0) begin
        $display("unexpected marker %b at %t", write_data[147], $time);
        errors++;
      end else begin
        m = markers.pop_front();
        if (m.start) dropped_seen = 1'b0;
        if (write_data[147] != m.start || (m.start && (int'(write_data[146:139]) != m.tag || int'(write_data[156:153]) != m.length
            || entries_seen != m.entries_before || write_data[152:149] != 4'h0)) || (!m.start && write_data[152:149] != 4'hf)) begin
          $display("marker: got start %b tag %0d length %0d flags %h after %0d entries, expected %b %0d %0d after %0d",
                   write_data[147], write_data[146:139], write_data[156:153], write_data[152:149], entries_seen,
                   m.start, m.tag, m.length, m.entries_before);
          errors++;
        end
        checked++;
      end
    end else if (rst_n && write_valid && write_ready) begin
      entry_t e;
      int gate;
      int firing;
      gate = int'(write_data[134:128]);
      firing = int'(write_data[138:135]);
      while (allow_drops && expected.size() > 0 && (expected[0].firing != firing || expected[0].gate != gate)) begin
        void'(expected.pop_front());
        entries_seen++;
        dropped_seen = 1'b1;
      end
      if (expected.size() == 0 && ignore_unexpected) begin
        checked++;
      end else if (expected.size() == 0) begin
        $display("unexpected entry firing %0d gate %0d at %t", firing, gate, $time);
        errors++;
      end else begin
        e = expected.pop_front();
        entries_seen++;
        if (dropped_seen) e.incomplete = 1'b1;
        if (gate != e.gate || firing != e.firing || int'(write_data[146:139]) != e.tag || int'(write_data[156:153]) != e.length
            || write_data[147] != 1'b0 || write_data[152:149] != {4{e.incomplete}}) begin
          $display("entry fields: got firing %0d gate %0d tag %0d length %0d flags %b %h, expected %0d %0d %0d %0d %b",
                   firing, gate, write_data[146:139], write_data[156:153], write_data[147], write_data[152:149],
                   e.firing, e.gate, e.tag, e.length, e.incomplete);
          errors++;
        end
        for (int b = 0; b < 4; b++) begin
          int got_i;
          int got_q;
          got_i = int'(signed'(write_data[32*b+16 +: 16]));
          got_q = int'(signed'(write_data[32*b +: 16]));
          if (got_i != e.i_value[b] || got_q != e.q_value[b]) begin
            if (errors < 20) $display("firing %0d gate %0d beam %0d: got %0d %0d, expected %0d %0d", firing, gate, b, got_i, got_q, e.i_value[b], e.q_value[b]);
            errors++;
          end
          if (got_i >= 32760 || got_i == -32768 || got_q >= 32760 || got_q == -32768) saturated++;
        end
        checked++;
      end
    end
  end

  // background stalls and reset
  int stall_mode = 0;
  int stall_count = 0;
  int reset_countdown = 0;

  always @(negedge clk) begin
    stall_count <= stall_count + 1;
    if (stall_mode == 1) begin
      write_ready <= (stall_count % 53) >= 12;
    end else if (stall_mode == 2) begin
      if (stall_count % 1000 == 300) write_ready <= 1'b0;
      if (stall_count % 1000 == 500) write_ready <= 1'b1;
    end
    if (reset_countdown > 0) begin
      reset_countdown <= reset_countdown - 1;
      if (reset_countdown == 4) rst_n <= 1'b0;
      if (reset_countdown == 1) rst_n <= 1'b1;
    end
  end

  task automatic drain();
    idle_cycles(40);
    if (expected.size() != 0 || markers.size() != 0) begin
      $display("%0d entries and %0d markers missing", expected.size(), markers.size());
      errors++;
      expected.delete();
      markers.delete();
    end
  endtask

  // raise write_ready in the cycle in which the given count of entries has completed
  task automatic release_at_entry(int count);
    int seen = 0;
    while (seen < count) begin
      @(negedge clk);
      if (dut.entry_complete) seen++;
    end
    write_ready = 1'b1;
  endtask

  function automatic bit marker_is(logic [156:0] data, bit start, int tag);
    return data[148] && data[147] == start && int'(data[146:139]) == tag;
  endfunction

  // With an older entry held, the first entry of a new ensemble that the FIFO takes carries its start
  // and the incomplete flags of the entries dropped before it. With two starts waiting, each is written
  // as a marker, in order.
  task automatic starts_held();
    bit ok;
    capturing = 1'b1;
    captured.delete();
    for (int n = 0; n < 32; n++) send_sample(n == 0, n == 0, n);
    idle_cycles(20);
    write_ready = 1'b0;
    for (int n = 32; n < 48; n++) send_sample(1'b0, 1'b0, n);
    // the held entry and the new ensemble's first two gates complete ahead of the one that is taken
    fork
      for (int n = 0; n < 48; n++) send_sample(n == 0, n == 0, n);
      release_at_entry(4);
    join
    idle_cycles(20);
    ok = captured.size() == 5 && marker_is(captured[0], 1'b1, active_number) && captured[3][138:128] == {4'd0, 7'd2}
         && !captured[3][148] && !captured[3][147] && captured[4][138:128] == {4'd0, 7'd2} && !captured[4][148]
         && captured[4][147] && captured[4][152:149] == 4'hf;
    if (!ok) begin
      $display("start carried by an entry: %0d writes", captured.size());
      foreach (captured[i]) $display("  marker %b start %b firing %0d gate %0d flags %h", captured[i][148], captured[i][147],
                                     captured[i][138:135], captured[i][134:128], captured[i][152:149]);
      errors++;
    end

    captured.delete();
    write_ready = 1'b0;
    for (int n = 0; n < 16; n++) send_sample(n == 0, n == 0, n);
    for (int n = 0; n < 20; n++) send_sample(n == 0, n == 0, n);
    for (int n = 0; n < 20; n++) send_sample(n == 0, n == 0, n);
    idle_cycles(30);
    write_ready = 1'b1;
    idle_cycles(20);
    ok = captured.size() == 3 && marker_is(captured[0], 1'b1, active_number) && marker_is(captured[1], 1'b1, active_number)
         && marker_is(captured[2], 1'b1, active_number) && captured[2][152:149] == 4'hf;
    if (!ok) begin
      $display("two starts waiting: %0d writes", captured.size());
      foreach (captured[i]) $display("  marker %b start %b firing %0d gate %0d flags %h", captured[i][148], captured[i][147],
                                     captured[i][138:135], captured[i][134:128], captured[i][152:149]);
      errors++;
    end
    checked += 8;
    capturing = 1'b0;
    dropped_seen = 1'b0;
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    #1 rst_n = 1'b0;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    core_running = 1'b1;
    repeat (3) @(negedge clk);
    if (!idle || !pending_empty) begin
      $display("not idle after reset");
      errors++;
    end

    // no ensemble start yet, so nothing is written
    send_firing(1'b0, 64, 1'b0);
    drain();

    // new configuration, three firings and one past the end
    send_config(7, 2, 'h0b6d);
    if (pending_empty) begin
      $display("pending_empty high with a configuration waiting");
      errors++;
    end
    send_firing(1'b1, 2048, 1'b1);
    if (!pending_empty) begin
      $display("configuration not activated");
      errors++;
    end
    send_firing(1'b0, 2048, 1'b1);
    send_firing(1'b0, 2100, 1'b1);
    send_firing(1'b0, 300, 1'b0);
    drain();

    // firing cut short, later entries flagged
    send_firing(1'b1, 2048, 1'b1);
    send_firing(1'b0, 1000, 1'b1);
    send_firing(1'b0, 2048, 1'b1);
    drain();

    // FIFO stalls, short ones lose nothing and a long one drops entries
    stall_mode = 1;
    send_firing(1'b1, 2048, 1'b1);
    stall_mode = 0;
    @(negedge clk);
    write_ready = 1'b1;
    allow_drops = 1'b1;
    stall_mode = 2;
    send_firing(1'b0, 2048, 1'b1);
    stall_mode = 0;
    @(negedge clk);
    write_ready = 1'b1;
    send_firing(1'b0, 2048, 1'b1);
    drain();
    allow_drops = 1'b0;
    if (!dropped_seen) begin
      $display("the long stall dropped nothing");
      errors++;
    end

    // ensemble starts behind a full FIFO
    gap_percent = 0;
    starts_held();
    gap_percent = 20;

    // reset mid-firing drops data until the next ensemble start
    // entries written before the reset are not checked here
    ignore_unexpected = 1'b1;
    reset_countdown = 900;
    send_firing(1'b1, 2048, 1'b0);
    ignore_unexpected = 1'b0;
    expected.delete();
    markers.delete();
    synced = 1'b0;
    active_number = 0;
    active_length = 15;
    active_increment = 'h1000;
    pending = 1'b0;
    send_firing(1'b0, 2048, 1'b0);
    drain();
    gap_percent = 0;
    send_firing(1'b1, 2048, 1'b1);
    send_config(9, 1, 'h2222);
    send_firing(1'b0, 700, 1'b1);
    send_firing(1'b1, 2048, 1'b1);
    send_firing(1'b0, 2048, 1'b1);
    drain();
    // full scale, oscillator at phase 0 and beams held at the rails
    send_config(11, 1, 0);
    tone_step = '{0, 0, 0, 32768};
    tone_amplitude = '{8191, -8192, 8191, 8191};
    send_firing(1'b1, 2048, 1'b1);
    send_firing(1'b0, 2048, 1'b1);
    drain();

    repeat (4) @(negedge clk);
    if (!idle) begin
      $display("not idle at the end");
      errors++;
    end

    $display("%0d entries checked, %0d full-scale values, %0d errors", checked, saturated, errors);
    if (errors == 0 && checked > 700 && saturated > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #20ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
