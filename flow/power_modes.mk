# Power of each mode on the final netlists

.PHONY: power-modes power-modes-test

POWER_MODES_DIR     := $(BUILD)/power_modes
POWER_MODES_SIGNOFF ?= $(BUILD)/signoff
# The specification's macro estimates (Targets), in mW
POWER_MODES_ESTIMATES := fakeram7_64x256=5 fakeram_256x64=3 fakeregfile_64x64=2.5
# Bypass traffic: 4,425 beats are 3 us of clk_core
POWER_MODES_BYPASS_BEATS ?= 4425
# Shift: 400 tck cycles (4 us) once every chain holds the bench's random bits
POWER_MODES_SHIFT_FROM ?= 1920
POWER_MODES_SHIFT_TO   ?= 2320
POWER_MODES_TIME_LIMIT ?= 900

# The sessions read the sign-off's own extraction at the power corner, so that
# their shaped figures compare with the sign-off's like for like (the flow's
# parasitics read the top's shaped power 2.0% over the sign-off's on release
# 1.3's layout, and 1.7% on release 1.2's)
POWER_MODES_TOP_SPEF  = $(POWER_MODES_SIGNOFF)/ess_top/parasitics/$(IR_PEAK_CORNER).spef
POWER_MODES_LANE_SPEF = $(POWER_MODES_SIGNOFF)/ess_lane/parasitics/$(IR_PEAK_CORNER).spef

POWER_MODES_NETLISTS = $(IR_PEAK_TOP_NETLIST) $(IR_PEAK_LANE_NETLIST) $(SIM_MEMORIES) $(SIM_GATE_CELLS)
POWER_MODES_LANES    = u_lane0 u_lane1 u_lane2 u_lane3
POWER_MODES_MAPS     = ess_top=$(POWER_MODES_DIR)/top_map.tsv ess_lane=$(POWER_MODES_DIR)/lane_map.tsv
power_modes_scopes   = $(1)=ess_top $(foreach lane,$(POWER_MODES_LANES),$(1).$(lane)=ess_lane)

# Run one mode's bench into its log and dump: $(call power_modes_sim,mode,tops,files,plusargs)
define power_modes_sim
@printf '%s\n' $(3) > $(POWER_MODES_DIR)/$(1).f
@echo "power-modes: $(1) run (log $(POWER_MODES_DIR)/$(1).log)"
@start=$$(date +%s); \
  timeout $(POWER_MODES_TIME_LIMIT) $(call SIM_FOUR_STATE,$(2),$(POWER_MODES_DIR)/$(1).f,$(4) dump=$(POWER_MODES_DIR)/$(1).vcd) \
    > $(POWER_MODES_DIR)/$(1).log 2>&1 || \
    { tail -20 $(POWER_MODES_DIR)/$(1).log; echo "power-modes: FAIL, the $(1) run failed"; exit 1; }; \
  echo "power-modes: $(1) run done, $$(( $$(date +%s) - start )) s"
endef

# Activity files of one mode's window: $(call power_modes_activity,mode,pass line,window,scopes)
define power_modes_activity
@python3 flow/power_modes.py activity --mode $(1) --log $(POWER_MODES_DIR)/$(1).log --pass-line "$(2)" \
  --window $(3) --vcd $(POWER_MODES_DIR)/$(1).vcd --scopes $(4) --maps $(POWER_MODES_MAPS) --out $(POWER_MODES_DIR)
@rm -f $(POWER_MODES_DIR)/$(1).vcd
endef

# One level's power in one mode: $(call power_modes_power,lane or top,mode)
power_modes_lane = $(call ir_peak_session,power,ess_lane,$(POWER_MODES_DIR)/power_lane_$(1).txt,$(IR_PEAK_LANE_NETLIST),$(IR_PEAK_LANE_LIBS),$(POWER_MODES_LANE_SPEF),$(LANE_SDC),$(POWER_MODES_DIR)/$(1)_ess_lane_saifs.txt,$(LANE_MACROS),,$(1))
power_modes_top  = $(call ir_peak_session,power,ess_top,$(POWER_MODES_DIR)/power_top_$(1).txt,$(IR_PEAK_TOP_NETLIST),$(IR_PEAK_TOP_LIBS),$(POWER_MODES_TOP_SPEF),$(TOP_SDC),$(POWER_MODES_DIR)/$(1)_ess_top_saifs.txt,$(TOP_MACROS),ess_lane,$(1))
define power_modes_power
@$(call power_modes_$(1),$(2)) > $(POWER_MODES_DIR)/power_$(1)_$(2).log 2>&1 || \
  { grep -h "^ir-peak:" $(POWER_MODES_DIR)/power_$(1)_$(2).log || tail -5 $(POWER_MODES_DIR)/power_$(1)_$(2).log; exit 1; }
