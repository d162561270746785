# Heaven-ESS build

THREADS ?= 8
NICE    ?= nice -n 10
BUILD   := build

.DELETE_ON_ERROR:
.PHONY: all synth-lane floorplan-lane pdn-lane place-lane cts-lane groute-lane picture-lane views-lane ir-lane ir-lane-test \
        picture-groute-lane \
        synth-top check-floorplan check-floorplan-test clean FORCE

all: place-lane

include tools/tools.mk
include tools/sim.mk
include tools/equiv.mk

# Kit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef
VT_FLAVOURS  := RVT LVT SLVT
CELL_GROUPS  := AO INVBUF OA SEQ SIMPLE
CELL_LIBS    := $(foreach vt,$(VT_FLAVOURS),$(foreach group,$(CELL_GROUPS),\
                  $(firstword $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))))
FAST_CELL_LIBS := $(foreach vt,$(VT_FLAVOURS),$(foreach group,$(CELL_GROUPS),\
                  $(firstword $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_FF_nldm_2*.lib*))))
TECH_LEF     := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS    := $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* SDF*
SYNTH_SETTINGS = $(DONT_USE) $(SYNTH_OPTIONS) $(TOOL_VERSIONS)
SIGNOFF_SDC_DIR ?= /opt/signoff

LANE_MACROS  := fakeram7_64x256 fakeram_256x64
TOP_MACROS   := fakeregfile_64x64
macro_libs    = $(foreach macro,$(1),$(LIB_DIR)/$(macro).lib)
macro_lefs    = $(foreach macro,$(1),$(LEF_DIR)/$(macro).lef)
file_list     = $(shell sed -e 's/\#.*//' -e 's://.*::' $(1) 2>/dev/null)
stamp         = flow/stamp.sh

export PLATFORM_DIR TECH_LEF CELL_LEFS CELL_LIBS FAST_CELL_LIBS THREADS SIGNOFF_SDC_DIR

# ---------------------------------------------------------------- lane
LANE_DIR       := $(BUILD)/ess_lane
LANE_FILE_LIST ?= rtl/lane.f
LANE_SDC       := constraints/ess_lane.sdc
LANE_NETLIST   := $(LANE_DIR)/synth.v
LANE_FLOW      := flow/lane/settings.tcl flow/lane/libraries.tcl
LANE_LOGS      := $(LANE_DIR)/logs
LANE_KEEP      := ess_engine
LANE_ENV        = LANE_DIR=$(LANE_DIR) LANE_NETLIST=$(LANE_NETLIST) LANE_SDC=$(LANE_SDC) \
                  MACRO_LIBS="$(call macro_libs,$(LANE_MACROS))" MACRO_LEFS="$(call macro_lefs,$(LANE_MACROS))"
PNR_SETTINGS    = $(THREADS) $(TOOL_VERSIONS)

# synthesis
$(LANE_DIR)/synth.key: FORCE
	@$(stamp) $@ $(LANE_FILE_LIST) $(call file_list,$(LANE_FILE_LIST)) $(LANE_SDC) $(SYNTH_SCRIPT) \
	    $(CELL_LIBS) $(call macro_libs,$(LANE_MACROS)) -- $(SYNTH_SETTINGS) keep $(LANE_KEEP)

$(LANE_NETLIST): $(LANE_DIR)/synth.key
	@mkdir -p $(LANE_LOGS)
	@echo "synth-lane: $(LANE_FILE_LIST) -> $@ (log $(LANE_LOGS)/synth.log)"
	@SYNTH_TOP=ess_lane SYNTH_KEEP="$(LANE_KEEP)" SYNTH_FILE_LIST=$(LANE_FILE_LIST) SYNTH_SDC=$(LANE_SDC) SYNTH_NETLIST=$@ \
	  SYNTH_REPORT_DIR=$(LANE_DIR)/synth SYNTH_CELL_LIBS="$(CELL_LIBS)" \
	  SYNTH_MACRO_LIBS="$(call macro_libs,$(LANE_MACROS))" SYNTH_DONT_USE="$(DONT_USE)" $(SYNTH_ENV) \
	  SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(LANE_MACROS))" \
	  $(SYNTH_RUN) > $(LANE_LOGS)/synth.log 2>&1 || { tail -30 $(LANE_LOGS)/synth.log; exit 1; }
	@grep -h "^synth:" $(LANE_LOGS)/synth.log

synth-lane: $(LANE_NETLIST)

# floorplan, power grid, placement
$(LANE_DIR)/floorplan.key: $(LANE_NETLIST) FORCE
	@$(stamp) $@ $(LANE_NETLIST) $(LANE_SDC) $(LANE_FLOW) flow/lane/floorplan.tcl -- $(PNR_SETTINGS)

