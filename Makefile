LEVELS := cxl_rx_port cxl_rx

LEVEL ?= cxl_rx_port
THREADS ?= 4
REQ_FIFO_DEPTH ?=
# ECO=0 passes the routed database through the ECO stage unrepaired, for a
# sign-off run on it when the ECO's detailed route does not fit the time.
ECO ?= 1
BUILD ?= build/$(LEVEL)$(if $(REQ_FIFO_DEPTH),_depth$(REQ_FIFO_DEPTH))

YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON ?= python3

# RTL
RTL.cxl_rx_port := rtl/cxl_rx_port.sv $(sort $(wildcard rtl/port_*.sv)) \
  rtl/secded_encode.sv rtl/sync_cell.sv rtl/reset_sync.sv

# The top reads the partition's ports only, as a black box.
RTL.cxl_rx := rtl/cxl_rx.sv rtl/cxl_rx_port.sv rtl/cxl_rx_queues.sv $(sort $(wildcard rtl/queue_*.sv)) \
  $(sort $(wildcard rtl/credit_*.sv)) $(sort $(wildcard rtl/ring_*.sv)) rtl/rsp_stage.sv \
  rtl/status_counter.sv rtl/secded_check.sv rtl/clock_gate.sv rtl/sram_256x64.sv rtl/sync_cell.sv \
  rtl/reset_sync.sv
RTL_FILES = $(RTL.$(LEVEL))

# MACRO VIEWS
# The top places the views that the partition's flow writes.
PARTITION_VIEWS ?= build/cxl_rx_port/views
VIEWS.cxl_rx = $(PARTITION_VIEWS)/cxl_rx_port.lef \
  $(foreach corner,SS TT FF,$(PARTITION_VIEWS)/cxl_rx_port_$(corner).lib)
VIEWS = $(VIEWS.$(LEVEL))

export LEVEL THREADS REQ_FIFO_DEPTH ECO BUILD RTL_FILES PARTITION_VIEWS

