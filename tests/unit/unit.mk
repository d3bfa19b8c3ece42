# LANE CLOCK GATE
# make lane-gate [LANE_GATE_RTL=folder with the lane's RTL] [LANE_GATE_DIR=folder for logs and builds]
LANE_GATE_RTL ?= rtl
LANE_GATE_DIR ?= $(BUILD_DIR)/unit/lane_gate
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

# GRAM UNIT BENCH
# make gram-bench [GRAM_BENCH_RTL=folder with the unit's RTL] [GRAM_BENCH_DIR=folder for vectors and logs]
# [GRAM_BENCH_SEED=N]. The vectors are written from the model into the bench's folder on every run.
GRAM_BENCH_RTL ?= rtl
GRAM_BENCH_DIR ?= $(BUILD_DIR)/unit/gram
GRAM_BENCH_SEED ?= 1
GRAM_BENCH_MODULES = gram gram_rows gram_recip gram_scale gram_staging gram_output clock_gate

gram_bench_files = tests/unit/gram_tb.sv $(foreach module,$(GRAM_BENCH_MODULES),$(1)/$(module).v) \
	tb/models/ICGx1_ASAP7_75t_R.v

# $(call gram_bench_sim,RTL,DIR): one run of the bench on the vectors in $(GRAM_BENCH_DIR)/vectors, which
# passes only with exit 0 and BENCH PASS, since the bench reports a mismatch without failing the simulator
gram_bench_sim = mkdir -p $(2) && start=$$(date +%s); \
	$(call simulate,$(call gram_bench_files,$(1)),gram_tb) +vectors=$(GRAM_BENCH_DIR)/vectors \
		+seed=$(GRAM_BENCH_SEED) > $(2)/sim.log 2>&1; status=$$?; \
	grep -h '^gram_tb\|^BENCH' $(2)/sim.log || tail -20 $(2)/sim.log; \
	echo "gram bench, simulator: exit $$status after $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && grep -q '^BENCH PASS' $(2)/sim.log

.PHONY: gram-bench gram-vectors gram-bench-selftest

gram-vectors:
	@rm -rf $(GRAM_BENCH_DIR)/vectors
	@python3 tests/unit/gram_vectors.py $(GRAM_BENCH_DIR)/vectors

gram-bench: gram-vectors
	@$(call gram_bench_sim,$(GRAM_BENCH_RTL),$(GRAM_BENCH_DIR))

# GRAM BENCH SELF-TEST
# A copy of the RTL whose scaler rounds without the sticky bit must end in BENCH FAIL.
GRAM_BENCH_FAULT_DIR = $(GRAM_BENCH_DIR)/selftest

gram-bench-selftest: gram-vectors
	@rm -rf $(GRAM_BENCH_FAULT_DIR)
	@mkdir -p $(GRAM_BENCH_FAULT_DIR)
	@cp -r $(GRAM_BENCH_RTL) $(GRAM_BENCH_FAULT_DIR)/rtl
	@sed -i 's/ | sticky | / | /' $(GRAM_BENCH_FAULT_DIR)/rtl/gram_scale.v
	@! cmp -s $(GRAM_BENCH_RTL)/gram_scale.v $(GRAM_BENCH_FAULT_DIR)/rtl/gram_scale.v \
		|| { echo "GRAM BENCH SELFTEST FAIL, the copy is unchanged"; exit 1; }
	@echo "faulty copy, simulator:"; \
	if ( $(call gram_bench_sim,$(GRAM_BENCH_FAULT_DIR)/rtl,$(GRAM_BENCH_FAULT_DIR)) ); then \
	  echo "GRAM BENCH SELFTEST FAIL, rounding without the sticky bit passed"; exit 1; \
	elif ! grep -q '^BENCH FAIL' $(GRAM_BENCH_FAULT_DIR)/sim.log; then \
	  echo "GRAM BENCH SELFTEST FAIL, no verdict"; exit 1; \
	fi; \
	echo "GRAM BENCH SELFTEST PASS, the fault was caught"

