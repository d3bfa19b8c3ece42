# CHECKS OF THE ROUTED DATABASE
# PNR, PNR_DIR and FLOW_ENV come from tools/tools.mk and flow/flow.mk.

ROUTED_DB ?= $(PNR_DIR)/13_finish.odb

.PHONY: vt-share outline-check scan-check spare-count spare-count-selftest routed-checks

vt-share: $(ROUTED_DB)
	@$(FLOW_ENV) CHECK_DB=$(ROUTED_DB) $(PNR) checks/vt_share.tcl > $(PNR_DIR)/vt_share.log 2>&1; \
	  status=$$?; grep -h -E '^(PASS|FAIL|VT|Error)' $(PNR_DIR)/vt_share.log; exit $$status

outline-check: $(ROUTED_DB)
	@$(FLOW_ENV) CHECK_DB=$(ROUTED_DB) $(PNR) checks/outline_check.tcl > $(PNR_DIR)/outline_check.log 2>&1; \
	  status=$$?; grep -h -E '^(PASS|FAIL|OUTLINE|UTILISATION|PLACEMENT|Error)' $(PNR_DIR)/outline_check.log; exit $$status

scan-check: $(ROUTED_DB)
	@$(FLOW_ENV) CHECK_DB=$(ROUTED_DB) $(PNR) checks/scan_check.tcl > $(PNR_DIR)/scan_check.log 2>&1; \
	  status=$$?; grep -h -E '^(PASS|FAIL|SCAN|Error)' $(PNR_DIR)/scan_check.log; exit $$status

# The outline check on the placed database, as CI runs it for the compact before routing; placement
# legality is left out there, since global placement does not legalise.
.PHONY: outline-check-placed outline-selftest
outline-check-placed: $(PLACED_DB)
	@$(FLOW_ENV) CHECK_DB=$(PLACED_DB) OUTLINE_LEGALITY=skip $(PNR) checks/outline_check.tcl > $(PNR_DIR)/outline_check_placed.log 2>&1; \
	  status=$$?; grep -h -E '^(PASS|FAIL|SKIP|OUTLINE|UTILISATION|PLACEMENT|Error)' $(PNR_DIR)/outline_check_placed.log; exit $$status

# SELF-TEST
# A copy of the placed database with a die 40 sites wider at 1.5:1 (about 2.2 um wider, 1.4 um taller and
# 620 um2 more): for a configuration with a die area limit (the compact), the outline check must fail on its
# die area there.
OUTLINE_SELFTEST_DIR = $(BUILD_DIR)/outline_selftest

outline-selftest: $(PLACED_DB)
	@rm -rf $(OUTLINE_SELFTEST_DIR) && mkdir -p $(OUTLINE_SELFTEST_DIR)
	@$(FLOW_ENV) CHECK_DB=$(PLACED_DB) STEP_SITES=40 OUT_DB=$(OUTLINE_SELFTEST_DIR)/larger.odb \
	  $(PNR) tests/outline/larger_die.tcl > $(OUTLINE_SELFTEST_DIR)/larger.log 2>&1 \
	  || { tail -n 5 $(OUTLINE_SELFTEST_DIR)/larger.log; echo "OUTLINE SELFTEST FAIL: no larger copy"; exit 1; }
	@grep -h '^OUTLINE SELFTEST' $(OUTLINE_SELFTEST_DIR)/larger.log
	@if $(FLOW_ENV) CHECK_DB=$(OUTLINE_SELFTEST_DIR)/larger.odb PNR_DIR=$(OUTLINE_SELFTEST_DIR) $(PNR) checks/outline_check.tcl \
	    > $(OUTLINE_SELFTEST_DIR)/check.log 2>&1; then \
	  echo "OUTLINE SELFTEST FAIL: the check passed a larger die"; exit 1; \
	fi
	@grep -h '^FAIL die area' $(OUTLINE_SELFTEST_DIR)/check.log \
	  || { echo "OUTLINE SELFTEST FAIL: the check failed, but not on the die area"; tail -n 5 $(OUTLINE_SELFTEST_DIR)/check.log; exit 1; }
	@echo "OUTLINE SELFTEST PASS: the outline check fails on a larger die"

