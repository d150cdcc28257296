# Physical flow through placement

FLOW_OUT ?= $(BUILD)/aiu
FLOW_THREADS ?= 8
# detailed routing is bound by memory (about 47 GB at 136,000 cells), not by threads
ROUTE_THREADS ?= 14
# the route stage's router iterations: the first two, which route every net (its own default of 64
# would go on to the end); the ECO stage then finishes the route in passes over the violations
ROUTE_ITERATIONS ?= 1
# the most passes over the violations in the ECO stage
ECO_ROUTE_STEPS ?= 42
# The router grew to the machine's 47 GB under glibc's allocator, and swapping then doubled its
# time an iteration, so it runs on jemalloc (Debian's libjemalloc2; runs/routing.rst).
ROUTE_ALLOCATOR ?= /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
# ECO=off leaves out the ECO's timing repair; the route is finished all the same
ECO ?= on
PYTHON_EXE ?= python3
ORFS_WORK := $(FLOW_OUT)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/aiu/base
ORFS_REPORTS := $(ORFS_WORK)/reports/asap7/aiu/base

SYNTH_NETLIST := $(FLOW_OUT)/synth.v
FLOORPLAN_ODB := $(FLOW_OUT)/floorplan.odb
POWER_ODB := $(FLOW_OUT)/power.odb
GLOBAL_ODB := $(FLOW_OUT)/global.odb
PLACED_ODB := $(FLOW_OUT)/placed.odb
TREE_ODB := $(FLOW_OUT)/tree.odb
CTS_ODB := $(FLOW_OUT)/cts.odb
GRT_ODB := $(FLOW_OUT)/grt.odb
ROUTED_ODB := $(FLOW_OUT)/routed.odb
ECO_ODB := $(FLOW_OUT)/eco.odb
ECO_HOLD_ODB := $(FLOW_OUT)/eco_hold.odb
ECO_CLEAN_ODB := $(FLOW_OUT)/eco_clean.odb
ECO_SLEW_ODB := $(FLOW_OUT)/eco_slew.odb
ECO_CLOCK_ODB := $(FLOW_OUT)/eco_clock.odb
ECO_VT_ODB := $(FLOW_OUT)/eco_vt.odb
FINAL_ODB := $(FLOW_OUT)/final.odb
FINAL_GDS := $(FLOW_OUT)/final.gds
FLOW_REPORTS := $(FLOW_OUT)/reports
FUNC_SDC := flow/aiu_func.sdc

