# FLAT TIMING
# The top's final netlist and parasitics with the partition's in each u_portN,
# timed in OpenSTA, one session for each mode and corner. A session takes
# several GB, so run at most two at once (make -j2 flat-timing).
STA ?= sta
TOP ?= build/cxl_rx
PARTITION ?= build/cxl_rx_port
TOP_VIEWS ?= $(TOP)/views
FLAT_PARTITION_VIEWS ?= $(PARTITION)/views
FLAT ?= build/flat
FLAT_SESSIONS := func_SS func_FF shift_SS shift_FF
SKEW_SCHEDULE ?= flow/cxl_rx/skew_schedule.tcl
FLAT_SCHEDULE_TESTS := test-flat-schedule-port test-flat-schedule-plan test-flat-schedule-match

FLAT_INPUTS = $(TOP_VIEWS)/cxl_rx.v $(TOP_VIEWS)/cxl_rx.spef $(FLAT_PARTITION_VIEWS)/cxl_rx_port.v \
  $(FLAT_PARTITION_VIEWS)/cxl_rx_port.spef scripts/flat_timing.tcl scripts/flat_procs.tcl scripts/sta_capture.tcl flow/lib/kit.tcl \
  flow/cxl_rx/clock.tcl flow/cxl_rx_port/clock.tcl $(wildcard constraints/cxl_rx_*.sdc) $(wildcard $(SKEW_SCHEDULE))
FLAT_VIEWS = TOP_SPEF=$(TOP_VIEWS)/cxl_rx.spef PARTITION_NETLIST=$(FLAT_PARTITION_VIEWS)/cxl_rx_port.v \
  PARTITION_SPEF=$(FLAT_PARTITION_VIEWS)/cxl_rx_port.spef
FLAT_STA = $(STA) -no_init -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl

.PHONY: flat-timing test-flat-timing test-flat-weak-root $(FLAT_SCHEDULE_TESTS) schedule-table test-schedule-table

# Each session records its exit status, so that every session runs whatever
# another one finds. The target fails when any of them failed.
flat-timing: $(FLAT_SESSIONS:%=$(FLAT)/%/status)
	@status=0; for session in $(FLAT_SESSIONS); do \
	  echo "== $$session"; tail -n 1 $(FLAT)/$$session/flat_timing.log; \
	  grep -s FAIL $(FLAT)/$$session/summary.txt || true; \
	  [ "$$(cat $(FLAT)/$$session/status)" = 0 ] || status=1; \
	done; exit $$status

$(FLAT)/%/status: $(FLAT_INPUTS)
	@mkdir -p $(@D)
	rm -f $(@D)/summary.txt
	MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) REPORTS=$(@D) \
	  TOP_NETLIST=$(TOP_VIEWS)/cxl_rx.v $(FLAT_VIEWS) SKEW_SCHEDULE=$(SKEW_SCHEDULE) $(FLAT_STA) > $(@D)/flat_timing.log 2>&1; \
	  echo $$? > $@.part
	mv $@.part $@

# TESTS
# The check must fail on each bad input. Every test is a func SS session.
test-flat-timing: test-flat-weak-root $(FLAT_SCHEDULE_TESTS)

# The top's netlist with the first buffer that the core_clk port drives, a
# root of its tree, swapped for the kit's weakest buffer, HB1xp67.
FLAT_BAD := $(FLAT)/weak_root

test-flat-weak-root: $(FLAT_INPUTS)
	rm -rf $(FLAT_BAD)
	mkdir -p $(FLAT_BAD)
	sed -E "0,/^( *)BUF\w+ ([^ ]+ +\(\.A\(core_clk\),)/s//\1HB1xp67_ASAP7_75t_R \2/" $(TOP_VIEWS)/cxl_rx.v \
	  > $(FLAT_BAD)/cxl_rx.v
	test "$$(diff $(TOP_VIEWS)/cxl_rx.v $(FLAT_BAD)/cxl_rx.v | grep -c '^>')" = 1
	if MODE=func CORNER=SS REPORTS=$(FLAT_BAD) TOP_NETLIST=$(FLAT_BAD)/cxl_rx.v $(FLAT_VIEWS) \
	  SKEW_SCHEDULE=$(SKEW_SCHEDULE) $(FLAT_STA) > $(FLAT_BAD)/flat_timing.log 2>&1; then exit 1; fi
	cat $(FLAT_BAD)/summary.txt
	grep -Eq "^core_clk (insertion|skew) .* FAIL$$" $(FLAT_BAD)/summary.txt

# Bad skew schedules, each failing its own check: the credit manager's
# occupancy registers, which take ha_trk_occ from the pins through buffers
# alone, a plan of 140 ps on registers that the tree does not pull, and a
# pattern that names no pin.
test-flat-schedule-port: FLAT_FAILS := occupancy port registers
test-flat-schedule-plan: FLAT_FAILS := port0_core plan error
test-flat-schedule-match: FLAT_FAILS := sram_clocks unmatched patterns

$(FLAT_SCHEDULE_TESTS): test-flat-schedule-%: tests/cases/skew_schedule_%.tcl $(FLAT_INPUTS)
	rm -rf $(FLAT)/schedule_$*
	mkdir -p $(FLAT)/schedule_$*
	if MODE=func CORNER=SS REPORTS=$(FLAT)/schedule_$* TOP_NETLIST=$(TOP_VIEWS)/cxl_rx.v $(FLAT_VIEWS) \
	  SKEW_SCHEDULE=$< $(FLAT_STA) > $(FLAT)/schedule_$*/flat_timing.log 2>&1; then exit 1; fi
	cat $(FLAT)/schedule_$*/summary.txt
	grep -Eq "^$(FLAT_FAILS) .* FAIL$$" $(FLAT)/schedule_$*/summary.txt

# SCHEDULE TABLE
# The routed arrivals and the schedule's groups from the func sessions at SS
# and FF, for doc/skew_schedule.rst. SCHEDULE_RUN names the run.
SCHEDULE_TABLE := doc/skew_schedule_table.rst
SCHEDULE_TABLE_PY = $(PYTHON) scripts/skew_schedule_table.py

schedule-table: $(FLAT)/func_SS/status $(FLAT)/func_FF/status
	test -n "$(SCHEDULE_RUN)"
	$(SCHEDULE_TABLE_PY) $(SCHEDULE_RUN) $(FLAT)/func_SS $(FLAT)/func_FF $(SCHEDULE_TABLE)

# A group whose path on one side is missing from the report must stop the
# table.
test-schedule-table: $(FLAT)/func_SS/status $(FLAT)/func_FF/status
	rm -rf $(FLAT)/table_cut
	mkdir -p $(FLAT)/table_cut
	cp $(FLAT)/func_SS/summary.txt $(FLAT)/table_cut/
	grep -v "out of: slack" $(FLAT)/func_SS/clocks.txt > $(FLAT)/table_cut/clocks.txt
	test "$$(grep -c 'out of: slack' $(FLAT)/func_SS/clocks.txt)" -gt 0
	if $(SCHEDULE_TABLE_PY) test $(FLAT)/table_cut $(FLAT)/func_FF $(FLAT)/table_cut/table.rst; then exit 1; fi