# Free spares within spare_radius of every control register
SPARE_COUNT_LOG ?= $(PNR_DIR)/spare_count.log

spare-count: $(ROUTED_DB)
	@$(FLOW_ENV) CHECK_DB=$(ROUTED_DB) $(PNR) checks/spare_count.tcl > $(SPARE_COUNT_LOG) 2>&1; \
	  status=$$?; grep -h -E '^(PASS|FAIL|SPARES|Error)' $(SPARE_COUNT_LOG); exit $$status

# SELF-TEST
# A copy of the routed database without the spare clusters in reach of the intake's registers. The count
# must fail for the intake there and pass for it on the database itself.
SPARE_SELFTEST_DIR = $(BUILD_DIR)/spare_selftest
SPARE_FAULT_UNIT = u_intake

spare-count-selftest: $(ROUTED_DB)
	@rm -rf $(SPARE_SELFTEST_DIR) && mkdir -p $(SPARE_SELFTEST_DIR)
	@$(FLOW_ENV) CHECK_DB=$(ROUTED_DB) SPARE_UNIT=$(SPARE_FAULT_UNIT) OUT_DB=$(SPARE_SELFTEST_DIR)/removed.odb \
	  $(PNR) tests/spares/remove_clusters.tcl > $(SPARE_SELFTEST_DIR)/remove.log 2>&1; status=$$?; \
	  grep -h -E '^(SPARES|Error)' $(SPARE_SELFTEST_DIR)/remove.log; \
	  if [ $$status -ne 0 ] || [ ! -f $(SPARE_SELFTEST_DIR)/removed.odb ]; then \
	    echo "SPARE SELFTEST FAIL: no copy without the clusters near $(SPARE_FAULT_UNIT)"; exit 1; \
	  fi
	@missed=""; \
	for run in sound removed; do \
	  db=$(ROUTED_DB); [ $$run = sound ] || db=$(SPARE_SELFTEST_DIR)/removed.odb; \
	  echo "spare count: $$run"; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) spare-count ROUTED_DB=$$db \
	      SPARE_COUNT_LOG=$(SPARE_SELFTEST_DIR)/$$run.log > /dev/null 2>&1; then \
	    [ $$run = sound ] || missed="$$missed removed(passed)"; \
	  fi; \
	done; \
	grep -q '^PASS $(SPARE_FAULT_UNIT):' $(SPARE_SELFTEST_DIR)/sound.log 2>/dev/null \
	  || missed="$$missed sound($(SPARE_FAULT_UNIT) not passed)"; \
	grep -h '^FAIL $(SPARE_FAULT_UNIT):' $(SPARE_SELFTEST_DIR)/removed.log 2>/dev/null \
	  || missed="$$missed removed(no failure of $(SPARE_FAULT_UNIT))"; \
	if [ -n "$$missed" ]; then echo "SPARE SELFTEST FAIL, not caught:$$missed"; exit 1; fi; \
	echo "SPARE SELFTEST PASS the count fails for $(SPARE_FAULT_UNIT) without its clusters"

# Placement checks again on the routed database
routed-checks: vt-share outline-check scan-check spare-count
	@$(MAKE) --no-print-directory floorplan-check slice-check CHECK_DB=$(ROUTED_DB)

# HAND-OFF VIEWS AS THE PARENT READS THEM
# A wrapper times the block's Liberty and abstract, one corner a session, against the flat routed block,
# and the GDS is held against the abstract. The views are read where they lie and never rebuilt here, so
# FINAL_DIR and ROUTED_DB can name another hand-off.
VIEW_CHECK_DIR ?= $(BUILD_DIR)/view_check
VIEW_SESSIONS = view_slow flat_slow view_fast flat_fast
VIEW_FILES = boldo_rsel.lef boldo_rsel_slow.lib boldo_rsel_fast.lib boldo_rsel.spef boldo_rsel.gds
VIEW_BANDS := $(shell echo 'source flow/settings.tcl; puts "$$band_layer $$band_width $$band_centres"' | GRADE=$(GRADE) tclsh 2> /dev/null)

