# Hand-off views

.PHONY: handoff handoff-check

HANDOFF := $(BUILD)/handoff
HANDOFF_STAGE := $(BUILD)/handoff.partial
RUN ?= unnamed

# Hold every session to two CPUs
# views.tcl takes the flow's thread count from the settings, so the sessions
# are pinned to two CPUs as well as asked for two threads.
HANDOFF_CPUS ?= 0-1
HANDOFF_THREADS := 2
HANDOFF_OPENROAD := taskset -c $(HANDOFF_CPUS) $(OPENROAD)

# Files of the hand-off and their content
define HANDOFF_CONTENTS
6_final.gds|layout, with the kit's cell layouts and empty fakeram cells
6_final.lef|abstract, signal pins on M4 and M5, supply straps on M8 and M9
6_final.v|netlist without supply pins
6_final.spef|parasitics extracted from the routed layout
qpd_ss.lib|timing model at SS, func mode, no driving cell on the inputs
qpd_ff.lib|timing model at FF, func mode, no driving cell on the inputs
qpd_func_ss.sdc|func mode constraints, port delays resolved at SS
qpd_func_tt.sdc|func mode constraints, port delays resolved at TT
qpd_func_ff.sdc|func mode constraints, port delays resolved at FF
qpd_shift_ss.sdc|shift mode constraints, port delays resolved at SS
qpd_shift_tt.sdc|shift mode constraints, port delays resolved at TT
qpd_shift_ff.sdc|shift mode constraints, port delays resolved at FF
6_final_spares.csv|spare cells: instance, cell, location in um and orientation
endef
export HANDOFF_CONTENTS

# Run one session into its log, and stop on a non-zero exit or an error line
define handoff_session
@echo "handoff: $(2)"
$(1) > $(BUILD)/handoff_$(3).log 2>&1 || { tail -20 $(BUILD)/handoff_$(3).log; echo "handoff: $(2) failed, see $(BUILD)/handoff_$(3).log"; exit 1; }
@if grep -E '^(\[ERROR|Error)' $(BUILD)/handoff_$(3).log; then echo "handoff: $(2) reported errors, see $(BUILD)/handoff_$(3).log"; exit 1; fi
endef

# Write the stand-alone constraints of one mode at one corner
define handoff_sdc
$(call handoff_session,BUILD_DIR=$(BUILD) MODE=$(1) CORNER=$(2) HANDOFF_SDC=$(HANDOFF_STAGE)/qpd_$(1)_$(2).sdc THREADS=$(HANDOFF_THREADS) $(HANDOFF_OPENROAD) flow/handoff_sdc.tcl,$(1) constraints at $(3),sdc_$(1)_$(2))
endef

# Stages whose stamps name the sources of the final database
# A metal-only change gives the release's stage stamps and its own.
HANDOFF_STAMPS := synth floorplan pdn scan place stitch cts grt route extract eco final
HANDOFF_STAMP_FILES ?= $(foreach stage,$(HANDOFF_STAMPS),$(BUILD)/$(stage).hash)

# Release that this checkout builds
RELEASE := 1.6

# Base release and revision of a metal-only change, empty for a release
HANDOFF_BASE ?=
HANDOFF_REVISION ?=
HANDOFF_SPARES_BASE ?=

# Revision of a release, read from the register port's eight revision ties
RTL_REVISION := $(shell awk '/^ *TIE(HI|LO)x1_ASAP7_75t_L u_rev_tie_[0-7] / { \
	bit = substr($$2, 11, 1); ties++; if ($$1 ~ /^TIEHI/) value += 2 ^ bit } \
	END { if (ties == 8) printf "0x%02X", value }' rtl/reg_port.sv)

# Columns of the final stage's spare cell list
SPARES_HEADER := instance,cell,x_um,y_um,orientation

