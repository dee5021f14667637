# Scan shift simulation

.PHONY: scan-shift scan-shift-stitch

# Shift through every chain of the final netlist
scan-shift: $(BUILD)/6_final.v
	python3 scripts/scan_shift.py --chains $(BUILD)/reports/scan_chains_cts.txt $<

# Shift through the chains as stitched
scan-shift-stitch: $(BUILD)/3_2_stitch.odb
	python3 scripts/scan_shift.py --chains $(BUILD)/reports/scan_chains.txt --work $(BUILD)/scan_shift_stitch $<