$(LANE_DIR)/pdn.key: $(LANE_DIR)/floorplan.odb FORCE
	@$(stamp) $@ $(LANE_DIR)/floorplan.odb $(LANE_FLOW) flow/lane/pdn.tcl flow/lane/grid.tcl -- $(PNR_SETTINGS)

$(LANE_DIR)/place.key: $(LANE_DIR)/pdn.odb FORCE
	@$(stamp) $@ $(LANE_DIR)/pdn.odb $(LANE_SDC) $(LANE_FLOW) flow/lane/place.tcl -- $(PNR_SETTINGS)

$(LANE_DIR)/cts.key: $(LANE_DIR)/place.odb FORCE
	@$(stamp) $@ $(LANE_DIR)/place.odb $(LANE_SDC) $(LANE_FLOW) flow/lane/cts.tcl flow/lane/test_hold.tcl $(FAST_CELL_LIBS) -- $(PNR_SETTINGS)

$(LANE_DIR)/groute.key: $(LANE_DIR)/cts.odb FORCE
	@$(stamp) $@ $(LANE_DIR)/cts.odb $(LANE_SDC) $(LANE_FLOW) flow/lane/groute.tcl flow/lane/test_hold.tcl flow/gcells.tcl $(FAST_CELL_LIBS) -- $(PNR_SETTINGS)

$(LANE_DIR)/%.odb: $(LANE_DIR)/%.key
	@mkdir -p $(LANE_LOGS)
	@echo "$*-lane: $@ (log $(LANE_LOGS)/$*.log)"
	@$(LANE_ENV) $(PNR_RUN) flow/lane/$*.tcl > $(LANE_LOGS)/$*.log 2>&1 || { tail -30 $(LANE_LOGS)/$*.log; exit 1; }
	@grep -h "^$*:" $(LANE_LOGS)/$*.log

$(LANE_DIR)/place.def: $(LANE_DIR)/place.odb
$(LANE_DIR)/cts.def: $(LANE_DIR)/cts.odb
$(LANE_DIR)/groute.def $(LANE_DIR)/groute.guide $(LANE_DIR)/groute_gcells.txt: $(LANE_DIR)/groute.odb

floorplan-lane: $(LANE_DIR)/floorplan.odb
pdn-lane: $(LANE_DIR)/pdn.odb
place-lane: $(LANE_DIR)/place.odb
cts-lane: $(LANE_DIR)/cts.odb
groute-lane: $(LANE_DIR)/groute.odb

# abstract and timing views for the top, one session a corner
# The top's clock tree is balanced against the lane's own insertion, so it
# reads the views of the routed lane with its extracted parasitics.
# LANE_VIEWS_STAGE=place gives views without the lane's tree.
TYP_CELL_LIBS := $(foreach vt,$(VT_FLAVOURS),$(foreach group,$(CELL_GROUPS),\
                   $(firstword $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_2*.lib*))))
export TYP_CELL_LIBS

LANE_VIEWS_STAGE ?= final
LANE_CORNERS  := ss tt ff
LANE_LEF      := $(LANE_DIR)/ess_lane.lef
LANE_LIB      := $(LANE_DIR)/ess_lane_ss.lib
LANE_LIB_TT   := $(LANE_DIR)/ess_lane_tt.lib
LANE_LIB_FF   := $(LANE_DIR)/ess_lane_ff.lib
LANE_VIEWS    := $(LANE_LEF) $(LANE_LIB) $(LANE_LIB_TT) $(LANE_LIB_FF)
LANE_VIEWS_SPEF = $(if $(filter final,$(LANE_VIEWS_STAGE)),$(foreach corner,$(LANE_CORNERS),$(LANE_DIR)/final_$(corner).spef))

$(LANE_DIR)/views.key: $(LANE_DIR)/$(LANE_VIEWS_STAGE).odb $(LANE_VIEWS_SPEF) FORCE
	@$(stamp) $@ $(LANE_DIR)/$(LANE_VIEWS_STAGE).odb $(LANE_VIEWS_SPEF) $(LANE_SDC) $(LANE_FLOW) flow/lane/views.tcl flow/lane/abstract_cut.py \
	    $(CELL_LIBS) $(TYP_CELL_LIBS) $(FAST_CELL_LIBS) -- $(PNR_SETTINGS)

$(LANE_VIEWS) &: $(LANE_DIR)/views.key
	@mkdir -p $(LANE_LOGS)
	@for corner in $(LANE_CORNERS); do \
	  echo "views-lane: $$corner from $(LANE_VIEWS_STAGE) (log $(LANE_LOGS)/views_$$corner.log)"; \
	  VIEWS_STAGE=$(LANE_VIEWS_STAGE) VIEWS_CORNER=$$corner $(LANE_ENV) $(PNR_RUN) flow/lane/views.tcl \
	    > $(LANE_LOGS)/views_$$corner.log 2>&1 || { tail -30 $(LANE_LOGS)/views_$$corner.log; exit 1; }; \
	  grep -h "^views: .*from" $(LANE_LOGS)/views_$$corner.log; \
	done
	@python3 flow/lane/abstract_cut.py --tech $(TECH_LEF) --in $(LANE_DIR)/ess_lane_abstract.lef --out $(LANE_LEF)

