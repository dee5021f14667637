# Metal-only changes

# The change reads the release's final products in $(BUILD) as they stand and
# writes its own into $(ECO_BUILD). Make never remakes the release's products
# here, because a rebuild would not give the layout whose base layers are made.
.PHONY: metal-eco metal-eco-time metal-eco-timing metal-eco-sources metal-eco-synth metal-eco-compare

# Name the change, as ECO=name with its edits in eco/name.tcl and its patches
# in eco/name_*.patch.
ECO ?=
ifneq ($(filter-out metal-eco-start,$(filter metal-eco%,$(MAKECMDGOALS))),)
ifeq ($(strip $(ECO)),)
$(error metal_eco: give the change as ECO=name, with eco/name.tcl and eco/name_*.patch)
endif
endif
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
# A round that finds a cut with its pad past its pin bars that place, and the
# next round routes again, three rounds at most.
$(ECO_BUILD)/6_eco_wires.tcl: $(ECO_BUILD)/6_eco_edit.odb flow/metal_eco_route.tcl
	rm -f $(ECO_BUILD)/6_eco_barred.tcl
	for round in 1 2 3; do \
		echo "metal_eco: route round $$round"; \
		$(ECO_OPENROAD) flow/metal_eco_route.tcl > $(ECO_BUILD)/metal_eco_route_$$round.log 2>&1 && \
			{ cp $(ECO_BUILD)/metal_eco_route_$$round.log $(ECO_BUILD)/metal_eco_route.log; break; }; \
		grep -E '^(metal_eco|Error)|ERROR' $(ECO_BUILD)/metal_eco_route_$$round.log | tail -n 5; \
		grep -q 'barred for the next round' $(ECO_BUILD)/metal_eco_route_$$round.log && [ $$round -lt 3 ] || exit 1; \
	done
	grep -E '^(metal_eco|Error)|ERROR|DRT-0195|DRT-0199|Completing 100%|violations|elapsed time' $(ECO_BUILD)/metal_eco_route.log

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

# Base release of the change
# The netlist hash is the one in R49's hand-off manifest, and the digest
# holds every layer of R49's GDS, so a rebuild can be compared with the
# release on a machine that has neither.
ECO_BASE_RELEASE := 1.6
ECO_BASE_COMMIT := 17518f5
ECO_BASE_NETLIST_SHA256 := a23780380b689f1ff646b8ea203ccc971856c3ab70a9f6478a80d840742cdd86
ECO_BASE_DIGEST := runs/r49_gds_digest.txt
ECO_REVISION = $(shell sed -n 's/^set revision \(0x[0-9a-fA-F]*\)$$/\1/p' $(ECO_EDITS))

.PHONY: metal-eco-start metal-eco-chains metal-eco-checks metal-eco-floorplan metal-eco-handoff

# Check that the rebuilt release is the release
metal-eco-start:
	@test -s $(BUILD)/6_final.v || { echo "metal_eco: $(BUILD)/6_final.v is missing"; exit 1; }
	@echo "$(ECO_BASE_NETLIST_SHA256)  $(BUILD)/6_final.v" | sha256sum --check --status \
		|| { echo "metal_eco: FAIL $(BUILD)/6_final.v has SHA-256 $$(sha256sum < $(BUILD)/6_final.v | cut -c1-64), release $(ECO_BASE_RELEASE) has $(ECO_BASE_NETLIST_SHA256)"; exit 1; }
	@echo "metal_eco: $(BUILD)/6_final.v has the SHA-256 of release $(ECO_BASE_RELEASE)"
	$(PYTHON_EXE) $(XOR_SCRIPT) --reference-digest $(ECO_BASE_DIGEST) --candidate $(BUILD)/6_final.gds --layers all \
		--report $(BUILD)/reports/metal_eco_start.txt

# Write the chain list traced from the change's netlist
# A spare flop that joins a chain lengthens it by one and inverts its output,
# so the stitcher's list of the release no longer holds.
metal-eco: $(ECO_BUILD)/reports/scan_chains_cts.txt
metal-eco-chains: $(ECO_BUILD)/reports/scan_chains_cts.txt
$(ECO_BUILD)/reports/scan_chains_cts.txt: $(ECO_BUILD)/6_final.v scripts/scan_chains.py $(BUILD)/reports/scan_chains_cts.txt
	python3 scripts/scan_chains.py $< --reference $(BUILD)/reports/scan_chains_cts.txt --output $@.partial
	mv $@.partial $@

# Stamp the sources of the change once its GDS is written
# The hand-off holds the checkout to this stamp, as it does to the stage
# stamps of a release.
ECO_SOURCES := $(ECO_EDITS) $(ECO_PATCHES) flow/metal_eco.tcl flow/spares.tcl $(SETTINGS) $(SDC) \
	design.json $(RTL) tb/qpd_tb.sv scripts/four_state_tb.v scripts/scan_chains.py
metal-eco: $(ECO_BUILD)/metal_eco.hash
$(ECO_BUILD)/metal_eco.hash: $(ECO_BUILD)/6_final.gds $(ECO_BUILD)/reports/scan_chains_cts.txt
	$(call stamp,$(ECO_SOURCES) $$(git ls-files tests/cases) $(BUILD)/6_final.v $(BUILD)/6_final.odb)
	@touch $@

