SHELL := /bin/bash
.DEFAULT_GOAL := place

# SPEED GRADES AND CONFIGURATIONS
# One RTL, two speed grades on the full-size floorplan: boldo_rsel (1.0625 GHz, the low-power part) and
# boldo_rsel_1200mhz (1.2 GHz), and the compact derivative boldo_rsel_compact: the 1.0625 GHz grade's
# netlist, constraints and goals in a smaller outline. GRADE names the configuration that a target builds
# and checks; each has its own build folder and sign-off configuration, and flow/grades.tcl holds the
# settings that differ between them. The compact takes the 1.0625 GHz grade's synthesized netlist and
# design description, and is never synthesized on its own.
GRADES = boldo_rsel boldo_rsel_1200mhz
COMPACT = boldo_rsel_compact
CONFIGS = $(GRADES) $(COMPACT)
GRADE ?= boldo_rsel
ifeq ($(filter $(GRADE),$(CONFIGS)),)
$(error GRADE=$(GRADE) names no configuration; give one of $(CONFIGS))
endif
export GRADE
BUILD_DIR = build/$(GRADE)
ifeq ($(GRADE),$(COMPACT))
SYNTH_FROM = boldo_rsel
SYNTH_NETLIST = build/$(SYNTH_FROM)/synth/boldo_rsel.v
DESIGN_JSON = design.json
else
DESIGN_JSON = $(if $(filter boldo_rsel,$(GRADE)),design.json,design_$(patsubst boldo_rsel_%,%,$(GRADE)).json)
endif

include tools/tools.mk
include flow/flow.mk
include flow/gds.mk
include checks/checks.mk
include tests/scan/scan.mk
include tests/eco/eco.mk
include tests/unit/unit.mk
include tests/change/change.mk

SIGNOFF_CONFIG = signoff/$(GRADE).toml
SIGNOFF_OUT = build/signoff/$(GRADE)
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

# The test command of the README, in three strands side by side, after the 1.0625 GHz grade's synthesis,
# which the compact takes. One runs the model's tests, the reset check, the clock-gate benches, the Gram,
# evaluator, product and pair-lane benches, then bench, coverage and mutants at the 1.0625 GHz grade's
# period and the bench alone at the 1.2 GHz grade's, and then the compact through global placement with the floorplan, outline and slice checks, the outline
# check's self-test, equivalence of the placed netlist and the early sign-off run. The second runs the
# 1.0625 GHz grade's flow through global placement with its checks, equivalence of the placed netlist, the
# early sign-off run on the placed layout, then the route and the project's checks of the routed database,
# the clock trees and the scan chains. The third runs the 1.2 GHz grade through global placement with the
# same checks, equivalence and early run. Each strand runs its steps in order.
CHECK_BENCHES = model xcheck lane-gate sram-gate sram-gate-selftest gram-bench gram-bench-selftest evaluator-bench \
	product-bench pair-lane pair-lane-selftest bench bench-1200mhz
CHECK_PLACED = place floorplan-check slice-check equivalence-place early
CHECK_PLACED_1200MHZ = $(CHECK_PLACED)
CHECK_PLACED_COMPACT = place floorplan-check outline-check-placed outline-selftest slice-check equivalence-place early
CHECK_LAYOUT = $(CHECK_PLACED) route routed-checks clock-report scan-sim
CHECK_JOBS ?= 4
CHECK_PNR_THREADS ?= 4

.PHONY: check-benches check-layout check-placed check-compact check-netlist bench-1200mhz
check: check-netlist
	@$(MAKE) --no-print-directory -j 3 check-benches check-layout check-placed

# The 1.0625 GHz grade's netlist, built once before any layout starts
check-netlist:
	@$(MAKE) --no-print-directory synth GRADE=boldo_rsel

check-benches:
	@$(MAKE) --no-print-directory -j 1 $(CHECK_BENCHES) SIGNOFF_JOBS=$(CHECK_JOBS)
	@$(MAKE) --no-print-directory check-compact

