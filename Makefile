# Belinda-QPD implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp

LANES ?= 2
BUILD ?= build/qpd$(if $(filter-out 2,$(LANES)),_lanes$(LANES))
export BUILD_DIR := $(BUILD)
export LANES

# RTL sources, from design.json once it exists
RTL ?= $(shell test -f design.json && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ifeq ($(strip $(RTL)),)
RTL := rtl/qpd_pkg.sv $(filter-out rtl/qpd_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif
export RTL_FILES := $(RTL)

YOSYS := yosys
OPENROAD := openroad -no_init -no_splash -exit
SETTINGS := flow/settings.tcl
# The flow reads the functional constraints only; sign-off reads both modes.
SDC := constraints/qpd_func.sdc

.PHONY: all synth floorplan pdn scan place stitch cts grt route final views gds check clean FORCE
all: gds views

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_1_floorplan.odb
pdn: $(BUILD)/2_2_pdn.odb
scan: $(BUILD)/2_3_scan.odb
place: $(BUILD)/3_place.odb
stitch: $(BUILD)/3_2_stitch.odb
cts: $(BUILD)/4_cts.odb
grt: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_2_route.odb
final: $(BUILD)/6_final.odb
views: $(BUILD)/qpd_ss.lib $(BUILD)/qpd_ff.lib
gds: $(BUILD)/6_final.gds

# Content stamps
# A stage reruns when the content of its inputs changes, not their dates. Each
# stamp holds the hashes of the stage's inputs and settings, and it is
# rewritten only when they differ from the last run.
define stamp
@mkdir -p $(dir $@)
@{ printf '%s\n' $(2); sha256sum $(1); } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

$(BUILD)/synth.hash: FORCE
	$(call stamp,flow/synth.tcl $(SETTINGS) $(RTL),LANES=$(LANES))
$(BUILD)/floorplan.hash: $(BUILD)/1_synth.v FORCE
	$(call stamp,flow/floorplan.tcl $(SETTINGS) $<)
$(BUILD)/pdn.hash: $(BUILD)/2_1_floorplan.odb FORCE
	$(call stamp,flow/pdn.tcl $(SETTINGS) $<)
$(BUILD)/scan.hash: $(BUILD)/2_2_pdn.odb FORCE
	$(call stamp,flow/scan.tcl $(SETTINGS) $<)
$(BUILD)/place.hash: $(BUILD)/2_3_scan.odb FORCE
	$(call stamp,flow/place.tcl flow/split_gates.tcl flow/spares.tcl $(SETTINGS) $(SDC) $<)
$(BUILD)/stitch.hash: $(BUILD)/3_place.odb FORCE
	$(call stamp,flow/stitch.tcl flow/spares.tcl $(SETTINGS) $<)
$(BUILD)/cts.hash: $(BUILD)/3_2_stitch.odb FORCE
	$(call stamp,flow/cts.tcl flow/leaf_level.tcl flow/leaf_balance.tcl flow/port_skew.tcl flow/restitch.tcl flow/spares.tcl $(SETTINGS) $(SDC) $<)
$(BUILD)/grt.hash: $(BUILD)/4_cts.odb FORCE
	$(call stamp,flow/route.tcl flow/spares.tcl $(SETTINGS) $(SDC) $<)
$(BUILD)/route.hash: $(BUILD)/5_1_grt.odb FORCE
	$(call stamp,flow/detail_route.tcl flow/spares.tcl $(SETTINGS) $<)
$(BUILD)/extract.hash: $(BUILD)/5_2_route.odb FORCE
	$(call stamp,flow/extract.tcl $(SETTINGS) $<)
$(BUILD)/eco.hash: $(BUILD)/5_2_route.spef FORCE
	$(call stamp,flow/eco.tcl flow/eco_sites.txt flow/spares.tcl $(SETTINGS) $(SDC) $(BUILD)/5_2_route.odb $<)
$(BUILD)/final.hash: $(BUILD)/5_3_eco.odb FORCE
	$(call stamp,flow/final.tcl flow/spares.tcl $(SETTINGS) $(SDC) $<)

# Stages
$(BUILD)/1_synth.v: $(BUILD)/synth.hash
	$(YOSYS) -c flow/synth.tcl > $(BUILD)/1_synth.log 2>&1 || { tail -20 $(BUILD)/1_synth.log; exit 1; }
	@awk '/^=== qpd_top ===/ {found = 1} found && / cells$$/ {print "synth: LANES=$(LANES), " $$1 " cells"; exit}' $(BUILD)/1_synth.stat

$(BUILD)/2_1_floorplan.odb: $(BUILD)/floorplan.hash
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD)/2_1_floorplan.log | { grep -E '^(floorplan|Error)|ERROR' || true; }

$(BUILD)/2_2_pdn.odb: $(BUILD)/pdn.hash
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(BUILD)/2_2_pdn.log | { grep -E '^(pdn|Error)|ERROR' || true; }

$(BUILD)/2_3_scan.odb: $(BUILD)/scan.hash
	$(OPENROAD) flow/scan.tcl 2>&1 | tee $(BUILD)/2_3_scan.log | { grep -E '^(scan|Error)|ERROR' || true; }

$(BUILD)/3_place.odb: $(BUILD)/place.hash
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD)/3_place.log | { grep -E '^(place|Error)|ERROR' || true; }
	klayout -zz -r flow/layout_image.py -rd layout_def=$(BUILD)/3_place.def -rd image=$(BUILD)/reports/3_place.png

