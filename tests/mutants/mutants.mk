MUTANT_DIR := build/mutants
MUTANT_PROOFS := length_bit_basis length_bit_engine length_bit_basis_bad length_bit_engine_bad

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

# port traces of the survivors against the unmutated design, on the mutant bench of a sign-off run
# (SIGNOFF_RUN names its folder); a mutant caught by a run shows as FAIL beside its trace difference
MUTANT_TRACES ?= 0 4 8 26 95 99

.PHONY: mutant-traces
mutant-traces:
	test -x "$(SIGNOFF_RUN)/mutants/bench0/obj/bench"
	python3 tests/mutants/port_trace.py --mutants $(SIGNOFF_RUN)/mutants --out $(MUTANT_DIR)/port_trace \
	  --jobs 4 $(MUTANT_TRACES)
