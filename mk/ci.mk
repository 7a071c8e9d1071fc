# CONTINUOUS INTEGRATION
# Everything here runs on each landing: the locked limits, the design
# descriptions, the bench with its mutants and coverage at both levels, the
# partition through placement with its early sign-off and floorplan check,
# the top's early sign-off on its synthesized netlist, the four-state reset
# simulation, and the tests of the project's own checks. The sign-off runs
# and the flows go side by side (make -j3 ci).
SIGNOFF ?= signoff
CI_OUT := build/signoff
CI_FUNCTION := lock,design,bench,mutants,coverage

.PHONY: ci ci-function ci-function-top ci-function-partition ci-flow ci-flow-top check-floorplan test-checks \
  test-array-names

ci: ci-function ci-flow ci-flow-top test-checks xcheck test-xcheck test-array-names

ci-function: ci-function-top ci-function-partition

ci-function-top:
	$(SIGNOFF) run signoff/cxl_rx.toml --only $(CI_FUNCTION) --out $(CI_OUT)/ci_cxl_rx

ci-function-partition:
	$(SIGNOFF) run signoff/cxl_rx_port.toml --only $(CI_FUNCTION) --out $(CI_OUT)/ci_cxl_rx_port

ci-flow:
	$(MAKE) place LEVEL=cxl_rx_port THREADS=8
	$(MAKE) check-floorplan LEVEL=cxl_rx_port
	$(SIGNOFF) run signoff/cxl_rx_port.toml --early build/cxl_rx_port/3_place.odb --out $(CI_OUT)/ci_cxl_rx_port_early

# CI does not place the top, so its constraints are held on its synthesized
# netlist, with the partition as a black box.
ci-flow-top:
	env -u BUILD $(MAKE) build/cxl_rx/1_synth_names.v LEVEL=cxl_rx
	$(SIGNOFF) run signoff/cxl_rx.toml --early build/cxl_rx/1_synth_names.v --out $(CI_OUT)/ci_cxl_rx_early

check-floorplan:
	LEVEL=$(LEVEL) SETUP=flow/$(LEVEL)/setup.tcl FLOORPLAN_DB=$(BUILD)/2_floorplan.odb PLACED_DB=$(BUILD)/3_place.odb \
	  SCAN_CHAINS=$(BUILD)/reports/scan_chains.txt \
	  $(OPENROAD) -exit -no_init -threads 2 scripts/check_floorplan.tcl

# A check of our own must fail on a bad input: here a partition whose flow
# settings route signals on M7.
test-checks: ci-flow
	! LEVEL=cxl_rx_port SETUP=tests/cases/partition_setup_m7.tcl FLOORPLAN_DB=build/cxl_rx_port/2_floorplan.odb \
	  PLACED_DB=build/cxl_rx_port/3_place.odb SCAN_CHAINS=build/cxl_rx_port/reports/scan_chains.txt \
	  $(OPENROAD) -exit -no_init -threads 2 scripts/check_floorplan.tcl

# The renames of widened register arrays' flops (scripts/array_names.py) on
# a small netlist: the expected renames, and a failure on a flop whose bit
# lies outside its word.
test-array-names:
	@mkdir -p build/tests
	$(PYTHON) scripts/array_names.py top tests/cases/array_names_words.txt tests/cases/array_names.v \
	  build/tests/array_names.v build/tests/array_names.txt
	diff tests/cases/array_names_renames.txt build/tests/array_names.txt
	sed 's/arr\[1\]\[5\]_reg/arr[1][6]_reg/' tests/cases/array_names.v > build/tests/array_names_outside_in.v
	grep -q 'arr\[1\]\[6\]_reg' build/tests/array_names_outside_in.v
	! $(PYTHON) scripts/array_names.py top tests/cases/array_names_words.txt build/tests/array_names_outside_in.v \
	  build/tests/array_names_outside.v build/tests/array_names_outside.txt
