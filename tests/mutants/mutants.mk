MUTANT_DIR := build/mutants
MUTANT_PROOFS := length_bit_basis length_bit_engine length_bit_basis_bad length_bit_engine_bad control_reset_func \
  control_reset_test control_reset_func_any_length control_reset_test_any_length control_reset_func_short_hold \
  control_reset_test_short_hold control_reset_func_pending_always control_reset_test_pending_always

.PHONY: mutant-proofs

# equivalence of surviving mutants that no port shows, each proved on its smallest enclosing unit; every
# proof has a bad case that claims too much and must be refuted
mutant-proofs: $(MUTANT_PROOFS:%=$(MUTANT_DIR)/%.done)

# mutant 8: bit 2 of bank 0's ensemble length inverted where it is read
$(MUTANT_DIR)/basis_registers_mutant.sv: rtl/basis_registers.sv tests/mutants/length_bit.patch
	@mkdir -p $(MUTANT_DIR)/length_bit/rtl
	cp rtl/basis_registers.sv $(MUTANT_DIR)/length_bit/rtl/
	cd $(MUTANT_DIR)/length_bit && patch -p1 < $(CURDIR)/tests/mutants/length_bit.patch
	sed 's/^module basis_registers /module basis_registers_mutant /' $(MUTANT_DIR)/length_bit/rtl/basis_registers.sv > $@
	grep -q '^module basis_registers_mutant ' $@

# an engine with its gate length register brought out; the length input must have no other reader
$(MUTANT_DIR)/filter_engine_probe.sv: rtl/filter_engine.sv
	@mkdir -p $(@D)
	test "$$(grep -c 'bank_length_minus_one' rtl/filter_engine.sv)" = 2
	grep -q '^        gate_length_minus_one <= bank_length_minus_one\[4\*next_bank +: 4\];$$' rtl/filter_engine.sv
	sed -e 's/^module filter_engine #(/module filter_engine_probe #(/' \
	  -e '/^  input  logic                 clk,$$/i\  output logic [3:0]           probe_length,' \
	  -e '/^endmodule/i\  assign probe_length = gate_length_minus_one;' rtl/filter_engine.sv > $@
	test "$$(grep -c 'probe_length' $@)" = 2

BASIS_PROOF := rtl/basis_registers.sv $(MUTANT_DIR)/basis_registers_mutant.sv tests/mutants/length_bit_basis_proof.sv
ENGINE_PROOF := rtl/pipelined_multiplier.sv rtl/pipelined_square.sv $(MUTANT_DIR)/filter_engine_probe.sv \
  tests/mutants/length_bit_engine_proof.sv

$(MUTANT_DIR)/length_bit_basis.done: $(BASIS_PROOF) tests/mutants/prove.sh
	sh tests/mutants/prove.sh $(MUTANT_DIR) length_bit_basis proved "--top length_bit_basis_proof" $(BASIS_PROOF)
	touch $@

$(MUTANT_DIR)/length_bit_basis_bad.done: $(BASIS_PROOF) tests/mutants/prove.sh
	sh tests/mutants/prove.sh $(MUTANT_DIR) length_bit_basis_bad refuted "--top length_bit_basis_proof -G ALLOW=0" \
	  $(BASIS_PROOF)
	touch $@

$(MUTANT_DIR)/length_bit_engine.done: $(ENGINE_PROOF) tests/mutants/prove.sh
	sh tests/mutants/prove.sh $(MUTANT_DIR) length_bit_engine proved "--top length_bit_engine_proof" $(ENGINE_PROOF)
	touch $@

$(MUTANT_DIR)/length_bit_engine_bad.done: $(ENGINE_PROOF) tests/mutants/prove.sh
	sh tests/mutants/prove.sh $(MUTANT_DIR) length_bit_engine_bad refuted \
	  "--top length_bit_engine_proof -G FLIP_ALWAYS=1" $(ENGINE_PROOF)
	touch $@

