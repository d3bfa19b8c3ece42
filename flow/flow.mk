BUILD_DIR ?= build/boldo_rsel
PNR_DIR ?= $(BUILD_DIR)/pnr
SYNTH_NETLIST ?= $(BUILD_DIR)/synth/boldo_rsel.v
FLOW_SDC ?= constraints/boldo_rsel_flow.sdc
PICTURE_VIEWER ?= QT_QPA_PLATFORM=offscreen openroad -exit -no_init

MODE_SDCS ?= func constraints/boldo_rsel_func.sdc shift constraints/boldo_rsel_shift.sdc

FLOW_ENV = GRADE=$(GRADE) PNR_DIR=$(PNR_DIR) NETLIST=$(SYNTH_NETLIST) FLOW_SDC=$(FLOW_SDC) PNR_HOOKS=$(PNR_HOOKS) MODE_SDCS="$(MODE_SDCS)"
FLOW_COMMON = flow/common.tcl flow/settings.tcl flow/grades.tcl $(PNR_HOOKS)
FLOW_SDC_FILES = $(wildcard constraints/boldo_rsel_flow*.sdc constraints/boldo_rsel_func_*.sdc)
MODE_SDC_FILES = $(wildcard constraints/boldo_rsel_func*.sdc constraints/boldo_rsel_shift*.sdc)

FLOORPLAN_INPUTS = $(SYNTH_NETLIST) $(FLOW_SDC_FILES) $(FLOW_COMMON) flow/1_floorplan.tcl flow/frozen_pins.txt
PDN_INPUTS = $(PNR_DIR)/1_floorplan.odb $(FLOW_SDC_FILES) $(FLOW_COMMON) flow/2_pdn.tcl
SCAN_SWAP_INPUTS = $(PNR_DIR)/2_pdn.odb $(FLOW_COMMON) flow/3_scan_swap.tcl
SLICE_PLACE_INPUTS = $(PNR_DIR)/3_scan_swap.odb $(FLOW_COMMON) flow/slices.tcl flow/4_slice_place.tcl
GLOBAL_PLACE_INPUTS = $(PNR_DIR)/4_slice_place.odb $(FLOW_SDC_FILES) $(FLOW_COMMON) flow/5_global_place.tcl
SCAN_STITCH_INPUTS = $(PNR_DIR)/5_global_place.odb $(FLOW_COMMON) flow/6_scan_stitch.tcl
SPARES_INPUTS = $(PNR_DIR)/6_scan_stitch.odb $(FLOW_COMMON) flow/6_1_spares.tcl
RESIZE_INPUTS = $(PNR_DIR)/6_1_spares.odb $(FLOW_SDC_FILES) $(FLOW_COMMON) flow/7_resize.tcl
CTS_INPUTS = $(PNR_DIR)/7_resize.odb $(FLOW_SDC_FILES) $(FLOW_COMMON) flow/8_cts.tcl
GLOBAL_ROUTE_INPUTS = $(PNR_DIR)/8_cts.odb $(FLOW_SDC_FILES) $(FLOW_COMMON) flow/9_global_route.tcl
DETAIL_ROUTE_INPUTS = $(PNR_DIR)/9_global_route.odb $(FLOW_SDC_FILES) $(FLOW_COMMON) flow/10_detail_route.tcl
ECO_INPUTS = $(PNR_DIR)/10_detail_route.odb $(MODE_SDC_FILES) $(FLOW_COMMON) flow/11_eco.tcl
VT_RECOVERY_INPUTS = $(PNR_DIR)/11_eco.odb $(PNR_DIR)/11_eco.spef $(MODE_SDC_FILES) $(FLOW_COMMON) flow/12_vt_recovery.tcl
FINISH_INPUTS = $(PNR_DIR)/12_vt_recovery.odb $(FLOW_SDC_FILES) $(FLOW_COMMON) flow/13_finish.tcl

