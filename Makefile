SHELL := /bin/bash
.DEFAULT_GOAL := place

include tools/tools.mk
include flow/flow.mk
include flow/gds.mk
include checks/checks.mk
include tests/scan/scan.mk
include tests/eco/eco.mk
include tests/unit/unit.mk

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

# The test command of the README, in two strands side by side. One runs the model's tests, the reset check,
# the lane's clock-gate bench, then bench, coverage and mutants. The other
# runs the flow through global placement with its checks, equivalence of the placed netlist, the early
# sign-off run on the placed layout, then the route and the project's checks of the routed database, the
# clock trees and the scan chains. Each strand runs its steps in order.
CHECK_BENCHES = model xcheck lane-gate sram-gate sram-gate-selftest bench
CHECK_LAYOUT = place floorplan-check slice-check equivalence-place early route routed-checks clock-report scan-sim
CHECK_JOBS ?= 4

.PHONY: check-benches check-layout
check:
	@$(MAKE) --no-print-directory -j 2 check-benches check-layout

check-benches:
	@$(MAKE) --no-print-directory -j 1 $(CHECK_BENCHES) SIGNOFF_JOBS=$(CHECK_JOBS)

check-layout:
	@$(MAKE) --no-print-directory -j 1 $(CHECK_LAYOUT) SIGNOFF_JOBS=$(CHECK_JOBS)

# FULL SIGN-OFF
# From a clean checkout: synthesis, the layout to GDS and its pictures, the sign-off command, then the
# project's own checks of the routed design. Every step runs even when one before it fails, and the target
# fails if any did.
SIGNOFF_FULL_JOBS ?= 4
PROJECT_CHECKS = routed-checks clock-report scan-sim scan-sim-selftest equivalence-final xcheck lane-gate lane-gate-selftest \
	sram-gate sram-gate-selftest gate-pulses gate-pulses-selftest \
	view-check view-check-selftest

.PHONY: signoff project-checks
# SIGNOFF_FLAGS takes --record or --release.
SIGNOFF_FLAGS ?=
FROZEN_START_DEF = build/releases/1.0/build/boldo_rsel/final/boldo_rsel.def

signoff: gds picture-final views $(FROZEN_START_DEF)
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_FULL_JOBS) --out $(SIGNOFF_OUT)/full || status=1; \
	$(MAKE) --no-print-directory -k project-checks || status=1; \
	exit $$status

project-checks: $(PROJECT_CHECKS)

# EARLIER RELEASES
# make earlier-release RELEASE=1.0 or RELEASE=1.1 checks the release's commit out into a work tree under
# build/releases and builds it there with that commit's own make rules: release 1.0 to its GDS and views,
# release 1.1 from release 1.0's database through its ECO to its GDS and views.
RELEASES_DIR = build/releases
RELEASE_1.0_COMMIT = a14af58103de2c0b67ee09ee609a1fc3a8a5a456
RELEASE_1.0_TARGETS = gds views
RELEASE_1.1_COMMIT = e6148135967388dc31c2fd14382d3f763a3bc4ce
RELEASE_1.1_TARGETS = release-1.1

.PHONY: earlier-release
earlier-release:
	@test -n "$(RELEASE_$(RELEASE)_COMMIT)" || { echo "give RELEASE=1.0 or RELEASE=1.1"; exit 2; }
	@tree=$(RELEASES_DIR)/$(RELEASE); \
	if [ ! -e $$tree/.git ]; then \
	  rm -rf $$tree; mkdir -p $(RELEASES_DIR); \
	  git worktree prune; git worktree add --detach $$tree $(RELEASE_$(RELEASE)_COMMIT) > /dev/null || exit 1; \
	fi; \
	test "$$(git -C $$tree rev-parse HEAD)" = "$(RELEASE_$(RELEASE)_COMMIT)" \
	  || { echo "$$tree is not at release $(RELEASE)'s commit"; exit 1; }; \
	echo "release $(RELEASE): commit $(RELEASE_$(RELEASE)_COMMIT) in $$tree"; \
	env -u MAKEFLAGS -u MAKEOVERRIDES -u MAKELEVEL $(MAKE) --no-print-directory -C $$tree $(RELEASE_$(RELEASE)_TARGETS)

# Release 2.0's sign-off holds its boundary to release 1.0's final DEF.
$(FROZEN_START_DEF):
	@$(MAKE) --no-print-directory earlier-release RELEASE=1.0