# An existing final database is handed off as it stands. Without one, the
# flow builds it first.
handoff: $(if $(wildcard $(BUILD)/6_final.odb),,gds)
	@echo "handoff: $(BUILD), run $(RUN)"
	@for file in 6_final.odb 6_final.gds 6_final.v 6_final.spef; do \
		test -s $(BUILD)/$$file || { echo "handoff: $(BUILD)/$$file is missing or empty"; exit 1; }; \
	done
	@test -n "$(HANDOFF_REVISION)$(RTL_REVISION)" || { echo "handoff: the eight revision ties of rtl/reg_port.sv cannot be read"; exit 1; }

# Check the build's sources against the checkout
# The manifest names the checkout's commit, so every committed file that a
# stage stamp hashes must have the same content here. The numbered stage
# inputs in the stamps are build products and are not in the commit.
	@sources=0; \
	for stamp in $(HANDOFF_STAMP_FILES); do \
		test -s $$stamp || { echo "handoff: $$stamp is missing"; exit 1; }; \
		while IFS= read -r line; do \
			if [[ -z $$line ]]; then \
				continue; \
			elif [[ $$line =~ ^([A-Z_]+)=(.*)$$ ]]; then \
				name=$${BASH_REMATCH[1]}; \
				[[ $${!name-} == "$${BASH_REMATCH[2]}" ]] || { echo "handoff: $$stamp has $$line, here $$name=$${!name-}"; exit 1; }; \
			elif [[ $$line =~ ^[0-9a-f]{64}\ \ (.+)$$ ]]; then \
				path=$${BASH_REMATCH[1]}; \
				if git ls-files --error-unmatch -- "$$path" > /dev/null 2>&1; then \
					sha256sum --check --status <<< "$$line" || { echo "handoff: $$path differs from the file that $$stamp hashes"; exit 1; }; \
					sources=$$((sources + 1)); \
				elif [[ $$(basename "$$path") != [1-6]_* ]]; then \
					echo "handoff: $$path, hashed in $$stamp, is not in the commit"; exit 1; \
				fi; \
			else \
				echo "handoff: cannot read '$$line' in $$stamp"; exit 1; \
			fi; \
		done < $$stamp; \
	done; \
	echo "handoff: $$sources hashes of committed files in the stamps $(notdir $(HANDOFF_STAMP_FILES)) match the checkout"

# Check the spare cell list
	@spares=$(BUILD)/6_final_spares.csv; \
	test -f $$spares || { echo "handoff: $$spares is missing"; exit 1; }; \
	awk -F, -v header=$(SPARES_HEADER) ' \
		NR == 1 { if ($$0 != header) { print "handoff: " FILENAME " does not begin with " header; failed = 1; exit 1 } next } \
		NF != 5 || $$3 !~ /^-?[0-9.]+$$/ || $$4 !~ /^-?[0-9.]+$$/ { print "handoff: cannot read line " NR " of " FILENAME; failed = 1; exit 1 } \
		{ count++ } \
		END { if (failed) exit 1; if (count == 0) { print "handoff: " FILENAME " lists no spare cell"; exit 1 } print "handoff: " count " spare cells in " FILENAME }' $$spares

# Name the spares that a change used and freed
# A used spare must be off the list and in the netlist with a connection.
	@if [ -n "$(HANDOFF_SPARES_BASE)" ]; then \
		test -s $(HANDOFF_SPARES_BASE) || { echo "handoff: $(HANDOFF_SPARES_BASE) is missing"; exit 1; }; \
		used=$$(comm -23 <(cut -d, -f1 $(HANDOFF_SPARES_BASE) | sort) <(cut -d, -f1 $(BUILD)/6_final_spares.csv | sort)); \
		freed=$$(comm -13 <(cut -d, -f1 $(HANDOFF_SPARES_BASE) | sort) <(cut -d, -f1 $(BUILD)/6_final_spares.csv | sort)); \
		for name in $$used; do \
			grep -qE "^ *[A-Za-z0-9_]+ +\\\\?$$name +\(\.[A-Z][A-Za-z0-9_]*\([^)]" $(BUILD)/6_final.v \
				|| { echo "handoff: used spare $$name has no connection in $(BUILD)/6_final.v"; exit 1; }; \
		done; \
		echo "handoff: spares used against $(HANDOFF_SPARES_BASE):" $${used:-none}", freed:" $${freed:-none}; \
	fi
	rm -rf $(HANDOFF) $(HANDOFF_STAGE)
	mkdir -p $(HANDOFF_STAGE)

