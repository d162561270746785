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
rtl/ess_west_port.sv
rtl/ess_distributor.sv
rtl/ess_trunk_stage.sv
rtl/ess_sign_ram.sv
rtl/ess_sign_buffer.sv
rtl/ess_sign_bist.sv
rtl/ess_realign.sv
rtl/ess_east_port.sv
rtl/ess_datapath.sv
rtl/ess_sync.sv
rtl/ess_clock_gate.sv
rtl/ess_clock_mux.sv
rtl/ess_clamp.sv
rtl/ess_power_seq.sv
rtl/ess_bist_arbiter.sv
rtl/ess_tap.sv
rtl/ess_reg_cfg.sv
rtl/ess_reg_core.sv
rtl/ess_control.sv
rtl/ess_top.sv