views-lane: $(LANE_VIEWS)

# The pin cut must refuse an abstract with a signal pin inside the outline.
.PHONY: abstract-cut-test
abstract-cut-test:
	@mkdir -p $(BUILD)
	@echo "abstract-cut-test: tests/cases/abstract_bad.lef must fail"
	@if python3 flow/lane/abstract_cut.py --tech $(TECH_LEF) --in tests/cases/abstract_bad.lef \
	    --out $(BUILD)/abstract_bad_cut.lef > $(BUILD)/abstract_bad.log 2>&1; then \
	  cat $(BUILD)/abstract_bad.log; echo "abstract-cut-test: the bad abstract passed"; exit 1; fi
	@grep "^abstract-cut: FAIL pin inner touches no edge" $(BUILD)/abstract_bad.log || \
	  { cat $(BUILD)/abstract_bad.log; echo "abstract-cut-test: no pin failure"; exit 1; }
	@echo "abstract-cut-test: the bad abstract was rejected"

# static drop of the placed lane at the estimated power
ir-lane: $(LANE_DIR)/place.odb
	@mkdir -p $(LANE_LOGS)
	@echo "ir-lane: $(LANE_DIR)/place.odb (log $(LANE_LOGS)/ir.log)"
	@$(LANE_ENV) $(PNR_RUN) flow/lane/ir.tcl > $(LANE_LOGS)/ir.log 2>&1 || \
	  { grep -h "^ir-lane:" $(LANE_LOGS)/ir.log || tail -30 $(LANE_LOGS)/ir.log; exit 1; }
	@grep -h "^ir-lane:" $(LANE_LOGS)/ir.log

# The check must reject the sparse grid of the first placement.
ir-lane-test: $(LANE_DIR)/place.odb
	@mkdir -p $(LANE_LOGS)
	@echo "ir-lane-test: tests/cases/lane_grid_sparse.tcl must fail"
	@if IR_GRID_SETTINGS=tests/cases/lane_grid_sparse.tcl $(LANE_ENV) $(PNR_RUN) flow/lane/ir.tcl \
	    > $(LANE_LOGS)/ir_sparse.log 2>&1; then \
	  grep -h "^ir-lane:" $(LANE_LOGS)/ir_sparse.log; echo "ir-lane-test: the sparse grid passed"; exit 1; fi
	@grep -h "^ir-lane:" $(LANE_LOGS)/ir_sparse.log
	@grep -q "^ir-lane: FAIL V[DS][DS] worst drop" $(LANE_LOGS)/ir_sparse.log || \
	  { echo "ir-lane-test: the check stopped before judging a drop"; tail -30 $(LANE_LOGS)/ir_sparse.log; exit 1; }
	@echo "ir-lane-test: the sparse grid was rejected"

# picture of the placed lane
runs/ess_lane_placed.png: $(LANE_DIR)/place.def flow/lane/picture.tcl
	@mkdir -p $(LANE_LOGS)
	@PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=900 $(LANE_ENV) \
	  $(PICTURE_RUN) flow/lane/picture.tcl > $(LANE_LOGS)/picture.log 2>&1 || { tail -30 $(LANE_LOGS)/picture.log; exit 1; }
	@echo "picture-lane: $@"

picture-lane: runs/ess_lane_placed.png

# congestion picture of the globally routed lane
runs/ess_lane_groute.png: $(LANE_DIR)/groute_gcells.txt flow/congestion_picture.py
	@mkdir -p $(LANE_LOGS)
	@$(NICE) python3 flow/congestion_picture.py --width 700 $< $@ > $(LANE_LOGS)/congestion.log || { cat $(LANE_LOGS)/congestion.log; exit 1; }
	@cat $(LANE_LOGS)/congestion.log

picture-groute-lane: runs/ess_lane_groute.png

include flow/lane/route.mk

# ---------------------------------------------------------------- top
TOP_DIR       := $(BUILD)/ess_top
TOP_FILE_LIST ?= rtl/top.f
TOP_SDC       ?= constraints/ess_top.sdc
TOP_NETLIST   := $(TOP_DIR)/synth.v
TOP_LOGS      := $(TOP_DIR)/logs
TOP_SOURCES    = $(call file_list,$(TOP_FILE_LIST)) $(call file_list,$(LANE_FILE_LIST))

# synthesis, with the lane as a black box
$(TOP_DIR)/synth.list: $(TOP_FILE_LIST) $(LANE_FILE_LIST) Makefile
	@mkdir -p $(TOP_DIR)
	@cat $(TOP_FILE_LIST) $(LANE_FILE_LIST) | awk '!seen[$$0]++' > $@