check-compact:
	@$(MAKE) --no-print-directory -j 1 $(CHECK_PLACED_COMPACT) GRADE=$(COMPACT) SIGNOFF_JOBS=$(CHECK_JOBS) \
	  PNR_THREADS=$(CHECK_PNR_THREADS) EQ_THREADS=$(CHECK_PNR_THREADS)

bench-1200mhz:
	signoff run signoff/boldo_rsel_1200mhz.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/boldo_rsel_1200mhz/bench

check-layout:
	@$(MAKE) --no-print-directory -j 1 $(CHECK_LAYOUT) GRADE=boldo_rsel SIGNOFF_JOBS=$(CHECK_JOBS)

check-placed:
	@$(MAKE) --no-print-directory -j 1 $(CHECK_PLACED_1200MHZ) GRADE=boldo_rsel_1200mhz SIGNOFF_JOBS=$(CHECK_JOBS) \
	  PNR_THREADS=$(CHECK_PNR_THREADS) SYNTH_THREADS=$(CHECK_PNR_THREADS) EQ_THREADS=$(CHECK_PNR_THREADS)

# FULL SIGN-OFF
# From a clean checkout: release 1.0 for the frozen tables, the 1.0625 GHz grade's synthesis (which the
# compact takes), then for each configuration the layout to GDS and its pictures, the sign-off command and
# the project's own checks of the routed design. The two grades run side by side; the compact starts when
# the 1.0625 GHz grade has finished, so that at most two sign-off runs and two layouts stand on the machine
# at once. Every step runs even when one before it fails, and the target fails if any did. make
# signoff-grade GRADE=... runs one configuration.
SIGNOFF_FULL_JOBS ?= 3
PROJECT_CHECKS = routed-checks clock-report scan-sim scan-sim-selftest spare-count-selftest equivalence-final xcheck lane-gate lane-gate-selftest \
	sram-gate sram-gate-selftest gate-pulses gate-pulses-selftest gram-bench gram-bench-selftest evaluator-bench product-bench \
	pair-lane pair-lane-selftest \
	view-check view-check-selftest slice-check-final slice-overflow-selftest
# The compact's die is held to its area limit by the outline check, which must fail on a larger die.
ifeq ($(GRADE),$(COMPACT))
PROJECT_CHECKS += outline-selftest
endif

.PHONY: signoff signoff-grade project-checks signoff-boldo_rsel-then-compact $(addprefix signoff-,$(CONFIGS))
# SIGNOFF_FLAGS takes --record or --release.
SIGNOFF_FLAGS ?=
FROZEN_START_DEF = build/releases/1.0/build/boldo_rsel/final/boldo_rsel.def

signoff: $(FROZEN_START_DEF)
	@$(MAKE) --no-print-directory synth GRADE=boldo_rsel
	@$(MAKE) --no-print-directory -k -j 2 signoff-boldo_rsel_1200mhz signoff-boldo_rsel-then-compact

signoff-boldo_rsel-then-compact:
	@status=0; \
	$(MAKE) --no-print-directory signoff-boldo_rsel || status=1; \
	$(MAKE) --no-print-directory signoff-$(COMPACT) || status=1; \
	exit $$status

$(addprefix signoff-,$(CONFIGS)): signoff-%:
	@$(MAKE) --no-print-directory signoff-grade GRADE=$* > build/signoff-$*.log 2>&1; status=$$?; \
	  grep -h -E '^(SIGNOFF|make: \*\*\*)' build/signoff-$*.log; echo "grade $*: exit $$status, log build/signoff-$*.log"; exit $$status

signoff-grade: $(FROZEN_START_DEF)
	@status=0; \
	$(MAKE) --no-print-directory gds picture-final views || status=1; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_FULL_JOBS) --out $(SIGNOFF_OUT)/full || status=1; \
	$(MAKE) --no-print-directory -k project-checks || status=1; \
	exit $$status

