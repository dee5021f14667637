# Project sign-off checks

FINAL_NETLIST ?= $(BUILD)/6_final.v
FINAL_SPEF ?= $(BUILD)/6_final.spef
CHECKS := $(BUILD)/checks

.PHONY: own-checks four-state check-vt check-gating power
own-checks: four-state check-vt check-gating power

# Control outputs known after reset, on the synthesized and final netlists
four-state:
	@mkdir -p $(CHECKS)
	python3 scripts/four_state.py --work $(CHECKS)/four_state_synth $(BUILD)/1_synth.v
	python3 scripts/four_state.py --work $(CHECKS)/four_state_final $(FINAL_NETLIST)

# SLVT share
check-vt:
	python3 scripts/check_vt.py $(FINAL_NETLIST)

# Flops behind clock gates
check-gating:
	python3 scripts/check_gating.py $(FINAL_NETLIST)

# Workload power at TT from gate-level activity
power:
	@mkdir -p $(CHECKS)
	python3 scripts/power.py --work $(CHECKS)/power --spef $(FINAL_SPEF) $(FINAL_NETLIST)
