# Top floorplan, power grid, grid study, placement and global routing

TOP_THREADS ?= 4
TOP_STAGES  := floorplan pdn place groute
TOP_FLOW    := flow/top/common.tcl
TOP_ENV      = TOP_DIR=$(TOP_DIR) TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) \
               LANE_LEF=$(LANE_LEF) LANE_LIB=$(LANE_LIB)
# outline and grid settings that the stages read from the environment
TOP_OUTLINE  = $(foreach name,CHANNEL_WIDTH SPINE_HEIGHT,$(name)=$($(name)))
TOP_GRID     = $(foreach name,MESH_WIDTH MESH_PITCH M7_PITCH CHANNEL_M7_PITCH BUMP_PITCH BUMP_SIZE,$(name)=$($(name)))

.PHONY: floorplan-top pdn-top place-top groute-top ir-grid-top picture-top picture-groute-top

$(TOP_DIR)/floorplan.key: $(TOP_NETLIST) $(LANE_LEF) $(LANE_LIB) FORCE
	@$(stamp) $@ $(TOP_NETLIST) $(TOP_SDC) $(LANE_LEF) $(LANE_LIB) $(TOP_FLOW) flow/top/floorplan.tcl -- $(TOP_OUTLINE) $(TOOL_VERSIONS)

$(TOP_DIR)/pdn.key: $(TOP_DIR)/floorplan.odb FORCE
	@$(stamp) $@ $(TOP_DIR)/floorplan.odb $(TOP_FLOW) flow/top/pdn.tcl -- $(TOP_GRID) $(TOOL_VERSIONS)

$(TOP_DIR)/place.key: $(TOP_DIR)/pdn.odb FORCE
	@$(stamp) $@ $(TOP_DIR)/pdn.odb $(TOP_SDC) $(TOP_FLOW) flow/top/place.tcl -- $(TOP_THREADS) $(TOOL_VERSIONS)

$(TOP_DIR)/groute.key: $(TOP_DIR)/place.odb FORCE
	@$(stamp) $@ $(TOP_DIR)/place.odb $(TOP_SDC) $(TOP_FLOW) flow/top/groute.tcl flow/gcells.tcl -- $(TOP_THREADS) $(TOOL_VERSIONS)

$(addprefix $(TOP_DIR)/,$(addsuffix .odb,$(TOP_STAGES))): THREADS = $(TOP_THREADS)
$(TOP_DIR)/%.odb: $(TOP_DIR)/%.key
	@mkdir -p $(TOP_LOGS)
	@echo "$*-top: $@ (log $(TOP_LOGS)/$*.log)"
	@$(TOP_ENV) $(PNR_RUN) flow/top/$*.tcl > $(TOP_LOGS)/$*.log 2>&1 || { tail -30 $(TOP_LOGS)/$*.log; exit 1; }
	@grep -h "^$*:" $(TOP_LOGS)/$*.log

$(TOP_DIR)/pdn.def: $(TOP_DIR)/pdn.odb
$(TOP_DIR)/place.def: $(TOP_DIR)/place.odb
$(TOP_DIR)/groute.def $(TOP_DIR)/groute.guide $(TOP_DIR)/groute_gcells.txt: $(TOP_DIR)/groute.odb

floorplan-top: $(TOP_DIR)/floorplan.odb
pdn-top: $(TOP_DIR)/pdn.odb
place-top: $(TOP_DIR)/place.odb
groute-top: $(TOP_DIR)/groute.odb

# grid-only static drop at the estimated power, fed at the bumps
$(TOP_DIR)/ir_grid/summary.txt: $(TOP_DIR)/pdn.def $(LANE_LEF) flow/top/ir_grid.tcl
	@mkdir -p $(TOP_LOGS)
	@echo "ir-grid-top: $@ (log $(TOP_LOGS)/ir_grid.log)"
	@IR_DEF=$< IR_OUT=$(TOP_DIR)/ir_grid $(TOP_ENV) \
	  $(ODB_RUN) flow/top/ir_grid.tcl > $(TOP_LOGS)/ir_grid.log 2>&1 || { tail -30 $(TOP_LOGS)/ir_grid.log; exit 1; }
	@cat $@

ir-grid-top: $(TOP_DIR)/ir_grid/summary.txt

# picture of the placed top
runs/ess_top_placed.png: $(TOP_DIR)/place.def flow/top/picture.tcl
	@mkdir -p $(TOP_LOGS)
	@PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) PICTURE_LAYERS="" PICTURE_WIDTH=900 $(TOP_ENV) \
	  $(PICTURE_RUN) flow/top/picture.tcl > $(TOP_LOGS)/picture.log 2>&1 || { tail -30 $(TOP_LOGS)/picture.log; exit 1; }
	@echo "picture-top: $@"

picture-top: runs/ess_top_placed.png

# congestion picture of the globally routed top
runs/ess_top_groute.png: $(TOP_DIR)/groute_gcells.txt flow/congestion_picture.py
	@mkdir -p $(TOP_LOGS)
	@$(NICE) python3 flow/congestion_picture.py --width 700 $< $@ > $(TOP_LOGS)/congestion.log || { cat $(TOP_LOGS)/congestion.log; exit 1; }
	@cat $(TOP_LOGS)/congestion.log

picture-groute-top: runs/ess_top_groute.png
