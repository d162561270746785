# Clock-domain and reset crossings of the top

# Resets in the functional modes
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["shaped", "bypass"]
reason = "rst_n clears the clk_core control flops at once and is released through u_control.u_rst_core_sync, two flops on clk_core whose second stage drives the core reset tree through the test-mode select"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
modes = ["shaped", "bypass"]
reason = "cfg_rst_n clears the cfg_clk side of the register port at once and is released through u_control.u_rst_cfg_sync, two flops on cfg_clk"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
modes = ["shaped", "bypass"]
reason = "trst_n clears the TAP at once and is released through u_control.u_rst_tap_sync, two flops on tck"

# Resets in scan test
[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n", "trst_n"]
modes = ["shift", "capture"]
reason = "Test-mode bypass. test_mode replaces each reset synchronizer's output and each lane reset by the reset pin itself, through a kit-cell select (ess_test_mux), so that a shifted pattern never fires a reset. In scan test the reset pins are tester inputs, held inactive while tck shifts and captures"

# Supply flag
[[crossing]]
scheme = "synchroniser"
from = ["pwr_vdds_good"]
to = ["u_control.u_power_seq.u_vdds_good_sync.meta"]
modes = ["shaped", "bypass"]
reason = "The power sequencer samples pwr_vdds_good through u_vdds_good_sync, two flops on clk_core, and acts only on the synchronized flag"

[[crossing]]
scheme = "other"
from = ["pwr_vdds_good"]
to = ["u_datapath.u_realign0.stage_q", "u_datapath.u_realign1.stage_q", "u_datapath.u_realign2.stage_q", "u_datapath.u_realign3.stage_q", "u_control.u_reg_core.*", "u_control.u_bist_arbiter.*"]
modes = ["shaped", "bypass"]
reason = "Test-mode select only. The sequencer drives isolate from !pwr_vdds_good only while test_mode is 1, and synthesis builds that select as an OA222 whose consensus term case analysis does not cut. With test_mode at 0 the clamps, and the lane outputs behind them, follow isolate_reg alone"

[[crossing]]
scheme = "static"
from = ["pwr_vdds_good"]
modes = ["shift", "capture"]
reason = "Test entry requires VDD_S to be up, so pwr_vdds_good stays 1 through shift and capture, and isolation, which follows it in test mode, stays off"

# Register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_reg_cfg.req"]
to = ["u_control.u_reg_core.u_req_sync.meta"]
modes = ["shaped", "bypass"]
reason = "Four-phase request of the register port, brought to clk_core by u_reg_core.u_req_sync (two flops)"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_reg_core.core_ack", "u_control.u_reg_core.core_active", "u_control.u_reg_core.core_lost"]
to = ["u_control.u_reg_cfg.u_ack_sync.meta", "u_control.u_reg_cfg.u_active_sync.meta", "u_control.u_reg_cfg.u_lost_sync.meta"]
modes = ["shaped", "bypass"]
reason = "Acknowledge, busy and reset-lost flags of the core side, each brought to cfg_clk by its own two-flop synchronizer in u_reg_cfg (u_ack_sync, u_active_sync, u_lost_sync)"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_reg_core.core_rdata", "u_control.u_reg_core.core_err"]
to = ["u_control.u_reg_cfg.reg_rdata", "u_control.u_reg_cfg.reg_err"]
modes = ["shaped", "bypass"]
reason = "Read data and error are written with or before core_ack and held until the core sees the request low. u_reg_cfg loads reg_rdata and reg_err only in state REQ with the synchronized acknowledge (u_ack_sync)"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_reg_cfg.addr", "u_control.u_reg_cfg.wdata"]
to = ["u_control.u_reg_core.core_rdata", "u_control.u_reg_core.core_err", "u_control.u_reg_core.core_ack", "u_control.u_reg_core.state", "u_control.u_reg_core.pending", "u_control.u_reg_core.table_err", "u_control.u_reg_core.table_read", "u_control.u_reg_core.commit_after", "u_control.u_reg_core.step_after", "u_control.u_reg_core.tbl_req", "u_control.u_reg_core.tbl_slice", "u_control.u_reg_core.tbl_wdata", "u_control.u_reg_core.mode_shaped", "u_control.u_reg_core.power_on", "u_control.u_reg_core.tbl_open", "u_control.u_reg_core.status", "u_control.u_reg_core.window_addr", "u_control.u_reg_core.bound_err", "u_control.u_reg_core.parity_err", "u_control.u_bist_arbiter.*"]
modes = ["shaped", "bypass"]
reason = "u_reg_cfg loads addr and wdata with the request and changes them only at the next accepted request, once the core's busy flag has fallen. The core reads them only in state EXEC, which follows the synchronized request (u_req_sync), through the register writes, table operations and BIST start that EXEC enables"

# BIST start and status between tck and clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_tap.bist_toggle"]
to = ["u_control.u_bist_arbiter.u_tap_sync.meta"]
modes = ["shaped", "bypass"]
reason = "The TAP's MBIST start is a toggle, brought to clk_core by u_bist_arbiter.u_tap_sync (two flops) and turned into a pending start by comparing it with its last value"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_tap.bist_mask"]
to = ["u_control.u_bist_arbiter.*"]
modes = ["shaped", "bypass"]
reason = "The TAP updates bist_mask with the start toggle at Update-DR, and the next Update-DR is at least four tck cycles later. The arbiter reads the mask only through tap_accept and tap_refuse, which need tap_pending, set a few clk_core cycles after the toggle has passed u_tap_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_bist_arbiter.busy", "u_control.u_bist_arbiter.owner_tap", "u_control.u_bist_arbiter.any_fail", "u_control.u_bist_arbiter.all_done", "u_control.u_reg_core.status[1]"]
to = ["u_control.u_tap.g_status_sync*.u_sync.meta"]
modes = ["shaped", "bypass"]
reason = "The five MBIST status bits each cross to tck through their own two-flop synchronizer (u_tap.g_status_sync) and are only captured into the data register"

# Scan outputs in the functional modes
[[crossing]]
scheme = "other"
from = ["u_control.u_power_seq.isolate_reg", "u_lane1.scan_out", "u_lane3.scan_out"]
to = ["scan_out"]
modes = ["shaped", "bypass"]
reason = "scan_out carries chain data only while scan_en shifts on tck, and nothing samples it in the functional modes. The chain ends of lanes 1 and 3 reach it through their isolation clamps, which isolate_reg drives"

# Address decode of the register port
[[crossing]]
scheme = "qualified"
from = ["u_control.u_reg_cfg.we", "u_control.u_reg_cfg.addr", "u_control.u_reg_cfg.wdata"]
to = ["u_control.u_reg_core.sel_*", "u_control.u_reg_core.cmd_commit", "u_control.u_reg_core.cmd_fetch", "u_control.u_reg_core.write"]
modes = ["shaped", "bypass"]
reason = "The decode registers load only in state IDLE with the synchronized request (u_req_sync), when we, addr and wdata have been stable for at least one clk_core cycle, and hold through the access"

# Core reset into the TAP's MBIST register
[[crossing]]
scheme = "reset"
from = ["u_control.u_rst_core_sync.second"]
modes = ["shaped", "bypass"]
reason = "The synchronized core reset clears the TAP's MBIST register at once and is released on tck through u_tap.u_core_rst_sync, two flops on the rising tck edge, half a cycle ahead of the register's falling edge"
