# UNKNOWN CONTROL OUTPUTS
# A four-state simulation of the top with Icarus, from reset through a little
# traffic, in which no valid, ready or credit output may be X or Z.
IVERILOG ?= iverilog
VVP ?= vvp
PYTHON ?= python3
XCHECK_OUT := build/xcheck
XCHECK_BAD := build/xcheck_bad

XCHECK_RTL = $(shell $(PYTHON) -c "import glob, json; \
  files = json.load(open('designs/cxl_rx.json'))['files']; \
  print(' '.join(sorted(set(name for pattern in files for name in glob.glob(pattern)))))")

# The clock gate instantiates the kit's ICG cell, which is simulated with the
# kit's own model.
XCHECK_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Icarus notes each specify path of the kit models that it cannot model, and
# each always_comb that it makes sensitive to a whole vector instead of a
# constant part of it. Neither changes the simulated values, so both notes are
# left out of the printed log.
XCHECK_NOTES := -e "sorry: ifnone with an edge-sensitive path" -e "sorry: constant selects in always_"

.PHONY: xcheck test-xcheck

xcheck:
	mkdir -p $(XCHECK_OUT)
	$(IVERILOG) -g2012 -s xcheck_tb -o $(XCHECK_OUT)/xcheck.vvp -l $(XCHECK_CELLS) \
	  tests/xcheck_tb.sv $(XCHECK_RTL) 2> $(XCHECK_OUT)/compile.log || { cat $(XCHECK_OUT)/compile.log; exit 1; }
	grep -v $(XCHECK_NOTES) $(XCHECK_OUT)/compile.log || true
	$(VVP) -n $(XCHECK_OUT)/xcheck.vvp > $(XCHECK_OUT)/result.txt || { cat $(XCHECK_OUT)/result.txt; exit 1; }
	cat $(XCHECK_OUT)/result.txt
	grep -qx "XCHECK PASS" $(XCHECK_OUT)/result.txt

# The check must fail on a bad input: here the link side flush state of every
# partition has no reset, which leaves lnkN_rx_ready and lnkN_req_credit unknown.
test-xcheck:
	mkdir -p $(XCHECK_BAD)
	sed "/link_state <= LINK_FLUSH;/d" rtl/port_flush.sv > $(XCHECK_BAD)/port_flush.sv
	! cmp -s rtl/port_flush.sv $(XCHECK_BAD)/port_flush.sv
	$(IVERILOG) -g2012 -s xcheck_tb -o $(XCHECK_BAD)/xcheck.vvp -l $(XCHECK_CELLS) tests/xcheck_tb.sv \
	  $(filter-out rtl/port_flush.sv,$(XCHECK_RTL)) $(XCHECK_BAD)/port_flush.sv 2> $(XCHECK_BAD)/compile.log \
	  || { cat $(XCHECK_BAD)/compile.log; exit 1; }
	if $(VVP) -n $(XCHECK_BAD)/xcheck.vvp > $(XCHECK_BAD)/result.txt; then cat $(XCHECK_BAD)/result.txt; exit 1; fi
	cat $(XCHECK_BAD)/result.txt
	grep -Eq "^XCHECK FAIL lnk[0-7]_(rx_ready|req_credit) " $(XCHECK_BAD)/result.txt
