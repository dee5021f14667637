# Project sign-off checks

FINAL_NETLIST ?= $(BUILD)/6_final.v
FINAL_SPEF ?= $(BUILD)/6_final.spef
SYNTH_NETLIST ?= $(BUILD)/1_synth.v
SPARE_LIST ?= $(BUILD)/6_final_spares.csv
FOUR_STATE_BENCH ?= scripts/four_state_tb.v
POWER_BENCH ?= tb/qpd_tb.sv
CHECKS := $(BUILD)/checks

.PHONY: own-checks four-state check-vt check-gating power
own-checks: four-state check-vt check-gating power

# Control outputs known after reset, on the synthesized and final netlists
four-state:
	@mkdir -p $(CHECKS)
	python3 scripts/four_state.py --bench $(FOUR_STATE_BENCH) --work $(CHECKS)/four_state_synth $(SYNTH_NETLIST)
	python3 scripts/four_state.py --bench $(FOUR_STATE_BENCH) --spares $(SPARE_LIST) \
		--work $(CHECKS)/four_state_final $(FINAL_NETLIST)

# SLVT share
check-vt:
	python3 scripts/check_vt.py $(FINAL_NETLIST)

# Flops behind clock gates, spares of the list left out
check-gating:
	python3 scripts/check_gating.py --spares $(SPARE_LIST) $(FINAL_NETLIST)

# Workload power at TT from gate-level activity
power:
	@mkdir -p $(CHECKS)
	python3 scripts/power.py --work $(CHECKS)/power --spef $(FINAL_SPEF) --spares $(SPARE_LIST) \
		--bench $(POWER_BENCH) $(FINAL_NETLIST)

# Clock-tree figures and picture of the final layout
.PHONY: clock-tree
clock-tree: $(BUILD)/6_final.odb
	@mkdir -p $(BUILD)/reports
	DB=$(BUILD)/6_final.odb OUT=$(BUILD)/reports/clock_tree.rpt SPEF_SS=$(FINAL_SPEF) SPEF_FF=$(FINAL_SPEF) \
		$(OPENROAD) scripts/clock_tree.tcl > $(BUILD)/reports/clock_tree.log 2>&1 || { tail -20 $(BUILD)/reports/clock_tree.log; exit 1; }
	klayout -zz -r flow/tree_image.py -rd tree=$(BUILD)/reports/clock_tree.tree -rd layout_def=$(BUILD)/6_final.def \
		-rd image=$(BUILD)/reports/clock_tree.png
	@cat $(BUILD)/reports/clock_tree.rpt

# Hand mutants of the DONE logic on the bench
# The command's mutant draw places none in it, so each mutant of the list is
# built and run with every test of the bench.
.PHONY: done-mutants
DONE_MUTANTS_CPUS ?= 0-7
done-mutants:
	@mkdir -p $(BUILD)/reports
	python3 scripts/change_mutants.py --design design.json --mutants tests/done_mutants.txt \
		--macros $(sort $(wildcard macros/*.v)) --work $(CHECKS)/done_mutants \
		--report $(BUILD)/reports/done_mutants.txt --cpus $(DONE_MUTANTS_CPUS)