# mutant 4: test_mode inverted at the synchronizer bypass of the link stop controller's own reset
CONTROL_RESET_DIR := $(MUTANT_DIR)/control_reset

$(CONTROL_RESET_DIR)/reset_sync_mutant.sv: rtl/reset_sync.sv tests/mutants/control_reset.patch
	@mkdir -p $(CONTROL_RESET_DIR)/rtl
	cp rtl/reset_sync.sv $(CONTROL_RESET_DIR)/rtl/
	cd $(CONTROL_RESET_DIR) && patch -p1 < $(CURDIR)/tests/mutants/control_reset.patch
	sed 's/^module reset_sync (/module reset_sync_mutant (/' $(CONTROL_RESET_DIR)/rtl/reset_sync.sv > $@
	grep -q '^module reset_sync_mutant (' $@

# only the controller's own reset takes the mutated synchronizer, as in the sign-off draw
$(CONTROL_RESET_DIR)/clock_control_mutant.sv: rtl/clock_control.sv
	@mkdir -p $(@D)
	sed -e 's/^module clock_control #(/module clock_control_mutant #(/' \
	  -e 's/^  reset_sync u_control_reset (/  reset_sync_mutant u_control_reset (/' rtl/clock_control.sv > $@
	grep -q '^module clock_control_mutant #(' $@
	test "$$(grep -c '^  reset_sync_mutant u_control_reset ($$' $@)" = 1

# bad case: the mutant with a hold of one cycle after a reset or restart
$(CONTROL_RESET_DIR)/clock_control_short_hold.sv: $(CONTROL_RESET_DIR)/clock_control_mutant.sv
	sed -e 's/^module clock_control_mutant #(/module clock_control_short_hold #(/' \
	  -e 's/^  localparam int HOLD_CYCLES = 4;$$/  localparam int HOLD_CYCLES = 1;/' $< > $@
	test "$$(grep -c -e '^module clock_control_short_hold #(' -e 'HOLD_CYCLES = 1;' $@)" = 2

# the output FIFO with its macro pins brought out, so that the proof can leave the macro outputs free
$(CONTROL_RESET_DIR)/output_fifo_probe.sv: rtl/output_fifo.sv
	@mkdir -p $(@D)
	test "$$(grep -c 'sram_2p_512x32 u_sram' rtl/output_fifo.sv)" = 1
	test "$$(grep -c '^  logic \[[0-9]*:0\] *macro_' rtl/output_fifo.sv)" = 6
	sed -e 's/^module output_fifo (/module output_fifo_probe (/' \
	  -e '/^  for (genvar m = 0; m < 2; m++) begin : g_macro$$/,/^  end$$/d' \
	  -e '/^  input  logic test_mode,$$/i\  output logic [1:0]  probe_write_enable,\n  output logic [8:0]  probe_write_address,\n  output logic [31:0] probe_write_data,\n  output logic [1:0]  probe_read_enable,\n  output logic [8:0]  probe_read_address,\n  input  logic [63:0] probe_read_data,' \
	  -e '/^endmodule/i\  assign probe_write_enable = macro_write_enable;\n  assign probe_write_address = macro_write_address;\n  assign probe_write_data = macro_write_data;\n  assign probe_read_enable = macro_read_enable;\n  assign probe_read_address = macro_read_address;\n  assign macro_read_data[0] = probe_read_data[31:0];\n  assign macro_read_data[1] = probe_read_data[63:32];\n' \
	  rtl/output_fifo.sv > $@
	test "$$(grep -c 'sram_2p_512x32' $@)" = 0
	test "$$(grep -c 'probe_' $@)" = 13

