# Top floorplan, power grid, grid study, placement, clock tree, routing and stream

TOP_THREADS ?= 8
TOP_STAGES  := floorplan pdn place cts groute route final
TOP_FLOW    := flow/top/common.tcl
TOP_FINAL_FROM ?= route
TOP_ENV      = TOP_DIR=$(TOP_DIR) TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) TOP_FINAL_FROM=$(TOP_FINAL_FROM) \
               $(if $(filter eco/%,$(TOP_FINAL_FROM)),TOP_FINAL_PATCH=$(TOP_DIR)/eco/patch.txt) \
               LANE_LEF=$(LANE_LEF) LANE_LIB=$(LANE_LIB) LANE_LIB_TT=$(LANE_LIB_TT) LANE_LIB_FF=$(LANE_LIB_FF) LANE_VIEWS=corners
empty :=
space := $(empty) $(empty)
# outline and grid settings that the stages read from the environment
TOP_OUTLINE  = $(foreach name,CHANNEL_WIDTH SPINE_HEIGHT,$(name)=$($(name)))
TOP_GRID     = $(foreach name,MESH_WIDTH MESH_PITCH M7_PITCH CHANNEL_M7_PITCH BUMP_PITCH BUMP_SIZE M7_REGION SIGN_M7_PITCH SIGN_M7_REACH SIGN_M5_WIDTH SIGN_M5_NARROW SIGN_HALO SPINE_VSS_BUMPS,$(name)=$(subst $(space),_,$($(name))))

.PHONY: floorplan-top pdn-top place-top cts-top groute-top route-top final-top gds-top ir-grid-top picture-top picture-routed-top picture-groute-top

$(TOP_DIR)/floorplan.key: $(TOP_NETLIST) $(LANE_LEF) $(LANE_LIB) FORCE
	@$(stamp) $@ $(TOP_NETLIST) $(TOP_SDC) $(LANE_LEF) $(LANE_LIB) $(TOP_FLOW) flow/top/floorplan.tcl -- $(TOP_OUTLINE) $(TOOL_VERSIONS)

$(TOP_DIR)/pdn.key: $(TOP_DIR)/floorplan.odb FORCE
	@$(stamp) $@ $(TOP_DIR)/floorplan.odb $(TOP_FLOW) flow/top/pdn.tcl -- $(TOP_GRID) $(TOOL_VERSIONS)

$(TOP_DIR)/place.key: $(TOP_DIR)/pdn.odb FORCE
	@$(stamp) $@ $(TOP_DIR)/pdn.odb $(TOP_SDC) $(TOP_FLOW) flow/top/place.tcl flow/top/pins.tcl -- $(TOP_THREADS) $(TOOL_VERSIONS)

$(TOP_DIR)/cts.key: $(TOP_DIR)/place.odb $(LANE_LIB) $(LANE_LIB_FF) FORCE
	@$(stamp) $@ $(TOP_DIR)/place.odb $(TOP_SDC) $(LANE_LIB) $(LANE_LIB_FF) $(TOP_FLOW) flow/top/timing.tcl flow/top/cts.tcl \
	    $(FAST_CELL_LIBS) -- $(TOP_THREADS) $(TOOL_VERSIONS)

$(TOP_DIR)/groute.key: $(TOP_DIR)/cts.odb FORCE
	@$(stamp) $@ $(TOP_DIR)/cts.odb $(TOP_SDC) $(TOP_FLOW) flow/top/groute.tcl flow/gcells.tcl -- $(TOP_THREADS) $(TOOL_VERSIONS)

$(TOP_DIR)/route.key: $(TOP_DIR)/groute.odb FORCE
	@$(stamp) $@ $(TOP_DIR)/groute.odb $(TOP_SDC) $(LANE_LIB_FF) $(TOP_FLOW) flow/top/timing.tcl flow/top/route.tcl \
	    $(FAST_CELL_LIBS) -- $(TOP_THREADS) $(TOOL_VERSIONS)

