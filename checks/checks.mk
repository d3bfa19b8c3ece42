# CHECKS OF THE ROUTED DATABASE
# PNR, PNR_DIR and FLOW_ENV come from tools/tools.mk and flow/flow.mk. Each check writes its whole log to
# PNR_DIR and shows its own lines; the status is the check's.

ROUTED_DB ?= $(PNR_DIR)/12_finish.odb

.PHONY: vt-share outline-check scan-check routed-checks

vt-share: $(ROUTED_DB)
	@$(FLOW_ENV) CHECK_DB=$(ROUTED_DB) $(PNR) checks/vt_share.tcl > $(PNR_DIR)/vt_share.log 2>&1; \
	  status=$$?; grep -h -E '^(PASS|FAIL|VT|Error)' $(PNR_DIR)/vt_share.log; exit $$status

outline-check: $(ROUTED_DB)
	@$(FLOW_ENV) CHECK_DB=$(ROUTED_DB) $(PNR) checks/outline_check.tcl > $(PNR_DIR)/outline_check.log 2>&1; \
	  status=$$?; grep -h -E '^(PASS|FAIL|OUTLINE|UTILISATION|PLACEMENT|Error)' $(PNR_DIR)/outline_check.log; exit $$status

scan-check: $(ROUTED_DB)
	@$(FLOW_ENV) CHECK_DB=$(ROUTED_DB) $(PNR) checks/scan_check.tcl > $(PNR_DIR)/scan_check.log 2>&1; \
	  status=$$?; grep -h -E '^(PASS|FAIL|SCAN|Error)' $(PNR_DIR)/scan_check.log; exit $$status

# The floorplan and slice checks of the placed database run here again on the routed one.
routed-checks: vt-share outline-check scan-check
	@$(MAKE) --no-print-directory floorplan-check slice-check CHECK_DB=$(ROUTED_DB)
