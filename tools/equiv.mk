# Equivalence of each level's netlist with its RTL

EQUIV_SCRIPT    := tools/equiv.sh
EQUIV_BUDGET_S  ?= 1800
EQUIV_STAGES     = synth/stages
EQUIV_ENV        = SYNTH=$(SYNTH) EQUIV=$(EQUIV) THREADS=$(THREADS) EQUIV_BUDGET_S=$(EQUIV_BUDGET_S)

# $(call EQUIV_PROVE,top,level folder,file list,libraries,black boxes[,netlist[,work folder]])
# The netlist defaults to the level's synthesized one.
EQUIV_PROVE  = $(EQUIV_ENV) EQUIV_LIBS="$(4)" EQUIV_BLACKBOX="$(5)" \
               $(NICE) sh $(EQUIV_SCRIPT) prove $(1) $(or $(6),$(2)/synth.v) $(2)/$(EQUIV_STAGES) $(3) $(or $(7),$(2)/equiv)

# The same with the patched netlist, which must be refuted:
# $(call EQUIV_REFUTE,top,level folder,file list,libraries,black boxes,patched netlist)
EQUIV_REFUTE = $(EQUIV_ENV) EQUIV_LIBS="$(4)" EQUIV_BLACKBOX="$(5)" \
               $(NICE) sh $(EQUIV_SCRIPT) refute $(1) $(6) $(2)/$(EQUIV_STAGES) $(3) $(2)/equiv_bad

# Independence of the scan inputs with test_mode and scan_en at 0:
# $(call SCAN_INDEPENDENCE,top,netlist,work folder,libraries,clocks[,box=its netlist ...])
SCAN_INDEPENDENCE_SCRIPT := tools/scan_independence.py
SCAN_INDEPENDENCE = EQUIV="$(EQUIV)" $(NICE) python3 $(SCAN_INDEPENDENCE_SCRIPT) --top $(1) --netlist $(2) --work $(3) \
                    $(foreach lib,$(4),--lib $(lib)) $(foreach clock,$(5),--clock $(clock)) $(foreach box,$(6),--box $(box)) \
                    --threads $(THREADS) --budget $(EQUIV_BUDGET_S)
