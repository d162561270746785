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
reason = "The power sequencer samples pwr_vdds_good through u_vdds_good_sync, two flops on clk_core, and acts only on the synchronized flag. The first stage takes the pin ANDed with the inverted fall hold (u_power_seq.loss_hold), which holds a fall of the pin until the sequencer isolates"

[[crossing]]
scheme = "other"
from = ["pwr_vdds_good"]
to = ["u_datapath.u_realign0.stage_q", "u_datapath.u_realign1.stage_q", "u_datapath.u_realign2.stage_q", "u_datapath.u_realign3.stage_q", "u_control.u_reg_core.*", "u_control.u_bist_arbiter.*"]
modes = ["shaped", "bypass"]
reason = "Isolation on the pin. A fall of pwr_vdds_good closes the lane clamps at once, ahead of the synchronizer, because the lanes' outputs become unreliable as VDD_S leaves its range. The registers behind the clamps then take 0, a constant, for as long as the clamps stay closed, and the fall hold keeps them closed until the sequencer isolates. The board lowers the pin at least 5 ns before VDD_S leaves its range. The pin's rise never opens the clamps, which only the sequencer's isolate_reg opens, on a clk_core edge"

[[crossing]]
scheme = "other"
from = ["pwr_vdds_good"]
to = ["u_control.u_power_seq.loss_hold"]
modes = ["shaped", "bypass"]
reason = "Fall hold. A low pwr_vdds_good sets u_power_seq.loss_hold asynchronously, so that a pulse too short for the synchronizer still keeps the clamps closed and reaches the synchronizer. The hold clears only on a clk_core edge at which isolate_reg is 1, and its D input then equals 0 whatever the pin does, so a release of the set near the edge leaves no state but 0 or a held 1, both of which keep isolation on. Its output reaches the synchronizer's first stage and the clamps only"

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
to = ["u_control.u_reg_cfg.answer", "u_control.u_reg_cfg.reg_err"]
modes = ["shaped", "bypass"]
reason = "Read data and error are written with or before core_ack and held until the core sees the request low. They have no reset, so a core reset leaves them as they are. u_reg_cfg loads answer and reg_err only in state REQ with the synchronized acknowledge (u_ack_sync)"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_reg_cfg.addr", "u_control.u_reg_cfg.wdata"]
to = ["u_control.u_reg_core.core_rdata", "u_control.u_reg_core.core_err", "u_control.u_reg_core.core_ack", "u_control.u_reg_core.state", "u_control.u_reg_core.pending", "u_control.u_reg_core.table_err", "u_control.u_reg_core.table_read", "u_control.u_reg_core.commit_after", "u_control.u_reg_core.step_after", "u_control.u_reg_core.tbl_req", "u_control.u_reg_core.tbl_slice", "u_control.u_reg_core.tbl_wdata", "u_control.u_reg_core.mode_shaped", "u_control.u_reg_core.power_on", "u_control.u_reg_core.tbl_open", "u_control.u_reg_core.status", "u_control.u_reg_core.ramp_limit", "u_control.u_reg_core.discharge_limit", "u_control.u_reg_core.window_addr", "u_control.u_reg_core.bound_err", "u_control.u_reg_core.parity_err", "u_control.u_bist_arbiter.*"]
modes = ["shaped", "bypass"]
reason = "u_reg_cfg loads addr and wdata with the request and changes them only at the next accepted request, once the core's busy flag has fallen. Neither reset acts on them. The core reads them only in state EXEC, which follows the synchronized request (u_req_sync), through the register writes, table operations and BIST start that EXEC enables"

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
from = ["u_control.u_power_seq.isolate_reg", "u_control.u_power_seq.loss_hold", "u_lane1.scan_out", "u_lane3.scan_out"]
to = ["scan_out"]
modes = ["shaped", "bypass"]
reason = "scan_out carries chain data only while scan_en shifts on tck, and nothing samples it in the functional modes. The chain ends of lanes 1 and 3 reach it through their isolation clamps, which isolate_reg and the fall hold drive"

# Address decode of the register port
[[crossing]]
scheme = "qualified"
from = ["u_control.u_reg_cfg.we", "u_control.u_reg_cfg.addr", "u_control.u_reg_cfg.wdata"]
to = ["u_control.u_reg_core.sel_*", "u_control.u_reg_core.cmd_commit", "u_control.u_reg_core.cmd_fetch", "u_control.u_reg_core.write"]
modes = ["shaped", "bypass"]
reason = "The decode registers load only in state IDLE with the synchronized request (u_req_sync), when we, addr and wdata have been stable for at least one clk_core cycle, and hold through the access. u_reg_cfg loads we, addr and wdata only at an accepted request, and neither reset acts on them"

# Core reset into the register port's cfg_clk side
[[crossing]]
scheme = "other"
from = ["u_control.u_rst_core_sync.second"]
to = ["u_control.u_reg_cfg.core_reset_seen"]
modes = ["shaped", "bypass"]
reason = "Reset flag. The synchronized core reset sets u_reg_cfg.core_reset_seen asynchronously, however short the reset, and the flag clears only at the cfg_clk edge that accepts a request. It is read only by reg_err at the answer edge, two or more cfg_clk cycles after the acceptance, so a release of the set at the accepting edge settles long before it is read, and either value is an outcome that the interface allows for a reset that ends as the request is taken. A set at the answer edge itself may leave reg_err either way, and reg_rdata is masked by reg_err, so the port shows one whole answer"

# Core reset into the TAP's MBIST register
[[crossing]]
scheme = "reset"
from = ["u_control.u_rst_core_sync.second"]
modes = ["shaped", "bypass"]
reason = "The synchronized core reset clears the TAP's MBIST register at once and is released on tck through u_tap.u_core_rst_sync, two flops on the rising tck edge, half a cycle ahead of the register's falling edge"
