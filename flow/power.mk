PYTHON ?= python3
SIGNOFF_RUN ?= build/signoff/tambourin
POWER_DIR := build/power

# the power check's own corner; the libraries give only pin directions, clock pins and registers
POWER_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
POWER_LIBERTY := $(POWER_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(POWER_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
  $(POWER_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib

.PHONY: power-breakdown power-breakdown-test grid-currents grid-currents-test

# The layout's NETLIST is the synthesized one, so the breakdown sets its own default for this target
# alone. NETLIST given on the command line still applies.
power-breakdown: NETLIST = $(SIGNOFF_RUN)/layout/final.v
power-breakdown:
	$(PYTHON) flow/power_breakdown.py $(SIGNOFF_RUN) $(NETLIST) $(addprefix --liberty ,$(POWER_LIBERTY)) \
	  --out $(POWER_DIR)/breakdown.rst

# the breakdown must reject a run folder that it cannot account for
power-breakdown-test:
	$(PYTHON) flow/power_breakdown.py tests/cases/power_breakdown_bad tests/cases/power_breakdown_bad/layout/final.v \
	  $(addprefix --liberty ,$(POWER_LIBERTY)) --expect-fail tests/cases/power_breakdown_bad.expected

# strap, rail and via stack currents of the power grid from a run's instance power and its routed layout
DEF ?= build/layout/final.def

grid-currents:
	$(PYTHON) flow/grid_currents.py $(SIGNOFF_RUN) $(DEF)

# a run folder without report.json, with a power line that cannot be read and an instance outside the
# layout, and a layout with an unplaced component and no VSS straps
grid-currents-test:
	$(PYTHON) flow/grid_currents.py tests/cases/grid_currents_bad tests/cases/grid_currents_bad.def \
	  --expect-fail tests/cases/grid_currents_bad.expected