# EVALUATOR AND PRODUCT UNIT
# make evaluator-bench [EVALUATOR_RTL=folder with the RTL] [EVALUATOR_VECTORS=folder with the two vector files]
# [EVALUATOR_DIR=folder for logs and builds] runs the evaluator bench at LANES = 1, 2 and 3 in the simulator
# and at LANES = 2 in Verilator; make product-bench runs the product bench at both unit widths in each.
EVALUATOR_RTL ?= rtl
EVALUATOR_VECTORS ?= tests/unit
EVALUATOR_DIR ?= $(BUILD_DIR)/unit/evaluator
EVALUATOR_MODULES = codebook eval_lane eval_lane_pair lane_form lane_log lane_product lane_product_serial selector clock_gate
PRODUCT_WIDTHS = 36 38

evaluator_files = tests/unit/evaluator_tb.sv $(foreach module,$(EVALUATOR_MODULES),$(1)/$(module).v) \
	tb/models/ICGx1_ASAP7_75t_R.v

# $(call unit_bench_sim,FILES,TOP,OPTIONS,LOG) and $(call unit_bench_verilator,FILES,TOP,OPTIONS,RUN OPTIONS,DIR,LOG):
# one run, which passes only with exit 0 and the BENCH PASS line
unit_bench_sim = mkdir -p $(dir $(4)) && start=$$(date +%s); \
	$(call simulate,$(1) $(3),$(2)) > $(4) 2>&1; status=$$?; \
	grep -h '^WIDTH\|^LANES\|^BENCH' $(4) || tail -20 $(4); \
	echo "$(2) $(3), simulator: exit $$status after $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && grep -q '^BENCH PASS' $(4)

unit_bench_verilator = rm -rf $(5) && mkdir -p $(5) && start=$$(date +%s); \
	$(VERILATOR) --binary --timing -j $(VERILATOR_JOBS) -Wno-fatal --top-module $(2) $(3) --Mdir $(5) \
		$(1) > $(5)/build.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ]; then $(5)/V$(2) $(4) > $(6) 2>&1; status=$$?; \
	else tail -20 $(5)/build.log; echo "BENCH BUILD STOPPED" > $(6); fi; \
	grep -h '^WIDTH\|^LANES\|^BENCH' $(6) || tail -20 $(6); \
	echo "$(2) $(3), Verilator: exit $$status after $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && grep -q '^BENCH PASS' $(6)

.PHONY: evaluator-bench product-bench

EVALUATOR_FILES = $(call evaluator_files,$(EVALUATOR_RTL))
PRODUCT_FILES = tests/unit/evaluator_product_tb.sv $(EVALUATOR_RTL)/lane_product.v

evaluator-bench:
	@failed=""; \
	for lanes in 1 2 3; do \
	  ( $(call unit_bench_sim,$(EVALUATOR_FILES),evaluator_tb,-G LANES=$$lanes +vectors=$(EVALUATOR_VECTORS),$(EVALUATOR_DIR)/sim_$$lanes.log) ) \
	    || failed="$$failed sim-$$lanes"; \
	done; \
	( $(call unit_bench_verilator,$(EVALUATOR_FILES),evaluator_tb,-GLANES=2,+vectors=$(EVALUATOR_VECTORS),$(EVALUATOR_DIR)/verilator,$(EVALUATOR_DIR)/verilator.log) ) \
	  || failed="$$failed verilator"; \
	if [ -n "$$failed" ]; then echo "EVALUATOR BENCH FAIL:$$failed"; exit 1; fi; \
	echo "EVALUATOR BENCH PASS"

product-bench:
	@failed=""; \
	for width in $(PRODUCT_WIDTHS); do \
	  ( $(call unit_bench_sim,$(PRODUCT_FILES),evaluator_product_tb,-G WIDTH=$$width,$(EVALUATOR_DIR)/product_sim_$$width.log) ) \
	    || failed="$$failed sim-$$width"; \
	  ( $(call unit_bench_verilator,$(PRODUCT_FILES),evaluator_product_tb,-GWIDTH=$$width,,$(EVALUATOR_DIR)/product_$$width,$(EVALUATOR_DIR)/product_verilator_$$width.log) ) \
	    || failed="$$failed verilator-$$width"; \
	done; \
	if [ -n "$$failed" ]; then echo "PRODUCT BENCH FAIL:$$failed"; exit 1; fi; \
	echo "PRODUCT BENCH PASS"

# SRAM CLOCK GATES
# make sram-gate [SRAM_GATE_RTL=folder with the wrappers' RTL] [SRAM_GATE_DIR=folder for logs and builds]
SRAM_GATE_RTL ?= rtl
SRAM_GATE_DIR ?= $(BUILD_DIR)/unit/sram_gate
SRAM_GATE_MODULES = sram_256x32 sram_256x64 clock_gate
SRAM_GATE_FAULT = tests/unit/sram_gate_fault.patch