.PHONY: view-check view-check-selftest

view-check:
	@rm -rf $(VIEW_CHECK_DIR)
	@mkdir -p $(VIEW_CHECK_DIR)
	@start=$$(date +%s); status=0; \
	for file in $(addprefix $(FINAL_DIR)/,$(VIEW_FILES)) $(ROUTED_DB); do \
	  test -f $$file || { echo "FAIL missing $$file"; status=1; }; \
	done; \
	for session in $(VIEW_SESSIONS); do \
	  $(FLOW_ENV) VIEW_SIDE=$${session%_*} CORNER=$${session#*_} FINAL_DIR=$(FINAL_DIR) CHECK_DB=$(ROUTED_DB) \
	    VIEWS_SDC=$(VIEWS_SDC) VIEW_TABLE=$(VIEW_CHECK_DIR)/$$session.txt $(PNR) checks/view_check.tcl \
	    > $(VIEW_CHECK_DIR)/$$session.log 2>&1 \
	    || { status=1; echo "FAIL session $$session:"; grep -h -E '^(Error|\[ERROR)' $(VIEW_CHECK_DIR)/$$session.log \
	      || tail -n 5 $(VIEW_CHECK_DIR)/$$session.log; }; \
	done; \
	python3 checks/view_compare.py compare $(addprefix $(VIEW_CHECK_DIR)/,$(addsuffix .txt,$(VIEW_SESSIONS))) \
	  > $(VIEW_CHECK_DIR)/timing.txt 2>&1 || status=1; \
	cat $(VIEW_CHECK_DIR)/timing.txt; \
	$(KLAYOUT) -zz -r checks/view_gds_check.py -rd gds=$(FINAL_DIR)/boldo_rsel.gds -rd lef=$(FINAL_DIR)/boldo_rsel.lef \
	  -rd top=boldo_rsel -rd lyt=$(GDS_TECHNOLOGY) -rd "bands=$(VIEW_BANDS)" > $(VIEW_CHECK_DIR)/gds.txt 2>&1 || status=1; \
	cat $(VIEW_CHECK_DIR)/gds.txt; \
	echo "view check of $(FINAL_DIR): $$( [ $$status -eq 0 ] && echo PASS || echo FAIL ) after $$(( $$(date +%s) - start )) s"; \
	exit $$status

# SELF-TEST
# Two bad copies of the hand-off, each beside links to the sound files. One is a Liberty view without the
# setup arc of one input, the other an abstract with one pin moved along its edge. Each must fail on that
# port or pin, which the sound views must pass.
VIEW_SELFTEST_DIR ?= $(BUILD_DIR)/view_check_selftest
VIEW_FAULT_ARC ?= s_axis_tvalid setup_rising
VIEW_FAULT_PIN ?= m_axis_tvalid
VIEW_FAULT_STEP ?= 0.864

view-check-selftest:
	@rm -rf $(VIEW_SELFTEST_DIR)
	@for fault in arc pin; do \
	  mkdir -p $(VIEW_SELFTEST_DIR)/$$fault/final; \
	  for file in $(VIEW_FILES); do ln -s $(abspath $(FINAL_DIR))/$$file $(VIEW_SELFTEST_DIR)/$$fault/final/$$file; done; \
	done
	@rm $(VIEW_SELFTEST_DIR)/arc/final/boldo_rsel_slow.lib $(VIEW_SELFTEST_DIR)/pin/final/boldo_rsel.lef
	python3 checks/view_compare.py remove-arc $(FINAL_DIR)/boldo_rsel_slow.lib $(VIEW_SELFTEST_DIR)/arc/final/boldo_rsel_slow.lib \
	  $(VIEW_FAULT_ARC)
	python3 checks/view_compare.py move-pin $(FINAL_DIR)/boldo_rsel.lef $(VIEW_SELFTEST_DIR)/pin/final/boldo_rsel.lef \
	  $(VIEW_FAULT_PIN) $(VIEW_FAULT_STEP)
	@arc_line='^FAIL $(firstword $(VIEW_FAULT_ARC)) setup'; pin_line='^FAIL pin $(VIEW_FAULT_PIN):'; missed=""; \
	for run in sound arc pin; do \
	  final=$(FINAL_DIR); [ $$run = sound ] || final=$(VIEW_SELFTEST_DIR)/$$run/final; \
	  echo "views: $$run"; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) view-check FINAL_DIR=$$final \
	      VIEW_CHECK_DIR=$(VIEW_SELFTEST_DIR)/$$run/check > /dev/null 2>&1; then \
	    [ $$run = sound ] || missed="$$missed $$run(passed)"; \
	  fi; \
	done; \
	dir=$(VIEW_SELFTEST_DIR); \
	for file in $$dir/sound/check/timing.txt $$dir/sound/check/gds.txt $$dir/arc/check/timing.txt $$dir/pin/check/gds.txt; do \
	  test -f $$file || missed="$$missed $$file(missing)"; \
	done; \
	grep -q "$$arc_line" $$dir/sound/check/timing.txt 2>/dev/null && missed="$$missed arc(fails on the sound views too)"; \
	grep -q "$$pin_line" $$dir/sound/check/gds.txt 2>/dev/null && missed="$$missed pin(fails on the sound views too)"; \
	grep -h "$$arc_line" $$dir/arc/check/timing.txt 2>/dev/null || missed="$$missed arc(no failure of $(firstword $(VIEW_FAULT_ARC)))"; \
	grep -h "$$pin_line" $$dir/pin/check/gds.txt 2>/dev/null || missed="$$missed pin(no failure of $(VIEW_FAULT_PIN))"; \
	if [ -n "$$missed" ]; then echo "VIEW SELFTEST FAIL, not caught:$$missed"; exit 1; fi; \
	echo "VIEW SELFTEST PASS 2 bad copies caught"

