# Hand-off views of both levels for chip integration
#
# make views writes into $(VIEWS_DIR): for each level its stream (GDS), its
# abstract (LEF, cut open at the signal pins), a timing view for each corner
# (Liberty), its routed netlist, its parasitics for each corner (SPEF), its
# constraints for each mode (SDC, with the clock tree's reference pins
# resolved) and its pin order, and the power intent (UPF), which covers the
# lanes' domain too.

.PHONY: views pin-order-test

VIEWS_DIR        := $(BUILD)/views
VIEWS_LOGS       := $(VIEWS_DIR)/logs
VIEWS_CORNERS    := ss tt ff
LANE_VIEW_MODES  := shaped shift capture
TOP_VIEW_MODES   := shaped bypass shift capture
TOP_PIN_LAYERS   := M4,M5,M6

LANE_HANDOFF := $(addprefix $(VIEWS_DIR)/ess_lane,.gds .lef .v .pins \
                  $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib _$(corner).spef) \
                  $(foreach mode,$(LANE_VIEW_MODES),_$(mode).sdc))
TOP_HANDOFF  := $(addprefix $(VIEWS_DIR)/ess_top,.gds .lef .v .pins .upf \
                  $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib _$(corner).spef) \
                  $(foreach mode,$(TOP_VIEW_MODES),_$(mode).sdc))

# copies of what the flow wrote
$(VIEWS_DIR)/ess_lane.gds: $(LANE_GDS)
$(VIEWS_DIR)/ess_lane.lef: $(LANE_LEF)
$(VIEWS_DIR)/ess_lane.v: $(LANE_DIR)/final.v
$(VIEWS_DIR)/ess_top.gds: $(TOP_GDS)
$(VIEWS_DIR)/ess_top.v: $(TOP_DIR)/final.v
$(VIEWS_DIR)/ess_top.upf: upf/ess_top.upf
$(foreach corner,$(VIEWS_CORNERS),$(eval $(VIEWS_DIR)/ess_lane_$(corner).lib: $(LANE_DIR)/ess_lane_$(corner).lib))
$(foreach corner,$(VIEWS_CORNERS),$(eval $(VIEWS_DIR)/ess_lane_$(corner).spef: $(LANE_DIR)/final_$(corner).spef))
$(foreach corner,$(VIEWS_CORNERS),$(eval $(VIEWS_DIR)/ess_top_$(corner).spef: $(TOP_DIR)/final_$(corner).spef))
$(VIEWS_DIR)/ess_lane.gds $(VIEWS_DIR)/ess_lane.lef $(VIEWS_DIR)/ess_lane.v $(VIEWS_DIR)/ess_top.gds $(VIEWS_DIR)/ess_top.v $(VIEWS_DIR)/ess_top.upf \
$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/ess_lane_$(corner).lib $(VIEWS_DIR)/ess_lane_$(corner).spef $(VIEWS_DIR)/ess_top_$(corner).spef):
	@mkdir -p $(VIEWS_DIR)
	@cp $< $@
	@echo "views: $@"

# pin order of each level from its final DEF
$(VIEWS_DIR)/ess_lane.pins: $(LANE_DIR)/final.def flow/pin_order.py
	@mkdir -p $(VIEWS_DIR)
	@python3 flow/pin_order.py --def $< --out $@
$(VIEWS_DIR)/ess_top.pins: $(TOP_DIR)/final.def flow/pin_order.py
	@mkdir -p $(VIEWS_DIR)
	@python3 flow/pin_order.py --def $< --out $@

# constraints of each mode, one session a mode
$(VIEWS_DIR)/ess_lane_%.sdc: $(LANE_DIR)/final.odb $(LANE_SDC) flow/views_sdc.tcl
	@mkdir -p $(VIEWS_LOGS)
	@VIEWS_DIR=$(VIEWS_DIR) VIEWS_LEVEL=ess_lane VIEWS_MODE=$* $(LANE_ENV) $(PNR_RUN) flow/views_sdc.tcl \
	  > $(VIEWS_LOGS)/lane_sdc_$*.log 2>&1 || { tail -20 $(VIEWS_LOGS)/lane_sdc_$*.log; exit 1; }
	@grep -h "^sdc:" $(VIEWS_LOGS)/lane_sdc_$*.log
$(VIEWS_DIR)/ess_top_%.sdc: $(TOP_DIR)/final.odb $(TOP_SDC) flow/views_sdc.tcl
	@mkdir -p $(VIEWS_LOGS)
	@VIEWS_DIR=$(VIEWS_DIR) VIEWS_LEVEL=ess_top VIEWS_MODE=$* $(TOP_ENV) $(PNR_RUN) flow/views_sdc.tcl \
	  > $(VIEWS_LOGS)/top_sdc_$*.log 2>&1 || { tail -20 $(VIEWS_LOGS)/top_sdc_$*.log; exit 1; }
	@grep -h "^sdc:" $(VIEWS_LOGS)/top_sdc_$*.log

# the top's timing views, one session a corner, and its abstract, cut open at its pins
$(addprefix $(VIEWS_DIR)/ess_top_,$(addsuffix .lib,$(VIEWS_CORNERS))) $(VIEWS_DIR)/ess_top.lef &: \
    $(TOP_DIR)/final.odb $(foreach corner,$(VIEWS_CORNERS),$(TOP_DIR)/final_$(corner).spef) $(LANE_VIEWS) \
    $(TOP_SDC) flow/top/views.tcl flow/lane/abstract_cut.py
	@mkdir -p $(VIEWS_LOGS)
	@for corner in $(VIEWS_CORNERS); do \
	  echo "views-top: $$corner (log $(VIEWS_LOGS)/top_$$corner.log)"; \
	  VIEWS_DIR=$(VIEWS_DIR) VIEWS_CORNER=$$corner LANE_LIB_SS=$(LANE_LIB) LANE_LIB_TT=$(LANE_LIB_TT) LANE_LIB_FF=$(LANE_LIB_FF) \
	    $(TOP_ENV) $(PNR_RUN) flow/top/views.tcl > $(VIEWS_LOGS)/top_$$corner.log 2>&1 || \
	    { tail -20 $(VIEWS_LOGS)/top_$$corner.log; exit 1; }; \
	  grep -h "^views:" $(VIEWS_LOGS)/top_$$corner.log; \
	done
	@python3 flow/lane/abstract_cut.py --tech $(TECH_LEF) --pin-layers $(TOP_PIN_LAYERS) \
	  --in $(VIEWS_DIR)/ess_top_abstract.lef --out $(VIEWS_DIR)/ess_top.lef
	@rm -f $(VIEWS_DIR)/ess_top_abstract.lef

views: $(LANE_HANDOFF) $(TOP_HANDOFF)
	@echo "views: $(words $^) files in $(VIEWS_DIR)"

# The pin order writer must refuse a pin that touches no edge.
pin-order-test:
	@mkdir -p $(BUILD)
	@echo "pin-order-test: tests/cases/pins_bad.def must fail"
	@if python3 flow/pin_order.py --def tests/cases/pins_bad.def --out $(BUILD)/pins_bad.pins > $(BUILD)/pins_bad.log 2>&1; then \
	  cat $(BUILD)/pins_bad.log; echo "pin-order-test: the bad DEF passed"; exit 1; fi
	@grep "^pin-order: FAIL pin inner touches no edge" $(BUILD)/pins_bad.log || \
	  { cat $(BUILD)/pins_bad.log; echo "pin-order-test: no pin failure"; exit 1; }
	@echo "pin-order-test: the bad DEF was rejected"