project-checks: $(PROJECT_CHECKS)

# EARLIER RELEASES
# make earlier-release RELEASE=1.0, 1.1, 2.0, 3.0, 3.1 or 3.2 checks the release's commit out into a work tree
# under build/releases and builds it there with that commit's own make rules: release 1.0 to its GDS and
# views, release 1.1 from release 1.0's database through its ECO to its GDS and views, release 2.0 to its
# GDS and views, releases 3.0 and 3.1 to both grades' GDS and views, one grade after the other, and release
# 3.2 to both grades' release 3.1 bases and then its change in metal on each, to its GDS and views.
RELEASES_DIR = build/releases
RELEASE_1.0_COMMIT = a14af58103de2c0b67ee09ee609a1fc3a8a5a456
RELEASE_1.0_TARGETS = gds views
RELEASE_1.1_COMMIT = e6148135967388dc31c2fd14382d3f763a3bc4ce
RELEASE_1.1_TARGETS = release-1.1
RELEASE_2.0_COMMIT = 398711e02c0ac4fae917a3b3fd114c7aa1283251
RELEASE_2.0_TARGETS = gds views
RELEASE_3.0_COMMIT = ae2bbe2e528f83677ca4c8e98ac32927559d0cc5
RELEASE_3.0_TARGETS = gds views
RELEASE_3.0_GRADES = boldo_rsel boldo_rsel_1200mhz
RELEASE_3.1_COMMIT = 15f662deb6f4a46551f1972153c88959f83be96b
RELEASE_3.1_TARGETS = gds views
RELEASE_3.1_GRADES = boldo_rsel boldo_rsel_1200mhz
RELEASE_3.2_COMMIT = a76a7febc483fb74c1d16ee18db89700f4db9aca
RELEASE_3.2_TARGETS = metal-eco-gds metal-eco-views
RELEASE_3.2_GRADES = boldo_rsel boldo_rsel_1200mhz

.PHONY: earlier-release
earlier-release:
	@test -n "$(RELEASE_$(RELEASE)_COMMIT)" || { echo "give RELEASE=1.0, 1.1, 2.0, 3.0, 3.1 or 3.2"; exit 2; }
	@tree=$(RELEASES_DIR)/$(RELEASE); \
	if [ ! -e $$tree/.git ]; then \
	  rm -rf $$tree; mkdir -p $(RELEASES_DIR); \
	  git worktree prune; git worktree add --detach $$tree $(RELEASE_$(RELEASE)_COMMIT) > /dev/null || exit 1; \
	fi; \
	test "$$(git -C $$tree rev-parse HEAD)" = "$(RELEASE_$(RELEASE)_COMMIT)" \
	  || { echo "$$tree is not at release $(RELEASE)'s commit"; exit 1; }; \
	echo "release $(RELEASE): commit $(RELEASE_$(RELEASE)_COMMIT) in $$tree"; \
	if [ -z "$(RELEASE_$(RELEASE)_GRADES)" ]; then \
	  env -u MAKEFLAGS -u MAKEOVERRIDES -u MAKELEVEL -u GRADE $(MAKE) --no-print-directory -C $$tree $(RELEASE_$(RELEASE)_TARGETS); \
	else \
	  for grade in $(RELEASE_$(RELEASE)_GRADES); do \
	    env -u MAKEFLAGS -u MAKEOVERRIDES -u MAKELEVEL -u GRADE $(MAKE) --no-print-directory -C $$tree \
	      $(RELEASE_$(RELEASE)_TARGETS) GRADE=$$grade || exit 1; \
	  done; \
	fi

# Both grades' sign-off hold their boundary to release 1.0's final DEF.
$(FROZEN_START_DEF):
	@$(MAKE) --no-print-directory earlier-release RELEASE=1.0
