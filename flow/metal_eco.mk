ECO_BASE ?= build/layout
ECO_SPARES ?= $(ECO_BASE)/reports/spares.tsv
ECO_THREADS ?= 4
ECO_SIGNOFF_JOBS ?= 4
ECO_NAMES := $(basename $(notdir $(wildcard eco/*.patch)))
ECO_SIGNOFF_ITEMS ?= frozen,equiv,rtl,structure,crossings,routing,antenna,grid,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,bench

ROUTER ?= $(error ROUTER is not set: include the tools make file)
EXTRACTOR ?= $(error EXTRACTOR is not set: include the tools make file)
ECO_MAPPER ?= $(error ECO_MAPPER is not set: include the tools make file)
ECO_PROVER ?= $(error ECO_PROVER is not set: include the tools make file)
PYTHON_EXE ?= python3

# touched paths are timed with the sign-off constraints of each mode
ECO_ENV = FLOW_DIR=flow THREADS=$(ECO_THREADS) SDC_FILES=constraints/func/tambourin.sdc \
  SHIFT_SDC_FILES=constraints/shift/tambourin.sdc CAPTURE_SDC_FILES=constraints/capture/tambourin.sdc

.PHONY: $(addprefix eco-,$(ECO_NAMES)) $(addprefix eco-signoff-,$(ECO_NAMES)) $(addprefix eco-units-,$(ECO_NAMES)) eco-test
.PRECIOUS: build/eco/%/rtl/patched build/eco/%/design.json build/eco/%/synth/tambourin.v build/eco/%/patch.json \
  build/eco/%/edits.tcl build/eco/%/layout/final.odb build/eco/%/layout/final.def build/eco/%/layout/final.v \
  build/eco/%/layout/final.spef build/eco/%/layout/reports/touched_slack.tsv

# patched copy of the sources
build/eco/%/rtl/patched: eco/%.patch $(RTL)
	rm -rf build/eco/$*/rtl && mkdir -p build/eco/$* && cp -r rtl build/eco/$*/rtl
	patch -p1 -s -d build/eco/$* < eco/$*.patch
	touch $@

build/eco/%/design.json: design.json build/eco/%/rtl/patched flow/eco_design.py
	python3 flow/eco_design.py design.json build/eco/$*/rtl $@

# patch derived from the changed registers' cones, on the base's own netlist and places
build/eco/%/patch.json build/eco/%/edits.tcl &: build/eco/%/synth/tambourin.v $(ECO_BASE)/final.v $(ECO_BASE)/final.def \
  $(ECO_SPARES) flow/eco_patch.py flow/eco_logic.py $(ECO_TOOLS)
	python3 flow/eco_patch.py --base-netlist $(ECO_BASE)/final.v --base-def $(ECO_BASE)/final.def \
	  --spares $(ECO_SPARES) --trial-netlist build/eco/$*/synth/tambourin.v --work build/eco/$*/work \
	  --mapper "$(ECO_MAPPER)" --prover "$(ECO_PROVER)" \
	  --out build/eco/$*/patch.json --edits build/eco/$*/edits.tcl > build/eco/$*/patch.log 2>&1; \
	  status=$$?; tail -1 build/eco/$*/patch.log; exit $$status

# edits and routing of the touched nets on the base's routed database
build/eco/%/layout/final.odb build/eco/%/layout/final.def build/eco/%/layout/final.v &: build/eco/%/edits.tcl \
  $(ECO_BASE)/final.odb flow/metal_eco.tcl flow/libraries.tcl flow/settings.tcl
	@mkdir -p build/eco/$*/layout/logs
	@echo "metal eco: $* on $(ECO_BASE)"
	$(ECO_ENV) LAYOUT_DIR=build/eco/$*/layout ECO_LAYOUT=build/eco/$*/layout ECO_BASE_DB=$(ECO_BASE)/final.odb \
	  ECO_EDITS=build/eco/$*/edits.tcl $(ROUTER) flow/metal_eco.tcl > build/eco/$*/layout/logs/metal_eco.log 2>&1 \
	  || { tail -20 build/eco/$*/layout/logs/metal_eco.log; exit 1; }

build/eco/%/layout/final.gds: build/eco/%/layout/final.def flow/stream_gds.py
	$(PYTHON_EXE) flow/stream_gds.py $< $@ > build/eco/$*/layout/logs/gds.log 2>&1 \
	  || (tail -5 build/eco/$*/layout/logs/gds.log; exit 1)

build/eco/%/layout/final.spef: LAYOUT_DIR = $(@D)
build/eco/%/layout/final.spef: build/eco/%/layout/final.def flow/extract.tcl
	$(call extract_step,$<,$@,final)

build/eco/%/layout/reports/touched_slack.tsv: build/eco/%/layout/final.odb build/eco/%/layout/final.spef \
  flow/eco_timing.tcl $(FUNC_SDC) $(SHIFT_SDC) $(CAPTURE_SDC)
	$(ECO_ENV) LAYOUT_DIR=build/eco/$*/layout ECO_LAYOUT=build/eco/$*/layout $(ROUTER) flow/eco_timing.tcl \
	  > build/eco/$*/layout/logs/eco_timing.log 2>&1 || { tail -20 build/eco/$*/layout/logs/eco_timing.log; exit 1; }

build/eco/%/reports/eco.txt: build/eco/%/patch.json build/eco/%/layout/reports/touched_slack.tsv flow/eco_report.py
	@mkdir -p $(@D)
	python3 flow/eco_report.py --patch build/eco/$*/patch.json --layout build/eco/$*/layout --out $@
	@sed -n '1,/^$$/p' $@

# a trial through routing, views and its report
$(addprefix eco-,$(ECO_NAMES)): eco-%: build/eco/%/reports/eco.txt build/eco/%/layout/final.gds build/eco/%/design.json

# the unit testbenches on the trial's patched sources, which fail where the trial changes the function
$(addprefix eco-units-,$(ECO_NAMES)): eco-units-%: build/eco/%/rtl/patched
	GATE_SIM="$(GATE_SIM)" python3 tests/units/run_units.py --rtl build/eco/$*/rtl

# the trial's own sign-off, with the base named for the frozen comparison
$(addprefix eco-signoff-,$(ECO_NAMES)): eco-signoff-%: eco-%
	signoff validate signoff/eco_$*.toml
	signoff run signoff/eco_$*.toml --only $(ECO_SIGNOFF_ITEMS) -j $(ECO_SIGNOFF_JOBS) -D base=$(ECO_BASE) \
	  --out build/signoff/eco_$*

# the derivation must refuse a trial that needs a spare kind the base lacks, a strap net with two drivers, and a
# load on a net that is already at the fanout limit
eco-test:
	@mkdir -p build/eco/test
	python3 flow/eco_patch.py --base-netlist tests/cases/eco_base.v --base-def tests/cases/eco_base.def \
	  --spares tests/cases/eco_spares.tsv --trial-netlist tests/cases/eco_trial_kind.v --work build/eco/test/kind \
	  --mapper "$(ECO_MAPPER)" --prover "$(ECO_PROVER)" \
	  --out build/eco/test/kind.json --expect-fail tests/cases/eco_trial_kind.expected
	python3 flow/eco_patch.py --base-netlist tests/cases/eco_base.v --base-def tests/cases/eco_base.def \
	  --spares tests/cases/eco_spares.tsv --trial-netlist tests/cases/eco_trial_strap.v --work build/eco/test/strap \
	  --mapper "$(ECO_MAPPER)" --prover "$(ECO_PROVER)" \
	  --out build/eco/test/strap.json --expect-fail tests/cases/eco_trial_strap.expected
	python3 flow/eco_patch.py --base-netlist tests/cases/eco_fanout_base.v --base-def tests/cases/eco_fanout_base.def \
	  --spares tests/cases/eco_spares.tsv --trial-netlist tests/cases/eco_trial_fanout.v --work build/eco/test/fanout \
	  --mapper "$(ECO_MAPPER)" --prover "$(ECO_PROVER)" \
	  --out build/eco/test/fanout.json --expect-fail tests/cases/eco_trial_fanout.expected
	python3 flow/eco_patch.py --base-netlist tests/cases/eco_buffer_base.v --base-def tests/cases/eco_buffer_base.def \
	  --spares tests/cases/eco_buffer_spares.tsv --trial-netlist tests/cases/eco_trial_buffer.v --work build/eco/test/buffer \
	  --mapper "$(ECO_MAPPER)" --prover "$(ECO_PROVER)" \
	  --out build/eco/test/buffer.json --expect-spare tests/cases/eco_trial_buffer.expected
