# Hand-off views of both levels for chip integration
#
# make views writes into $(VIEWS_DIR): for each level its stream (GDS), its
# abstract (LEF, cut open at the signal pins), a timing view for each mode and
# corner (Liberty), its routed netlist, its parasitics for each corner (SPEF),
# its constraints for each mode (SDC, with the clock tree's reference pins
# resolved) and its pin order, and the power intent (UPF), which covers the
# lanes' domain too. The top's Liberty, SPEF and SDC views carry the top
# sign-off's own extraction, so make views runs after that sign-off.

.PHONY: views views-check views-check-test pin-order-test

VIEWS_DIR         := $(BUILD)/views
VIEWS_LOGS        := $(VIEWS_DIR)/logs
VIEWS_SIGNOFF_DIR ?= $(BUILD)/signoff
VIEWS_CORNERS     := ss tt ff
LANE_VIEW_MODES   := shaped shift capture
TOP_VIEW_MODES    := shaped bypass shift capture
TOP_PIN_LAYERS    := M4,M5,M6

# Liberty views by level, mode and corner; the shaped mode's name has no mode
view_lib    = $(VIEWS_DIR)/$(1)_$(if $(filter shaped,$(2)),,$(2)_)$(3).lib
view_libs   = $(foreach mode,$(2),$(foreach corner,$(VIEWS_CORNERS),$(call view_lib,$(1),$(mode),$(corner))))
stem_mode   = $(if $(word 2,$(subst _, ,$(1))),$(firstword $(subst _, ,$(1))),shaped)
stem_corner = $(lastword $(subst _, ,$(1)))
upper       = $(subst s,S,$(subst t,T,$(subst f,F,$(1))))

LANE_HANDOFF := $(addprefix $(VIEWS_DIR)/ess_lane,.gds .lef .v .pins \
                  $(foreach corner,$(VIEWS_CORNERS),_$(corner).spef) \
                  $(foreach mode,$(LANE_VIEW_MODES),_$(mode).sdc)) \
                $(call view_libs,ess_lane,$(LANE_VIEW_MODES))
TOP_HANDOFF  := $(addprefix $(VIEWS_DIR)/ess_top,.gds .lef .v .pins .upf \
                  $(foreach corner,$(VIEWS_CORNERS),_$(corner).spef) \
                  $(foreach mode,$(TOP_VIEW_MODES),_$(mode).sdc)) \
                $(call view_libs,ess_top,$(TOP_VIEW_MODES))

# copies of what the flow wrote
$(VIEWS_DIR)/ess_lane.gds: $(LANE_GDS)
$(VIEWS_DIR)/ess_lane.lef: $(LANE_LEF)
$(VIEWS_DIR)/ess_lane.v: $(LANE_DIR)/final.v
$(VIEWS_DIR)/ess_top.gds: $(TOP_GDS)
$(VIEWS_DIR)/ess_top.v: $(TOP_DIR)/final.v
$(VIEWS_DIR)/ess_top.upf: upf/ess_top.upf
$(foreach corner,$(VIEWS_CORNERS),$(eval $(VIEWS_DIR)/ess_lane_$(corner).lib: $(LANE_DIR)/ess_lane_$(corner).lib))
$(foreach corner,$(VIEWS_CORNERS),$(eval $(VIEWS_DIR)/ess_lane_$(corner).spef: $(LANE_DIR)/final_$(corner).spef))
$(VIEWS_DIR)/ess_lane.gds $(VIEWS_DIR)/ess_lane.lef $(VIEWS_DIR)/ess_lane.v $(VIEWS_DIR)/ess_top.gds $(VIEWS_DIR)/ess_top.v $(VIEWS_DIR)/ess_top.upf \
$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/ess_lane_$(corner).lib $(VIEWS_DIR)/ess_lane_$(corner).spef):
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

# The top's sign-off of this stream, whose extraction the top's views take
# The key holds the hashes of its report and parasitics, so a new sign-off
# rewrites the views that come from it.
TOP_SIGNOFF      := $(VIEWS_SIGNOFF_DIR)/ess_top
TOP_SIGNOFF_KEY  := $(VIEWS_LOGS)/top_signoff.key
top_signoff_spef  = $(TOP_SIGNOFF)/parasitics/$(call upper,$(1)).spef

