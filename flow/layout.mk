LAYOUT_DIR ?= build/layout
LAYOUT_THREADS ?= 6
NETLIST ?= build/synth/tambourin.v
SDC_FILES ?= constraints/func/layout.sdc
SDC_SOURCES := $(sort $(wildcard constraints/func/*.sdc))
SHIFT_SDC_FILES ?= constraints/shift/tambourin.sdc
SHIFT_SDC_SOURCES := $(sort $(wildcard constraints/shift/*.sdc))
CAPTURE_SDC_FILES ?= constraints/capture/tambourin.sdc
CAPTURE_SDC_SOURCES := $(sort $(wildcard constraints/capture/*.sdc))
PYTHON ?= python3
PYTHON_EXE ?= python3

# ROUTER, OPENROAD_VIEWER and EXTRACTOR come from the tools include
ROUTER ?= $(error ROUTER is not set: include the tools make file)
OPENROAD_VIEWER ?= openroad
EXTRACTOR ?= $(error EXTRACTOR is not set: include the tools make file)

LAYOUT_ENV = LAYOUT_DIR=$(LAYOUT_DIR) FLOW_DIR=flow NETLIST=$(NETLIST) \
  SDC_FILES="$(SDC_FILES)" SHIFT_SDC_FILES="$(SHIFT_SDC_FILES)" \
  CAPTURE_SDC_FILES="$(CAPTURE_SDC_FILES)" THREADS=$(LAYOUT_THREADS) PYTHON=$(PYTHON)

define layout_stage
	@mkdir -p $(LAYOUT_DIR)/logs
	@echo "layout: $(1)"
	@start=$$(date +%s); \
	$(LAYOUT_ENV) $(ROUTER) flow/$(1).tcl > $(LAYOUT_DIR)/logs/$(1).log 2>&1; status=$$?; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(LAYOUT_DIR)/logs/stage_times.txt; \
	if [ $$status -ne 0 ]; then tail -20 $(LAYOUT_DIR)/logs/$(1).log; exit $$status; fi
endef

# extraction of a DEF in the open openroad, as sign-off runs it
define extract_step
	@mkdir -p $(LAYOUT_DIR)/logs
	@echo "layout: extraction of $(notdir $(1))"
	@start=$$(date +%s); \
	EXTRACT_DEF=$(1) EXTRACT_SPEF=$(2) $(EXTRACTOR) flow/extract.tcl > $(LAYOUT_DIR)/logs/extract_$(3).log 2>&1; status=$$?; \
	echo "extract_$(3) $$(( $$(date +%s) - start )) s" >> $(LAYOUT_DIR)/logs/stage_times.txt; \
	if [ $$status -ne 0 ]; then tail -20 $(LAYOUT_DIR)/logs/extract_$(3).log; exit $$status; fi
endef

.PHONY: floorplan scan_swap pdn global_place spares detail_place place placement_picture early-placed \
  check_floorplan check-floorplan check_floorplan_test cts global_route detail_route eco finish final_timing gds route \
  check_clocks check_clocks_test check_routed layout_picture gate-enable-bad

$(LAYOUT_DIR)/1_floorplan.odb: $(NETLIST) $(SDC_SOURCES) flow/floorplan.tcl flow/floorplan_plan.py flow/outline.py flow/libraries.tcl flow/settings.tcl
	$(call layout_stage,floorplan)

$(LAYOUT_DIR)/2_scan_swap.odb: $(LAYOUT_DIR)/1_floorplan.odb flow/scan_swap.tcl
	$(call layout_stage,scan_swap)

$(LAYOUT_DIR)/3_pdn.odb: $(LAYOUT_DIR)/2_scan_swap.odb flow/pdn.tcl
	$(call layout_stage,pdn)

$(LAYOUT_DIR)/4_global_place.odb: $(LAYOUT_DIR)/3_pdn.odb flow/global_place.tcl flow/scan_chains.py flow/timing_report.tcl
	$(call layout_stage,global_place)

$(LAYOUT_DIR)/4_spares.odb: $(LAYOUT_DIR)/4_global_place.odb flow/spares.tcl flow/spare_plan.py
	@mkdir -p $(LAYOUT_DIR)/reports
	$(call layout_stage,spares)

$(LAYOUT_DIR)/5_detail_place.odb: $(LAYOUT_DIR)/4_spares.odb flow/detail_place.tcl flow/timing_report.tcl
	$(call layout_stage,detail_place)

$(LAYOUT_DIR)/6_cts.odb: $(LAYOUT_DIR)/5_detail_place.odb flow/cts.tcl flow/libraries.tcl flow/settings.tcl \
  flow/timing_report.tcl $(SHIFT_SDC_SOURCES)
	$(call layout_stage,cts)

$(LAYOUT_DIR)/7_global_route.odb: $(LAYOUT_DIR)/6_cts.odb flow/global_route.tcl flow/timing_report.tcl
	$(call layout_stage,global_route)

$(LAYOUT_DIR)/8_detail_route.odb: $(LAYOUT_DIR)/7_global_route.odb flow/detail_route.tcl
	$(call layout_stage,detail_route)

# openroad cannot read the router's database, so extraction reads DEF
$(LAYOUT_DIR)/8_detail_route.def: $(LAYOUT_DIR)/8_detail_route.odb flow/write_def.tcl flow/libraries.tcl
	@mkdir -p $(LAYOUT_DIR)/logs
	@DEF_DB=$< DEF_OUT=$@ $(LAYOUT_ENV) $(ROUTER) flow/write_def.tcl > $(LAYOUT_DIR)/logs/detail_route_def.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/detail_route_def.log; exit 1; }

$(LAYOUT_DIR)/8_detail_route.spef: $(LAYOUT_DIR)/8_detail_route.def flow/extract.tcl
	$(call extract_step,$<,$@,detail_route)

$(LAYOUT_DIR)/9_eco.odb: $(LAYOUT_DIR)/8_detail_route.odb $(LAYOUT_DIR)/8_detail_route.spef flow/eco.tcl \
  flow/timing_report.tcl
	$(call layout_stage,eco)

$(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.def &: $(LAYOUT_DIR)/9_eco.odb flow/finish.tcl
	$(call layout_stage,finish)

$(LAYOUT_DIR)/final.spef: $(LAYOUT_DIR)/final.def flow/extract.tcl
	$(call extract_step,$<,$@,final)

$(LAYOUT_DIR)/reports/final_slack.tsv: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.spef flow/final_timing.tcl \
  flow/timing_report.tcl flow/settings.tcl $(SDC_SOURCES) $(SHIFT_SDC_SOURCES) $(CAPTURE_SDC_SOURCES)
	$(call layout_stage,final_timing)

$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.def flow/stream_gds.py
	$(PYTHON_EXE) flow/stream_gds.py $< $@ > $(LAYOUT_DIR)/logs/gds.log 2>&1 || (tail -5 $(LAYOUT_DIR)/logs/gds.log; exit 1)

floorplan: $(LAYOUT_DIR)/1_floorplan.odb
scan_swap: $(LAYOUT_DIR)/2_scan_swap.odb
pdn: $(LAYOUT_DIR)/3_pdn.odb
global_place: $(LAYOUT_DIR)/4_global_place.odb
spares: $(LAYOUT_DIR)/4_spares.odb
detail_place: $(LAYOUT_DIR)/5_detail_place.odb
place: detail_place check_floorplan
cts: $(LAYOUT_DIR)/6_cts.odb
global_route: $(LAYOUT_DIR)/7_global_route.odb
detail_route: $(LAYOUT_DIR)/8_detail_route.odb
eco: $(LAYOUT_DIR)/9_eco.odb
finish: $(LAYOUT_DIR)/final.def
final_timing: $(LAYOUT_DIR)/reports/final_slack.tsv
gds: $(LAYOUT_DIR)/final.gds
route: finish final_timing gds check_clocks check_routed

# macros, rows, cells, spare clusters, the sample region and the pins, each in its own colour
PICTURE_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
placement_picture: $(LAYOUT_DIR)/5_detail_place.odb flow/placement_picture.py
	$(PYTHON_EXE) flow/placement_picture.py --def $(LAYOUT_DIR)/5_detail_place.def --plan $(LAYOUT_DIR)/floorplan_plan.tcl \
	  --lef $(PICTURE_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	  --lef $(PICTURE_KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
	  --lef $(PICTURE_KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef --out runs/placement.png

check_floorplan: $(LAYOUT_DIR)/5_detail_place.odb
	$(PYTHON) flow/check_floorplan.py --def $(LAYOUT_DIR)/5_detail_place.def

check-floorplan: check_floorplan

# utilization, root gates, footprint and spares in reach of every register on the routed layout
SPARE_CELLS := sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_inv_1 sg13g2_inv_4 \
  sg13g2_buf_1 sg13g2_buf_4 sg13g2_dlygate4sd3_1 sg13g2_dfrbpq_1
SPARE_KINDS = $(subst $(space),$(comma),$(strip $(SPARE_CELLS)))
check_routed: $(LAYOUT_DIR)/final.def
	$(PYTHON) flow/check_floorplan.py --routed --def $(LAYOUT_DIR)/final.def
	$(PYTHON) flow/footprint.py $(LAYOUT_DIR)/final.def flow/footprint_release11.tsv
	$(PYTHON) flow/spare_reach.py $(LAYOUT_DIR)/final.def --kinds $(SPARE_KINDS)

# constraints and taps on the placed layout, with the chains stitched
early-placed: $(LAYOUT_DIR)/5_detail_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_DIR)/5_detail_place.def --out $(LAYOUT_DIR)/early

# the checker must reject a floorplan that breaks its targets
check_floorplan_test:
	$(PYTHON) flow/check_floorplan.py --def tests/cases/floorplan_bad.def --expect-fail tests/cases/floorplan_bad.expected
	$(PYTHON) flow/check_floorplan.py --routed --def tests/cases/floorplan_bad.def --expect-fail tests/cases/routed_bad.expected
	$(PYTHON) flow/footprint.py tests/cases/footprint_bad.def tests/cases/footprint_held.tsv \
	  --expect-fail tests/cases/footprint_bad.expected
	$(PYTHON) flow/spare_reach.py tests/cases/spares_bad.def --kinds sg13g2_nand2_1,sg13g2_nor2_1 \
	  --expect-fail tests/cases/spares_bad.expected

layout_picture: $(LAYOUT_DIR)/final.def flow/picture.tcl
	LAYOUT_DIR=$(LAYOUT_DIR) PICTURE_DEF=final.def PICTURE=runs/layout.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD_VIEWER) -no_init -exit flow/picture.tcl > $(LAYOUT_DIR)/logs/layout_picture.log 2>&1

# clock tree targets in each mode and at each corner, on the extracted final layout
# The parasitics are the hand-off views' per corner, which come from the same extraction as sign-off's.
CLOCK_MODES := func shift
CLOCK_CORNERS := slow fast

check_clocks: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/views/tambourin_slow.spef $(LAYOUT_DIR)/views/tambourin_fast.spef \
  flow/check_clocks.tcl
	@status=0; for mode in $(CLOCK_MODES); do for corner in $(CLOCK_CORNERS); do \
	  CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_DB=$(LAYOUT_DIR)/final.odb \
	  CHECK_SPEF=$(LAYOUT_DIR)/views/tambourin_$$corner.spef \
	  CHECK_SDC=constraints/$$mode/tambourin.sdc $(LAYOUT_ENV) $(ROUTER) flow/check_clocks.tcl \
	    > $(LAYOUT_DIR)/logs/check_clocks_$${mode}_$$corner.log 2>&1 || status=1; \
	  grep -E '^(pass|FAIL) ' $(LAYOUT_DIR)/logs/check_clocks_$${mode}_$$corner.log; \
	done; done; exit $$status

# A layout with one core gate's enable taken from a sample domain register, directly or through its logic
# (GATE_ENABLE_BAD_AT=gate or logic), for the crossings check
# (signoff run ... --only crossings -D layout=$(GATE_ENABLE_BAD_DIR)). The final layout is read as it stands
# and not remade, so that a released layout folder can be given as LAYOUT_DIR.
GATE_ENABLE_BAD_DIR ?= build/gate_enable_bad
GATE_ENABLE_BAD_AT ?= gate

gate-enable-bad: flow/gate_enable_bad.tcl flow/libraries.tcl
	@mkdir -p $(GATE_ENABLE_BAD_DIR)
	BAD_DIR=$(GATE_ENABLE_BAD_DIR) GATE_ENABLE_BAD_AT=$(GATE_ENABLE_BAD_AT) $(LAYOUT_ENV) $(ROUTER) flow/gate_enable_bad.tcl > $(GATE_ENABLE_BAD_DIR)/gate_enable_bad.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|gate enable bad case)' $(GATE_ENABLE_BAD_DIR)/gate_enable_bad.log; exit $$status
	ln -sf $(abspath $(LAYOUT_DIR))/final.gds $(GATE_ENABLE_BAD_DIR)/final.gds

# the check must reject a tree whose skew and insertion delay break the targets
check_clocks_test:
	@mkdir -p $(LAYOUT_DIR)/logs
	@CHECK_MODE=func CHECK_CORNER=slow CHECK_NETLIST=tests/cases/clocks_bad.v CHECK_TOP=clocks_bad \
	  CHECK_SDC=tests/cases/clocks_bad.sdc $(LAYOUT_ENV) $(ROUTER) flow/check_clocks.tcl \
	  > $(LAYOUT_DIR)/logs/check_clocks_test.log 2>&1; \
	if [ $$? -eq 0 ]; then echo "check_clocks passed a bad tree"; exit 1; fi; \
	grep -E '^FAIL ' $(LAYOUT_DIR)/logs/check_clocks_test.log | cut -d' ' -f1-5 | diff - tests/cases/clocks_bad.expected

# clock insertion delay stage by stage at the slow corner, for the slowest and the median register; another
# finished layout is measured with INSERTION_LAYOUT=DIR, and the report stays in this layout's reports
.PHONY: liberty-probe
# worst slack of the final layout at each corner with the kit's standard-cell Liberty and with the open flow
# platform's copy, which sign-off reads by default (runs/extraction.rst)
PROBE_LIBS := kit=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib platform=$(FLOW_HOME)/platforms/ihp-sg13g2/lib
liberty-probe: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/views/tambourin_slow.spef $(LAYOUT_DIR)/views/tambourin_fast.spef \
  flow/liberty_probe.tcl
	@mkdir -p $(LAYOUT_DIR)/logs
	@for entry in $(PROBE_LIBS); do for corner in slow fast; do \
	  PROBE_CORNER=$$corner PROBE_LIB_DIR=$${entry#*=} PROBE_SPEF=$(LAYOUT_DIR)/views/tambourin_$$corner.spef \
	  PROBE_SDC=constraints/func/tambourin.sdc LAYOUT_DIR=$(LAYOUT_DIR) $(ROUTER) flow/liberty_probe.tcl \
	    > $(LAYOUT_DIR)/logs/liberty_probe_$${entry%%=*}_$$corner.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/logs/liberty_probe_$${entry%%=*}_$$corner.log; exit 1; }; \
	  echo "$${entry%%=*} $$corner: $$(grep '^worst' $(LAYOUT_DIR)/logs/liberty_probe_$${entry%%=*}_$$corner.log)"; \
	done; done

.PHONY: clock-insertion
INSERTION_LAYOUT ?= $(LAYOUT_DIR)
INSERTION_CLOCK ?= cclk

clock-insertion: $(INSERTION_LAYOUT)/final.odb $(INSERTION_LAYOUT)/views/tambourin_slow.spef flow/clock_insertion.tcl
	@mkdir -p $(LAYOUT_DIR)/logs
	INSERTION_LAYOUT=$(INSERTION_LAYOUT) INSERTION_CLOCK=$(INSERTION_CLOCK) INSERTION_SDC=constraints/func/tambourin.sdc \
	  $(LAYOUT_ENV) $(ROUTER) flow/clock_insertion.tcl > $(LAYOUT_DIR)/logs/clock_insertion.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/clock_insertion.log; exit 1; }
	@sed -n '1,/^$$/p' $(LAYOUT_DIR)/reports/clock_insertion.txt
