LAYOUT_DIR ?= build/layout
PYTHON ?= python3
CORRELATION_THREADS ?= 4
ROUTER ?= $(error ROUTER is not set: include the tools make file)

CORRELATION_VIEWS := $(LAYOUT_DIR)/views
CORRELATION_NETLIST := $(LAYOUT_DIR)/final.v
CORRELATION_DIR := $(LAYOUT_DIR)/correlation
CORRELATION_CORNERS := slow fast
CORRELATION_LIB_slow := tambourin_slow_1p08V_125C.lib
CORRELATION_LIB_fast := tambourin_fast_1p32V_m40C.lib
CORRELATION_ENV = VIEWS_DIR=$(CORRELATION_VIEWS) CORRELATION_DIR=$(CORRELATION_DIR) \
  CORRELATION_NETLIST=$(CORRELATION_NETLIST) THREADS=$(CORRELATION_THREADS)
CORRELATION_SDC := constraints/func/clocks.sdc constraints/func/test.sdc

.PHONY: model-correlation model-correlation-test FORCE
.PRECIOUS: $(CORRELATION_DIR)/inputs_%.sum $(CORRELATION_DIR)/top_%.spef

# The runs follow the contents of the views and netlist, and never start a views or layout run.
$(CORRELATION_DIR)/inputs_%.sum: FORCE
	@for file in $(CORRELATION_NETLIST) $(CORRELATION_VIEWS)/tambourin_$*.spef $(CORRELATION_VIEWS)/$(CORRELATION_LIB_$*); do \
	  test -s $$file || { echo "correlation: $$file is missing or empty"; exit 1; }; \
	done
	@$(PYTHON) flow/stamp.py $@ $(CORRELATION_NETLIST) $(CORRELATION_VIEWS)/tambourin_$*.spef $(CORRELATION_VIEWS)/$(CORRELATION_LIB_$*)

# test top, written at run time from the block's netlist
$(CORRELATION_DIR)/correlation_top.v $(CORRELATION_DIR)/ports.tsv &: $(CORRELATION_DIR)/inputs_slow.sum flow/correlation_top.py
	@mkdir -p $(CORRELATION_DIR)
	$(PYTHON) flow/correlation_top.py $(CORRELATION_NETLIST) --out $(CORRELATION_DIR)

# port nets joined to the chip registers
$(CORRELATION_DIR)/top_%.spef: $(CORRELATION_DIR)/inputs_%.sum $(CORRELATION_DIR)/ports.tsv flow/correlation_spef.py
	$(PYTHON) flow/correlation_spef.py $(CORRELATION_VIEWS)/tambourin_$*.spef $(CORRELATION_DIR)/ports.tsv --out $@

# one session a run and corner; the flat run measures the mean arrivals that both runs use
$(CORRELATION_DIR)/flat_%.tsv: $(CORRELATION_DIR)/top_%.spef \
  $(CORRELATION_DIR)/inputs_%.sum $(CORRELATION_DIR)/correlation_top.v flow/correlation_timing.tcl $(CORRELATION_SDC)
	@echo "correlation: flat run, $* corner"
	@$(CORRELATION_ENV) CORRELATION_RUN=flat CORRELATION_CORNER=$* $(ROUTER) flow/correlation_timing.tcl \
	  > $(CORRELATION_DIR)/flat_$*.log 2>&1 || { tail -20 $(CORRELATION_DIR)/flat_$*.log; exit 1; }

$(CORRELATION_DIR)/model_%.tsv: $(CORRELATION_DIR)/flat_%.tsv \
  $(CORRELATION_DIR)/correlation_top.v flow/correlation_timing.tcl $(CORRELATION_SDC)
	@echo "correlation: model run, $* corner"
	@$(CORRELATION_ENV) CORRELATION_RUN=model CORRELATION_CORNER=$* $(ROUTER) flow/correlation_timing.tcl \
	  > $(CORRELATION_DIR)/model_$*.log 2>&1 || { tail -20 $(CORRELATION_DIR)/model_$*.log; exit 1; }

model-correlation: $(foreach corner,$(CORRELATION_CORNERS),$(CORRELATION_DIR)/flat_$(corner).tsv $(CORRELATION_DIR)/model_$(corner).tsv)
	$(PYTHON) flow/correlation_compare.py --ports $(CORRELATION_DIR)/ports.tsv \
	  $(foreach corner,$(CORRELATION_CORNERS),--run $(corner) $(CORRELATION_DIR)/flat_$(corner).tsv $(CORRELATION_DIR)/model_$(corner).tsv) \
	  > $(CORRELATION_DIR)/summary.txt; status=$$?; cat $(CORRELATION_DIR)/summary.txt; exit $$status

# the comparison must reject a bad pair of runs
model-correlation-test:
	$(PYTHON) flow/correlation_compare.py --ports tests/cases/correlation_bad_ports.tsv \
	  --run slow tests/cases/correlation_bad_flat_slow.tsv tests/cases/correlation_bad_model_slow.tsv \
	  --expect-fail tests/cases/correlation_bad.expected
