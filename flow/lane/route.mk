# Lane detailed routing, routed repair, stream and picture

.PHONY: route-lane final-lane gds-lane picture-routed-lane

$(LANE_DIR)/route.key: $(LANE_DIR)/groute.odb FORCE
	@$(stamp) $@ $(LANE_DIR)/groute.odb $(LANE_SDC) $(LANE_FLOW) flow/lane/route.tcl flow/lane/timing.tcl \
	    $(FAST_CELL_LIBS) -- $(PNR_SETTINGS)

$(LANE_DIR)/final.key: $(LANE_DIR)/route.odb FORCE
	@$(stamp) $@ $(LANE_DIR)/route.odb $(LANE_DIR)/route.spef $(LANE_SDC) $(LANE_FLOW) flow/lane/final.tcl \
	    flow/lane/timing.tcl flow/lane/test_hold.tcl $(FAST_CELL_LIBS) -- $(PNR_SETTINGS)

$(LANE_DIR)/route.def $(LANE_DIR)/route.spef: $(LANE_DIR)/route.odb
$(LANE_DIR)/final.def $(LANE_DIR)/final.v $(foreach corner,$(LANE_CORNERS),$(LANE_DIR)/final_$(corner).spef): \
    $(LANE_DIR)/final.odb

route-lane: $(LANE_DIR)/route.odb
final-lane: $(LANE_DIR)/final.odb

# stream the routed lane with the cells' and macros' layouts
# The tables ship no layout and stay empty cells.
PYTHON_EXE     ?= python3
LANE_GDS       := $(LANE_DIR)/ess_lane.gds
LANE_CELL_GDS  := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LANE_EMPTY_GDS := fakeram.*

$(LANE_GDS): $(LANE_DIR)/final.def flow/gds_merge.py
	@mkdir -p $(LANE_LOGS)
	@echo "gds-lane: $@ (log $(LANE_LOGS)/gds.log)"
	@$(NICE) $(PYTHON_EXE) flow/gds_merge.py --def $< --top ess_lane --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(LANE_MACROS)) --gds $(LANE_CELL_GDS) \
	  --allow-empty '$(LANE_EMPTY_GDS)' --out $@ > $(LANE_LOGS)/gds.log 2>&1 || { tail -20 $(LANE_LOGS)/gds.log; exit 1; }
	@grep -h "^gds:" $(LANE_LOGS)/gds.log

gds-lane: $(LANE_GDS)

# picture of the routed lane
runs/ess_lane_routed.png: $(LANE_DIR)/final.def flow/lane/picture.tcl
	@mkdir -p $(LANE_LOGS)
	@PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=900 PICTURE_ROUTED=1 $(LANE_ENV) \
	  $(PICTURE_RUN) flow/lane/picture.tcl > $(LANE_LOGS)/picture_routed.log 2>&1 || { tail -30 $(LANE_LOGS)/picture_routed.log; exit 1; }
	@echo "picture-routed-lane: $@"

picture-routed-lane: runs/ess_lane_routed.png
