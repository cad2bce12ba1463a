`timescale 1ns / 1ps

module tambourin_tb;

  import tambourin_ref_pkg::*;

  localparam int SLOTS = 8;
  localparam int CORE = 0;
  localparam int SAMPLE = 1;
  localparam int LINK = 2;
  localparam int REGISTER = 3;
  localparam int FIGURE_LIMIT = 12750;
  localparam int OUTPUT_FIFO_ENTRIES = 1024;
  localparam int INPUT_FIFO_ENTRIES = 8;

  // minimum reset lengths (ns), in domain order
  localparam real RESET_MIN [4] = '{200.0, 200.0, 80.0, 200.0};

  // ports
  logic        cclk = 0;
  logic        cclk_rst_n = 0;
  logic        stop_cclk_req = 0;
  logic        stop_cclk_ack;
  logic        sclk = 0;
  logic        sclk_rst_n = 0;
  logic        stop_sclk_req = 0;
  logic        stop_sclk_ack;
  logic [55:0] beam_rf = '0;
  logic        beam_valid = 0;
  logic        beam_firing_start = 0;
  logic        beam_ensemble_start = 0;
  logic        lclk = 0;
  logic        lclk_rst_n = 0;
  logic        stop_lclk_req = 0;
  logic        stop_lclk_ack;
  logic [15:0] cable_data;
  logic        cable_valid;
  logic        cable_ready = 0;
  logic        pclk = 0;
  logic        pclk_rst_n = 0;
  logic        stop_pclk_req = 0;
  logic        stop_pclk_ack;
  logic        reg_req = 0;
  logic        reg_write = 0;
  logic [7:0]  reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  logic [15:0] reg_rdata;
  logic        reg_ack;
  logic        reg_error;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  tambourin dut (.*);

  // run options
  string test_name = "workload";
  int unsigned seed = 1;
  real cclk_period = 7.843;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", cclk_period));
    void'($urandom(seed));
  end

  function automatic int random_range(int low, int high);
    return low + int'($urandom % unsigned'(high - low + 1));
  endfunction

  // checks and summary
  string check_names[$];
  int check_pass[string];
  int check_fail[string];

  function automatic void note_check(string name);
    if (!check_pass.exists(name)) begin
      check_pass[name] = 0;
      check_fail[name] = 0;
      check_names.push_back(name);
    end
  endfunction

  function automatic void pass(string name);
    note_check(name);
    check_pass[name]++;
  endfunction

  function automatic void fail(string name, string detail);
    note_check(name);
    check_fail[name]++;
    if (check_fail[name] <= 4) $display("[%0t ns] FAIL %s: %s", $realtime, name, detail);
  endfunction

  function automatic void check(string name, bit ok, string detail);
    if (ok) pass(name);
    else fail(name, detail);
  endfunction

  bit run_finished = 0;
  int known_pass = 0;
  int stop_valid_pass = 0;

  task automatic finish_run();
    int failures;
    failures = 0;
    run_finished = 1;
    if (known_pass > 0) begin
      note_check("control_known");
      check_pass["control_known"] += known_pass;
    end
    if (stop_valid_pass > 0) begin
      note_check("link_stop_valid");
      check_pass["link_stop_valid"] += stop_valid_pass;
    end
    foreach (check_names[i]) begin
      $display("check %s: %0d passed, %0d failed", check_names[i], check_pass[check_names[i]], check_fail[check_names[i]]);
      failures += check_fail[check_names[i]];
    end
    if (check_names.size() == 0) failures = 1;
    $display("frames: %0d seen, %0d matched, %0d flagged, %0d invalid, %0d cut by a link reset, %0d ensembles without a frame",
             frames_seen, frames_matched, frames_flagged, frames_invalid, frames_cut, ensembles_lost);
    $display("test %s seed %0d ended at %0.1f us", test_name, seed, $realtime / 1000.0);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // watchdog
  real watchdog_us = 3000.0;

  initial begin
    #1;
    while ($realtime < watchdog_us * 1000.0) #(10000.0);
    fail("watchdog", $sformatf("test %s still running after %0.0f us", test_name, watchdog_us));
    finish_run();
  end

  // clocks and pre-edge monitors
  longint cclk_count = 0;
  longint sclk_count = 0;
  longint lclk_count = 0;
  longint pclk_count = 0;
  real rise_time [4] = '{-1000.0, -1000.0, -1000.0, -1000.0};

  initial begin
    #(random_range(0, 7000) / 1000.0);
    forever begin
      #(cclk_period / 2.0);
      cclk_count++;
      core_sample();
      rise_time[CORE] = $realtime;
      cclk = 1;
      #(cclk_period / 2.0);
      cclk = 0;
    end
  end

  initial begin
    #(random_range(0, 25000) / 1000.0);
    forever begin
      #12.5;
      sclk_count++;
      sample_sample();
      rise_time[SAMPLE] = $realtime;
      sclk = 1;
      #12.5;
      sclk = 0;
    end
  end

  initial begin
    #(random_range(0, 20000) / 1000.0);
    forever begin
      #10.0;
      lclk_count++;
      link_sample();
      rise_time[LINK] = $realtime;
      lclk = 1;
      #10.0;
      lclk = 0;
    end
  end

  initial begin
    #(random_range(0, 50000) / 1000.0);
    forever begin
      #25.0;
      pclk_count++;
      register_sample();
      rise_time[REGISTER] = $realtime;
      pclk = 1;
      #25.0;
      pclk = 0;
    end
  end

  task automatic wait_edges(int domain, int count);
    repeat (count) begin
      case (domain)
        CORE: @(posedge cclk);
        SAMPLE: @(posedge sclk);
        LINK: @(posedge lclk);
        default: @(posedge pclk);
      endcase
    end
  endtask

  task automatic wait_us(real us);
    #(us * 1000.0);
  endtask

  function automatic real period_of(int domain);
    case (domain)
      CORE: return cclk_period;
      SAMPLE: return 25.0;
      LINK: return 20.0;
      default: return 50.0;
    endcase
  endfunction

  // true in the time step of a rising edge, whether or not the clock process has run yet in it
  function automatic bit at_rise(int domain);
    real since;
    since = $realtime - rise_time[domain];
    return since < 0.005 || (since > period_of(domain) - 0.005 && since < period_of(domain) + 0.005);
  endfunction

  // An input that changes in the time step of an edge that samples it is taken at that edge or the next,
  // as the simulator orders its processes, so the change waits a quarter of that clock's period.
  task automatic keep_off_edges(bit [3:0] clocks);
    bit moved;
    do begin
      moved = 0;
      for (int d = 0; d < 4 && !moved; d++)
        if (clocks[d] && at_rise(d)) begin
          #(period_of(d) / 4.0);
          moved = 1;
        end
    end while (moved);
  endtask

  // resets
  bit startup_done = 0;
  bit in_reset [4] = '{1, 1, 1, 1};
  int reset_count [4] = '{0, 0, 0, 0};
  bit abort_on_sample_reset = 1;
  bit sample_abort = 0;
  real frame_start_time = 0.0;
  longint release_cycle [4];

  typedef struct {
    int  domain;
    real asserted;
    real released;
  } reset_event_t;

  reset_event_t reset_log [$];
  bit resets_alone = 0;

  function automatic void drive_reset(int domain, logic level);
    case (domain)
      CORE: cclk_rst_n = level;
      SAMPLE: sclk_rst_n = level;
      LINK: lclk_rst_n = level;
      default: pclk_rst_n = level;
    endcase
    if (startup_done && !level && !in_reset[domain]) begin
      reset_event_t event_entry;
      if (resets_alone) begin
        int others;
        others = 0;
        for (int d = 0; d < 4; d++) if (d != domain && in_reset[d]) others++;
        check("resets_alone", others == 0, $sformatf("reset of domain %0d asserted with %0d other domains in reset", domain, others));
      end
      event_entry.domain = domain;
      event_entry.asserted = $realtime;
      event_entry.released = -1.0;
      reset_log.push_back(event_entry);
    end
    if (level && in_reset[domain]) begin
      for (int i = reset_log.size() - 1; i >= 0; i--)
        if (reset_log[i].domain == domain && reset_log[i].released < 0.0) begin
          reset_log[i].released = $realtime;
          break;
        end
    end
    in_reset[domain] = !level;
    if (!level) begin
      reset_count[domain]++;
      if (domain == SAMPLE && abort_on_sample_reset) sample_abort = 1;
      if (domain == CORE) begin
        restart_due = 1;
        restart_lenient = 0;
        core_reset_since_header = 1;
      end
      if (domain == LINK) link_resets_since_header++;
      if (domain == REGISTER) register_reset_model();
    end else begin
      case (domain)
        CORE: release_cycle[domain] = cclk_count;
        SAMPLE: release_cycle[domain] = sclk_count;
        LINK: release_cycle[domain] = lclk_count;
        default: release_cycle[domain] = pclk_count;
      endcase
    end
  endfunction

  // the release is synchronized in the domain and in its partners, so it keeps off every clock's edge
  task automatic release_reset(int domain);
    keep_off_edges(4'b1111);
    drive_reset(domain, 1);
  endtask

  // assert after an own edge, hold for the given length, release then or just off a clock edge
  task automatic pulse_reset(int domain, real length_ns = 0.0);
    if (length_ns == 0.0) length_ns = RESET_MIN[domain];
    wait_edges(domain, 1);
    #1;
    drive_reset(domain, 0);
    #(length_ns);
    release_reset(domain);
  endtask

  task automatic start_up();
    if (startup_done) return;
    cable_ready = 0;
    #300;
    fork
      begin #(random_range(0, 100)); release_reset(CORE); end
      begin #(random_range(0, 100)); release_reset(SAMPLE); end
      begin #(random_range(0, 100)); release_reset(LINK); end
      begin #(random_range(0, 100)); release_reset(REGISTER); end
    join
    wait_edges(REGISTER, 8);
    startup_done = 1;
  endtask

  // four-state check on control outputs once reset has acted
  function automatic void control_known(int domain);
    logic value;
    if (!startup_done) return;
    case (domain)
      CORE: value = stop_cclk_ack;
      SAMPLE: value = stop_sclk_ack;
      LINK: value = stop_lclk_ack ^ cable_valid;
      default: value = stop_pclk_ack ^ reg_ack ^ reg_error;
    endcase
    if ($isunknown(value)) fail("control_known", $sformatf("control output of domain %0d unknown", domain));
    else known_pass++;
  endfunction

  // traffic state shared by the drivers and monitors
  bit sending = 0;
  logic [15:0] frame_words [$];
  bit link_restart_watch = 0;
  int link_restart_cycles = 0;
  int frames_seen = 0;
  int frames_matched = 0;
  int frames_flagged = 0;
  int frames_invalid = 0;
  int frames_cut = 0;
  int ensembles_lost = 0;
  bit strict = 1;
  int strict_serial = 0;

  // stop handshakes
  bit stop_ack_level [4];
  int stop_ack_run [4];

  function automatic void stop_observe(int domain, logic ack);
    if (in_reset[domain] && ack === 1'b1) fail("reset_port_closed", $sformatf("stop acknowledge of domain %0d high in reset", domain));
    stop_ack_level[domain] = ack;
    if (ack === 1'b1) stop_ack_run[domain]++;
    else stop_ack_run[domain] = 0;
  endfunction

  // a stop request is synchronized on its own domain's clock alone
  task automatic drive_stop(int domain, logic level);
    keep_off_edges(4'b0001 << domain);
    case (domain)
      CORE: stop_cclk_req = level;
      SAMPLE: stop_sclk_req = level;
      LINK: stop_lclk_req = level;
      default: stop_pclk_req = level;
    endcase
  endtask

  // request a stop, hold it, release it, and time the restart in own cycles
  bit link_hold_watch = 0;
  bit register_probe = 0;
  int register_probes = 0;

  // a read sent to the stopped register domain, which must complete once the stop is released
  task automatic probe_register();
    logic [15:0] data;
    bit error;
    register_read(ADDR_ID, data, error);
    check("access_after_stop", !error && data == ID_VALUE, $sformatf("ID read 0x%04h error %0d across a stop", data, error));
    register_probes++;
  endtask

  task automatic stop_and_restart(int domain, real hold_us, output bit granted);
    int cycles;
    longint words_pending;
    real end_time;
    bit probing;
    int probes_before;
    drive_stop(domain, 1);
    granted = 0;
    probing = 0;
    probes_before = register_probes;
    cycles = 0;
    end_time = $realtime + hold_us * 1000.0;
    while ($realtime < end_time) begin
      wait_edges(domain, 1);
      cycles++;
      if (cycles == 5) words_pending = words_taken;
      if (stop_ack_level[domain] === 1'b1) granted = 1;
      if (domain == REGISTER && register_probe && granted && !probing) begin
        probing = 1;
        fork
          probe_register();
        join_none
      end
    end
    // the request needs two synchronizer stages and the pending flag, so allow the words already on their way
    if (domain == LINK && link_hold_watch && cycles > 5)
      check("link_stop_holds_words", words_taken - words_pending <= 2, $sformatf("%0d words taken with the link stop pending", words_taken - words_pending));
    drive_stop(domain, 0);
    cycles = 0;
    while (stop_ack_level[domain] === 1'b1 && cycles < 200) begin
      wait_edges(domain, 1);
      cycles++;
    end
    check("restart_32_cycles", cycles <= 32, $sformatf("domain %0d acknowledge fell %0d cycles after the request", domain, cycles));
    if (domain == LINK && granted && !sending && frame_words.size() > 200) begin
      link_restart_watch = 1;
      link_restart_cycles = cycles;
    end
    if (probing) while (register_probes == probes_before) @(register_probes);
  endtask

  // beam driver
  logic [55:0] rf_store [SLOTS][MAX_FIRINGS][FIRING_SAMPLES];
  int slot_serial [SLOTS];
  int slot_firings [SLOTS];
  bit slot_pending [SLOTS];
  int slot_expected_number [SLOTS];
  int slot_start_index [SLOTS];
  int ensemble_starts = 0;
  int ensemble_serial = 0;
  bit obey_stop_rule = 1;
  int pause_percent = 0;
  bit gate_gaps = 0;
  int inter_firing_gap = 24;
  int signal_level = 3000;
  longint last_firing_cclk = 0;
  int sample_index_in_firing = 0;
  bit hold_sending = 0;
  int firing_in_ensemble = 0;

  // An ensemble is in flight in the sample domain while it is sent, and in the core and link domains
  // from its first sample until its frame is taken or given up. Only a sample reset can leave beams
  // incomplete, and only a core reset can close a frame early.
  real ensemble_start_time [int];
  real ensemble_sent_time [int];
  real ensemble_done_time [int];
  bit explain_losses = 0;
  int clean_ensembles = 0;

  function automatic bit [3:0] resets_met(int serial);
    real finish;
    bit [3:0] domains;
    domains = '0;
    if (!ensemble_start_time.exists(serial)) return domains;
    foreach (reset_log[i]) begin
      case (reset_log[i].domain)
        SAMPLE: finish = ensemble_sent_time.exists(serial) ? ensemble_sent_time[serial] : $realtime;
        CORE: finish = ensemble_done_time.exists(serial) ? ensemble_done_time[serial] : $realtime;
        default: continue;
      endcase
      if (reset_log[i].asserted <= finish && (reset_log[i].released < 0.0 || reset_log[i].released >= ensemble_start_time[serial]))
        domains[reset_log[i].domain] = 1;
    end
    return domains;
  endfunction

  function automatic bit [3:0] resets_needed(bit valid, logic [15:0] header_status, logic [15:0] final_status);
    bit [3:0] domains;
    domains = '0;
    if (header_status[3:0] != 0 || final_status[3:0] != 0) domains[SAMPLE] = 1;
    if (!valid) domains[CORE] = 1;
    return domains;
  endfunction

  // A link reset loses only the frames that the next header counts, so a loss that no core or sample reset
  // met takes one of those counted frames.
  int link_credit = 0;

  function automatic void explain_loss(int serial);
    string link_note;
    ensemble_done_time[serial] = $realtime;
    if (resets_met(serial) == 0 && link_credit > 0) begin
      link_credit--;
      pass("loss_explained");
      return;
    end
    link_note = "";
    foreach (reset_log[i])
      if (reset_log[i].domain == LINK && reset_log[i].asserted >= ensemble_start_time[serial])
        link_note = $sformatf(", though a link reset at %0.1f ns fell in its flight", reset_log[i].asserted);
    check("loss_explained", resets_met(serial) != 0,
          $sformatf("ensemble %0d (started at %0.1f ns) has no frame, no core or sample reset met it, and no header counts it lost%s",
                    serial, ensemble_start_time[serial], link_note));
  endfunction

  // A frame with no checkable record is given to the newest ensemble that started before the frame did,
  // and the older ones left without a frame are lost.
  function automatic void explain_flagged_frame(int frame, bit [3:0] needed);
    bit [3:0] met;
    int owner;
    owner = -1;
    for (int age = 0; age < SLOTS; age++) begin
      int serial;
      serial = ensemble_serial - SLOTS + age;
      if (serial < 0 || !slot_pending[serial % SLOTS] || slot_serial[serial % SLOTS] != serial) continue;
      if (ensemble_start_time.exists(serial) && ensemble_start_time[serial] <= frame_start_time) owner = serial;
    end
    if (owner < 0) begin
      fail("flag_explained", $sformatf("flagged frame %0d started at %0.1f ns, before every pending ensemble", frame, frame_start_time));
      return;
    end
    for (int lost = owner - SLOTS + 1; lost < owner; lost++) begin
      if (lost < 0 || !slot_pending[lost % SLOTS] || slot_serial[lost % SLOTS] != lost) continue;
      slot_pending[lost % SLOTS] = 0;
      ensembles_lost++;
      explain_loss(lost);
    end
    met = resets_met(owner);
    slot_pending[owner % SLOTS] = 0;
    ensemble_done_time[owner] = $realtime;
    $display("[%0t ns] frame %0d: flagged frame of ensemble %0d, which met resets of domains 0b%04b", $realtime, frame, owner, met);
    check("flag_explained", met != 0 && (met & needed) == needed,
          $sformatf("flagged frame %0d of ensemble %0d needs resets of domains 0b%04b, and met 0b%04b", frame, owner, needed, met));
  endfunction

  function automatic int allocate_slot(int firings, int expected_number);
    int slot;
    slot = ensemble_serial % SLOTS;
    if (slot_pending[slot]) begin
      if (strict && slot_serial[slot] >= strict_serial) fail("frame_missing", $sformatf("no frame for ensemble %0d", slot_serial[slot]));
      if (explain_losses && ensemble_start_time.exists(slot_serial[slot])) explain_loss(slot_serial[slot]);
      ensembles_lost++;
    end
    slot_serial[slot] = ensemble_serial;
    slot_firings[slot] = firings;
    slot_pending[slot] = 1;
    slot_expected_number[slot] = expected_number;
    ensemble_serial++;
    return slot;
  endfunction

  // one tone near the mixing frequency per beam and gate, with a Doppler step from firing to firing
  function automatic void generate_ensemble(int slot, int firings);
    real amplitude [BEAMS][GATES];
    real doppler [BEAMS][GATES];
    real clutter [BEAMS][GATES];
    real start [BEAMS][GATES];
    real value;
    int x;
    for (int b = 0; b < BEAMS; b++) begin
      for (int g = 0; g < GATES; g++) begin
        amplitude[b][g] = real'(random_range(0, signal_level));
        clutter[b][g] = real'(random_range(0, signal_level));
        doppler[b][g] = real'(random_range(-1000, 1000)) / 1000.0 * 3.14159265;
        start[b][g] = real'(random_range(0, 6283)) / 1000.0;
      end
    end
    for (int f = 0; f < firings; f++) begin
      for (int s = 0; s < FIRING_SAMPLES; s++) begin
        for (int b = 0; b < BEAMS; b++) begin
          int g;
          g = s / 16;
          value = amplitude[b][g] * $cos(2.0 * 3.14159265 * real'(s) / 16.0 + start[b][g] + doppler[b][g] * real'(f))
                + clutter[b][g] * $cos(2.0 * 3.14159265 * real'(s) / 16.0 + start[b][g] * 2.0)
                + real'(random_range(-64, 64));
          x = $rtoi(value);
          if (x > 8191) x = 8191;
          if (x < -8192) x = -8192;
          rf_store[slot][f][s][14 * b +: 14] = 14'(x);
        end
      end
    end
  endfunction

  task automatic drive_idle_sample();
    beam_valid = 0;
    beam_firing_start = 0;
    beam_ensemble_start = 0;
  endtask

  // drive one ensemble from a slot, starting a little after an sclk edge
  int beam_requests [$];
  int beam_tickets = 0;
  int beam_done = 0;

  task automatic send_slot(int slot);
    int ticket;
    ticket = beam_tickets++;
    beam_requests.push_back(slot);
    // Every caller waits on the counter alone, so that all share one event. A wait on an expression
    // with the caller's own ticket is one more expression that the simulator evaluates at every step.
    while (beam_done <= ticket) @(beam_done);
  endtask

  initial begin
    int firings;
    int slot;
    forever begin
    wait (beam_requests.size() > 0);
    slot = beam_requests.pop_front();
    firings = slot_firings[slot];
    firing_in_ensemble = 0;
    sample_index_in_firing = 0;
    slot_start_index[slot] = ensemble_starts++;
    ensemble_start_time[slot_serial[slot]] = $realtime;
    sending = 1;
    sample_abort = 0;
    @(posedge sclk);
    #1;
    for (int f = 0; f < firings && !sample_abort; f++) begin
      firing_in_ensemble = f;
      for (int s = 0; s < FIRING_SAMPLES && !sample_abort; s++) begin
        if (s > 0 && pause_percent > 0 && random_range(1, 1000) <= pause_percent) begin
          drive_idle_sample();
          repeat (random_range(10, 40)) @(posedge sclk);
          #1;
        end
        if (gate_gaps && (s & 15) == 9) begin
          drive_idle_sample();
          repeat ((random_range(0, 3) == 0) ? 3 : 1) @(posedge sclk);
          #1;
        end
        while ((obey_stop_rule && stop_ack_run[SAMPLE] >= 4) || hold_sending) begin
          drive_idle_sample();
          @(posedge sclk);
          #1;
        end
        sample_index_in_firing = s;
        beam_rf = rf_store[slot][f][s];
        beam_valid = 1;
        beam_firing_start = (s == 0);
        beam_ensemble_start = (s == 0 && f == 0);
        @(posedge sclk);
        if (s == 0 && f == firings - 1) last_firing_cclk = cclk_count;
        #1;
      end
      drive_idle_sample();
      repeat (inter_firing_gap) @(posedge sclk);
      #1;
    end
    drive_idle_sample();
    sending = 0;
    ensemble_sent_time[slot_serial[slot]] = $realtime;
    beam_done++;
    end
  end

  task automatic send_ensemble(int firings, int expected_number = -1);
    int slot;
    slot = allocate_slot(firings, expected_number);
    generate_ensemble(slot, firings);
    send_slot(slot);
  endtask

  // one sample with firing and ensemble start, which activates a pending configuration
  task automatic send_lone_start();
    @(posedge sclk);
    #1;
    beam_rf = '0;
    beam_valid = 1;
    beam_firing_start = 1;
    beam_ensemble_start = 1;
    ensemble_starts++;
    @(posedge sclk);
    #1;
    drive_idle_sample();
  endtask

  // first samples of an ensemble, one input FIFO entry for every 16
  task automatic send_ensemble_opening(int samples);
    @(posedge sclk);
    #1;
    ensemble_starts++;
    for (int s = 0; s < samples; s++) begin
      beam_rf = 56'({$urandom, $urandom});
      beam_valid = 1;
      beam_firing_start = (s == 0);
      beam_ensemble_start = (s == 0);
      @(posedge sclk);
      #1;
    end
    drive_idle_sample();
  endtask

  // a valid sample seen with the sample acknowledge high must lower it
  int sample_wakes = 0;
  int wake_cycles = -1;

  function automatic void sample_sample();
    stop_observe(SAMPLE, stop_sclk_ack);
    control_known(SAMPLE);
    if (!startup_done || in_reset[SAMPLE]) begin
      wake_cycles = -1;
      return;
    end
    if (wake_cycles >= 0) begin
      wake_cycles++;
      if (stop_sclk_ack !== 1'b1) begin
        pass("sample_wake_ack");
        wake_cycles = -1;
      end else if (wake_cycles > 32) begin
        fail("sample_wake_ack", "stop_sclk_ack still high 32 cycles after a valid sample");
        wake_cycles = -1;
      end
    end else if (beam_valid === 1'b1 && stop_sclk_ack === 1'b1) begin
      sample_wakes++;
      wake_cycles = 0;
    end
  endfunction

  function automatic void core_sample();
    stop_observe(CORE, stop_cclk_ack);
    control_known(CORE);
  endfunction

  // configuration model
  // the register reset is held from time zero without drive_reset, so the model starts at the reset
  // values here. an unknown start makes every coefficient compare in configure X, and none is written.
  config_t shadow = default_config();
  config_t history [$];
  int commit_number = 0;

  bit numbering_after_reset = 0;

  function automatic void register_reset_model();
    shadow = default_config();
    commit_number = 0;
    numbering_after_reset = 1;
  endfunction

  // coefficients past N and past K must not count, so they carry random values that a run keeps
  logic [15:0] basis_filler [64];
  bit basis_filler_set = 0;

  function automatic config_t make_config(int firings, int bases, int shift, logic [15:0] phase_inc);
    config_t c;
    c = default_config();
    c.ensemble = {5'd0, 3'(bases), 4'd0, 4'(firings - 1)};
    c.phase_inc = phase_inc;
    c.result_shift = 16'(shift);
    c = polynomial_bases(c, firings, bases);
    if (!basis_filler_set) begin
      // a hash of the seed, so that the run's own random sequence is not disturbed
      foreach (basis_filler[i]) basis_filler[i] = 16'((i + 1) * 40503 + seed * 9973 + (i * i) * 7);
      basis_filler_set = 1;
    end
    for (int k = 0; k < 4; k++)
      for (int n = 0; n < 16; n++)
        if (k >= bases || n >= firings) c.basis[16 * k + n] = basis_filler[16 * k + n];
    return c;
  endfunction

  // register port
  bit reg_outstanding = 0;
  bit reg_ack_seen = 0;
  logic [15:0] reg_rdata_seen;
  bit reg_error_seen;
  bit reg_ack_previous = 0;
  bit reg_timing_exact = 1;
  int reg_ack_edges = 0;

  // first own edge after the register stop request fell
  longint register_restart_edge = 0;
  bit stop_pclk_prior = 0;

  function automatic void register_sample();
    stop_observe(REGISTER, stop_pclk_ack);
    control_known(REGISTER);
    if (stop_pclk_prior && !stop_pclk_req) register_restart_edge = pclk_count;
    stop_pclk_prior = stop_pclk_req;
    if (!startup_done) return;
    reg_ack_seen = (reg_ack === 1'b1);
    reg_rdata_seen = reg_rdata;
    reg_error_seen = (reg_error === 1'b1);
    if (in_reset[REGISTER] && reg_ack_seen) fail("reset_port_closed", "reg_ack high in register reset");
    if (reg_ack_seen && !reg_outstanding) fail("reg_ack_spurious", "reg_ack without an access");
    if (reg_ack_seen && reg_ack_previous) fail("reg_ack_one_cycle", "reg_ack high for two cycles");
    reg_ack_previous = reg_ack_seen;
  endfunction

  // the one process that drives the register port
  typedef struct packed {
    logic        write;
    logic [7:0]  address;
    logic [15:0] data;
  } register_request_t;

  register_request_t register_requests [$];
  int register_tickets = 0;
  int register_done = 0;
  logic [15:0] register_result_data [64];
  bit register_result_error [64];
  bit register_result_acked [64];

  task automatic register_access(input bit write, input logic [7:0] address, input logic [15:0] data,
                                 output logic [15:0] rdata, output bit error, output bit acked);
    int ticket;
    ticket = register_tickets++;
    register_requests.push_back({write, address, data});
    while (register_done <= ticket) @(register_done);
    rdata = register_result_data[ticket % 64];
    error = register_result_error[ticket % 64];
    acked = register_result_acked[ticket % 64];
  endtask

  initial begin
    register_request_t request;
    logic [15:0] rdata;
    bit error;
    bit acked;
    int edges;
    int resets;
    bit exact;
    bit held;
    longint drive_edge;
    bit write;
    logic [7:0] address;
    logic [15:0] data;
    forever begin
    wait (register_requests.size() > 0);
    request = register_requests.pop_front();
    write = request.write;
    address = request.address;
    data = request.data;
    @(posedge pclk);
    #2;
    resets = reset_count[REGISTER];
    exact = reg_timing_exact && !stop_pclk_req && !in_reset[REGISTER] && stop_ack_level[REGISTER] !== 1'b1
            && pclk_count > release_cycle[REGISTER] + 4;
    reg_req = 1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_outstanding = 1;
    held = stop_pclk_req;
    drive_edge = pclk_count;
    edges = 0;
    acked = 0;
    while (!acked && edges < 2000 && reset_count[REGISTER] == resets) begin
      @(posedge pclk);
      edges++;
      if (stop_pclk_req) held = 1;
      acked = reg_ack_seen;
    end
    if (stop_pclk_req) exact = 0;
    reg_ack_edges = edges;
    rdata = reg_rdata_seen;
    error = reg_error_seen;
    if (reset_count[REGISTER] != resets) begin
      acked = 0;
      exact = 0;
    end else if (!acked) begin
      fail("reg_ack_timeout", $sformatf("no reg_ack for address 0x%02h", address));
    end else begin
      // the request is sampled at the first edge and reg_ack rises at the second edge after it
      if (exact) check("reg_ack_timing", edges == 4, $sformatf("reg_ack seen %0d edges after the request was driven, expected 4", edges));
      if (write || error) check("reg_rdata_zero", rdata == 16'h0000, $sformatf("reg_rdata 0x%04h on a write or refused access", rdata));
      // an access held by a register stop moves within 32 cycles of the request's fall, the acknowledge edge included
      if (held && register_restart_edge > drive_edge)
        check("register_moves_32_cycles", pclk_count - register_restart_edge + 1 <= 32,
              $sformatf("reg_ack %0d cycles after the stop request fell", pclk_count - register_restart_edge + 1));
    end
    #2;
    reg_req = 0;
    @(posedge pclk);
    reg_outstanding = 0;
    register_result_data[register_done % 64] = rdata;
    register_result_error[register_done % 64] = error;
    register_result_acked[register_done % 64] = acked;
    register_done++;
    end
  end

  task automatic register_write(logic [7:0] address, logic [15:0] data, output bit error);
    logic [15:0] rdata;
    bit acked;
    register_access(1, address, data, rdata, error, acked);
    if (acked && !error) begin
      case (address)
        ADDR_ENSEMBLE: shadow.ensemble = data;
        ADDR_PHASE_INC: shadow.phase_inc = data;
        ADDR_RESULT_SHIFT: shadow.result_shift = data;
        default: if (address >= ADDR_BASIS && address < ADDR_BASIS + 64) shadow.basis[address - ADDR_BASIS] = data;
      endcase
    end
    if (!acked) error = 1;
  endtask

  task automatic register_read(logic [7:0] address, output logic [15:0] data, output bit error);
    bit acked;
    register_access(0, address, 16'h0000, data, error, acked);
    if (!acked) error = 1;
  endtask

  task automatic commit(output bit refused);
    bit error;
    config_t c;
    register_write(ADDR_COMMIT, 16'h0001, error);
    refused = error;
    if (!error) begin
      // after a register reset the number follows the newest one that the partners hold, read back here
      if (numbering_after_reset) begin
        logic [15:0] status;
        bit status_error;
        register_read(ADDR_STATUS, status, status_error);
        commit_number = int'(status[15:8]);
        check("commit_number_nonzero", commit_number != 0, $sformatf("STATUS 0x%04h after a COMMIT", status));
        numbering_after_reset = 0;
      end else begin
        commit_number = (commit_number == 255) ? 1 : commit_number + 1;
      end
      c = shadow;
      c.number = 8'(commit_number);
      history.push_back(c);
    end
  endtask

  task automatic wait_commit_done(real timeout_us = 50.0);
    logic [15:0] status;
    bit error;
    real start;
    start = $realtime;
    do begin
      register_read(ADDR_STATUS, status, error);
    end while (status[1:0] != 2'b00 && $realtime - start < timeout_us * 1000.0);
    check("commit_transfer", status[1:0] == 2'b00, $sformatf("STATUS 0x%04h after %0.0f us", status, timeout_us));
  endtask

  task automatic configure(config_t c, bit wait_done = 1);
    bit error;
    bit refused;
    register_write(ADDR_ENSEMBLE, c.ensemble, error);
    register_write(ADDR_PHASE_INC, c.phase_inc, error);
    register_write(ADDR_RESULT_SHIFT, c.result_shift, error);
    for (int i = 0; i < 64; i++) if (c.basis[i] != shadow.basis[i]) register_write(ADDR_BASIS + 8'(i), c.basis[i], error);
    commit(refused);
    check("commit_accepted", !refused, "COMMIT refused");
    if (wait_done) wait_commit_done();
  endtask

  // cable port
  int ready_percent = 100;
  bit cable_stall = 0;
  bit hold_pending = 0;
  logic [15:0] hold_data;
  longint trailer_cclk = 0;

  always @(posedge lclk) begin
    #1;
    cable_ready <= !cable_stall && (ready_percent >= 100 || random_range(1, 100) <= ready_percent);
  end

  longint words_taken = 0;
  int idle_after_header = 0;
  int idle_before_record = -1;
  real first_record_time = 0.0;

  function automatic void link_sample();
    stop_observe(LINK, stop_lclk_ack);
    control_known(LINK);
    if (!startup_done) return;
    if (in_reset[LINK]) begin
      if (cable_valid === 1'b1) fail("reset_port_closed", "cable_valid high in link reset");
      if (frame_words.size() > 0) begin
        frames_cut++;
        cut_words = frame_words;
        if (frame_words.size() >= 4) header_frame_cut = 1;
      end
      frame_words.delete();
      hold_pending = 0;
      return;
    end
    if (lclk_count == release_cycle[LINK] + 1) check("first_cycle_closed", cable_valid !== 1'b1, "cable_valid high in the first cycle after link reset");
    if (stop_lclk_ack === 1'b1 && cable_valid === 1'b1) fail("link_stop_valid", "cable_valid high with stop_lclk_ack high");
    else stop_valid_pass++;
    if (hold_pending && !(cable_valid === 1'b1 && cable_data === hold_data)) fail("cable_hold", "cable word changed or withdrawn before it was taken");
    if (link_restart_watch) begin
      link_restart_cycles++;
      if (cable_valid === 1'b1 && cable_ready) begin
        link_restart_watch = 0;
        check("link_moves_32_cycles", link_restart_cycles <= 32, $sformatf("first word %0d cycles after restart", link_restart_cycles));
      end else if (link_restart_cycles > 32 && frame_words.size() > 0 && cable_ready) begin
        link_restart_watch = 0;
        fail("link_moves_32_cycles", "no word within 32 cycles of a restart in mid-frame");
      end else if (frame_words.size() == 0 && link_restart_cycles > 32) begin
        link_restart_watch = 0;
      end
    end
    if (cable_ready && cable_valid !== 1'b1 && frame_words.size() == 4) idle_after_header++;
    if (cable_valid === 1'b1 && cable_ready) begin
      hold_pending = 0;
      words_taken++;
      accept_word(cable_data);
    end else if (cable_valid === 1'b1) begin
      hold_pending = 1;
      hold_data = cable_data;
    end else begin
      hold_pending = 0;
    end
  endfunction

  logic [15:0] last_frame [FRAME_WORDS];
  logic [15:0] cut_words [$];

  // header model, judged as the status word arrives: bits 7 and 6 are known only at the final status, the
  // restart flag marks the first frame opened after a core reset, and frames lost need a link reset
  bit restart_due = 1;
  bit restart_lenient = 0;
  bit restart_missing = 0;
  bit core_reset_since_header = 0;
  bit header_frame_cut = 0;
  int link_resets_since_header = 0;
  int previous_header_count = -1;
  bit realign_watch = 0;
  int realign_count = -1;
  int headers_arrived = 0;
  logic [15:0] header_count_seen;
  int header_lost_seen;

  function automatic void header_arrived();
    logic [15:0] count_word;
    logic [15:0] status;
    int lost;
    int missing;
    count_word = frame_words[1];
    status = frame_words[3];
    lost = int'(status[15:8]);
    check("header_zero_bits", status[STATUS_SATURATION:STATUS_OVERRUN] == 2'b00, $sformatf("header status 0x%04h", status));

    // The count is of the frames that the link did not send whole since the previous header whose status
    // word reached the cable, that header's own frame included if a link reset cut it. The core counts
    // every frame it opens, so the frames missing between the two counts are the lost ones. A core reset
    // restarts both counts, and only the frame that it closed can be counted from before it.
    if (!core_reset_since_header) begin
      if (previous_header_count >= 0) missing = int'(16'(count_word - 16'(previous_header_count) - 16'd1)) + int'(header_frame_cut);
      else missing = int'(count_word);
      check("header_lost", lost == ((missing > 255) ? 255 : missing),
            $sformatf("header of count %0d counts %0d lost frames, expected %0d (previous header count %0d, its frame cut %0d, %0d link resets)",
                      count_word, lost, (missing > 255) ? 255 : missing, previous_header_count, header_frame_cut, link_resets_since_header));
    end else begin
      check("header_lost", lost <= int'(count_word) + 1,
            $sformatf("header of count %0d counts %0d lost frames after a core reset", count_word, lost));
    end
    headers_arrived++;
    header_count_seen = count_word;
    header_lost_seen = lost;

    // A frame opened before a core reset can reach the cable after it, closed early, and the flagged frame
    // can itself be lost on the link, so a missing flag is judged at the trailer or forgiven by a lost count.
    restart_missing = 0;
    if (status[STATUS_RESTART]) begin
      check("restart_flag", restart_due || restart_lenient, "restart flag without a core reset");
      check("restart_count", count_word == 16'h0000, $sformatf("count %0d in the first frame after a core reset", count_word));
      restart_due = 0;
      restart_lenient = 0;
    end else if (restart_due && lost > 0) begin
      restart_due = 0;
      restart_lenient = 1;
    end else if (restart_due) begin
      restart_missing = 1;
    end else begin
      restart_lenient = 0;
    end

    if (realign_watch) begin
      check("full_fifo_realign", lost == 1 && count_word == 16'(realign_count + 1),
            $sformatf("first header after the full FIFO reset: count %0d, %0d lost, cut frame count %0d", count_word, lost, realign_count));
      realign_watch = 0;
    end

    link_credit += lost;
    header_frame_cut = 0;
    link_resets_since_header = 0;
    core_reset_since_header = 0;
    previous_header_count = int'(count_word);
  endfunction

  function automatic void accept_word(logic [15:0] word);
    // compared in four states, so that an unknown word is never taken as a sync word
    if (frame_words.size() == 0 && word !== SYNC_WORD) begin
      fail("frame_sync", $sformatf("word 0x%04h where a sync word was due", word));
      return;
    end
    frame_words.push_back(word);
    if (frame_words.size() == 1) frame_start_time = $realtime;
    if (frame_words.size() == 4) begin
      idle_after_header = 0;
      header_arrived();
    end
    if (frame_words.size() == 5) begin
      idle_before_record = idle_after_header;
      first_record_time = $realtime;
    end
    if (frame_words.size() == FRAME_WORDS) begin
      trailer_cclk = cclk_count;
      foreach (last_frame[w]) last_frame[w] = frame_words[w];
      process_frame();
      frame_words.delete();
    end
  endfunction

  // frame checking
  bit vector_mode = 0;
  logic [15:0] vector_frame [FRAME_WORDS];
  logic [15:0] last_header_status;
  logic [15:0] last_final_status;
  int last_config_number;
  int last_matched_serial;
  bit last_overrun_records;
  record_t expected [RECORDS];
  logic [31:0] decimated [BEAMS][GATES][MAX_FIRINGS];
  int decimated_slot = -1;
  int decimated_serial = -1;
  logic [15:0] decimated_phase_inc;
  int sine_table [1024];

  initial for (int i = 0; i < 1024; i++) sine_table[i] = oscillator_sin(i);

  function automatic void demodulate(int slot, logic [15:0] phase_inc);
    longint integrator [BEAMS][2][3];
    longint comb_delay [BEAMS][2][3];
    longint input_value [2];
    longint value;
    longint previous;
    int x;
    int index;
    if (decimated_slot == slot && decimated_serial == slot_serial[slot] && decimated_phase_inc == phase_inc) return;
    for (int f = 0; f < slot_firings[slot]; f++) begin
      for (int b = 0; b < BEAMS; b++) for (int c = 0; c < 2; c++) for (int st = 0; st < 3; st++) begin
        integrator[b][c][st] = 0;
        comb_delay[b][c][st] = 0;
      end
      for (int s = 0; s < FIRING_SAMPLES; s++) begin
        index = ((s * int'(phase_inc)) & 65535) >> 6;
        for (int b = 0; b < BEAMS; b++) begin
          x = int'($signed(rf_store[slot][f][s][14 * b +: 14]));
          input_value[0] = shift_floor(longint'(x) * longint'(sine_table[(index + 256) & 1023]), 15);
          input_value[1] = -shift_floor(longint'(x) * longint'(sine_table[index]), 15);
          for (int c = 0; c < 2; c++) begin
            integrator[b][c][0] = wrap26(integrator[b][c][0] + input_value[c]);
            integrator[b][c][1] = wrap26(integrator[b][c][1] + integrator[b][c][0]);
            integrator[b][c][2] = wrap26(integrator[b][c][2] + integrator[b][c][1]);
          end
          if ((s & 15) == 15) begin
            logic [15:0] out [2];
            for (int c = 0; c < 2; c++) begin
              value = integrator[b][c][2];
              for (int st = 0; st < 3; st++) begin
                previous = comb_delay[b][c][st];
                comb_delay[b][c][st] = value;
                value = wrap26(value - previous);
              end
              out[c] = decimator_output(value);
            end
            decimated[b][s / 16][f] = {out[0], out[1]};
          end
        end
      end
    end
    decimated_slot = slot;
    decimated_serial = slot_serial[slot];
    decimated_phase_inc = phase_inc;
  endfunction

  function automatic void compute_expected(int slot, config_t c);
    logic [15:0][31:0] samples;
    demodulate(slot, c.phase_inc);
    for (int g = 0; g < GATES; g++) begin
      for (int b = 0; b < BEAMS; b++) begin
        samples = '0;
        for (int f = 0; f < slot_firings[slot]; f++) samples[f] = decimated[b][g][f];
        expected[g * BEAMS + b] = filter_gate(c, samples);
      end
    end
  endfunction

  function automatic record_t frame_record(int r);
    record_t rec;
    rec.r0_field = {frame_words[4 + 6 * r], frame_words[5 + 6 * r]};
    rec.r1_real = {frame_words[6 + 6 * r], frame_words[7 + 6 * r]};
    rec.r1_imag = {frame_words[8 + 6 * r], frame_words[9 + 6 * r]};
    return rec;
  endfunction

  // compare checkable records; returns the number of mismatches and the first one
  function automatic int compare_records(bit checkable [RECORDS], output int first);
    int mismatches;
    record_t rec;
    mismatches = 0;
    first = -1;
    for (int r = 0; r < RECORDS; r++) begin
      if (!checkable[r]) continue;
      rec = frame_record(r);
      if (rec !== expected[r]) begin
        if (first < 0) first = r;
        mismatches++;
      end
    end
    return mismatches;
  endfunction

  function automatic void process_frame();
    judge_frame();
    link_credit = 0;
  endfunction

  function automatic void judge_frame();
    logic [15:0] count_word;
    logic [15:0] config_word;
    logic [15:0] header_status;
    logic [15:0] final_status;
    logic [15:0] trailer;
    bit valid;
    bit checkable [RECORDS];
    int checkable_count;
    logic any_saturated;
    bit any_overrun;
    bit matched;
    int first;
    int mismatches;
    int best_slot;
    int best_mismatches;
    int best_first;
    config_t best_config;
    record_t rec;
    bit strict_now;

    frames_seen++;
    check("frame_has_ensemble", frames_seen <= ensemble_starts,
          $sformatf("frame %0d seen, but only %0d ensembles started", frames_seen, ensemble_starts));
    count_word = frame_words[1];
    config_word = frame_words[2];
    header_status = frame_words[3];
    final_status = frame_words[3076];
    trailer = frame_words[3077];
    valid = trailer[15];
    last_header_status = header_status;
    last_final_status = final_status;
    last_config_number = int'(config_word[15:8]);

    if (vector_mode) begin
      int wrong;
      wrong = 0;
      for (int w = 0; w < FRAME_WORDS; w++) begin
        if (frame_words[w] !== vector_frame[w]) begin
          if (wrong < 4) $display("[%0t ns] vector frame word %0d: 0x%04h, expected 0x%04h", $realtime, w, frame_words[w], vector_frame[w]);
          wrong++;
        end
      end
      check("vector_frame_words", wrong == 0, $sformatf("%0d of %0d words differ", wrong, FRAME_WORDS));
    end

    check("trailer_count", trailer[14:0] == count_word[14:0], $sformatf("trailer 0x%04h, count 0x%04h", trailer, count_word));
    if (!valid) frames_invalid++;

    if (restart_missing) check("restart_flag", !valid, $sformatf("valid frame %0d after a core reset without the restart flag", frames_seen));

    // the final status repeats the header's lost count and flags, and a frame closed early ends with 0x0010
    if (valid)
      check("final_status", final_status[15:8] == header_status[15:8] && final_status[5:4] == header_status[5:4]
            && (final_status[3:0] & header_status[3:0]) == header_status[3:0],
            $sformatf("header status 0x%04h, final status 0x%04h", header_status, final_status));
    else
      check("final_status", final_status == 16'h0010, $sformatf("final status 0x%04h with an invalid trailer", final_status));

    // flags carried in the records and the final status
    // records of an incomplete beam are filtered from memory words never written, which are
    // unknown in four states, so the saturation flags are combined and compared in four states
    any_saturated = 0;
    any_overrun = 0;
    for (int r = 0; r < RECORDS; r++) begin
      any_saturated |= frame_words[4 + 6 * r][15];
      any_overrun |= frame_words[4 + 6 * r][14];
    end
    last_overrun_records = any_overrun;
    if (valid) begin
      check("status_overrun", final_status[STATUS_OVERRUN] == any_overrun, $sformatf("final status 0x%04h, records overrun %0d", final_status, any_overrun));
      check("status_saturation", final_status[STATUS_SATURATION] === any_saturated, $sformatf("final status 0x%04h, records saturated %0d", final_status, any_saturated));
      // the restart run never holds the cable past the next ensemble's first firing for a frame it receives
      if (explain_losses)
        check("overrun_explained", !final_status[STATUS_OVERRUN] && !any_overrun,
              $sformatf("frame %0d flagged overrun, final status 0x%04h", frames_seen, final_status));
    end
    if (vector_mode) return;

    checkable_count = 0;
    for (int r = 0; r < RECORDS; r++) begin
      int b;
      b = r % BEAMS;
      checkable[r] = valid && !header_status[b] && !final_status[b] && !header_status[STATUS_CONFIG_MISSING]
                     && !final_status[STATUS_CONFIG_MISSING] && !frame_words[4 + 6 * r][14];
      if (checkable[r]) checkable_count++;
    end

    strict_now = strict;
    for (int s = 0; s < SLOTS; s++) if (slot_pending[s] && slot_serial[s] < strict_serial) strict_now = 0;
    if (strict_now) begin
      check("frame_valid", valid, "invalid trailer");
      check("frame_flags", header_status[3:0] == 0 && final_status[3:0] == 0 && header_status[STATUS_CONFIG_MISSING] == 0
            && final_status[STATUS_CONFIG_MISSING] == 0 && header_status[15:8] == 0,
            $sformatf("header status 0x%04h, final status 0x%04h", header_status, final_status));
    end
    if (checkable_count == 0) begin
      $display("[%0t ns] frame %0d: flagged, configuration %0d, count %0d, status 0x%04h/0x%04h, trailer 0x%04h",
               $realtime, frames_seen, config_word[15:8], count_word, header_status, final_status, trailer);
      frames_flagged++;
      if (explain_losses) explain_flagged_frame(frames_seen, resets_needed(valid, header_status, final_status));
      return;
    end

    // find the ensemble and configuration that give this frame
    matched = 0;
    best_mismatches = RECORDS + 1;
    best_slot = -1;
    best_first = -1;
    for (int age = 0; age < SLOTS && !matched; age++) begin
      int slot;
      int serial;
      serial = ensemble_serial - SLOTS + age;
      if (serial < 0) continue;
      slot = serial % SLOTS;
      if (!slot_pending[slot] || slot_serial[slot] != serial) continue;
      for (int h = history.size() - 1; h >= -1 && !matched; h--) begin
        config_t c;
        bit newer;
        c = (h >= 0) ? history[h] : default_config();
        if (int'(c.number) != int'(config_word[15:8])) continue;
        // a number names one configuration only, its newest commit
        newer = 0;
        for (int later = h + 1; later < history.size(); later++) if (history[later].number == c.number) newer = 1;
        if (newer) continue;
        if (firings_of(c) != slot_firings[slot]) continue;
        compute_expected(slot, c);
        mismatches = compare_records(checkable, first);
        if (mismatches < best_mismatches) begin
          best_mismatches = mismatches;
          best_slot = slot;
          best_first = first;
          best_config = c;
        end
        if (mismatches == 0) matched = 1;
      end
      if (strict_now && !matched) break;
    end

    if (matched) begin
      frames_matched++;
      last_matched_serial = slot_serial[best_slot];

      // only firing 0 of a later ensemble can overrun a gate
      if (ensemble_starts == slot_start_index[best_slot] + 1)
        check("overrun_without_next", !final_status[STATUS_OVERRUN] && !any_overrun,
              $sformatf("ensemble %0d flagged overrun with no later ensemble started, final status 0x%04h", slot_serial[best_slot], final_status));
      check("header_config", int'(config_word[7:4]) == firings_of(best_config) - 1 && int'(config_word[3:0]) == bases_of(best_config),
            $sformatf("configuration word 0x%04h", config_word));
      if (slot_expected_number[best_slot] >= 0)
        check("frame_configuration", int'(config_word[15:8]) == slot_expected_number[best_slot],
              $sformatf("ensemble %0d filtered with configuration %0d, expected %0d", slot_serial[best_slot], config_word[15:8], slot_expected_number[best_slot]));
      for (int age = 0; age < SLOTS; age++) begin
        int serial;
        int slot;
        serial = ensemble_serial - SLOTS + age;
        if (serial < 0 || serial >= slot_serial[best_slot]) continue;
        slot = serial % SLOTS;
        if (slot_pending[slot] && slot_serial[slot] == serial) begin
          slot_pending[slot] = 0;
          ensembles_lost++;
          if (strict_now) fail("frame_missing", $sformatf("ensemble %0d skipped", serial));
          if (explain_losses) explain_loss(serial);
        end
      end
      slot_pending[best_slot] = 0;
      ensemble_done_time[slot_serial[best_slot]] = $realtime;
      if (explain_losses) begin
        bit flagged;
        bit [3:0] met;
        bit [3:0] needed;
        flagged = !valid || header_status[3:0] != 0 || final_status[3:0] != 0 || header_status[STATUS_CONFIG_MISSING]
                  || final_status[STATUS_CONFIG_MISSING] || checkable_count < RECORDS;
        met = resets_met(slot_serial[best_slot]);
        needed = resets_needed(valid, header_status, final_status);
        if (met != 0) begin
          if (flagged) check("flag_explained", (met & needed) == needed,
                             $sformatf("ensemble %0d met resets of domains 0b%04b, its status 0x%04h/0x%04h and trailer 0x%04h need 0b%04b",
                                       slot_serial[best_slot], met, header_status, final_status, trailer, needed));
        end else begin
          check("exact_unflagged", !flagged, $sformatf("ensemble %0d met no reset: trailer 0x%04h, status 0x%04h/0x%04h, %0d records checked",
                                                      slot_serial[best_slot], trailer, header_status, final_status, checkable_count));
          if (!flagged) clean_ensembles++;
        end
      end
      pass("frame_records");
      $display("[%0t ns] frame %0d: ensemble %0d, configuration %0d, count %0d, status 0x%04h/0x%04h, %0d records checked",
               $realtime, frames_seen, slot_serial[best_slot], config_word[15:8], count_word, header_status, final_status, checkable_count);
    end else if (best_slot >= 0 && best_first >= 0) begin
      rec = frame_record(best_first);
      for (int age = 0; age < SLOTS; age++) begin
        int serial;
        int slot;
        serial = ensemble_serial - SLOTS + age;
        if (serial < 0) continue;
        slot = serial % SLOTS;
        if (slot_serial[slot] != serial) continue;
        for (int h = history.size() - 1; h >= -1; h--) begin
          config_t c;
          c = (h >= 0) ? history[h] : default_config();
          if (firings_of(c) != slot_firings[slot]) continue;
          compute_expected(slot, c);
          if (compare_records(checkable, first) == 0)
            $display("frame %0d equals ensemble %0d under configuration number %0d (history entry %0d)", frames_seen, serial, c.number, h);
        end
      end
      fail("frame_records", $sformatf("frame %0d (configuration word 0x%04h, status 0x%04h, trailer 0x%04h): %0d wrong records, first gate %0d beam %0d got %h expected %h",
                                      frames_seen, config_word, final_status, trailer, best_mismatches, best_first / BEAMS, best_first % BEAMS,
                                      rec, expected[best_first]));
    end else begin
      fail("frame_records", $sformatf("frame %0d (configuration word 0x%04h, status 0x%04h) matches no ensemble or configuration", frames_seen, config_word, final_status));
    end
  endfunction

  task automatic wait_frames(int count, real timeout_us);
    real start;
    start = $realtime;
    while (frames_seen < count && $realtime - start < timeout_us * 1000.0) #(1000.0);
    check("frames_arrive", frames_seen >= count, $sformatf("%0d frames seen, %0d expected", frames_seen, count));
  endtask

  task automatic wait_matched(int count, real timeout_us);
    real start;
    start = $realtime;
    while (frames_matched < count && $realtime - start < timeout_us * 1000.0) #(1000.0);
    check("frames_matched", frames_matched >= count, $sformatf("%0d frames matched, %0d expected", frames_matched, count));
  endtask

  task automatic expect_no_pending();
    for (int s = 0; s < SLOTS; s++)
      if (slot_pending[s] && slot_serial[s] >= strict_serial) fail("frame_missing", $sformatf("no frame for ensemble %0d", slot_serial[s]));
  endtask

  // vector files from the reference model
  localparam int VECTOR_SAMPLES = MAX_FIRINGS * FIRING_SAMPLES;
  logic [16:0] vector_config [67];
  logic [56:0] vector_rf [VECTOR_SAMPLES];
  logic [16:0] vector_words [FRAME_WORDS];

  task automatic run_vectors(string name);
    config_t c;
    int lines;
    int firings;
    int slot;
    int seen;
    bit present;
    foreach (vector_config[i]) vector_config[i] = 17'h10000;
    foreach (vector_rf[i]) vector_rf[i] = 57'h100000000000000;
    foreach (vector_words[i]) vector_words[i] = 17'h10000;
    $readmemh({"tests/cases/", name, "_config.hex"}, vector_config);
    $readmemh({"tests/cases/", name, "_rf.hex"}, vector_rf);
    $readmemh({"tests/cases/", name, "_frame.hex"}, vector_words);
    present = !vector_config[66][16] && !vector_rf[0][56] && !vector_words[FRAME_WORDS - 1][16];
    check("vector_files", present, $sformatf("tests/cases/%s_*.hex missing or short", name));
    if (!present) return;
    c = default_config();
    c.ensemble = vector_config[0][15:0];
    c.phase_inc = vector_config[1][15:0];
    c.result_shift = vector_config[2][15:0];
    for (int i = 0; i < 64; i++) c.basis[i] = vector_config[3 + i][15:0];
    firings = firings_of(c);
    lines = 0;
    foreach (vector_rf[i]) if (!vector_rf[i][56]) lines++;
    check("vector_files", lines == firings * FIRING_SAMPLES, $sformatf("%0d samples for %0d firings", lines, firings));
    foreach (vector_words[i]) vector_frame[i] = vector_words[i][15:0];

    start_up();
    configure(c);
    slot = allocate_slot(firings, commit_number);
    for (int f = 0; f < firings; f++)
      for (int s = 0; s < FIRING_SAMPLES; s++) rf_store[slot][f][s] = vector_rf[f * FIRING_SAMPLES + s][55:0];

    // the bench model must agree with the reference model before the design is judged
    compute_expected(slot, history[history.size() - 1]);
    begin
      int wrong;
      wrong = 0;
      for (int r = 0; r < RECORDS; r++) begin
        record_t rec;
        rec = {vector_frame[4 + 6 * r], vector_frame[5 + 6 * r], vector_frame[6 + 6 * r], vector_frame[7 + 6 * r], vector_frame[8 + 6 * r], vector_frame[9 + 6 * r]};
        if (rec != expected[r]) begin
          if (wrong < 4) $display("bench model and vectors differ at gate %0d beam %0d: %h against %h", r / BEAMS, r % BEAMS, expected[r], rec);
          wrong++;
        end
      end
      check("bench_model_vectors", wrong == 0, $sformatf("%0d records differ", wrong));
    end

    // the filters hold their state through gaps, so the frame must not change
    vector_mode = 1;
    gate_gaps = 1;
    seen = frames_seen;
    send_slot(slot);
    wait_frames(seen + 1, 300.0);
  endtask

  // throughput: 16 firings, four bases, cable always ready
  task automatic run_workload();
    config_t c;
    watchdog_us = 1200.0;
    start_up();
    ready_percent = 100;
    c = make_config(16, 4, 8, 16'h1000);
    configure(c);
    send_ensemble(16, commit_number);
    wait_matched(1, 200.0);
    if (frames_matched >= 1) begin
      $display("FIGURE ensemble_cycles %0d", trailer_cclk - last_firing_cclk);
      check("ensemble_cycles", trailer_cclk - last_firing_cclk <= FIGURE_LIMIT, $sformatf("%0d cycles", trailer_cclk - last_firing_cclk));
    end
    expect_no_pending();
  endtask

  task automatic read_expect(logic [7:0] address, logic [15:0] value, string name);
    logic [15:0] data;
    bit error;
    register_read(address, data, error);
    check(name, !error && data == value, $sformatf("address 0x%02h read 0x%04h error %0d, expected 0x%04h", address, data, error, value));
  endtask

  task automatic write_expect_error(logic [7:0] address, logic [15:0] value, bit expect_error, string name);
    bit error;
    register_write(address, value, error);
    check(name, error == expect_error, $sformatf("write to 0x%02h error %0d", address, error));
  endtask

  task automatic check_register_defaults(string name);
    read_expect(ADDR_ID, ID_VALUE, name);
    read_expect(ADDR_STATUS, 16'h0000, name);
    read_expect(ADDR_ENSEMBLE, 16'h000F, name);
    read_expect(ADDR_PHASE_INC, 16'h1000, name);
    read_expect(ADDR_RESULT_SHIFT, 16'h0008, name);
    for (int i = 0; i < 64; i++) read_expect(ADDR_BASIS + 8'(i), (i < 16) ? 16'd8192 : 16'd0, name);
  endtask

  task automatic run_registers();
    logic [15:0] data;
    logic [15:0] values [67];
    bit error;
    bit acked;
    bit refused;
    logic [7:0] unmapped [6] = '{8'h06, 8'h07, 8'h3F, 8'h80, 8'hC5, 8'hFF};
    int edges;
    int core_low_cycles;
    watchdog_us = 400.0;
    start_up();
    check_register_defaults("register_reset_value");

    // read and write
    values[0] = {5'd0, 3'(random_range(0, 7)), 4'd0, 4'(random_range(0, 15))};
    values[1] = 16'($urandom);
    values[2] = 16'(random_range(0, 15));
    for (int i = 0; i < 64; i++) values[3 + i] = 16'($urandom);
    register_write(ADDR_ENSEMBLE, values[0], error);
    register_write(ADDR_PHASE_INC, values[1], error);
    register_write(ADDR_RESULT_SHIFT, values[2], error);
    for (int i = 0; i < 64; i++) register_write(ADDR_BASIS + 8'(i), values[3 + i], error);
    read_expect(ADDR_ENSEMBLE, values[0], "register_read_write");
    read_expect(ADDR_PHASE_INC, values[1], "register_read_write");
    read_expect(ADDR_RESULT_SHIFT, values[2], "register_read_write");
    for (int i = 0; i < 64; i++) read_expect(ADDR_BASIS + 8'(i), values[3 + i], "register_read_write");

    // refused accesses change nothing
    write_expect_error(ADDR_ID, 16'h1234, 1, "register_refused");
    write_expect_error(ADDR_STATUS, 16'hFFFF, 1, "register_refused");
    foreach (unmapped[i]) begin
      write_expect_error(unmapped[i], 16'($urandom), 1, "register_refused");
      register_read(unmapped[i], data, error);
      check("register_refused", error && data == 0, $sformatf("read of 0x%02h gave 0x%04h error %0d", unmapped[i], data, error));
    end
    read_expect(ADDR_ID, ID_VALUE, "register_refused_no_change");
    read_expect(ADDR_STATUS, 16'h0000, "register_refused_no_change");
    read_expect(ADDR_ENSEMBLE, values[0], "register_refused_no_change");
    read_expect(ADDR_PHASE_INC, values[1], "register_refused_no_change");
    for (int i = 0; i < 64; i++) read_expect(ADDR_BASIS + 8'(i), values[3 + i], "register_refused_no_change");

    // a register stop with a commit held for a stopped sample domain
    begin
      bit granted;
      drive_stop(SAMPLE, 1);
      wait_us(2.0);
      check("sample_stopped_idle", stop_ack_level[SAMPLE] === 1'b1, "sample domain did not stop while idle");
      commit(refused);
      check("commit_accepted", !refused, "first COMMIT refused");
      register_read(ADDR_STATUS, data, error);
      check("commit_held_for_stopped", data[1] == 1'b1 && data[15:8] == 8'd1, $sformatf("STATUS 0x%04h with the sample domain stopped", data));
      drive_stop(REGISTER, 1);
      wait_us(2.0);
      check("register_stop_with_commit", stop_ack_level[REGISTER] === 1'b1, "register domain did not stop with a transfer held");
      drive_stop(REGISTER, 0);
      edges = 0;
      while (stop_ack_level[REGISTER] === 1'b1 && edges < 100) begin
        wait_edges(REGISTER, 1);
        edges++;
      end
      check("restart_32_cycles", edges <= 32, $sformatf("register acknowledge fell after %0d cycles", edges));
      drive_stop(SAMPLE, 0);
      wait_us(2.0);
      wait_commit_done(20.0);
    end

    // second commit waits for activation, a third is refused
    commit(refused);
    check("commit_accepted", !refused, "second COMMIT refused");
    wait_us(2.0);
    register_read(ADDR_STATUS, data, error);
    check("commit_waiting", data[0] == 1'b1 && data[15:8] == 8'd2, $sformatf("STATUS 0x%04h after a second COMMIT", data));
    commit(refused);
    check("commit_refused_while_waiting", refused, "third COMMIT accepted while one waits");
    register_read(ADDR_STATUS, data, error);
    check("commit_waiting", data[0] == 1'b1 && data[15:8] == 8'd2, $sformatf("STATUS 0x%04h after a refused COMMIT", data));
    drive_stop(CORE, 1);
    wait_us(2.0);
    check("core_stopped_idle", stop_ack_level[CORE] === 1'b1, "core did not stop while idle");
    core_low_cycles = 0;
    fork
      send_ensemble_opening(16);
      repeat (2000) begin
        @(posedge cclk);
        if (stop_ack_level[CORE] !== 1'b1) core_low_cycles++;
      end
    join
    check("core_wake_write", core_low_cycles > 0 && stop_ack_level[CORE] === 1'b1,
          $sformatf("core acknowledge low for %0d cycles around an input FIFO write, now %b", core_low_cycles, stop_ack_level[CORE]));
    drive_stop(CORE, 0);
    wait_us(3.0);
    wait_commit_done(20.0);
    register_read(ADDR_STATUS, data, error);
    check("commit_number", data[15:8] == 8'd2, $sformatf("STATUS 0x%04h", data));

    // an access while the register domain is stopped waits for the restart
    drive_stop(REGISTER, 1);
    wait (stop_ack_level[REGISTER] === 1'b1);
    fork
      begin
        register_read(ADDR_ID, data, error);
        check("access_after_stop", !error && data == ID_VALUE, $sformatf("ID read 0x%04h across a stop", data));
      end
      begin
        wait_us(1.0);
        check("no_access_while_stopped", reg_outstanding && !reg_ack_seen, "access completed while stopped");
        drive_stop(REGISTER, 0);
      end
    join

    // an access cut by a reset is lost, a request held through a reset starts after release
    fork
      register_access(0, ADDR_ID, 16'h0, data, error, acked);
      begin
        @(posedge pclk);
        @(posedge pclk);
        #1;
        drive_reset(REGISTER, 0);
        #(RESET_MIN[REGISTER]);
        release_reset(REGISTER);
      end
    join
    check("access_lost_in_reset", !acked, "an access cut by reset was acknowledged");
    wait_edges(REGISTER, 4);
    @(posedge pclk);
    #1;
    drive_reset(REGISTER, 0);
    reg_req = 1;
    reg_write = 0;
    reg_addr = ADDR_ENSEMBLE;
    reg_outstanding = 1;
    #(RESET_MIN[REGISTER]);
    release_reset(REGISTER);
    edges = 0;
    while (!reg_ack_seen && edges < 50) begin
      @(posedge pclk);
      edges++;
    end
    $display("request held through reset acknowledged at edge %0d after release", edges);
    check("request_through_reset", edges == 7 && reg_rdata_seen == 16'h000F,
          $sformatf("acknowledge at edge %0d, data 0x%04h", edges, reg_rdata_seen));
    #2;
    reg_req = 0;
    @(posedge pclk);
    reg_outstanding = 0;
    check_register_defaults("register_reset_value");
    register_alias();
  endtask

  // short ensembles for the traffic runs
  config_t short_config;

  task automatic traffic_setup(int firings = 2, int bases = 1);
    start_up();
    short_config = make_config(firings, bases, random_range(2, 6), 16'(random_range(12'h800, 16'h1800)));
    configure(short_config);
  endtask

  task automatic random_delay_us(real low, real high);
    wait_us(low + (high - low) * real'(random_range(0, 1000)) / 1000.0);
  endtask

  task automatic run_reset_each();
    int firings;
    int seen;
    int cut_sample;
    int edges;
    logic [15:0] data;
    bit error;
    watchdog_us = 1200.0;
    traffic_setup();
    firings = firings_of(short_config);
    strict = 0;

    // sample reset in firing 1, a sample in the first cycle after release
    // the cut falls inside a gate, off the input FIFO's wrap. it is drawn once, before the wait,
    // because a wait expression is evaluated again on every change of its operands.
    cut_sample = 16 * (16 * random_range(3, 6) + random_range(2, 12)) + random_range(1, 14);
    fork
      send_ensemble(firings, commit_number);
      begin
        wait (sending && firing_in_ensemble == 1 && sample_index_in_firing == cut_sample);
        pulse_reset(SAMPLE);
        beam_rf = 56'($urandom);
        beam_valid = 1;
        beam_firing_start = 1;
        beam_ensemble_start = 1;
        ensemble_starts++;
        @(posedge sclk);
        #1;
        drive_idle_sample();
      end
    join
    wait_us(2.0);
    wait_frames(1, 100.0);
    check("sample_reset_incomplete", last_final_status[3:0] == 4'hF, $sformatf("final status 0x%04h after a sample reset", last_final_status));

    // entries written before the sample reset are used up, so the next ensemble is exact
    strict = 1;
    strict_serial = ensemble_serial;
    seen = frames_seen;
    send_ensemble(firings, commit_number);
    wait_matched(frames_matched + 1, 150.0);
    check("frame_after_sample_reset", frames_seen == seen + 1 && last_matched_serial == ensemble_serial - 1,
          $sformatf("%0d frames for one ensemble after a sample reset", frames_seen - seen));
    strict = 0;

    // sample reset in the first gates of firing 0, while the input FIFO still holds the ensemble's first entry
    cut_sample = 16 * random_range(3, 6) + random_range(1, 14);
    seen = frames_seen;
    fork
      send_ensemble(firings, commit_number);
      begin
        wait (sending && firing_in_ensemble == 0 && sample_index_in_firing == cut_sample);
        pulse_reset(SAMPLE);
      end
    join
    wait_us(2.0);
    wait_frames(seen + 1, 100.0);
    check("early_sample_reset_incomplete", frames_seen == seen + 1 && last_final_status[3:0] == 4'hF,
          $sformatf("%0d frames, final status 0x%04h after a sample reset in gate %0d", frames_seen - seen, last_final_status, cut_sample / 16));

    // that entry is not taken again, so the next ensemble gives exactly one exact frame
    strict = 1;
    strict_serial = ensemble_serial;
    seen = frames_seen;
    send_ensemble(firings, commit_number);
    wait_matched(frames_matched + 1, 150.0);
    check("frame_after_early_sample_reset", frames_seen == seen + 1 && last_matched_serial == ensemble_serial - 1,
          $sformatf("%0d frames for one ensemble after a sample reset in its first gates", frames_seen - seen));
    strict = 0;

    // core reset in firing 1, which closes the open frame early
    seen = frames_seen;
    fork
      send_ensemble(firings, commit_number);
      begin
        wait (sending && firing_in_ensemble == 1 && sample_index_in_firing > 300);
        random_delay_us(0.0, 10.0);
        pulse_reset(CORE);
        drive_stop(CORE, 1);
        wait_edges(CORE, 1);
        #1;
        drive_stop(CORE, 0);
      end
    join
    wait_frames(seen + 1, 100.0);
    check("core_reset_frame_closed", !last_frame[FRAME_WORDS - 1][15], $sformatf("trailer 0x%04h on the frame open at a core reset", last_frame[FRAME_WORDS - 1]));
    wait_us(2.0);

    // the next frame carries the restart flag; a link reset cuts it
    fork
      send_ensemble(firings, commit_number);
      begin
        seen = frames_seen;
        while (frames_seen == seen) begin
          wait (frame_words.size() > 4 || frames_seen != seen);
          if (frame_words.size() > 4 && frame_words[2][15:8] == 8'(commit_number)) break;
          wait (frame_words.size() == 0);
        end
        check("core_restart_flag", frame_words.size() > 4 && frame_words[3][STATUS_RESTART], "first frame after a core reset lacks the restart flag");
        wait (frame_words.size() > 1500);
        random_delay_us(0.0, 5.0);
        pulse_reset(LINK);
      end
    join
    wait_us(5.0);

    // register reset, then a read in the first cycle after release
    pulse_reset(REGISTER);
    reg_req = 1;
    reg_write = 0;
    reg_addr = ADDR_ENSEMBLE;
    reg_outstanding = 1;
    edges = 0;
    while (!reg_ack_seen && edges < 50) begin
      @(posedge pclk);
      edges++;
    end
    check("register_first_access", reg_ack_seen && !reg_error_seen && reg_rdata_seen == 16'h000F,
          $sformatf("ENSEMBLE 0x%04h after register reset, acknowledge at edge %0d", reg_rdata_seen, edges));
    #2;
    reg_req = 0;
    @(posedge pclk);
    reg_outstanding = 0;
    check_register_defaults("register_reset_value");
    send_ensemble(firings, history[history.size() - 1].number);
    wait_matched(frames_matched + 1, 150.0);
    check("link_lost_count", last_header_status[15:8] >= 1, $sformatf("header status 0x%04h after a link reset", last_header_status));
    check("config_kept_after_register_reset", last_config_number == int'(history[history.size() - 1].number),
          $sformatf("frame configuration %0d", last_config_number));

    // header after the counted loss
    send_ensemble(firings, history[history.size() - 1].number);
    wait_matched(frames_matched + 1, 150.0);
  endtask

  task automatic run_reset_all();
    int firings;
    int matched_before;
    watchdog_us = 1000.0;
    traffic_setup();
    firings = firings_of(short_config);
    strict = 0;
    for (int round = 0; round < 3; round++) begin
      fork
        send_ensemble(firings, -1);
        begin
          random_delay_us(5.0, 90.0);
          if (round == 0) begin
            fork
              pulse_reset(CORE, 300.0);
              pulse_reset(SAMPLE, 300.0);
              pulse_reset(LINK, 300.0);
              pulse_reset(REGISTER, 300.0);
            join
          end else begin
            fork
              begin random_delay_us(0.0, 0.3); pulse_reset(CORE, RESET_MIN[CORE] + real'(random_range(0, 300))); end
              begin random_delay_us(0.0, 0.3); pulse_reset(SAMPLE, RESET_MIN[SAMPLE] + real'(random_range(0, 300))); end
              begin random_delay_us(0.0, 0.3); pulse_reset(LINK, RESET_MIN[LINK] + real'(random_range(0, 300))); end
              begin random_delay_us(0.0, 0.3); pulse_reset(REGISTER, RESET_MIN[REGISTER] + real'(random_range(0, 300))); end
            join
          end
        end
      join
      wait_us(2.0);
    end
    configure(short_config);
    strict = 1;
    strict_serial = ensemble_serial;
    matched_before = frames_matched;
    send_ensemble(firings, commit_number);
    send_ensemble(firings, commit_number);
    wait_matched(matched_before + 2, 150.0);
  endtask

  // a commit that may be refused while an earlier one waits
  task automatic sweep_configure(config_t c);
    bit error;
    bit refused;
    register_write(ADDR_ENSEMBLE, c.ensemble, error);
    register_write(ADDR_PHASE_INC, c.phase_inc, error);
    register_write(ADDR_RESULT_SHIFT, c.result_shift, error);
    for (int i = 0; i < 64; i++) if (c.basis[i] != shadow.basis[i]) register_write(ADDR_BASIS + 8'(i), c.basis[i], error);
    commit(refused);
  endtask

  // only the fields that the ensemble uses are written again after a register reset, to keep the
  // restart run short. coefficients past N and K then hold their defaults, which no result uses.
  task automatic configure_used(config_t c);
    bit error;
    bit refused;
    register_write(ADDR_ENSEMBLE, c.ensemble, error);
    register_write(ADDR_PHASE_INC, c.phase_inc, error);
    register_write(ADDR_RESULT_SHIFT, c.result_shift, error);
    for (int k = 0; k < bases_of(c); k++)
      for (int n = 0; n < firings_of(c); n++)
        if (c.basis[16 * k + n] != shadow.basis[16 * k + n]) register_write(ADDR_BASIS + 8'(16 * k + n), c.basis[16 * k + n], error);
    commit(refused);
  endtask

  // resets of each side of each crossing, swept over the cycles of a transfer
  task automatic run_reset_transfer();
    int firings;
    int domain;
    int cut_sample;
    bit refused;
    watchdog_us = 1500.0;
    traffic_setup();
    firings = firings_of(short_config);
    strict = 0;

    // configuration transfer: sample, core and register side
    for (int side = 0; side < 3; side++) begin
      domain = (side == 0) ? SAMPLE : (side == 1) ? CORE : REGISTER;
      for (int offset = 0; offset < 6; offset++) begin
        config_t c;
        c = make_config(firings, random_range(0, 2), random_range(2, 6), 16'(random_range(12'h800, 16'h1800)));
        sweep_configure(c);
        wait_edges(domain, offset);
        pulse_reset(domain);
        wait_us(1.5);
        send_lone_start();
        wait_us(1.5);
      end
    end
    wait_us(5.0);
    configure(short_config, 0);

    // input FIFO entry: sample and core side, swept against the gate boundary
    for (int side = 0; side < 2; side++) begin
      domain = (side == 0) ? SAMPLE : CORE;
      for (int offset = 0; offset < 16; offset++) begin
        cut_sample = 16 * random_range(2, 6) + 15;
        fork
          send_ensemble(firings, -1);
          begin
            wait (sending && sample_index_in_firing == cut_sample);
            @(posedge sclk);
            wait_edges(domain, (side == 0) ? offset : 2 * offset);
            pulse_reset(domain);
            sample_abort = 1;
          end
        join
        wait_us(1.0);
      end
    end

    // output FIFO entry: core and link side, swept against the link clock
    wait_commit_done(150.0);
    fork
      begin
        send_ensemble(firings, -1);
        send_ensemble(firings, -1);
      end
      begin
        for (int side = 0; side < 2; side++) begin
          domain = (side == 0) ? LINK : CORE;
          wait (frame_words.size() > 0);
          for (int offset = 0; offset < 8; offset++) begin
            @(posedge lclk);
            wait_edges(domain, offset);
            pulse_reset(domain);
            wait_us(1.0);
          end
        end
      end
    join
    wait_us(5.0);

    // afterwards the block must give correct frames
    send_ensemble(firings, -1);
    wait_commit_done(150.0);
    configure(short_config, 0);
    send_ensemble(firings, -1);
    wait_commit_done(150.0);
    strict = 1;
    strict_serial = ensemble_serial;
    send_ensemble(firings, commit_number);
    wait_matched(frames_matched + 1, 150.0);
  endtask

  // stop and reset every domain under traffic within 50,000 core cycles
  bit domain_busy [4];

  // a stop and a reset of one domain never meet, so that each reset starts from a running domain
  // Each branch names its domain as a constant. With coverage the simulator keeps one copy of a task's
  // arguments for concurrent callers, so an argument read after the wait can be another caller's.
  task automatic claim_domain(int domain);
    case (domain)
      CORE: begin
        while (domain_busy[CORE]) @(domain_busy[CORE]);
        domain_busy[CORE] = 1;
      end
      SAMPLE: begin
        while (domain_busy[SAMPLE]) @(domain_busy[SAMPLE]);
        domain_busy[SAMPLE] = 1;
      end
      LINK: begin
        while (domain_busy[LINK]) @(domain_busy[LINK]);
        domain_busy[LINK] = 1;
      end
      default: begin
        while (domain_busy[REGISTER]) @(domain_busy[REGISTER]);
        domain_busy[REGISTER] = 1;
      end
    endcase
  endtask

  // The FIFO holds 1,024 entries of two words and a frame is 1,539 entries, so a frame of which at most
  // 1,030 words have been taken cannot fit. The three engines start a gate every 64 cycles each, slower than
  // the last firing readies gates, so the records that fill the FIFO are written by the bound below.
  localparam int FILL_BURST = 64;
  localparam int FILL_ENGINES = 3;
  localparam int FILL_MARGIN = 2000;
  bit random_resets_done = 0;

  task automatic full_fifo_reset(int target, int firings);
    longint fill_cycle;
    longint mark;
    int delivered;
    int records;
    int cycles;
    int wrong;
    bit reset_in_flight;
    bit sample_reset;
    bit granted;
    bit found;
    config_t c;

    // hold the cable early in the target's last firing
    while (!ensemble_start_time.exists(target)) wait_edges(SAMPLE, 1);
    wait (firing_in_ensemble == firings - 1 && sample_index_in_firing >= 256);
    fill_cycle = last_firing_cclk;
    cable_stall = 1;
    wait_edges(LINK, 2);
    delivered = frame_words.size();
    reset_in_flight = 0;
    sample_reset = 0;
    foreach (reset_log[i])
      if (reset_log[i].released < 0.0 || reset_log[i].released >= ensemble_start_time[target]) begin
        if (reset_log[i].domain == CORE || reset_log[i].domain == LINK) reset_in_flight = 1;
        if (reset_log[i].domain == SAMPLE) sample_reset = 1;
      end
    check("full_fifo_setup", random_resets_done && !reset_in_flight && delivered + FILL_BURST <= FRAME_WORDS - 2 * OUTPUT_FIFO_ENTRIES,
          $sformatf("resets done %0d, core or link reset in ensemble %0d %0d, %0d words taken of the frame", random_resets_done, target,
                    reset_in_flight, delivered));
    // first gate after 16 samples (64 cycles), then the engines, then the 144-cycle latency
    records = (delivered + 2 * OUTPUT_FIFO_ENTRIES - 4 + 5) / 6;
    fill_cycle += 64 + 64 * ((records + FILL_ENGINES - 1) / FILL_ENGINES) + 144 + FILL_MARGIN;
    wait (cclk_count >= fill_cycle);

    // a short burst reads entries that a write past full would have overwritten
    mark = words_taken;
    cable_stall = 0;
    wait (words_taken >= mark + FILL_BURST);
    cable_stall = 1;
    // the core has records waiting and is held only by the FIFO, so it fills the freed entries at once
    wait_us(1.0);

    // stop the link while full: the held word is taken, at most two words pass, then reset the link alone
    claim_domain(LINK);
    mark = words_taken;
    drive_stop(LINK, 1);
    wait_edges(LINK, 5);
    cable_stall = 0;
    cycles = 0;
    while (stop_ack_level[LINK] !== 1'b1 && cycles < 100) begin
      wait_edges(LINK, 1);
      cycles++;
    end
    granted = stop_ack_level[LINK] === 1'b1;
    cable_stall = 1;
    wait_edges(LINK, 2);
    check("full_fifo_stop", granted && words_taken - mark <= 2, $sformatf("stop granted %0d, %0d words taken", granted, words_taken - mark));
    drive_stop(LINK, 0);
    cut_words.delete();
    pulse_reset(LINK);
    $display("[%0t ns] link reset with the output FIFO full, %0d words of the frame taken", $realtime, cut_words.size());
    realign_watch = 1;
    realign_count = (cut_words.size() >= 4) ? int'(cut_words[1]) : -1;

    // the cut header carries no beam flag that a sample reset does not explain
    if (cut_words.size() >= 4)
      check("full_fifo_flags", sample_reset || cut_words[3][3:0] == 4'h0,
            $sformatf("cut frame of ensemble %0d: header status 0x%04h with no sample reset in its flight", target, cut_words[3]));

    // the words taken before the reset are the target's, in order
    found = 0;
    if (cut_words.size() >= 4) begin
      for (int h = history.size() - 1; h >= -1 && !found; h--) begin
        c = (h >= 0) ? history[h] : default_config();
        if (c.number == cut_words[2][15:8]) found = 1;
      end
    end
    if (found && !sample_reset) begin
      compute_expected(target % SLOTS, c);
      wrong = 0;
      for (int w = 4; w < cut_words.size() && w < FRAME_WORDS - 2; w++) begin
        record_t r;
        r = expected[(w - 4) / 6];
        if (cut_words[w] !== r[95 - 16 * ((w - 4) % 6) -: 16]) wrong++;
      end
      $display("cut frame compared over %0d record words", cut_words.size() - 4);
      check("full_fifo_prefix", cut_words.size() >= delivered + FILL_BURST && wrong == 0,
            $sformatf("%0d of the %0d record words of the cut frame differ from ensemble %0d", wrong, cut_words.size() - 4, target));
    end else begin
      check("full_fifo_prefix", found, $sformatf("cut frame of %0d words has no known configuration", cut_words.size()));
    end
    wait_edges(LINK, 2);
    cable_stall = 0;
    domain_busy[LINK] = 0;
  endtask

  task automatic run_restart();
    int firings;
    int resets_before [4];
    int order [$];
    int first_serial;
    longint start_cycle;
    real start_time;
    watchdog_us = 1000.0;
    traffic_setup();
    firings = firings_of(short_config);
    strict = 0;
    pause_percent = 1;
    ready_percent = 90;
    abort_on_sample_reset = 0;
    explain_losses = 1;
    resets_alone = 1;
    register_probe = 1;
    foreach (resets_before[d]) resets_before[d] = reset_count[d];
    // the fifth link reset is the one with the output FIFO full
    for (int d = 0; d < 4; d++) repeat ((d == LINK) ? 4 : 5) order.push_back(d);
    order.shuffle();
    first_serial = ensemble_serial;
    start_cycle = cclk_count;
    start_time = $realtime;

    // three ensembles back to back, the drawn resets within the first, the full FIFO in the second
    fork
      for (int e = 0; e < 3; e++) send_ensemble(firings, -1);
      begin
        fork
          begin
            foreach (order[i]) begin
              random_delay_us(1.0, 3.0);
              claim_domain(order[i]);
              pulse_reset(order[i]);
              $display("[%0t ns] reset of domain %0d released", $realtime, order[i]);
              if (order[i] == REGISTER) configure_used(short_config);
              domain_busy[order[i]] = 0;
            end
            $display("resets done at %0.1f us", $realtime / 1000.0);
            random_resets_done = 1;
          end
          full_fifo_reset(first_serial + 1, firings);
          begin
            for (int d = 0; d < 4; d++) begin
              fork
                automatic int domain = d;
                begin
                  int granted_count;
                  bit granted;
                  granted_count = 0;
                  // one stop in each 18 us of the traffic, so that the last frame meets stops too
                  for (int stop = 0; stop < 20; stop++) begin
                    real stop_time;
                    stop_time = start_time + 18000.0 * real'(stop) + real'(random_range(0, 16000));
                    if (stop_time > $realtime) #(stop_time - $realtime);
                    claim_domain(domain);
                    // the beam input is held for a sample stop, so its holds are kept short to save cycles
                    if (domain == SAMPLE) hold_sending = 1;
                    stop_and_restart(domain, real'(random_range(300, (domain == SAMPLE) ? 800 : 1500)) / 1000.0, granted);
                    hold_sending = 0;
                    domain_busy[domain] = 0;
                    if (granted) granted_count++;
                  end
                  $display("domain %0d: 20 stops (%0d granted) by %0.1f us", domain, granted_count, $realtime / 1000.0);
                end
              join_none
            end
            wait fork;
          end
        join
        pause_percent = 0;
        ready_percent = 100;
      end
    join
    resets_alone = 0;
    register_probe = 0;
    for (int d = 0; d < 4; d++)
      check("reset_alone_five", reset_count[d] - resets_before[d] == 5, $sformatf("domain %0d reset %0d times", d, reset_count[d] - resets_before[d]));

    // the last frame is taken, then nothing may be left without a frame or a reset
    begin
      real start;
      bit waiting;
      start = $realtime;
      do begin
        wait_us(1.0);
        waiting = 0;
        for (int s = 0; s < SLOTS; s++) if (slot_pending[s] && ensemble_start_time.exists(slot_serial[s])) waiting = 1;
      end while (waiting && $realtime - start < 100000.0);
    end
    for (int s = 0; s < SLOTS; s++)
      if (slot_pending[s] && ensemble_start_time.exists(slot_serial[s])) begin
        slot_pending[s] = 0;
        ensembles_lost++;
        explain_loss(slot_serial[s]);
      end
    check("clean_ensemble", clean_ensembles > 0, "no ensemble came through without a reset");
    $display("restart test took %0d core cycles", cclk_count - start_cycle);
    check("restart_within_50000", cclk_count - start_cycle <= 50000, $sformatf("%0d core cycles", cclk_count - start_cycle));
  endtask

  task automatic run_config_change();
    config_t c [12];
    bit refused;
    logic [15:0] data;
    bit error;
    int numbers [11];
    int serial;
    int matched;
    int firings;
    real start;
    watchdog_us = 2400.0;
    start_up();
    strict = 0;
    // fewer bases than firings, since K = N leaves only rounding in the residual and every record zero
    for (int i = 1; i < 6; i++) begin
      firings = random_range(2, 3);
      c[i] = make_config(firings, random_range(0, firings - 1), random_range(2, 6), 16'(random_range(12'h800, 16'h1800)));
    end
    configure(c[1]);
    numbers[1] = commit_number;

    // commit in the middle of an ensemble
    fork
      send_ensemble(firings_of(c[1]), numbers[1]);
      begin
        wait (sending && firing_in_ensemble == 0 && sample_index_in_firing > 1000);
        configure(c[2], 0);
        numbers[2] = commit_number;
      end
    join
    wait_commit_done();

    // commit during a long cable stall, with the stalled ensemble still queued
    cable_stall = 1;
    send_ensemble(firings_of(c[2]), numbers[2]);
    wait_us(10.0);
    configure(c[3], 0);
    numbers[3] = commit_number;
    wait_us(40.0);
    cable_stall = 0;
    wait_commit_done();
    wait_matched(2, 150.0);

    // core reset after a commit
    fork
      send_ensemble(firings_of(c[3]), numbers[3]);
      begin
        wait (sending && firing_in_ensemble == 0 && sample_index_in_firing > 500);
        configure(c[4]);
        numbers[4] = commit_number;
        pulse_reset(CORE);
      end
    join
    wait_us(5.0);
    send_ensemble(firings_of(c[4]), numbers[4]);
    wait_matched(3, 150.0);

    // commit while the sample domain is stopped
    drive_stop(SAMPLE, 1);
    wait (stop_ack_level[SAMPLE] === 1'b1);
    wait_us(1.0);
    configure(c[5], 0);
    numbers[5] = commit_number;
    wait_us(2.0);
    register_read(ADDR_STATUS, data, error);
    check("transfer_held_while_stopped", data[1] == 1'b1, $sformatf("STATUS 0x%04h with the sample domain stopped", data));
    drive_stop(SAMPLE, 0);
    wait_commit_done();
    send_ensemble(firings_of(c[5]), numbers[5]);
    wait_matched(4, 150.0);

    // a commit waiting behind one that no ensemble has activated yet
    c[6] = make_config(4, 3, random_range(2, 6), 16'(random_range(12'h800, 16'h1800)));
    c[7] = make_config(2, 0, random_range(2, 6), 16'(random_range(12'h800, 16'h1800)));
    configure(c[6]);
    numbers[6] = commit_number;
    configure(c[7], 0);
    numbers[7] = commit_number;
    wait_us(5.0);
    register_read(ADDR_STATUS, data, error);
    check("commit_waiting", data[0] == 1'b1 && data[15:8] == 8'(numbers[7]), $sformatf("STATUS 0x%04h with the previous commit not yet active", data));

    // back-to-back ensembles across the change, with the older gates held in the engines
    serial = ensemble_serial;
    fork
      begin
        send_ensemble(4, numbers[6]);
        send_ensemble(2, numbers[7]);
      end
      begin
        wait (sending && firing_in_ensemble == 3);
        cable_stall = 1;
        wait (ensemble_serial == serial + 2 && sending && firing_in_ensemble == 1 && sample_index_in_firing > 64);
        cable_stall = 0;
      end
    join
    strict = 1;
    strict_serial = serial + 1;
    wait_matched(6, 150.0);
    check("back_to_back_change", frames_matched == 6 && last_matched_serial == serial + 1,
          $sformatf("%0d of 6 frames matched, last ensemble %0d", frames_matched, last_matched_serial));

    // register reset, then sample reset, with a transferred commit that no ensemble has activated: the
    // register domain keeps that set, offers it to the sample domain again, and holds the next commit
    // until an ensemble has activated it
    firings = random_range(2, 3);
    c[8] = make_config(firings, random_range(0, firings - 1), random_range(2, 6), 16'(random_range(12'h800, 16'h1800)));
    configure(c[8]);
    numbers[8] = commit_number;
    pulse_reset(REGISTER);
    wait_edges(REGISTER, 8);
    pulse_reset(SAMPLE);
    wait_us(1.0);

    firings = firings_of(c[8]);
    c[9] = make_config(firings, random_range(1, firings - 1), random_range(2, 6), 16'(random_range(12'h800, 16'h1800)));
    configure(c[9], 0);
    numbers[9] = commit_number;
    wait_us(1.0);
    register_read(ADDR_STATUS, data, error);
    check("commit_after_partner_resets", data[0] && data[15:8] == 8'(number_after(numbers[8])),
          $sformatf("STATUS 0x%04h after a commit that follows a register and a sample reset, expected waiting, number %0d",
                    data, number_after(numbers[8])));

    matched = frames_matched;
    serial = ensemble_serial;
    strict_serial = serial;
    send_ensemble(firings, numbers[8]);
    wait_commit_done();
    send_ensemble(firings, numbers[9]);
    wait_matched(matched + 2, 150.0);
    check("config_after_partner_resets", frames_matched == matched + 2 && last_matched_serial == serial + 1 && last_config_number == numbers[9],
          $sformatf("%0d of 2 frames matched, last ensemble %0d, configuration %0d, expected %0d",
                    frames_matched - matched, last_matched_serial, last_config_number, numbers[9]));

    // an ensemble start while a commit is being transferred, five sclk cycles after its acknowledge
    c[10] = make_config(firings, random_range(0, firings - 1), random_range(2, 6), 16'(random_range(12'h800, 16'h1800)));
    c[11] = make_config(firings, random_range(0, firings - 1), random_range(2, 6), 16'(random_range(12'h800, 16'h1800)));
    matched = frames_matched;
    fork
      begin
        configure(c[10], 0);
        numbers[10] = commit_number;
      end
      begin
        wait (reg_req && reg_addr == ADDR_COMMIT && reg_ack_seen);
        repeat (5) @(posedge sclk);
        send_ensemble(firings, -1);
      end
    join
    wait_matched(matched + 1, 150.0);

    // the order is free, but once the header names the new configuration the next commit
    // has nothing left to wait for
    configure(c[11], 0);
    start = $realtime;
    do register_read(ADDR_STATUS, data, error);
    while (data[0] && $realtime - start < 1000.0);
    if (last_config_number == numbers[10])
      check("commit_after_activation", !data[0], $sformatf("STATUS 0x%04h %0.0f ns after a commit that follows an ensemble of configuration %0d",
                                                           data, $realtime - start, numbers[10]));
    else
      check("commit_after_activation", data[0] && last_config_number == numbers[9],
            $sformatf("STATUS 0x%04h after a commit with configuration %0d not yet activated, frame configuration %0d",
                      data, numbers[10], last_config_number));

    // A new configuration whose first gate is ready while gates of the previous one are in the engines.
    drain_change(firings);
  endtask

  // The engines fall behind during the older ensemble's last firing, so that its last gates are still queued
  // when the new configuration's first gate is ready, 32 samples into the next ensemble. The link sends a
  // record's six words in 120 ns, faster than the engines give records, so the output FIFO stays nearly
  // empty. The new gate is dispatched only once the last older gate has left its engine, and then needs its
  // 10-cycle load and four rounds of 16 cycles (580 ns with a basis) before its record is written. The link
  // sends the last older record, the final status, the trailer and the new header, 12 words, in 240 ns, so
  // the cable must idle ahead of the first new record. Five idle cycles (100 ns) leave 240 ns for the older
  // record's write and crossing.
  task automatic drain_change(int firings);
    config_t next;
    int frames;
    real ready_time;
    real old_trailer_time;
    strict = 0;
    ready_percent = 100;
    frames = frames_seen;
    fork
      send_ensemble(firings, -1);
      begin
        wait (sending && firing_in_ensemble == firings - 1);
        next = make_config(2, 1, random_range(2, 6), 16'(random_range(12'h800, 16'h1800)));
        configure(next, 0);
      end
    join

    // a short ensemble of the new configuration, whose last firing writes gate 0 after 32 samples
    @(posedge sclk);
    #1;
    ensemble_starts++;
    for (int f = 0; f < 2; f++) begin
      for (int s = 0; s < (f == 0 ? 16 : 64); s++) begin
        beam_rf = 56'({$urandom, $urandom});
        beam_valid = 1;
        beam_firing_start = (s == 0);
        beam_ensemble_start = (s == 0 && f == 0);
        @(posedge sclk);
        if (f == 1 && s == 15) ready_time = $realtime;
        #1;
      end
    end
    drive_idle_sample();

    wait (frames_seen == frames + 1);
    old_trailer_time = $realtime;
    wait (frame_words.size() >= 5 || $realtime - old_trailer_time > 20000.0);
    check("drain_overlap", old_trailer_time > ready_time + 5000.0 && last_config_number != int'(frame_words[2][15:8]),
          $sformatf("older frame ended %0.1f ns after the new gate was ready, configurations %0d and %0d",
                    old_trailer_time - ready_time, last_config_number, frame_words[2][15:8]));
    $display("[%0t ns] configuration %0d after %0d: older frame ended %0.1f ns after the new gate was ready, %0d idle cable cycles ahead of the first record",
             $realtime, frame_words[2][15:8], last_config_number, old_trailer_time - ready_time, idle_before_record);
    check("drain_before_change", frame_words.size() >= 5 && idle_before_record >= 5,
          $sformatf("%0d idle cable cycles between the header of configuration %0d and its first record", idle_before_record,
                    frame_words[2][15:8]));
  endtask

  task automatic run_stall();
    int firings;
    int matched_before;
    int seen_before;
    int serial;
    watchdog_us = 1400.0;
    traffic_setup(2, 0);
    firings = firings_of(short_config);
    strict = 0;

    // overrun: the cable stalls until the next ensemble overwrites queued gates,
    // and a third ensemble starts while the first still holds its memory
    serial = ensemble_serial;
    cable_stall = 1;
    fork
      begin
        send_ensemble(firings, commit_number);
        send_ensemble(firings, commit_number);
        send_ensemble(firings, commit_number);
      end
      begin
        wait (ensemble_serial == serial + 3 && sending && firing_in_ensemble == 0 && sample_index_in_firing > 600);
        cable_stall = 0;
      end
    join
    wait_matched(1, 150.0);
    check("overrun_flagged", last_final_status[STATUS_OVERRUN] && last_overrun_records, $sformatf("final status 0x%04h", last_final_status));
    wait_frames(3, 150.0);
    check("stalled_frames", frames_seen == 3 && last_matched_serial == serial,
          $sformatf("%0d frames from three stalled ensembles, last matched ensemble %0d", frames_seen, last_matched_serial));

    // core reset with a complete frame queued in the output FIFO
    seen_before = frames_seen;
    matched_before = frames_matched;
    fork
      send_ensemble(firings, commit_number);
      begin
        // once the rest of the frame fits in the output FIFO, the throughput limit bounds when its trailer is written
        wait (!sending);
        wait (frame_words.size() >= FRAME_WORDS - 2 * OUTPUT_FIFO_ENTRIES);
        cable_stall = 1;
        wait (cclk_count >= last_firing_cclk + FIGURE_LIMIT);
        pulse_reset(CORE);
        wait_us(5.0);
        cable_stall = 0;
      end
    join
    wait_frames(seen_before + 1, 100.0);
    check("queued_frame_delivered", frames_matched == matched_before + 1 && last_final_status[3:0] == 0 && last_matched_serial == ensemble_serial - 1,
          $sformatf("queued frame after a core reset: final status 0x%04h, %0d frames matched", last_final_status, frames_matched));

    matched_before = frames_matched;
    send_ensemble(firings, commit_number);
    wait_matched(matched_before + 1, 150.0);
    check("core_restart_flag", last_header_status[STATUS_RESTART], $sformatf("header status 0x%04h after a core reset", last_header_status));

    // core reset with a frame in progress, cut before its last gates are written
    begin
      int serial;
      int seen;
      int cut;
      int stray;
      int kept_entries;
      int cut_sample;
      serial = ensemble_serial;
      seen = frames_seen;
      cut_sample = random_range(16 * 8, 16 * 120);
      fork
        send_ensemble(firings, commit_number);
        begin
          wait (sending && firing_in_ensemble == firings - 1 && sample_index_in_firing > cut_sample);
          pulse_reset(CORE);
        end
      join
      wait_frames(seen + 1, 100.0);
      check("padded_frame_trailer", !last_frame[FRAME_WORDS - 1][15] && last_frame[FRAME_WORDS - 1][14:0] == last_frame[1][14:0]
            && last_frame[FRAME_WORDS - 2] == 16'h0010,
            $sformatf("frame cut by a core reset: final status 0x%04h, trailer 0x%04h", last_frame[FRAME_WORDS - 2], last_frame[FRAME_WORDS - 1]));

      // records before the cut are exact, the rest are zero words
      // The reset can fall between the three entries of one record. Entries written before it are kept, so the
      // record at the cut may begin with one or two exact entries ahead of the zero fill.
      compute_expected(serial % SLOTS, history[history.size() - 1]);
      cut = 0;
      while (cut < RECORDS && {last_frame[4 + 6 * cut], last_frame[5 + 6 * cut], last_frame[6 + 6 * cut],
                                 last_frame[7 + 6 * cut], last_frame[8 + 6 * cut], last_frame[9 + 6 * cut]} == expected[cut]) cut++;
      kept_entries = 0;
      if (cut < RECORDS)
        while (kept_entries < 2 && {last_frame[4 + 6 * cut + 2 * kept_entries], last_frame[5 + 6 * cut + 2 * kept_entries]}
                                    == expected[cut][95 - 32 * kept_entries -: 32]) kept_entries++;
      stray = 0;
      for (int w = 4 + 6 * cut + 2 * kept_entries; w < FRAME_WORDS - 2; w++) if (last_frame[w] !== 16'h0000) stray++;
      $display("frame cut by a core reset after %0d records and %0d entries", cut, kept_entries);
      check("padded_frame_records", cut < RECORDS && stray == 0,
            $sformatf("%0d records and %0d entries before the cut, %0d nonzero words after it", cut, kept_entries, stray));
      if (slot_pending[serial % SLOTS] && slot_serial[serial % SLOTS] == serial) begin
        slot_pending[serial % SLOTS] = 0;
        ensembles_lost++;
      end
    end
    wait_us(2.0);

    // the next frame is complete and flagged as the first after a core reset
    strict = 1;
    strict_serial = ensemble_serial;
    matched_before = frames_matched;
    send_ensemble(firings, commit_number);
    wait_matched(matched_before + 1, 150.0);
    check("core_restart_flag", last_header_status[STATUS_RESTART], $sformatf("header status 0x%04h after a core reset", last_header_status));

    input_fifo_at_stop(firings);
  endtask

  // Eight entries, the input FIFO's depth, are sent to a stopped core at the full sample rate, and the beam
  // input then pauses. Every write wakes the core, and a core that stayed stopped would still find all eight
  // held when its request falls, so the frame must be exact and unflagged either way.
  task automatic input_fifo_at_stop(int firings);
    int cycles;
    int awake_cycles;
    int matched_before;
    int serial;
    bit burst_sent;
    drive_stop(CORE, 1);
    cycles = 0;
    while (stop_ack_level[CORE] !== 1'b1 && cycles < 400) begin
      wait_edges(CORE, 1);
      cycles++;
    end
    check("core_stopped_idle", stop_ack_level[CORE] === 1'b1, "core did not stop while idle");

    strict = 1;
    strict_serial = ensemble_serial;
    serial = ensemble_serial;
    matched_before = frames_matched;
    awake_cycles = 0;
    burst_sent = 0;
    fork
      send_ensemble(firings, commit_number);
      begin
        wait (sending && firing_in_ensemble == 0 && sample_index_in_firing == 16 * INPUT_FIFO_ENTRIES - 1);
        hold_sending = 1;
        wait_us(2.0);
        burst_sent = 1;
        check("core_stopped_after_entries", stop_ack_level[CORE] === 1'b1, "core not stopped again 2 us after the last entry");
        drive_stop(CORE, 0);
        hold_sending = 0;
      end
      while (!burst_sent) begin
        wait_edges(CORE, 1);
        if (stop_ack_level[CORE] !== 1'b1) awake_cycles++;
      end
    join
    $display("core awake for %0d cycles while %0d input FIFO entries were sent with its stop requested", awake_cycles, INPUT_FIFO_ENTRIES);
    wait_matched(matched_before + 1, 150.0);
    check("input_fifo_depth", frames_matched == matched_before + 1 && last_matched_serial == serial
          && last_header_status[3:0] == 4'h0 && last_final_status[3:0] == 4'h0,
          $sformatf("%0d input FIFO entries sent to a stopped core: %0d frames matched, status 0x%04h/0x%04h",
                    INPUT_FIFO_ENTRIES, frames_matched - matched_before, last_header_status, last_final_status));
  endtask

  // A stopped domain whose request falls for a few of its own cycles and rises again restarts, lowers
  // its acknowledge and, being idle, stops again and raises it. A one-cycle drop is the narrowest that
  // the request synchronizer must pass.
  task automatic stop_request_drops(int domain);
    int cycles;
    bit fell;
    drive_stop(domain, 1);
    cycles = 0;
    while (stop_ack_level[domain] !== 1'b1 && cycles < 400) begin
      wait_edges(domain, 1);
      cycles++;
    end
    check("idle_stop_granted", stop_ack_level[domain] === 1'b1, $sformatf("domain %0d idle and not stopped", domain));
    wait_edges(domain, 16);
    for (int width = 1; width <= 3; width++) begin
      wait_edges(domain, 1);
      #1;
      drive_stop(domain, 0);
      wait_edges(domain, width);
      #1;
      drive_stop(domain, 1);
      fell = 0;
      cycles = 0;
      while (cycles < 200 && !(fell && stop_ack_level[domain] === 1'b1)) begin
        wait_edges(domain, 1);
        cycles++;
        if (stop_ack_level[domain] !== 1'b1) fell = 1;
      end
      check("stop_taken_again", fell && stop_ack_level[domain] === 1'b1,
            $sformatf("domain %0d after a request drop of %0d cycles: acknowledge %s", domain, width,
                      fell ? "fell and stayed low" : "never fell"));
      wait_edges(domain, 16);
    end
    drive_stop(domain, 0);
    cycles = 0;
    while (stop_ack_level[domain] === 1'b1 && cycles < 200) begin
      wait_edges(domain, 1);
      cycles++;
    end
  endtask

  task automatic run_sample_stop();
    int firings;
    int wakes_before;
    config_t c;
    watchdog_us = 1600.0;
    traffic_setup();
    firings = firings_of(short_config);
    inter_firing_gap = 40;

    // stops between firings, following the beamformer rule
    fork
      begin
        send_ensemble(firings, commit_number);
        send_ensemble(firings, commit_number);
      end
      begin
        int stopped;
        stopped = 0;
        for (int gap = 0; gap < 2 * firings; gap++) begin
          bit granted;
          wait (sending && sample_index_in_firing > 2040);
          stop_and_restart(SAMPLE, 2.0, granted);
          if (granted) stopped++;
          wait (sample_index_in_firing < 100 || !sending);
        end
        check("sample_stop_granted", stopped > 0, "sample domain never stopped between firings");
      end
    join
    wait_matched(2, 150.0);

    // samples sent to a stopped sample domain are all taken
    strict_serial = ensemble_serial;
    obey_stop_rule = 0;
    wakes_before = sample_wakes;
    fork
      send_ensemble(firings, commit_number);
      begin
        wait (sending && firing_in_ensemble == 0 && sample_index_in_firing > 1000);
        hold_sending = 1;
        drive_stop(SAMPLE, 1);
        wait (stop_ack_level[SAMPLE] === 1'b1);
        wait_us(1.0);
        hold_sending = 0;
        wait (!sending);
        drive_stop(SAMPLE, 0);
      end
    join
    obey_stop_rule = 1;
    wait_matched(3, 150.0);
    check("stopped_samples_taken", frames_matched == 3 && last_matched_serial == ensemble_serial - 1 && last_final_status[3:0] == 0,
          $sformatf("final status 0x%04h, %0d of 3 frames matched after samples to a stopped domain", last_final_status, frames_matched));
    check("sample_wake_seen", sample_wakes > wakes_before, "no sample reached a stopped sample domain");

    // sample stop held from the last firing through the frame
    strict = 1;
    strict_serial = ensemble_serial;
    c = make_config(16, 4, 8, 16'h1000);
    configure(c);
    inter_firing_gap = 24;
    fork
      send_ensemble(16, commit_number);
      begin
        wait (sending && firing_in_ensemble == 15);
        drive_stop(SAMPLE, 1);
        wait (frames_matched >= 4);
        drive_stop(SAMPLE, 0);
      end
    join
    wait_matched(4, 200.0);
    $display("ensemble cycles with the sample stop held: %0d", trailer_cclk - last_firing_cclk);
    check("ensemble_cycles_stop_held", trailer_cclk - last_firing_cclk <= FIGURE_LIMIT, $sformatf("%0d cycles", trailer_cclk - last_firing_cclk));

    // request drops while stopped and idle
    stop_request_drops(SAMPLE);
  endtask

  task automatic run_link_stop();
    int firings;
    int stops;
    int granted_count;
    watchdog_us = 800.0;
    traffic_setup();
    firings = firings_of(short_config);
    link_hold_watch = 1;
    fork
      begin
        send_ensemble(firings, commit_number);
        send_ensemble(firings, commit_number);
        wait_matched(2, 150.0);
      end
      begin
        stops = 0;
        granted_count = 0;
        while (frames_matched < 2 && stops < 40) begin
          bit granted;
          wait (frame_words.size() > 0 || frames_matched >= 2);
          if (frames_matched >= 2) break;
          random_delay_us(0.5, 4.0);
          stop_and_restart(LINK, real'(random_range(300, 3000)) / 1000.0, granted);
          stops++;
          if (granted) granted_count++;
        end
        $display("link stops %0d, granted %0d", stops, granted_count);
        check("link_stop_granted", granted_count > 0, "link never stopped");
      end
    join

    // Link resets with every frame delivered and the core idle: the link realigns to the core's write
    // pointer and has nothing to send. The release is swept over eight link edges, which steps its phase
    // against the core clock by 0.55 of a core period each time, so the realignment exchange is met at
    // every phase to within a tenth of a core period.
    wait_us(2.0);
    for (int offset = 0; offset < 8; offset++) begin
      longint taken_before;
      taken_before = words_taken;
      wait_edges(LINK, offset);
      pulse_reset(LINK);
      wait_us(1.5);
      check("idle_link_reset_silent", words_taken == taken_before && frame_words.size() == 0,
            $sformatf("%0d words on the cable after a link reset with no frame in flight", words_taken - taken_before));
    end

    // the next ensemble's frame is exact
    strict = 1;
    strict_serial = ensemble_serial;
    send_ensemble(firings, commit_number);
    wait_matched(3, 150.0);
  endtask

  // commit numbers after a reset of the register domain alone, with the partners holding older numbers
  function automatic int number_after(int number);
    return (number == 255) ? 1 : number + 1;
  endfunction

  task automatic alias_commit(string name, config_t c, int expected);
    configure_used(c);
    wait_commit_done();
    check(name, commit_number == expected, $sformatf("COMMIT numbered %0d, expected %0d", commit_number, expected));
  endtask

  task automatic register_alias();
    config_t c [6];
    int firings;
    int held;
    int target;
    bit refused;
    watchdog_us += 1500.0;
    firings = 2;
    for (int i = 0; i < 6; i++)
      c[i] = make_config(firings, 1 + i % 3, random_range(2, 6), 16'(random_range(12'h800, 16'h1800)));

    // every domain reset together, which also drops the ensemble opened above; no domain then holds a
    // number, and numbering starts at 1
    fork
      pulse_reset(CORE, 300.0);
      pulse_reset(SAMPLE, 300.0);
      pulse_reset(LINK, 300.0);
      pulse_reset(REGISTER, 300.0);
    join
    wait_us(5.0);
    strict = 1;
    strict_serial = ensemble_serial;
    configure_used(c[0]);
    wait_commit_done();
    check("alias_first_number", commit_number == 1, $sformatf("first COMMIT numbered %0d", commit_number));
    target = frames_matched + 1;
    send_ensemble(firings, commit_number);
    wait_matched(target, 300.0);

    // register reset alone in the middle of an ensemble: both partners hold 1, the commit takes 2, and the
    // ensemble in flight keeps configuration 1
    held = commit_number;
    target = frames_matched + 2;
    fork
      send_ensemble(firings, held);
      begin
        wait (sending && sample_index_in_firing > 600);
        pulse_reset(REGISTER);
        wait_us(1.0);
        alias_commit("alias_after_register_reset", c[1], number_after(held));
      end
    join
    send_ensemble(firings, commit_number);
    wait_matched(target, 400.0);

    // register reset, then a core reset with no commit between: the register domain still holds the set
    // that both partners hold, and offers it to the core again
    held = commit_number;
    pulse_reset(REGISTER);
    wait_us(1.0);
    pulse_reset(CORE);
    wait_us(2.0);
    strict_serial = ensemble_serial;
    target = frames_matched + 1;
    send_ensemble(firings, held);
    wait_matched(target, 300.0);

    // register reset, then a sample reset: the sample domain is offered the held set again, the next
    // commit follows its number and waits until the sample domain has activated it
    pulse_reset(REGISTER);
    wait_us(1.0);
    pulse_reset(SAMPLE);
    wait_us(2.0);
    configure_used(c[2]);
    check("alias_after_sample_reset", commit_number == number_after(held), $sformatf("COMMIT numbered %0d after %0d", commit_number, held));
    target = frames_matched + 2;
    send_ensemble(firings, held);
    wait_commit_done();
    send_ensemble(firings, commit_number);
    wait_matched(target, 400.0);
    expect_no_pending();

    // a COMMIT as the first access after a register reset waits for the partners' numbers
    held = commit_number;
    pulse_reset(REGISTER);
    commit(refused);
    check("alias_first_access", !refused && commit_number == number_after(held),
          $sformatf("COMMIT numbered %0d after %0d", commit_number, held));
    wait_commit_done();
    high_numbers();
  endtask

  // Numbers of 128 and more, which use the top bit of every number that the domains exchange. Each
  // commit reaches both partners; a core and link reset then drop the ensemble that the core has open,
  // and the core is offered the committed set again and takes it in use at the next ensemble start, which
  // also activates it in the sample domain. After a register reset and then a sample reset only the core
  // holds the newest number, and the next commit must follow it.
  task automatic high_numbers();
    int held;
    int commits;
    bit refused;
    logic [15:0] status;
    bit error;
    watchdog_us += 2000.0;
    commits = 0;
    forever begin
      fork
        pulse_reset(CORE);
        pulse_reset(LINK);
      join
      wait_us(2.0);
      send_ensemble_opening(16);
      wait_us(1.0);
      if (commit_number >= 130 || commits >= 140) break;
      commit(refused);
      check("high_number_accepted", !refused, $sformatf("COMMIT refused after number %0d", commit_number));
      wait_commit_done(20.0);
      commits++;
    end
    held = commit_number;
    check("high_number_reached", held >= 128, $sformatf("numbers reached %0d", held));
    register_read(ADDR_STATUS, status, error);
    check("high_number_status", status[15:8] == 8'(held) && status[1:0] == 2'b00, $sformatf("STATUS 0x%04h after COMMIT %0d", status, held));

    // register reset, then a sample reset: the core alone holds the newest number
    pulse_reset(REGISTER);
    wait_us(1.0);
    pulse_reset(SAMPLE);
    wait_us(2.0);
    commit(refused);
    check("high_number_after_resets", !refused && commit_number == number_after(held),
          $sformatf("COMMIT numbered %0d after %0d", commit_number, held));
    send_ensemble_opening(16);
    wait_commit_done();

    // The register domain is reset while the sample domain is held in reset, so the core alone holds the
    // newest number, above 127. The committed set stays known and is offered to the sample domain once it
    // is released, and the next commit is numbered after it. A core reset first ends the open ensembles,
    // which then give no frame.
    pulse_reset(CORE);
    wait_us(2.0);
    held = commit_number;
    drive_reset(SAMPLE, 0);
    wait_us(0.5);
    pulse_reset(REGISTER);
    wait_us(1.0);
    release_reset(SAMPLE);
    wait_us(2.0);
    commit(refused);
    check("number_with_core_number", !refused && commit_number == number_after(held),
          $sformatf("COMMIT numbered %0d after %0d, with the register domain reset inside a sample reset", commit_number, held));
    send_ensemble_opening(16);
    wait_commit_done();
  endtask

  // resets that meet a partner's handshake or a stopped domain's clock edge
  int split_probes = 0;
  int split_domain = -1;
  int split_register = 0;
  bit split_hold = 0;
  string controller_registers [4] = '{"state", "gate_enable", "stop_ack", "hold_count"};

  task automatic wait_stop_ack(int domain, logic level, int limit, output int cycles);
    cycles = 0;
    while (!(level ? stop_ack_run[domain] >= 4 : stop_ack_level[domain] !== 1'b1) && cycles < limit) begin
      wait_edges(domain, 1);
      cycles++;
    end
  endtask

  // A partner reset asserted 1 ns before an edge of a domain's clock must not reach that domain's clock
  // controller at that edge. One register of the controller keeps its old value over the edge, as it can
  // where the reset meets the edge's setup window, and the domain must still stop and restart.
  task automatic split_capture(int domain, int partner, int register_index, bit stopped);
    int cycles;
    string name;
    name = $sformatf("domain %0d %s, reset of domain %0d, %s held", domain, stopped ? "stopped" : "running", partner,
                     controller_registers[register_index]);
    if (stopped) begin
      drive_stop(domain, 1);
      wait_stop_ack(domain, 1, 400, cycles);
      check("split_capture_setup", stop_ack_run[domain] >= 4, $sformatf("%s: not stopped before the reset", name));
    end
    wait_edges(domain, 1);
    #(period_of(domain) - 1.0);
    split_domain = domain;
    split_register = register_index;
    split_hold = 1;
    drive_reset(partner, 0);
    #2.0;
    split_hold = 0;
    #(RESET_MIN[partner] - 2.0);
    release_reset(partner);

    // woken by the partner reset, the domain stops again once the partner has realigned
    if (!stopped) begin
      wait_us(2.0);
      drive_stop(domain, 1);
    end
    wait_stop_ack(domain, 1, int'(20000.0 / period_of(domain)), cycles);
    check("split_capture_stops", stop_ack_run[domain] >= 4,
          $sformatf("%s: stop_d_ack low 20 us after the reset with the request high", name));
    drive_stop(domain, 0);
    wait_stop_ack(domain, 0, 200, cycles);
    check("split_capture_restarts", cycles <= 32, $sformatf("%s: acknowledge fell %0d cycles after the request", name, cycles));
    $display("[%0t ns] %s: acknowledge fell %0d cycles after the request", $realtime, name, cycles);
    wait_us(1.0);
  endtask

  // A sample reset that meets the core's realignment of the input FIFO, with spacing_ns from the core reset's
  // release to the sample reset. Both FIFO sides must realign.
  task automatic realignment_pair(real spacing_ns);
    real released;
    wait_edges(CORE, 1);
    #1;
    drive_reset(CORE, 0);
    #(RESET_MIN[CORE]);
    release_reset(CORE);
    released = $realtime;
    #(spacing_ns);
    drive_reset(SAMPLE, 0);
    #(RESET_MIN[SAMPLE]);
    release_reset(SAMPLE);
    $display("[%0t ns] sample reset %0.1f ns after the core reset's release", $realtime, $realtime - released - RESET_MIN[SAMPLE]);
  endtask

  // the idle sample domain must stop once both sides have realigned
  task automatic realignment_idle(real spacing_ns);
    int cycles;
    realignment_pair(spacing_ns);
    wait_us(3.0);
    drive_stop(SAMPLE, 1);
    wait_stop_ack(SAMPLE, 1, 400, cycles);
    check("realign_sample_stops", stop_ack_run[SAMPLE] >= 4,
          $sformatf("sample domain idle and not stopped after a sample reset %0.1f ns after a core reset's release", spacing_ns));
    drive_stop(SAMPLE, 0);
    wait_stop_ack(SAMPLE, 0, 200, cycles);
  endtask

  // A register reset just after a sample or core reset's release, edges pclk edges after it, must not lose the
  // offer of the committed configuration.
  task automatic reoffer_race(int partner, int edges, int firings, int number);
    wait_edges(partner, 1);
    #1;
    drive_reset(partner, 0);
    #(RESET_MIN[partner]);
    release_reset(partner);
    wait_edges(REGISTER, edges);
    #(real'(random_range(1, 45)));
    drive_reset(REGISTER, 0);
    #(RESET_MIN[REGISTER]);
    release_reset(REGISTER);
    wait_us(5.0);
    strict = 1;
    strict_serial = ensemble_serial;
    send_ensemble(firings, number);
    wait_matched(frames_matched + 1, 150.0);
    check("reoffer_after_register_reset", last_config_number == number,
          $sformatf("reset of domain %0d, register reset after pclk edge %0d: frame on configuration %0d, expected %0d", partner, edges,
                    last_config_number, number));
    strict = 0;
  endtask

  task automatic run_reset_races();
    int firings;
    int number;
    int cut_sample;
    real spacing;
    watchdog_us = $realtime / 1000.0 + 2000.0;
    traffic_setup();
    firings = firings_of(short_config);
    number = commit_number;
    strict = 0;
    resets_alone = 1;

    // a stopped domain, then a running one, meets a partner reset at its clock edge, each controller register held in turn
    if (split_probes != 4) $display("note: %0d clock controller probes bound, so no register is held", split_probes);
    split_capture(CORE, LINK, (seed + 0) % 4, 1);
    split_capture(LINK, CORE, (seed + 1) % 4, 1);
    split_capture(SAMPLE, CORE, (seed + 2) % 4, 1);
    split_capture(REGISTER, (seed % 2 == 0) ? SAMPLE : CORE, (seed + 3) % 4, 1);
    split_capture(CORE, LINK, (seed + 1) % 4, 0);
    split_capture(LINK, CORE, (seed + 2) % 4, 0);
    split_capture(SAMPLE, CORE, (seed + 3) % 4, 0);
    split_capture(REGISTER, (seed % 2 == 0) ? CORE : SAMPLE, (seed + 0) % 4, 0);

    // sample resets swept over the core's realignment of the input FIFO
    for (int step = 0; step < 20; step++) realignment_idle(60.0 + 4.0 * real'(step) + real'(random_range(0, 3)));

    // the same in an ensemble's last firing, then a whole ensemble must give its frame
    cut_sample = random_range(200, 1800);
    spacing = 60.0 + real'(random_range(0, 50));
    fork
      send_ensemble(firings, -1);
      begin
        wait (sending && firing_in_ensemble == firings - 1 && sample_index_in_firing == cut_sample);
        realignment_pair(spacing);
      end
    join
    wait_us(5.0);
    strict = 1;
    strict_serial = ensemble_serial;
    send_ensemble(firings, number);
    wait_matched(frames_matched + 1, 150.0);
    check("frame_after_realignment_resets", last_matched_serial == ensemble_serial - 1,
          $sformatf("no frame for the ensemble after a sample reset %0.1f ns after a core reset's release", spacing));
    strict = 0;

    // register resets near the re-offer that follows a core or sample reset
    for (int edges = 2; edges <= 3; edges++) begin
      reoffer_race(CORE, edges, firings, number);
      reoffer_race(SAMPLE, edges, firings, number);
    end
    resets_alone = 0;
    expect_no_pending();
  endtask

  // Ensembles whose first gate never reaches the core, and firing starts after an ensemble's last firing.
  // Flagged frames match no ensemble, so the statuses of every frame are noted as it arrives.
  typedef struct {
    logic [15:0] count;
    logic [15:0] header_status;
    logic [15:0] final_status;
    bit          valid;
  } frame_note_t;

  frame_note_t frame_notes [$];

  initial forever begin
    @(frames_seen);
    frame_notes.push_back('{last_frame[1], last_header_status, last_final_status, last_frame[FRAME_WORDS - 1][15]});
  end

  // samples from one firing start, outside the ensemble sender
  task automatic drive_firing(bit ensemble_start, int samples);
    @(posedge sclk);
    #1;
    if (ensemble_start) ensemble_starts++;
    for (int s = 0; s < samples; s++) begin
      beam_rf = 56'({$urandom, $urandom});
      beam_valid = 1;
      beam_firing_start = (s == 0);
      beam_ensemble_start = ensemble_start && (s == 0);
      @(posedge sclk);
      #1;
    end
    drive_idle_sample();
  endtask

  // the frames from a mark on: one for each ensemble, counted without a gap, flagged as the mask says
  function automatic void check_frames(string name, int mark, int ensembles, bit [15:0] incomplete);
    string notes;
    bit ok;
    ok = frame_notes.size() == mark + ensembles;
    notes = "";
    for (int i = mark; i < frame_notes.size(); i++) begin
      notes = {notes, $sformatf(" count %0d status 0x%04h/0x%04h trailer %0d;", frame_notes[i].count,
                                frame_notes[i].header_status, frame_notes[i].final_status, frame_notes[i].valid)};
      if (i - mark >= ensembles) continue;
      if (!frame_notes[i].valid) ok = 0;
      if (incomplete[i - mark] && frame_notes[i].final_status[3:0] != 4'hF) ok = 0;
      if (!incomplete[i - mark] && (frame_notes[i].final_status[3:0] != 4'h0 || frame_notes[i].header_status[3:0] != 4'h0)) ok = 0;
      if (i > mark && frame_notes[i].count != frame_notes[i - 1].count + 16'd1) ok = 0;
    end
    check(name, ok, $sformatf("%0d ensembles gave %0d frames:%s", ensembles, frame_notes.size() - mark, notes));
  endfunction

  // firing 0 shorter than a gate, then the rest of the ensemble and a whole one
  task automatic short_first_firing(int firings);
    int mark;
    int serial;
    int seen;
    mark = frame_notes.size();
    serial = ensemble_serial;
    seen = frames_seen;
    drive_firing(1, random_range(1, 15));
    for (int f = 1; f < firings; f++) drive_firing(0, FIRING_SAMPLES);
    send_ensemble(firings, commit_number);
    wait_frames(seen + 2, 200.0);
    wait_us(1.0);
    check_frames("short_first_firing", mark, 2, 8'b01);
    check("short_first_firing_next", last_matched_serial == serial, $sformatf("last matched ensemble %0d, expected %0d", last_matched_serial, serial));
  endtask

  // a sample reset in the first gate of firing 0, then a whole ensemble
  task automatic first_gate_sample_reset(int firings);
    int mark;
    int serial;
    int seen;
    mark = frame_notes.size();
    serial = ensemble_serial;
    seen = frames_seen;
    drive_firing(1, random_range(4, 15));
    pulse_reset(SAMPLE);
    wait_us(2.0);
    send_ensemble(firings, commit_number);
    wait_frames(seen + 2, 200.0);
    wait_us(1.0);
    check_frames("first_gate_sample_reset", mark, 2, 8'b01);
    check("first_gate_sample_reset_next", last_matched_serial == serial, $sformatf("last matched ensemble %0d, expected %0d", last_matched_serial, serial));
  endtask

  // The cable stalls from the last firing of a whole ensemble, a short ensemble takes the second slot and a
  // third waits for a slot while the input FIFO fills. Every entry of the fourth, which is short, and the
  // first gate of the fifth are then dropped. The sixth is sent once the backlog has cleared, and is exact.
  task automatic first_gate_dropped(int firings);
    int mark;
    int serial;
    int seen;
    real backlog_start;
    mark = frame_notes.size();
    serial = ensemble_serial;
    seen = frames_seen;
    fork
      begin
        send_ensemble(firings, commit_number);
        drive_firing(1, 64);
        drive_firing(1, 400);
        drive_firing(1, 64);
        send_ensemble(firings, commit_number);
        backlog_start = $realtime;
        // the last ensemble waits for the backlog, so that it loses no entry
        while (frames_seen < seen + 4 && $realtime - backlog_start < 400000.0) #(1000.0);
        send_ensemble(firings, commit_number);
      end
      begin
        wait (sending && firing_in_ensemble == firings - 1);
        cable_stall = 1;
        wait (ensemble_serial == serial + 2 && sending && firing_in_ensemble == 0 && sample_index_in_firing > 100);
        cable_stall = 0;
      end
    join
    wait_frames(seen + 6, 400.0);
    wait_us(1.0);
    check_frames("first_gate_dropped", mark, 6, 8'b011110);
    check("first_gate_dropped_next", last_matched_serial == serial + 2, $sformatf("last matched ensemble %0d, expected %0d", last_matched_serial, serial + 2));
  endtask

  // The cable stalls from the last firing of a whole ensemble and a short ensemble takes the second slot.
  // Eight lone ensemble starts then wait at the full input FIFO, more than the three that the first marker
  // logic held, and each must still give a frame. The last ensemble is sent once the backlog has cleared.
  task automatic starts_waiting(int firings);
    int mark;
    int serial;
    int seen;
    bit sent;
    real backlog_start;
    mark = frame_notes.size();
    serial = ensemble_serial;
    seen = frames_seen;
    sent = 0;
    fork
      begin
        send_ensemble(firings, commit_number);
        drive_firing(1, 400);
        for (int i = 0; i < 8; i++) drive_firing(1, 64);
        sent = 1;
        wait (!cable_stall);
        backlog_start = $realtime;
        while (frames_seen < seen + 10 && $realtime - backlog_start < 800000.0) #(1000.0);
        send_ensemble(firings, commit_number);
      end
      begin
        wait (sending && firing_in_ensemble == firings - 1);
        cable_stall = 1;
        wait (sent);
        wait_us(5.0);
        cable_stall = 0;
      end
    join
    wait_frames(seen + 11, 300.0);
    wait_us(1.0);
    check_frames("starts_waiting", mark, 11, 16'b0111_1111_110);
    check("starts_waiting_next", last_matched_serial == serial + 1, $sformatf("last matched ensemble %0d, expected %0d", last_matched_serial, serial + 1));
  endtask

  // A firing start after the last firing, with the cable held from the ensemble's last firing until 20 us
  // after it, so that the frame's final status is not yet written. The hold begins either with the last
  // firing, or once the link has taken 1,020 words of the frame, which leaves the output FIFO room for all
  // but the last records. The extra firing then waits 60 us for the engines to load the last gate.
  task automatic extra_firing_before_final(int firings, bit late);
    int mark;
    int serial;
    int seen;
    mark = frame_notes.size();
    serial = ensemble_serial;
    seen = frames_seen;
    fork
      begin
        send_ensemble(firings, commit_number);
        if (late) wait_us(60.0);
        drive_firing(0, random_range(16, 256));
      end
      begin
        wait (sending && firing_in_ensemble == firings - 1);
        if (late) wait (frame_words.size() >= 1020);
        cable_stall = 1;
        wait (!sending);
        if (late) wait_us(60.0);
        wait_us(20.0);
        cable_stall = 0;
      end
    join
    send_ensemble(firings, commit_number);
    wait_frames(seen + 2, 300.0);
    wait_us(1.0);
    check_frames(late ? "extra_firing_last_gate_loaded" : "extra_firing_flagged", mark, 2, 8'b01);
    check("extra_firing_next", last_matched_serial == serial + 1, $sformatf("last matched ensemble %0d, expected %0d", last_matched_serial, serial + 1));
  endtask

  // a firing start after the frame's final status has been sent flags nothing
  task automatic extra_firing_after_final(int firings);
    int mark;
    int serial;
    int seen;
    mark = frame_notes.size();
    serial = ensemble_serial;
    seen = frames_seen;
    send_ensemble(firings, commit_number);
    wait_frames(seen + 1, 200.0);
    drive_firing(0, random_range(16, 256));
    send_ensemble(firings, commit_number);
    wait_frames(seen + 2, 200.0);
    wait_us(1.0);
    check_frames("extra_firing_after_final", mark, 2, 8'b00);
    check("extra_firing_after_final_next", last_matched_serial == serial + 1,
          $sformatf("last matched ensemble %0d, expected %0d", last_matched_serial, serial + 1));
  endtask

  task automatic run_ensemble_loss();
    int firings;
    watchdog_us = $realtime / 1000.0 + 5000.0;
    traffic_setup(2, 1);
    firings = firings_of(short_config);
    strict = 0;
    short_first_firing(firings);
    first_gate_sample_reset(firings);
    first_gate_dropped(firings);
    starts_waiting(firings);
    extra_firing_before_final(firings, 0);
    extra_firing_after_final(firings);
    extra_firing_before_final(firings, 1);
  endtask

  // frames lost on the link and a core reset met by a link stop
  // The core opens every frame from its memories once the next ensemble starts, so firings of one gate
  // give whole frames at the engines' rate with little sample traffic.
  task automatic send_short_ensemble(int firings, int samples);
    @(posedge sclk);
    #1;
    ensemble_starts++;
    for (int f = 0; f < firings; f++) begin
      for (int s = 0; s < samples; s++) begin
        beam_rf = 56'({$urandom, $urandom});
        beam_valid = 1;
        beam_firing_start = (s == 0);
        beam_ensemble_start = (s == 0 && f == 0);
        @(posedge sclk);
        #1;
      end
      drive_idle_sample();
      repeat (inter_firing_gap) @(posedge sclk);
      #1;
    end
  endtask

  task automatic wait_header(int headers, real timeout_us);
    real start;
    start = $realtime;
    while (headers_arrived <= headers && $realtime - start < timeout_us * 1000.0) #(1000.0);
    check("frames_arrive", headers_arrived > headers, $sformatf("no header within %0.0f us", timeout_us));
  endtask

  // Frames lost with the cable held and the link reset every 15 to 25 us, the last header taken before.
  // Ensembles of two one-gate firings without bases are sent a little slower than the engines fill a
  // frame (8,192 core cycles), so a count past 255 takes over 16 ms.
  task automatic lost_with_cable_held(int ensembles);
    int previous;
    int headers;
    int gap;
    bit stalling;
    real spacing_ns;
    config_t c;
    spacing_ns = 1.05 * 8192.0 * cclk_period;
    c = make_config(2, 0, short_config.result_shift, short_config.phase_inc);
    configure(c);
    wait_us(5.0);
    previous = previous_header_count;
    headers = headers_arrived;
    cable_stall = 1;
    stalling = 1;
    fork
      begin
        for (int e = 0; e < ensembles; e++) begin
          real next;
          next = $realtime + spacing_ns;
          send_short_ensemble(2, 16);
          if (next > $realtime) #(next - $realtime);
        end
        stalling = 0;
      end
      while (stalling) begin
        random_delay_us(15.0, 25.0);
        if (stalling) pulse_reset(LINK);
      end
    join

    // one more ensemble ends the last, so that a frame opens after the last link reset and its header is taken
    send_short_ensemble(2, 16);
    cable_stall = 0;
    wait_header(headers, 200.0);
    gap = int'(16'(header_count_seen - 16'(previous))) - 1;
    check("held_cable_lost_count", gap >= ensembles - 2 && header_lost_seen == ((gap > 255) ? 255 : gap),
          $sformatf("header of count %0d counts %0d lost frames after the header of count %0d", header_count_seen, header_lost_seen, previous));
  endtask

  task automatic run_link_losses();
    int firings;
    int headers;
    int cut_words;
    int cut_count;
    int previous;
    longint mark;
    int cycles;
    int first_frame;
    watchdog_us = $realtime / 1000.0 + 4000.0;
    traffic_setup(2, 1);
    firings = firings_of(short_config);
    strict = 0;
    first_frame = frames_seen;

    fork
      repeat (5) send_ensemble(firings, commit_number);
      begin
        // a frame whose header has reached the cable is cut, and a second reset, held long, comes while the
        // core still writes that frame: the next header counts it once
        cut_words = random_range(300, 500);
        wait (frame_words.size() >= cut_words && frames_seen == first_frame + 1);
        cut_count = int'(frame_words[1]);
        pulse_reset(LINK);
        random_delay_us(15.0, 25.0);
        headers = headers_arrived;
        pulse_reset(LINK, 19000.0);
        wait_header(headers, 200.0);
        check("open_frame_lost_once", header_lost_seen == 1 && int'(header_count_seen) == cut_count + 1,
              $sformatf("header of count %0d counts %0d lost frames after two resets met frame %0d", header_count_seen, header_lost_seen, cut_count));

        // that frame is cut late, the cable is held, and a second reset flushes the next header before it
        // is taken: the header after counts both frames
        cut_words = random_range(2150, 2250);
        wait (frame_words.size() >= cut_words);
        cut_count = int'(frame_words[1]);
        pulse_reset(LINK);
        cable_stall = 1;
        wait (cable_valid === 1'b1 && cable_data === SYNC_WORD);
        wait_us(1.0);
        headers = headers_arrived;
        pulse_reset(LINK);
        wait_us(1.0);
        cable_stall = 0;
        wait_header(headers, 200.0);
        check("flushed_header_counted", header_lost_seen == 2 && int'(header_count_seen) == cut_count + 2,
              $sformatf("header of count %0d counts %0d lost frames after frame %0d was cut and the next header flushed",
                        header_count_seen, header_lost_seen, cut_count));
      end
    join
    wait_frames(frames_seen + 1, 200.0);

    // a core reset with the link stopped in mid-frame: the link answers the core and stops again, and the
    // rest of the frame and its fill go when the request falls
    fork
      send_ensemble(firings, commit_number);
      begin
        cut_words = random_range(200, 240);
        wait (frame_words.size() >= cut_words);
        drive_stop(LINK, 1);
        wait_edges(LINK, 5);
        mark = words_taken;
        cycles = 0;
        while (stop_ack_level[LINK] !== 1'b1 && cycles < 100) begin
          wait_edges(LINK, 1);
          cycles++;
        end
        check("link_stop_granted", stop_ack_level[LINK] === 1'b1, "link stop not granted in mid-frame");
        wait_us(1.0);
        previous = frames_seen;
        pulse_reset(CORE);
        random_delay_us(10.0, 20.0);
        check("link_stop_holds_words", words_taken - mark <= 2,
              $sformatf("%0d words taken after a core reset with the link stop pending", words_taken - mark));
        check("stopped_link_stops_again", stop_ack_level[LINK] === 1'b1 && frames_seen == previous,
              "link acknowledge low at the end of the request after a core reset");
        drive_stop(LINK, 0);
      end
    join
    wait_frames(previous + 1, 200.0);
    check("core_reset_frame_closed", !last_frame[FRAME_WORDS - 1][15] && last_frame[FRAME_WORDS - 2] == 16'h0010,
          $sformatf("trailer 0x%04h, final status 0x%04h of the frame open at the core reset", last_frame[FRAME_WORDS - 1], last_frame[FRAME_WORDS - 2]));
    strict = 1;
    strict_serial = ensemble_serial;
    send_ensemble(firings, commit_number);
    wait_matched(frames_matched + 1, 200.0);
    strict = 0;

    lost_with_cable_held(20);
  endtask

  // the run of the first kind that saturates the count, too long for the regular set
  task automatic run_lost_saturation();
    watchdog_us = 25000.0;
    traffic_setup(2, 1);
    strict = 0;
    send_ensemble(2, commit_number);
    wait_matched(1, 200.0);
    lost_with_cable_held(262);
  endtask

  // Ensemble starts that meet a full input FIFO. Each case holds the cable from the first ensemble's last
  // firing, so the engines stop behind the full output FIFO, the second ensemble overruns the first, and
  // from the third ensemble's start the core takes no input and the input FIFO fills.
  localparam int KEPT_FRAMES = 8;
  logic [15:0] kept_frames [KEPT_FRAMES][FRAME_WORDS];
  int kept_serials [KEPT_FRAMES];
  int kept_mark = -1;
  int kept_matches = 0;

  // frames from a mark on, each with the ensemble that it matched, or -1
  initial forever begin
    int index;
    @(frames_seen);
    index = frames_seen - 1 - kept_mark;
    if (kept_mark >= 0 && index >= 0 && index < KEPT_FRAMES) begin
      for (int w = 0; w < FRAME_WORDS; w++) kept_frames[index][w] = last_frame[w];
      kept_serials[index] = (frames_matched != kept_matches) ? last_matched_serial : -1;
    end
    kept_matches = frames_matched;
  end

  task automatic mark_frames();
    kept_mark = frames_seen;
    for (int i = 0; i < KEPT_FRAMES; i++) kept_serials[i] = -1;
  endtask

  task automatic wait_frame_count(int count, real timeout_us);
    real start;
    start = $realtime;
    while (frames_seen < count && $realtime - start < timeout_us * 1000.0) #(1000.0);
  endtask

  task automatic wait_link_quiet(real quiet_us, real timeout_us);
    longint taken;
    real quiet_since;
    real start;
    start = $realtime;
    quiet_since = $realtime;
    taken = words_taken;
    while ($realtime - quiet_since < quiet_us * 1000.0 && $realtime - start < timeout_us * 1000.0) begin
      #(1000.0);
      if (words_taken != taken) begin
        taken = words_taken;
        quiet_since = $realtime;
      end
    end
  endtask

  // Once the backlog has left, a whole ensemble ends any ensemble left open, and its frame follows every
  // older one.
  task automatic close_open_ensembles(int firings);
    int matched;
    wait_link_quiet(20.0, 1000.0);
    matched = frames_matched;
    send_ensemble(firings, commit_number);
    wait_matched(matched + 1, 300.0);
    wait_us(2.0);
  endtask

  // Three ensembles and no more. The third loses every entry past the input FIFO's depth, its last firing
  // included, so nothing but the drops ends it.
  task automatic last_firing_dropped(int firings);
    int mark;
    int seen;
    real released;
    mark = frame_notes.size();
    seen = frames_seen;
    fork
      repeat (3) send_ensemble(firings, commit_number);
      begin
        wait (sending && firing_in_ensemble == firings - 1);
        cable_stall = 1;
      end
    join
    random_delay_us(10.0, 40.0);
    cable_stall = 0;
    released = $realtime;
    wait_frame_count(seen + 3, 400.0);
    $display("[%0t ns] %0d of 3 frames, %0.1f us after the cable's release", $realtime, frames_seen - seen, ($realtime - released) / 1000.0);
    check("last_firing_dropped_frame", frames_seen >= seen + 3,
          $sformatf("%0d of 3 frames within 400 us of the cable's release, with no ensemble start after the third", frames_seen - seen));
    wait_us(1.0);
    check_frames("last_firing_dropped", mark, 3, 16'b100);

    // an ensemble left without its frame is ended here, so that the next case starts clean
    if (frames_seen < seen + 3) close_open_ensembles(firings);
  endtask

  // The fourth ensemble's start waits for room in the input FIFO when a sample reset comes. The fifth is
  // sent once the third frame has left, so that it loses no entry and its frame is checked whole.
  task automatic waiting_start_sample_reset(int firings);
    int mark;
    int seen;
    int serial;
    int starts;
    int position;
    int count;
    real offset_us;
    mark = frame_notes.size();
    seen = frames_seen;
    serial = ensemble_serial;
    starts = ensemble_starts;
    mark_frames();
    offset_us = 5.5 + 17.5 * real'(random_range(0, 1000)) / 1000.0;
    fork
      repeat (4) send_ensemble(firings, commit_number);
      begin
        wait (sending && firing_in_ensemble == firings - 1);
        cable_stall = 1;
        wait (ensemble_starts == starts + 4);
        wait_us(offset_us);
        pulse_reset(SAMPLE);
        $display("[%0t ns] sample reset %0.1f us after the fourth ensemble's start", $realtime, offset_us);
        random_delay_us(2.0, 20.0);
        cable_stall = 0;
      end
    join
    wait_frame_count(seen + 3, 400.0);
    send_ensemble(firings, commit_number);
    wait_frame_count(seen + 5, 300.0);
    wait_us(1.0);
    check_frames("waiting_start_sample_reset", mark, 5, 16'b01100);

    position = -1;
    for (int i = 0; i < KEPT_FRAMES; i++) if (kept_serials[i] == serial + 4) position = i;
    count = (position >= 0) ? int'(kept_frames[position][1]) : -1;
    check("waiting_start_sample_reset_order", position == 4 && count == int'(kept_frames[0][1] + 16'd4),
          $sformatf("the fifth ensemble's frame is frame %0d of the case, with count %0d after %0d in the first",
                    position, count, kept_frames[0][1]));
  endtask

  // The fourth ensemble's start waits at the full input FIFO, a configuration is committed and transferred
  // meanwhile, and the fifth ensemble's start activates it and waits too. The cable is held until the sixth
  // has started, so the fourth and fifth ensembles lose every entry and the sixth writes none before the
  // fourth has loaded its last gate. The third and fourth frames are then filtered from the same memory
  // words, and under the same configuration they agree record for record.
  task automatic waiting_start_configuration(int later = 2, int checked = 5, string name = "waiting_start_configuration");
    config_t first;
    config_t second;
    int first_number;
    int second_number;
    int seen;
    int starts;
    int compared;
    int differing;
    logic [15:0] status;
    logic [15:0] expected;
    bit error;
    bit ok;
    bit same;
    string notes;
    first = make_config(2, 1, random_range(2, 6), 16'(random_range(12'h800, 16'h1800)));
    second = make_config(2, 0, random_range(2, 6), 16'(random_range(12'h800, 16'h1800)));
    configure(first);
    first_number = commit_number;
    second_number = number_after(first_number);
    seen = frames_seen;
    starts = ensemble_starts;
    mark_frames();
    fork
      for (int e = 0; e < 4 + later; e++) send_ensemble(2, (e < 4) ? first_number : second_number);
      begin
        wait (sending && firing_in_ensemble == 1);
        cable_stall = 1;
        wait (ensemble_starts == starts + 4);
        wait_us(5.0);
        configure(second, 0);
        wait_commit_done(20.0);
        register_read(ADDR_STATUS, status, error);
        check("waiting_start_commit", !error && status == {8'(second_number), 8'h00},
              $sformatf("STATUS 0x%04h after COMMIT %0d with an ensemble start waiting", status, second_number));
        wait (ensemble_starts == starts + 4 + later);
        wait_us(20.0);
        cable_stall = 0;
      end
    join
    wait_frame_count(seen + checked, 300.0 + 100.0 * (checked - 5));

    // frames of the first four ensembles name the first configuration, later ones the second
    ok = frames_seen >= seen + checked;
    notes = "";
    for (int i = 0; i < checked && i < frames_seen - seen; i++) begin
      expected = (i < 4) ? {8'(first_number), 4'(firings_of(first) - 1), 4'(bases_of(first))}
                         : {8'(second_number), 4'(firings_of(second) - 1), 4'(bases_of(second))};
      notes = {notes, $sformatf(" count %0d word 2 0x%04h;", kept_frames[i][1], kept_frames[i][2])};
      if (kept_frames[i][2] != expected) ok = 0;
      if (i > 0 && kept_frames[i][1] != kept_frames[i - 1][1] + 16'd1) ok = 0;
    end
    check(name, ok, $sformatf("%0d frames for %0d ensembles, configurations %0d and %0d:%s", frames_seen - seen, checked,
                              first_number, second_number, notes));

    compared = 0;
    differing = 0;
    if (frames_seen >= seen + 4)
      for (int r = 0; r < RECORDS; r++) begin
        if (kept_frames[2][4 + 6 * r][14] || kept_frames[3][4 + 6 * r][14]) continue;
        same = 1;
        for (int w = 0; w < 6; w++) if (kept_frames[2][4 + 6 * r + w] !== kept_frames[3][4 + 6 * r + w]) same = 0;
        compared++;
        if (!same) differing++;
      end
    check({name, "_records"}, compared >= RECORDS / 2 && differing == 0,
          $sformatf("%0d of %0d records without overrun differ between the third and fourth frames", differing, compared));
  endtask

  task automatic run_full_fifo_waits();
    int firings;
    watchdog_us = $realtime / 1000.0 + 4000.0;
    traffic_setup(2, 1);
    firings = firings_of(short_config);
    strict = 0;
    close_open_ensembles(firings);
    last_firing_dropped(firings);
    waiting_start_sample_reset(firings);
    waiting_start_configuration();
  endtask

  function automatic int kept_position(int serial);
    for (int i = 0; i < KEPT_FRAMES; i++) if (kept_serials[i] == serial) return i;
    return -1;
  endfunction

  // The fourth ensemble's start waits at the full input FIFO when a sample reset comes, which leaves it as
  // a marker in the holding register in front of the FIFO. The cable is released and a core reset follows
  // within 5 us, before the engines can finish the first ensemble, so the start still waits. The core never
  // opened the fourth ensemble, which must give no frame. The fifth, started after the reset, gives the
  // first frame of the restarted core, and the sixth the frame after it.
  task automatic waiting_start_core_reset(int firings);
    int seen;
    int serial;
    int starts;
    int first;
    int next;
    longint stall_words;
    longint taken;
    real start;
    string notes;
    seen = frames_seen;
    serial = ensemble_serial;
    starts = ensemble_starts;
    mark_frames();
    fork
      repeat (4) send_ensemble(firings, commit_number);
      begin
        wait (sending && firing_in_ensemble == firings - 1);
        cable_stall = 1;
        stall_words = words_taken;
        wait (ensemble_starts == starts + 4);
        random_delay_us(5.0, 20.0);
        pulse_reset(SAMPLE);
        random_delay_us(10.0, 25.0);
        cable_stall = 0;
        random_delay_us(0.5, 5.0);

        // The first ensemble's last gate loads only once the output FIFO has taken all but a few records of
        // its frame, which needs nearly 1,000 words on the cable. Fewer than 500 show that the core still
        // took no input, so the fourth start was still waiting.
        taken = words_taken - stall_words;
        check("waiting_start_core_reset_setup", ensemble_starts == starts + 4 && frames_seen == seen && taken < 500,
              $sformatf("at the core reset: %0d of 4 ensembles started, %0d frames, %0d words taken since the cable was held",
                        ensemble_starts - starts, frames_seen - seen, taken));
        $display("[%0t ns] core reset with the fourth ensemble's start waiting, %0d words taken since the cable was held",
                 $realtime, taken);
        pulse_reset(CORE);
      end
    join
    random_delay_us(2.0, 10.0);
    repeat (2) send_ensemble(firings, commit_number);
    start = $realtime;
    while (kept_position(serial + 5) < 0 && $realtime - start < 400000.0) #(1000.0);
    wait_us(2.0);

    notes = "";
    for (int i = 0; i < KEPT_FRAMES && i < frames_seen - seen; i++)
      notes = {notes, $sformatf(" ensemble %0d count %0d status 0x%04h/0x%04h trailer 0x%04h;", kept_serials[i], kept_frames[i][1],
                                kept_frames[i][3], kept_frames[i][FRAME_WORDS - 2], kept_frames[i][FRAME_WORDS - 1])};

    // the first ensemble's frame, closed by the core reset
    check("waiting_start_core_reset_cut", frames_seen > seen && !kept_frames[0][FRAME_WORDS - 1][15]
          && kept_frames[0][FRAME_WORDS - 2] == 16'h0010,
          $sformatf("first frame of the case is not closed by the core reset:%s", notes));

    // no frame for the waiting start
    check("waiting_start_core_reset_no_frame", frames_seen == seen + 3,
          $sformatf("%0d frames for the ensemble cut by the core reset and two after it:%s", frames_seen - seen, notes));

    first = kept_position(serial + 4);
    next = kept_position(serial + 5);
    check("waiting_start_core_reset_first", first == 1 && kept_frames[1][1] == 16'd0 && kept_frames[1][3][STATUS_RESTART]
          && kept_frames[1][FRAME_WORDS - 1][15],
          $sformatf("the fifth ensemble's frame is frame %0d of the case:%s", first, notes));
    check("waiting_start_core_reset_next", first >= 0 && next == first + 1 && kept_frames[next][1] == 16'd1
          && !kept_frames[next][3][STATUS_RESTART],
          $sformatf("the sixth ensemble's frame is frame %0d of the case:%s", next, notes));
  endtask

  task automatic run_waiting_start_core_reset();
    int firings;
    watchdog_us = $realtime / 1000.0 + 5000.0;
    firings = firings_of(short_config);
    strict = 0;
    close_open_ensembles(firings);
    waiting_start_core_reset(firings);

    // Three starts on the second configuration, so that one marker of its run is written after the head has
    // moved onto that run. Where a case's runs sit in the queue depends on the starts before it, so the case
    // is run twice, and at seeds 1 to 4 one of the two has its second run in the queue's second half.
    waiting_start_configuration(3, 7, "waiting_start_runs");
    waiting_start_configuration(3, 7, "waiting_start_runs_again");
  endtask

  // Each run has an initial block of its own, so that the simulator builds each into a routine of
  // its own rather than one routine that holds every run. Only the block of the named run acts.
  localparam int RUN_NAMES = 13;
  localparam string RUN_NAME [RUN_NAMES] = '{"workload", "vectors", "reset_each", "reset_all", "reset_transfer",
                                             "restart", "config_change", "stall", "sample_stop", "link_stop",
                                             "registers", "corner_cases", "lost_saturation"};

  task automatic end_test();
    wait_us(1.0);
    finish_run();
  endtask

  initial begin
    bit known;
    #1;
    known = 0;
    foreach (RUN_NAME[i]) if (test_name == RUN_NAME[i]) known = 1;
    if (!known) begin
      fail("test_name", $sformatf("unknown test %s", test_name));
      end_test();
    end
  end

  initial begin
    #1;
    case (test_name)
      "workload": begin
        run_workload();
        end_test();
      end
      default: ;
    endcase
  end

  initial begin
    #1;
    case (test_name)
      "vectors": begin
        run_vectors("model_small");
        // every domain reset together, so that the second frame is again the first after power-up
        fork
          pulse_reset(CORE, 300.0);
          pulse_reset(SAMPLE, 300.0);
          pulse_reset(LINK, 300.0);
          pulse_reset(REGISTER, 300.0);
        join
        wait_us(2.0);
        run_vectors("model_full");
        end_test();
      end
      default: ;
    endcase
  end

  initial begin
    #1;
    case (test_name)
      "reset_each": begin
        run_reset_each();
        end_test();
      end
      default: ;
    endcase
  end

  initial begin
    #1;
    case (test_name)
      "reset_all": begin
        run_reset_all();
        end_test();
      end
      default: ;
    endcase
  end

  initial begin
    #1;
    case (test_name)
      "reset_transfer": begin
        run_reset_transfer();
        end_test();
      end
      default: ;
    endcase
  end

  initial begin
    #1;
    case (test_name)
      "restart": begin
        run_restart();
        end_test();
      end
      default: ;
    endcase
  end

  initial begin
    #1;
    case (test_name)
      "config_change": begin
        run_config_change();
        end_test();
      end
      default: ;
    endcase
  end

  initial begin
    #1;
    case (test_name)
      "stall": begin
        run_stall();
        end_test();
      end
      default: ;
    endcase
  end

  initial begin
    #1;
    case (test_name)
      "sample_stop": begin
        run_sample_stop();
        end_test();
      end
      default: ;
    endcase
  end

  initial begin
    #1;
    case (test_name)
      "link_stop": begin
        run_link_stop();
        end_test();
      end
      default: ;
    endcase
  end

  initial begin
    #1;
    case (test_name)
      "registers": begin
        run_registers();
        end_test();
      end
      default: ;
    endcase
  end

  initial begin
    #1;
    case (test_name)
      "lost_saturation": begin
        run_lost_saturation();
        end_test();
      end
      default: ;
    endcase
  end

  // corner_cases runs its five parts in turn, each in a block of its own
  int corner_part = 0;

  initial begin
    #1;
    case (test_name)
      "corner_cases": begin
        run_reset_races();
        corner_part = 1;
      end
      default: ;
    endcase
  end

  initial begin
    wait (corner_part == 1);
    case (test_name)
      "corner_cases": begin
        run_ensemble_loss();
        corner_part = 2;
      end
      default: ;
    endcase
  end

  initial begin
    wait (corner_part == 2);
    case (test_name)
      "corner_cases": begin
        run_link_losses();
        corner_part = 3;
      end
      default: ;
    endcase
  end

  initial begin
    wait (corner_part == 3);
    case (test_name)
      "corner_cases": begin
        run_full_fifo_waits();
        corner_part = 4;
      end
      default: ;
    endcase
  end

  initial begin
    wait (corner_part == 4);
    case (test_name)
      "corner_cases": begin
        run_waiting_start_core_reset();
        end_test();
      end
      default: ;
    endcase
  end

endmodule