STAGES = 1_floorplan 2_pdn 3_scan_swap 4_slice_place 5_global_place 6_scan_stitch 6_1_spares 7_resize 8_cts 9_global_route \
	10_detail_route 11_eco 12_vt_recovery 13_finish
PLACED_DB = $(PNR_DIR)/5_global_place.odb
PLACED_DEF = $(PNR_DIR)/5_global_place.def
PLACED_NETLIST = $(PNR_DIR)/5_global_place.v

.PHONY: floorplan pdn scan-swap slice-place global-place place picture ir-estimate
.PHONY: scan-stitch spares resize cts global-route detail-route eco vt-recovery finish route
.PHONY: floorplan-check slice-check equivalence-place

floorplan: $(PNR_DIR)/1_floorplan.odb
pdn: $(PNR_DIR)/2_pdn.odb
scan-swap: $(PNR_DIR)/3_scan_swap.odb
slice-place: $(PNR_DIR)/4_slice_place.odb
global-place: $(PLACED_DB)
picture: $(PNR_DIR)/5_global_place.png
place: global-place picture
scan-stitch: $(PNR_DIR)/6_scan_stitch.odb
spares: $(PNR_DIR)/6_1_spares.odb
resize: $(PNR_DIR)/7_resize.odb
cts: $(PNR_DIR)/8_cts.odb
global-route: $(PNR_DIR)/9_global_route.odb
detail-route: $(PNR_DIR)/10_detail_route.odb
eco: $(PNR_DIR)/11_eco.odb
vt-recovery: $(PNR_DIR)/12_vt_recovery.odb
finish: $(PNR_DIR)/13_finish.odb

# INPUT SUMS
# PNR and content_stamp come from tools/tools.mk. A .sum file is rewritten only when the sums of its inputs
# differ, so a stage reruns only when the content of an input changes.
$(PNR_DIR)/1_floorplan.sum: $(FLOORPLAN_INPUTS) FORCE
	$(call content_stamp,$(FLOORPLAN_INPUTS),$(PNR) $(FLOW_ENV))
$(PNR_DIR)/2_pdn.sum: $(PDN_INPUTS) FORCE
	$(call content_stamp,$(PDN_INPUTS),$(PNR) $(FLOW_ENV))
$(PNR_DIR)/3_scan_swap.sum: $(SCAN_SWAP_INPUTS) FORCE
	$(call content_stamp,$(SCAN_SWAP_INPUTS),$(PNR) $(FLOW_ENV))
$(PNR_DIR)/4_slice_place.sum: $(SLICE_PLACE_INPUTS) FORCE
	$(call content_stamp,$(SLICE_PLACE_INPUTS),$(PNR) $(FLOW_ENV))
$(PNR_DIR)/5_global_place.sum: $(GLOBAL_PLACE_INPUTS) FORCE
	$(call content_stamp,$(GLOBAL_PLACE_INPUTS),$(PNR) $(FLOW_ENV))
$(PNR_DIR)/6_scan_stitch.sum: $(SCAN_STITCH_INPUTS) FORCE
	$(call content_stamp,$(SCAN_STITCH_INPUTS),$(PNR) $(FLOW_ENV))
$(PNR_DIR)/6_1_spares.sum: $(SPARES_INPUTS) FORCE
	$(call content_stamp,$(SPARES_INPUTS),$(PNR) $(FLOW_ENV))
$(PNR_DIR)/7_resize.sum: $(RESIZE_INPUTS) FORCE
	$(call content_stamp,$(RESIZE_INPUTS),$(PNR) $(FLOW_ENV))
$(PNR_DIR)/8_cts.sum: $(CTS_INPUTS) FORCE
	$(call content_stamp,$(CTS_INPUTS),$(PNR) $(FLOW_ENV))
$(PNR_DIR)/9_global_route.sum: $(GLOBAL_ROUTE_INPUTS) FORCE
	$(call content_stamp,$(GLOBAL_ROUTE_INPUTS),$(PNR) $(FLOW_ENV))