sram_gate_files = tests/unit/sram_gate_tb.sv $(foreach module,$(SRAM_GATE_MODULES),$(1)/$(module).v) \
	tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeram7_256x32.v tb/models/fakeram_256x64.v

# $(call sram_gate_sim,RTL,DIR) and $(call sram_gate_verilator,RTL,DIR): one run of the bench, which passes
# only with exit 0 and the PASS line
sram_gate_sim = mkdir -p $(2) && start=$$(date +%s); \
	$(call simulate,$(call sram_gate_files,$(1)),sram_gate_tb) > $(2)/sim.log 2>&1; status=$$?; \
	grep -h '^sram_256\|^SRAM GATE' $(2)/sim.log || tail -20 $(2)/sim.log; \
	echo "SRAM gate, simulator: exit $$status after $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && grep -q '^SRAM GATE PASS' $(2)/sim.log

sram_gate_verilator = rm -rf $(2)/verilator && mkdir -p $(2) && start=$$(date +%s); \
	$(VERILATOR) --binary --timing -j $(VERILATOR_JOBS) -Wno-fatal --top-module sram_gate_tb --Mdir $(2)/verilator \
		$(call sram_gate_files,$(1)) > $(2)/verilator_build.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ]; then $(2)/verilator/Vsram_gate_tb > $(2)/verilator.log 2>&1; status=$$?; \
	else tail -20 $(2)/verilator_build.log; echo "SRAM GATE BUILD STOPPED" > $(2)/verilator.log; fi; \
	grep -h '^sram_256\|^SRAM GATE' $(2)/verilator.log || tail -20 $(2)/verilator.log; \
	echo "SRAM gate, Verilator: exit $$status after $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && grep -q '^SRAM GATE PASS' $(2)/verilator.log

.PHONY: sram-gate sram-gate-sim sram-gate-verilator sram-gate-selftest

sram-gate: sram-gate-sim sram-gate-verilator

sram-gate-sim:
	@$(call sram_gate_sim,$(SRAM_GATE_RTL),$(SRAM_GATE_DIR))

sram-gate-verilator:
	@$(call sram_gate_verilator,$(SRAM_GATE_RTL),$(SRAM_GATE_DIR))

# SRAM GATE SELF-TEST
# The fault holds both wrappers' gates open in a copy of the RTL, and both runs on the copy must end in
# SRAM GATE FAIL.
SRAM_GATE_FAULT_DIR = $(SRAM_GATE_DIR)/selftest

sram-gate-selftest:
	@rm -rf $(SRAM_GATE_FAULT_DIR)
	@mkdir -p $(SRAM_GATE_FAULT_DIR)
	@cp -r $(SRAM_GATE_RTL) $(SRAM_GATE_FAULT_DIR)/rtl
	@patch --quiet -p1 -d $(SRAM_GATE_FAULT_DIR) < $(SRAM_GATE_FAULT) \
		|| { echo "SRAM GATE SELFTEST FAIL, the fault does not apply"; exit 1; }
	@for module in sram_256x32 sram_256x64; do \
	  ! cmp -s $(SRAM_GATE_RTL)/$$module.v $(SRAM_GATE_FAULT_DIR)/rtl/$$module.v \
	    || { echo "SRAM GATE SELFTEST FAIL, $$module is unchanged in the copy"; exit 1; }; \
	done
	@missed=""; \
	echo "faulty copy, simulator:"; \
	if ( $(call sram_gate_sim,$(SRAM_GATE_FAULT_DIR)/rtl,$(SRAM_GATE_FAULT_DIR)) ); then missed="$$missed simulator"; \
	elif ! grep -q '^SRAM GATE FAIL' $(SRAM_GATE_FAULT_DIR)/sim.log; then missed="$$missed simulator(no verdict)"; fi; \
	echo "faulty copy, Verilator:"; \
	if ( $(call sram_gate_verilator,$(SRAM_GATE_FAULT_DIR)/rtl,$(SRAM_GATE_FAULT_DIR)) ); then missed="$$missed Verilator"; \
	elif ! grep -q '^SRAM GATE FAIL' $(SRAM_GATE_FAULT_DIR)/verilator.log; then missed="$$missed Verilator(no verdict)"; fi; \
	if [ -n "$$missed" ]; then echo "SRAM GATE SELFTEST FAIL, not caught:$$missed"; exit 1; fi; \
	echo "SRAM GATE SELFTEST PASS, the fault was caught in both runs"

