.PHONY: xcheck scan-shift

# FOUR-STATE RESET CHECK
xcheck:
	tests/xcheck/run.sh

# SCAN SHIFT
# The chains are traced in the placed database and shifted in its netlist, with the kit's cell models.
SCAN_DB ?= $(FLOW_DIR)/3_place.odb

scan-shift:
	SCAN_DB=$(SCAN_DB) tests/scan/run.sh
