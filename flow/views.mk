LAYOUT_DIR ?= build/layout
PYTHON ?= python3
VIEWS_THREADS ?= 4
ROUTER ?= $(error ROUTER is not set: include the tools make file)

VIEWS_DIR := $(LAYOUT_DIR)/views
VIEWS_WORK := $(LAYOUT_DIR)/views_work
VIEWS_LOGS := $(LAYOUT_DIR)/logs
VIEWS_ENV = LAYOUT_DIR=$(LAYOUT_DIR) FLOW_DIR=flow VIEWS_DIR=$(VIEWS_DIR) THREADS=$(VIEWS_THREADS)
VIEWS_INPUTS := $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.gds $(LAYOUT_DIR)/final.v

VIEWS := $(VIEWS_DIR)/tambourin.gds $(VIEWS_DIR)/tambourin.lef $(VIEWS_DIR)/tambourin.v $(VIEWS_DIR)/tambourin_pg.v \
  $(VIEWS_DIR)/tambourin_slow_1p08V_125C.lib $(VIEWS_DIR)/tambourin_fast_1p32V_m40C.lib \
  $(VIEWS_DIR)/tambourin_slow.spef $(VIEWS_DIR)/tambourin_fast.spef \
  $(VIEWS_DIR)/tambourin_func.sdc $(VIEWS_DIR)/tambourin_shift.sdc

.PHONY: views check_views check_views_test FORCE

views: $(VIEWS)

# views follow the final layout's contents, and never start a layout run
$(VIEWS_WORK)/inputs.sum: FORCE
	@for file in $(VIEWS_INPUTS); do \
	  test -s $$file || { echo "views: $$file is missing or empty"; exit 1; }; \
	done
	@$(PYTHON) flow/stamp.py $@ $(VIEWS_INPUTS)

define views_session
	@mkdir -p $(VIEWS_DIR) $(VIEWS_LOGS)
	@echo "views: $(1)"
	@$(VIEWS_ENV) $(2) $(ROUTER) flow/$(3).tcl > $(VIEWS_LOGS)/views_$(1).log 2>&1 \
	  || { tail -20 $(VIEWS_LOGS)/views_$(1).log; exit 1; }
endef

# layout and netlist
$(VIEWS_DIR)/tambourin.gds: $(VIEWS_WORK)/inputs.sum
	@mkdir -p $(VIEWS_DIR)
	cp $(LAYOUT_DIR)/final.gds $@

$(VIEWS_DIR)/tambourin.v: $(VIEWS_WORK)/inputs.sum
	@mkdir -p $(VIEWS_DIR)
	cp $(LAYOUT_DIR)/final.v $@

# netlist with supplies
$(VIEWS_DIR)/tambourin_pg.v: $(VIEWS_WORK)/inputs.sum flow/views_pg_netlist.tcl flow/libraries.tcl
	$(call views_session,pg_netlist,,views_pg_netlist)

$(VIEWS_DIR)/tambourin.lef: $(VIEWS_WORK)/inputs.sum flow/views_abstract.tcl flow/libraries.tcl
	$(call views_session,abstract,,views_abstract)

# parasitics
# The kit has a single rules file for extraction, so the corners scale its capacitance by the
# factors that sign-off uses, with resistance unchanged.
SPEF_SCALE_slow := 1.12
SPEF_SCALE_fast := 0.88

$(VIEWS_WORK)/nominal.spef: $(VIEWS_WORK)/inputs.sum flow/views_extract.tcl flow/libraries.tcl
	$(call views_session,extract,VIEWS_SPEF=$@,views_extract)

$(VIEWS_DIR)/tambourin_%.spef: $(VIEWS_WORK)/nominal.spef
	@mkdir -p $(VIEWS_DIR)
	@grep -qx '\*C_UNIT 1 PF' $< || { echo "views: $< is not in plain picofarads"; exit 1; }
	sed '0,/^\*C_UNIT /s/^\*C_UNIT .*/*C_UNIT $(SPEF_SCALE_$*) PF/' $< > $@