$(TOP_SIGNOFF_KEY): $(TOP_GDS) FORCE
	@mkdir -p $(VIEWS_LOGS)
	@test -f $(TOP_SIGNOFF)/report.json || \
	  { echo "views: FAIL no sign-off of ess_top in $(TOP_SIGNOFF), whose parasitics the top's views take"; exit 1; }
	@grep -q "$$(sha256sum < $(TOP_GDS) | cut -c1-64)" $(TOP_SIGNOFF)/report.json || \
	  { echo "views: FAIL the sign-off in $(TOP_SIGNOFF) read another stream than $(TOP_GDS)"; exit 1; }
	@$(stamp) $@ $(TOP_SIGNOFF)/report.json $(foreach corner,$(VIEWS_CORNERS),$(call top_signoff_spef,$(corner))) --

$(VIEWS_DIR)/ess_top_%.spef: $(TOP_SIGNOFF_KEY)
	@cp $(call top_signoff_spef,$*) $@
	@echo "views: $@ from $(call top_signoff_spef,$*)"

# constraints of each mode, one session a mode
$(VIEWS_DIR)/ess_lane_%.sdc: $(LANE_DIR)/final.odb $(LANE_DIR)/final_ss.spef $(LANE_SDC) flow/views_sdc.tcl
	@mkdir -p $(VIEWS_LOGS)
	@VIEWS_DIR=$(VIEWS_DIR) VIEWS_LEVEL=ess_lane VIEWS_MODE=$* VIEWS_SPEF=$(LANE_DIR)/final_ss.spef $(LANE_ENV) \
	  $(PNR_RUN) flow/views_sdc.tcl > $(VIEWS_LOGS)/lane_sdc_$*.log 2>&1 || { tail -20 $(VIEWS_LOGS)/lane_sdc_$*.log; exit 1; }
	@grep -h "^sdc:" $(VIEWS_LOGS)/lane_sdc_$*.log
$(VIEWS_DIR)/ess_top_%.sdc: $(TOP_DIR)/final.odb $(TOP_SIGNOFF_KEY) $(TOP_SDC) flow/views_sdc.tcl flow/top/timing.tcl
	@mkdir -p $(VIEWS_LOGS)
	@VIEWS_DIR=$(VIEWS_DIR) VIEWS_LEVEL=ess_top VIEWS_MODE=$* VIEWS_SPEF=$(call top_signoff_spef,ss) $(TOP_ENV) \
	  $(PNR_RUN) flow/views_sdc.tcl > $(VIEWS_LOGS)/top_sdc_$*.log 2>&1 || { tail -20 $(VIEWS_LOGS)/top_sdc_$*.log; exit 1; }
	@grep -h "^sdc:" $(VIEWS_LOGS)/top_sdc_$*.log

# the lane's test-mode timing views, one session a mode and corner
# The shaped mode's views are copies of those that the top is built from.
$(VIEWS_DIR)/ess_lane_%.lib: $(LANE_DIR)/final.odb $(foreach corner,$(VIEWS_CORNERS),$(LANE_DIR)/final_$(corner).spef) \
    $(LANE_SDC) $(LANE_FLOW) flow/lane/views.tcl
	@mkdir -p $(VIEWS_LOGS)
	@VIEWS_DIR=$(VIEWS_DIR) VIEWS_STAGE=final VIEWS_MODE=$(call stem_mode,$*) VIEWS_CORNER=$(call stem_corner,$*) \
	  $(LANE_ENV) $(PNR_RUN) flow/lane/views.tcl > $(VIEWS_LOGS)/lane_$*.log 2>&1 || { tail -20 $(VIEWS_LOGS)/lane_$*.log; exit 1; }
	@grep -h "^views:" $(VIEWS_LOGS)/lane_$*.log

# the top's timing views, one session a mode and corner, each with the lane's
# view of its mode (the shaped one in bypass)
TOP_VIEW_INPUTS = $(TOP_DIR)/final.odb $(TOP_SIGNOFF_KEY) $(LANE_VIEWS) $(call view_libs,ess_lane,shift capture) \
                  $(TOP_SDC) $(TOP_FLOW) flow/top/timing.tcl flow/top/views.tcl