$(PNR_DIR)/10_detail_route.sum: $(DETAIL_ROUTE_INPUTS) FORCE
	$(call content_stamp,$(DETAIL_ROUTE_INPUTS),$(PNR) $(FLOW_ENV))
$(PNR_DIR)/11_eco.sum: $(ECO_INPUTS) FORCE
	$(call content_stamp,$(ECO_INPUTS),$(PNR) $(FLOW_ENV))
$(PNR_DIR)/12_vt_recovery.sum: $(VT_RECOVERY_INPUTS) FORCE
	$(call content_stamp,$(VT_RECOVERY_INPUTS),$(PNR) $(FLOW_ENV))
$(PNR_DIR)/13_finish.sum: $(FINISH_INPUTS) FORCE
	$(call content_stamp,$(FINISH_INPUTS),$(PNR) $(FLOW_ENV))

# STAGES
# Stage figures shown, whole run logged
$(addprefix $(PNR_DIR)/,$(addsuffix .odb,$(STAGES))): $(PNR_DIR)/%.odb: $(PNR_DIR)/%.sum
	@echo "$* ..."
	@if $(FLOW_ENV) $(PNR) flow/$*.tcl > $(PNR_DIR)/$*.log 2>&1; then \
	  grep -h -E '^(FLOORPLAN|UTILISATION|SCAN|SPARES|SLICES|SRAM|PLACED|RESIZED|CTS|REPAIRED|ROUTED|ECO|VT|FINISHED|FAIL)' $(PNR_DIR)/$*.log || true; \
	else \
	  grep -h -E '^(FAIL|Error)' $(PNR_DIR)/$*.log || tail -n 30 $(PNR_DIR)/$*.log; rm -f $@; exit 1; \
	fi

$(PLACED_DEF) $(PLACED_NETLIST): $(PLACED_DB)

$(PNR_DIR)/11_eco.spef: $(PNR_DIR)/11_eco.odb

# The Vt recovery stage's database is the one that finish fills and sign-off reads, so the floorplan and
# slice checks pass on it before finish starts.
$(PNR_DIR)/12_vt_recovery.checked: $(PNR_DIR)/12_vt_recovery.odb
	@$(MAKE) --no-print-directory floorplan-check slice-check CHECK_DB=$<
	@touch $@
$(PNR_DIR)/13_finish.odb: $(PNR_DIR)/12_vt_recovery.checked

FINAL_DIR ?= $(BUILD_DIR)/final
ROUTED_DB = $(PNR_DIR)/13_finish.odb
FINAL_DEF = $(FINAL_DIR)/boldo_rsel.def
FINAL_NETLIST = $(FINAL_DIR)/boldo_rsel.v
route: finish
$(FINAL_DEF) $(FINAL_NETLIST): $(ROUTED_DB)

# PICTURE
$(PNR_DIR)/5_global_place.png: $(PLACED_DEF) flow/picture.tcl flow/settings.tcl
	@LAYOUT_DEF=$(PLACED_DEF) PICTURE=$@ $(PICTURE_VIEWER) flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1

# STATIC IR DROP ESTIMATE
ir-estimate: $(PLACED_DB)
	@$(FLOW_ENV) $(PNR) flow/ir_estimate.tcl > $(PNR_DIR)/ir_estimate.log 2>&1 || { tail -n 20 $(PNR_DIR)/ir_estimate.log; exit 1; }
	@grep -h -E '^IR' $(PNR_DIR)/ir_estimate.log

# CHECKS
CHECK_DB ?= $(PLACED_DB)

floorplan-check: $(CHECK_DB)
	@$(FLOW_ENV) CHECK_DB=$(CHECK_DB) $(PNR) checks/floorplan_check.tcl > $(PNR_DIR)/floorplan_check.log 2>&1; \
	  status=$$?; grep -h -E '^(PASS|FAIL|FLOORPLAN)' $(PNR_DIR)/floorplan_check.log; exit $$status