# timing models
# The models read the functional constraints without set_driving_cell, which would otherwise add
# the driving buffer on the clock pins to every arc. Sources are inlined one level deep.
# The reset pins and stop requests are then declared false paths, which holds only while the layout
# netlist shows them reaching synchronizers alone, so the trace of those pins comes first.
ASYNC_PINS_SDC := constraints/views/async_pins.sdc
RESET_PINS := cclk_rst_n sclk_rst_n lclk_rst_n pclk_rst_n
STOP_REQUESTS := stop_cclk_req stop_sclk_req stop_lclk_req stop_pclk_req

$(VIEWS_WORK)/async_pins.txt: $(VIEWS_WORK)/inputs.sum flow/check_async_pins.py flow/check_views.py $(RTL)
	@mkdir -p $(VIEWS_WORK)
	$(PYTHON) flow/check_async_pins.py $(LAYOUT_DIR)/final.v --rtl rtl --reset-pins $(subst $(space),$(comma),$(RESET_PINS)) \
	  --sync-pins $(subst $(space),$(comma),$(STOP_REQUESTS)) --report $@.part
	@mv $@.part $@

$(VIEWS_WORK)/func_model.sdc: $(wildcard constraints/func/*.sdc) $(ASYNC_PINS_SDC) $(VIEWS_WORK)/async_pins.txt
	@mkdir -p $(VIEWS_WORK)
	awk '/^source constraints\// { while ((getline line < $$2) > 0) if (line !~ /^set_driving_cell/) print line; \
	  close($$2); next } { print }' constraints/func/tambourin.sdc > $@
	cat $(ASYNC_PINS_SDC) >> $@
	@! grep -q -e set_driving_cell -e '^source constraints/' $@
	@for pin in $(RESET_PINS) $(STOP_REQUESTS); do \
	  grep -q "^set_false_path -from \[get_ports {.*\b$$pin\b.*}\]" $@ \
	    || { echo "views: $$pin is not declared a false path in $@"; rm -f $@; exit 1; }; \
	done

$(VIEWS_DIR)/tambourin_slow_1p08V_125C.lib: $(VIEWS_DIR)/tambourin_slow.spef $(VIEWS_WORK)/func_model.sdc flow/views_model.tcl flow/libraries.tcl
	$(call views_session,model_slow,VIEW_CORNER=slow VIEW_SDC=$(VIEWS_WORK)/func_model.sdc,views_model)

$(VIEWS_DIR)/tambourin_fast_1p32V_m40C.lib: $(VIEWS_DIR)/tambourin_fast.spef $(VIEWS_WORK)/func_model.sdc flow/views_model.tcl flow/libraries.tcl
	$(call views_session,model_fast,VIEW_CORNER=fast VIEW_SDC=$(VIEWS_WORK)/func_model.sdc,views_model)

# constraints by mode
$(VIEWS_DIR)/tambourin_func.sdc: $(VIEWS_DIR)/tambourin_slow.spef $(wildcard constraints/func/*.sdc) flow/views_sdc.tcl flow/libraries.tcl
	$(call views_session,sdc_func,VIEW_MODE=func,views_sdc)

$(VIEWS_DIR)/tambourin_shift.sdc: $(VIEWS_DIR)/tambourin_slow.spef $(wildcard constraints/func/*.sdc constraints/shift/*.sdc) flow/views_sdc.tcl flow/libraries.tcl
	$(call views_session,sdc_shift,VIEW_MODE=shift,views_sdc)

check_views: $(VIEWS)
	$(PYTHON) flow/check_views.py --views $(VIEWS_DIR) --rtl rtl/tambourin.sv --def $(LAYOUT_DIR)/final.def

# the checks must reject views that disagree and pins that reach more than synchronizers
check_views_test:
	$(PYTHON) flow/check_views.py --views tests/cases --top views_bad --rtl tests/cases/views_bad.sv \
	  --expect-fail tests/cases/views_bad.expected
	$(PYTHON) flow/check_async_pins.py tests/cases/async_pins_bad.v --rtl tests/cases/async_pins_bad.sv \
	  --top async_pins_bad --reset-pins rst_n --sync-pins stop_req --expect-fail tests/cases/async_pins_bad.expected
