RTL := $(wildcard rtl/*.sv)
FUNC_SDC := $(wildcard constraints/func/*.sdc)
SHIFT_SDC := $(wildcard constraints/shift/*.sdc)
CAPTURE_SDC := $(wildcard constraints/capture/*.sdc)
SIGNOFF_CONFIG := signoff/tambourin.toml

.PHONY: all synth early validate signoff units function ci check-macro-inputs check-reset-flags drc-extra

all: synth

comma := ,
empty :=
space := $(empty) $(empty)

include tools/tools.mk
-include flow/layout.mk
-include flow/views.mk
-include flow/correlation.mk
-include flow/power.mk
include flow/metal_eco.mk
include tests/checks.mk
include tests/power/power.mk
include tests/mutants/mutants.mk

synth: $(SYNTH_NETLIST)

validate:
	signoff validate $(SIGNOFF_CONFIG)

# constraints against the synthesized netlist, as CI runs them before layout
early: $(SYNTH_NETLIST) validate
	signoff run $(SIGNOFF_CONFIG) --early $(SYNTH_NETLIST) --out $(SYNTH_DIR)/early

# the release sign-off, then the project's own checks of what it does not measure
SIGNOFF_JOBS ?= 8

signoff: $(SYNTH_NETLIST) build/layout/final.def build/layout/final.gds
	signoff run $(SIGNOFF_CONFIG) --release -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)
	$(MAKE) check_clocks check_clocks_test check-floorplan check_floorplan_test check_routed views check_views \
	  check_views_test compare_spef compare_spef_test model-correlation-test check-macro-inputs check-reset-flags scan-shift \
	  x-after-reset bench-assertions equivalence bench-saturation SATURATION_BENCH=build/signoff/tambourin/bench/obj/bench

# DRC with the kit's extra rules on the built layout, which a release of this size leaves out; the
# configuration is the sign-off one with the extra rules switched on, written into the build folder
build/signoff/extra_rules.toml: $(SIGNOFF_CONFIG)
	@mkdir -p $(@D)
	{ echo 'name = "tambourin"'; sed 's/^extra_rules = false$$/extra_rules = true/' $(SIGNOFF_CONFIG); } > $@
	@grep -qx 'extra_rules = true' $@ || { echo "extra rules: no extra_rules line to switch in $(SIGNOFF_CONFIG)"; rm -f $@; exit 1; }

drc-extra: build/signoff/extra_rules.toml build/layout/final.def build/layout/final.gds
	signoff run build/signoff/extra_rules.toml --only drc -j $(SIGNOFF_JOBS) --out build/signoff/drc_extra

# unit testbenches in the four-state simulator
units:
	GATE_SIM="$(GATE_SIM)" python3 tests/units/run_units.py

# testbench, coverage, mutants, design description and locked limits as the sign-off command judges them
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/function

# every check that CI runs, with a count of passes and failures at the end
ci:
	python3 tests/run_ci.py

# no asynchronous reset may move a macro input inside its setup window, and the check must catch one that does
check-macro-inputs: $(EQ_NETLIST)
	python3 flow/check_macro_inputs.py $(EQ_NETLIST)
	python3 flow/check_macro_inputs.py --expect-fail tests/cases/macro_inputs_bad.v

# a register that another domain's reset sets or clears feeds one synchronizer only, registers without reset take no
# capture that their own domain's reset can split (doc/specification.rst, Reset), and the check must catch bad cases
check-reset-flags:
	python3 flow/check_reset_flags.py --top reset_flags_bad --expect-fail tests/cases/reset_flags_bad.expected \
	  tests/cases/reset_flags_bad.sv rtl/reset_sync.sv rtl/sync_cell.sv
	python3 flow/check_reset_flags.py --top kept_registers_bad --kept sclk_rst_n:count,stored,held \
	  --expect-fail tests/cases/kept_registers_bad.expected tests/cases/kept_registers_bad.sv rtl/reset_sync.sv
	python3 flow/check_reset_flags.py --top core_kept_bad --kept cclk_rst_n:pins_address,held_pointer \
	  --macro-pins cclk_rst_n:u_macro=A_MEN+A_WEN+A_ADDR --offered cclk_rst_n:answer_bad=offer_bad,answer_good=offer_good \
	  --classed core:cclk_rst_n --class decision:step --class decision:wide_decision --class staged:staged_word \
	  --class decision:enable_pin --expect-fail tests/cases/core_kept_bad.expected tests/cases/core_kept_bad.sv rtl/reset_sync.sv
	python3 flow/check_reset_flags.py
