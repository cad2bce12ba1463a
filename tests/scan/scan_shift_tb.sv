`timescale 1ns / 1ps

module tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 20000;
  localparam realtime PERIOD = 50.0;

  logic clock = 1'b0;
  logic [7:0] scan_in = 'x;
  wire [7:0] scan_out;

  wire stop_cclk_ack;
  wire stop_sclk_ack;
  wire stop_lclk_ack;
  wire stop_pclk_ack;
  wire [15:0] cable_data;
  wire cable_valid;
  wire [15:0] reg_rdata;
  wire reg_ack;
  wire reg_error;

  tambourin dut (
    .cclk                (clock),
    .cclk_rst_n          (1'b1),
    .stop_cclk_req       (1'b0),
    .stop_cclk_ack       (stop_cclk_ack),
    .sclk                (clock),
    .sclk_rst_n          (1'b1),
    .stop_sclk_req       (1'b0),
    .stop_sclk_ack       (stop_sclk_ack),
    .beam_rf             (56'd0),
    .beam_valid          (1'b0),
    .beam_firing_start   (1'b0),
    .beam_ensemble_start (1'b0),
    .lclk                (clock),
    .lclk_rst_n          (1'b1),
    .stop_lclk_req       (1'b0),
    .stop_lclk_ack       (stop_lclk_ack),
    .cable_data          (cable_data),
    .cable_valid         (cable_valid),
    .cable_ready         (1'b0),
    .pclk                (clock),
    .pclk_rst_n          (1'b1),
    .stop_pclk_req       (1'b0),
    .stop_pclk_ack       (stop_pclk_ack),
    .reg_req             (1'b0),
    .reg_write           (1'b0),
    .reg_addr            (8'd0),
    .reg_wdata           (16'd0),
    .reg_rdata           (reg_rdata),
    .reg_ack             (reg_ack),
    .reg_error           (reg_error),
    .test_mode           (1'b1),
    .scan_en             (1'b1),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // chain lengths
  int length [CHAINS];
  int longest;

  task automatic read_lengths();
    string path;
    int file;
    int chain;
    int value;
    if (!$value$plusargs("lengths=%s", path)) begin
      $fatal(1, "FAIL no +lengths file given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "FAIL cannot open %s", path);
    end
    for (int expected = 0; expected < CHAINS; expected++) begin
      if ($fscanf(file, "%d %d\n", chain, value) != 2 || chain != expected || value < 1 || 2 * value + 16 > MAX_CYCLES) begin
        $fatal(1, "FAIL %s: line %0d is not chain %0d and a length", path, expected + 1, expected);
      end
      length[chain] = value;
    end
    if (!$feof(file) && $fscanf(file, "%d", value) == 1) begin
      $fatal(1, "FAIL %s holds more than %0d chains", path, CHAINS);
    end
    $fclose(file);
  endtask

  // one pseudo-random bit stream a chain, each from its own seed, so that a chain fed
  // from another chain's input is seen
  bit [31:0] state [CHAINS];
  bit sent [CHAINS][MAX_CYCLES];

  function automatic bit next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][0];
  endfunction

  // results a chain
  int first_known [CHAINS];
  int checked [CHAINS];
  int wrong [CHAINS];
  int unknown [CHAINS];
  int early [CHAINS];
  int first_wrong [CHAINS];

  function automatic string domain(int chain);
    case (chain)
      4, 5: return "sample";
      6: return "link";
      7: return "register";
      default: return "core";
    endcase
  endfunction

  always #(PERIOD / 2) clock = ~clock;

  initial begin
    int cycles;
    int failures;

    read_lengths();
    longest = 0;
    foreach (length[chain]) begin
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      state[chain] = 32'h2545_f491 ^ (32'h9e37_79b9 * (chain + 1));
      first_known[chain] = -1;
      first_wrong[chain] = -1;
    end

    // every flop of the longest chain passes the whole stream behind its first bit
    cycles = 2 * longest + 16;

    // Inputs change on the falling edge and outputs are read just before that, half a period
    // after the rising edge, so zero-delay races at the edge touch neither.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic value;
        int position;
        value = scan_out[chain];
        position = cycle - length[chain];
        if (!$isunknown(value) && first_known[chain] < 0) begin
          first_known[chain] = cycle;
        end
        if (position < 0) begin
          if (!$isunknown(value)) begin
            early[chain]++;
          end
        end else begin
          checked[chain]++;
          if ($isunknown(value)) begin
            unknown[chain]++;
          end else if (value !== sent[chain][position]) begin
            wrong[chain]++;
            if (first_wrong[chain] < 0) begin
              first_wrong[chain] = position;
            end
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = next_bit(chain);
        scan_in[chain] = sent[chain][cycle];
      end
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      // flops start unknown, so the first known bit out gives the length that the chain shifts
      int measured;
      string fault;
      measured = first_known[chain] < 0 ? 0 : first_known[chain];
      fault = "";
      if (unknown[chain] > 0) begin
        fault = "unknown";
      end else if (early[chain] > 0) begin
        fault = "short";
      end else if (wrong[chain] > 0) begin
        fault = "wrong";
      end else if (measured != length[chain] || checked[chain] == 0) begin
        fault = "length";
      end
      if (fault == "") begin
        $display("pass chain %0d %s length %0d bits %0d", chain, domain(chain), measured, checked[chain]);
      end else begin
        failures++;
        $display("FAIL chain %0d %s %s: length %0d measured %0d bits %0d wrong %0d unknown %0d early %0d first_wrong %0d",
                 chain, domain(chain), fault, length[chain], measured, checked[chain], wrong[chain], unknown[chain],
                 early[chain], first_wrong[chain]);
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS %0d chains, %0d shift cycles", CHAINS, cycles);
      $finish;
    end
    $error("SCAN FAIL %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
