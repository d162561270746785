# Static IR drop at 1.25 times the shaped mode's peak power

.PHONY: ir-peak ir-peak-test

IR_PEAK_DIR          := $(BUILD)/ir_peak
IR_PEAK_SIGNOFF      ?= $(BUILD)/signoff
IR_PEAK_LANE_NETLIST ?= $(LANE_DIR)/final.v
IR_PEAK_TOP_NETLIST  ?= $(TOP_DIR)/final.v
# The sign-off's power corner, SS, for cells, parasitics and the lane's view.
# The macros have a typical view only.
IR_PEAK_CORNER       := SS
IR_PEAK_CELL_LIBS    := $(CELL_LIBS)
IR_PEAK_LANE_SPEF    ?= $(LANE_DIR)/final_ss.spef
IR_PEAK_TOP_SPEF     ?= $(TOP_DIR)/final_ss.spef
IR_PEAK_LANE_VIEW    ?= $(LANE_LIB)
IR_PEAK_LIMITS       := ess_lane=signoff/ess_lane.limits.toml ess_top=signoff/ess_top.limits.toml
# One five-cycle frame, in which every engine starts one job and every ring
# slot is used once
IR_PEAK_WINDOW_CYCLES ?= 5
# Windows taken through the power run for each ranking of the windows
IR_PEAK_CANDIDATES    ?= 3
IR_PEAK_TIME_LIMIT    ?= 900

# session: task, level, output, netlist, macro Liberty, SPEF, SDC, activity list, macros, boxes, and
# the constraints' mode (shaped unless given)
define ir_peak_session
IR_PEAK_TASK=$(1) IR_PEAK_LEVEL=$(2) IR_PEAK_OUT=$(3) IR_PEAK_NETLIST=$(4) \
  IR_PEAK_CELL_LIBS="$(IR_PEAK_CELL_LIBS)" IR_PEAK_MACRO_LIBS="$(5)" IR_PEAK_SPEF=$(6) IR_PEAK_SDC=$(7) \
  IR_PEAK_LIST=$(8) IR_PEAK_MACROS="$(9)" IR_PEAK_BOXES="$(10)" IR_PEAK_MODE=$(or $(11),shaped) \
  $(PNR_RUN) flow/ir_peak.tcl
endef

IR_PEAK_LANE_LIBS = $(call macro_libs,$(LANE_MACROS))
IR_PEAK_TOP_LIBS  = $(call macro_libs,$(TOP_MACROS)) $(IR_PEAK_LANE_VIEW)
IR_PEAK_SIM_FILES = $(IR_PEAK_TOP_NETLIST) $(IR_PEAK_LANE_NETLIST) $(SIM_MEMORIES) $(SIM_GATE_CELLS) \
                    tb/ess_tb.sv flow/ir_peak_dump.sv

# session of each level: task, output
ir_peak_lane = $(call ir_peak_session,$(1),ess_lane,$(2),$(IR_PEAK_LANE_NETLIST),$(IR_PEAK_LANE_LIBS),$(IR_PEAK_LANE_SPEF),$(LANE_SDC),$(IR_PEAK_DIR)/lane_saifs.txt,$(LANE_MACROS))
ir_peak_top  = $(call ir_peak_session,$(1),ess_top,$(2),$(IR_PEAK_TOP_NETLIST),$(IR_PEAK_TOP_LIBS),$(IR_PEAK_TOP_SPEF),$(TOP_SDC),$(IR_PEAK_DIR)/top_saifs.txt,$(TOP_MACROS),ess_lane)

# Run a session into its log, showing its own lines: $(call ir_peak_run,level,task,output,log)
define ir_peak_run
$(call ir_peak_$(1),$(2),$(3)) > $(4) 2>&1 || { grep -h "^ir-peak:" $(4) || tail -5 $(4); exit 1; }; \
grep -h "^ir-peak:" $(4)
endef