# The wrapper repeats the block's wiring of the cut, and the link's stop pending must reach nothing but
# the cable's send enable, which counts only with an entry offered or with a frame's fill to send.
$(CONTROL_RESET_DIR)/cut_wiring.done: rtl/tambourin.sv rtl/cable_interface.sv
	@mkdir -p $(@D)
	grep -q '^  clock_control #(.QUIET_CYCLES(0)) u_core_clock ($$' rtl/tambourin.sv
	grep -q '^  clock_control #(.QUIET_CYCLES(0)) u_link_clock ($$' rtl/tambourin.sv
	test "$$(grep -c '^    .activity     (1.b0),$$' rtl/tambourin.sv)" = 3
	grep -q '^  assign core_idle = core_path_idle & input_fifo_read_idle & output_fifo_write_idle;$$' rtl/tambourin.sv
	grep -q '^  assign core_wake = input_fifo_core_wake | output_fifo_core_wake;$$' rtl/tambourin.sv
	grep -q '^  assign link_idle = cable_idle & output_fifo_read_idle;$$' rtl/tambourin.sv
	test "$$(grep -c 'link_stop_pending' rtl/tambourin.sv)" = 3
	grep -q '^    .stop_pending (link_stop_pending),$$' rtl/tambourin.sv
	test "$$(grep -c 'stop_pending' rtl/cable_interface.sv)" = 2
	grep -q '^  assign send_enable = ~stop_pending;$$' rtl/cable_interface.sv
	test "$$(grep -c 'send_enable' rtl/cable_interface.sv)" = 4
	grep -q '^  assign load_entry_word = slot_free & send_enable & read_valid;$$' rtl/cable_interface.sv
	grep -q '^  assign load_pad_word = slot_free & send_enable & close_frame & ' rtl/cable_interface.sv
	touch $@

CONTROL_RESET_PROOF := tests/mutants/control_reset_proof.v rtl/reset_sync.sv rtl/sync_cell.sv rtl/clock_gate.sv \
  rtl/clock_control.sv rtl/cable_interface.sv tests/mutants/clock_gate_cell.sv $(CONTROL_RESET_DIR)/reset_sync_mutant.sv \
  $(CONTROL_RESET_DIR)/clock_control_mutant.sv $(CONTROL_RESET_DIR)/clock_control_short_hold.sv \
  $(CONTROL_RESET_DIR)/output_fifo_probe.sv
CONTROL_RESET_NEEDS := $(CONTROL_RESET_PROOF) $(CONTROL_RESET_DIR)/cut_wiring.done \
  tests/mutants/prove_clocked.sh
CONTROL_RESET_CASES := func:0:4:1:1:proved test:1:4:1:1:proved func_any_length:0:0:1:1:proved \
  test_any_length:1:0:1:1:proved func_short_hold:0:4:2:1:refuted test_short_hold:1:4:2:1:refuted \
  func_pending_always:0:4:1:0:refuted test_pending_always:1:4:1:0:refuted

# case fields: name, test_mode, edges of each clock in every reset, controller (1 mutant, 2 short hold),
# stop pending compared only while read (1) or always (0), verdict
define control_reset_case
$(MUTANT_DIR)/control_reset_$(word 1,$(1)).done: $(CONTROL_RESET_NEEDS)
	sh tests/mutants/prove_clocked.sh $(CONTROL_RESET_DIR) control_reset_$(word 1,$(1)) $(word 6,$(1)) \
	  "-set TEST_MODE $(word 2,$(1)) -set RESET_EDGES $(word 3,$(1)) -set VARIANT $(word 4,$(1)) \
	  -set PENDING_WHILE_READ $(word 5,$(1))" $(CONTROL_RESET_PROOF)
	touch $$@
endef

$(foreach case,$(CONTROL_RESET_CASES),$(eval $(call control_reset_case,$(subst :, ,$(case)))))

# port traces of the survivors against the unmutated design, on the mutant bench of a sign-off run
# (SIGNOFF_RUN names its folder); a mutant caught by a run shows as FAIL beside its trace difference
MUTANT_TRACES ?= 0 4 8 26 95 99

.PHONY: mutant-traces
mutant-traces:
	test -x "$(SIGNOFF_RUN)/mutants/bench0/obj/bench"
	python3 tests/mutants/port_trace.py --mutants $(SIGNOFF_RUN)/mutants --out $(MUTANT_DIR)/port_trace \
	  --jobs 4 $(MUTANT_TRACES)
