# TARGET CHECKS
# The specification's targets that the sign-off command does not measure,
# held on a level's routed database and its SPEF.
.PHONY: check-targets test-check-targets

TARGETS_DB ?= $(BUILD)/6_final.odb
TARGETS_SPEF ?= $(BUILD)/6_final.spef

check-targets:
	LEVEL=$(LEVEL) DATABASE=$(TARGETS_DB) SPEF=$(TARGETS_SPEF) \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/check_targets.tcl

# The check must fail on a bad input: here a copy of the routed partition with
# a third of its cells swapped to SLVT.
TARGETS_CASE_DB ?= build/cxl_rx_port/6_final.odb
TARGETS_CASE_SPEF ?= build/cxl_rx_port/6_final.spef
TARGETS_CASE := build/targets_case

test-check-targets:
	mkdir -p $(TARGETS_CASE)
	DATABASE=$(TARGETS_CASE_DB) OUTPUT=$(TARGETS_CASE)/6_final.odb \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) tests/cases/targets_slvt_swap.tcl
	if LEVEL=cxl_rx_port DATABASE=$(TARGETS_CASE)/6_final.odb SPEF=$(TARGETS_CASE_SPEF) \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/check_targets.tcl > $(TARGETS_CASE)/result.txt; \
	  then exit 1; fi
	cat $(TARGETS_CASE)/result.txt
	grep -q "^slvt_cells .* FAIL " $(TARGETS_CASE)/result.txt
