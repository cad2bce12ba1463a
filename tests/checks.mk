# GATE_SIM comes from the tools include
GATE_SIM ?= $(error GATE_SIM is not set: include the tools make file)

CHECK_DIR := build/owncheck
CHECK_NETLIST ?= build/layout/final.v
CHECK_CHAINS ?= build/layout/scan_chains.tsv
CHECK_FLOPS ?= build/layout/scan_flops.tsv
SCAN_PLAN := core,core,core,core,sample,sample,link,register
CHECK_TIMEOUT ?= 1800

GATE_MODEL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref
GATE_MODELS := $(addprefix -v $(GATE_MODEL_DIR)/, \
  sg13g2_stdcell/verilog/sg13g2_udp.v \
  sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)

.PHONY: scan-shift x-after-reset

# run that must pass: exit 0 and the bench's pass line as its last word
# $(1) sources and plusargs, $(2) log, $(3) pass word
define simulate_pass
	@start=$$(date +%s); \
	timeout $(CHECK_TIMEOUT) $(GATE_SIM) $(1) > $(2) 2>&1; status=$$?; \
	grep -E '^(pass|FAIL) ' $(2); \
	echo "$$(( $$(date +%s) - start )) s, exit $$status, log $(2)"; \
	if [ $$status -ne 0 ] || ! grep -q '^$(3) ' $(2); then echo "$(3) not reached"; exit 1; fi
endef

# run that must fail, and for the reasons listed in $(3)
define simulate_fail
	@timeout $(CHECK_TIMEOUT) $(GATE_SIM) $(1) > $(2) 2>&1; status=$$?; \
	if [ $$status -eq 0 ]; then echo "the bench passed the bad case $(3)"; exit 1; fi; \
	grep -E '^FAIL ' $(2) | cut -d' ' -f1-$(4) | diff $(3) - \
	  || { echo "the bad case failed otherwise than $(3) lists, log $(2)"; exit 1; }; \
	echo "bad case fails as $(3) lists (exit $$status)"
endef

# Chain lengths are taken from the stitching record, not traced in the netlist, so that a netlist
# wired apart from the record shifts differently from what the bench expects.
scan-shift: $(CHECK_NETLIST)
	@mkdir -p $(CHECK_DIR)/scan
	python3 tests/scan/chain_domains.py tests/cases/scan_domains_bad_chains.tsv tests/cases/scan_domains_bad_flops.tsv \
	  --plan core,core,sample,link,link,register --expect-fail tests/cases/scan_domains_bad.expected
	python3 tests/scan/chain_domains.py $(CHECK_CHAINS) $(CHECK_FLOPS) --plan $(SCAN_PLAN)
	python3 tests/scan/chain_lengths.py tests/cases/scan_spares_bad_chains.tsv tests/cases/scan_spares_bad.v \
	  $(CHECK_DIR)/scan/bad_lengths.txt --expect-fail tests/cases/scan_spares_bad.expected
	python3 tests/scan/chain_lengths.py $(CHECK_CHAINS) $(CHECK_NETLIST) $(CHECK_DIR)/scan/lengths.txt

	python3 tests/scan/break_chains.py $(CHECK_CHAINS) $(CHECK_NETLIST) $(CHECK_DIR)/scan/broken.v
	$(call simulate_fail,tests/scan/scan_shift_tb.sv $(CHECK_DIR)/scan/broken.v $(GATE_MODELS) \
	  +lengths=$(CHECK_DIR)/scan/lengths.txt,$(CHECK_DIR)/scan/broken.log,tests/cases/scan_shift_bad.expected,5)

	$(call simulate_pass,tests/scan/scan_shift_tb.sv $(CHECK_NETLIST) $(GATE_MODELS) \
	  +lengths=$(CHECK_DIR)/scan/lengths.txt,$(CHECK_DIR)/scan/shift.log,SCAN PASS)

x-after-reset: $(CHECK_NETLIST)
	@mkdir -p $(CHECK_DIR)/xcheck
	$(call simulate_fail,tests/xcheck/x_after_reset_tb.sv tests/cases/x_after_reset_bad.sv, \
	  $(CHECK_DIR)/xcheck/bad.log,tests/cases/x_after_reset_bad.expected,3)

	$(call simulate_pass,tests/xcheck/x_after_reset_tb.sv $(CHECK_NETLIST) $(GATE_MODELS), \
	  $(CHECK_DIR)/xcheck/reset.log,XCHECK PASS)

# the testbench with the RTL's assertions live, which the sign-off build leaves out
.PHONY: bench-assertions
bench-assertions:
	GATE_SIM="$(GATE_SIM)" python3 tests/run_assertions.py --out $(CHECK_DIR)/assertions

# The lost count's saturation at 255 needs 262 frames, about 17 s, too long for the sign-off set of runs.
# It runs on the bench that the sign-off command built in `make function` or in the release run, whose probe
# prints its own lines after the bench's verdict.
SATURATION_BENCH ?= build/signoff/function/bench/obj/bench
.PHONY: bench-saturation
bench-saturation:
	@test -x $(SATURATION_BENCH) || { echo "no bench at $(SATURATION_BENCH)"; exit 1; }
	@mkdir -p $(CHECK_DIR)/saturation
	@prlimit --stack=1000000000 $(SATURATION_BENCH) +test=lost_saturation +period_ns=7.843 \
	  > $(CHECK_DIR)/saturation/run.log 2>&1; status=$$?; \
	  grep 'FAIL' $(CHECK_DIR)/saturation/run.log | head -5; tail -2 $(CHECK_DIR)/saturation/run.log; \
	  if [ $$status -ne 0 ] || grep -q 'BENCH FAIL' $(CHECK_DIR)/saturation/run.log \
	    || ! grep -qx 'BENCH PASS' $(CHECK_DIR)/saturation/run.log; then \
	    echo "lost_saturation did not pass, log $(CHECK_DIR)/saturation/run.log"; exit 1; fi; \
	  echo "lost_saturation passed (exit $$status)"
