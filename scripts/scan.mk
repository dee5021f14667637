# Scan shift simulation

.PHONY: scan-shift scan-shift-stitch

# Chain list that the shift follows
# A metal-only change writes its own, traced from its netlist.
CHAIN_LIST ?= $(BUILD)/reports/scan_chains_cts.txt

# Shift through every chain of the final netlist
scan-shift: $(BUILD)/6_final.v
	python3 scripts/scan_shift.py --chains $(CHAIN_LIST) --spares $(BUILD)/6_final_spares.csv $<

# Shift through the chains as stitched
scan-shift-stitch: $(BUILD)/3_2_stitch.odb
	python3 scripts/scan_shift.py --chains $(BUILD)/reports/scan_chains.txt --spares $(BUILD)/3_place_spares.csv \
		--work $(BUILD)/scan_shift_stitch $<
