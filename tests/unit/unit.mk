# LANE CLOCK GATE
# make lane-gate [LANE_GATE_RTL=folder with the lane's RTL] [LANE_GATE_DIR=folder for logs and builds]
LANE_GATE_RTL ?= rtl
LANE_GATE_DIR ?= build/boldo_rsel/unit/lane_gate
LANE_GATE_MODULES = eval_lane clock_gate lane_form lane_log lane_product
LANE_GATE_FAULT = tests/unit/lane_gate_fault.patch
VERILATOR ?= verilator
VERILATOR_JOBS ?= 4

lane_gate_files = tests/unit/lane_gate_tb.sv $(foreach module,$(LANE_GATE_MODULES),$(1)/$(module).v) \
	tb/models/ICGx1_ASAP7_75t_R.v

# $(call lane_gate_sim,RTL,DIR) and $(call lane_gate_verilator,RTL,DIR): one run of the bench, which passes
# only with exit 0 and the PASS line, so a run that stops early fails
lane_gate_sim = mkdir -p $(2) && start=$$(date +%s); \
	$(call simulate,$(call lane_gate_files,$(1)),lane_gate_tb) > $(2)/sim.log 2>&1; status=$$?; \
	grep -h '^LANE GATE' $(2)/sim.log || tail -20 $(2)/sim.log; \
	echo "lane gate, simulator: exit $$status after $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && grep -q '^LANE GATE PASS' $(2)/sim.log

lane_gate_verilator = rm -rf $(2)/verilator && mkdir -p $(2) && start=$$(date +%s); \
	$(VERILATOR) --binary --timing -j $(VERILATOR_JOBS) -Wno-fatal --top-module lane_gate_tb --Mdir $(2)/verilator \
		$(call lane_gate_files,$(1)) > $(2)/verilator_build.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ]; then $(2)/verilator/Vlane_gate_tb > $(2)/verilator.log 2>&1; status=$$?; \
	else tail -20 $(2)/verilator_build.log; echo "LANE GATE BUILD STOPPED" > $(2)/verilator.log; fi; \
	grep -h '^LANE GATE' $(2)/verilator.log || tail -20 $(2)/verilator.log; \
	echo "lane gate, Verilator: exit $$status after $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && grep -q '^LANE GATE PASS' $(2)/verilator.log

.PHONY: lane-gate lane-gate-sim lane-gate-verilator lane-gate-selftest

lane-gate: lane-gate-sim lane-gate-verilator

lane-gate-sim:
	@$(call lane_gate_sim,$(LANE_GATE_RTL),$(LANE_GATE_DIR))

lane-gate-verilator:
	@$(call lane_gate_verilator,$(LANE_GATE_RTL),$(LANE_GATE_DIR))

# SELF-TEST
# The fault is applied to a copy of the RTL, and both runs on the copy must end in LANE GATE FAIL.
LANE_GATE_FAULT_DIR = $(LANE_GATE_DIR)/selftest

lane-gate-selftest:
	@rm -rf $(LANE_GATE_FAULT_DIR)
	@mkdir -p $(LANE_GATE_FAULT_DIR)
	@cp -r $(LANE_GATE_RTL) $(LANE_GATE_FAULT_DIR)/rtl
	@patch --quiet -p1 -d $(LANE_GATE_FAULT_DIR) < $(LANE_GATE_FAULT) \
		|| { echo "LANE GATE SELFTEST FAIL, the fault does not apply"; exit 1; }
	@! cmp -s $(LANE_GATE_RTL)/eval_lane.v $(LANE_GATE_FAULT_DIR)/rtl/eval_lane.v \
		|| { echo "LANE GATE SELFTEST FAIL, the copy is unchanged"; exit 1; }
	@missed=""; \
	echo "faulty copy, simulator:"; \
	if ( $(call lane_gate_sim,$(LANE_GATE_FAULT_DIR)/rtl,$(LANE_GATE_FAULT_DIR)) ); then missed="$$missed simulator"; \
	elif ! grep -q '^LANE GATE FAIL' $(LANE_GATE_FAULT_DIR)/sim.log; then missed="$$missed simulator(no verdict)"; fi; \
	echo "faulty copy, Verilator:"; \
	if ( $(call lane_gate_verilator,$(LANE_GATE_FAULT_DIR)/rtl,$(LANE_GATE_FAULT_DIR)) ); then missed="$$missed Verilator"; \
	elif ! grep -q '^LANE GATE FAIL' $(LANE_GATE_FAULT_DIR)/verilator.log; then missed="$$missed Verilator(no verdict)"; fi; \
	if [ -n "$$missed" ]; then echo "LANE GATE SELFTEST FAIL, not caught:$$missed"; exit 1; fi; \
	echo "LANE GATE SELFTEST PASS, the fault was caught in both runs"
