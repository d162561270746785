# Functional ECO of the top on the release's routed layout

ECO_BASE       := $(BUILD)/eco_base
ECO_BASE_SRC   := $(ECO_BASE)/src
ECO_BASE_TOP   := $(ECO_BASE_SRC)/build/ess_top
ECO_BASE_LANE  := $(ECO_BASE_SRC)/build/ess_lane
ECO_SUMS       := flow/eco/base.sha256
ECO_DIR        := $(TOP_DIR)/eco
ECO_REGISTERS  ?= flow/eco/changed_registers.txt
ECO_WRAPPERS   := flow/eco/wrappers.txt
ECO_MODULES    := flow/eco/cells.py flow/eco/netlist.py
ECO_LIBS        = $(CELL_LIBS) $(call macro_libs,$(TOP_MACROS)) $(LANE_LIB)
ECO_LIB_OPTIONS = --cells $(ECO_DIR)/cells.json $(foreach lib,$(ECO_LIBS),--lib $(lib))
ECO_ENV         = ECO_PATCH=$(ECO_DIR)/patch.txt ECO_WRAPPERS=$(ECO_WRAPPERS)
# The frozen section that an ECO's layout needs, listing its changes; a
# release by ECO takes it as signoff/ess_top_frozen.toml.
ECO_FROZEN     ?= $(ECO_DIR)/frozen.toml
LANE_KEYS      := synth floorplan pdn place cts groute route final views

.PHONY: eco-base lane-from-base eco-patch eco-checks eco-route-top eco-size eco-wrapper-test picture-eco-top

# the release's layout, built by its own flow from its own commit
eco-base:
	@sh flow/eco/base.sh $(RELEASE_COMMIT) $(ECO_BASE_SRC) $(ECO_SUMS) THREADS=$(THREADS)

# Take the base's lane as the main build's, which an unchanged lane netlist
# allows. The lane is synthesized from this RTL and must give the base's
# netlist byte for byte, and every later stamp of the lane is made again here
# and must not change, so that a later make final-lane finds nothing to do.
LANE_LAYOUT_KEYS := $(filter-out synth,$(LANE_KEYS))

lane-from-base:
	@test -f $(ECO_BASE_LANE)/ess_lane.gds || { echo "lane-from-base: FAIL no $(ECO_BASE_LANE)/ess_lane.gds; make eco-base first"; exit 1; }
	@if [ -d $(LANE_DIR) ]; then \
	  for key in $(LANE_LAYOUT_KEYS); do cmp -s $(LANE_DIR)/$$key.key $(ECO_BASE_LANE)/$$key.key || \
	    { echo "lane-from-base: FAIL $(LANE_DIR) holds a lane of its own ($$key.key differs from the base's); remove it to take the base's"; exit 1; }; \
	  done; \
	else \
	  mkdir -p $(BUILD) && cp -a $(ECO_BASE_LANE) $(LANE_DIR) && echo "lane-from-base: copied $(ECO_BASE_LANE) to $(LANE_DIR)"; \
	fi
	@$(MAKE) --no-print-directory $(LANE_NETLIST) > $(BUILD)/lane_from_base.log 2>&1 || { tail -20 $(BUILD)/lane_from_base.log; exit 1; }
	@cmp -s $(LANE_NETLIST) $(ECO_BASE_LANE)/synth.v || \
	  { echo "lane-from-base: FAIL the lane's RTL gives a netlist other than the base's, and make final-lane builds it again from there"; exit 1; }
	@for key in $(LANE_LAYOUT_KEYS); do \
	  $(MAKE) --no-print-directory $(LANE_DIR)/$$key.key > $(BUILD)/lane_from_base.log 2>&1 || { tail -20 $(BUILD)/lane_from_base.log; exit 1; }; \
	  if grep -q "^stamp: .* changed" $(BUILD)/lane_from_base.log; then \
	    echo "lane-from-base: FAIL the lane's $$key stamp differs from the base's: its inputs changed, and make final-lane builds it again from there"; exit 1; \
	  fi; \
	done
	@$(MAKE) --no-print-directory final-lane gds-lane views-lane > $(BUILD)/lane_from_base.log 2>&1 || { tail -20 $(BUILD)/lane_from_base.log; exit 1; }
	@sum=$$(awk '$$2 == "build/ess_lane/ess_lane.gds" { print $$1 }' $(ECO_SUMS)); \
	found=$$(sha256sum < $(LANE_GDS) | cut -c1-64); \
	test -n "$$sum" && test "$$found" = "$$sum" || { echo "lane-from-base: FAIL $(LANE_GDS) has checksum $$found, not the release's $$sum"; exit 1; }
	@echo "lane-from-base: PASS, $(LANE_DIR) is the base's lane: this RTL gives its netlist, its $(words $(LANE_LAYOUT_KEYS)) layout stamps hold and its stream is the release's"

