ifndef METAL_ECO_SUBMAKE

# RELEASE 3.2 PATCHED NETLIST
# The grade's release 3.1 synthesized netlist with the change's gates written in. Sign-off compares the
# routed netlist with it.
METAL_ECO_BUILD = $(BUILD_DIR)/metal_eco
METAL_ECO_PATCHED = $(METAL_ECO_BUILD)/patched/boldo_rsel.v
METAL_ECO_PNR = $(METAL_ECO_BUILD)/pnr
METAL_ECO_FINAL = $(METAL_ECO_BUILD)/final
METAL_ECO_DB = $(METAL_ECO_PNR)/1_metal_eco.odb
METAL_EDIT = eco/metal_edit.tcl $(FLOW_COMMON)

PATCHED_INPUTS = $(SYNTH_NETLIST) $(METAL_EDIT) eco/patch_netlist.tcl
$(METAL_ECO_PATCHED).sum: $(PATCHED_INPUTS) FORCE
	$(call content_stamp,$(PATCHED_INPUTS),$(PNR))

$(METAL_ECO_PATCHED): $(METAL_ECO_PATCHED).sum
	@echo "release 3.2 patched netlist ..."
	@$(FLOW_ENV) PNR_DIR=$(@D) ECO_NETLIST=$(SYNTH_NETLIST) ECO_OUT=$@ $(PNR) eco/patch_netlist.tcl > $(@D)/patch_netlist.log 2>&1 \
	  || { grep -h -E '^Error' $(@D)/patch_netlist.log || tail -n 20 $(@D)/patch_netlist.log; rm -f $@; exit 1; }
	@grep -h '^ECO' $(@D)/patch_netlist.log

# RELEASE 3.2 STAGE
# The change in metal on the grade's release 3.1 routed and filled database, into build/GRADE/metal_eco
METAL_ECO_STAGE_INPUTS = $(ROUTED_DB) $(METAL_EDIT) eco/1_metal_eco.tcl $(FLOW_SDC_FILES)
$(METAL_ECO_DB:.odb=.sum): $(METAL_ECO_STAGE_INPUTS) FORCE
	$(call content_stamp,$(METAL_ECO_STAGE_INPUTS),$(PNR) $(FLOW_ENV))

$(METAL_ECO_DB): $(METAL_ECO_DB:.odb=.sum)
	@echo "release 3.2 metal change ..."
	@if $(FLOW_ENV) PNR_DIR=$(METAL_ECO_PNR) ECO_START_DB=$(ROUTED_DB) $(PNR) eco/1_metal_eco.tcl > $(METAL_ECO_PNR)/1_metal_eco.log 2>&1; then \
	  grep -h '^ECO' $(METAL_ECO_PNR)/1_metal_eco.log; \
	else \
	  grep -h -E '^(ECO|Error)' $(METAL_ECO_PNR)/1_metal_eco.log || tail -n 30 $(METAL_ECO_PNR)/1_metal_eco.log; rm -f $@; exit 1; \
	fi

$(METAL_ECO_FINAL)/boldo_rsel.def $(METAL_ECO_FINAL)/boldo_rsel.v $(METAL_ECO_FINAL)/boldo_rsel.spef: $(METAL_ECO_DB)

.PHONY: metal-eco metal-eco-patched
metal-eco: $(METAL_ECO_DB)
metal-eco-patched: $(METAL_ECO_PATCHED)

# RELEASE 3.2 OUTPUTS AND CHECKS
# The project's rules for GDS, pictures, views and checks, in the ECO's folders. The stage list is empty,
# so that no stage rule of the flow runs there.
METAL_ECO_MAKE = $(MAKE) --no-print-directory METAL_ECO_SUBMAKE=1 STAGES= BUILD_DIR=$(METAL_ECO_BUILD) \
	PNR_DIR=$(METAL_ECO_PNR) FINAL_DIR=$(METAL_ECO_FINAL) ROUTED_DB=$(METAL_ECO_DB) \
	SCAN_NETLIST=$(METAL_ECO_FINAL)/boldo_rsel.v SCAN_CHAINS=$(PNR_DIR)/6_scan_stitch.chains \
	SCAN_DIR=$(METAL_ECO_BUILD)/scan EQ_ROOT=$(realpath build)/$(GRADE)/metal_eco/eqcheck

.PHONY: metal-eco-gds metal-eco-views metal-eco-checks
metal-eco-gds: $(METAL_ECO_DB)
	@$(METAL_ECO_MAKE) gds picture-final

