GATESYN ?= gatesyn

SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/tambourin.v
SYNTH_SDC := constraints/synth/tambourin.sdc

# stages follow their inputs' contents, not their dates
.PHONY: FORCE
build/stamps/synth.sum: FORCE
	@python3 flow/stamp.py $@ $(RTL) $(FUNC_SDC) $(SYNTH_SDC) tools/synth.tcl

# the netlist keeps its date when synthesis gives the same text, so layout is not redone
$(SYNTH_DIR)/done: build/stamps/synth.sum
	mkdir -p $(SYNTH_DIR)/run
	$(GATESYN) tools/synth.tcl $(SYNTH_DIR)/run > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E '^Note: .FLOW-04[02].' $(SYNTH_DIR)/synth.log
	! grep -E "SDC-002.*couldn't read" $(SYNTH_DIR)/synth.log
	grep -E '^Note: .SEQ-011.' $(SYNTH_DIR)/synth.log
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints && cp -r $(SYNTH_DIR)/run/stages $(SYNTH_DIR)/stages && cp -r $(SYNTH_DIR)/run/hints $(SYNTH_DIR)/hints
	cp $(SYNTH_DIR)/run/results.txt $(SYNTH_DIR)/run/cells.txt $(SYNTH_DIR)/run/paths.txt $(SYNTH_DIR)/run/slack.txt $(SYNTH_DIR)/
	cmp -s $(SYNTH_DIR)/run/tambourin.v $(SYNTH_NETLIST) || cp $(SYNTH_DIR)/run/tambourin.v $(SYNTH_NETLIST)
	touch $@

$(SYNTH_NETLIST): $(SYNTH_DIR)/done ;

# the metal-only ECO maps its patch onto the spare kinds in synthesis and proves its pairs in eqcheck
ECO_MAPPER ?= tools/map_spares.sh $(GATESYN)
ECO_PROVER ?= python3 tools/prove_pairs.py --eqcheck $(EQCHECK) --threads $(ECO_THREADS)
ECO_TOOLS := tools/map_spares.sh tools/prove_pairs.py

# a metal-only ECO synthesizes its patched copy of the sources (build/eco/NAME/rtl, made by the ECO
# stage) with the same script and constraints
build/eco/%/synth/tambourin.v: build/eco/%/rtl/patched tools/synth.tcl $(FUNC_SDC) $(SYNTH_SDC)
	rm -rf build/eco/$*/synth && mkdir -p build/eco/$*/synth/run
	RTL_DIR=build/eco/$*/rtl $(GATESYN) tools/synth.tcl build/eco/$*/synth/run > build/eco/$*/synth/synth.log 2>&1 \
	  || (tail -20 build/eco/$*/synth/synth.log; exit 1)
	grep -E '^Note: .FLOW-04[02].' build/eco/$*/synth/synth.log
	! grep -E "SDC-002.*couldn't read" build/eco/$*/synth/synth.log
	cp build/eco/$*/synth/run/results.txt build/eco/$*/synth/run/cells.txt build/eco/$*/synth/
	cp build/eco/$*/synth/run/tambourin.v $@

# layout stages run in the router, pictures in the open viewer
ROUTER ?= laypnr -no_splash -exit
OPENROAD_VIEWER ?= openroad

# Extraction runs in the open openroad on the router's DEF, as sign-off runs it. The router's
# extract_parasitics also prices the metal of vias and of minimum-area patches, which sign-off's
# extractor leaves out, and read 3.3% more capacitance than sign-off on the release layout.
EXTRACTOR ?= openroad -no_splash -no_init -threads 1 -exit

# netlist simulation in four states, without delays
GATE_SIM ?= poppy sim --timescale 1ns/1ps -nospecify --threads 2 --build-threads 2

# equivalence of the last layout netlist with the RTL
EQCHECK ?= eqcheck
EQ_STAGE ?= final
EQ_NETLIST := build/layout/$(EQ_STAGE).v
# the checker refuses paths through a link, so it runs in the real folder
EQ_DIR = $(realpath build)/eq
KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQ_LIBERTY := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

$(EQ_NETLIST): build/layout/$(EQ_STAGE).odb flow/netlist.tcl
	LAYOUT_DIR=build/layout FLOW_DIR=flow STAGE_DB=$< NETLIST_OUT=$@ $(ROUTER) flow/netlist.tcl > build/layout/logs/netlist.log 2>&1

.PHONY: equivalence
equivalence: $(EQ_NETLIST) $(RTL)
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	gatesyn ref --top tambourin $(addprefix --lib ,$(EQ_LIBERTY)) --remove-port scan_out \
	  -o $(EQ_DIR)/in/ref.v --findings $(EQ_DIR)/in/findings.txt $(RTL) > $(EQ_DIR)/ref.log 2>&1
	python3 tools/strip_port.py $(EQ_NETLIST) scan_out $(EQ_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/hints $(EQ_DIR)/in/hints
	printf '%s\n' "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'tambourin'" \
	  "verilog_design2_top: 'tambourin'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQ_LIBERTY),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: dont_care" \
	  "coarse_cells: true" \
	  "clock: ['cclk', 'sclk', 'lclk', 'pclk']" \
	  "constants: {scan_en: 0}" \
	  "control_rule: off" \
	  "clock_gates: as_enables" \
	  "hints: ['in/hints']" \
	  "budget_wall_s: 1500" \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; tail -2 run.log; exit $$status