$(TOP_DIR)/synth.key: $(TOP_DIR)/synth.list FORCE
	@$(stamp) $@ $(TOP_DIR)/synth.list $(TOP_SOURCES) $(TOP_SDC) $(SYNTH_SCRIPT) $(CELL_LIBS) \
	    $(call macro_libs,$(TOP_MACROS)) -- $(SYNTH_SETTINGS)

$(TOP_NETLIST): $(TOP_DIR)/synth.key
	@mkdir -p $(TOP_LOGS)
	@echo "synth-top: $(TOP_FILE_LIST) -> $@ (log $(TOP_LOGS)/synth.log)"
	@SYNTH_TOP=ess_top SYNTH_FILE_LIST=$(TOP_DIR)/synth.list SYNTH_SDC=$(TOP_SDC) SYNTH_NETLIST=$@ \
	  SYNTH_REPORT_DIR=$(TOP_DIR)/synth SYNTH_CELL_LIBS="$(CELL_LIBS)" SYNTH_BLACKBOX=ess_lane \
	  SYNTH_MACRO_LIBS="$(call macro_libs,$(TOP_MACROS))" SYNTH_DONT_USE="$(DONT_USE)" $(SYNTH_ENV) \
	  SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(TOP_MACROS))" \
	  $(SYNTH_RUN) > $(TOP_LOGS)/synth.log 2>&1 || { tail -30 $(TOP_LOGS)/synth.log; exit 1; }
	@grep -h "^synth:" $(TOP_LOGS)/synth.log

synth-top: $(TOP_NETLIST)

# The released top is built from its RTL by the whole flow. TOP_LAYOUT=eco
# builds it instead as a functional ECO (flow/eco) on the routed layout of
# RELEASE_COMMIT, whose rebuild (make eco-base) also gives the lane and the
# start of the sign-off's frozen check.
RELEASE_COMMIT ?= 17376ed
TOP_LAYOUT     ?= flow
TOP_FINAL_FROM := $(if $(filter eco,$(TOP_LAYOUT)),eco/route,route)

# The top's own stages. The fragment may use THREADS, NICE, PNR_RUN,
# PICTURE_RUN, ODB_RUN, TOP_DIR, TOP_NETLIST, TOP_SDC, LANE_LEF and LANE_LIB.
-include flow/top/rules.mk

# functional ECO of the top
include flow/eco/rules.mk
include tools/eco.mk
ifeq ($(TOP_LAYOUT),eco)
final-top: $(ECO_DIR)/size.txt
endif

.PHONY: final-top-eco help
final-top-eco:
	@$(MAKE) --no-print-directory final-top TOP_LAYOUT=eco

help:
	@echo "Released layouts: the lane of release 1.1 (commit $(RELEASE_COMMIT)), and the top built"
	@echo "from the RTL by the whole flow."
	@echo "  make eco-base         release 1.1 built by its own flow in $(ECO_BASE_SRC), checked against flow/eco/base.sha256"
	@echo "  make lane-from-base   the base's lane as this build's, where the lane's stamps hold"
	@echo "  make final-top        the top: synthesis, floorplan, grid, placement, clock tree, routes and routed repair"
	@echo "  make gds-top          the top's stream from its final DEF"
	@echo "  make final-top-eco    the top as a functional ECO on the base's routed layout, for the next functional change"
	@echo "  make eco-checks       the ECO's patched netlist: wrappers, scan inputs and proof against the RTL"

# ---------------------------------------------------------------- equivalence
.PHONY: equiv-lane equiv-top equiv-test

# Swap one gate in a copy of the lane netlist, so the check must find a difference.
EQUIV_BAD_CELL     := AND2x2_ASAP7_75t_R
EQUIV_BAD_SWAP     := OR2x2_ASAP7_75t_R
EQUIV_BAD_NETLIST  := $(LANE_DIR)/synth_bad.v

equiv-lane: $(LANE_NETLIST)
	@mkdir -p $(LANE_LOGS)
	@$(call EQUIV_PROVE,ess_lane,$(LANE_DIR),$(LANE_FILE_LIST),$(CELL_LIBS) $(call macro_libs,$(LANE_MACROS))) \
	  > $(LANE_LOGS)/equiv.log 2>&1 || { tail -20 $(LANE_LOGS)/equiv.log; exit 1; }
	@grep -h "^equiv:" $(LANE_LOGS)/equiv.log

equiv-top: $(TOP_NETLIST) $(TOP_DIR)/synth.list
	@mkdir -p $(TOP_LOGS)
	@$(call EQUIV_PROVE,ess_top,$(TOP_DIR),$(TOP_DIR)/synth.list,$(CELL_LIBS) $(call macro_libs,$(TOP_MACROS)),ess_lane) \
	  > $(TOP_LOGS)/equiv.log 2>&1 || { tail -20 $(TOP_LOGS)/equiv.log; exit 1; }
	@grep -h "^equiv:" $(TOP_LOGS)/equiv.log