# patch of the base's netlist from the new RTL's
$(ECO_DIR)/patch.key: $(TOP_NETLIST) $(LANE_LIB) eco-base FORCE
	@$(stamp) $@ $(TOP_NETLIST) $(ECO_BASE_TOP)/final.v $(ECO_REGISTERS) $(ECO_WRAPPERS) flow/eco/patch.py $(ECO_MODULES) \
	    $(ECO_LIBS) --

$(ECO_DIR)/patch.txt: $(ECO_DIR)/patch.key
	@mkdir -p $(TOP_LOGS)
	@echo "eco-patch: $@ (log $(TOP_LOGS)/eco_patch.log)"
	@$(NICE) python3 flow/eco/patch.py --base $(ECO_BASE_TOP)/final.v --new $(TOP_NETLIST) --registers $(ECO_REGISTERS) \
	  --wrappers $(ECO_WRAPPERS) $(ECO_LIB_OPTIONS) --out $@ > $(TOP_LOGS)/eco_patch.log 2>&1 || \
	  { grep "^eco: FAIL" $(TOP_LOGS)/eco_patch.log || tail -20 $(TOP_LOGS)/eco_patch.log; exit 1; }
	@grep -h "^eco:" $(TOP_LOGS)/eco_patch.log

eco-patch: $(ECO_DIR)/patch.txt

# patched database and netlist, with check (a) on the wrappers
$(ECO_DIR)/patched.key: $(ECO_DIR)/patch.txt FORCE
	@$(stamp) $@ $(ECO_DIR)/patch.txt $(ECO_BASE_TOP)/final.odb $(ECO_WRAPPERS) flow/eco/patch.tcl flow/eco/apply.tcl -- $(TOOL_VERSIONS)

$(ECO_DIR)/patched.v: $(ECO_DIR)/patched.key
	@echo "eco-apply: $@ (log $(TOP_LOGS)/eco_apply.log)"
	@ECO_BASE_DB=$(ECO_BASE_TOP)/final.odb ECO_DIR=$(ECO_DIR) $(ECO_ENV) $(PNR_RUN) flow/eco/patch.tcl \
	  > $(TOP_LOGS)/eco_apply.log 2>&1 || { grep "^eco: FAIL" $(TOP_LOGS)/eco_apply.log || tail -20 $(TOP_LOGS)/eco_apply.log; exit 1; }
	@grep -h "^eco:" $(TOP_LOGS)/eco_apply.log

# check (b): every register's scan input as in the new netlist
$(ECO_DIR)/scan_inputs.log: $(ECO_DIR)/patched.v $(TOP_NETLIST) flow/eco/scan_inputs.py $(ECO_MODULES)
	@$(NICE) python3 flow/eco/scan_inputs.py --reference $(TOP_NETLIST) --netlist $(ECO_DIR)/patched.v $(ECO_LIB_OPTIONS) \
	  > $(TOP_LOGS)/eco_scan_inputs.log 2>&1 || { grep "^eco: " $(TOP_LOGS)/eco_scan_inputs.log || tail -20 $(TOP_LOGS)/eco_scan_inputs.log; exit 1; }
	@grep -h "^eco: check" $(TOP_LOGS)/eco_scan_inputs.log
	@cp $(TOP_LOGS)/eco_scan_inputs.log $@

# check (c), the proof, is in tools/eco.mk
eco-checks: $(ECO_DIR)/patched.v $(ECO_DIR)/scan_inputs.log $(ECO_DIR)/equiv.log

# place, clock and route the patch on the base database
$(ECO_DIR)/route.key: $(ECO_DIR)/patch.txt $(ECO_DIR)/scan_inputs.log $(ECO_DIR)/equiv.log $(LANE_LIB) $(LANE_LIB_FF) FORCE
	@$(stamp) $@ $(ECO_DIR)/patch.txt $(ECO_BASE_TOP)/final.odb $(TOP_SDC) $(LANE_LIB) $(LANE_LIB_FF) $(TOP_FLOW) \
	    flow/top/timing.tcl flow/eco/layout.tcl flow/eco/apply.tcl $(ECO_WRAPPERS) $(FAST_CELL_LIBS) -- $(TOP_THREADS) $(TOOL_VERSIONS)