# The routed repair starts from the detailed route, or from the ECO's
# (TOP_FINAL_FROM=eco/route).
$(TOP_DIR)/final.key: $(TOP_DIR)/$(TOP_FINAL_FROM).odb FORCE
	@$(stamp) $@ $(TOP_DIR)/$(TOP_FINAL_FROM).odb $(TOP_DIR)/$(TOP_FINAL_FROM).spef $(TOP_SDC) $(LANE_LIB_TT) $(LANE_LIB_FF) $(TOP_FLOW) flow/top/timing.tcl \
	    flow/top/final.tcl $(TYP_CELL_LIBS) $(FAST_CELL_LIBS) -- $(TOP_THREADS) $(TOOL_VERSIONS)

$(TOP_DIR)/%.odb: $(TOP_DIR)/%.key
	@mkdir -p $(TOP_LOGS)
	@echo "$*-top: $@ (log $(TOP_LOGS)/$*.log)"
	@$(TOP_ENV) $(PNR_RUN:$(THREADS)=$(TOP_THREADS)) flow/top/$*.tcl > $(TOP_LOGS)/$*.log 2>&1 || { tail -30 $(TOP_LOGS)/$*.log; exit 1; }
	@grep -h "^$*:" $(TOP_LOGS)/$*.log

$(TOP_DIR)/pdn.def: $(TOP_DIR)/pdn.odb
$(TOP_DIR)/place.def: $(TOP_DIR)/place.odb
$(TOP_DIR)/cts.def: $(TOP_DIR)/cts.odb
$(TOP_DIR)/groute.def $(TOP_DIR)/groute.guide $(TOP_DIR)/groute_gcells.txt: $(TOP_DIR)/groute.odb
$(TOP_DIR)/route.def $(TOP_DIR)/route.spef: $(TOP_DIR)/route.odb
$(TOP_DIR)/final.def $(TOP_DIR)/final.v $(foreach corner,ss tt ff,$(TOP_DIR)/final_$(corner).spef): $(TOP_DIR)/final.odb

# Rewrite the pin placement from release 1.1's final top, which make eco-base builds
.PHONY: top-pins
top-pins:
	@test -f $(ECO_BASE_TOP)/final.def || { echo "top-pins: FAIL no $(ECO_BASE_TOP)/final.def; make eco-base first"; exit 1; }
	python3 flow/top/pins.py $(ECO_BASE_TOP)/final.def --label "release 1.1's final top (make eco-base)" --out flow/top/pins.tcl

floorplan-top: $(TOP_DIR)/floorplan.odb
pdn-top: $(TOP_DIR)/pdn.odb
place-top: $(TOP_DIR)/place.odb
cts-top: $(TOP_DIR)/cts.odb
groute-top: $(TOP_DIR)/groute.odb
route-top: $(TOP_DIR)/route.odb
final-top: $(TOP_DIR)/final.odb

# stream the final top with the cells' layouts and the lane's own stream
# The sign tables ship no layout and stay empty cells.
TOP_GDS := $(TOP_DIR)/ess_top.gds

$(TOP_GDS): $(TOP_DIR)/final.def $(LANE_GDS) flow/gds_merge.py
	@mkdir -p $(TOP_LOGS)
	@echo "gds-top: $@ (log $(TOP_LOGS)/gds.log)"
	@$(NICE) $(PYTHON_EXE) flow/gds_merge.py --def $< --top ess_top --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(TOP_MACROS)) $(LANE_LEF) --gds $(LANE_CELL_GDS) $(LANE_GDS) \
	  --allow-empty 'fakeregfile.*|fakeram.*' --out $@ > $(TOP_LOGS)/gds.log 2>&1 || { tail -20 $(TOP_LOGS)/gds.log; exit 1; }
	@grep -h "^gds:" $(TOP_LOGS)/gds.log

gds-top: $(TOP_GDS)