# The routed netlists, proved without remaking them
.PHONY: equiv-lane-final equiv-top-final
LANE_FINAL_NETLIST ?= $(LANE_DIR)/final.v
TOP_FINAL_NETLIST  ?= $(TOP_DIR)/final.v

equiv-lane-final:
	@test -f $(LANE_FINAL_NETLIST) || { echo "equiv: ess_lane FAIL, no netlist $(LANE_FINAL_NETLIST)"; exit 1; }
	@mkdir -p $(LANE_LOGS)
	@$(call EQUIV_PROVE,ess_lane,$(LANE_DIR),$(LANE_FILE_LIST),$(CELL_LIBS) $(call macro_libs,$(LANE_MACROS)),,$(LANE_FINAL_NETLIST),$(LANE_DIR)/equiv_final) \
	  > $(LANE_LOGS)/equiv_final.log 2>&1 || { tail -20 $(LANE_LOGS)/equiv_final.log; exit 1; }
	@grep -h "^equiv:" $(LANE_LOGS)/equiv_final.log

equiv-top-final: $(TOP_DIR)/synth.list
	@test -f $(TOP_FINAL_NETLIST) || { echo "equiv: ess_top FAIL, no netlist $(TOP_FINAL_NETLIST)"; exit 1; }
	@mkdir -p $(TOP_LOGS)
	@$(call EQUIV_PROVE,ess_top,$(TOP_DIR),$(TOP_DIR)/synth.list,$(CELL_LIBS) $(call macro_libs,$(TOP_MACROS)),ess_lane,$(TOP_FINAL_NETLIST),$(TOP_DIR)/equiv_final) \
	  > $(TOP_LOGS)/equiv_final.log 2>&1 || { tail -20 $(TOP_LOGS)/equiv_final.log; exit 1; }
	@grep -h "^equiv:" $(TOP_LOGS)/equiv_final.log

equiv-test: $(LANE_NETLIST)
	@mkdir -p $(LANE_LOGS)
	@echo "equiv-test: $(EQUIV_BAD_NETLIST) with its first $(EQUIV_BAD_CELL) made $(EQUIV_BAD_SWAP) must fail"
	@sed '0,/^  $(EQUIV_BAD_CELL) /s//  $(EQUIV_BAD_SWAP) /' $(LANE_NETLIST) > $(EQUIV_BAD_NETLIST)
	@diff $(LANE_NETLIST) $(EQUIV_BAD_NETLIST) | grep -c "^>" | grep -qx 1 || \
	  { echo "equiv-test: the patch did not change exactly one line"; exit 1; }
	@$(call EQUIV_REFUTE,ess_lane,$(LANE_DIR),$(LANE_FILE_LIST),$(CELL_LIBS) $(call macro_libs,$(LANE_MACROS)),,$(EQUIV_BAD_NETLIST)) \
	  > $(LANE_LOGS)/equiv_bad.log 2>&1 || { tail -20 $(LANE_LOGS)/equiv_bad.log; exit 1; }
	@grep -h "^equiv:" $(LANE_LOGS)/equiv_bad.log
	@echo "equiv-test: the patched netlist was rejected"

# Independence of the scan inputs in functional mode, proved on each level's
# synthesized and routed netlists. At the top the lanes are boxes whose own
# scan inputs are cut, which the lane's proof covers.
.PHONY: scan-independence-lane scan-independence-top scan-independence-test
SCAN_LANE_LIBS = $(CELL_LIBS) $(call macro_libs,$(LANE_MACROS))
SCAN_TOP_LIBS  = $(CELL_LIBS) $(call macro_libs,$(TOP_MACROS))
SCAN_TOP_CLOCKS := clk_core cfg_clk tck

scan-independence-lane: $(LANE_NETLIST)
	@test -f $(LANE_FINAL_NETLIST) || { echo "scan-independence: ess_lane FAIL, no netlist $(LANE_FINAL_NETLIST)"; exit 1; }
	@mkdir -p $(LANE_LOGS)
	@$(call SCAN_INDEPENDENCE,ess_lane,$(LANE_NETLIST),$(LANE_DIR)/scan_synth,$(SCAN_LANE_LIBS),clk_core) \
	  > $(LANE_LOGS)/scan_synth.log 2>&1 || { tail -20 $(LANE_LOGS)/scan_synth.log; exit 1; }
	@grep -h "^scan-independence:.*\(verdict\|compared\|PASS\)" $(LANE_LOGS)/scan_synth.log
	@$(call SCAN_INDEPENDENCE,ess_lane,$(LANE_FINAL_NETLIST),$(LANE_DIR)/scan_final,$(SCAN_LANE_LIBS),clk_core) \
	  > $(LANE_LOGS)/scan_final.log 2>&1 || { tail -20 $(LANE_LOGS)/scan_final.log; exit 1; }
	@grep -h "^scan-independence:.*\(verdict\|compared\|PASS\)" $(LANE_LOGS)/scan_final.log