$(BUILD)/3_2_stitch.odb: $(BUILD)/stitch.hash
	$(OPENROAD) flow/stitch.tcl 2>&1 | tee $(BUILD)/3_2_stitch.log | { grep -E '^(stitch|Error)|ERROR' || true; }

$(BUILD)/4_cts.odb: $(BUILD)/cts.hash
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(BUILD)/4_cts.log | { grep -E '^(cts|Error)|ERROR' || true; }

$(BUILD)/5_1_grt.odb: $(BUILD)/grt.hash
	$(OPENROAD) flow/route.tcl 2>&1 | tee $(BUILD)/5_1_grt.log | { grep -E '^(route|Error)|ERROR' || true; }

$(BUILD)/5_2_route.odb: $(BUILD)/route.hash
	$(OPENROAD) flow/detail_route.tcl 2>&1 | tee $(BUILD)/5_2_route.log | { grep -E '^(route|Error)|ERROR' || true; }

$(BUILD)/5_2_route.spef: $(BUILD)/extract.hash
	$(OPENROAD) flow/extract.tcl 2>&1 | tee $(BUILD)/5_2_extract.log | { grep -E '^(extract|Error)|ERROR' || true; }

# ECO on the routed database: hold, slew and setup mending, then a full
# detailed route from the kept guides
$(BUILD)/5_3_eco.odb: $(BUILD)/eco.hash
	$(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD)/5_3_eco.log | { grep -E '^(eco|Error)|ERROR' || true; }

$(BUILD)/6_final.odb: $(BUILD)/final.hash
	$(OPENROAD) flow/final.tcl 2>&1 | tee $(BUILD)/6_final.log | { grep -E '^(final|Error)|ERROR' || true; }
	klayout -zz -r flow/layout_image.py -rd layout_def=$(BUILD)/6_final.def -rd image=$(BUILD)/reports/6_final.png -rd by_unit=1
$(BUILD)/6_final.v $(BUILD)/6_final.def $(BUILD)/6_final.spef $(BUILD)/6_final.lef $(BUILD)/6_final.sdc: $(BUILD)/6_final.odb

.PHONY: eco
eco: $(BUILD)/5_3_eco.odb

# Timing views, one corner a session
$(BUILD)/qpd_%.lib: $(BUILD)/6_final.odb
	CORNER=$* $(OPENROAD) flow/views.tcl 2>&1 | tee $(BUILD)/views_$*.log | { grep -E '^(views|Error)|ERROR' || true; }

