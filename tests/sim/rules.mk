# Project simulations

BUILD        ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

SIM_DIR      := $(BUILD)/sim
SIM_SEED     ?= 1
SIM_CELL_DIR ?= $(PLATFORM_DIR)/verilog/stdcell
SIM_CELLS     = $(sort $(wildcard $(SIM_CELL_DIR)/asap7sc7p5t_*.v))
SIM_MEMORIES  = $(sort $(wildcard rtl/models/*.sv))
SIM_RTL       = $(shell sed -e 's/\#.*//' -e 's://.*::' rtl/top.f) $(SIM_MEMORIES) $(SIM_CELLS)

# Netlists for the scan run: the top with the lane as a black box, then the lane
NETLIST      ?= $(or $(TOP_NETLIST),$(BUILD)/ess_top/synth.v) $(or $(LANE_NETLIST),$(BUILD)/ess_lane/synth.v)

# A run that hangs fails after this many seconds
SIM_TIME_LIMIT ?= 300

# Each fault is name:testbench:prefix, with its patch in tests/faults/name.patch
SIM_FAULTS   := lanes_off_clamp:lanes_off_tb:lanes-off \
                xcheck_reset:xcheck_tb:xcheck \
                scan_link:scan_tb:scan \
                scan_lane_reset:scan_tb:scan

.PHONY: sim-lanes-off sim-xcheck sim-scan sim-scan-netlist sims check-sims-catch-faults

# Run testbench $(2) from source root $(3) on the files of list $(4), logging to $(5).log.
# The shell variable status holds the exit code, and the lines with the bench's prefix $(1) show as it runs.
define sim_run
start=$$(date +%s.%N); \
{ (cd $(3) && timeout $(SIM_TIME_LIMIT) $(call SIM_FOUR_STATE,$(2),$(4),seed=$(SIM_SEED))); \
  echo $$? > $(5).status; } 2>&1 \
  | tee $(5).log | grep --line-buffered "^$(1):"; \
status=$$(cat $(5).status); \
awk -v name="$(1)" -v start=$$start -v end=$$(date +%s.%N) \
  'BEGIN { printf "%s: wall time %.1f s\n", name, end - start }'
endef

# Pass only on exit code 0 with the bench's own PASS line
define sim_judge
if [ "$$status" != 0 ] || ! grep -q "^$(1): PASS$$" $(2).log; then \
  tail -20 $(2).log; echo "$(1): FAIL, see $(2).log"; exit 1; fi
endef

define sim_cells_found
@test -n '$(SIM_CELLS)' || { echo "sim: no cell models in $(SIM_CELL_DIR)"; exit 1; }
endef

# Run a bench on the working tree: $(call sim_bench,run name,testbench,prefix,files)
define sim_bench
@test -n '$(SIM_FOUR_STATE)' || { echo "$(3): SIM_FOUR_STATE names no simulator"; exit 1; }
$(sim_cells_found)
@mkdir -p $(SIM_DIR)
@printf '%s\n' $(4) > $(SIM_DIR)/$(1).f
@echo "$(3): $(2) on $(SIM_DIR)/$(1).f (log $(SIM_DIR)/$(1).log)"
@$(call sim_run,$(3),$(2),.,$(SIM_DIR)/$(1).f,$(SIM_DIR)/$(1)); \
 $(call sim_judge,$(3),$(SIM_DIR)/$(1))
endef

sim-lanes-off:
	$(call sim_bench,lanes_off,lanes_off_tb,lanes-off,$(SIM_RTL) tests/sim/lanes_off_tb.sv)

sim-xcheck:
	$(call sim_bench,xcheck,xcheck_tb,xcheck,$(SIM_RTL) tests/sim/xcheck_tb.sv)

sim-scan:
	$(call sim_bench,scan,scan_tb,scan,$(SIM_RTL) tests/sim/scan_tb.sv)

sims: sim-lanes-off sim-xcheck sim-scan

# The kit has models of the RVT cells only, and the netlists use all three thresholds, so
# renamed copies for LVT and SLVT are made under build/
SIM_VT_CELLS := $(SIM_DIR)/cells/cells_lvt.v $(SIM_DIR)/cells/cells_slvt.v

$(SIM_DIR)/cells/cells_lvt.v: $(SIM_CELLS)
	$(sim_cells_found)
	@mkdir -p $(@D)
	@sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $^ > $@

$(SIM_DIR)/cells/cells_slvt.v: $(SIM_CELLS)
	$(sim_cells_found)
	@mkdir -p $(@D)
	@sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $^ > $@

sim-scan-netlist: $(SIM_VT_CELLS)
	@for file in $(NETLIST); do \
	  test -f $$file || { echo "scan-netlist: no netlist $$file"; exit 1; }; done
	$(call sim_bench,scan_netlist,scan_tb,scan,$(NETLIST) $(SIM_MEMORIES) $(SIM_CELLS) $(SIM_VT_CELLS) \
	  tests/sim/scan_tb.sv)

# Run each bench on a patched copy of the RTL, which it must fail by its own check
check-sims-catch-faults:
	@test -n '$(SIM_FOUR_STATE)' || { echo "catch-faults: SIM_FOUR_STATE names no simulator"; exit 1; }
	$(sim_cells_found)
	@for fault in $(SIM_FAULTS); do \
	  name=$${fault%%:*}; rest=$${fault#*:}; bench=$${rest%%:*}; prefix=$${rest#*:}; \
	  root=$(SIM_DIR)/faults/$$name; out=$(abspath $(SIM_DIR))/faults/$$name/$$bench; \
	  echo "catch-faults: $$name must fail $$bench"; \
	  rm -rf $$root; mkdir -p $$root/tests; \
	  cp -r rtl $$root/; cp -r tests/sim tests/cases $$root/tests/; \
	  patch -s -d $$root -p1 < tests/faults/$$name.patch || \
	    { echo "catch-faults: tests/faults/$$name.patch does not apply"; exit 1; }; \
	  printf '%s\n' $(SIM_RTL) tests/sim/$$bench.sv > $$out.f; \
	  $(call sim_run,$$prefix,$$bench,$$root,$$out.f,$$out); \
	  if [ "$$status" = 0 ] || ! grep -q "^$$prefix: FAIL" $$out.log; then \
	    tail -20 $$out.log; echo "catch-faults: $$name was not caught"; exit 1; fi; \
	  echo "catch-faults: $$name caught"; \
	done
	@echo "catch-faults: every fault caught"