# Write the abstract
	$(call handoff_session,BUILD_DIR=$(BUILD) ABSTRACT_LEF=$(HANDOFF_STAGE)/6_final.lef $(HANDOFF_OPENROAD) flow/abstract.tcl,abstract,abstract)

# Write the timing models, one corner a session
	rm -f $(BUILD)/qpd_ss.lib $(BUILD)/qpd_ff.lib
	$(call handoff_session,BUILD_DIR=$(BUILD) CORNER=ss $(HANDOFF_OPENROAD) flow/views.tcl,timing model at SS,views_ss)
	$(call handoff_session,BUILD_DIR=$(BUILD) CORNER=ff $(HANDOFF_OPENROAD) flow/views.tcl,timing model at FF,views_ff)
	cp $(BUILD)/qpd_ss.lib $(BUILD)/qpd_ff.lib $(HANDOFF_STAGE)/

# Write the stand-alone constraints of each mode, one corner a session
	$(call handoff_sdc,func,ss,SS)
	$(call handoff_sdc,func,tt,TT)
	$(call handoff_sdc,func,ff,FF)
	$(call handoff_sdc,shift,ss,SS)
	$(call handoff_sdc,shift,tt,TT)
	$(call handoff_sdc,shift,ff,FF)

# Copy the layout, the netlist, the parasitics and the spare cells
	cp $(BUILD)/6_final.gds $(BUILD)/6_final.v $(BUILD)/6_final.spef $(BUILD)/6_final_spares.csv $(HANDOFF_STAGE)/

# List the files
# The commit is that of the checkout that wrote the hand-off, marked dirty if
# the work tree differs from it.
	@commit=$$(git rev-parse --short HEAD) || { echo "handoff: the checkout has no commit"; exit 1; }; \
	status=$$(git status --porcelain) || { echo "handoff: git status failed"; exit 1; }; \
	if [ -n "$$status" ]; then commit=$$commit-dirty; fi; \
	{ \
		echo "qpd_top hand-off from $(BUILD), run $(RUN), commit $$commit"; \
		if [ -n "$(HANDOFF_REVISION)" ]; then \
			echo "Metal-only change, revision $(HANDOFF_REVISION), on $(HANDOFF_BASE)"; \
		else \
			echo "Release $(RELEASE), revision $(RTL_REVISION), all layers"; \
		fi; \
		echo; \
		printf '%-19s %-66s %-14s %s\n' File Content Commit Run; \
		while IFS='|' read -r file content; do \
			printf '%-19s %-66s %-14s %s\n' "$$file" "$$content" "$$commit" "$(RUN)"; \
		done <<< "$$HANDOFF_CONTENTS"; \
		echo; \
		echo "SHA-256"; \
		(cd $(HANDOFF_STAGE) && sha256sum $$(cut -d'|' -f1 <<< "$$HANDOFF_CONTENTS")); \
	} > $(HANDOFF_STAGE)/MANIFEST
	mv $(HANDOFF_STAGE) $(HANDOFF)
	@echo "handoff: $(HANDOFF) written"
	@cat $(HANDOFF)/MANIFEST

# Time the hand-off against the project's constraints
handoff-check:
	@echo "handoff-check: $(HANDOFF)"
	HANDOFF_DIR=$(HANDOFF) CHECK_DIR=$(BUILD)/handoff_check THREADS=$(HANDOFF_THREADS) $(HANDOFF_OPENROAD) scripts/handoff_check.tcl
