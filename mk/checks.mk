# Own physical and timing checks

# The fragments are read in name order, so the flow's output folder is named here as well.
FLOW_OUT ?= $(BUILD)/aiu
CHECK_ODB ?= $(FLOW_OUT)/final.odb
CHECKS_OUT := $(FLOW_OUT)/checks
CHECK_THREADS ?= 2
CHECK_RUN = FLOW_DIR=$(CURDIR)/flow SDC_FILE=$(CURDIR)/flow/aiu_func.sdc CHECK_ODB=$(CHECK_ODB) \
  openroad -no_init -exit -threads $(CHECK_THREADS)
CHECK_QUIET := grep -v -E "^\[(INFO|WARNING) |^OpenROAD |^Features |^This program|^Components of"

VT_FAULT := tests/cases/flow/slvt_swap.tcl
LOOP_FAULT := tests/cases/flow/loop_false_path.tcl

.PHONY: own-checks check-vt check-vt-fault report-reorder-loop report-reorder-loop-fault

own-checks: check-vt check-vt-fault report-reorder-loop report-reorder-loop-fault

# SLVT share of the logic cells
check-vt: $(CHECK_ODB)
	@mkdir -p $(CHECKS_OUT)
	$(CHECK_RUN) tests/flow/check_vt.tcl 2>&1 | tee $(CHECKS_OUT)/check_vt.log | $(CHECK_QUIET)

check-vt-fault: $(CHECK_ODB)
	@mkdir -p $(CHECKS_OUT)
	@echo "check-vt-fault: checking $(VT_FAULT)"
	@if FAULT=$(VT_FAULT) $(CHECK_RUN) tests/flow/check_vt.tcl > $(CHECKS_OUT)/check_vt_fault.log 2>&1; then \
	  echo "check-vt-fault: the check passed half the logic cells on SLVT"; exit 1; \
	fi
	@grep "^FAIL SLVT at most 25% of logic cells" $(CHECKS_OUT)/check_vt_fault.log
	@tail -1 $(CHECKS_OUT)/check_vt_fault.log | grep -E "^check_vt: [0-9]+ passed, [0-9]+ failed$$"
	@echo "check-vt-fault: the check failed as it must"

# reorder loop at each corner, one corner a session
# Parasitics are estimated from placement unless SPEF_SLOW and SPEF_FAST name extracted ones.
report-reorder-loop: $(CHECK_ODB)
	@mkdir -p $(CHECKS_OUT)
	@status=0; \
	for corner in slow fast; do \
	  echo "report-reorder-loop: $$corner corner"; \
	  KIT_CORNERS=$$corner REPORT=$(CHECKS_OUT)/reorder_loop_$$corner.rpt \
	    SPEF_SLOW=$(SPEF_SLOW) SPEF_FAST=$(SPEF_FAST) $(CHECK_RUN) tests/flow/report_reorder_loop.tcl 2>&1 | \
	    tee $(CHECKS_OUT)/reorder_loop_$$corner.log | $(CHECK_QUIET) || status=1; \
	done; \
	exit $$status

report-reorder-loop-fault: $(CHECK_ODB)
	@mkdir -p $(CHECKS_OUT)
	@echo "report-reorder-loop-fault: checking $(LOOP_FAULT)"
	@if FAULT=$(LOOP_FAULT) KIT_CORNERS=slow REPORT=$(CHECKS_OUT)/reorder_loop_fault.rpt \
	    $(CHECK_RUN) tests/flow/report_reorder_loop.tcl > $(CHECKS_OUT)/reorder_loop_fault.log 2>&1; then \
	  echo "report-reorder-loop-fault: the report passed a false path through the loop"; exit 1; \
	fi
	@grep "^FAIL no exception applies to the loop" $(CHECKS_OUT)/reorder_loop_fault.log
	@tail -1 $(CHECKS_OUT)/reorder_loop_fault.log | grep -E "^report_reorder_loop: [0-9]+ passed, [0-9]+ failed$$"
	@echo "report-reorder-loop-fault: the report failed as it must"
