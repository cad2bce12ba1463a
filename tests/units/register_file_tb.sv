`timescale 1ns/1ps
module register_file_tb;

  // clocks with a random ratio
  logic pclk = 1'b0;
  logic sclk = 1'b0;
  logic cclk = 1'b0;
  int unsigned register_half_ps = 25000;
  int unsigned sample_half_ps = 12500;
  int unsigned core_half_ps = 4000;
  int unsigned seed;
  string test_name;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "registers";
    void'($urandom(seed));
    register_half_ps = 20000 + $urandom_range(0, 10000);
    sample_half_ps = 10000 + $urandom_range(0, 5000);
    core_half_ps = 3000 + $urandom_range(0, 2000);
    $display("test %s seed %0d periods %0d %0d %0d ps", test_name, seed, 2 * register_half_ps, 2 * sample_half_ps, 2 * core_half_ps);
  end

  always begin
    #(register_half_ps * 1ps);
    pclk = ~pclk;
  end

  always begin
    #(sample_half_ps * 1ps);
    sclk = ~sclk;
  end

  always begin
    #(core_half_ps * 1ps);
    cclk = ~cclk;
  end

  // resets
  logic register_pin_n = 1'b0;
  logic sample_pin_n = 1'b0;
  logic core_pin_n = 1'b0;
  logic register_rst_n;
  logic sample_rst_n;
  logic core_rst_n;

  reset_sync u_register_reset (.clk(pclk), .rst_pin_n(register_pin_n), .test_mode(1'b0), .rst_n(register_rst_n));
  reset_sync u_sample_reset (.clk(sclk), .rst_pin_n(sample_pin_n), .test_mode(1'b0), .rst_n(sample_rst_n));
  reset_sync u_core_reset (.clk(cclk), .rst_pin_n(core_pin_n), .test_mode(1'b0), .rst_n(core_rst_n));

  // dut
  logic          stop_pending = 1'b0;
  logic          idle;
  logic          wake;
  logic          reg_req = 1'b0;
  logic          reg_write = 1'b0;
  logic [7:0]    reg_addr = '0;
  logic [15:0]   reg_wdata = '0;
  logic [15:0]   reg_rdata;
  logic          reg_ack;
  logic          reg_error;
  logic          sample_config_req;
  logic          sample_config_ack;
  logic [27:0]   sample_config_data;
  logic          sample_pending_empty = 1'b1;
  logic          core_config_req;
  logic          core_config_ack;
  logic [1042:0] core_config_data;
  logic          core_bank_free = 1'b1;
  logic          sample_config_valid;
  logic [27:0]   sample_config;
  logic          core_config_valid;
  logic [1042:0] core_config;

  register_file u_register_file (
    .test_mode            (1'b0),
    .clk                  (pclk),
    .free_clk             (pclk),
    .rst_n                (register_rst_n),
    .stop_pending         (stop_pending),
    .idle                 (idle),
    .wake                 (wake),
    .sample_rst_pin_n     (sample_pin_n),
    .core_rst_pin_n       (core_pin_n),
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
    .core_config_req      (core_config_req),
    .core_config_ack      (core_config_ack),
    .core_config_data     (core_config_data),
    .core_bank_free       (core_bank_free)
  );

  config_receiver #(.WIDTH(28)) u_sample_config (
    .clk          (sclk),
    .rst_n        (sample_rst_n),
    .req          (sample_config_req),
    .data         (sample_config_data),
    .ack          (sample_config_ack),
    .config_valid (sample_config_valid),
    .config_data  (sample_config)
  );

  config_receiver #(.WIDTH(1043)) u_core_config (
    .clk          (cclk),
    .rst_n        (core_rst_n),
    .req          (core_config_req),
    .data         (core_config_data),
    .ack          (core_config_ack),
    .config_valid (core_config_valid),
    .config_data  (core_config)
  );

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
  endtask

  // received configurations
  int sample_loads = 0;
  int core_loads = 0;
  logic [27:0] sample_last;
  logic [1042:0] core_last;

  always @(posedge sclk) begin
    if (sample_config_valid) begin
      sample_loads++;
      sample_last = sample_config;
    end
  end

  always @(posedge cclk) begin
    if (core_config_valid) begin
      core_loads++;
      core_last = core_config;
    end
  end

  // register port host: ack rises on the second edge after the request is sampled and is seen on the third
  logic [15:0] read_value;
  logic        read_error;

  task automatic access(input logic write, input logic [7:0] address, input logic [15:0] data, input int first_edge = 1);
    int edges;
    @(negedge pclk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    edges = 0;
    do begin
      @(posedge pclk);
      edges++;
      if (edges > 20) begin
        fail("no acknowledge");
        break;
      end
    end while (!reg_ack);
    if (edges != first_edge + 3) fail($sformatf("acknowledge after %0d edges at address %h", edges, address));
    read_value = reg_rdata;
    read_error = reg_error;
    if (write && reg_rdata != 16'd0) fail("read data not zero on a write");
    if (reg_error && reg_rdata != 16'd0) fail("read data not zero on a refused access");
    @(negedge pclk);
    if (reg_ack) fail("acknowledge longer than one cycle");
    reg_req = 1'b0;
    @(negedge pclk);
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [15:0] value);
    access(1'b0, address, 16'd0);
    if (read_error) fail($sformatf("read of %h refused", address));
    if (read_value != value) fail($sformatf("read of %h gave %h, expected %h", address, read_value, value));
  endtask

  task automatic expect_refused(input logic write, input logic [7:0] address);
    access(write, address, 16'hFFFF);
    if (!read_error) fail($sformatf("%s of %h not refused", write ? "write" : "read", address));
  endtask

  task automatic write_register(input logic [7:0] address, input logic [15:0] value);
    access(1'b1, address, value);
    if (read_error) fail($sformatf("write of %h refused", address));
  endtask

  // model of the registers
  logic [15:0] model_ensemble = 16'h000F;
  logic [15:0] model_phase = 16'h1000;
  logic [15:0] model_shift = 16'h0008;
  logic [15:0] model_basis [64];
  int          model_number = 0;

  task automatic model_reset();
    model_ensemble = 16'h000F;
    model_phase = 16'h1000;
    model_shift = 16'h0008;
    for (int i = 0; i < 64; i++) model_basis[i] = (i < 16) ? 16'd8192 : 16'd0;
    model_number = 0;
  endtask

  task automatic check_transfer(input int number, input logic [15:0] ensemble, input logic [15:0] phase, input logic [15:0] shift, input logic [15:0] basis [64]);
    logic [3:0] length;
    logic [2:0] bases;
    length = (ensemble[3:0] == 4'd0) ? 4'd1 : ensemble[3:0];
    bases = (ensemble[10:8] > 3'd4) ? 3'd4 : ensemble[10:8];
    if (sample_last[7:0] != 8'(number)) fail($sformatf("sample number %0d, expected %0d", sample_last[7:0], number));
    if (sample_last[11:8] != length) fail("sample ensemble length");
    if (sample_last[27:12] != phase) fail("sample phase increment");
    if (core_last[7:0] != 8'(number)) fail($sformatf("core number %0d, expected %0d", core_last[7:0], number));
    if (core_last[11:8] != length) fail("core ensemble length");
    if (core_last[14:12] != bases) fail("core bases");
    if (core_last[18:15] != shift[3:0]) fail("core result shift");
    for (int i = 0; i < 64; i++) begin
      if (core_last[19 + 16 * i +: 16] != basis[i]) fail($sformatf("core coefficient %0d", i));
    end
  endtask

  task automatic wait_transfer(input int sample_count, input int core_count);
    int cycles;
    cycles = 0;
    while ((sample_loads < sample_count || core_loads < core_count) && cycles < 200) begin
      @(posedge pclk);
      cycles++;
    end
    if (cycles >= 200) fail("configuration not delivered");
  endtask

  task automatic wait_status_clear();
    int tries;
    tries = 0;
    do begin
      access(1'b0, 8'h01, 16'd0);
      tries++;
    end while (read_value[1:0] != 2'b00 && tries < 50);
    if (tries >= 50) fail("transfer did not finish");
  endtask

  task automatic randomize_registers();
    model_ensemble = {5'd0, 3'($urandom), 4'd0, 4'($urandom)};
    model_phase = 16'($urandom);
    model_shift = {12'd0, 4'($urandom)};
    write_register(8'h02, model_ensemble | 16'hF0F0);
    write_register(8'h03, model_phase);
    write_register(8'h04, model_shift | 16'hFFF0);
    for (int i = 0; i < 64; i++) begin
      if ($urandom_range(0, 3) == 0) begin
        model_basis[i] = 16'($urandom);
        write_register(8'h40 + 8'(i), model_basis[i]);
      end
    end
  endtask

  task automatic reset_partner(input bit core);
    if (core) core_pin_n = 1'b0;
    else sample_pin_n = 1'b0;
    #(200ns + $urandom_range(0, 100) * 1ns);
    if (core) @(negedge cclk);
    else @(negedge sclk);
    if (core) core_pin_n = 1'b1;
    else sample_pin_n = 1'b1;
  endtask

  // watchdog
  initial begin
    #(2ms);
    $display("ERROR watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // idle and stop pending
  always @(posedge pclk) begin
    if (register_rst_n && reg_ack && idle) fail("idle while an acknowledge is out");
  end

  initial begin
    logic [15:0] snapshot_basis [64];
    logic [15:0] snapshot_ensemble;
    logic [15:0] snapshot_phase;
    logic [15:0] snapshot_shift;
    int sample_before;
    int core_before;

    model_reset();
    #(300ns);
    sample_pin_n = 1'b1;
    core_pin_n = 1'b1;

    // a request held through the end of the register reset starts in the second cycle after release
    @(negedge pclk);
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = 8'h00;
    register_pin_n = 1'b1;
    @(posedge register_rst_n);
    begin
      int edges;
      edges = 0;
      do begin
        @(posedge pclk);
        edges++;
      end while (!reg_ack && edges < 10);
      if (edges != 5) fail($sformatf("first access acknowledged after %0d edges of release", edges));
      if (reg_rdata != 16'h7D05) fail("first access read data");
      @(negedge pclk);
      reg_req = 1'b0;
      @(negedge pclk);
    end

    case (test_name)
      "registers": begin
        expect_read(8'h00, 16'h7D05);
        expect_read(8'h01, 16'h0000);
        expect_read(8'h02, 16'h000F);
        expect_read(8'h03, 16'h1000);
        expect_read(8'h04, 16'h0008);
        for (int i = 0; i < 64; i++) expect_read(8'h40 + 8'(i), model_basis[i]);
        expect_refused(1'b1, 8'h00);
        expect_refused(1'b1, 8'h01);
        expect_refused(1'b0, 8'h05);
        expect_refused(1'b0, 8'h06);
        expect_refused(1'b1, 8'h06);
        expect_refused(1'b0, 8'h3F);
        expect_refused(1'b1, 8'h80);
        expect_refused(1'b0, 8'hFF);
        expect_read(8'h00, 16'h7D05);
        randomize_registers();
        for (int i = 0; i < 64; i++) begin
          model_basis[i] = 16'($urandom);
          write_register(8'h40 + 8'(i), model_basis[i]);
        end
        expect_read(8'h02, model_ensemble);
        expect_read(8'h03, model_phase);
        expect_read(8'h04, model_shift);
        for (int i = 0; i < 64; i++) expect_read(8'h40 + 8'(i), model_basis[i]);
        // stop pending holds a request back
        stop_pending = 1'b1;
        @(negedge pclk);
        reg_req = 1'b1;
        reg_write = 1'b0;
        reg_addr = 8'h00;
        repeat (6) @(posedge pclk);
        if (reg_ack) fail("access started while stop was pending");
        @(negedge pclk);
        reg_req = 1'b0;
        stop_pending = 1'b0;
        @(negedge pclk);
        // register reset returns the defaults
        register_pin_n = 1'b0;
        #(60ns);
        @(negedge pclk);
        register_pin_n = 1'b1;
        repeat (4) @(posedge pclk);
        model_reset();
        expect_read(8'h02, 16'h000F);
        expect_read(8'h03, 16'h1000);
        expect_read(8'h04, 16'h0008);
        for (int i = 0; i < 64; i++) expect_read(8'h40 + 8'(i), model_basis[i]);
      end

      "commit": begin
        for (int round = 1; round <= 3; round++) begin
          randomize_registers();
          snapshot_ensemble = model_ensemble;
          snapshot_phase = model_phase;
          snapshot_shift = model_shift;
          for (int i = 0; i < 64; i++) snapshot_basis[i] = model_basis[i];
          // hold the commit back with a busy bank
          core_bank_free = 1'b0;
          sample_before = sample_loads;
          core_before = core_loads;
          write_register(8'h05, 16'd0);
          model_number++;
          access(1'b0, 8'h01, 16'd0);
          if (read_value != {8'(model_number), 8'h01}) fail($sformatf("status %h while a commit waits", read_value));
          expect_refused(1'b1, 8'h05);
          // later writes go into the next commit
          write_register(8'h03, ~snapshot_phase);
          write_register(8'h40, ~snapshot_basis[0]);
          repeat (10) @(posedge pclk);
          if (sample_loads != sample_before || core_loads != core_before) fail("commit did not wait");
          core_bank_free = 1'b1;
          wait_transfer(sample_before + 1, core_before + 1);
          check_transfer(model_number, snapshot_ensemble, snapshot_phase, snapshot_shift, snapshot_basis);
          model_phase = ~snapshot_phase;
          model_basis[0] = ~snapshot_basis[0];
          wait_status_clear();
          access(1'b0, 8'h01, 16'd0);
          if (read_value != {8'(model_number), 8'h00}) fail($sformatf("status %h after a transfer", read_value));
          // the sample side also holds a commit back
          sample_pending_empty = 1'b0;
          sample_before = sample_loads;
          write_register(8'h05, 16'd0);
          model_number++;
          repeat (10) @(posedge pclk);
          if (sample_loads != sample_before) fail("commit did not wait for the sample side");
          sample_pending_empty = 1'b1;
          wait_transfer(sample_before + 1, core_before + 2);
          check_transfer(model_number, model_ensemble, model_phase, model_shift, model_basis);
          wait_status_clear();
        end
      end

      "reoffer": begin
        randomize_registers();
        write_register(8'h05, 16'd0);
        model_number++;
        wait_transfer(1, 1);
        wait_status_clear();
        check_transfer(model_number, model_ensemble, model_phase, model_shift, model_basis);
        for (int round = 0; round < 4; round++) begin
          bit core;
          core = round[0];
          sample_before = sample_loads;
          core_before = core_loads;
          sample_last = '0;
          core_last = '0;
          // a commit waiting on the other side must not be sent by the re-offer
          core_bank_free = 1'b0;
          sample_pending_empty = 1'b0;
          write_register(8'h03, 16'h5A5A);
          write_register(8'h05, 16'd0);
          reset_partner(core);
          wait_transfer(core ? sample_before : sample_before + 1, core ? core_before + 1 : core_before);
          repeat (20) @(posedge pclk);
          if (core && sample_loads != sample_before) fail("re-offer went to the sample side");
          if (!core && core_loads != core_before) fail("re-offer went to the core side");
          if (core && core_last[7:0] != 8'(model_number)) fail("core re-offer number");
          for (int i = 0; i < 64; i++) begin
            if (core && core_last[19 + 16 * i +: 16] != model_basis[i]) fail($sformatf("core re-offer coefficient %0d", i));
          end
          if (!core && sample_last[27:12] != model_phase) fail("sample re-offer phase increment");
          // release the waiting commit
          core_bank_free = 1'b1;
          sample_pending_empty = 1'b1;
          model_number++;
          model_phase = 16'h5A5A;
          wait_transfer(sample_loads + 1, core_loads + 1);
          wait_status_clear();
          check_transfer(model_number, model_ensemble, model_phase, model_shift, model_basis);
        end
      end

      default: fail("unknown test");
    endcase

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