# CLOCK GATE PULSES ON THE WORKLOAD
# make gate-pulses runs the frozen bench with tests/unit/gate_pulse_monitor.sv as a second top and counts
# every clock gate's pulses against its enable cycles, and each SRAM's accesses. gate-pulses-before counts
# the same on the release before the SRAM and register gates, whose wrappers clock their macros in every cycle.
GATE_PULSES_DIR ?= $(BUILD_DIR)/unit/gate_pulses
GATE_PULSES_TEST ?= workload
GATE_PULSES_BEFORE_COMMIT = cf44206763ecf8db6026e10038dd398903d8a386
GATE_PULSES_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))' 2>/dev/null)
GATE_PULSES_BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])' 2>/dev/null)

# $(call gate_pulses,TREE,DIR,OPTIONS): one run on the RTL that TREE/design.json lists, which passes only
# with exit 0, BENCH PASS and GATE PULSES PASS
gate_pulses = mkdir -p $(2) && start=$$(date +%s); \
	design=$$(python3 -c 'import json; print(" ".join("$(1)/" + name for name in json.load(open("$(1)/design.json"))["files"]))'); \
	test -n "$$design" -a -n "$(GATE_PULSES_BENCH)" -a -n "$(GATE_PULSES_BENCH_TOP)" \
		|| { echo "GATE PULSES FAIL, no design or bench files"; exit 1; }; \
	$(SIM) $(3) tests/unit/gate_pulse_monitor.sv $(GATE_PULSES_BENCH) $$design $(wildcard tb/models/*.v) \
		--top $(GATE_PULSES_BENCH_TOP) --top gate_pulse_monitor +test=$(GATE_PULSES_TEST) > $(2)/sim.log 2>&1; \
	status=$$?; \
	grep -h '^BENCH' $(2)/sim.log; \
	sed -n '/^GATE PULSES [0-9]/,/^GATE PULSES \(PASS\|FAIL\)/p' $(2)/sim.log | grep . || tail -20 $(2)/sim.log; \
	echo "gate pulses, simulator: exit $$status after $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && grep -q '^BENCH PASS' $(2)/sim.log && grep -q '^GATE PULSES PASS' $(2)/sim.log

.PHONY: gate-pulses gate-pulses-before gate-pulses-selftest

gate-pulses:
	@$(call gate_pulses,.,$(GATE_PULSES_DIR))

gate-pulses-before:
	@rm -rf $(GATE_PULSES_DIR)/before
	@mkdir -p $(GATE_PULSES_DIR)/before/tree
	@git archive $(GATE_PULSES_BEFORE_COMMIT) design.json rtl | tar -x -C $(GATE_PULSES_DIR)/before/tree
	@$(call gate_pulses,$(GATE_PULSES_DIR)/before/tree,$(GATE_PULSES_DIR)/before,-D WITHOUT_NEW_GATES)

# The SRAM gate fault holds the nine SRAM gates open, so the monitor must end in GATE PULSES FAIL.
gate-pulses-selftest:
	@rm -rf $(GATE_PULSES_DIR)/selftest
	@mkdir -p $(GATE_PULSES_DIR)/selftest/tree
	@cp -r design.json rtl $(GATE_PULSES_DIR)/selftest/tree
	@patch --quiet -p1 -d $(GATE_PULSES_DIR)/selftest/tree < $(SRAM_GATE_FAULT) \
		|| { echo "GATE PULSES SELFTEST FAIL, the fault does not apply"; exit 1; }
	@if ( $(call gate_pulses,$(GATE_PULSES_DIR)/selftest/tree,$(GATE_PULSES_DIR)/selftest) ); then \
	  echo "GATE PULSES SELFTEST FAIL, the open SRAM gates passed"; exit 1; \
	elif ! grep -q '^GATE PULSES FAIL' $(GATE_PULSES_DIR)/selftest/sim.log; then \
	  echo "GATE PULSES SELFTEST FAIL, no verdict"; exit 1; \
	fi; \
	echo "GATE PULSES SELFTEST PASS, the open SRAM gates were caught"

include tests/unit/pair.mk