# grid-only static drop at the estimated power, fed at the bumps
$(TOP_DIR)/ir_grid/summary.txt: $(TOP_DIR)/pdn.def $(LANE_LEF) flow/top/ir_grid.tcl
	@mkdir -p $(TOP_LOGS)
	@echo "ir-grid-top: $@ (log $(TOP_LOGS)/ir_grid.log)"
	@IR_DEF=$< IR_OUT=$(TOP_DIR)/ir_grid $(TOP_ENV) \
	  $(ODB_RUN) flow/top/ir_grid.tcl > $(TOP_LOGS)/ir_grid.log 2>&1 || { tail -30 $(TOP_LOGS)/ir_grid.log; exit 1; }
	@cat $@

ir-grid-top: $(TOP_DIR)/ir_grid/summary.txt

# static drop of a placed top at the measured power, fed at the bumps
# The router gives each cell its power from the stage's database, and the
# open solver, which sign-off's drop check also runs, solves the stage's DEF.
# Neither is rebuilt here, so that a variant of bumps or straps leaves the
# layout alone.
IR_PLACED_STAGE ?= place
IR_PLACED_OUT   ?= $(TOP_DIR)/ir_placed
IR_LANE_MW      ?= 146.3
IR_TOTAL_MW     ?= 631.3
IR_PLACED_ENV    = IR_STAGE=$(IR_PLACED_STAGE) IR_DEF=$(TOP_DIR)/$(IR_PLACED_STAGE).def IR_OUT=$(IR_PLACED_OUT) \
                   IR_LANE_MW=$(IR_LANE_MW) IR_TOTAL_MW=$(IR_TOTAL_MW) \
                   $(foreach name,IR_BUMPS IR_BUMP_SWAP IR_M7_REGION IR_M7_REGION_X IR_M7_MACRO_PITCH IR_SIGN_MACRO_MW IR_ACTIVITY IR_ACTIVITY_SCOPE IR_POWER_FILE IR_SUPPLY IR_LOSSLESS,$(name)="$($(name))")

.PHONY: ir-placed-top
ir-placed-top:
	@for file in $(TOP_DIR)/$(IR_PLACED_STAGE).odb $(TOP_DIR)/$(IR_PLACED_STAGE).def; do \
	  test -f $$file || { echo "ir-placed-top: no $$file"; exit 1; }; done
	@mkdir -p $(IR_PLACED_OUT) && rm -f $(IR_PLACED_OUT)/power.csv $(IR_PLACED_OUT)/summary.txt
	@echo "ir-placed-top: $(IR_PLACED_OUT)/summary.txt (logs $(IR_PLACED_OUT)/*.log)"
	@$(IR_PLACED_ENV) $(TOP_ENV) $(PNR_RUN:$(THREADS)=$(TOP_THREADS)) flow/top/ir_placed_power.tcl \
	  > $(IR_PLACED_OUT)/power.log 2>&1 || { tail -30 $(IR_PLACED_OUT)/power.log; exit 1; }
	@$(IR_PLACED_ENV) $(TOP_ENV) $(ODB_RUN) flow/top/ir_placed.tcl \
	  > $(IR_PLACED_OUT)/solve.log 2>&1 || { tail -30 $(IR_PLACED_OUT)/solve.log; exit 1; }
	@cat $(IR_PLACED_OUT)/summary.txt

# picture of the placed top
runs/ess_top_placed.png: $(TOP_DIR)/place.def flow/top/picture.tcl
	@mkdir -p $(TOP_LOGS)
	@PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) PICTURE_LAYERS="" PICTURE_WIDTH=900 $(TOP_ENV) \
	  $(PICTURE_RUN) flow/top/picture.tcl > $(TOP_LOGS)/picture.log 2>&1 || { tail -30 $(TOP_LOGS)/picture.log; exit 1; }
	@echo "picture-top: $@"

picture-top: runs/ess_top_placed.png

