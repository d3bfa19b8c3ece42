# PAIR LANE
# make pair-lane [PAIR_LANE_RTL=folder with the lanes' RTL] [PAIR_LANE_DIR=folder for vectors, logs and builds]
# [PAIR_LANE_SEED=n] [PAIR_LANE_RANDOM=candidates on random legal groups]
PAIR_LANE_RTL ?= rtl
PAIR_LANE_DIR ?= $(BUILD_DIR)/unit/pair_lane
PAIR_LANE_SEED ?= 1
PAIR_LANE_RANDOM ?= 3000
PAIR_LANE_MODULES = eval_lane_pair eval_lane clock_gate lane_form lane_log lane_product lane_product_serial
PAIR_LANE_FAULT = tests/unit/pair_lane_fault.patch
PAIR_LANE_VECTORS = $(PAIR_LANE_DIR)/vectors

pair_lane_files = tests/unit/pair_lane_tb.sv $(foreach module,$(PAIR_LANE_MODULES),$(1)/$(module).v) \
	tb/models/ICGx1_ASAP7_75t_R.v

# $(call pair_lane_sim,RTL,DIR) and $(call pair_lane_verilator,RTL,DIR): one run of the bench on the vectors,
# which passes only with exit 0 and the PASS line
pair_lane_sim = mkdir -p $(2) && start=$$(date +%s); \
	$(call simulate,$(call pair_lane_files,$(1)) +vectors=$(PAIR_LANE_VECTORS),pair_lane_tb) > $(2)/sim.log 2>&1; \
	status=$$?; \
	grep -h '^PAIR LANE' $(2)/sim.log || tail -20 $(2)/sim.log; \
	echo "pair lane, simulator: exit $$status after $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && grep -q '^PAIR LANE PASS' $(2)/sim.log

pair_lane_verilator = rm -rf $(2)/verilator && mkdir -p $(2) && start=$$(date +%s); \
	$(VERILATOR) --binary --timing -j $(VERILATOR_JOBS) -Wno-fatal --top-module pair_lane_tb --Mdir $(2)/verilator \
		$(call pair_lane_files,$(1)) > $(2)/verilator_build.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ]; then $(2)/verilator/Vpair_lane_tb +vectors=$(PAIR_LANE_VECTORS) > $(2)/verilator.log 2>&1; \
	status=$$?; else tail -20 $(2)/verilator_build.log; echo "PAIR LANE BUILD STOPPED" > $(2)/verilator.log; fi; \
	grep -h '^PAIR LANE' $(2)/verilator.log || tail -20 $(2)/verilator.log; \
	echo "pair lane, Verilator: exit $$status after $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && grep -q '^PAIR LANE PASS' $(2)/verilator.log

.PHONY: pair-lane pair-lane-vectors pair-lane-sim pair-lane-verilator pair-lane-selftest

pair-lane: pair-lane-sim pair-lane-verilator

# The generator stops when the vectors lack a kind of job that the bench must see.
pair-lane-vectors:
	@mkdir -p $(PAIR_LANE_DIR)
	@python3 tests/unit/pair_vectors.py --seed $(PAIR_LANE_SEED) --random $(PAIR_LANE_RANDOM) --out $(PAIR_LANE_VECTORS) \
		> $(PAIR_LANE_DIR)/vectors.log 2>&1 || { cat $(PAIR_LANE_DIR)/vectors.log; exit 1; }
	@tail -1 $(PAIR_LANE_DIR)/vectors.log

pair-lane-sim: pair-lane-vectors
	@$(call pair_lane_sim,$(PAIR_LANE_RTL),$(PAIR_LANE_DIR))

pair-lane-verilator: pair-lane-vectors
	@$(call pair_lane_verilator,$(PAIR_LANE_RTL),$(PAIR_LANE_DIR))

# SELF-TEST
# The fault is applied to a copy of the RTL, and both runs on the copy must end in PAIR LANE FAIL.
PAIR_LANE_FAULT_DIR = $(PAIR_LANE_DIR)/selftest

pair-lane-selftest: pair-lane-vectors
	@rm -rf $(PAIR_LANE_FAULT_DIR)
	@mkdir -p $(PAIR_LANE_FAULT_DIR)/rtl
	@cp -L $(foreach module,$(PAIR_LANE_MODULES),$(PAIR_LANE_RTL)/$(module).v) $(PAIR_LANE_FAULT_DIR)/rtl
	@patch --quiet -p1 -d $(PAIR_LANE_FAULT_DIR) < $(PAIR_LANE_FAULT) \
		|| { echo "PAIR LANE SELFTEST FAIL, the fault does not apply"; exit 1; }
	@! cmp -s $(PAIR_LANE_RTL)/lane_product_serial.v $(PAIR_LANE_FAULT_DIR)/rtl/lane_product_serial.v \
		|| { echo "PAIR LANE SELFTEST FAIL, the copy is unchanged"; exit 1; }
	@missed=""; \
	echo "faulty copy, simulator:"; \
	if ( $(call pair_lane_sim,$(PAIR_LANE_FAULT_DIR)/rtl,$(PAIR_LANE_FAULT_DIR)) ); then missed="$$missed simulator"; \
	elif ! grep -q '^PAIR LANE FAIL' $(PAIR_LANE_FAULT_DIR)/sim.log; then missed="$$missed simulator(no verdict)"; fi; \
	echo "faulty copy, Verilator:"; \
	if ( $(call pair_lane_verilator,$(PAIR_LANE_FAULT_DIR)/rtl,$(PAIR_LANE_FAULT_DIR)) ); then missed="$$missed Verilator"; \
	elif ! grep -q '^PAIR LANE FAIL' $(PAIR_LANE_FAULT_DIR)/verilator.log; then missed="$$missed Verilator(no verdict)"; fi; \
	if [ -n "$$missed" ]; then echo "PAIR LANE SELFTEST FAIL, not caught:$$missed"; exit 1; fi; \
	echo "PAIR LANE SELFTEST PASS, the fault was caught in both runs"
