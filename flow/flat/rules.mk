# Flat timing of the top with the lanes' netlists

FLAT_DIR      := $(BUILD)/flat
FLAT_MODES    ?= shaped bypass shift capture
FLAT_CORNERS  := ss ff
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
FLAT_THREADS  ?= 1

# final netlists and parasitics of each level, one SPEF a corner
FLAT_LANE_NETLIST ?= $(LANE_DIR)/final.v
FLAT_TOP_NETLIST  ?= $(TOP_DIR)/final.v
FLAT_LANE_SPEF_ss ?= $(LANE_DIR)/final_ss.spef
FLAT_LANE_SPEF_ff ?= $(LANE_DIR)/final_ff.spef
FLAT_TOP_SPEF_ss  ?= $(TOP_DIR)/final_ss.spef
FLAT_TOP_SPEF_ff  ?= $(TOP_DIR)/final_ff.spef
# none times every wire as ideal, for trials before the layouts are routed
FLAT_PARASITICS   ?= spef

FLAT_LANES          := u_lane0 u_lane1 u_lane2 u_lane3
FLAT_TYPICAL_MACROS := $(LANE_MACROS)
FLAT_PHYSICAL_CELLS := TAPCELL_* FILLER* DECAP*
flat_cell_libs       = $(if $(filter ff,$(1)),$(FAST_CELL_LIBS),$(CELL_LIBS))

.PHONY: flat-timing flat-timing-test flat-reference-test

# session: mode, corner, output folder, lane SPEF, and optionally the lane
# netlist, top netlist and top constraints in place of the defaults
define flat_session
FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(3) FLAT_CELL_LIBS="$(call flat_cell_libs,$(2))" \
  FLAT_MACRO_LIBS="$(call macro_libs,$(LANE_MACROS) $(TOP_MACROS))" \
  FLAT_LANE_NETLIST=$(or $(5),$(FLAT_LANE_NETLIST)) FLAT_TOP_NETLIST=$(or $(6),$(FLAT_TOP_NETLIST)) \
  FLAT_LANE_SPEF=$(4) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(2)) FLAT_PARASITICS=$(FLAT_PARASITICS) \
  FLAT_LANES="$(FLAT_LANES)" FLAT_TYPICAL_MACROS="$(FLAT_TYPICAL_MACROS)" \
  FLAT_PHYSICAL_CELLS="$(FLAT_PHYSICAL_CELLS)" TOP_SDC=$(or $(7),$(TOP_SDC)) \
  $(PNR_RUN) flow/flat/timing.tcl > $(3)/timing.log 2>&1
endef
flat_mode   = $(word 1,$(subst _, ,$(1)))
flat_corner = $(word 2,$(subst _, ,$(1)))

# One session for each mode and corner. A session that fails leaves a FAIL
# row, so every mode is still timed; the summary then fails.
$(FLAT_DIR)/%/figures.txt: FORCE
	@mkdir -p $(@D)
	@echo "flat-timing: $* (log $(@D)/timing.log)"
	@$(call flat_session,$(call flat_mode,$*),$(call flat_corner,$*),$(@D),$(FLAT_LANE_SPEF_$(call flat_corner,$*))) || \
	  { [ -s $@ ] || echo "$(subst _, ,$*) -     crashed, see $(@D)/timing.log" > $@; tail -5 $(@D)/timing.log; }

# The command line's THREADS is kept for the layout stages' keys, so the
# sessions override it.
$(addprefix $(FLAT_DIR)/,$(addsuffix /figures.txt,$(FLAT_SESSIONS))): override THREADS = $(FLAT_THREADS)

