POWER_DIR := build/power
POWER_SIM ?= four-state
POWER_BAD := tests/cases/power_profile_bad

.PHONY: power-profile power-profile-test

# activity of the sign-off power workload on the RTL
power-profile:
	GATE_SIM="$(GATE_SIM)" python3 tests/power/run_profile.py --out $(POWER_DIR) --simulator $(POWER_SIM)

# the parser must reject a failed bench, a missing or wrong counter and an empty run, and the clock gate
# bench must catch a gate without its latch
power-profile-test:
	@mkdir -p $(POWER_DIR)
	for case in failed_bench missing_counter wrong_counter zero_cycles; do \
	  python3 tests/power/run_profile.py --parse $(POWER_BAD)/$$case.txt --expect-fail $(POWER_BAD)/$$case.expected || exit 1; \
	done
	$(call simulate_fail,--top clock_gate_edges_tb rtl/clock_gate.sv tests/power/clock_gate_edges_tb.sv \
	  tests/cases/clock_gate_bad.sv,$(POWER_DIR)/clock_gate_bad.log,tests/cases/clock_gate_bad.expected,2)
