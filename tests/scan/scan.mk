# SCAN SHIFT SIMULATION
# make scan-sim [SCAN_NETLIST=netlist SCAN_CHAINS=its chain list]
SCAN_NETLIST ?= $(BUILD_DIR)/final/boldo_rsel.v
SCAN_CHAINS ?= $(BUILD_DIR)/pnr/6_scan_stitch.chains
SCAN_DIR ?= $(BUILD_DIR)/scan
SCAN_RUN_DIR ?= $(SCAN_DIR)/run
SCAN_KIT_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_OWN_MODELS = $(wildcard tb/models/*.v)
SCAN_SIM_FILES = $(SCAN_RUN_DIR)/chains.sv tests/scan/scan_shift_tb.sv $(SCAN_NETLIST) $(SCAN_RUN_DIR)/cells.v \
	$(SCAN_OWN_MODELS)

.PHONY: scan-sim scan-sim-selftest

# The run passes only with exit 0 and the PASS line, so a run that stops early fails.
scan-sim:
	@rm -rf $(SCAN_RUN_DIR)
	@mkdir -p $(SCAN_RUN_DIR)
	python3 tests/scan/prepare.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
		--kit-models $(SCAN_KIT_MODELS) --own-models $(SCAN_OWN_MODELS) --out $(SCAN_RUN_DIR)
	@start=$$(date +%s); \
	$(call simulate,$(SCAN_SIM_FILES),scan_shift_tb) > $(SCAN_RUN_DIR)/scan_shift.log 2>&1; status=$$?; \
	grep -h '^SCAN' $(SCAN_RUN_DIR)/scan_shift.log || tail -20 $(SCAN_RUN_DIR)/scan_shift.log; \
	echo "scan shift simulation: exit $$status after $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && grep -q '^SCAN SHIFT PASS' $(SCAN_RUN_DIR)/scan_shift.log

# SELF-TEST
# Each bad input is made at run time from the netlist and chain list above, and its simulation must end in
# SCAN SHIFT FAIL.
SCAN_FAULT_DIR = $(SCAN_DIR)/selftest
SCAN_FAULTS = longer-header swapped-list relabelled-clock moved-link broken-link

# The header, the clock and the broken link are those of the chain with the cfg_clk flops.
$(SCAN_FAULT_DIR)/longer-header.chains: FORCE
	@mkdir -p $(@D)
	python3 tests/scan/faults.py longer-header --chains $(SCAN_CHAINS) --kind cfg_clk > $@

$(SCAN_FAULT_DIR)/swapped-list.chains: FORCE
	@mkdir -p $(@D)
	python3 tests/scan/faults.py swapped-list --chains $(SCAN_CHAINS) --chain 3 > $@

$(SCAN_FAULT_DIR)/relabelled-clock.chains: FORCE
	@mkdir -p $(@D)
	python3 tests/scan/faults.py relabelled-clock --chains $(SCAN_CHAINS) --kind cfg_clk > $@

$(SCAN_FAULT_DIR)/moved-link.v: FORCE
	@mkdir -p $(@D)
	python3 tests/scan/faults.py moved-link --chains $(SCAN_CHAINS) --netlist $(SCAN_NETLIST) --chain 7 > $@

$(SCAN_FAULT_DIR)/broken-link.v: FORCE
	@mkdir -p $(@D)
	python3 tests/scan/faults.py broken-link --chains $(SCAN_CHAINS) --netlist $(SCAN_NETLIST) --kind cfg_clk > $@

scan-sim-selftest: $(SCAN_FAULT_DIR)/longer-header.chains $(SCAN_FAULT_DIR)/swapped-list.chains \
		$(SCAN_FAULT_DIR)/relabelled-clock.chains $(SCAN_FAULT_DIR)/moved-link.v $(SCAN_FAULT_DIR)/broken-link.v
	@missed=""; \
	for fault in $(SCAN_FAULTS); do \
	  case $$fault in \
	    *-link) netlist=$(SCAN_FAULT_DIR)/$$fault.v; chains=$(SCAN_CHAINS) ;; \
	    *) netlist=$(SCAN_NETLIST); chains=$(SCAN_FAULT_DIR)/$$fault.chains ;; \
	  esac; \
	  echo "bad input: $$fault"; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-sim SCAN_NETLIST=$$netlist \
	      SCAN_CHAINS=$$chains SCAN_RUN_DIR=$(SCAN_FAULT_DIR)/$$fault; then \
	    missed="$$missed $$fault"; \
	  elif ! grep -q '^SCAN SHIFT FAIL' $(SCAN_FAULT_DIR)/$$fault/scan_shift.log 2>/dev/null; then \
	    missed="$$missed $$fault(no verdict)"; \
	  fi; \
	done; \
	if [ -n "$$missed" ]; then echo "SCAN SELFTEST FAIL, not caught:$$missed"; exit 1; fi; \
	echo "SCAN SELFTEST PASS $(words $(SCAN_FAULTS)) bad inputs caught"
