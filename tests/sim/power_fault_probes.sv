// Spine probes of the RTL for the supply-fault run

module power_fault_probes;

  // sequencer
  wire [3:0]   state = power_fault_tb.dut.u_control.u_power_seq.state;
  wire         flag = power_fault_tb.dut.u_control.u_power_seq.u_vdds_good_sync.q;
  wire         lanes_on = power_fault_tb.dut.u_control.u_power_seq.lanes_on;
  wire         isolate = power_fault_tb.dut.isolate;

  // register core, whose access is decided in state EXEC
  wire         request_meta = power_fault_tb.dut.u_control.u_reg_core.u_req_sync.meta;
  wire         request = power_fault_tb.dut.u_control.u_reg_core.u_req_sync.q;
  wire         idle = power_fault_tb.dut.u_control.u_reg_core.state == 3'd1;
  wire         exec = power_fault_tb.dut.u_control.u_reg_core.state == 3'd2;
  wire [4:0]   status = power_fault_tb.dut.u_control.u_reg_core.status;
  wire         power_on = power_fault_tb.dut.u_control.u_reg_core.power_on;
  wire         mode_shaped = power_fault_tb.dut.u_control.u_reg_core.mode_shaped;
  wire         tbl_open = power_fault_tb.dut.u_control.u_reg_core.tbl_open;
  wire         table_request = |power_fault_tb.dut.u_control.u_reg_core.tbl_req;
  wire         bist_busy = power_fault_tb.dut.u_control.u_bist_arbiter.busy;

  // lane outputs behind the clamps
  wire [751:0] clamped = {power_fault_tb.dut.lane_clamped[3], power_fault_tb.dut.lane_clamped[2],
                          power_fault_tb.dut.lane_clamped[1], power_fault_tb.dut.lane_clamped[0]};

  // Group the registers with a reset by unit: sequencer, register core, BIST arbiter,
  // distributor, east port. Each must stay known once the core reset has acted.
  wire [4:0]   unknown;

  assign unknown[0] = $isunknown({
    power_fault_tb.dut.u_control.u_power_seq.state,
    power_fault_tb.dut.u_control.u_power_seq.count,
    power_fault_tb.dut.u_control.u_power_seq.enable_reg,
    power_fault_tb.dut.u_control.u_power_seq.isolate_reg,
    power_fault_tb.dut.u_control.u_power_seq.lane_reset_reg,
    power_fault_tb.dut.u_control.u_power_seq.lane_clock_reg,
    power_fault_tb.dut.u_control.u_power_seq.lanes_on,
    power_fault_tb.dut.u_control.u_power_seq.timer,
    power_fault_tb.dut.u_control.u_power_seq.elapsed,
    power_fault_tb.dut.u_control.u_power_seq.loss_hold,
    power_fault_tb.dut.u_control.u_power_seq.u_vdds_good_sync.meta,
    power_fault_tb.dut.u_control.u_power_seq.u_vdds_good_sync.q});

  assign unknown[1] = $isunknown({
    power_fault_tb.dut.u_control.u_reg_core.u_req_sync.meta,
    power_fault_tb.dut.u_control.u_reg_core.u_req_sync.q,
    power_fault_tb.dut.u_control.u_reg_core.state,
    power_fault_tb.dut.u_control.u_reg_core.core_ack,
    power_fault_tb.dut.u_control.u_reg_core.core_active,
    power_fault_tb.dut.u_control.u_reg_core.core_lost,
    power_fault_tb.dut.u_control.u_reg_core.pending,
    power_fault_tb.dut.u_control.u_reg_core.table_err,
    power_fault_tb.dut.u_control.u_reg_core.commit_after,
    power_fault_tb.dut.u_control.u_reg_core.step_after,
    power_fault_tb.dut.u_control.u_reg_core.table_read,
    power_fault_tb.dut.u_control.u_reg_core.table_ack,
    power_fault_tb.dut.u_control.u_reg_core.table_nack,
    power_fault_tb.dut.u_control.u_reg_core.tbl_req,
    power_fault_tb.dut.u_control.u_reg_core.mode_shaped,
    power_fault_tb.dut.u_control.u_reg_core.power_on,
    power_fault_tb.dut.u_control.u_reg_core.tbl_open,
    power_fault_tb.dut.u_control.u_reg_core.status,
    power_fault_tb.dut.u_control.u_reg_core.ramp_limit,
    power_fault_tb.dut.u_control.u_reg_core.discharge_limit,
    power_fault_tb.dut.u_control.u_reg_core.drops,
    power_fault_tb.dut.u_control.u_reg_core.window_addr,
    power_fault_tb.dut.u_control.u_reg_core.bound_err,
    power_fault_tb.dut.u_control.u_reg_core.parity_err});

  assign unknown[2] = $isunknown({
    power_fault_tb.dut.u_control.u_bist_arbiter.u_tap_sync.meta,
    power_fault_tb.dut.u_control.u_bist_arbiter.u_tap_sync.q,
    power_fault_tb.dut.u_control.u_bist_arbiter.tap_toggle_last,
    power_fault_tb.dut.u_control.u_bist_arbiter.tap_pending,
    power_fault_tb.dut.u_control.u_bist_arbiter.owner_reg,
    power_fault_tb.dut.u_control.u_bist_arbiter.owner_tap,
    power_fault_tb.dut.u_control.u_bist_arbiter.busy,
    power_fault_tb.dut.u_control.u_bist_arbiter.pending,
    power_fault_tb.dut.u_control.u_bist_arbiter.seen_busy,
    power_fault_tb.dut.u_control.u_bist_arbiter.last_mask,
    power_fault_tb.dut.u_control.u_bist_arbiter.lane_start,
    power_fault_tb.dut.u_control.u_bist_arbiter.sign_start,
    power_fault_tb.dut.u_control.u_bist_arbiter.reg_refused,
    power_fault_tb.dut.u_control.u_bist_arbiter.refused_event,
    power_fault_tb.dut.u_control.u_bist_arbiter.any_fail,
    power_fault_tb.dut.u_control.u_bist_arbiter.all_done,
    power_fault_tb.dut.u_control.u_bist_arbiter.lane_ended,
    power_fault_tb.dut.u_control.u_bist_arbiter.lane_aborted});

  assign unknown[3] = $isunknown({
    power_fault_tb.dut.u_datapath.u_distributor.mode_request_q,
    power_fault_tb.dut.u_datapath.u_distributor.active_q,
    power_fault_tb.dut.u_datapath.u_distributor.locked_q,
    power_fault_tb.dut.u_datapath.u_distributor.phase_q,
    power_fault_tb.dut.u_datapath.u_distributor.in_frame_q,
    power_fault_tb.dut.u_datapath.u_distributor.shaped_age_q,
    power_fault_tb.dut.u_datapath.u_distributor.draining_q,
    power_fault_tb.dut.u_datapath.u_distributor.idx_run_q,
    power_fault_tb.dut.u_datapath.u_distributor.framing_event_q,
    power_fault_tb.dut.u_datapath.u_distributor.drop_event_q,
    power_fault_tb.dut.u_datapath.u_distributor.pass_q,
    power_fault_tb.dut.u_datapath.u_distributor.pass_frame_q,
    power_fault_tb.dut.u_datapath.u_distributor.lane_beat_q,
    power_fault_tb.dut.u_datapath.u_distributor.complete_q});

  assign unknown[4] = $isunknown({
    power_fault_tb.dut.u_datapath.u_east_port.delay_q,
    power_fault_tb.dut.u_datapath.u_east_port.count_q,
    power_fault_tb.dut.u_datapath.u_east_port.first_q,
    power_fault_tb.dut.u_datapath.u_east_port.shaped_q,
    power_fault_tb.dut.u_datapath.u_east_port.merge_valid_q,
    power_fault_tb.dut.u_datapath.u_east_port.merge_frame_q,
    power_fault_tb.dut.u_datapath.u_east_port.east_valid_q,
    power_fault_tb.dut.u_datapath.u_east_port.east_frame_q,
    power_fault_tb.dut.u_datapath.u_east_port.east_data_q});

endmodule