# HOLD CORRELATION
# Hold slack at FF of a sign-off run against that of the ECO stage's own extraction, at sign-off's worst 20
# ends over both modes. HOLD_SIGNOFF_DIR is the sign-off run's folder.
HOLD_SIGNOFF_DIR ?= $(SIGNOFF_OUT)/full
HOLD_FACTS = $(HOLD_SIGNOFF_DIR)/timing/func/FF/sta.tsv $(HOLD_SIGNOFF_DIR)/timing/shift/FF/sta.tsv
HOLD_DIR ?= $(BUILD_DIR)/hold_correlation

.PHONY: hold-correlation
hold-correlation:
	@mkdir -p $(HOLD_DIR)
	@python3 checks/hold_correlation.py ends $(HOLD_FACTS) > $(HOLD_DIR)/ends.txt
	@rm -f $(HOLD_DIR)/flow.txt
	@for mode in func shift; do \
	  $(FLOW_ENV) MODE=$$mode CHECK_DB=$(PNR_DIR)/11_eco.odb SPEF=$(PNR_DIR)/11_eco.spef ENDS=$(HOLD_DIR)/ends.txt \
	    $(PNR) checks/hold_correlation.tcl > $(HOLD_DIR)/$$mode.log 2>&1 \
	    || { grep -h -E '^Error' $(HOLD_DIR)/$$mode.log || tail -n 10 $(HOLD_DIR)/$$mode.log; exit 1; }; \
	  grep -h '^HOLD' $(HOLD_DIR)/$$mode.log >> $(HOLD_DIR)/flow.txt; \
	done
	@python3 checks/hold_correlation.py compare --flow $(HOLD_DIR)/flow.txt $(HOLD_FACTS) | tee $(HOLD_DIR)/table.txt

