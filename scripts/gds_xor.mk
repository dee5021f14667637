# GDS XOR against a release layout

.PHONY: gds-xor gds-xor-test

GDS_XOR_REFERENCE ?=
GDS_XOR_CANDIDATE ?= $(BUILD)/6_final.gds
GDS_XOR_LAYERS ?= base
GDS_XOR_REPORT ?= $(BUILD)/reports/gds_xor_$(GDS_XOR_LAYERS).txt
GDS_XOR_TIMEOUT ?= 3600

# Hold the check to two threads
# An empty GDS_XOR_CPUS leaves the affinity as it is.
GDS_XOR_CPUS ?=
GDS_XOR_PIN := $(if $(GDS_XOR_CPUS),taskset -c $(GDS_XOR_CPUS))

# XOR the candidate against the release GDS
# The check compares the files as they stand, so build the candidate first
# with make gds. A time-out fails like a difference.
gds-xor:
	@test -n "$(GDS_XOR_REFERENCE)" || { echo "gds-xor: set GDS_XOR_REFERENCE to the release GDS"; exit 1; }
	timeout $(GDS_XOR_TIMEOUT) $(GDS_XOR_PIN) $(PYTHON_EXE) scripts/gds_xor.py --threads 2 \
		--reference $(GDS_XOR_REFERENCE) --candidate $(GDS_XOR_CANDIDATE) \
		--layers $(GDS_XOR_LAYERS) --report $(GDS_XOR_REPORT) \
		|| { status=$$?; test $$status -ne 124 || echo "gds-xor: FAIL no result within $(GDS_XOR_TIMEOUT) s"; exit 1; }

# Run the check on small layouts made from the kit's cells
# The bad inputs (a cell moved by one site, an M1 shape added) must fail.
GDS_XOR_TEST_WORK ?= $(TMPDIR)/qpd_gds_xor_test
gds-xor-test:
	timeout 300 $(GDS_XOR_PIN) $(PYTHON_EXE) scripts/gds_xor_test.py --work $(GDS_XOR_TEST_WORK) \
		--cells $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds
