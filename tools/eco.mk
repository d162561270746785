# Equivalence of the ECO's patched netlist

# Check (c): the patched netlist proved equal to the new RTL. The top's job
# holds no constant, so scan_en and test_mode stay free.
$(ECO_DIR)/equiv.log: $(ECO_DIR)/patched.v $(TOP_NETLIST) $(TOP_DIR)/synth.list
	@mkdir -p $(TOP_LOGS)
	@$(call EQUIV_PROVE,ess_top,$(TOP_DIR),$(TOP_DIR)/synth.list,$(CELL_LIBS) $(call macro_libs,$(TOP_MACROS)),ess_lane,$(ECO_DIR)/patched.v,$(ECO_DIR)/equiv) \
	  > $(TOP_LOGS)/eco_equiv.log 2>&1 || { tail -20 $(TOP_LOGS)/eco_equiv.log; exit 1; }
	@grep -h "^equiv:" $(TOP_LOGS)/eco_equiv.log
	@cp $(TOP_LOGS)/eco_equiv.log $@