# GDS from the final DEF and the kit's cell layouts
# The fakeram macros ship no layout, so their cells stay empty in the GDS.
PYTHON_EXE ?= python3
KIT := $(FLOW_HOME)/platforms/asap7
$(BUILD)/6_final.gds: $(BUILD)/6_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
		--output $(BUILD)/klayout.lyt --reference-dir $(BUILD) \
		--lef-files $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
		$(KIT)/lef/fakeram7_64x256.lef $(KIT)/lef/fakeram_256x64.lef $(KIT)/lef/fakeregfile_128x64.lef
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=qpd_top -rd in_def=$(BUILD)/6_final.def \
		-rd in_files='$(KIT)/gds/asap7sc7p5t_28_L_220121a.gds' -rd seal_file= -rd layer_map= \
		-rd tech_file=$(BUILD)/klayout.lyt -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py \
		> $(BUILD)/6_final_gds.log 2>&1 || { tail -20 $(BUILD)/6_final_gds.log; exit 1; }
	@echo "gds: $@ written"

# Floorplan and scan targets on the placed and stitched design
check: $(BUILD)/3_2_stitch.odb
	python3 scripts/check_floorplan.py --def $(BUILD)/3_2_stitch.def --netlist $(BUILD)/1_synth.v

include scripts/scan.mk
include scripts/checks.mk
include scripts/handoff.mk
include scripts/gds_xor.mk
include scripts/metal_eco.mk

# Scan timing of the final layout in both modes at FF and TT
# Every register and lockup latch must be clocked and every chain step timed
# in shift mode. The reports give each chain step's hold and setup by class.
.PHONY: scan-timing
SCAN_TIMING := $(foreach mode,shift func,$(foreach corner,ff tt,$(BUILD)/reports/6_scan_timing_$(mode)_$(corner).txt))
scan-timing: $(SCAN_TIMING)
$(BUILD)/reports/6_scan_timing_%.txt: $(BUILD)/6_final.odb scripts/scan_timing.tcl constraints/qpd_func.sdc constraints/qpd_shift.sdc
	@mkdir -p $(dir $@)
	DB=$(BUILD)/6_final.odb SPEF=$(BUILD)/6_final.spef MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
		OUT=$@.partial THREADS=2 $(OPENROAD) scripts/scan_timing.tcl > $(BUILD)/scan_timing_$*.log 2>&1 \
		|| { tail -5 $(BUILD)/scan_timing_$*.log; rm -f $@.partial; exit 1; }
	@grep '^scan_timing' $(BUILD)/scan_timing_$*.log
	mv $@.partial $@

# Test vectors from the reference model (generated, committed)
.PHONY: cases model function early ci signoff own-checks
cases:
	python3 model/gen_cases.py

# Reference model self-test and the band schedule proof
model:
	python3 model/qpd_model.py --self-test
	python3 model/band_schedule.py --jobs 4

# Bench, mutants and coverage on the RTL
SIGNOFF_FUNCTION ?= lock,design,bench,mutants,coverage
function:
	signoff run signoff/qpd.toml --only $(SIGNOFF_FUNCTION) -j 4 --out build/signoff/function

# Constraints and taps on the placed, stitched database
early: $(BUILD)/3_2_stitch.odb
	signoff run signoff/qpd.toml --early $(BUILD)/3_2_stitch.odb -j 4 --out build/signoff/early

# Continuous integration: the README's test command
# Run it as make -j3 ci, so that the RTL checks run beside the flow.
ci: model function early check gds-xor-test

# Full sign-off from a clean checkout: the design to GDS, the command, and
# the project's own checks
# The command and the own checks run side by side. Every part runs, and the
# target fails if any part failed.
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_ARGS ?=
signoff: gds views
	status=0; \
	signoff run signoff/qpd.toml -j 8 --out build/signoff/qpd $(SIGNOFF_ARGS) > build/signoff_qpd.log 2>&1 & command=$$!; \
	$(MAKE) -k own-checks scan-shift check clock-tree scan-timing || status=1; \
	wait $$command || status=1; \
	cat build/signoff_qpd.log; \
	exit $$status

clean:
	rm -rf $(BUILD)
