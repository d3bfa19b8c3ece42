# The make calls for release 1.1's folders below read this file again with R11_SUBMAKE set, and then take
# none of its rules.
ifndef R11_SUBMAKE

# RELEASE 1.1 SOURCES
# A copy of the release 1.0 sources with the patches of eco/ applied, and its test cases generated again.
R11_DIR ?= build/release_1_1
R11_SRC = $(R11_DIR)/src
R11_PATCHES = $(sort $(wildcard eco/*.patch))
R11_BASE = design.json $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.v model/*.py tests/cases/*.py)
R11_RTL_FILES = $(addprefix $(R11_SRC)/,$(RTL_FILES))

.PHONY: release-1.1-src
release-1.1-src: $(R11_SRC)/design.json

$(R11_DIR)/src.sum: $(R11_BASE) $(R11_PATCHES) eco/design_paths.py FORCE
	$(call content_stamp,$(R11_BASE) $(R11_PATCHES) eco/design_paths.py,)

$(R11_SRC)/design.json: $(R11_DIR)/src.sum
	rm -rf $(R11_SRC)
	mkdir -p $(R11_SRC)/tests
	cp -r design.json rtl tb model $(R11_SRC)/
	cp -r tests/cases $(R11_SRC)/tests/
	for patch in $(R11_PATCHES); do patch -s -p1 -d $(R11_SRC) < $$patch || exit 1; done
	python3 $(R11_SRC)/tests/cases/generate.py > $(R11_DIR)/cases.log 2>&1 || { tail -n 20 $(R11_DIR)/cases.log; exit 1; }
	python3 eco/design_paths.py $@ $(R11_SRC)

# RELEASE 1.1 BENCH
# The patched design's bench, coverage and mutants, as the bench target runs them for release 1.0
R11_SIGNOFF_CONFIG = signoff/boldo_rsel_eco.toml

.PHONY: bench-1.1
bench-1.1: $(R11_SRC)/design.json
	signoff run $(R11_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/bench-1.1

# RELEASE 1.1 SYNTHESIS
# The patched RTL, by the same script as release 1.0
R11_SYNTH_DIR = $(R11_DIR)/synth
R11_SYNTH = $(R11_SYNTH_DIR)/boldo_rsel.v
R10_SYNTH = $(SYNTH_DIR)/boldo_rsel.v

.PHONY: synth-1.1
synth-1.1: $(R11_SRC)/design.json
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(R11_SYNTH_DIR) RTL_FILES="$(R11_RTL_FILES)"

# FUNCTIONAL PATCH
# Registers of the patched netlist that differ from release 1.0's, or are new, come from the equivalence
# checker (eq_differences in tools/tools.mk). Their input cones are cut from the patched netlist and copied
# into a copy of release 1.0's ECO-stage database, before fill.
R11_PNR = $(R11_DIR)/pnr
R11_FINAL = $(R11_DIR)/final
R10_ECO_DB = $(PNR_DIR)/11_eco.odb
R10_CHAINS = $(PNR_DIR)/6_scan_stitch.chains
R11_CHANGED = $(R11_DIR)/eco/changed.txt
R11_PATCH = $(R11_DIR)/eco/patch.txt
R11_LEFS := $(shell echo 'source flow/settings.tcl; puts [concat $$cell_lefs $$macro_lefs]' | tclsh 2> /dev/null)
R11_FLOW_ENV = PNR_DIR=$(R11_PNR) NETLIST=$(R11_SYNTH) FLOW_SDC=$(FLOW_SDC) PNR_HOOKS=eco/settings.tcl \
	TOOL_HOOKS=$(PNR_HOOKS) MODE_SDCS="$(MODE_SDCS)"

$(R11_DIR)/eco/changed.sum: $(R10_SYNTH) FORCE | synth-1.1
	$(call content_stamp,$(R10_SYNTH) $(R11_SYNTH),)

$(R11_CHANGED): $(R11_DIR)/eco/changed.sum
	$(call eq_differences,differences_1.1,$(R10_SYNTH),$(R11_SYNTH),$@)

$(R11_PATCH): $(R11_CHANGED) eco/cones.py
	python3 eco/cones.py --netlist $(R11_SYNTH) --changed $(R11_CHANGED) --lef $(R11_LEFS) --out $@

# The same patch on release 1.0's synthesized netlist gives the netlist that the layout now holds, before
# scan and repair. Sign-off compares the routed netlist with it.
R11_PATCHED = $(R11_DIR)/patched/boldo_rsel.v

$(R11_PATCHED): $(R10_SYNTH) $(R11_PATCH) eco/patch_netlist.py eco/cones.py
	@mkdir -p $(@D)
	python3 eco/patch_netlist.py --netlist $(R10_SYNTH) --patch $(R11_PATCH) --lef $(R11_LEFS) --out $@

R11_PATCH_INPUTS = $(R10_ECO_DB) $(R10_CHAINS) $(R11_PATCH) $(FLOW_COMMON) eco/settings.tcl eco/1_patch.tcl
$(R11_PNR)/10_detail_route.sum: $(R11_PATCH_INPUTS) FORCE
	$(call content_stamp,$(R11_PATCH_INPUTS),$(PNR) $(R11_FLOW_ENV))

$(R11_PNR)/10_detail_route.odb: $(R11_PNR)/10_detail_route.sum
	@echo "release 1.1 patch ..."
	@if $(R11_FLOW_ENV) ECO_START_DB=$(R10_ECO_DB) ECO_START_CHAINS=$(R10_CHAINS) ECO_PATCH=$(R11_PATCH) \
	    $(PNR) eco/1_patch.tcl > $(R11_PNR)/10_eco_patch.log 2>&1; then \
	  grep -h '^ECO patch' $(R11_PNR)/10_eco_patch.log; \
	else \
	  grep -h -E '^(Error|\[ERROR)' $(R11_PNR)/10_eco_patch.log || tail -n 30 $(R11_PNR)/10_eco_patch.log; rm -f $@; exit 1; \
	fi

# ECO STAGE, FILL AND OUTPUTS
# The stage scripts of release 1.0 run on the patched database in release 1.1's folders.
R11_ECO_INPUTS = $(R11_PNR)/10_detail_route.odb $(MODE_SDC_FILES) $(FLOW_COMMON) eco/settings.tcl flow/11_eco.tcl
$(R11_PNR)/11_eco.sum: $(R11_ECO_INPUTS) FORCE
	$(call content_stamp,$(R11_ECO_INPUTS),$(PNR) $(R11_FLOW_ENV))

$(R11_PNR)/11_eco.odb: $(R11_PNR)/11_eco.sum
	@echo "release 1.1 ECO stage ..."
	@if $(R11_FLOW_ENV) $(PNR) flow/11_eco.tcl > $(R11_PNR)/11_eco.log 2>&1; then \
	  grep -h '^ECO' $(R11_PNR)/11_eco.log; \
	else \
	  grep -h -E '^(ECO|Error)' $(R11_PNR)/11_eco.log || tail -n 30 $(R11_PNR)/11_eco.log; rm -f $@; exit 1; \
	fi

# Every make call below names the stage list empty, so that release 1.0's stage rules stay out of these
# folders and the release 1.1 files are taken as they are.
R11_MAKE = $(MAKE) --no-print-directory R11_SUBMAKE=1 STAGES= BUILD_DIR=$(R11_DIR) PNR_DIR=$(R11_PNR) FINAL_DIR=$(R11_FINAL) \
	SYNTH_DIR=$(R11_SYNTH_DIR) SYNTH_NETLIST=$(R11_SYNTH) RTL_FILES="$(R11_RTL_FILES)" \
	SCAN_NETLIST=$(R11_FINAL)/boldo_rsel.v SCAN_CHAINS=$(R11_PNR)/6_scan_stitch.chains SCAN_DIR=$(R11_DIR)/scan \
	EQ_ROOT=$(realpath build)/release_1_1/eqcheck

$(R11_PNR)/11_eco.checked: $(R11_PNR)/11_eco.odb
	@$(R11_MAKE) floorplan-check slice-check CHECK_DB=$<
	@touch $@

R11_FINISH_INPUTS = $(R11_PNR)/11_eco.odb $(FLOW_SDC_FILES) $(FLOW_COMMON) eco/settings.tcl flow/12_finish.tcl
$(R11_PNR)/12_finish.sum: $(R11_FINISH_INPUTS) FORCE
	$(call content_stamp,$(R11_FINISH_INPUTS),$(PNR) $(R11_FLOW_ENV))

$(R11_PNR)/12_finish.odb: $(R11_PNR)/12_finish.sum $(R11_PNR)/11_eco.checked
	@echo "release 1.1 finish ..."
	@if $(R11_FLOW_ENV) $(PNR) flow/12_finish.tcl > $(R11_PNR)/12_finish.log 2>&1; then \
	  grep -h '^FINISHED' $(R11_PNR)/12_finish.log; \
	else \
	  grep -h -E '^(FAIL|Error)' $(R11_PNR)/12_finish.log || tail -n 30 $(R11_PNR)/12_finish.log; rm -f $@; exit 1; \
	fi

.PHONY: release-1.1-route release-1.1
release-1.1-route: $(R11_PNR)/12_finish.odb

# Release 1.1 to GDS, views and pictures
release-1.1: $(R11_PNR)/12_finish.odb $(R11_PATCHED)
	@$(R11_MAKE) gds views picture-final

# FROZEN START
# Release 1.0's ECO-stage database as a DEF, against which the sign-off configuration of release 1.1 holds
# the layout
R11_START_DEF = $(R11_DIR)/start/boldo_rsel.def

$(R11_START_DEF): $(R10_ECO_DB) eco/start_def.tcl
	@mkdir -p $(@D)
	@$(R11_FLOW_ENV) ECO_START_DB=$(R10_ECO_DB) ECO_START_DEF=$@ $(PNR) eco/start_def.tcl > $(@D)/start_def.log 2>&1 \
	  || { tail -n 20 $(@D)/start_def.log; rm -f $@; exit 1; }

# RELEASE 1.1 EQUIVALENCE
# Three proofs, registers paired by name: the patched synthesis against the patched RTL, the patched netlist
# (release 1.0's synthesized netlist with the patched cones) against the patched synthesis, and the routed
# netlist against the patched netlist, scan_en held at 0. Together they tie the routed netlist to the
# patched RTL.
R11_EQ_BUDGET_S ?= 1800

.PHONY: equivalence-1.1 equivalence-1.1-patched
equivalence-1.1: $(R11_FINAL)/boldo_rsel.v $(R11_PATCHED)
	@status=0; \
	$(R11_MAKE) equivalence-synth || status=1; \
	$(MAKE) --no-print-directory equivalence-1.1-patched || status=1; \
	$(MAKE) --no-print-directory equivalence-1.1-routed || status=1; \
	exit $$status

equivalence-1.1-patched: $(R11_PATCHED) synth-1.1
	$(call eq_netlists,release_1_1_patched,$(R11_SYNTH),$(R11_PATCHED))

equivalence-1.1-patched: EQ_BUDGET_S = $(R11_EQ_BUDGET_S)

.PHONY: equivalence-1.1-routed
equivalence-1.1-routed: $(R11_FINAL)/boldo_rsel.v $(R11_PATCHED)
	$(call eq_netlists,release_1_1_routed,$(R11_PATCHED),$(R11_FINAL)/boldo_rsel.v)

# RELEASE 1.1 CHECKS
# The project's checks of release 1.0, each on release 1.1's database, netlist, chains and RTL
R11_CHECKS = routed-checks clock-report scan-sim scan-sim-selftest xcheck view-check view-check-selftest

.PHONY: release-1.1-checks
release-1.1-checks: release-1.1
	@status=0; \
	$(R11_MAKE) -k $(R11_CHECKS) || status=1; \
	$(MAKE) --no-print-directory equivalence-1.1 || status=1; \
	exit $$status

# RELEASE 1.1 SIGN-OFF
# From a clean checkout: release 1.0's database, the patch, the ECO stage and the outputs, the sign-off
# command with release 1.1's configuration, then the project's checks. R11_SIGNOFF_FLAGS takes --record or
# --release.
R11_SIGNOFF_FLAGS ?=

.PHONY: signoff-1.1
signoff-1.1: release-1.1 $(R11_START_DEF)
	@status=0; \
	signoff run $(R11_SIGNOFF_CONFIG) $(R11_SIGNOFF_FLAGS) -j $(SIGNOFF_FULL_JOBS) --out $(SIGNOFF_OUT)/eco-full || status=1; \
	$(R11_MAKE) -k $(R11_CHECKS) || status=1; \
	$(MAKE) --no-print-directory equivalence-1.1 || status=1; \
	exit $$status

endif