RTL_FILES := $(sort $(wildcard rtl/*.sv))
FLOW_SETTINGS := flow/settings.tcl flow/kit.tcl

# Yosys must not pick scan flip-flops, clock gates or DFFHQx4, which has no scan twin. The platform
# sets this list itself, so it is given on make's command line.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

OPENROAD_CMD = FLOW_DIR=$(CURDIR)/flow SDC_FILE=$(CURDIR)/$(FUNC_SDC) openroad -no_init -exit
OPENROAD_RUN = $(OPENROAD_CMD) -threads $(FLOW_THREADS)
ROUTE_ALLOCATOR_CHECK = { test -f $(ROUTE_ALLOCATOR) || { echo "flow: $(ROUTE_ALLOCATOR) is missing (libjemalloc2)"; false; }; }
OPENROAD_ROUTE = LD_PRELOAD=$(ROUTE_ALLOCATOR) $(OPENROAD_CMD) -threads $(ROUTE_THREADS)

# rerun a stage only when the content of its inputs differs from its stamp
# $(1): input files, $(2): command, run from the project's root, $(3): settings that count too
define stage
@mkdir -p $(@D)
@stamp=$$( (cat $(1); echo "$(3)") | sha256sum | cut -c1-64); \
	if [ -f $@ ] && [ "$$(cat $@.sha256 2> /dev/null)" = "$$stamp" ]; then \
	  echo "flow: $@ is up to date"; \
	else \
	  rm -f $@ $@.sha256; \
	  echo "flow: making $@"; \
	  start=$$(date +%s); \
	  $(2); \
	  test -f $@; \
	  echo $$stamp > $@.sha256; \
	  echo "flow: $@ took $$(( $$(date +%s) - start )) s"; \
	fi
endef

.PHONY: synth floorplan power global place tree cts grt route eco eco-hold eco-clean eco-slew eco-clock eco-vt final gds timing views congestion picture ci-flow FORCE

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_ODB)
power: $(POWER_ODB)
global: $(GLOBAL_ODB)
place: $(PLACED_ODB)
tree: $(TREE_ODB)
cts: $(CTS_ODB)
grt: $(GRT_ODB)
route: $(ROUTED_ODB)
eco: $(ECO_ODB)
eco-hold: $(ECO_HOLD_ODB)
eco-clean: $(ECO_CLEAN_ODB)
eco-slew: $(ECO_SLEW_ODB)
eco-clock: $(ECO_CLOCK_ODB)
eco-vt: $(ECO_VT_ODB)
final: $(FINAL_ODB)
gds: $(FINAL_GDS)

# synthesize with ORFS
$(SYNTH_NETLIST): $(RTL_FILES) flow/config.mk FORCE
	$(call stage,$(RTL_FILES) flow/config.mk,\
	  rm -rf $(ORFS_WORK) && \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	    WORK_HOME=$(abspath $(ORFS_WORK)) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" $(if $(LANES),LANES=$(LANES)) \
	    synth > $(FLOW_OUT)/synth.log 2>&1 && \
	  cp $(ORFS_REPORTS)/synth_stat.txt $(FLOW_OUT)/synth_stat.txt && \
	  grep -E "Chip area|cells$$" $(FLOW_OUT)/synth_stat.txt && \
	  cp $(ORFS_RESULTS)/1_2_yosys.v $@,LANES=$(LANES))

# floorplan, SRAMs, pins, taps and scan flip-flops
$(FLOORPLAN_ODB): $(SYNTH_NETLIST) FORCE
	$(call stage,$(SYNTH_NETLIST) flow/floorplan.tcl $(FLOW_SETTINGS) $(FUNC_SDC),\
	  SYNTH_NETLIST=$(SYNTH_NETLIST) OUTPUT=$@ $(OPENROAD_RUN) flow/floorplan.tcl > $(FLOW_OUT)/floorplan.log 2>&1 && \
	  grep -E "^(outline|threshold|macro|channel|screen|scan)" $(FLOW_OUT)/floorplan.log)

# power grid
$(POWER_ODB): $(FLOORPLAN_ODB) FORCE
	$(call stage,$(FLOORPLAN_ODB) flow/power.tcl $(FLOW_SETTINGS),\
	  INPUT=$(FLOORPLAN_ODB) OUTPUT=$@ $(OPENROAD_RUN) flow/power.tcl > $(FLOW_OUT)/power.log 2>&1 && \
	  grep -E "^power:" $(FLOW_OUT)/power.log)

# global placement and scan chains
$(GLOBAL_ODB): $(POWER_ODB) FORCE
	$(call stage,$(POWER_ODB) flow/global.tcl flow/scan_chains.tcl $(FLOW_SETTINGS) $(FUNC_SDC),\
	  INPUT=$(POWER_ODB) OUTPUT=$@ $(OPENROAD_RUN) flow/global.tcl > $(FLOW_OUT)/global.log 2>&1 && \
	  grep -E "^(chain|stitched)" $(FLOW_OUT)/global.log)

# repair, detailed placement and the timing report
$(PLACED_ODB): $(GLOBAL_ODB) FORCE
	$(call stage,$(GLOBAL_ODB) flow/place.tcl $(FLOW_SETTINGS) $(FUNC_SDC),\
	  INPUT=$(GLOBAL_ODB) OUTPUT=$@ REPORT=$(FLOW_OUT)/placed_timing.txt $(OPENROAD_RUN) flow/place.tcl \
	    > $(FLOW_OUT)/place.log 2>&1 && \
	  head -2 $(FLOW_OUT)/placed_timing.txt)

# clock trees, with the SRAMs on the register tree
$(TREE_ODB): $(PLACED_ODB) FORCE
	$(call stage,$(PLACED_ODB) flow/tree.tcl $(FLOW_SETTINGS) $(FUNC_SDC),\
	  INPUT=$(PLACED_ODB) OUTPUT=$@ $(OPENROAD_RUN) flow/tree.tcl > $(FLOW_OUT)/tree.log 2>&1 && \
	  grep -E "^sram" $(FLOW_OUT)/tree.log)

# timing repair against the built trees at both corners
$(CTS_ODB): $(TREE_ODB) FORCE
	$(call stage,$(TREE_ODB) flow/cts.tcl $(FLOW_SETTINGS) $(FUNC_SDC),\
	  INPUT=$(TREE_ODB) OUTPUT=$@ $(OPENROAD_RUN) flow/cts.tcl > $(FLOW_OUT)/cts.log 2>&1 && \
	  grep -E "^worst slack" $(FLOW_OUT)/cts.log)

# global routing, repair on the routes and fill
$(GRT_ODB): $(CTS_ODB) FORCE
	$(call stage,$(CTS_ODB) flow/grt.tcl flow/reset_hold.tcl $(FLOW_SETTINGS) $(FUNC_SDC),\
	  mkdir -p $(FLOW_REPORTS) && \
	  INPUT=$(CTS_ODB) OUTPUT=$@ REPORT_DIR=$(FLOW_REPORTS) $(OPENROAD_RUN) flow/grt.tcl > $(FLOW_OUT)/grt.log 2>&1 && \
	  grep -E "^worst slack|Total " $(FLOW_OUT)/grt.log)

# detailed routing
$(ROUTED_ODB): $(GRT_ODB) FORCE
	$(call stage,$(GRT_ODB) flow/route.tcl $(FLOW_SETTINGS),\
	  mkdir -p $(FLOW_REPORTS) && $(ROUTE_ALLOCATOR_CHECK) && \
	  ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) INPUT=$(GRT_ODB) OUTPUT=$@ REPORT_DIR=$(FLOW_REPORTS) $(OPENROAD_ROUTE) flow/route.tcl > $(FLOW_OUT)/route.log 2>&1 && \
	  grep -E "Number of violations|Total wire length" $(FLOW_OUT)/route.log | tail -2,\
	  iterations $(ROUTE_ITERATIONS))

# timing repair on the routed wires, and the end of the route
$(ECO_ODB): $(ROUTED_ODB) FORCE
	$(call stage,$(ROUTED_ODB) flow/extract.tcl flow/eco.tcl flow/eco_common.tcl flow/reset_hold.tcl $(FLOW_SETTINGS) $(FUNC_SDC),\
	  mkdir -p $(FLOW_REPORTS) && $(ROUTE_ALLOCATOR_CHECK) && \
	  { [ "$(ECO)" = off ] || INPUT=$(ROUTED_ODB) SPEF=$(FLOW_REPORTS)/eco_routed.spef $(OPENROAD_RUN) flow/extract.tcl > $(FLOW_OUT)/eco_extract.log 2>&1; } && \
	  ECO=$(ECO) SPEF=$(FLOW_REPORTS)/eco_routed.spef ECO_ROUTE_STEPS=$(ECO_ROUTE_STEPS) INPUT=$(ROUTED_ODB) OUTPUT=$@ REPORT_DIR=$(FLOW_REPORTS) $(OPENROAD_ROUTE) flow/eco.tcl > $(FLOW_OUT)/eco.log 2>&1 && \
	  grep -E "^eco:|^worst slack" $(FLOW_OUT)/eco.log,\
	  eco $(ECO) steps $(ECO_ROUTE_STEPS))

# hold repair on the extraction of the ECO stage's route, and the route of its buffers
$(ECO_HOLD_ODB): $(ECO_ODB) FORCE
	$(call stage,$(ECO_ODB) flow/extract.tcl flow/eco_hold.tcl flow/eco_common.tcl flow/slew.tcl flow/reset_hold.tcl $(FLOW_SETTINGS) $(FUNC_SDC),\
	  mkdir -p $(FLOW_REPORTS) && $(ROUTE_ALLOCATOR_CHECK) && \
	  INPUT=$(ECO_ODB) SPEF=$(FLOW_REPORTS)/eco_hold_routed.spef $(OPENROAD_RUN) flow/extract.tcl > $(FLOW_OUT)/eco_hold_extract.log 2>&1 && \
	  SPEF=$(FLOW_REPORTS)/eco_hold_routed.spef ECO_ROUTE_STEPS=$(ECO_ROUTE_STEPS) INPUT=$(ECO_ODB) OUTPUT=$@ REPORT_DIR=$(FLOW_REPORTS) $(OPENROAD_ROUTE) flow/eco_hold.tcl > $(FLOW_OUT)/eco_hold.log 2>&1 && \
	  grep -E "^eco:|^worst slack" $(FLOW_OUT)/eco_hold.log,\
	  steps $(ECO_ROUTE_STEPS))

# the hold ECO stage's route, checked and finished by the router in a session of its own
$(ECO_CLEAN_ODB): $(ECO_HOLD_ODB) FORCE
	$(call stage,$(ECO_HOLD_ODB) flow/eco_clean.tcl flow/eco_common.tcl $(FLOW_SETTINGS) $(FUNC_SDC),\
	  mkdir -p $(FLOW_REPORTS) && $(ROUTE_ALLOCATOR_CHECK) && \
	  ECO_ROUTE_STEPS=$(ECO_ROUTE_STEPS) INPUT=$(ECO_HOLD_ODB) OUTPUT=$@ REPORT_DIR=$(FLOW_REPORTS) $(OPENROAD_ROUTE) flow/eco_clean.tcl > $(FLOW_OUT)/eco_clean.log 2>&1 && \
	  grep -E "^eco:" $(FLOW_OUT)/eco_clean.log,\
	  steps $(ECO_ROUTE_STEPS))

# slew repair on the extraction of the clean-up route, and the route of the resized cells' nets
$(ECO_SLEW_ODB): $(ECO_CLEAN_ODB) FORCE
	$(call stage,$(ECO_CLEAN_ODB) flow/extract.tcl flow/eco_slew.tcl flow/eco_common.tcl flow/slew.tcl $(FLOW_SETTINGS) $(FUNC_SDC),\
	  mkdir -p $(FLOW_REPORTS) && $(ROUTE_ALLOCATOR_CHECK) && \
	  INPUT=$(ECO_CLEAN_ODB) SPEF=$(FLOW_REPORTS)/eco_slew_routed.spef $(OPENROAD_RUN) flow/extract.tcl > $(FLOW_OUT)/eco_slew_extract.log 2>&1 && \
	  SPEF=$(FLOW_REPORTS)/eco_slew_routed.spef ECO_ROUTE_STEPS=$(ECO_ROUTE_STEPS) INPUT=$(ECO_CLEAN_ODB) OUTPUT=$@ REPORT_DIR=$(FLOW_REPORTS) $(OPENROAD_ROUTE) flow/eco_slew.tcl > $(FLOW_OUT)/eco_slew.log 2>&1 && \
	  grep -E "^eco:|^worst slack" $(FLOW_OUT)/eco_slew.log,\
	  steps $(ECO_ROUTE_STEPS))

# a clock buffer of its own for each named far sink of a leaf clock net, and the route of its nets
$(ECO_CLOCK_ODB): $(ECO_SLEW_ODB) FORCE
	$(call stage,$(ECO_SLEW_ODB) flow/eco_clock.tcl flow/eco_common.tcl $(FLOW_SETTINGS) $(FUNC_SDC),\
	  mkdir -p $(FLOW_REPORTS) && $(ROUTE_ALLOCATOR_CHECK) && \
	  ECO_ROUTE_STEPS=$(ECO_ROUTE_STEPS) INPUT=$(ECO_SLEW_ODB) OUTPUT=$@ REPORT_DIR=$(FLOW_REPORTS) $(OPENROAD_ROUTE) flow/eco_clock.tcl > $(FLOW_OUT)/eco_clock.log 2>&1 && \
	  grep -E "^eco:" $(FLOW_OUT)/eco_clock.log,\
	  steps $(ECO_ROUTE_STEPS))

# hold repair by threshold-voltage swaps on the routed database, with no new wires
# The ECO stage timed the nets of the cells that it added with no wires, and on its routed
# result three SRAM data inputs behind its new SRAM clock buffer and one scan input missed hold
# at the fast corner by up to 1.7 ps (runs/routing.rst, tenth run).
$(ECO_VT_ODB): $(ECO_CLOCK_ODB) FORCE
	$(call stage,$(ECO_CLOCK_ODB) flow/extract.tcl flow/eco_vt.tcl flow/slew.tcl $(FLOW_SETTINGS) $(FUNC_SDC),\
	  INPUT=$(ECO_CLOCK_ODB) SPEF=$(FLOW_REPORTS)/eco_vt_routed.spef $(OPENROAD_RUN) flow/extract.tcl > $(FLOW_OUT)/eco_vt_extract.log 2>&1 && \
	  INPUT=$(ECO_CLOCK_ODB) SPEF=$(FLOW_REPORTS)/eco_vt_routed.spef OUTPUT=$@ $(OPENROAD_RUN) flow/eco_vt.tcl > $(FLOW_OUT)/eco_vt.log 2>&1 && \
	  grep -E "^eco_vt:|^worst slack" $(FLOW_OUT)/eco_vt.log)

# final database, DEF and netlists
$(FINAL_ODB): $(ECO_VT_ODB) FORCE
	$(call stage,$(ECO_VT_ODB) flow/final.tcl $(FLOW_SETTINGS),\
	  INPUT=$(ECO_VT_ODB) OUTPUT=$@ $(OPENROAD_RUN) flow/final.tcl > $(FLOW_OUT)/final.log 2>&1)

# GDS from the final DEF
$(FINAL_GDS): $(FINAL_ODB) FORCE
	$(call stage,$(FINAL_ODB) flow/stream.py,\
	  $(PYTHON_EXE) flow/stream.py $(FLOW_OUT)/final.def $@ > $(FLOW_OUT)/stream.log 2>&1 && \
	  tail -1 $(FLOW_OUT)/stream.log)

# routed timing, one corner a session
timing: $(FINAL_ODB)
	mkdir -p $(FLOW_REPORTS)
	for corner in slow fast; do \
	  KIT_CORNERS=$$corner INPUT=$(FINAL_ODB) SPEF=$(FLOW_OUT)/final_$$corner.spef $(OPENROAD_RUN) flow/timing.tcl \
	    > $(FLOW_REPORTS)/timing_$$corner.txt 2>&1; \
	  echo "$$corner:"; grep -E "^worst slack|^tns" $(FLOW_REPORTS)/timing_$$corner.txt; \
	done

# hand-off views: GDS, LEF, Liberty at both corners, netlist, SPEF and SDC
FLOW_VIEWS := $(FLOW_OUT)/views
views: $(FINAL_GDS) timing
	mkdir -p $(FLOW_VIEWS)
	for corner in slow fast; do \
	  KIT_CORNERS=$$corner INPUT=$(FINAL_ODB) SPEF=$(FLOW_OUT)/final_$$corner.spef VIEWS=$(FLOW_VIEWS) \
	    $(OPENROAD_RUN) flow/views.tcl > $(FLOW_VIEWS)/views_$$corner.log 2>&1 || exit 1; \
	done
	cp $(FINAL_GDS) $(FLOW_OUT)/final.v $(FLOW_OUT)/final_slow.spef $(FLOW_OUT)/final_fast.spef $(FLOW_VIEWS)/
	ls $(FLOW_VIEWS)

# hold the globally placed design to its constraints, macros and supplies
ci-flow: $(GLOBAL_ODB)
	INPUT=$(GLOBAL_ODB) $(OPENROAD_RUN) flow/check_global.tcl 2>&1 | tee $(FLOW_OUT)/check_global.log
	signoff run signoff/aiu.toml --early $(GLOBAL_ODB) 2>&1 | tee $(FLOW_OUT)/early.log
	tail -1 $(FLOW_OUT)/early.log | grep -q "SIGNOFF PARTIAL"

FORCE:

# trial global route of the placed design
congestion: $(PLACED_ODB)
	INPUT=$(PLACED_ODB) REPORT=$(FLOW_OUT)/congestion.rpt $(OPENROAD_RUN) flow/congestion.tcl 2>&1 | \
	  tee $(FLOW_OUT)/congestion.log | grep -E "^(Layer|M[0-9]|Total)|GRT-0096|overflow"

# picture of the placed layout
picture: $(PLACED_ODB)
	$(PYTHON_EXE) flow/picture.py $(FLOW_OUT)/placed.def runs/placed.png

# floorplan and scan check, and a broken case that it must fail
FLOORPLAN_CHECK_ODB ?= $(GLOBAL_ODB)
FLOORPLAN_FAULT := tests/cases/flow/mirrored_vertex.tcl

.PHONY: check-floorplan check-floorplan-fault

check-floorplan: $(FLOORPLAN_CHECK_ODB)
	CHECK_ODB=$(FLOORPLAN_CHECK_ODB) FLOW_DIR=flow openroad -no_init -exit tests/flow/check_floorplan.tcl

check-floorplan-fault: $(FLOORPLAN_CHECK_ODB)
	@echo "check-floorplan-fault: checking $(FLOORPLAN_FAULT)"
	@if CHECK_ODB=$(FLOORPLAN_CHECK_ODB) FLOW_DIR=flow FAULT=$(FLOORPLAN_FAULT) \
	    openroad -no_init -exit tests/flow/check_floorplan.tcl > $(FLOW_OUT)/check_floorplan_fault.log 2>&1; then \
	  echo "check-floorplan-fault: the check passed a mirrored u_vertex1"; exit 1; \
	fi
	@grep "^FAIL u_vertex1" $(FLOW_OUT)/check_floorplan_fault.log
	@tail -1 $(FLOW_OUT)/check_floorplan_fault.log
	@echo "check-floorplan-fault: the check failed as it must"
