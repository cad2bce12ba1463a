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
  $(VIEWS_DIR)/tambourin_func.sdc $(VIEWS_DIR)/tambourin_shift.sdc $(VIEWS_DIR)/tambourin_capture.sdc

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
# Extraction runs in the open openroad on a DEF of the final layout, with the kit's rules and via
# resistance, as sign-off runs it. The kit has a single rules file, so the corners scale its capacitance
# by the factors that sign-off uses, with resistance unchanged.
EXTRACTOR ?= $(error EXTRACTOR is not set: include the tools make file)
SPEF_SCALE_slow := 1.12
SPEF_SCALE_fast := 0.88

$(VIEWS_WORK)/final.def: $(VIEWS_WORK)/inputs.sum flow/write_def.tcl flow/libraries.tcl
	$(call views_session,def,DEF_DB=$(LAYOUT_DIR)/final.odb DEF_OUT=$@,write_def)

$(VIEWS_WORK)/nominal.spef: $(VIEWS_WORK)/final.def flow/extract.tcl
	@echo "views: extract"
	@EXTRACT_DEF=$< EXTRACT_SPEF=$@ $(EXTRACTOR) flow/extract.tcl > $(VIEWS_LOGS)/views_extract.log 2>&1 \
	  || { tail -20 $(VIEWS_LOGS)/views_extract.log; exit 1; }

$(VIEWS_DIR)/tambourin_%.spef: $(VIEWS_WORK)/nominal.spef
	@mkdir -p $(VIEWS_DIR)
	@grep -qx '\*C_UNIT 1 PF' $< || { echo "views: $< is not in plain picofarads"; exit 1; }
	sed '0,/^\*C_UNIT /s/^\*C_UNIT .*/*C_UNIT $(SPEF_SCALE_$*) PF/' $< > $@

# the views' parasitics against sign-off's, corner by corner, after a sign-off run
SIGNOFF_PARASITICS ?= build/signoff/tambourin/parasitics
SPEF_CORNER_slow := slow_1p08V_125C
SPEF_CORNER_fast := fast_1p32V_m40C
SPEF_COMPARE = $(PYTHON) flow/compare_spef.py

define compare_corner
	@$(SPEF_COMPARE) --clock cclk --clock sclk --clock lclk --clock pclk --limit 1 \
	  --nets-out $(VIEWS_WORK)/compare_$(1).tsv $(SIGNOFF_PARASITICS)/$(SPEF_CORNER_$(1)).spef \
	  $(VIEWS_DIR)/tambourin_$(1).spef > $(VIEWS_LOGS)/compare_spef_$(1).txt 2>&1; status=$$?; \
	echo "$(1): $(VIEWS_LOGS)/compare_spef_$(1).txt, exit $$status"; sed -n '/^class/,/^long/p;$$p' $(VIEWS_LOGS)/compare_spef_$(1).txt
endef

.PHONY: compare_spef compare_spef_test

compare_spef: $(VIEWS_DIR)/tambourin_slow.spef $(VIEWS_DIR)/tambourin_fast.spef
	@mkdir -p $(VIEWS_WORK) $(VIEWS_LOGS)
	$(call compare_corner,slow)
	$(call compare_corner,fast)
	@grep -qx 'pass total capacitance .*' $(VIEWS_LOGS)/compare_spef_slow.txt
	@grep -qx 'pass total capacitance .*' $(VIEWS_LOGS)/compare_spef_fast.txt

# the comparison must reject a SPEF that it cannot read whole, and a capacitance over the limit
compare_spef_test:
	$(SPEF_COMPARE) --expect-fail tests/cases/spef_bad.expected tests/cases/spef_reference.spef tests/cases/spef_bad.spef
	@$(SPEF_COMPARE) --clock cclk --limit 1 tests/cases/spef_reference.spef tests/cases/spef_over.spef \
	  | grep -x 'FAIL total capacitance +5.00 %, limit 1.00 %' \
	  || { echo "the comparison did not reject a capacitance 5% over"; exit 1; }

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

$(VIEWS_DIR)/tambourin_capture.sdc: $(VIEWS_DIR)/tambourin_slow.spef $(wildcard constraints/func/*.sdc constraints/shift/*.sdc constraints/capture/*.sdc) flow/views_sdc.tcl flow/libraries.tcl
	$(call views_session,sdc_capture,VIEW_MODE=capture,views_sdc)

check_views: $(VIEWS)
	$(PYTHON) flow/check_views.py --views $(VIEWS_DIR) --rtl rtl/tambourin.sv --def $(LAYOUT_DIR)/final.def

# the checks must reject views that disagree and pins that reach more than synchronizers
check_views_test:
	$(PYTHON) flow/check_views.py --views tests/cases --top views_bad --rtl tests/cases/views_bad.sv \
	  --expect-fail tests/cases/views_bad.expected
	$(PYTHON) flow/check_async_pins.py tests/cases/async_pins_bad.v --rtl tests/cases/async_pins_bad.sv \
	  --top async_pins_bad --reset-pins rst_n --sync-pins stop_req --expect-fail tests/cases/async_pins_bad.expected