FLOW_LIB := $(sort $(wildcard flow/lib/*.tcl))
SETUP = flow/$(LEVEL)/setup.tcl flow/$(LEVEL)/clock.tcl
SDC = constraints/$(LEVEL)_func.sdc constraints/$(LEVEL)_shift.sdc
STAMP = $(PYTHON) scripts/stamp.py
RUN_OPENROAD = $(OPENROAD) -exit -no_init -threads $(THREADS) -log

.PHONY: all synth floorplan place cts groute route eco eco2 finish views model clean FORCE
.DELETE_ON_ERROR:

# BUILD is dropped from the environment so that each level gets its own.
all:
	for level in $(LEVELS); do env -u BUILD $(MAKE) place LEVEL=$$level || exit 1; done

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb
cts: $(BUILD)/4_cts.odb
groute: $(BUILD)/5_1_groute.odb
route: $(BUILD)/5_route.odb
eco: $(BUILD)/5_2_eco.odb
eco2: $(BUILD)/5_3_eco2.odb
finish: $(BUILD)/6_final.gds
views: $(BUILD)/views/$(LEVEL)_FF.lib

# SYNTHESIS
$(BUILD)/stamps/synth: FORCE
	@$(STAMP) $@ flow/synth.tcl flow/lib/kit.tcl flow/$(LEVEL)/setup.tcl $(RTL_FILES) \
	  --set REQ_FIFO_DEPTH=$(REQ_FIFO_DEPTH)

$(BUILD)/1_synth.v: $(BUILD)/stamps/synth
	@mkdir -p $(BUILD)/logs
	$(YOSYS) -q -l $(BUILD)/logs/1_synth.log -c flow/synth.tcl

# REGISTER ARRAY NAMES
# The synthesised netlist with the RTL's element names on the flops of
# register arrays that synthesis widened into words, and the renames that
# the final stage makes on the routed database. Sign-off compares both
# netlists under these names.
ARRAY_RTL_FILES := $(sort $(foreach level,$(LEVELS),$(RTL.$(level))))

$(BUILD)/stamps/names: $(BUILD)/1_synth.v FORCE
	@$(STAMP) $@ $< scripts/array_words.tcl scripts/array_names.py flow/lib/kit.tcl flow/$(LEVEL)/setup.tcl \
	  $(ARRAY_RTL_FILES) --set REQ_FIFO_DEPTH=$(REQ_FIFO_DEPTH)

$(BUILD)/1_synth_names.v: $(BUILD)/stamps/names
	ARRAY_RTL_FILES="$(ARRAY_RTL_FILES)" ARRAY_WORDS=$(BUILD)/array_words.txt \
	  $(YOSYS) -q -l $(BUILD)/logs/1_names.log -c scripts/array_words.tcl
	$(PYTHON) scripts/array_names.py $(LEVEL) $(BUILD)/array_words.txt $(BUILD)/1_synth.v $@.part \
	  $(BUILD)/array_names.txt
	mv $@.part $@

# FLOORPLAN
$(BUILD)/stamps/floorplan: $(BUILD)/1_synth.v FORCE
	@$(STAMP) $@ $< flow/stages/floorplan.tcl flow/stages/check_mode.tcl flow/stages/check_grid.tcl \
	  flow/scan_swap.tcl flow/$(LEVEL)/floorplan.tcl $(FLOW_LIB) $(SETUP) $(SDC) $(VIEWS)

$(BUILD)/2_floorplan.odb: $(BUILD)/stamps/floorplan
	$(RUN_OPENROAD) $(BUILD)/logs/2_floorplan.log flow/stages/floorplan.tcl
	STAGE=2_floorplan $(RUN_OPENROAD) $(BUILD)/logs/2_floorplan_grid.log flow/stages/check_grid.tcl
	STAGE=2_floorplan MODE=shift $(RUN_OPENROAD) $(BUILD)/logs/2_floorplan_shift.log flow/stages/check_mode.tcl

# PLACEMENT
$(BUILD)/stamps/place: $(BUILD)/2_floorplan.odb FORCE
	@$(STAMP) $@ $< flow/stages/place.tcl flow/scan_stitch.tcl scripts/layout_image.py $(FLOW_LIB) $(SETUP) $(SDC) \
	  --set THREADS=$(THREADS)

$(BUILD)/3_place.odb: $(BUILD)/stamps/place
	$(RUN_OPENROAD) $(BUILD)/logs/3_place.log flow/stages/place.tcl

# CLOCK TREE
# The top builds its core_clk tree by script, with its skew schedule; the
# partition leaves its tree to the builder.
CTS_FILES.cxl_rx_port := flow/stages/cts.tcl
CTS_FILES.cxl_rx := flow/stages/clock_tree.tcl flow/cxl_rx/skew_schedule.tcl
CTS_FILES = $(CTS_FILES.$(LEVEL))

$(BUILD)/stamps/cts: $(BUILD)/3_place.odb FORCE
	@$(STAMP) $@ $< $(CTS_FILES) scripts/layout_image.py $(FLOW_LIB) $(SETUP) $(SDC) \
	  --set THREADS=$(THREADS)

$(BUILD)/4_cts.odb: $(BUILD)/stamps/cts
	$(RUN_OPENROAD) $(BUILD)/logs/4_cts.log $(firstword $(CTS_FILES))

# ROUTING
# Global routing and its repairs are saved before detailed routing, so
# that detailed routing can start again from them.
$(BUILD)/stamps/groute: $(BUILD)/4_cts.odb FORCE
	@$(STAMP) $@ $< flow/stages/groute.tcl $(FLOW_LIB) $(SETUP) $(SDC) \
	  --set THREADS=$(THREADS)

$(BUILD)/5_1_groute.odb: $(BUILD)/stamps/groute
	$(RUN_OPENROAD) $(BUILD)/logs/5_1_groute.log flow/stages/groute.tcl

# Detailed routing depends on the thread count, which is part of the stamp.
$(BUILD)/stamps/route: $(BUILD)/5_1_groute.odb FORCE
	@$(STAMP) $@ $< flow/stages/route.tcl scripts/layout_image.py $(FLOW_LIB) $(SETUP) $(SDC) \
	  --set THREADS=$(THREADS)

$(BUILD)/5_route.odb: $(BUILD)/stamps/route
	$(RUN_OPENROAD) $(BUILD)/logs/5_route.log flow/stages/route.tcl

# ECO
# The rails along the macros' halo edges are connected to the grid, and
# slew, capacitance, setup and hold misses left on the routed database are
# repaired there; with ECO=0 only the grid is repaired. A non-default rule
# whose width left Rect Only violations in the route's DRC report takes the
# layer's own width there, and its nets are routed again.
$(BUILD)/stamps/eco: $(BUILD)/5_route.odb FORCE
	@$(STAMP) $@ $< $(BUILD)/5_route.spef $(BUILD)/reports/5_route_drc.rpt flow/stages/eco.tcl flow/stages/eco_wires.tcl flow/stages/edge_rails.tcl \
	  scripts/layout_image.py $(FLOW_LIB) \
	  $(SETUP) $(SDC) $(ECO_ACCESS) --set THREADS=$(THREADS) --set ECO=$(ECO)

# The ECO's detailed route can stop with DRT-1231 on a pin whose access
# point the changes took; the stage then runs again, up to three tries,
# with that pin's net routed again from the start (5_2_eco_access.txt).
# The first try starts from the level's list of pins that earlier runs
# stopped on (flow/LEVEL/eco_access.txt), where there is one.
ECO_ACCESS = $(wildcard flow/$(LEVEL)/eco_access.txt)

define eco_tries
	rm -f $(BUILD)/$(1)_access.txt
	$(if $(3),cp $(3) $(BUILD)/$(1)_access.txt)
	for try in 1 2 3; do \
	  $(RUN_OPENROAD) $(BUILD)/logs/$(1).log $(2) && exit 0; \
	  cp $(BUILD)/logs/$(1).log $(BUILD)/logs/$(1)_try$$try.log; \
	  sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' \
	    $(BUILD)/logs/$(1).log > $(BUILD)/$(1)_new_access.txt; \
	  test -s $(BUILD)/$(1)_new_access.txt || exit 1; \
	  cat $(BUILD)/$(1)_new_access.txt >> $(BUILD)/$(1)_access.txt; \
	done; exit 1
endef

$(BUILD)/5_2_eco.odb: $(BUILD)/stamps/eco
	$(call eco_tries,5_2_eco,flow/stages/eco.tcl,$(ECO_ACCESS))

# A level may take a second ECO round (flow/stages/eco2.tcl) on the first
# round's database and extraction. The top takes one: the first round's
# detailed route of thousands of nets leaves a few misses, which a round
# that changes a few dozen nets repairs.
ECO_ROUNDS.cxl_rx := 2
ECO_ROUNDS = $(or $(ECO_ROUNDS.$(LEVEL)),1)
LAST_ECO = $(if $(filter 2,$(ECO_ROUNDS)),5_3_eco2,5_2_eco)
export LAST_ECO

$(BUILD)/stamps/eco2: $(BUILD)/5_2_eco.odb FORCE
	@$(STAMP) $@ $< $(BUILD)/5_2_eco.spef flow/stages/eco2.tcl flow/stages/eco_wires.tcl scripts/layout_image.py \
	  $(FLOW_LIB) $(SETUP) $(SDC) --set THREADS=$(THREADS) --set ECO=$(ECO)

$(BUILD)/5_3_eco2.odb: $(BUILD)/stamps/eco2
	$(call eco_tries,5_3_eco2,flow/stages/eco2.tcl,)

# FILL AND GDS
$(BUILD)/stamps/final: $(BUILD)/$(LAST_ECO).odb $(BUILD)/1_synth_names.v FORCE
	@$(STAMP) $@ $< $(BUILD)/array_names.txt flow/stages/final.tcl flow/stages/array_names.tcl \
	  scripts/stream_gds.py scripts/layout_image.py $(FLOW_LIB) $(SETUP) $(SDC)

$(BUILD)/6_final.gds: $(BUILD)/stamps/final
	$(RUN_OPENROAD) $(BUILD)/logs/6_final.log flow/stages/final.tcl

# VIEWS
# Each timing model is written in a session with its corner alone.
$(BUILD)/stamps/views: $(BUILD)/6_final.gds FORCE
	@$(STAMP) $@ $(BUILD)/6_final.odb flow/stages/views.tcl flow/stages/timing_model.tcl $(FLOW_LIB) \
	  $(SETUP) $(SDC)

$(BUILD)/views/$(LEVEL)_FF.lib: $(BUILD)/stamps/views
	$(RUN_OPENROAD) $(BUILD)/logs/7_views.log flow/stages/views.tcl
	for corner in SS TT FF; do \
	  CORNER=$$corner $(RUN_OPENROAD) $(BUILD)/logs/7_views_$$corner.log flow/stages/timing_model.tcl || exit 1; \
	done

# MODELS
model:
	bash model/run.sh

clean:
	rm -rf $(BUILD)

FORCE:

include mk/ci.mk mk/xcheck.mk mk/checks.mk mk/scan.mk mk/flat.mk mk/signoff.mk mk/handoff.mk mk/pictures.mk