@grep -h "^ir-peak: .*power of" $(POWER_MODES_DIR)/power_$(1)_$(2).log
endef
POWER_MODES_RESULTS = $(foreach run,lane_shaped lane_shift top_shaped top_bypass top_shift,$(POWER_MODES_DIR)/power_$(run).txt)

POWER_MODES_TABLE = python3 flow/power_modes.py table --limits $(IR_PEAK_LIMITS) --corner $(IR_PEAK_CORNER) \
                    --estimates $(POWER_MODES_ESTIMATES)

# The layouts and the sign-off runs are inputs of the run, not prerequisites,
# so that a missing one fails it instead of starting the flow.
power-modes: $(SIM_GATE_CELLS)
	$(call netlists_found,$(IR_PEAK_TOP_NETLIST) $(IR_PEAK_LANE_NETLIST),power-modes)
	@for file in $(POWER_MODES_TOP_SPEF) $(POWER_MODES_LANE_SPEF) $(IR_PEAK_LANE_VIEW) \
	    $(foreach level,ess_lane ess_top,$(POWER_MODES_SIGNOFF)/$(level)/report.json $(POWER_MODES_SIGNOFF)/$(level)/power/instances.tsv); do \
	  test -f $$file || { echo "power-modes: FAIL, no $$file"; exit 1; }; done
	@rm -rf $(POWER_MODES_DIR)
	@mkdir -p $(POWER_MODES_DIR)

	@echo "power-modes: pin maps of both netlists"
	@$(call ir_peak_lane,map,$(POWER_MODES_DIR)/lane_map.tsv) > $(POWER_MODES_DIR)/lane_map.log 2>&1 || \
	  { tail -5 $(POWER_MODES_DIR)/lane_map.log; exit 1; }
	@$(call ir_peak_top,map,$(POWER_MODES_DIR)/top_map.tsv) > $(POWER_MODES_DIR)/top_map.log 2>&1 || \
	  { tail -5 $(POWER_MODES_DIR)/top_map.log; exit 1; }

	$(call power_modes_sim,shaped,ess_tb ir_peak_dump,$(POWER_MODES_NETLISTS) tb/ess_tb.sv flow/ir_peak_dump.sv,test=workload)
	$(call power_modes_activity,shaped,BENCH PASS,bench,$(call power_modes_scopes,ess_tb.dut))
	$(call power_modes_sim,bypass,power_modes_bypass_tb,$(POWER_MODES_NETLISTS) flow/power_modes_bypass.sv,beats=$(POWER_MODES_BYPASS_BEATS) seed=$(SIM_SEED))
	$(call power_modes_activity,bypass,power-modes: bypass PASS,dump,power_modes_bypass_tb.dut=ess_top)
	$(call power_modes_sim,shift,scan_tb power_modes_shift_dump,$(POWER_MODES_NETLISTS) tests/sim/scan_tb.sv flow/power_modes_shift.sv,$(SIM_LENGTHS_ARG) seed=$(SIM_SEED) shift_from=$(POWER_MODES_SHIFT_FROM) shift_to=$(POWER_MODES_SHIFT_TO))
	$(call power_modes_activity,shift,scan: PASS,dump,$(call power_modes_scopes,scan_tb.dut))

	@echo "power-modes: power at $(IR_PEAK_CORNER) (logs $(POWER_MODES_DIR)/power_*.log)"
	$(call power_modes_power,lane,shaped)
	$(call power_modes_power,lane,shift)
	$(call power_modes_power,top,shaped)
	$(call power_modes_power,top,bypass)
	$(call power_modes_power,top,shift)

	@$(POWER_MODES_TABLE) --signoff $(POWER_MODES_SIGNOFF) --power $(POWER_MODES_RESULTS) \
	  --csv $(POWER_MODES_DIR)/power_modes.csv