slice-check: $(CHECK_DB)
	@$(FLOW_ENV) CHECK_DB=$(CHECK_DB) $(PNR) checks/slice_check.tcl > $(PNR_DIR)/slice_check.log 2>&1; \
	  status=$$?; grep -h -E '^(FAIL|SLICE)' $(PNR_DIR)/slice_check.log; exit $$status

# The slice check on the final database, and the slice stage's self-test: on a lane table that overflows
# its strip the stage must stop with its overflow message.
SLICE_SELFTEST_DIR = $(BUILD_DIR)/slice_selftest
.PHONY: slice-check-final slice-overflow-selftest
slice-check-final: $(ROUTED_DB)
	@$(MAKE) --no-print-directory slice-check CHECK_DB=$(ROUTED_DB)

slice-overflow-selftest: $(PNR_DIR)/3_scan_swap.odb
	@rm -rf $(SLICE_SELFTEST_DIR) && mkdir -p $(SLICE_SELFTEST_DIR) && cp $< $(SLICE_SELFTEST_DIR)/
	@if $(FLOW_ENV) PNR_DIR=$(SLICE_SELFTEST_DIR) SLICE_TABLES=tests/slices/lane_overflow.tcl $(PNR) flow/4_slice_place.tcl \
	    > $(SLICE_SELFTEST_DIR)/4_slice_place.log 2>&1; then \
	  echo "SLICE SELFTEST FAIL: the slice stage passed a lane table that overflows its strip"; exit 1; \
	fi; \
	if grep -h -E "overflow their strip" $(SLICE_SELFTEST_DIR)/4_slice_place.log; then \
	  echo "SLICE SELFTEST PASS: the slice stage stops on a lane table that overflows its strip"; \
	else \
	  tail -n 5 $(SLICE_SELFTEST_DIR)/4_slice_place.log; echo "SLICE SELFTEST FAIL: the stage stopped, but not on the overflow"; exit 1; \
	fi

# Failing setup endpoints by unit and path class, at zero and placement wires
.PHONY: endpoint-table
endpoint-table: $(CHECK_DB)
	@$(FLOW_ENV) CHECK_DB=$(CHECK_DB) $(PNR) checks/endpoint_table.tcl > $(PNR_DIR)/endpoint_table.log 2>&1 \
	  || { grep -h -E '^Error' $(PNR_DIR)/endpoint_table.log || tail -n 20 $(PNR_DIR)/endpoint_table.log; exit 1; }
	@grep -h -E '^(TABLE|FAMILY)' $(PNR_DIR)/endpoint_table.log

# Clock skew, latency and slew, one corner a session
.PHONY: clock-report
clock-report: $(ROUTED_DB)
	@for corner in slow typical fast; do \
	  $(FLOW_ENV) CHECK_DB=$(ROUTED_DB) CORNER=$$corner $(PNR) checks/clock_report.tcl > $(PNR_DIR)/clock_report_$$corner.log 2>&1; \
	  status=$$?; grep -h -E '^(FAIL|CLOCK|SRAM CLOCK)' $(PNR_DIR)/clock_report_$$corner.log; \
	  test $$status -eq 0 || { grep -h -E '^Error' $(PNR_DIR)/clock_report_$$corner.log; exit 1; }; \
	done

# The same report on the tree before routing, with estimated wires. Global routing waits for it.
$(PNR_DIR)/8_cts.clocks: $(PNR_DIR)/8_cts.odb checks/clock_report.tcl
	@for corner in slow typical fast; do \
	  $(FLOW_ENV) CHECK_DB=$< CORNER=$$corner $(PNR) checks/clock_report.tcl > $(PNR_DIR)/8_cts_clocks_$$corner.log 2>&1; \
	  status=$$?; grep -h -E '^(FAIL|CLOCK|SRAM CLOCK)' $(PNR_DIR)/8_cts_clocks_$$corner.log; \
	  test $$status -eq 0 || { grep -h -E '^Error' $(PNR_DIR)/8_cts_clocks_$$corner.log; exit 1; }; \
	done > $@.new && mv $@.new $@; status=$$?; cat $@ 2> /dev/null || cat $@.new; exit $$status