top_lane_lib    = $(if $(filter $(call stem_mode,$(1)),$(LANE_VIEW_MODES)),$(call view_lib,ess_lane,$(call stem_mode,$(1)),$(call stem_corner,$(1))),$(LANE_DIR)/ess_lane_$(call stem_corner,$(1)).lib)
define top_view_session
VIEWS_DIR=$(VIEWS_DIR) VIEWS_MODE=$(call stem_mode,$(1)) VIEWS_CORNER=$(call stem_corner,$(1)) \
  VIEWS_SPEF=$(call top_signoff_spef,$(call stem_corner,$(1))) VIEWS_LANE_LIB=$(call top_lane_lib,$(1)) \
  $(TOP_ENV) $(PNR_RUN) flow/top/views.tcl > $(VIEWS_LOGS)/top_$(1).log 2>&1 || { tail -20 $(VIEWS_LOGS)/top_$(1).log; exit 1; }
endef

$(VIEWS_DIR)/ess_top_%.lib: $(TOP_VIEW_INPUTS)
	@mkdir -p $(VIEWS_LOGS)
	@$(call top_view_session,$*)
	@grep -h "^views:" $(VIEWS_LOGS)/top_$*.log

# The shaped mode's session at SS writes the abstract too, which is then cut
# open at the top's pins.
$(VIEWS_DIR)/ess_top_ss.lib $(VIEWS_DIR)/ess_top.lef &: $(TOP_VIEW_INPUTS) flow/lane/abstract_cut.py
	@mkdir -p $(VIEWS_LOGS)
	@$(call top_view_session,ss)
	@grep -h "^views:" $(VIEWS_LOGS)/top_ss.log
	@python3 flow/lane/abstract_cut.py --tech $(TECH_LEF) --pin-layers $(TOP_PIN_LAYERS) \
	  --in $(VIEWS_DIR)/ess_top_abstract.lef --out $(VIEWS_DIR)/ess_top.lef
	@rm -f $(VIEWS_DIR)/ess_top_abstract.lef

views: $(LANE_HANDOFF) $(TOP_HANDOFF)
	@echo "views: $(words $^) files in $(VIEWS_DIR)"

# Comparison of the views with each level's sign-off
# The lane's Liberty views are timed in a wrapper under the lane's sign-off
# port constraints of their mode, and the top's netlist, parasitics and SDC
# views in one session for each corner and mode, as at the sign-off. The
# sessions run in OpenROAD, which counts port budgets from a reference pin as
# the sign-off does. make views-check reads only what make views wrote, and
# fails on a missing view.
VIEWS_CHECK_DIR   := $(BUILD)/views_check
VIEWS_CHECK_ARGS   = --views $(VIEWS_DIR) --work $(VIEWS_CHECK_DIR) --lane-signoff $(VIEWS_SIGNOFF_DIR)/ess_lane \
                     --top-signoff $(VIEWS_SIGNOFF_DIR)/ess_top --lane-view-modes $(LANE_VIEW_MODES) \
                     --top-modes $(TOP_VIEW_MODES)

# session: level, corner, mode, views, work folder
define views_session
VIEWS_LEVEL=$(1) VIEWS_CORNER=$(2) VIEWS_MODE=$(3) VIEWS_DIR=$(4) VIEWS_WORK=$(5) \
  VIEWS_MACRO_LIBS="$(call macro_libs,$(TOP_MACROS))" VIEWS_MACRO_LEFS="$(call macro_lefs,$(TOP_MACROS))" \
  $(ODB_RUN) flow/views_timing.tcl
endef

