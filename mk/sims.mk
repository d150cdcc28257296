# Gate simulations: four-state reset check and scan flush

# keep the including Makefile's default goal
sims_saved_goal := $(.DEFAULT_GOAL)

FLOW_OUT ?= $(BUILD)/aiu
SIM_BUILD ?= $(BUILD)/sims
SIM_THREADS ?= 3

XCHECK_NETLIST ?= $(FLOW_OUT)/synth.v
XCHECK_FAULT := tests/cases/sim/xcheck_missing_reset.sv
XCHECK_TIMEOUT ?= 600

NETLIST ?= $(FLOW_OUT)/final.v
CHAIN_REPORT ?= $(FLOW_OUT)/global.log
SCAN_FAULT := tests/cases/sim/swap_scan_links.py
SCAN_FAULT_CHAIN := 4
SCAN_SEED ?= 1
SCAN_SIMULATOR ?= verilator

.PHONY: xcheck xcheck-fault scan-flush scan-flush-fault

# no control output unknown after reset
xcheck:
	XCHECK_NETLIST=$(XCHECK_NETLIST) XCHECK_BUILD=$(SIM_BUILD) XCHECK_TIMEOUT=$(XCHECK_TIMEOUT) \
	  bash tests/sim/xcheck.sh

# cfg_valid without its reset must fail the check
xcheck-fault:
	@echo "xcheck-fault: checking $(XCHECK_FAULT)"
	@status=0; \
	XCHECK_NETLIST=$(XCHECK_NETLIST) XCHECK_BUILD=$(SIM_BUILD) XCHECK_TIMEOUT=$(XCHECK_TIMEOUT) \
	  XCHECK_NAME=xcheck_fault XCHECK_FAULT=$(XCHECK_FAULT) XCHECK_PLUSARGS=+idle_core_cycles=200 \
	  bash tests/sim/xcheck.sh || status=$$?; \
	if [ $$status -eq 0 ]; then echo "xcheck-fault: the check passed a missing reset"; exit 1; fi; \
	if [ $$status -ne 1 ]; then echo "xcheck-fault: the check did not run"; exit 1; fi
	@grep -m 1 "^xcheck: FAIL .* rast_ready is x" $(SIM_BUILD)/xcheck_fault.log
	@echo "xcheck-fault: the check failed as it must"

# shift a pattern through every chain of the final netlist
# Set SCAN_ODB to a database instead, to flush the netlist written from it.
scan-flush:
	SCAN_NETLIST=$(if $(SCAN_ODB),,$(NETLIST)) SCAN_ODB=$(SCAN_ODB) SCAN_CHAIN_REPORT=$(CHAIN_REPORT) \
	  SCAN_BUILD=$(SIM_BUILD) SCAN_THREADS=$(SIM_THREADS) SCAN_SEED=$(SCAN_SEED) SCAN_SIMULATOR=$(SCAN_SIMULATOR) \
	  bash tests/sim/scan_flush.sh

# two exchanged links must fail chain 4 and no other
scan-flush-fault:
	@echo "scan-flush-fault: checking $(SCAN_FAULT)"
	@status=0; \
	SCAN_NETLIST=$(if $(SCAN_ODB),,$(NETLIST)) SCAN_ODB=$(SCAN_ODB) SCAN_CHAIN_REPORT=$(CHAIN_REPORT) \
	  SCAN_BUILD=$(SIM_BUILD) SCAN_THREADS=$(SIM_THREADS) SCAN_SEED=$(SCAN_SEED) SCAN_SIMULATOR=$(SCAN_SIMULATOR) \
	  SCAN_NAME=scan_flush_fault SCAN_FAULT=$(SCAN_FAULT) bash tests/sim/scan_flush.sh || status=$$?; \
	if [ $$status -eq 0 ]; then echo "scan-flush-fault: the flush passed two exchanged links"; exit 1; fi; \
	if [ $$status -ne 1 ]; then echo "scan-flush-fault: the flush did not run"; exit 1; fi
	@grep "^scan_flush: FAIL chain $(SCAN_FAULT_CHAIN):" $(SIM_BUILD)/scan_flush_fault.log
	@if [ "$$(grep -c '^scan_flush: FAIL chain' $(SIM_BUILD)/scan_flush_fault.log)" -ne 1 ]; then \
	  echo "scan-flush-fault: other chains failed too"; exit 1; fi
	@echo "scan-flush-fault: the flush failed on chain $(SCAN_FAULT_CHAIN) alone, as it must"

.DEFAULT_GOAL := $(sims_saved_goal)
