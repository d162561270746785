rtl/ess_pkg.sv
rtl/ess_lockup_latch.sv
rtl/ess_test_mux.sv
rtl/ess_reset_sync.sv
rtl/ess_count_ram.sv
rtl/ess_subseq_ram.sv
rtl/ess_accountant.sv
rtl/ess_unranker.sv
rtl/ess_table_reader.sv
rtl/ess_assembler.sv
rtl/ess_engine.sv
rtl/ess_lane_table_port.sv
rtl/ess_lane_bist.sv
rtl/ess_lane.sv