scan-independence-top: $(TOP_NETLIST) $(LANE_NETLIST)
	@test -f $(TOP_FINAL_NETLIST) || { echo "scan-independence: ess_top FAIL, no netlist $(TOP_FINAL_NETLIST)"; exit 1; }
	@mkdir -p $(TOP_LOGS)
	@$(call SCAN_INDEPENDENCE,ess_top,$(TOP_NETLIST),$(TOP_DIR)/scan_synth,$(SCAN_TOP_LIBS),$(SCAN_TOP_CLOCKS),ess_lane=$(LANE_NETLIST)) \
	  > $(TOP_LOGS)/scan_synth.log 2>&1 || { tail -20 $(TOP_LOGS)/scan_synth.log; exit 1; }
	@grep -h "^scan-independence:.*\(verdict\|compared\|PASS\)" $(TOP_LOGS)/scan_synth.log
	@$(call SCAN_INDEPENDENCE,ess_top,$(TOP_FINAL_NETLIST),$(TOP_DIR)/scan_final,$(SCAN_TOP_LIBS),$(SCAN_TOP_CLOCKS),ess_lane=$(LANE_NETLIST)) \
	  > $(TOP_LOGS)/scan_final.log 2>&1 || { tail -20 $(TOP_LOGS)/scan_final.log; exit 1; }
	@grep -h "^scan-independence:.*\(verdict\|compared\|PASS\)" $(TOP_LOGS)/scan_final.log

# The check must refuse a register that loads scan_in while scan_en is low.
scan-independence-test:
	@mkdir -p $(BUILD)
	@echo "scan-independence-test: tests/cases/scan_mux_bad.v must fail"
	@if $(call SCAN_INDEPENDENCE,scan_mux_bad,tests/cases/scan_mux_bad.v,$(BUILD)/scan_bad,$(CELL_LIBS),clk_core) \
	    > $(BUILD)/scan_bad.log 2>&1; then \
	  cat $(BUILD)/scan_bad.log; echo "scan-independence-test: the bad netlist passed"; exit 1; fi
	@grep "^scan-independence: .* FAIL a register" $(BUILD)/scan_bad.log && \
	  grep -q "differs at u_core.reg_data\[1\]:data" $(BUILD)/scan_bad.log || \
	  { cat $(BUILD)/scan_bad.log; echo "scan-independence-test: not refused at reg_data[1]"; exit 1; }
	@echo "scan-independence-test: the bad netlist was rejected"

# ---------------------------------------------------------------- checks
CHECK_FLOORPLAN := flow/check_floorplan.tcl
CHECK_ENV        = MACRO_LEFS="$(call macro_lefs,$(LANE_MACROS) $(TOP_MACROS))"
# The released top has no placement stage of its own: the ECO keeps the
# base's floorplan, so its final DEF is checked. A missing DEF fails.
TOP_PLACED_DEF  ?= $(if $(filter eco,$(TOP_LAYOUT)),$(TOP_DIR)/final.def,$(TOP_DIR)/place.def)

check-floorplan: $(LANE_DIR)/place.def $(TOP_PLACED_DEF)
	@$(CHECK_ENV) CHECK_LEVEL=ess_lane CHECK_DEF=$< CHECK_SETTINGS=flow/lane/settings.tcl \
	  $(ODB_RUN) $(CHECK_FLOORPLAN)
	@$(CHECK_ENV) LANE_LEF=$(LANE_LEF) CHECK_LEVEL=ess_top CHECK_DEF=$(TOP_PLACED_DEF) CHECK_SETTINGS=flow/lane/settings.tcl \
	  CHECK_PENDING=$(PENDING) \
	  $(ODB_RUN) $(CHECK_FLOORPLAN)

# The check must reject a lane whose macros, pins, outline and layers are wrong.
check-floorplan-test:
	@echo "check-floorplan-test: tests/cases/lane_floorplan_bad.def must fail"
	@mkdir -p $(BUILD)
	@if $(CHECK_ENV) CHECK_LEVEL=ess_lane CHECK_DEF=tests/cases/lane_floorplan_bad.def \
	    CHECK_SETTINGS=tests/cases/lane_settings_bad.tcl $(ODB_RUN) $(CHECK_FLOORPLAN) \
	    > $(BUILD)/check_floorplan_bad.log 2>&1; then \
	  cat $(BUILD)/check_floorplan_bad.log; echo "check-floorplan-test: the bad lane passed"; exit 1; fi
	@grep "^check:" $(BUILD)/check_floorplan_bad.log
	@for item in utilization pins orientation layers; do \
	  grep -q "^check: FAIL $$item" $(BUILD)/check_floorplan_bad.log || \
	    { echo "check-floorplan-test: no $$item failure"; exit 1; }; done
	@echo "check-floorplan-test: the bad lane was rejected"