$(FLAT_DIR)/summary.txt: $(addprefix $(FLAT_DIR)/,$(addsuffix /figures.txt,$(FLAT_SESSIONS)))
	@{ echo "Flat timing of ess_top with $(FLAT_LANES) (slack in ps)"; \
	   echo "lane netlist $(FLAT_LANE_NETLIST), top netlist $(FLAT_TOP_NETLIST)"; \
	   echo "parasitics $(if $(filter none,$(FLAT_PARASITICS)),none (ideal wires),$(foreach corner,$(FLAT_CORNERS),$(corner) $(FLAT_LANE_SPEF_$(corner)) $(FLAT_TOP_SPEF_$(corner))))"; \
	   echo ""; \
	   printf "%-18s %17s %17s %35s %35s %17s\n" "" "setup" "hold" "worst setup slack" "worst hold slack" "outputs"; \
	   printf "%-8s %-3s %-5s %8s %8s %8s %8s %8s %8s %8s %8s %8s %8s %8s %8s %8s %8s %7s  %s\n" \
	     mode "" rc slack TNS slack TNS top "top-lane" "lane-top" lane top "top-lane" "lane-top" lane setup hold time status; \
	   cat $^; } > $@
	@cat $@

flat-timing: $(FLAT_DIR)/summary.txt
	@! grep -q " FAIL\| crashed" $<

# A missing lane SPEF and one cut after its first net must each stop a session.
FLAT_TEST_DIR := $(FLAT_DIR)/test
flat-timing-test: override THREADS = $(FLAT_THREADS)
flat-timing-test:
	@mkdir -p $(FLAT_TEST_DIR)/missing $(FLAT_TEST_DIR)/one_net
	@awk '/^\*D_NET/ && ++nets > 1 { exit } { print }' $(FLAT_LANE_SPEF_ss) > $(FLAT_TEST_DIR)/one_net.spef
	@for case in missing:absent.spef:missing one_net:one_net.spef:unannotated; do \
	  name=$${case%%:*}; rest=$${case#*:}; spef=$(FLAT_TEST_DIR)/$${rest%%:*}; expect=$${rest#*:}; \
	  echo "flat-timing-test: shaped ss with lane SPEF $$spef must fail"; \
	  if $(call flat_session,shaped,ss,$(FLAT_TEST_DIR)/$$name,$$spef); then \
	    echo "flat-timing-test: the session passed"; exit 1; fi; \
	  grep -h "^flat: FAIL" $(FLAT_TEST_DIR)/$$name/timing.log; \
	  grep -q "^flat: FAIL.*$$expect" $(FLAT_TEST_DIR)/$$name/timing.log || \
	    { echo "flat-timing-test: no $$expect failure"; tail -5 $(FLAT_TEST_DIR)/$$name/timing.log; exit 1; }; \
	done
	@echo "flat-timing-test: both bad inputs were rejected"

# Two bad tops must each stop a session. The first has all its registers in
# its lanes, so its port budgets have no register of the top to count from.
# The second has one register, its own reference, driving an output that
# meets its budget only with the credit that moves the setup edge to the
# register's late arrival, past its mean.
FLAT_REFERENCE_CASES := "flat_no_top_register:no register of the top" \
                        "flat_output_budget:miss their budgets: east_data setup"
flat-reference-test: override THREADS = $(FLAT_THREADS)
flat-reference-test: FLAT_PARASITICS = none
flat-reference-test:
	@for case in $(FLAT_REFERENCE_CASES); do \
	  name=$${case%%:*}; expect=$${case#*:}; folder=tests/cases/$$name; out=$(FLAT_TEST_DIR)/$$name; \
	  mkdir -p $$out; \
	  echo "flat-reference-test: $$folder must fail"; \
	  if $(call flat_session,shaped,ss,$$out,,$$folder/lane.v,$$folder/top.v,$$folder/top.sdc); then \
	    echo "flat-reference-test: the session passed"; exit 1; fi; \
	  grep -h "^flat: FAIL" $$out/timing.log; \
	  grep -q "^flat: FAIL.*$$expect" $$out/timing.log || \
	    { echo "flat-reference-test: no failure for '$$expect'"; tail -5 $$out/timing.log; exit 1; }; \
	done
	@echo "flat-reference-test: both bad tops were rejected"
