BUILD_DIR ?= build/boldo_rsel
FINAL_DIR ?= $(BUILD_DIR)/final
FINAL_DEF ?= $(FINAL_DIR)/boldo_rsel.def
FINAL_GDS ?= $(FINAL_DIR)/boldo_rsel.gds
FINAL_PICTURE ?= $(FINAL_DIR)/boldo_rsel.png
ROUTING_PICTURE ?= $(FINAL_DIR)/boldo_rsel_routing.png

.PHONY: gds picture-final
gds: $(FINAL_GDS)
picture-final: $(FINAL_PICTURE)

# GDS
# The SRAMs have no layout and are written as empty cells, which sign-off takes as black boxes with the
# pins of their LEF. content_stamp and FORCE come from tools/tools.mk.
KLAYOUT ?= klayout
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
GDS_TECHNOLOGY ?= $(ASAP7_DIR)/KLayout/asap7.lyt
CELL_GDS ?= $(ASAP7_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(ASAP7_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
	$(ASAP7_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
GDS_BLACK_BOXES ?= fakeram7_256x32 fakeram_256x64
GDS_LEFS := $(shell echo 'source flow/settings.tcl; puts [concat [list $$tech_lef] $$cell_lefs $$macro_lefs]' | GRADE=$(GRADE) tclsh 2> /dev/null)
GDS_INPUTS = $(FINAL_DEF) flow/gds_merge.py flow/settings.tcl $(GDS_TECHNOLOGY) $(CELL_GDS) $(GDS_LEFS)
GDS_WORDS = top=boldo_rsel black_boxes=$(GDS_BLACK_BOXES) $(KLAYOUT)

$(FINAL_GDS).sum: $(GDS_INPUTS) FORCE
	$(call content_stamp,$(GDS_INPUTS),$(GDS_WORDS))

$(FINAL_GDS): $(FINAL_GDS).sum
	@echo "gds ..."
	@test -n "$(GDS_LEFS)" || { echo "GDS FAIL: no LEFs from flow/settings.tcl (is FLOW_HOME set?)"; exit 1; }
	@if $(KLAYOUT) -zz -r flow/gds_merge.py -rd def=$(FINAL_DEF) -rd gds=$@ -rd top=boldo_rsel \
	    -rd lyt=$(GDS_TECHNOLOGY) -rd "lefs=$(GDS_LEFS)" -rd "cell_gds=$(CELL_GDS)" \
	    -rd "black_boxes=$(GDS_BLACK_BOXES)" > $(FINAL_DIR)/gds.log 2>&1; then \
	  grep -h '^GDS' $(FINAL_DIR)/gds.log; \
	else \
	  grep -h -E '^(GDS FAIL|ERROR)' $(FINAL_DIR)/gds.log || tail -n 20 $(FINAL_DIR)/gds.log; rm -f $@; exit 1; \
	fi

# ROUTED PICTURES
# Whole die and signal routing alone
PICTURE_VIEWER ?= QT_QPA_PLATFORM=offscreen openroad -exit -no_init
PICTURE_FINAL_INPUTS = $(FINAL_DEF) flow/picture_final.tcl flow/settings.tcl

$(FINAL_PICTURE).sum: $(PICTURE_FINAL_INPUTS) FORCE
	$(call content_stamp,$(PICTURE_FINAL_INPUTS),$(PICTURE_VIEWER))

$(FINAL_PICTURE) $(ROUTING_PICTURE) &: $(FINAL_PICTURE).sum
	@LAYOUT_DEF=$(FINAL_DEF) PICTURE=$(FINAL_PICTURE) ROUTING_PICTURE=$(ROUTING_PICTURE) \
	  $(PICTURE_VIEWER) -threads 4 flow/picture_final.tcl > $(FINAL_DIR)/picture.log 2>&1 \
	  || { tail -n 20 $(FINAL_DIR)/picture.log; rm -f $(FINAL_PICTURE) $(ROUTING_PICTURE); exit 1; }
	@echo "pictures $(FINAL_PICTURE) $(ROUTING_PICTURE)"

# README PICTURE
# Small whole-die picture of each configuration, committed
README_PICTURE = doc/images/$(GRADE)_routed.png

.PHONY: picture-readme
picture-readme: $(FINAL_DEF) flow/picture_final.tcl
	@LAYOUT_DEF=$(FINAL_DEF) PICTURE=$(README_PICTURE) PICTURE_WIDTH=800 \
	  $(PICTURE_VIEWER) -threads 4 flow/picture_final.tcl > $(FINAL_DIR)/picture_readme.log 2>&1 \
	  || { tail -n 20 $(FINAL_DIR)/picture_readme.log; exit 1; }
	@echo "picture $(README_PICTURE)"

# PIN MAP AND FLOORPLAN PICTURE
# The pin table and the picture are generated from the final DEF and committed. The DEF is left out of
# the prerequisites, because FINAL_DEF may name the DEF of another layout and the route's rules would then
# start the flow.
PIN_MAP = doc/$(if $(filter boldo_rsel_compact,$(GRADE)),pin_map_compact.rst,pin_map.rst)
FLOORPLAN_PICTURE = doc/images/$(GRADE)_floorplan.png
FLOORPLAN_PICTURE_WIDTH ?= 800

.PHONY: frozen-pins
# The floorplan's fixed pin list, from a final DEF (FROZEN_PINS_DEF): release 1.0's, rebuilt from its commit
FROZEN_PINS_DEF ?= build/releases/1.0/build/boldo_rsel/final/boldo_rsel.def
frozen-pins: $(FROZEN_PINS_DEF)
	@python3 flow/frozen_pins.py $(FROZEN_PINS_DEF) flow/frozen_pins.txt

.PHONY: pin-table picture-floorplan
pin-table:
	@test -f $(FINAL_DEF) || { echo "PIN TABLE FAIL: no DEF $(FINAL_DEF)"; exit 1; }
	@python3 flow/pin_table.py $(FINAL_DEF) $(PIN_MAP)

picture-floorplan:
	@test -f $(FINAL_DEF) || { echo "PICTURE FAIL: no DEF $(FINAL_DEF)"; exit 1; }
	@test -n "$(GDS_LEFS)" || { echo "PICTURE FAIL: no LEFs from flow/settings.tcl (is FLOW_HOME set?)"; exit 1; }
	@python3 flow/picture_floorplan.py def=$(FINAL_DEF) picture=$(FLOORPLAN_PICTURE) rtl=rtl/boldo_rsel.v \
	  "lefs=$(GDS_LEFS)" width=$(FLOORPLAN_PICTURE_WIDTH)