$(ECO_DIR)/route.odb: $(ECO_DIR)/route.key
	@echo "eco-route-top: $@ (log $(TOP_LOGS)/eco_route.log)"
	@ln -sf $(abspath $(ECO_BASE_TOP)/final.odb) $(ECO_DIR)/base.odb
	@$(TOP_ENV) $(ECO_ENV) $(PNR_RUN:$(THREADS)=$(TOP_THREADS)) flow/eco/layout.tcl > $(TOP_LOGS)/eco_route.log 2>&1 || \
	  { grep "^eco: FAIL" $(TOP_LOGS)/eco_route.log || tail -30 $(TOP_LOGS)/eco_route.log; exit 1; }
	@grep -h "^eco:" $(TOP_LOGS)/eco_route.log | grep -v "clocked by"

$(ECO_DIR)/route.def $(ECO_DIR)/route.spef $(ECO_DIR)/touched.txt: $(ECO_DIR)/route.odb

eco-route-top: $(ECO_DIR)/route.odb

# size of the ECO against the base
$(ECO_DIR)/size.txt $(ECO_DIR)/rerouted.txt &: $(TOP_DIR)/final.def $(ECO_DIR)/patch.txt flow/eco/size.py
	@$(NICE) python3 flow/eco/size.py --base $(ECO_BASE_TOP)/final.def --eco $(TOP_DIR)/final.def --patch $(ECO_DIR)/patch.txt \
	  --rerouted $(ECO_DIR)/rerouted.txt --frozen $(ECO_FROZEN) \
	  --out $(ECO_DIR)/size.txt > $(TOP_LOGS)/eco_size.log 2>&1 || { cat $(TOP_LOGS)/eco_size.log; exit 1; }
	@cat $(ECO_DIR)/size.txt

eco-size: $(ECO_DIR)/size.txt

# picture of the changed region
runs/ess_top_eco.png: $(TOP_DIR)/final.def $(ECO_DIR)/size.txt flow/eco/picture.tcl
	@PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=900 ECO_PATCH=$(ECO_DIR)/patch.txt \
	  ECO_REROUTED=$(ECO_DIR)/rerouted.txt $(TOP_ENV) \
	  $(PICTURE_RUN) flow/eco/picture.tcl > $(TOP_LOGS)/eco_picture.log 2>&1 || { tail -30 $(TOP_LOGS)/eco_picture.log; exit 1; }
	@grep -h "^picture:" $(TOP_LOGS)/eco_picture.log

picture-eco-top: runs/ess_top_eco.png

# The patch must fail check (a) when its cones run through the clamps.
eco-wrapper-test: $(TOP_NETLIST) $(LANE_LIB) eco-base
	@mkdir -p $(ECO_DIR)/wrapper_test $(TOP_LOGS)
	@echo "eco-wrapper-test: a patch that copies clamps must fail check (a)"
	@$(NICE) python3 flow/eco/patch.py --base $(ECO_BASE_TOP)/final.v --new $(TOP_NETLIST) --registers $(ECO_REGISTERS) \
	  --wrappers $(ECO_WRAPPERS) $(ECO_LIB_OPTIONS) --through-clamps --out $(ECO_DIR)/wrapper_test/patch.txt \
	  > $(TOP_LOGS)/eco_wrapper_patch.log 2>&1 || { tail -20 $(TOP_LOGS)/eco_wrapper_patch.log; exit 1; }
	@grep -h "^eco: .*gates copied" $(TOP_LOGS)/eco_wrapper_patch.log
	@if ECO_BASE_DB=$(ECO_BASE_TOP)/final.odb ECO_DIR=$(ECO_DIR)/wrapper_test ECO_PATCH=$(ECO_DIR)/wrapper_test/patch.txt \
	    ECO_WRAPPERS=$(ECO_WRAPPERS) $(PNR_RUN) flow/eco/patch.tcl > $(TOP_LOGS)/eco_wrapper_apply.log 2>&1; then \
	  grep -h "^eco:" $(TOP_LOGS)/eco_wrapper_apply.log; echo "eco-wrapper-test: FAIL the copied clamps passed check (a)"; exit 1; fi
	@grep "^eco: FAIL kit-cell wrappers differ from the base's: [1-9][0-9]* added" $(TOP_LOGS)/eco_wrapper_apply.log || \
	  { tail -20 $(TOP_LOGS)/eco_wrapper_apply.log; echo "eco-wrapper-test: FAIL no wrapper failure"; exit 1; }
	@echo "eco-wrapper-test: PASS, the copied clamps were refused"
