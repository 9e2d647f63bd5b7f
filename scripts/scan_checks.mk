# ------------------------------------------------------------------------------
# scan_checks.mk    scan shift check of the gate netlist
# ------------------------------------------------------------------------------

BUILD_DIR ?= build/pvce
NETLIST   ?= $(BUILD_DIR)/final.v
SCAN_DIR   = $(BUILD_DIR)/checks/scan

.PHONY: scan-shift

# Report in $(SCAN_DIR)/scan_shift.rpt
scan-shift: $(NETLIST)
	mkdir -p $(SCAN_DIR)
	python3 scripts/scan_shift.py --netlist $(NETLIST) --out $(SCAN_DIR)
