# Metal-only changes

# The change reads the release's final products in $(BUILD) as they stand and
# writes its own into $(ECO_BUILD). Make never remakes the release's products
# here, because a rebuild would not give the layout whose base layers are made.
.PHONY: metal-eco metal-eco-time metal-eco-timing metal-eco-sources metal-eco-synth metal-eco-compare

ECO ?= rev03
ECO_BUILD := $(BUILD)_$(ECO)
ECO_EDITS := eco/$(ECO).tcl
ECO_PATCHES := $(sort $(wildcard eco/$(ECO)_*.patch))
ECO_CPUS ?= 0-7
ECO_THREADS ?= 8
# Each session reports its time and peak memory at the end of its log.
ECO_OPENROAD := BUILD_DIR=$(BUILD) ECO_BUILD=$(ECO_BUILD) ECO_EDITS=$(ECO_EDITS) THREADS=$(ECO_THREADS) \
	/usr/bin/time -f 'metal_eco: session took %e s, peak memory %M kB' taskset -c $(ECO_CPUS) $(OPENROAD)
ECO_MODEL := model/qpd_model.py model/gen_cases.py
ECO_COPIES := $(RTL) tb/qpd_tb.sv scripts/four_state_tb.v tests/cases $(ECO_MODEL)
XOR_SCRIPT ?= scripts/gds_xor.py

define release_products
@for file in 6_final.odb 6_final.spef 6_final_spares.csv 6_final.gds; do \
	test -s $(BUILD)/$$file || { echo "metal_eco: $(BUILD)/$$file is missing"; exit 1; }; \
done
endef

metal-eco: $(ECO_BUILD)/6_final.gds metal-eco-timing
metal-eco-sources: $(ECO_BUILD)/design.json
metal-eco-synth: $(ECO_BUILD)/1_synth.v

# Copy the sources and apply the change's patches
# The bench runs from the project's root, so the testbench copy is pointed at
# the patched copies of the cases.
$(ECO_BUILD)/design.json: design.json $(ECO_PATCHES) $(RTL) tb/qpd_tb.sv scripts/four_state_tb.v $(ECO_MODEL)
	@mkdir -p $(ECO_BUILD)
	rm -rf $(ECO_BUILD)/rtl $(ECO_BUILD)/tb $(ECO_BUILD)/tests $(ECO_BUILD)/scripts $(ECO_BUILD)/model
	cp -r --parents $(ECO_COPIES) $(ECO_BUILD)/
	for patch in $(ECO_PATCHES); do \
		echo "metal_eco: applying $$patch"; \
		patch -p1 --no-backup-if-mismatch -d $(ECO_BUILD) < $$patch || exit 1; \
	done
# Write the change's vectors with its patched model
	python3 $(ECO_BUILD)/model/qpd_model.py --self-test > $(ECO_BUILD)/model_self_test.log \
		|| { tail -20 $(ECO_BUILD)/model_self_test.log; exit 1; }
	python3 $(ECO_BUILD)/model/gen_cases.py --out $(ECO_BUILD)/tests/cases
	sed -i 's|"tests/cases/|"$(ECO_BUILD)/tests/cases/|g' $(ECO_BUILD)/tb/qpd_tb.sv
	python3 -c 'import json, sys; \
		design = json.load(open("design.json")); \
		copy = lambda path: sys.argv[1] + "/" + path; \
		design["files"] = [copy(path) for path in design["files"]]; \
		design["bench"]["files"] = [copy(path) for path in design["bench"]["files"]]; \
		design["bench"]["data"] = [copy(path) for path in design["bench"]["data"]]; \
		design["model"] = copy(design["model"]); \
		json.dump(design, open(sys.argv[1] + "/design.json", "w"), indent=2)' $(ECO_BUILD)
	@echo "metal_eco: patched sources in $(ECO_BUILD)"