# Run the project's own checks on the change
# The change's products are judged as they stand (-o), with its patched
# benches. Every check runs, and the target fails if any failed.
define change_products
@for file in 1_synth.v 6_final.odb 6_final.v 6_final.def 6_final.spef 6_final_spares.csv \
		scripts/four_state_tb.v tb/qpd_tb.sv; do \
	test -s $(ECO_BUILD)/$$file || { echo "metal_eco: $(ECO_BUILD)/$$file is missing"; exit 1; }; \
done
endef

ECO_CHECK_MAKE := $(MAKE) --no-print-directory -k BUILD=$(ECO_BUILD) -o $(ECO_BUILD)/6_final.odb \
	FOUR_STATE_BENCH=$(ECO_BUILD)/scripts/four_state_tb.v POWER_BENCH=$(ECO_BUILD)/tb/qpd_tb.sv

metal-eco-checks:
	$(change_products)
	rm -f $(ECO_BUILD)/reports/6_scan_timing_*.txt $(ECO_BUILD)/reports/clock_tree.rpt
	@status=0; \
	$(MAKE) --no-print-directory -o $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/reports/scan_chains_cts.txt || status=1; \
	for check in four-state check-vt check-gating power scan-shift scan-timing clock-tree; do \
		echo "metal_eco: $$check on $(ECO_BUILD)"; \
		$(ECO_CHECK_MAKE) $$check || { status=1; echo "metal_eco: $$check FAILED on $(ECO_BUILD)"; }; \
	done; \
	echo "metal_eco: hand mutants of the change on $(ECO_BUILD)"; \
	$(MAKE) --no-print-directory -o $(ECO_BUILD)/design.json metal-eco-mutants ECO=$(ECO) || { status=1; echo "metal_eco: hand mutants FAILED on $(ECO_BUILD)"; }; \
	echo "metal_eco: floorplan and scan check on $(ECO_BUILD)"; \
	$(MAKE) --no-print-directory metal-eco-floorplan ECO=$(ECO) || { status=1; echo "metal_eco: floorplan and scan check FAILED on $(ECO_BUILD)"; }; \
	if [ $$status -ne 0 ]; then echo "metal_eco: FAIL own checks of $(ECO)"; else echo "metal_eco: PASS own checks of $(ECO)"; fi; \
	exit $$status

# Hand mutants of the change's own logic on its bench
# The command's mutant draw may place none in the change's logic, so the
# mutants listed in eco/name_mutants.txt are run on the patched RTL.
.PHONY: metal-eco-mutants
metal-eco-mutants: $(ECO_BUILD)/design.json eco/$(ECO)_mutants.txt scripts/change_mutants.py
	@mkdir -p $(ECO_BUILD)/reports
	python3 scripts/change_mutants.py --design $(ECO_BUILD)/design.json --mutants eco/$(ECO)_mutants.txt \
		--macros $(sort $(wildcard macros/*.v)) --work $(ECO_BUILD)/mutants \
		--report $(ECO_BUILD)/reports/change_mutants.txt --cpus $(ECO_CPUS)

# Floorplan and scan check of the change's layout
# The utilization is that of the change's synthesis, and the chains and
# spares are the change's own.
metal-eco-floorplan:
	$(change_products)
	python3 scripts/check_floorplan.py --def $(ECO_BUILD)/6_final.def --netlist $(ECO_BUILD)/1_synth.v \
		--chains $(ECO_BUILD)/reports/scan_chains_cts.txt --spares $(ECO_BUILD)/6_final_spares.csv

# Hand off the change
# The change's stamp and the release's stage stamps must match the
# checkout, and the manifest names the base release and the revision.
metal-eco-handoff:
	$(change_products)
	@test -s $(ECO_BUILD)/metal_eco.hash || { echo "metal_eco: $(ECO_BUILD)/metal_eco.hash is missing, run make metal-eco"; exit 1; }
	@test -n "$(ECO_REVISION)" || { echo "metal_eco: $(ECO_EDITS) sets no revision"; exit 1; }
	$(MAKE) --no-print-directory handoff BUILD=$(ECO_BUILD) RUN=$(RUN) \
		HANDOFF_STAMP_FILES="$(foreach stage,$(HANDOFF_STAMPS),$(BUILD)/$(stage).hash) $(ECO_BUILD)/metal_eco.hash" \
		HANDOFF_BASE="release $(ECO_BASE_RELEASE), commit $(ECO_BASE_COMMIT)" \
		HANDOFF_REVISION="$(ECO_REVISION)" HANDOFF_SPARES_BASE=$(BUILD)/6_final_spares.csv

# Picture of the change: used spares in red, the touched nets' wiring by layer
.PHONY: metal-eco-image
metal-eco-image: $(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_eco_edit.tcl
	@mkdir -p $(ECO_BUILD)/reports
	klayout -zz -r flow/change_image.py -rd layout_def=$(ECO_BUILD)/6_final.def -rd edits=$(ECO_BUILD)/6_eco_edit.tcl \
		-rd image=$(ECO_BUILD)/reports/change.png
