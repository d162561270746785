# Project simulations

BUILD        ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

SIM_DIR      := $(BUILD)/sim
SIM_SEED     ?= 1
SIM_CELL_DIR ?= $(PLATFORM_DIR)/verilog/stdcell
SIM_CELLS     = $(sort $(wildcard $(SIM_CELL_DIR)/asap7sc7p5t_*.v))
SIM_MEMORIES  = $(sort $(wildcard rtl/models/*.sv))
SIM_RTL       = $(shell sed -e 's/\#.*//' -e 's://.*::' rtl/top.f) $(SIM_MEMORIES) $(SIM_CELLS)

# Netlists of the netlist runs, the routed ones unless named. Before routing, run on the
# synthesized ones with NETLIST_TOP=build/ess_top/synth.v NETLIST_LANE=build/ess_lane/synth.v.
NETLIST_TOP  ?= $(BUILD)/ess_top/final.v
NETLIST_LANE ?= $(BUILD)/ess_lane/final.v

# Chain lengths that the scan runs must measure, written by make scan-lengths
SIM_SCAN_LENGTHS ?= tests/cases/scan_lengths.txt

# A run that hangs fails after this many seconds
SIM_TIME_LIMIT ?= 300

# Each fault is name:testbench:prefix, with its patch in tests/faults/name.patch, and may end
# in :plusarg for the run. The supply-fault bench runs only its pulse cases there, which the
# RTL passes, so that the fault is caught by its own effect.
SIM_FAULTS   := lanes_off_clamp:lanes_off_tb:lanes-off \
                xcheck_reset:xcheck_tb:xcheck \
                scan_link:scan_tb:scan \
                scan_lane_reset:scan_tb:scan \
                power_fall_hold:power_fault_tb:power-fault:only=pulse_between,pulse_across \
                gate_open:clock_gate_tb:clock-gates \
                gate_closed:clock_gate_tb:clock-gates \
                reset_flag:reg_reset_tb:reg-reset:only=core_reset \
                address_reset:reg_reset_tb:reg-reset:only=cfg_reset \
                lane_engines:engines_tb:engines \
                done_before_fail:bist_loss_tb:bist-loss

.PHONY: sim-lanes-off sim-reg-resets sim-xcheck sim-scan sim-scan-lane sim-engines sim-power-fault sim-bist-loss sim-clock-gates sim-scan-netlist sim-scan-netlist-test \
        sim-power-netlist sim-power-netlist-test sims-netlist scan-lengths scan-response sims check-sims-catch-faults

# Run testbench $(2) from source root $(3) on the files of list $(4), logging to $(5).log, with
# plusargs $(6). The shell variable status holds the exit code, and the lines with the bench's
# prefix $(1) show as it runs.
define sim_run
start=$$(date +%s.%N); \
{ (cd $(3) && timeout $(SIM_TIME_LIMIT) $(call SIM_FOUR_STATE,$(2),$(4),seed=$(SIM_SEED) $(6))); \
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

# Run a bench on the working tree: $(call sim_bench,run name,testbench,prefix,files,plusargs)
define sim_bench
@test -n '$(SIM_FOUR_STATE)' || { echo "$(3): SIM_FOUR_STATE names no simulator"; exit 1; }
$(sim_cells_found)
@mkdir -p $(SIM_DIR)
@printf '%s\n' $(4) > $(SIM_DIR)/$(1).f
@echo "$(3): $(2) on $(SIM_DIR)/$(1).f (log $(SIM_DIR)/$(1).log)"
@$(call sim_run,$(3),$(2),.,$(SIM_DIR)/$(1).f,$(SIM_DIR)/$(1),$(5)); \
 $(call sim_judge,$(3),$(SIM_DIR)/$(1))
endef

# Run a bench that must fail by its own check, and by the error that matches the pattern if
# one is given: $(call sim_bench_fails,run name,testbench,prefix,files,plusargs,pattern)
define sim_bench_fails
@mkdir -p $(SIM_DIR)
@printf '%s\n' $(4) > $(SIM_DIR)/$(1).f
@echo "$(3): $(2) on $(SIM_DIR)/$(1).f must fail (log $(SIM_DIR)/$(1).log)"
@$(call sim_run,$(3),$(2),.,$(SIM_DIR)/$(1).f,$(SIM_DIR)/$(1),$(5)); \
 if [ "$$status" = 0 ] || ! grep -q "^$(3): FAIL" $(SIM_DIR)/$(1).log; then \
   tail -20 $(SIM_DIR)/$(1).log; echo "$(3): the fault in $(SIM_DIR)/$(1).f was not caught"; exit 1; fi
$(if $(6),@grep -q "^$(3): ERROR $(6)" $(SIM_DIR)/$(1).log || \
  { tail -20 $(SIM_DIR)/$(1).log; echo "$(3): the run did not fail with the error '$(6)'"; exit 1; })
@echo "$(3): the fault was caught"
endef

SIM_LENGTHS_ARG = $(if $(SIM_SCAN_LENGTHS),lengths=$(SIM_SCAN_LENGTHS))

sim-lanes-off:
	$(call sim_bench,lanes_off,lanes_off_tb,lanes-off,$(SIM_RTL) tests/sim/lanes_off_tb.sv)

# Core and register port resets cut into register accesses, each swept over the access.
# SIM_REG_RESET_ARGS passes plusargs without the +, for example only=core_reset core_step_ps=500.
SIM_REG_RESET_ARGS ?=

sim-reg-resets:
	$(call sim_bench,reg_resets,reg_reset_tb,reg-reset,$(SIM_RTL) tests/sim/reg_reset_tb.sv,$(SIM_REG_RESET_ARGS))

sim-xcheck:
	$(call sim_bench,xcheck,xcheck_tb,xcheck,$(SIM_RTL) tests/sim/xcheck_tb.sv)

sim-scan:
	$(call sim_bench,scan,scan_tb,scan,$(SIM_RTL) tests/sim/scan_tb.sv,$(SIM_LENGTHS_ARG))

sim-scan-lane:
	$(call sim_bench,scan_lane,scan_lane_tb,scan-lane,$(SIM_RTL) tests/sim/scan_lane_tb.sv,$(SIM_LENGTHS_ARG))

# A block built with ENGINES = 4: labels, broadcast table loads and lane BIST. The block is
# built from a copy of the package with its engine count set to SIM_ENGINES:
# $(call engines_pkg,folder) writes the copy into folder, and $(call engines_files,folder)
# lists the run's files. Plusargs such as only=labels frames=8 go in SIM_ENGINES_ARGS.
SIM_ENGINES      ?= 4
SIM_ENGINES_DIR  := $(SIM_DIR)/engines_pkg
SIM_ENGINES_ARGS ?=

define engines_pkg
mkdir -p $(1) && sed -e 's/^  localparam int ENGINES = [0-9]*;/  localparam int ENGINES = $(SIM_ENGINES);/' rtl/ess_pkg.sv > $(1)/ess_pkg.sv && \
test "$$(grep -c '^  localparam int ENGINES = $(SIM_ENGINES);' $(1)/ess_pkg.sv)" = 1 || \
{ echo "engines: cannot set ENGINES = $(SIM_ENGINES) in a copy of rtl/ess_pkg.sv"; exit 1; }
endef

engines_files = $(1)/ess_pkg.sv $(filter-out rtl/ess_pkg.sv,$(SIM_RTL)) tests/sim/engines_tb.sv

sim-engines:
	@$(call engines_pkg,$(SIM_ENGINES_DIR))
	$(call sim_bench,engines,engines_tb,engines,$(call engines_files,$(SIM_ENGINES_DIR)),$(SIM_ENGINES_ARGS))

# Supply faults on the RTL, with the lane wrapped by tests/sim/power_lane.sv and its macros
# losing their words with VDD_S. $(call power_fault_lane,folder) writes the renamed lane and
# the macro models into folder, and $(call power_fault_files,folder) lists the run's files.
SIM_FAULT_DIR      := $(SIM_DIR)/power_fault
SIM_FAULT_LIMIT    ?= 900
SIM_FAULT_MACROS   := rtl/models/fakeram7_64x256.sv rtl/models/fakeram_256x64.sv

define power_fault_lane
python3 tests/sim/lane_supply.py --bench power_fault_tb --out $(1) --netlist rtl/ess_lane.sv --memories $(SIM_FAULT_MACROS)
endef

power_fault_files = $(filter-out rtl/ess_lane.sv $(SIM_FAULT_MACROS),$(SIM_RTL)) $(1)/lane_core.v $(1)/memories_vdds.sv \
                    tests/sim/power_lane.sv tests/sim/power_fault_probes.sv tests/sim/power_fault_tb.sv

sim-power-fault: SIM_TIME_LIMIT = $(SIM_FAULT_LIMIT)
sim-power-fault:
	$(sim_cells_found)
	@$(call power_fault_lane,$(SIM_FAULT_DIR))
	$(call sim_bench,power_fault,power_fault_tb,power-fault,$(call power_fault_files,$(SIM_FAULT_DIR)))

# A lane BIST started from the TAP and cut off by a supply loss, with the supply-fault run's
# lane and macro models. Plusargs such as first=40 cases=1 mask=3 go in SIM_BIST_LOSS_ARGS.
SIM_BIST_LOSS_DIR  := $(SIM_DIR)/bist_loss
SIM_BIST_LOSS_ARGS ?=

define bist_loss_lane
python3 tests/sim/lane_supply.py --bench bist_loss_tb --out $(1) --netlist rtl/ess_lane.sv --memories $(SIM_FAULT_MACROS)
endef

bist_loss_files = $(filter-out rtl/ess_lane.sv $(SIM_FAULT_MACROS),$(SIM_RTL)) $(1)/lane_core.v $(1)/memories_vdds.sv \
                  tests/sim/power_lane.sv tests/sim/bist_loss_tb.sv

sim-bist-loss:
	$(sim_cells_found)
	@$(call bist_loss_lane,$(SIM_BIST_LOSS_DIR))
	$(call sim_bench,bist_loss,bist_loss_tb,bist-loss,$(call bist_loss_files,$(SIM_BIST_LOSS_DIR)),$(SIM_BIST_LOSS_ARGS))

# Clock gates of the shaped path, with the release 1.2 top run beside the working tree's as a
# reference. The reference is built from git with its modules renamed, and keeps the bench's
# lane, which both releases share. $(call clock_gate_lane,folder) writes the lane files, and
# $(call clock_gate_files,lane folder) lists the run's files.
SIM_CLOCK_GATE_DIR       := $(SIM_DIR)/clock_gates
SIM_CLOCK_GATE_RELEASE   := b5ccf38
SIM_CLOCK_GATE_REFERENCE := $(SIM_CLOCK_GATE_DIR)/reference/ess_top_r12.sv

$(SIM_CLOCK_GATE_REFERENCE): tests/sim/release_reference.py
	@rm -rf $(@D)
	@mkdir -p $(@D)/source
	@git archive $(SIM_CLOCK_GATE_RELEASE) rtl | tar -x -C $(@D)/source
	@python3 tests/sim/release_reference.py --source $(@D)/source --list rtl/top.f --top ess_top --keep ess_lane \
	  --prefix r12_ --out $@

define clock_gate_lane
python3 tests/sim/lane_supply.py --bench clock_gate_tb --out $(1) --netlist rtl/ess_lane.sv --memories $(SIM_FAULT_MACROS)
endef

clock_gate_files = $(filter-out rtl/ess_lane.sv $(SIM_FAULT_MACROS),$(SIM_RTL)) $(1)/lane_core.v $(1)/memories_vdds.sv \
                   tests/sim/power_lane.sv $(abspath $(SIM_CLOCK_GATE_REFERENCE)) tests/sim/clock_gate_probes.sv \
                   tests/sim/clock_gate_tb.sv

sim-clock-gates: $(SIM_CLOCK_GATE_REFERENCE)
	$(sim_cells_found)
	@$(call clock_gate_lane,$(SIM_CLOCK_GATE_DIR)/lane)
	$(call sim_bench,clock_gates,clock_gate_tb,clock-gates,$(call clock_gate_files,$(SIM_CLOCK_GATE_DIR)/lane))

check-sims-catch-faults: $(SIM_CLOCK_GATE_REFERENCE)

sims: sim-lanes-off sim-reg-resets sim-xcheck sim-scan sim-scan-lane sim-engines sim-power-fault sim-bist-loss sim-clock-gates

# Rewrite the stored scan responses from the testbench's scan run on the RTL
SCAN_RESPONSE ?= tests/cases/scan_response.hex

scan-response:
	$(sim_cells_found)
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(SIM_RTL) tb/ess_tb.sv > $(SIM_DIR)/scan_response.f
	@echo "scan-response: scan run of tb/ess_tb.sv on $(SIM_DIR)/scan_response.f (log $(SIM_DIR)/scan_response.log)"
	@timeout $(SIM_TIME_LIMIT) $(call SIM_FOUR_STATE,ess_tb,$(SIM_DIR)/scan_response.f,test=scan scan_record) \
	  > $(SIM_DIR)/scan_response.log 2>&1 && grep -q '^BENCH PASS$$' $(SIM_DIR)/scan_response.log || \
	  { tail -20 $(SIM_DIR)/scan_response.log; echo "scan-response: the scan run failed"; exit 1; }
	@{ echo "// Scan responses of the RTL, one a line: response, then chain, with shift 0 in bit 0."; \
	  echo "// Generated by make scan-response from the testbench's scan run with +scan_record."; \
	  sed -n 's/^scan response [0-9]* chain [0-9]* //p' $(SIM_DIR)/scan_response.log; \
	} > $(SCAN_RESPONSE)
	@test "$$(grep -c '^[0-9a-f]' $(SCAN_RESPONSE))" = 112 || \
	  { echo "scan-response: the run did not give 112 responses"; exit 1; }
	@echo "scan-response: $(SCAN_RESPONSE) written"

# Rewrite the list of chain lengths from the RTL scan runs
scan-lengths:
	@$(MAKE) --no-print-directory sim-scan sim-scan-lane SIM_SCAN_LENGTHS=
	@{ echo "# Scan chain lengths (level, chain, flops), generated by make scan-lengths from the RTL scan runs"; \
	  sed -n 's/^scan: chain *\([0-9]*\) length \([0-9]*\),.*/top \1 \2/p' $(SIM_DIR)/scan.log; \
	  sed -n 's/^scan-lane: chain *\([0-9]*\) length \([0-9]*\),.*/lane \1 \2/p' $(SIM_DIR)/scan_lane.log; \
	} > $(SIM_SCAN_LENGTHS)
	@test "$$(grep -c '^top ' $(SIM_SCAN_LENGTHS))" = 16 && test "$$(grep -c '^lane ' $(SIM_SCAN_LENGTHS))" = 8 || \
	  { echo "scan-lengths: the runs did not give 16 top and 8 lane chains"; exit 1; }
	@echo "scan-lengths: $(SIM_SCAN_LENGTHS) written"

# Cell models of the netlist runs, made under build/. Flop and latch outputs take 10 ps,
# so that clock-tree buffers of different depth cannot race the data in a zero-delay run.
# The kit has models of the RVT cells only, and the netlists use all three thresholds, so
# renamed copies for LVT and SLVT are made as well. Fillers, taps and decaps have no ports
# and get empty models.
SIM_GATE_DIR       := $(SIM_DIR)/cells
SIM_FLOP_DELAY     := 0.01
SIM_PHYSICAL_CELLS := TAPCELL FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10
SIM_GATE_CELLS     := $(SIM_GATE_DIR)/cells_rvt.v $(SIM_GATE_DIR)/cells_lvt.v $(SIM_GATE_DIR)/cells_slvt.v \
                      $(SIM_GATE_DIR)/cells_physical.v

$(SIM_GATE_DIR)/cells_rvt.v: $(SIM_CELLS)
	$(sim_cells_found)
	@mkdir -p $(@D)
	@sed -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #($(SIM_FLOP_DELAY)) (\2, /' $^ > $@
	@grep -q 'buf #($(SIM_FLOP_DELAY)) (QN\?, ' $@ || { echo "sim: no flop outputs in $(SIM_CELL_DIR)"; rm -f $@; exit 1; }

$(SIM_GATE_DIR)/cells_lvt.v: $(SIM_GATE_DIR)/cells_rvt.v
	@sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(SIM_GATE_DIR)/cells_slvt.v: $(SIM_GATE_DIR)/cells_rvt.v
	@sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

$(SIM_GATE_DIR)/cells_physical.v:
	@mkdir -p $(@D)
	@for vt in R L SL; do for cell in $(SIM_PHYSICAL_CELLS); do \
	  printf 'module %s_ASAP7_75t_%s;\nendmodule\n' $$cell $$vt; done; done > $@

define netlists_found
@for file in $(1); do \
  test -f $$file || { echo "$(2): FAIL, no netlist $$file"; exit 1; }; done
endef

# Scan shift through the lane's 8 chains and the top's 16, on the netlists
SIM_SCAN_BAD := $(SIM_DIR)/netlist/ess_top_scan_bad.v

sim-scan-netlist: $(SIM_GATE_CELLS)
	$(call netlists_found,$(NETLIST_TOP) $(NETLIST_LANE),scan-netlist)
	$(call sim_bench,scan_lane_netlist,scan_lane_tb,scan-lane,$(NETLIST_LANE) $(SIM_MEMORIES) $(SIM_GATE_CELLS) \
	  tests/sim/scan_lane_tb.sv,$(SIM_LENGTHS_ARG))
	$(call sim_bench,scan_netlist,scan_tb,scan,$(NETLIST_TOP) $(NETLIST_LANE) $(SIM_MEMORIES) $(SIM_GATE_CELLS) \
	  tests/sim/scan_tb.sv,$(SIM_LENGTHS_ARG))

# The top netlist with the data input of its first lockup latch tied low must fail
sim-scan-netlist-test: $(SIM_GATE_CELLS)
	$(call netlists_found,$(NETLIST_TOP) $(NETLIST_LANE),scan-netlist-test)
	@mkdir -p $(dir $(SIM_SCAN_BAD))
	@python3 tests/sim/netlist_fault.py --cell 'DLLx1_ASAP7_75t_\w+' --pin D --value "1'b0" $(NETLIST_TOP) $(SIM_SCAN_BAD)
	$(call sim_bench_fails,scan_netlist_bad,scan_tb,scan,$(SIM_SCAN_BAD) $(NETLIST_LANE) $(SIM_MEMORIES) \
	  $(SIM_GATE_CELLS) tests/sim/scan_tb.sv,$(SIM_LENGTHS_ARG))

# Power sequence on the top netlist with four lane netlists, whose macros lose their words
# with VDD_S, and with the shaped path's gated clocks probed by name. $(call power_probes,top
# netlist,probe folder) writes the probes, and $(call power_files,top netlist,probe folder)
# lists the run's files.
SIM_POWER_DIR   := $(SIM_DIR)/power
SIM_POWER_LANE  := $(SIM_POWER_DIR)/lane_core.v $(SIM_POWER_DIR)/memories_vdds.sv
SIM_POWER_LIMIT ?= 1800
SIM_POWER_BAD   := $(SIM_DIR)/netlist/ess_top_clamp_bad.v
# BIST done bit 0 of lane 0
SIM_POWER_BAD_CLAMP := g_lane_clamp[0].u_clamp.g_bit[24].u_and

# The sign gate held open, which only the gated-clock probes see
SIM_GATE_BAD      := $(SIM_DIR)/netlist/ess_top_gate_bad.v
SIM_GATE_BAD_DIR  := $(SIM_DIR)/power_gate_bad
SIM_GATE_BAD_ICG  := u_datapath.u_sign_gate.u_icg
SIM_GATE_BAD_MISS := sign GCLK: [0-9]* rising edges in steady bypass

define power_probes
@python3 tests/sim/netlist_gate_probes.py $(1) $(2)/power_netlist_probes.sv
endef

power_files = $(1) $(SIM_POWER_LANE) tests/sim/power_lane.sv rtl/models/fakeregfile_64x64.sv $(SIM_GATE_CELLS) \
              $(2)/power_netlist_probes.sv tests/sim/power_netlist_tb.sv

# The netlists are not prerequisites, so that a missing one fails the run instead of starting the flow
define power_lane
$(call netlists_found,$(NETLIST_TOP) $(NETLIST_LANE),$(1))
@python3 tests/sim/lane_supply.py --bench power_netlist_tb --out $(SIM_POWER_DIR) --netlist $(NETLIST_LANE) \
  --memories rtl/models/fakeram7_64x256.sv rtl/models/fakeram_256x64.sv
endef

# The supply-fault cases on the same netlists, with the spine's registers probed by name.
# $(call fault_netlist,top netlist,probe folder) writes the lane files and the probes, and
# $(call fault_netlist_files,top netlist,probe folder) lists the run's files.
SIM_FAULT_NETLIST_DIR := $(SIM_DIR)/power_fault_netlist
SIM_FAULT_BAD_DIR     := $(SIM_DIR)/power_fault_netlist_bad
SIM_FAULT_PULSES      := only=pulse_between,pulse_across

define fault_netlist
@python3 tests/sim/lane_supply.py --bench power_fault_tb --out $(SIM_FAULT_NETLIST_DIR) --netlist $(NETLIST_LANE) \
  --memories $(SIM_FAULT_MACROS)
@python3 tests/sim/netlist_probes.py $(1) $(2)/power_fault_probes.sv
endef

fault_netlist_files = $(1) $(SIM_FAULT_NETLIST_DIR)/lane_core.v $(SIM_FAULT_NETLIST_DIR)/memories_vdds.sv \
                      tests/sim/power_lane.sv rtl/models/fakeregfile_64x64.sv $(SIM_GATE_CELLS) \
                      $(2)/power_fault_probes.sv tests/sim/power_fault_tb.sv

sim-power-netlist: SIM_TIME_LIMIT = $(SIM_POWER_LIMIT)
sim-power-netlist: $(SIM_GATE_CELLS)
	$(call power_lane,power-netlist)
	$(call power_probes,$(NETLIST_TOP),$(SIM_POWER_DIR))
	$(call sim_bench,power_netlist,power_netlist_tb,power-netlist,$(call power_files,$(NETLIST_TOP),$(SIM_POWER_DIR)))
	$(call fault_netlist,$(NETLIST_TOP),$(SIM_FAULT_NETLIST_DIR))
	$(call sim_bench,power_fault_netlist,power_fault_tb,power-fault,$(call fault_netlist_files,$(NETLIST_TOP),$(SIM_FAULT_NETLIST_DIR)))

# The top netlist with one isolation clamp always open must fail, in the power run and in the
# supply-fault run's pulse cases, which the good netlists pass. The clamp's enable is the
# input whose net has the most pins, since repair may swap them. The top netlist with the
# sign gate's ENA pin tied high must fail the power run by its sign GCLK probe.
sim-power-netlist-test: SIM_TIME_LIMIT = $(SIM_POWER_LIMIT)
sim-power-netlist-test: $(SIM_GATE_CELLS)
	$(call power_lane,power-netlist-test)
	@mkdir -p $(dir $(SIM_POWER_BAD))
	@python3 tests/sim/netlist_fault.py --instance '$(SIM_POWER_BAD_CLAMP)' \
	  --pin A,B --value "1'b1" $(NETLIST_TOP) $(SIM_POWER_BAD)
	$(call power_probes,$(SIM_POWER_BAD),$(SIM_FAULT_BAD_DIR))
	$(call sim_bench_fails,power_netlist_bad,power_netlist_tb,power-netlist,$(call power_files,$(SIM_POWER_BAD),$(SIM_FAULT_BAD_DIR)))
	@python3 tests/sim/netlist_fault.py --cell 'ICG\w+' --instance '$(SIM_GATE_BAD_ICG)' \
	  --pin ENA --value "1'b1" $(NETLIST_TOP) $(SIM_GATE_BAD)
	$(call power_probes,$(SIM_GATE_BAD),$(SIM_GATE_BAD_DIR))
	$(call sim_bench_fails,power_netlist_gate_bad,power_netlist_tb,power-netlist,$(call power_files,$(SIM_GATE_BAD),$(SIM_GATE_BAD_DIR)),,$(SIM_GATE_BAD_MISS))
	$(call fault_netlist,$(SIM_POWER_BAD),$(SIM_FAULT_BAD_DIR))
	$(call sim_bench_fails,power_fault_netlist_bad,power_fault_tb,power-fault,$(call fault_netlist_files,$(SIM_POWER_BAD),$(SIM_FAULT_BAD_DIR)),$(SIM_FAULT_PULSES))

# The netlist runs, each with its bad input, one at a time because the power runs share their lane files
sims-netlist: sim-scan-netlist sim-scan-netlist-test sim-power-netlist sim-power-netlist-test
.NOTPARALLEL: sims-netlist

# Run each bench on a patched copy of the RTL, which it must fail by its own check
check-sims-catch-faults:
	@test -n '$(SIM_FOUR_STATE)' || { echo "catch-faults: SIM_FOUR_STATE names no simulator"; exit 1; }
	$(sim_cells_found)
	@for fault in $(SIM_FAULTS); do \
	  name=$${fault%%:*}; rest=$${fault#*:}; bench=$${rest%%:*}; prefix=$${rest#*:}; plusarg=; \
	  case $$prefix in *:*) plusarg=+$${prefix#*:}; prefix=$${prefix%%:*};; esac; \
	  root=$(SIM_DIR)/faults/$$name; out=$(abspath $(SIM_DIR))/faults/$$name/$$bench; \
	  echo "catch-faults: $$name must fail $$bench"; \
	  rm -rf $$root; mkdir -p $$root/tests; \
	  cp -r rtl $$root/; cp -r tests/sim tests/cases $$root/tests/; \
	  patch -s -d $$root -p1 < tests/faults/$$name.patch || \
	    { echo "catch-faults: tests/faults/$$name.patch does not apply"; exit 1; }; \
	  if [ $$bench = power_fault_tb ]; then \
	    (cd $$root && $(call power_fault_lane,lane)) || exit 1; \
	    printf '%s\n' $(call power_fault_files,lane) > $$out.f; \
	  elif [ $$bench = clock_gate_tb ]; then \
	    (cd $$root && $(call clock_gate_lane,lane)) || exit 1; \
	    printf '%s\n' $(call clock_gate_files,lane) > $$out.f; \
	  elif [ $$bench = bist_loss_tb ]; then \
	    (cd $$root && $(call bist_loss_lane,lane)) || exit 1; \
	    printf '%s\n' $(call bist_loss_files,lane) > $$out.f; \
	  elif [ $$bench = engines_tb ]; then \
	    (cd $$root && $(call engines_pkg,engines_pkg)) || exit 1; \
	    printf '%s\n' $(call engines_files,engines_pkg) > $$out.f; \
	  else printf '%s\n' $(SIM_RTL) tests/sim/$$bench.sv > $$out.f; fi; \
	  if [ -n "$$plusarg" ]; then echo "$$plusarg" >> $$out.f; fi; \
	  $(call sim_run,$$prefix,$$bench,$$root,$$out.f,$$out); \
	  if [ "$$status" = 0 ] || ! grep -q "^$$prefix: FAIL" $$out.log; then \
	    tail -20 $$out.log; echo "catch-faults: $$name was not caught"; exit 1; fi; \
	  echo "catch-faults: $$name caught"; \
	done
	@echo "catch-faults: every fault caught"