# Synthesize the patched RTL for equivalence
$(ECO_BUILD)/1_synth.v: $(ECO_BUILD)/design.json
	taskset -c $(ECO_CPUS) $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) \
		RTL="$(addprefix $(ECO_BUILD)/,$(RTL))" $(ECO_BUILD)/1_synth.v

# Reconnect, time in each mode and stop before routing
# Each mode has a session of its own, because the timer reads one set of
# constraints at a time.
ECO_MODES := func shift

metal-eco-time: $(ECO_EDITS) flow/metal_eco.tcl
	$(release_products)
	@mkdir -p $(ECO_BUILD)
	for mode in $(ECO_MODES); do \
		ECO_MODE=$$mode STOP_AFTER=time $(ECO_OPENROAD) flow/metal_eco.tcl 2>&1 \
			| tee $(ECO_BUILD)/metal_eco_time_$$mode.log | { grep -E '^(metal_eco|Error)|ERROR' || true; } || exit 1; \
	done

# Reconnect, time and write the edited database
$(ECO_BUILD)/6_eco_edit.odb: $(ECO_EDITS) flow/metal_eco.tcl flow/metal_eco_common.tcl flow/spares.tcl $(SETTINGS) $(SDC)
	$(release_products)
	@mkdir -p $(ECO_BUILD)
	$(ECO_OPENROAD) flow/metal_eco.tcl 2>&1 | tee $(ECO_BUILD)/metal_eco.log \
		| { grep -E '^(metal_eco|Error)|ERROR' || true; }
$(ECO_BUILD)/6_eco_edit.def $(ECO_BUILD)/6_eco_edit.tcl: $(ECO_BUILD)/6_eco_edit.odb

# Route the touched nets in a scratch session with every other net held
$(ECO_BUILD)/6_eco_wires.tcl: $(ECO_BUILD)/6_eco_edit.odb flow/metal_eco_route.tcl
	$(ECO_OPENROAD) flow/metal_eco_route.tcl 2>&1 | tee $(ECO_BUILD)/metal_eco_route.log \
		| { grep -E '^(metal_eco|Error)|ERROR|DRT-0195|DRT-0199|Completing 100%|violations|elapsed time' || true; }

# Splice the wiring into the edited database, check, extract and time
$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/6_eco_wires.tcl flow/metal_eco_write.tcl constraints/qpd_shift.sdc
	$(ECO_OPENROAD) flow/metal_eco_write.tcl 2>&1 | tee $(ECO_BUILD)/metal_eco_write.log \
		| { grep -E '^(metal_eco|Error)|ERROR' || true; }
# Time the whole change in each mode at SS and FF
metal-eco-timing: $(ECO_BUILD)/reports/metal_eco_timing_func.txt $(ECO_BUILD)/reports/metal_eco_timing_shift.txt
$(ECO_BUILD)/reports/metal_eco_timing_%.txt: $(ECO_BUILD)/6_final.odb flow/metal_eco_timing.tcl constraints/qpd_%.sdc
	MODE=$* $(ECO_OPENROAD) flow/metal_eco_timing.tcl 2>&1 | tee $(ECO_BUILD)/metal_eco_timing_$*.log \
		| { grep -E '^(metal_eco|Error)|ERROR' || true; }
	test -s $@
$(ECO_BUILD)/6_final.v $(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.spef $(ECO_BUILD)/6_final_spares.csv: $(ECO_BUILD)/6_final.odb

# Stream the change's GDS with the flow's own merge
# The inner make takes the change's database as it stands (-o), so the GDS is
# removed first to have it written again.
$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.odb
	rm -f $@
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) -o $(ECO_BUILD)/6_final.odb $@

# Compare the GDS with the release's
# Every layer up to and including M1, and V7 to M9, must match.
metal-eco-compare: $(ECO_BUILD)/6_final.gds
	taskset -c $(ECO_CPUS) $(PYTHON_EXE) $(XOR_SCRIPT) --reference $(BUILD)/6_final.gds --candidate $(ECO_BUILD)/6_final.gds \
		--report $(ECO_BUILD)/reports/metal_eco_xor.txt