$(PNR_DIR)/9_global_route.odb: | $(PNR_DIR)/8_cts.clocks

equivalence-place: $(PLACED_NETLIST)
	$(MAKE) equivalence NETLIST=$(PLACED_NETLIST)

.PHONY: equivalence-final
equivalence-final: $(FINAL_NETLIST)
	$(MAKE) equivalence NETLIST=$(FINAL_NETLIST)

# HAND-OFF VIEWS
# Liberty, abstract and SDC from the functional constraints. Each corner's Liberty is written in a session
# of its own, because with several corners loaded the fast view takes the slow delays.
VIEWS_SDC = constraints/boldo_rsel_func.sdc

.PHONY: views
views: $(ROUTED_DB) $(FINAL_DEF)
	@for corner in slow fast; do \
	  $(FLOW_ENV) VIEWS_SDC=$(VIEWS_SDC) VIEWS_DB=$(ROUTED_DB) CORNER=$$corner $(PNR) flow/14_views.tcl > $(PNR_DIR)/14_views_$$corner.log 2>&1 \
	    || { grep -h -E '^Error' $(PNR_DIR)/14_views_$$corner.log || tail -n 20 $(PNR_DIR)/14_views_$$corner.log; exit 1; }; \
	  grep -h '^VIEWS' $(PNR_DIR)/14_views_$$corner.log; \
	done

# MARGINS BY PATH CLASS
# Setup at SS, hold at FF, both modes
MARGINS_SPEF ?= $(FINAL_DIR)/boldo_rsel.spef

.PHONY: margins
margins: $(ROUTED_DB) $(FINAL_DEF)
	@for run in "func slow" "func fast" "shift slow" "shift fast"; do \
	  set -- $$run; \
	  $(FLOW_ENV) MODE=$$1 CORNER=$$2 CHECK_DB=$(ROUTED_DB) SPEF=$(MARGINS_SPEF) $(PNR) flow/margins.tcl \
	    > $(PNR_DIR)/margins_$$1_$$2.log 2>&1 || { grep -h -E '^Error' $(PNR_DIR)/margins_$$1_$$2.log; exit 1; }; \
	  grep -h '^MARGIN' $(PNR_DIR)/margins_$$1_$$2.log; \
	done

# ONE PATH IN DETAIL
# make port-path PATH_TO=PORT_OR_PIN|all_outputs [PATH_DB=...] [PATH_SDC=...] [PATH_SPEF=...] [PATH_UNITS=ns]: the worst setup
# path at SS to it, clocks expanded; with a sign-off run's timing/func/SS/effective.sdc (PATH_UNITS=ns) and
# parasitics/SS.spef it shows where the flow's reading and sign-off's inputs part.
PATH_DB ?= $(ROUTED_DB)
PATH_SDC ?= constraints/boldo_rsel_func.sdc
PATH_SPEF ?= $(MARGINS_SPEF)
PATH_UNITS ?= ps

.PHONY: port-path
port-path:
	@test -n "$(PATH_TO)" || { echo "give PATH_TO=PORT_OR_PIN"; exit 2; }
	@test -f $(PATH_DB) || { echo "no database $(PATH_DB)"; exit 1; }
	@$(FLOW_ENV) CHECK_DB=$(PATH_DB) PATH_TO='$(PATH_TO)' PATH_SDC=$(PATH_SDC) PATH_UNITS=$(PATH_UNITS) SPEF=$(PATH_SPEF) \
	  $(PNR) flow/port_path.tcl > $(PNR_DIR)/port_path.log 2>&1 \
	  || { grep -h -E '^Error' $(PNR_DIR)/port_path.log || tail -n 20 $(PNR_DIR)/port_path.log; exit 1; }; \
	if [ '$(PATH_TO)' = all_outputs ]; then grep -h '^PATH' $(PNR_DIR)/port_path.log; \
	else sed -n '/^Startpoint/,$$p' $(PNR_DIR)/port_path.log; fi