# Without the pending list, the placed top must fail its outline.
check-outline-test: $(LANE_LEF)
	@if $(CHECK_ENV) LANE_LEF=$(LANE_LEF) CHECK_LEVEL=ess_top CHECK_DEF=tests/cases/top_outline_bad.def \
	    CHECK_SETTINGS=flow/lane/settings.tcl CHECK_PENDING=/dev/null $(ODB_RUN) $(CHECK_FLOORPLAN) \
	    > $(BUILD)/check_outline.log 2>&1; then \
	  echo "check-outline-test: the top passed with no pending list"; exit 1; fi
	@grep "^check: FAIL outline" $(BUILD)/check_outline.log || \
	  { echo "check-outline-test: no outline failure"; tail -5 $(BUILD)/check_outline.log; exit 1; }
	@echo "check-outline-test: the 1.77:1 outline of tests/cases/top_outline_bad.def fails"

clean:
	rm -rf $(LANE_DIR) $(TOP_DIR) $(BUILD)/check_floorplan_bad.log

FORCE:

# project simulations
include tests/sim/rules.mk

# flat timing of the top with the lanes' netlists
include flow/flat/rules.mk

# hand-off views of both levels
include flow/views.mk

# ---------------------------------------------------------------- integration checks
SIGNOFF        ?= signoff
PENDING        := signoff/pending
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
SIGNOFF_JOBS    ?= $(THREADS)
# --record writes the whole runs' figures to runs/signoff.csv
SIGNOFF_FLAGS   ?=

.PHONY: ci check-model check-cases check-slack check-slack-test check-outline-test \
        signoff-function signoff-early-lane signoff-early-top

check-model:
	python3 model/ess_model.py --self-test

# The committed cases must be what the generator writes.
check-cases:
	@mkdir -p $(BUILD)
	python3 model/gen_cases.py > $(BUILD)/gen_cases.log
	git diff --exit-code --stat -- tests/cases

signoff-function:
	$(SIGNOFF) run signoff/ess_lane.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/ess_top.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS)

signoff-early-lane: $(LANE_DIR)/place.def
	$(SIGNOFF) run signoff/ess_lane.toml --early $<

signoff-early-top: $(TOP_DIR)/place.def
	$(SIGNOFF) run signoff/ess_top.toml --early $<

# The released top's placement and global route are the ECO base's, as the
# ECO places only its new cells and routes only the nets that it touches
TOP_STAGE_DIR      = $(if $(filter eco,$(TOP_LAYOUT)),$(ECO_BASE_TOP),$(TOP_DIR))
TOP_PLACE_REPORT   = $(TOP_STAGE_DIR)/reports/place_worst_slack.txt
TOP_GROUTE_REPORT  = $(TOP_STAGE_DIR)/reports/groute_worst_slack.txt

check-slack: $(LANE_DIR)/final.odb $(TOP_DIR)/final.odb
	sh flow/check_slack.sh ess_lane place $(LANE_DIR)/reports/place_worst_slack.txt $(PENDING)
	sh flow/check_slack.sh ess_top place $(TOP_PLACE_REPORT) $(PENDING)
	sh flow/check_slack.sh ess_lane cts $(LANE_DIR)/reports/cts_worst_slack.txt $(PENDING)
	sh flow/check_slack.sh ess_lane groute $(LANE_DIR)/reports/groute_worst_slack.txt $(PENDING)
	sh flow/check_slack.sh ess_lane final $(LANE_DIR)/reports/final_worst_slack.txt $(PENDING)
	sh flow/check_slack.sh ess_top groute $(TOP_GROUTE_REPORT) $(PENDING)
	sh flow/check_slack.sh ess_top final $(TOP_DIR)/reports/final_worst_slack.txt $(PENDING)

# The flow's final parasitics against the sign-off's own extraction, net by
# net, at SS: the correlation of the router's extraction, by group of nets
SPEF_COMPARE_DIR    := $(BUILD)/spef_compare
SPEF_COMPARE_GROUPS := 'west_inputs=^west_' 'west_port_registers=u_west_port' 'east_port_registers=u_east_port' \
                       'trunk_registers=u_trunk' 'east_outputs=^east_' 'clock_tree=^clk|^clknet|clkbuf|clkload' \
                       'repair_buffers=^(load_slew|rebuffer|split|wire|max_)' 'hold_buffers=^hold'