# picture of the routed top, its signal layers shown
runs/ess_top_routed.png: $(TOP_DIR)/final.def flow/top/picture.tcl
	@mkdir -p $(TOP_LOGS)
	@PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) PICTURE_LAYERS="M2 M3 M4 M5 M6 M7" PICTURE_WIDTH=900 PICTURE_ROUTED=1 $(TOP_ENV) \
	  $(PICTURE_RUN) flow/top/picture.tcl > $(TOP_LOGS)/picture_routed.log 2>&1 || { tail -30 $(TOP_LOGS)/picture_routed.log; exit 1; }
	@echo "picture-routed-top: $@"

picture-routed-top: runs/ess_top_routed.png

# congestion picture of the globally routed top
runs/ess_top_groute.png: $(TOP_DIR)/groute_gcells.txt flow/congestion_picture.py
	@mkdir -p $(TOP_LOGS)
	@$(NICE) python3 flow/congestion_picture.py --width 700 $< $@ > $(TOP_LOGS)/congestion.log || { cat $(TOP_LOGS)/congestion.log; exit 1; }
	@cat $(TOP_LOGS)/congestion.log

picture-groute-top: runs/ess_top_groute.png

# bump map of the top
$(TOP_DIR)/bumps.csv: $(TOP_DIR)/pdn.odb

runs/ess_top_bumps.png: $(TOP_DIR)/bumps.csv $(TOP_DIR)/groute_gcells.txt flow/bump_picture.py flow/congestion_picture.py
	@mkdir -p $(TOP_LOGS)
	@$(NICE) python3 flow/bump_picture.py --width 700 --out $@ $(TOP_DIR)/bumps.csv $(TOP_DIR)/groute_gcells.txt \
	  > $(TOP_LOGS)/bumps.log 2>&1 || { cat $(TOP_LOGS)/bumps.log; exit 1; }
	@cat $(TOP_LOGS)/bumps.log

picture-bumps-top: runs/ess_top_bumps.png

# The bump picture must refuse an unknown net, a bump off the die, a line it
# cannot parse and a missing bump list.
BUMP_CASES := tests/cases/bump_picture
bump-picture-test:
	@mkdir -p $(BUILD)
	@for case in net:"unknown net VDDX" outside:"VDD_S bump at (96.0, 40.0) um of 10.0 um leaves the die" \
	    unparsed:"cannot parse 'VDD,80.0 60.0,10.0'" missing:"cannot read"; do \
	  name=$${case%%:*}; expect=$${case#*:}; log=$(BUILD)/bump_picture_$$name.log; \
	  echo "bump-picture-test: bumps_$$name.csv must fail"; \
	  if python3 flow/bump_picture.py --out $(BUILD)/bump_picture_$$name.png \
	      $(BUMP_CASES)/bumps_$$name.csv $(BUMP_CASES)/groute_gcells.txt > $$log 2>&1; then \
	    cat $$log; echo "bump-picture-test: bumps_$$name.csv passed"; exit 1; fi; \
	  grep "^bumps: FAIL" $$log | grep -qF "$$expect" || \
	    { cat $$log; echo "bump-picture-test: no failure '$$expect'"; exit 1; }; \
	done
	@echo "bump-picture-test: every bad bump list was rejected"

.PHONY: picture-bumps-top bump-picture-test

# Clock arrivals of the routed top's gated branches, one corner a session
.PHONY: clock-figures
clock-figures: $(TOP_DIR)/final.odb
	@for corner in ss ff; do \
	  $(TOP_ENV) CLOCK_CORNER=$$corner $(PNR_RUN:$(THREADS)=2) flow/top/clock_figures.tcl > $(TOP_LOGS)/clock_figures_$$corner.log 2>&1 || \
	    { tail -20 $(TOP_LOGS)/clock_figures_$$corner.log; exit 1; }; \
	  grep -h "^clock-figures:" $(TOP_LOGS)/clock_figures_$$corner.log; \
	done