# POWER BREAKDOWN
# The tables of a sign-off run's power (report.json and power/instances.tsv): the class figures, each unit,
# each SRAM macro, leakage by flavour and kind, and the flops' clock power by unit. POWER_RUN is the run's
# folder. The self-test makes bad copies of the run (a file, a column, a figure and a line spoilt), each of
# which must fail.
POWER_RUN ?= $(SIGNOFF_OUT)/full
POWER_SELFTEST_DIR ?= $(BUILD_DIR)/power_breakdown_selftest

.PHONY: power-breakdown power-breakdown-selftest
power-breakdown:
	@python3 checks/power_breakdown.py $(POWER_RUN)

power-breakdown-selftest:
	@python3 checks/power_breakdown.py --selftest $(POWER_SELFTEST_DIR) $(POWER_RUN)

# LEAKAGE FROM THE LAYOUT TOOL
# The standard cells' leakage by flavour and the macros', from report_power on the routed database with the
# functional SDC and the SPEF, at SS (0.63 V, 100 C) and TT (0.7 V, 25 C), one corner a session. The macros'
# Liberty is typical only, so the SS session gives them their TT leakage. The cells' states take the tool's
# default activity, or a sign-off run's workload with ACTIVITY=RUN/activity/activity.tcl.
LEAKAGE_DIR ?= $(BUILD_DIR)/leakage
LEAKAGE_SPEF ?= $(FINAL_DIR)/boldo_rsel.spef
LEAKAGE_SDC ?= constraints/boldo_rsel_func.sdc
ACTIVITY ?=

.PHONY: leakage-report
leakage-report:
	@mkdir -p $(LEAKAGE_DIR)
	@db=$(or $(CHECK_DB),$(ROUTED_DB)); spef=$(or $(SPEF),$(LEAKAGE_SPEF)); \
	for corner in slow typical; do \
	  $(FLOW_ENV) CHECK_DB=$$db SPEF=$$spef LEAKAGE_SDC=$(LEAKAGE_SDC) ACTIVITY=$(ACTIVITY) CORNER=$$corner $(PNR) checks/leakage_report.tcl \
	    > $(LEAKAGE_DIR)/leakage_$$corner.log 2>&1; \
	  status=$$?; grep -h '^LEAKAGE' $(LEAKAGE_DIR)/leakage_$$corner.log; \
	  test $$status -eq 0 || { grep -h -E '^(Error|\[ERROR)' $(LEAKAGE_DIR)/leakage_$$corner.log \
	    || tail -n 10 $(LEAKAGE_DIR)/leakage_$$corner.log; exit 1; }; \
	done

# CLOCK GATE CANDIDATES
# The enable duty of each register group that loads only under an enable and has no clock gate, from the
# bench's workload on the RTL with checks/enable_duty.sv bound in (the RTL is not changed), then each group's
# flops' clock power from a sign-off run and the saving of a gate, best first.
DUTY_DIR ?= $(BUILD_DIR)/enable_duty
DUTY_MODELS = tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeram7_256x32.v tb/models/fakeram_256x64.v

.PHONY: gate-candidates
gate-candidates:
	@mkdir -p $(DUTY_DIR)
	@verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
	  -Wno-ZERODLY --build-jobs 3 --Mdir $(DUTY_DIR)/obj --top-module boldo_rsel_tb -o bench -Itb -Irtl $(DUTY_MODELS) \
	  $(RTL_FILES) tb/boldo_rsel_tb.sv checks/enable_duty.sv > $(DUTY_DIR)/build.log 2>&1 || { tail -n 20 $(DUTY_DIR)/build.log; exit 1; }
	@$(DUTY_DIR)/obj/bench +test=workload +cases=tests/cases/ +period_ns=0.941 > $(DUTY_DIR)/run.log 2>&1; \
	  grep -q '^BENCH PASS' $(DUTY_DIR)/run.log || { tail -n 20 $(DUTY_DIR)/run.log; exit 1; }
	@python3 checks/gate_candidates.py $(POWER_RUN) $(DUTY_DIR)/run.log
