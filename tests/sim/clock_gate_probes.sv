// Clock-gate probes of the RTL

module clock_gate_probes;

  // gated clocks and the sign macros' pins
  wire         sign_clk = clock_gate_tb.dut.u_datapath.sign_clk;
  wire [3:0]   realign_clk = clock_gate_tb.dut.u_datapath.realign_clk;
  wire [2:0]   macro_wclk = {clock_gate_tb.dut.u_datapath.u_sign_buffer.g_ram[2].u_ram.u_macro.wclk,
                             clock_gate_tb.dut.u_datapath.u_sign_buffer.g_ram[1].u_ram.u_macro.wclk,
                             clock_gate_tb.dut.u_datapath.u_sign_buffer.g_ram[0].u_ram.u_macro.wclk};
  wire [2:0]   macro_rclk = {clock_gate_tb.dut.u_datapath.u_sign_buffer.g_ram[2].u_ram.u_macro.rclk,
                             clock_gate_tb.dut.u_datapath.u_sign_buffer.g_ram[1].u_ram.u_macro.rclk,
                             clock_gate_tb.dut.u_datapath.u_sign_buffer.g_ram[0].u_ram.u_macro.rclk};
  wire [191:0] macro_wdata = {clock_gate_tb.dut.u_datapath.u_sign_buffer.g_ram[2].u_ram.u_macro.wdata_in,
                              clock_gate_tb.dut.u_datapath.u_sign_buffer.g_ram[1].u_ram.u_macro.wdata_in,
                              clock_gate_tb.dut.u_datapath.u_sign_buffer.g_ram[0].u_ram.u_macro.wdata_in};
  wire [191:0] macro_rdata = {clock_gate_tb.dut.u_datapath.u_sign_buffer.g_ram[2].u_ram.u_macro.rdata_out,
                              clock_gate_tb.dut.u_datapath.u_sign_buffer.g_ram[1].u_ram.u_macro.rdata_out,
                              clock_gate_tb.dut.u_datapath.u_sign_buffer.g_ram[0].u_ram.u_macro.rdata_out};

  // terms of the enables
  wire         mode_shaped = clock_gate_tb.dut.u_control.mode_shaped;
  wire         mode_active = clock_gate_tb.dut.u_control.mode_active;
  wire         draining = clock_gate_tb.dut.u_control.draining;
  wire         sign_pending = clock_gate_tb.dut.u_control.u_bist_arbiter.pending[4];
  wire         lanes_ready = clock_gate_tb.dut.u_control.lanes_ready;
  wire         bist_busy = clock_gate_tb.dut.u_control.u_bist_arbiter.busy;
  wire [3:0]   power_state = clock_gate_tb.dut.u_control.u_power_seq.state;

  // index field of the second trunk stage
  wire [383:0] trunk_index = clock_gate_tb.dut.u_datapath.trunk2_q[575:192];

  // registers behind the sign gate, and their reset values
  wire [26:0]  sign_registers = {clock_gate_tb.dut.u_datapath.u_sign_buffer.pointer_q,
                                 clock_gate_tb.dut.u_datapath.u_sign_buffer.write_addr_q,
                                 clock_gate_tb.dut.u_datapath.u_sign_buffer.read_addr_q,
                                 clock_gate_tb.dut.u_datapath.u_sign_buffer.write_en_q,
                                 clock_gate_tb.dut.u_datapath.u_sign_buffer.read_en_q,
                                 clock_gate_tb.dut.u_datapath.u_sign_buffer.bist_active_q,
                                 clock_gate_tb.dut.u_datapath.u_sign_buffer.bist_data_q};
  wire [26:0]  sign_reset_values = {6'd0, 6'd0, 6'd40, 4'd0};

  // registers behind the realign gates, which have no reset
  wire [383:0] realign0 = clock_gate_tb.dut.u_datapath.u_realign0.stage_q;
  wire [287:0] realign1 = clock_gate_tb.dut.u_datapath.u_realign1.stage_q;
  wire [191:0] realign2 = clock_gate_tb.dut.u_datapath.u_realign2.stage_q;
  wire [95:0]  realign3 = clock_gate_tb.dut.u_datapath.u_realign3.stage_q;

  // Fields of the status registers as the register port reads them: MODE, POWER, STATUS,
  // DROPS, BOUND_ERR, PARITY_ERR, BIST_CTRL, BIST_SIGN, BIST_LANEk, TBL_CTRL and TBL_ADDR
  `define STATUS_FIELDS(top) \
    {top.u_control.u_reg_core.draining, top.u_control.u_reg_core.mode_active, \
     top.u_control.u_reg_core.mode_shaped, top.u_control.u_reg_core.discharge_limit, \
     top.u_control.u_reg_core.ramp_limit, top.u_control.u_reg_core.lanes_on, \
     top.u_control.u_reg_core.power_state, top.u_control.u_reg_core.power_on, \
     top.u_control.u_reg_core.status, top.u_control.u_reg_core.drops, \
     top.u_control.u_reg_core.bound_err, top.u_control.u_reg_core.parity_err, \
     top.u_control.u_reg_core.bist_owner_tap, top.u_control.u_reg_core.bist_owner_reg, \
     top.u_control.u_reg_core.bist_busy, top.u_control.u_reg_core.sign_fail, \
     top.u_control.u_reg_core.sign_done, top.u_control.u_reg_core.lane_fail, \
     top.u_control.u_reg_core.lane_done, top.u_control.u_reg_core.lane_aborted, \
     top.u_control.u_reg_core.tbl_open, top.u_control.u_reg_core.window_addr}

  wire [268:0] status_registers = `STATUS_FIELDS(clock_gate_tb.dut);
  wire [268:0] reference_status_registers = `STATUS_FIELDS(clock_gate_tb.reference);

  // Word of a sign macro
  function automatic logic [63:0] sign_word(input int macro, input int word);
    case (macro)
      0:       return clock_gate_tb.dut.u_datapath.u_sign_buffer.g_ram[0].u_ram.u_macro.memory[word];
      1:       return clock_gate_tb.dut.u_datapath.u_sign_buffer.g_ram[1].u_ram.u_macro.memory[word];
      default: return clock_gate_tb.dut.u_datapath.u_sign_buffer.g_ram[2].u_ram.u_macro.memory[word];
    endcase
  endfunction

endmodule
