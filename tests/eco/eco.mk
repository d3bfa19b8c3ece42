# ECO STAGE ON A DAMAGED COPY
# A copy of the detailed-route database loses speed on its worst setup path (cells taken down to x1) and
# the hold buffers of one SRAM input; the ECO stage then runs on that copy in a folder of its own.
ECO_DEMO_DIR ?= build/eco_demo/pnr

.PHONY: eco-demo
eco-demo: $(PNR_DIR)/10_detail_route.odb
	@mkdir -p $(ECO_DEMO_DIR)
	@$(FLOW_ENV) PNR_DIR=$(ECO_DEMO_DIR) DAMAGE_FROM=$< $(PNR) tests/eco/damage.tcl > $(ECO_DEMO_DIR)/damage.log 2>&1 \
	  || { grep -h -E '^(DAMAGE|Error)' $(ECO_DEMO_DIR)/damage.log; exit 1; }
	@grep -h '^DAMAGE' $(ECO_DEMO_DIR)/damage.log
	@$(FLOW_ENV) PNR_DIR=$(ECO_DEMO_DIR) $(PNR) flow/11_eco.tcl > $(ECO_DEMO_DIR)/11_eco.log 2>&1 \
	  || { grep -h -E '^(ECO|Error)' $(ECO_DEMO_DIR)/11_eco.log; exit 1; }
	@grep -h '^ECO' $(ECO_DEMO_DIR)/11_eco.log
