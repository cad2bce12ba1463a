module register_file (
  input  logic          test_mode,
  input  logic          clk,
  input  logic          free_clk,
  input  logic          rst_n,
  input  logic          stop_pending,
  output logic          idle,
  output logic          wake,
  input  logic          sample_rst_pin_n,
  input  logic          core_rst_pin_n,

  input  logic          reg_req,
  input  logic          reg_write,
  input  logic [7:0]    reg_addr,
  input  logic [15:0]   reg_wdata,
  output logic [15:0]   reg_rdata,
  output logic          reg_ack,
  output logic          reg_error,

  output logic          sample_config_req,
  input  logic          sample_config_ack,
  output logic [27:0]   sample_config_data,
  input  logic          sample_pending_empty,
  input  logic [7:0]    sample_config_number,

  output logic          core_config_req,
  input  logic          core_config_ack,
  output logic [1042:0] core_config_data,
  input  logic          core_bank_free,
  input  logic [7:0]    core_config_number
);

  localparam logic [7:0]  ADDRESS_ID = 8'h00;
  localparam logic [7:0]  ADDRESS_STATUS = 8'h01;
  localparam logic [7:0]  ADDRESS_ENSEMBLE = 8'h02;
  localparam logic [7:0]  ADDRESS_PHASE_INC = 8'h03;
  localparam logic [7:0]  ADDRESS_RESULT_SHIFT = 8'h04;
  localparam logic [7:0]  ADDRESS_COMMIT = 8'h05;
  localparam logic [7:0]  BLOCK_NUMBER = 8'h7D;
  localparam logic [7:0]  REVISION = 8'h05;
  localparam logic [15:0] DEFAULT_COEFFICIENT = 16'd8192;

  // configuration registers
  logic [3:0]  ensemble_length;
  logic [2:0]  ensemble_bases;
  logic [15:0] phase_increment;
  logic [3:0]  result_shift;
  logic [15:0] basis [64];

  // commit snapshot and the committed set that the transfers hold
  logic [7:0]    snapshot_number;
  logic [3:0]    snapshot_length;
  logic [2:0]    snapshot_bases;
  logic [15:0]   snapshot_phase;
  logic [3:0]    snapshot_shift;
  logic [1023:0] snapshot_basis;
  logic [7:0]    committed_number;
  logic [3:0]    committed_length;
  logic [2:0]    committed_bases;
  logic [15:0]   committed_phase;
  logic [3:0]    committed_shift;
  logic [1023:0] committed_basis;

  logic [7:0] commit_number;
  logic       commit_waiting;
  logic       has_committed;
  logic       committed_known;
  logic       numbers_settled;

  // partner reset flags
  logic sample_reset_n;
  logic core_reset_n;
  logic sample_reoffer;
  logic core_reoffer;
  logic sample_reoffer_seen;
  logic core_reoffer_seen;
  logic sample_reoffer_start;
  logic core_reoffer_start;
  logic sample_reoffer_sent;
  logic core_reoffer_sent;
  logic sample_reoffer_taken;
  logic core_reoffer_taken;

  reset_sync u_sample_reset_flag (
    .clk       (free_clk),
    .rst_pin_n (sample_rst_pin_n),
    .test_mode (test_mode),
    .rst_n     (sample_reset_n)
  );

  reset_sync u_core_reset_flag (
    .clk       (free_clk),
    .rst_pin_n (core_rst_pin_n),
    .test_mode (test_mode),
    .rst_n     (core_reset_n)
  );

  // A flag is cleared only when the partner acknowledges the offer, so that a register reset during the
  // transfer leaves it to be offered again.
  always_ff @(posedge free_clk or negedge sample_reset_n) begin
    if (!sample_reset_n) begin
      sample_reoffer <= 1'b1;
    end else if (sample_reoffer_taken || (!committed_known && numbers_settled)) begin
      sample_reoffer <= 1'b0;
    end
  end

  always_ff @(posedge free_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      core_reoffer <= 1'b1;
    end else if (core_reoffer_taken || (!committed_known && numbers_settled)) begin
      core_reoffer <= 1'b0;
    end
  end

  // The flags rise at once on a partner reset, so the clock controller and the transfer control read
  // them only through these synchronizers.
  sync_cell u_sample_reoffer_sync (
    .clk   (free_clk),
    .rst_n (rst_n),
    .d     (sample_reoffer),
    .q     (sample_reoffer_seen)
  );

  sync_cell u_core_reoffer_sync (
    .clk   (free_clk),
    .rst_n (rst_n),
    .d     (core_reoffer),
    .q     (core_reoffer_seen)
  );

  assign wake = sample_reoffer_seen | core_reoffer_seen;

  // handshake inputs
  logic sample_ack_seen;
  logic core_ack_seen;
  logic sample_empty_seen;
  logic core_free_seen;

  sync_cell u_sample_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (sample_config_ack),
    .q     (sample_ack_seen)
  );

  sync_cell u_core_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_config_ack),
    .q     (core_ack_seen)
  );

  sync_cell u_sample_empty_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (sample_pending_empty),
    .q     (sample_empty_seen)
  );

  sync_cell u_core_free_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_bank_free),
    .q     (core_free_seen)
  );

  // transfer control
  logic sample_start;
  logic core_start;
  logic sample_handshake_idle;
  logic core_handshake_idle;
  logic commit_start;
  logic transfer_busy;

  assign sample_handshake_idle = ~sample_config_req & ~sample_ack_seen & ~sample_start;
  assign core_handshake_idle = ~core_config_req & ~core_ack_seen & ~core_start;
  assign transfer_busy = ~sample_handshake_idle | ~core_handshake_idle;

  // re-offers after a partner reset skip the wait rule and go ahead of a waiting commit
  // A re-offer may start while the partner is still in reset, whose receiver then takes it after its release.
  assign sample_reoffer_start = sample_reoffer_seen & committed_known & sample_handshake_idle;
  assign core_reoffer_start = core_reoffer_seen & committed_known & core_handshake_idle;
  assign commit_start = commit_waiting & sample_empty_seen & core_free_seen & ~transfer_busy & ~sample_reoffer_seen & ~core_reoffer_seen;
  assign sample_reoffer_taken = sample_reoffer_sent & sample_ack_seen;
  assign core_reoffer_taken = core_reoffer_sent & core_ack_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_start <= 1'b0;
      core_start <= 1'b0;
      sample_config_req <= 1'b0;
      core_config_req <= 1'b0;
      sample_reoffer_sent <= 1'b0;
      core_reoffer_sent <= 1'b0;
    end else begin
      sample_start <= commit_start | sample_reoffer_start;
      core_start <= commit_start | core_reoffer_start;
      if (sample_start) begin
        sample_config_req <= 1'b1;
      end else if (sample_ack_seen) begin
        sample_config_req <= 1'b0;
      end
      if (core_start) begin
        core_config_req <= 1'b1;
      end else if (core_ack_seen) begin
        core_config_req <= 1'b0;
      end
      if (sample_reoffer_start) begin
        sample_reoffer_sent <= 1'b1;
      end else if (sample_ack_seen) begin
        sample_reoffer_sent <= 1'b0;
      end
      if (core_reoffer_start) begin
        core_reoffer_sent <= 1'b1;
      end else if (core_ack_seen) begin
        core_reoffer_sent <= 1'b0;
      end
    end
  end

  // committed set, held while a request is high, so it has no reset
  always_ff @(posedge clk) begin
    if (commit_start) begin
      committed_number <= snapshot_number;
      committed_length <= snapshot_length;
      committed_bases <= snapshot_bases;
      committed_phase <= snapshot_phase;
      committed_shift <= snapshot_shift;
      committed_basis <= snapshot_basis;
    end
  end

  assign sample_config_data = {committed_phase, committed_length, committed_number};
  assign core_config_data = {committed_basis, committed_shift, committed_bases, committed_length, committed_number};

  // register port pipeline
  logic        access_ready;
  logic        wait_for_release;
  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_address;
  logic [15:0] access_wdata;
  logic        result_valid;
  logic [15:0] result_rdata;
  logic        result_error;
  logic        access_start;

  // a COMMIT waits until the partners' numbers have been read since reset
  assign access_start = access_ready & reg_req & ~wait_for_release & ~access_valid & ~result_valid & ~stop_pending
                      & ~(reg_write & (reg_addr == ADDRESS_COMMIT) & ~numbers_settled);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_ready <= 1'b0;
      wait_for_release <= 1'b0;
      access_valid <= 1'b0;
      access_write <= 1'b0;
      access_address <= 8'd0;
      access_wdata <= 16'd0;
    end else begin
      access_ready <= 1'b1;
      access_valid <= access_start;
      if (access_start) begin
        wait_for_release <= 1'b1;
        access_write <= reg_write;
        access_address <= reg_addr;
        access_wdata <= reg_wdata;
      end else if (!reg_req) begin
        wait_for_release <= 1'b0;
      end
    end
  end

  // decode
  logic        basis_address;
  logic        access_refused;
  logic        commit_write;
  logic [15:0] read_value;
  logic [15:0] status_value;

  // revision straps, each bit from a tie cell pair that a metal change can rewire
  logic [7:0]  revision;

  revision_strap #(.VALUE(REVISION[0])) u_revision_bit0 (.value(revision[0]));
  revision_strap #(.VALUE(REVISION[1])) u_revision_bit1 (.value(revision[1]));
  revision_strap #(.VALUE(REVISION[2])) u_revision_bit2 (.value(revision[2]));
  revision_strap #(.VALUE(REVISION[3])) u_revision_bit3 (.value(revision[3]));
  revision_strap #(.VALUE(REVISION[4])) u_revision_bit4 (.value(revision[4]));
  revision_strap #(.VALUE(REVISION[5])) u_revision_bit5 (.value(revision[5]));
  revision_strap #(.VALUE(REVISION[6])) u_revision_bit6 (.value(revision[6]));
  revision_strap #(.VALUE(REVISION[7])) u_revision_bit7 (.value(revision[7]));

  assign basis_address = access_address[7:6] == 2'b01;
  assign status_value = {commit_number, 6'd0, transfer_busy, commit_waiting};

  always_comb begin
    read_value = 16'd0;
    access_refused = 1'b0;
    if (basis_address) begin
      read_value = basis[access_address[5:0]];
    end else begin
      case (access_address)
        ADDRESS_ID: begin
          read_value = {BLOCK_NUMBER, revision};
          access_refused = access_write;
        end
        ADDRESS_STATUS: begin
          read_value = status_value;
          access_refused = access_write;
        end
        ADDRESS_ENSEMBLE: begin
          read_value = {5'd0, ensemble_bases, 4'd0, ensemble_length};
        end
        ADDRESS_PHASE_INC: begin
          read_value = phase_increment;
        end
        ADDRESS_RESULT_SHIFT: begin
          read_value = {12'd0, result_shift};
        end
        ADDRESS_COMMIT: begin
          access_refused = ~access_write | commit_waiting;
        end
        default: begin
          access_refused = 1'b1;
        end
      endcase
    end
  end

  assign commit_write = access_valid & access_write & ~access_refused & (access_address == ADDRESS_COMMIT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_rdata <= 16'd0;
      result_error <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= 16'd0;
      reg_error <= 1'b0;
    end else begin
      result_valid <= access_valid;
      result_error <= access_valid & access_refused;
      if (access_valid && !access_write && !access_refused) begin
        result_rdata <= read_value;
      end else begin
        result_rdata <= 16'd0;
      end
      reg_ack <= result_valid;
      reg_error <= result_valid & result_error;
      if (result_valid) begin
        reg_rdata <= result_rdata;
      end else begin
        reg_rdata <= 16'd0;
      end
    end
  end

  // register writes
  logic register_write;

  assign register_write = access_valid & access_write & ~access_refused;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ensemble_length <= 4'hF;
      ensemble_bases <= 3'd0;
      phase_increment <= 16'h1000;
      result_shift <= 4'd8;
    end else if (register_write) begin
      if (access_address == ADDRESS_ENSEMBLE) begin
        ensemble_length <= access_wdata[3:0];
        ensemble_bases <= access_wdata[10:8];
      end
      if (access_address == ADDRESS_PHASE_INC) begin
        phase_increment <= access_wdata;
      end
      if (access_address == ADDRESS_RESULT_SHIFT) begin
        result_shift <= access_wdata[3:0];
      end
    end
  end

  for (genvar i = 0; i < 64; i++) begin : g_basis
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        basis[i] <= (i < 16) ? DEFAULT_COEFFICIENT : 16'd0;
      end else if (register_write && basis_address && access_address[5:0] == 6'(i)) begin
        basis[i] <= access_wdata;
      end
    end
  end

  // numbers held by the partners
  // After a register reset the sample and core domains may still hold configurations under the old
  // numbers, so numbering goes on after the newest of them. Each receiver's number is static except at
  // a transfer, which this domain starts, and at a partner reset, so a bit-wise synchronizer serves; a
  // value is taken only once it reads the same on two cycles.
  logic [7:0] sample_number_seen;
  logic [7:0] core_number_seen;
  logic [7:0] sample_number_last;
  logic [7:0] core_number_last;
  logic [7:0] sample_number_held;
  logic [7:0] core_number_held;

  for (genvar i = 0; i < 8; i++) begin : g_number_sync
    sync_cell u_sample_number_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (sample_config_number[i]),
      .q     (sample_number_seen[i])
    );

    sync_cell u_core_number_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (core_config_number[i]),
      .q     (core_number_seen[i])
    );
  end

  // two synchronizer stages, the compare and the held value
  logic [3:0] settle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 4'd0;
    end else begin
      settle <= {settle[2:0], 1'b1};
    end
  end

  assign numbers_settled = settle[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_number_last <= 8'd0;
      core_number_last <= 8'd0;
      sample_number_held <= 8'd0;
      core_number_held <= 8'd0;
    end else begin
      sample_number_last <= sample_number_seen;
      core_number_last <= core_number_seen;
      if (sample_number_seen == sample_number_last) begin
        sample_number_held <= sample_number_seen;
      end
      if (core_number_seen == core_number_last) begin
        core_number_held <= core_number_seen;
      end
    end
  end

  // commit
  // numbers run 1 to 255 and skip 0, the defaults' number
  function automatic logic [7:0] number_after(logic [7:0] number);
    return (number == 8'd255) ? 8'd1 : number + 8'd1;
  endfunction

  logic [7:0] newest_held;
  logic [7:0] first_number;
  logic [7:0] commit_number_next;

  assign newest_held = (sample_number_held != 8'd0) ? sample_number_held : core_number_held;
  assign first_number = (number_after(newest_held) == core_number_held) ? number_after(core_number_held)
                                                                         : number_after(newest_held);
  assign commit_number_next = (commit_number == 8'd0) ? first_number : number_after(commit_number);

  // committed set kept through a register reset
  // The committed registers have no reset, so after a register reset they still hold the last set that
  // was transferred. While a partner holds its number, the set is offered again after a partner reset.
  assign committed_known = has_committed | ((newest_held != 8'd0) & (committed_number == newest_held));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_number <= 8'd0;
      commit_waiting <= 1'b0;
      has_committed <= 1'b0;
    end else begin
      if (commit_write) begin
        commit_number <= commit_number_next;
        commit_waiting <= 1'b1;
      end else if (commit_start) begin
        commit_waiting <= 1'b0;
      end
      if (commit_start) begin
        has_committed <= 1'b1;
      end
    end
  end

  // N = 1 is taken as N = 2, and K above 4 as 4
  always_ff @(posedge clk) begin
    if (commit_write) begin
      snapshot_number <= commit_number_next;
      snapshot_length <= (ensemble_length == 4'd0) ? 4'd1 : ensemble_length;
      snapshot_bases <= (ensemble_bases > 3'd4) ? 3'd4 : ensemble_bases;
      snapshot_phase <= phase_increment;
      snapshot_shift <= result_shift;
      for (int i = 0; i < 64; i++) begin
        snapshot_basis[16 * i +: 16] <= basis[i];
      end
    end
  end

  assign idle = ~access_valid & ~result_valid & ~reg_ack & ~sample_start & ~core_start & ~sample_reoffer_seen & ~core_reoffer_seen;

endmodule
