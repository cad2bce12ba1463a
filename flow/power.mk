PYTHON ?= python3
SIGNOFF_RUN ?= build/signoff/tambourin
POWER_DIR := build/power

# the power check's own corner; the libraries give only pin directions, clock pins and registers
POWER_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
POWER_LIBERTY := $(POWER_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(POWER_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
  $(POWER_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib

.PHONY: power-breakdown power-breakdown-test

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