# The table must refuse a sign-off whose power ran at another corner, and a
# shaped run of its own that strays more than 2% from the sign-off's.
POWER_MODES_CASES := tests/cases/power_modes
power-modes-test:
	@mkdir -p $(BUILD)
	@for case in signoff_tt:power_lane.txt:"power ran at corner TT, not SS" signoff:power_lane_off.txt:"beyond 2.0%"; do \
	  signoff=$${case%%:*}; rest=$${case#*:}; lane=$${rest%%:*}; expect=$${rest#*:}; \
	  log=$(BUILD)/power_modes_$${signoff}_$${lane%.txt}.log; \
	  echo "power-modes-test: $$signoff with $$lane must fail"; \
	  if $(POWER_MODES_TABLE) --signoff $(POWER_MODES_CASES)/$$signoff \
	      --power $(POWER_MODES_CASES)/$$lane $(POWER_MODES_CASES)/power_top.txt > $$log 2>&1; then \
	    cat $$log; echo "power-modes-test: $$signoff with $$lane passed"; exit 1; fi; \
	  grep "^power-modes: FAIL" $$log | grep -F "$$expect" || \
	    { cat $$log; echo "power-modes-test: no failure '$$expect'"; exit 1; }; \
	done
	@echo "power-modes-test: both bad inputs were rejected"

# Power of the top by group, from a power-modes run
.PHONY: power-groups power-groups-test

POWER_GROUPS_DIR   := $(BUILD)/power_groups
POWER_GROUPS_LISTS  = $(POWER_MODES_DIR)/bypass_ess_top_saifs.txt $(POWER_MODES_DIR)/shaped_ess_top_saifs.txt
POWER_GROUPS_POWER  = $(POWER_MODES_DIR)/power_top_bypass.txt $(POWER_MODES_DIR)/power_top_shaped.txt
power_groups_top = $(call ir_peak_session,groups,ess_top,$(POWER_GROUPS_DIR)/groups_$(1).txt,$(IR_PEAK_TOP_NETLIST),$(IR_PEAK_TOP_LIBS),$(POWER_MODES_TOP_SPEF),$(TOP_SDC),$(POWER_MODES_DIR)/$(1)_ess_top_saifs.txt,$(TOP_MACROS),ess_lane,$(1))

# Run one mode's session into its log: $(call power_groups_session,mode)
define power_groups_session
@$(call power_groups_top,$(1)) > $(POWER_GROUPS_DIR)/groups_$(1).log 2>&1 || \
  { grep -h "^ir-peak:" $(POWER_GROUPS_DIR)/groups_$(1).log || tail -5 $(POWER_GROUPS_DIR)/groups_$(1).log; exit 1; }
@grep -h "^ir-peak: .*power of" $(POWER_GROUPS_DIR)/groups_$(1).log
endef

# The power-modes run is an input, not a prerequisite, so that a missing one
# fails instead of starting the simulations.
power-groups:
	@for file in $(IR_PEAK_TOP_NETLIST) $(POWER_MODES_TOP_SPEF) $(IR_PEAK_LANE_VIEW) $(POWER_GROUPS_LISTS) $(POWER_GROUPS_POWER); do \
	  test -f $$file || { echo "power-groups: FAIL, no $$file"; exit 1; }; done
	@for saif in $$(awk '{ print $$3 }' $(POWER_GROUPS_LISTS)); do \
	  test -f $$saif || { echo "power-groups: FAIL, no $$saif"; exit 1; }; done
	@rm -rf $(POWER_GROUPS_DIR)
	@mkdir -p $(POWER_GROUPS_DIR)

	@echo "power-groups: power of each instance at $(IR_PEAK_CORNER) (logs $(POWER_GROUPS_DIR)/groups_*.log)"
	$(call power_groups_session,bypass)
	$(call power_groups_session,shaped)

	@python3 flow/power_groups.py --groups bypass=$(POWER_GROUPS_DIR)/groups_bypass.txt shaped=$(POWER_GROUPS_DIR)/groups_shaped.txt \
	  --power $(POWER_GROUPS_POWER) --csv $(POWER_GROUPS_DIR)/power_groups.csv > $(POWER_GROUPS_DIR)/power_groups.txt; \
	  status=$$?; cat $(POWER_GROUPS_DIR)/power_groups.txt; exit $$status

# The split must give each instance of a small top its expected group, and
# refuse groups that fall 0.19% short of the session's total.
POWER_GROUPS_CASES := tests/cases/power_groups
power-groups-test:
	@mkdir -p $(BUILD)
	@echo "power-groups-test: groups_bypass.txt must pass with the expected groups"
	@python3 flow/power_groups.py --groups bypass=$(POWER_GROUPS_CASES)/groups_bypass.txt \
	  --power $(POWER_GROUPS_CASES)/power_top.txt --csv $(BUILD)/power_groups_case.csv > $(BUILD)/power_groups_case.log 2>&1 || \
	  { cat $(BUILD)/power_groups_case.log; echo "power-groups-test: groups_bypass.txt failed"; exit 1; }
	@diff $(POWER_GROUPS_CASES)/expected.csv $(BUILD)/power_groups_case.csv || \
	  { echo "power-groups-test: the groups differ from expected.csv"; exit 1; }
	@echo "power-groups-test: groups_short.txt must fail"
	@if python3 flow/power_groups.py --groups bypass=$(POWER_GROUPS_CASES)/groups_short.txt \
	    --power $(POWER_GROUPS_CASES)/power_top.txt > $(BUILD)/power_groups_short.log 2>&1; then \
	  cat $(BUILD)/power_groups_short.log; echo "power-groups-test: groups_short.txt passed"; exit 1; fi
	@grep "^power-groups: FAIL" $(BUILD)/power_groups_short.log | grep -F "beyond 0.1%" || \
	  { cat $(BUILD)/power_groups_short.log; echo "power-groups-test: no failure 'beyond 0.1%'"; exit 1; }
	@echo "power-groups-test: the good case passed and the short one was rejected"
