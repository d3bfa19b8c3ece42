SHELL := /bin/bash
.DEFAULT_GOAL := place

include tools/tools.mk
include flow/flow.mk
include checks/checks.mk
include tests/scan/scan.mk

SIGNOFF_CONFIG = signoff/boldo_rsel.toml
SIGNOFF_OUT = build/signoff
SIGNOFF_JOBS ?= 8

# MODEL AND CASES
.PHONY: model cases
model:
	python3 -m unittest discover -s model -p 'test_*.py'

cases:
	python3 tests/cases/generate.py

# FOUR-STATE RESET SIMULATION
.PHONY: xcheck
xcheck:
	$(call simulate,tests/xcheck/reset_x_tb.sv $(RTL_FILES) $(wildcard tb/models/*.v),reset_x_tb)

# SIGN-OFF GROUPS RUN IN CI
.PHONY: bench early check
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/bench

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/early

# The test command of the README: model, reset check, bench, coverage and mutants, the flow through global placement with its
# checks, equivalence of the placed netlist, and the early sign-off run on the placed layout.
check: model xcheck bench place floorplan-check slice-check eqcheck-place early

# FULL SIGN-OFF
.PHONY: signoff
signoff:
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/full