metal-eco-views: $(METAL_ECO_DB)
	@$(METAL_ECO_MAKE) views

# The routed checks take in the spare count and the floorplan and slice checks. The four-state reset
# simulation runs on the patched RTL.
METAL_ECO_CHECKS = routed-checks clock-report scan-sim scan-sim-selftest view-check xcheck
metal-eco-checks: $(METAL_ECO_DB) $(METAL_ECO_SRC)/design.json
	@$(METAL_ECO_MAKE) -k $(METAL_ECO_CHECKS) RTL_FILES="$(METAL_ECO_RTL_FILES)"

# RELEASE 3.2 PICTURE
# The change's region, drawn from the changed DEF (eco/picture_change.py) and committed under doc/images:
# the spare gates taken, the wires of the nets that join them by layer, and the cells around them.
METAL_ECO_PICTURE = doc/images/$(GRADE)_metal_eco_change.png

.PHONY: metal-eco-picture
metal-eco-picture: $(METAL_ECO_DB)
	@test -n "$(GDS_LEFS)" || { echo "PICTURE FAIL: no LEFs from flow/settings.tcl (is FLOW_HOME set?)"; exit 1; }
	@python3 eco/picture_change.py def=$(METAL_ECO_FINAL)/boldo_rsel.def picture=$(METAL_ECO_PICTURE) \
	  "lefs=$(GDS_LEFS)" width=1200

# RELEASE 3.2 PROOFS
# Patched synthesis against the patched RTL, the patched netlist against the patched synthesis, and the
# routed netlist against the patched netlist: together they tie the routed netlist to the patched RTL.
.PHONY: metal-eco-proofs equivalence-metal-eco-synth equivalence-metal-eco-patched equivalence-metal-eco-routed
metal-eco-proofs: equivalence-metal-eco-synth equivalence-metal-eco-patched equivalence-metal-eco-routed

equivalence-metal-eco-synth: metal-eco-synth
	@$(METAL_ECO_MAKE) equivalence-synth EQ_SYNTH_NETLIST=$(METAL_ECO_SYNTH) RTL_FILES="$(METAL_ECO_RTL_FILES)"

equivalence-metal-eco-patched: metal-eco-synth $(METAL_ECO_PATCHED)
	$(call eq_netlists,metal_eco_patched,$(METAL_ECO_SYNTH),$(METAL_ECO_PATCHED))

equivalence-metal-eco-routed: $(METAL_ECO_PATCHED) $(METAL_ECO_DB)
	$(call eq_netlists,metal_eco_routed,$(METAL_ECO_PATCHED),$(METAL_ECO_FINAL)/boldo_rsel.v)

# RELEASE 3.2 SIGN-OFF
# For each grade side by side: the release 3.1 base as make builds it, the change, its GDS, pictures and
# views, the sign-off command on the grade's release 3.2 configuration, the project's checks of the
# changed database and the three proofs. Every step runs even when one before it fails.
METAL_ECO_SIGNOFF_OUT = build/signoff/$(GRADE)_metal_eco/full

.PHONY: signoff-metal-eco signoff-metal-eco-grade $(addprefix signoff-metal-eco-,$(GRADES))
signoff-metal-eco: $(FROZEN_START_DEF) $(METAL_ECO_SRC)/design.json
	@$(MAKE) --no-print-directory -k -j 2 $(addprefix signoff-metal-eco-,$(GRADES))

$(addprefix signoff-metal-eco-,$(GRADES)): signoff-metal-eco-%:
	@$(MAKE) --no-print-directory signoff-metal-eco-grade GRADE=$* > build/signoff-$*_metal_eco.log 2>&1; status=$$?; \
	  grep -h -E '^(SIGNOFF|make: \*\*\*)' build/signoff-$*_metal_eco.log; \
	  echo "grade $* release 3.2: exit $$status, log build/signoff-$*_metal_eco.log"; exit $$status

signoff-metal-eco-grade: $(FROZEN_START_DEF) $(METAL_ECO_SRC)/design.json
	@status=0; \
	$(MAKE) --no-print-directory metal-eco metal-eco-patched metal-eco-gds metal-eco-views || status=1; \
	signoff run signoff/$(GRADE)_metal_eco.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_FULL_JOBS) --out $(METAL_ECO_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory -k metal-eco-checks metal-eco-proofs || status=1; \
	exit $$status

endif