views-check:
	@missing=""; for view in $(LANE_HANDOFF) $(TOP_HANDOFF); do [ -s $$view ] || missing="$$missing $$view"; done; \
	  if [ -n "$$missing" ]; then echo "views-check: FAIL missing views:$$missing"; exit 1; fi
	@mkdir -p $(VIEWS_CHECK_DIR)/logs
	@python3 flow/views_check.py prepare $(VIEWS_CHECK_ARGS)
	@failed=""; for corner in $(VIEWS_CORNERS); do \
	  echo "views-check: lane and top at $$corner (logs in $(VIEWS_CHECK_DIR)/logs)"; \
	  jobs=""; \
	  for mode in $(LANE_VIEW_MODES); do \
	    log=$(VIEWS_CHECK_DIR)/logs/lane_$${corner}_$$mode.log; \
	    $(call views_session,lane,$$corner,$$mode,$(VIEWS_DIR),$(VIEWS_CHECK_DIR)) > $$log 2>&1 & jobs="$$jobs $$!:$$log"; \
	  done; \
	  for mode in $(TOP_VIEW_MODES); do \
	    log=$(VIEWS_CHECK_DIR)/logs/top_$${corner}_$$mode.log; \
	    $(call views_session,top,$$corner,$$mode,$(VIEWS_DIR),$(VIEWS_CHECK_DIR)) > $$log 2>&1 & jobs="$$jobs $$!:$$log"; \
	  done; \
	  for job in $$jobs; do wait $${job%%:*} || failed="$$failed $${job#*:}"; done; \
	done; \
	for log in $$failed; do grep -h "FAIL\|rror" $$log || tail -5 $$log; done; \
	[ -z "$$failed" ] || { echo "views-check: FAIL in$$failed"; exit 1; }
	@python3 flow/views_check.py compare $(VIEWS_CHECK_ARGS) --summary $(VIEWS_CHECK_DIR)/summary.txt

# The comparison must refuse a lane view written before the clock tree, and
# a shaped-mode view served for the shift mode, whose scan input has no arc.
VIEWS_BAD          := tests/cases/views_bad
VIEWS_BAD_DIR      := $(BUILD)/views_check_bad
VIEWS_BAD_ARGS      = --views $(VIEWS_BAD)/views --work $(VIEWS_BAD_DIR) --lane-signoff $(VIEWS_BAD)/signoff --corners ss \
                      --lane-modes --lane-view-modes shaped shift
VIEWS_BAD_FAILURES := "lane ss shaped: the view's clock window" \
                      "lane ss shift: the view's clock window" \
                      "lane ss shift: input setup of scan_in is timed at the sign-off and not through the view" \
                      "ess_lane shift ss: scan_in is timed at the sign-off and has no arc in ess_lane_shift_ss.lib"
views-check-test:
	@mkdir -p $(VIEWS_BAD_DIR)
	@echo "views-check-test: $(VIEWS_BAD) must fail"
	@if { python3 flow/views_check.py prepare $(VIEWS_BAD_ARGS) && \
	      $(call views_session,lane,ss,shaped,$(VIEWS_BAD)/views,$(VIEWS_BAD_DIR)) && \
	      $(call views_session,lane,ss,shift,$(VIEWS_BAD)/views,$(VIEWS_BAD_DIR)) && \
	      python3 flow/views_check.py compare $(VIEWS_BAD_ARGS) --summary $(VIEWS_BAD_DIR)/summary.txt; } \
	    > $(VIEWS_BAD_DIR)/check.log 2>&1; then \
	  cat $(VIEWS_BAD_DIR)/check.log; echo "views-check-test: the bad views passed"; exit 1; fi
	@for failure in $(VIEWS_BAD_FAILURES); do \
	  grep -F "views-check: FAIL $$failure" $(VIEWS_BAD_DIR)/check.log || \
	    { tail -20 $(VIEWS_BAD_DIR)/check.log; echo "views-check-test: no failure '$$failure'"; exit 1; }; \
	done
	@echo "views-check-test: the bad views were rejected"

# The pin order writer must refuse a pin that touches no edge.
pin-order-test:
	@mkdir -p $(BUILD)
	@echo "pin-order-test: tests/cases/pins_bad.def must fail"
	@if python3 flow/pin_order.py --def tests/cases/pins_bad.def --out $(BUILD)/pins_bad.pins > $(BUILD)/pins_bad.log 2>&1; then \
	  cat $(BUILD)/pins_bad.log; echo "pin-order-test: the bad DEF passed"; exit 1; fi
	@grep "^pin-order: FAIL pin inner touches no edge" $(BUILD)/pins_bad.log || \
	  { cat $(BUILD)/pins_bad.log; echo "pin-order-test: no pin failure"; exit 1; }
	@echo "pin-order-test: the bad DEF was rejected"