# The layouts are inputs of the run, not prerequisites, so that a missing one
# fails it instead of starting the flow.
ir-peak: $(SIM_GATE_CELLS)
	$(call netlists_found,$(IR_PEAK_TOP_NETLIST) $(IR_PEAK_LANE_NETLIST),ir-peak)
	@for file in $(IR_PEAK_TOP_SPEF) $(IR_PEAK_LANE_SPEF) $(IR_PEAK_LANE_VIEW); do \
	  test -f $$file || { echo "ir-peak: FAIL, no $$file"; exit 1; }; done
	@rm -rf $(IR_PEAK_DIR)
	@mkdir -p $(IR_PEAK_DIR)

	@echo "ir-peak: pin maps of both netlists"
	@$(call ir_peak_run,lane,map,$(IR_PEAK_DIR)/lane_map.tsv,$(IR_PEAK_DIR)/lane_map.log)
	@$(call ir_peak_run,top,map,$(IR_PEAK_DIR)/top_map.tsv,$(IR_PEAK_DIR)/top_map.log)

	@echo "ir-peak: workload on the final netlists (log $(IR_PEAK_DIR)/workload.log)"
	@printf '%s\n' $(IR_PEAK_SIM_FILES) > $(IR_PEAK_DIR)/workload.f
	@start=$$(date +%s); \
	  timeout $(IR_PEAK_TIME_LIMIT) $(call SIM_FOUR_STATE,ess_tb ir_peak_dump,$(IR_PEAK_DIR)/workload.f,test=workload dump=$(IR_PEAK_DIR)/workload.vcd) \
	    > $(IR_PEAK_DIR)/workload.log 2>&1 || \
	    { tail -20 $(IR_PEAK_DIR)/workload.log; echo "ir-peak: FAIL, the workload run failed"; exit 1; }; \
	  echo "ir-peak: workload done, $$(( $$(date +%s) - start )) s"

	@python3 flow/ir_peak.py windows --log $(IR_PEAK_DIR)/workload.log --vcd $(IR_PEAK_DIR)/workload.vcd \
	  --top-map $(IR_PEAK_DIR)/top_map.tsv --lane-map $(IR_PEAK_DIR)/lane_map.tsv \
	  --window-cycles $(IR_PEAK_WINDOW_CYCLES) --candidates $(IR_PEAK_CANDIDATES) --out $(IR_PEAK_DIR)
	@rm -f $(IR_PEAK_DIR)/workload.vcd

	@echo "ir-peak: power at $(IR_PEAK_CORNER) (logs $(IR_PEAK_DIR)/power_lane.log, power_top.log)"
	@$(call ir_peak_run,lane,power,$(IR_PEAK_DIR)/power_lane.txt,$(IR_PEAK_DIR)/power_lane.log)
	@$(call ir_peak_run,top,power,$(IR_PEAK_DIR)/power_top.txt,$(IR_PEAK_DIR)/power_top.log)

	@python3 flow/ir_peak.py judge --signoff $(IR_PEAK_SIGNOFF) --windows $(IR_PEAK_DIR)/windows.csv \
	  --power $(IR_PEAK_DIR)/power_lane.txt $(IR_PEAK_DIR)/power_top.txt --limits $(IR_PEAK_LIMITS) \
	  --corner $(IR_PEAK_CORNER) --csv $(IR_PEAK_DIR)/ir_peak.csv --report $(IR_PEAK_DIR)/ir_peak.txt

# The judgement must refuse a sign-off IR report that lacks its report
# section, drops that add to more than 3% at the peak, a sign-off whose power
# ran at TT, a top whose IR run left out the lanes' current, and a macro_mw
# entry that is not a power above zero. The cases carry limits of their own, in
# which the sign buffer's macros have no entry and add nothing.
IR_PEAK_CASES := tests/cases/ir_peak
ir-peak-test:
	@mkdir -p $(BUILD)
	@for case in cut:ess_lane:"has no IR report section" over:ess_lane:"VSS above 3" \
	    tt:ess_lane:"power ran at corner TT, not SS" lanes:ess_lane:"ess_top VSS.log carries 0.0505 W" \
	    over:ess_lane_text:"macro_mw.fakeram7_64x256 = '1.0' is not a power above zero" \
	    over:ess_lane_zero:"macro_mw.fakeram7_64x256 = 0 is not a power above zero"; do \
	  name=$${case%%:*}; rest=$${case#*:}; limits=$${rest%%:*}; expect=$${rest#*:}; \
	  log=$(BUILD)/ir_peak_$${name}_$$limits.log; \
	  echo "ir-peak-test: signoff_$$name with $$limits.limits.toml must fail"; \
	  if python3 flow/ir_peak.py judge --signoff $(IR_PEAK_CASES)/signoff_$$name --windows $(IR_PEAK_CASES)/windows.csv \
	      --power $(IR_PEAK_CASES)/power_lane.txt $(IR_PEAK_CASES)/power_top.txt --corner $(IR_PEAK_CORNER) \
	      --limits ess_lane=$(IR_PEAK_CASES)/$$limits.limits.toml ess_top=$(IR_PEAK_CASES)/ess_top.limits.toml \
	      > $$log 2>&1; then \
	    cat $$log; echo "ir-peak-test: signoff_$$name with $$limits.limits.toml passed"; exit 1; fi; \
	  grep "^ir-peak: FAIL" $$log; \
	  grep "^ir-peak: FAIL" $$log | grep -qF "$$expect" || { cat $$log; echo "ir-peak-test: no failure '$$expect'"; exit 1; }; \
	done
	@echo "ir-peak-test: every bad input was rejected"