.PHONY: spef-compare spef-compare-test
spef-compare:
	@mkdir -p $(SPEF_COMPARE_DIR)
	@python3 flow/spef_compare.py $(BUILD)/signoff/ess_lane/parasitics/SS.spef $(LANE_DIR)/final_ss.spef \
	  > $(SPEF_COMPARE_DIR)/ess_lane.txt || { cat $(SPEF_COMPARE_DIR)/ess_lane.txt; exit 1; }
	@python3 flow/spef_compare.py $(BUILD)/signoff/ess_top/parasitics/SS.spef $(TOP_DIR)/final_ss.spef \
	  $(foreach group,$(SPEF_COMPARE_GROUPS),--group $(group)) \
	  > $(SPEF_COMPARE_DIR)/ess_top.txt || { cat $(SPEF_COMPARE_DIR)/ess_top.txt; exit 1; }
	@head -4 $(SPEF_COMPARE_DIR)/ess_lane.txt; head -12 $(SPEF_COMPARE_DIR)/ess_top.txt

# The comparison must pass on two small files and stop on a resistor
# without its value
spef-compare-test:
	@mkdir -p $(BUILD)
	@python3 flow/spef_compare.py tests/cases/spef_compare/reference.spef tests/cases/spef_compare/other.spef \
	  --heavy 1 --group 'port=^a$$' --group 'inverter=u_inv' > $(BUILD)/spef_compare_good.log || \
	  { cat $(BUILD)/spef_compare_good.log; echo "spef-compare-test: the good case failed"; exit 1; }
	@grep -q "^port  *1  *2.0  *3.0  *1.500" $(BUILD)/spef_compare_good.log || \
	  { cat $(BUILD)/spef_compare_good.log; echo "spef-compare-test: the port net's ratio is not 1.500"; exit 1; }
	@if python3 flow/spef_compare.py tests/cases/spef_compare/reference.spef tests/cases/spef_compare/bad.spef \
	    > $(BUILD)/spef_compare_bad.log; then \
	  cat $(BUILD)/spef_compare_bad.log; echo "spef-compare-test: bad.spef passed"; exit 1; fi
	@grep -F "unparsed resistor line" $(BUILD)/spef_compare_bad.log
	@echo "spef-compare-test: the good case passed and bad.spef was rejected"

# The slack check must reject a negative slack that the pending list omits.
check-slack-test:
	@if sh flow/check_slack.sh ess_lane place tests/cases/slack_bad.txt /dev/null; then \
	  echo "check-slack-test: a negative slack passed"; exit 1; fi
	@echo "check-slack-test: the negative slack was rejected"

# SLVT share of each level's final netlist, against the specification's 32%
VT_LIMIT := 32
.PHONY: vt-share vt-share-test
vt-share:
	python3 flow/vt_share.py $(LANE_DIR)/final.v --limit $(VT_LIMIT)
	python3 flow/vt_share.py $(TOP_DIR)/final.v --limit $(VT_LIMIT)

# The share check must refuse a netlist with two SLVT cells in three.
vt-share-test:
	@mkdir -p $(BUILD)
	@if python3 flow/vt_share.py tests/cases/vt_share_bad.v --limit $(VT_LIMIT) > $(BUILD)/vt_share_bad.log 2>&1; then \
	  cat $(BUILD)/vt_share_bad.log; echo "vt-share-test: the bad netlist passed"; exit 1; fi
	@grep "^vt-share: FAIL" $(BUILD)/vt_share_bad.log
	@echo "vt-share-test: the bad netlist was rejected"

# static IR drop of both levels at 1.25 times the shaped mode's peak power
include flow/ir_peak.mk

# power of each mode on the final netlists
include flow/power_modes.mk

# Sign-off of both levels from the sources: every level to GDS, the sign-off
# command on the lane and then on the top (one whole run at a time), the views,
# whose top part takes the top sign-off's extraction, and the project's own
# checks on the final layouts. Every step runs; the target fails if any of
# them failed, and names them.
SIGNOFF_STEPS := eco-base lane-from-base final-lane gds-lane final-top gds-top signoff-lane signoff-top spef-compare views views-check \
                 sims sims-netlist flat-timing equiv-lane-final equiv-top-final scan-independence-lane scan-independence-top \
                 check-floorplan check-slack vt-share ir-peak power-modes power-groups
.PHONY: signoff signoff-lane signoff-top
signoff-lane:
	$(SIGNOFF) run signoff/ess_lane.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
signoff-top:
	$(SIGNOFF) run signoff/ess_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
signoff:
	@failed=""; for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: make $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL in$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

# Everything that continuous integration runs, cheapest first
ci: eco-base lane-from-base check-model check-cases sims check-sims-catch-faults check-floorplan-test check-slack-test abstract-cut-test pin-order-test bump-picture-test vt-share-test views-check-test spef-compare-test ir-peak-test power-modes-test power-groups-test scan-independence-test flat-reference-test \
    signoff-function place-lane signoff-early-lane final-lane place-top signoff-early-top final-top gds-lane gds-top \
    check-floorplan check-outline-test check-slack equiv-test equiv-lane equiv-lane-final equiv-top equiv-top-final \
    scan-independence-lane scan-independence-top
	@echo "ci: PASS"
