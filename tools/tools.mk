# TOOLS
GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

SYNTH_THREADS ?= 7
PNR_THREADS ?= 7
EQ_THREADS ?= 7

SYNTH = $(GATESYN) tools/synth.tcl
SYNTH_REF = $(GATESYN) ref
PNR = $(LAYPNR) -no_init -no_splash -exit -threads $(PNR_THREADS)
PNR_HOOKS = tools/pnr_hooks.tcl
SIM_THREADS ?= 1
SIM = $(POPPY) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)
VERILATE = $(POPPY) verilate
EQ = $(EQCHECK) --config

# DESIGN
LANES ?= 2
ifndef RTL_FILES
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
endif
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := $(filter-out tb/%,$(wildcard rtl/*.v))
endif

ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
asap7_ss_libs = $(foreach vt,$(1),$(foreach group,INVBUF SIMPLE AO OA SEQ,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
MACRO_LIBS = $(ASAP7_LIB_DIR)/fakeram7_256x32.lib $(ASAP7_LIB_DIR)/fakeram_256x64.lib

empty :=
space := $(empty) $(empty)
comma := ,

# $(call content_stamp,FILES,WORDS): the target holds the sums of FILES and WORDS, and is rewritten only when they change.
# Each make writes its own temporary file (named by its shell's process), so that two makes stamping the same
# target at once, as both grades' sign-off makes do with the patched sources, do not take each other's file.
define content_stamp
@mkdir -p $(@D)
@{ echo '$(2)'; sha256sum $(1); } > $@.new.$$$$ \
  && if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
endef

.PHONY: FORCE
FORCE:

# SYNTHESIS
# A configuration that takes another grade's netlist (SYNTH_FROM names that grade) reads it from that
# grade's folder and is never synthesized on its own: it has no synthesis rule, and stops if the netlist is
# missing.
SYNTH_SDC = constraints/boldo_rsel_func.sdc
SYNTH_INPUTS = $(RTL_FILES) tools/synth.tcl flow/grades.tcl $(wildcard constraints/boldo_rsel_func*.sdc)

.PHONY: synth
ifdef SYNTH_FROM
SYNTH_DIR = build/$(SYNTH_FROM)/synth

synth:
	@echo "SYNTHESIS: $(GRADE) takes the netlist of $(SYNTH_FROM) and is never synthesized on its own"; exit 1

$(SYNTH_DIR)/boldo_rsel.v:
	@echo "SYNTHESIS: $@ is missing; make synth GRADE=$(SYNTH_FROM) builds it"; exit 1
else
SYNTH_DIR ?= $(BUILD_DIR)/synth
synth: $(SYNTH_DIR)/boldo_rsel.v

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$(SYNTH_INPUTS),LANES=$(LANES) GRADE=$(GRADE))

$(SYNTH_DIR)/boldo_rsel.v: $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages
	$(SYNTH) $(LANES) $(SYNTH_DIR) $(SYNTH_THREADS) $(SYNTH_SDC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@! grep -h 'SDC-002' $(SYNTH_DIR)/synth.log || { echo "SYNTHESIS FAIL: a constraint command failed"; rm -f $@; exit 1; }
	grep -h '\[FLOW-040\]' $(SYNTH_DIR)/synth.log >> $(SYNTH_DIR)/boldo_rsel.units.txt
	cat $(SYNTH_DIR)/boldo_rsel.units.txt
endif

# EQUIVALENCE
# The checker refuses paths through the build link and inputs in its working folder, so each job runs in the
# link's real folder with its inputs one level below. A netlist with scan is compared in functional mode, with
# scan_en held at 0 and scan_out taken off both sides.
EQ_LIBS = $(call asap7_ss_libs,LVT RVT SLVT) $(MACRO_LIBS)
EQ_BUDGET_S ?= 600
EQ_ROOT = $(realpath build)/$(GRADE)/eqcheck
EQ_IGNORED = ignored_cells: [$(subst $(space),$(comma)$(space),$(foreach vt,L R SL,TAPCELL_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt)))]

# $(call eqcheck_job,NAME,NETLIST,SCAN): proves NETLIST equal to the RTL in $(EQ_ROOT)/NAME
define eqcheck_job
rm -rf $(EQ_ROOT)/$(1)
mkdir -p $(EQ_ROOT)/$(1)/in
$(SYNTH_REF) --top boldo_rsel $(addprefix --lib ,$(EQ_LIBS)) -G LANES=$(LANES) $(if $(3),--remove-port scan_out) \
	-o $(EQ_ROOT)/$(1)/in/ref.v --findings $(EQ_ROOT)/$(1)/in/ref.findings $(RTL_FILES) > $(EQ_ROOT)/$(1)/ref.log 2>&1
$(if $(3),python3 tools/netlist_drop_port.py boldo_rsel scan_out < $(2),cat $(2)) > $(EQ_ROOT)/$(1)/in/net.v
sed -e "s|@LIBERTY@|$(subst $(space),$(comma)$(space),$(foreach lib,$(EQ_LIBS),'$(lib)'))|" \
	-e "s|@CONSTANTS@|$(if $(3),constants: {scan_en: 0})|" \
	-e "s|@IGNORED@|$(if $(3),$(EQ_IGNORED))|" \
	-e "s|@HINTS@|$(realpath $(SYNTH_DIR))/stages|" \
	-e "s|@THREADS@|$(EQ_THREADS)|" -e "s|@BUDGET@|$(EQ_BUDGET_S)|" tools/eqcheck.yaml > $(EQ_ROOT)/$(1)/job.yaml
cd $(EQ_ROOT)/$(1) || exit 5; start=$$(date +%s); $(EQ) job.yaml > run.log 2>&1; status=$$?; \
	tail -1 run.log; echo "eqcheck $(1): exit $$status after $$(( $$(date +%s) - start )) s"; exit $$status
endef

.PHONY: equivalence-synth equivalence
# make equivalence-synth [EQ_SYNTH_NETLIST=another netlist without scan]
EQ_SYNTH_NETLIST ?= $(SYNTH_DIR)/boldo_rsel.v

equivalence-synth: $(EQ_SYNTH_NETLIST)
	$(call eqcheck_job,synth,$(EQ_SYNTH_NETLIST),)

# make equivalence NETLIST=$(BUILD_DIR)/pnr/5_global_place.v
equivalence:
	@test -n "$(NETLIST)" || { echo "give NETLIST=path of the netlist after scan"; exit 2; }
	$(call eqcheck_job,$(basename $(notdir $(NETLIST))),$(NETLIST),scan)

# TWO NETLISTS
# $(call eq_netlists,NAME,FIRST,SECOND): proves netlist SECOND, after scan, equal to netlist FIRST, registers
# paired by name, with scan_en held at 0 and scan_out taken off both sides. With a proof of FIRST against the
# RTL it proves SECOND against the RTL too.
define eq_netlists
rm -rf $(EQ_ROOT)/$(1)
mkdir -p $(EQ_ROOT)/$(1)/in
python3 tools/netlist_drop_port.py boldo_rsel scan_out < $(2) > $(EQ_ROOT)/$(1)/in/first.v
python3 tools/netlist_drop_port.py boldo_rsel scan_out < $(3) > $(EQ_ROOT)/$(1)/in/second.v
sed -e "s|@LIBERTY@|$(subst $(space),$(comma)$(space),$(foreach lib,$(EQ_LIBS),'$(lib)'))|" -e "s|@IGNORED@|$(EQ_IGNORED)|" \
	-e "s|@THREADS@|$(EQ_THREADS)|" -e "s|@BUDGET@|$(EQ_BUDGET_S)|" tools/eqcheck_netlists.yaml > $(EQ_ROOT)/$(1)/job.yaml
cd $(EQ_ROOT)/$(1) || exit 5; start=$$(date +%s); $(EQ) job.yaml > run.log 2>&1; status=$$?; \
	tail -1 run.log; echo "eqcheck $(1): exit $$status after $$(( $$(date +%s) - start )) s"; exit $$status
endef

# SIMULATION
# $(call simulate,FILES,TOP): four-state simulation of FILES with TOP as the root
simulate = $(SIM) $(1) --top $(2)

# TOOL CHECK
.PHONY: tools-present
tools-present:
	@for tool in $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
