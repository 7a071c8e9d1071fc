# SCAN SHIFT
# A pattern is shifted through every chain of the final netlist with the
# kit's cell models. At the top, each partition instance takes the
# partition's final netlist, and its chains take their lengths from the
# partition's report.
.PHONY: scan-check test-scan-check

PARTITION_CHAINS ?= build/cxl_rx_port/reports/scan_chains.txt
SCAN_NETLIST = $(BUILD)/views/$(LEVEL).v
SCAN_CHAINS = $(BUILD)/reports/scan_chains.txt
SCAN_PARTITION = $(PARTITION_VIEWS)/cxl_rx_port.v
SCAN_SRAM_MODEL = rtl/sim/fakeram_256x64.sv
SCAN_INPUTS.cxl_rx = $(SCAN_PARTITION) $(PARTITION_CHAINS) $(SCAN_SRAM_MODEL)
SCAN_OPTIONS.cxl_rx = --partition-netlist $(SCAN_PARTITION) --partition-chains $(PARTITION_CHAINS) \
  --model $(SCAN_SRAM_MODEL)

scan-check: $(BUILD)/views/$(LEVEL)_FF.lib $(SCAN_INPUTS.$(LEVEL))
	$(PYTHON) scripts/scan_shift.py $(SCAN_NETLIST) $(SCAN_CHAINS) $(BUILD)/scan_shift $(SCAN_OPTIONS.$(LEVEL))

# The check must fail on a cut chain: here the first scan input of the
# level's own netlist is tied low.
test-scan-check: $(BUILD)/views/$(LEVEL)_FF.lib $(SCAN_INPUTS.$(LEVEL))
	mkdir -p $(BUILD)/scan_shift_cut
	sed "0,/\.SI([^)]*)/s//.SI(1'b0)/" $(SCAN_NETLIST) > $(BUILD)/scan_shift_cut/$(LEVEL).v
	if $(PYTHON) scripts/scan_shift.py $(BUILD)/scan_shift_cut/$(LEVEL).v $(SCAN_CHAINS) $(BUILD)/scan_shift_cut \
	  $(SCAN_OPTIONS.$(LEVEL)) > $(BUILD)/scan_shift_cut/result.txt; then exit 1; fi
	cat $(BUILD)/scan_shift_cut/result.txt
	grep -qx "scan shift FAIL" $(BUILD)/scan_shift_cut/result.txt
