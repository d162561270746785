// Register port, clk_core side, and register file

module ess_reg_core
  import ess_pkg::ENGINES;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [12:0]  scan_in,
  output logic [12:0]  scan_out,

  input  logic         req,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [31:0]  wdata,
  output logic         core_ack,
  output logic         core_active,
  output logic         core_lost,
  output logic         core_err,
  output logic [31:0]  core_rdata,

  output logic         mode_shaped,
  output logic         power_on,
  output logic         tbl_open,
  output logic         bist_refused,
  input  logic         mode_active,
  input  logic         draining,
  input  logic         framing_event,
  input  logic         drop_event,
  input  logic [3:0]   power_state,
  input  logic         lanes_on,
  input  logic         lanes_ready,
  input  logic         supply_lost,
  input  logic         ramp_timeout,
  input  logic         discharge_timeout,
  output logic         fault_block,
  output logic [7:0]   ramp_limit,
  output logic [7:0]   discharge_limit,

  output logic         reg_exec,
  output logic         bist_start,
  output logic [4:0]   bist_mask,
  input  logic         bist_busy,
  input  logic         bist_owner_reg,
  input  logic         bist_owner_tap,
  input  logic         bist_reg_refused,
  input  logic         bist_refused_event,
  input  logic [2:0]   sign_done,
  input  logic [2:0]   sign_fail,
  input  logic [63:0]  lane_done,
  input  logic [63:0]  lane_fail,
  input  logic [3:0]   lane_aborted,

  output logic [3:0]   tbl_req,
  output logic [1:0]   tbl_op,
  output logic [2:0]   tbl_slice,
  output logic         tbl_table,
  output logic [2:0]   tbl_engine,
  output logic         tbl_all,
  output logic [7:0]   tbl_addr,
  output logic [31:0]  tbl_wdata,
  input  logic [3:0]   tbl_ack,
  input  logic [3:0]   tbl_err,
  input  logic [127:0] tbl_rdata,
  input  logic [31:0]  tbl_bound_err,
  input  logic [31:0]  tbl_parity_err
);

  localparam logic [31:0] ID = 32'h4553_5301;

  // done and fail bits of the fitted engines' macros in BIST_LANEk
  localparam logic [7:0]  ENGINE_MASK = 8'((1 << ENGINES) - 1);
  localparam logic [31:0] FITTED = {4{ENGINE_MASK}};

  // Time-outs after rst_n: RAMP 180 units of 2^14 cycles (2.0 ms), DISCHARGE 255 units of
  // 2^16 cycles (11.3 ms)
  localparam logic [7:0] RAMP_LIMIT_RESET = 8'd180;
  localparam logic [7:0] DISCHARGE_LIMIT_RESET = 8'd255;

  localparam logic [2:0] WAIT_LOW   = 3'd0;
  localparam logic [2:0] IDLE       = 3'd1;
  localparam logic [2:0] EXEC       = 3'd2;
  localparam logic [2:0] BIST_WAIT  = 3'd3;
  localparam logic [2:0] TABLE_WAIT = 3'd4;
  localparam logic [2:0] ACK        = 3'd5;

  localparam logic [1:0] OP_STAGE_WRITE = 2'd0;
  localparam logic [1:0] OP_STAGE_READ  = 2'd1;
  localparam logic [1:0] OP_COMMIT      = 2'd2;
  localparam logic [1:0] OP_FETCH       = 2'd3;

  logic        req_sync;
  logic        sync_scan_out;
  logic [2:0]  state;
  logic [3:0]  pending;
  logic        table_err;
  logic        commit_after;
  logic        step_after;
  logic        table_read;

  logic        sel_id;
  logic        sel_mode;
  logic        sel_power;
  logic        sel_status;
  logic        sel_drops;
  logic        sel_bound;
  logic        sel_parity;
  logic        sel_bist_ctrl;
  logic        sel_bist_sign;
  logic        sel_bist_lane;
  logic        sel_tbl_ctrl;
  logic        sel_tbl_addr;
  logic        sel_tbl_cmd;
  logic        sel_tbl_data;
  logic        cmd_commit;
  logic        cmd_fetch;
  logic        write;

  logic [4:0]  status;
  logic [15:0] drops;
  logic [16:0] window_addr;
  logic [31:0] bound_err;
  logic [31:0] parity_err;

  logic        exec;
  logic        table_access;
  logic        traffic_stopped;
  logic        word_bad;
  logic        engine_bad;
  logic        refuse_unlisted;
  logic        refuse_mode;
  logic        refuse_power;
  logic        refuse_open;
  logic        refuse_table;
  logic        refuse;
  logic        write_ok;
  logic        write_mode;
  logic        write_power;
  logic        write_open;
  logic [3:0]  addressed_lanes;
  logic [3:0]  named_lane;
  logic [31:0] read_data;
  logic [31:0] lane_status;
  logic        table_done;
  logic        table_abort;
  logic        lane_fault;
  logic [3:0]  table_ack;
  logic [3:0]  table_nack;
  logic [31:0] table_rdata;

  // Synchronize the request. Start high and wait for it to go low after a reset, so that a request
  // held across the reset is not replayed; core_lost tells the cfg_clk side meanwhile.
  ess_sync #(.RESET_VALUE(1'b1)) u_req_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in[0]),
    .scan_out (sync_scan_out),
    .d        (req),
    .q        (req_sync)
  );

  // Decode the address once the synchronized request is seen, when address and data have
  // been stable for at least one cycle
  always_ff @(posedge clk)
    if (scan_en)
      {sel_id, sel_mode, sel_power, sel_status, sel_drops, sel_bound, sel_parity, sel_bist_ctrl,
       sel_bist_sign, sel_bist_lane, sel_tbl_ctrl, sel_tbl_addr, sel_tbl_cmd, sel_tbl_data,
       cmd_commit, cmd_fetch, write} <=
        {sel_mode, sel_power, sel_status, sel_drops, sel_bound, sel_parity, sel_bist_ctrl,
         sel_bist_sign, sel_bist_lane, sel_tbl_ctrl, sel_tbl_addr, sel_tbl_cmd, sel_tbl_data,
         cmd_commit, cmd_fetch, write, scan_in[3]};
    else if (state == IDLE && req_sync) begin
      sel_id <= addr == 8'h00;
      sel_mode <= addr == 8'h01;
      sel_power <= addr == 8'h02;
      sel_status <= addr == 8'h03;
      sel_drops <= addr == 8'h04;
      sel_bound <= addr == 8'h05;
      sel_parity <= addr == 8'h06;
      sel_bist_ctrl <= addr == 8'h08;
      sel_bist_sign <= addr == 8'h09;
      sel_bist_lane <= addr[7:2] == 6'b0000_11;
      sel_tbl_ctrl <= addr == 8'h10;
      sel_tbl_addr <= addr == 8'h11;
      sel_tbl_cmd <= addr == 8'h12;
      sel_tbl_data <= addr[7:3] == 5'b0001_1;
      cmd_commit <= wdata == 32'd1;
      cmd_fetch <= wdata == 32'd2;
      write <= we;
    end

  // Apply the refusal rules
  assign exec = state == EXEC;
  assign table_access = sel_tbl_cmd || sel_tbl_data;
  assign traffic_stopped = !mode_shaped && !mode_active && !draining;
  assign word_bad = !window_addr[8] && window_addr[7:6] != 2'd0;
  assign engine_bad = {1'b0, window_addr[11:9]} >= 4'(ENGINES)
                      && (!window_addr[12] || (sel_tbl_cmd && cmd_fetch));

  assign refuse_unlisted = !write
                           && !(sel_id || sel_mode || sel_power || sel_status || sel_drops
                                || sel_bound || sel_parity || sel_bist_ctrl || sel_bist_sign
                                || sel_bist_lane || sel_tbl_ctrl || sel_tbl_addr || sel_tbl_cmd
                                || sel_tbl_data);
  assign refuse_mode = bist_busy || (wdata[0] && !(lanes_ready && !tbl_open));
  assign refuse_power = bist_busy || tbl_open || (!wdata[0] && !traffic_stopped);
  assign refuse_open = wdata[0] && !(traffic_stopped && lanes_ready && !bist_busy);
  assign refuse_table = !tbl_open || !lanes_ready || bist_busy || word_bad || engine_bad
                        || (sel_tbl_cmd && write && !cmd_commit && !cmd_fetch);
  assign refuse = refuse_unlisted
                  || (sel_mode && write && refuse_mode)
                  || (sel_power && write && refuse_power)
                  || (sel_tbl_ctrl && write && refuse_open)
                  || (table_access && refuse_table);

  // Enable each write by its own rule only
  assign write_ok = exec && write;
  assign write_mode = write_ok && sel_mode && !refuse_mode;
  assign write_power = write_ok && sel_power && !refuse_power;
  assign write_open = write_ok && sel_tbl_ctrl && !refuse_open;

  assign reg_exec = exec;
  assign bist_start = write_ok && sel_bist_ctrl;
  assign bist_mask = wdata[4:0];

  // Select the read data
  // A lane BIST ended by a supply loss reads the done and fail bits of every fitted macro set
  always_comb
    case (addr[1:0])
      2'd0:    lane_status = {lane_fail[15:0], lane_done[15:0]} | (FITTED & {32{lane_aborted[0]}});
      2'd1:    lane_status = {lane_fail[31:16], lane_done[31:16]} | (FITTED & {32{lane_aborted[1]}});
      2'd2:    lane_status = {lane_fail[47:32], lane_done[47:32]} | (FITTED & {32{lane_aborted[2]}});
      default: lane_status = {lane_fail[63:48], lane_done[63:48]} | (FITTED & {32{lane_aborted[3]}});
    endcase

  always_comb begin
    read_data = 32'd0;
    if (sel_id)
      read_data = ID;
    if (sel_mode)
      read_data = {29'd0, draining, mode_active, mode_shaped};
    if (sel_power)
      read_data = {discharge_limit, ramp_limit, 7'd0, lanes_on, power_state, 3'd0, power_on};
    if (sel_status)
      read_data = {27'd0, status};
    if (sel_drops)
      read_data = {16'd0, drops};
    if (sel_bound)
      read_data = bound_err;
    if (sel_parity)
      read_data = parity_err;
    if (sel_bist_ctrl)
      read_data = {29'd0, bist_owner_tap, bist_owner_reg, bist_busy};
    if (sel_bist_sign)
      read_data = {21'd0, sign_fail, 5'd0, sign_done};
    if (sel_bist_lane)
      read_data = lane_status;
    if (sel_tbl_ctrl)
      read_data = {31'd0, tbl_open};
    if (sel_tbl_addr)
      read_data = {15'd0, window_addr};
  end

  // Pick the lanes of a table operation
  always_comb begin
    named_lane = 4'd0;
    named_lane[window_addr[14:13]] = 1'b1;
  end

  assign addressed_lanes = window_addr[15] ? 4'hF : named_lane;

  // Register the lanes' answers, which come from across the die
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      table_ack <= 4'd0;
      table_nack <= 4'd0;
    end
    else if (scan_en)
      {table_ack, table_nack} <= {table_ack[2:0], table_nack, sel_id};
    else begin
      table_ack <= tbl_ack & pending;
      table_nack <= tbl_ack & tbl_err & pending;
    end

  always_ff @(posedge clk)
    if (scan_en) begin
      table_rdata[31:16] <= {table_rdata[30:16], scan_in[8]};
      table_rdata[15:0] <= {table_rdata[14:0], scan_in[9]};
    end
    else
      table_rdata <= tbl_rdata[32*window_addr[14:13] +: 32];

  // A table access waits for the lanes only while they are ready; otherwise it ends with reg_err
  assign table_abort = state == TABLE_WAIT && !lanes_ready;
  assign table_done = state == TABLE_WAIT && lanes_ready && pending == 4'd0;

  // Step the access
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state <= WAIT_LOW;
      core_ack <= 1'b0;
      core_active <= 1'b1;
      core_lost <= 1'b1;
      pending <= 4'd0;
      table_err <= 1'b0;
      commit_after <= 1'b0;
      step_after <= 1'b0;
      table_read <= 1'b0;
    end
    else if (scan_en) begin
      {state, core_ack, core_active, core_lost, pending, table_err, commit_after, step_after,
       table_read} <=
        {state[1:0], core_ack, core_active, core_lost, pending, table_err, commit_after, step_after,
         table_read, sync_scan_out};
    end
    else begin
      case (state)
        WAIT_LOW:
          if (!req_sync) begin
            state <= IDLE;
            core_active <= 1'b0;
            core_lost <= 1'b0;
          end
        IDLE:
          if (req_sync) begin
            state <= EXEC;
            core_active <= 1'b1;
          end
        EXEC:
          if (refuse) begin
            state <= ACK;
            core_ack <= 1'b1;
          end
          else if (sel_bist_ctrl && write)
            state <= BIST_WAIT;
          else if (table_access && (!sel_tbl_cmd || write)) begin
            state <= TABLE_WAIT;
            pending <= (sel_tbl_data && write) || (sel_tbl_cmd && cmd_commit) ? addressed_lanes
                                                                               : named_lane;
            table_err <= 1'b0;
            commit_after <= sel_tbl_data && write && window_addr[16]
                            && addr[2:0] == (window_addr[8] ? 3'd1 : 3'd7);
            step_after <= 1'b0;
            table_read <= sel_tbl_data && !write;
          end
          else begin
            state <= ACK;
            core_ack <= 1'b1;
          end
        BIST_WAIT: begin
          state <= ACK;
          core_ack <= 1'b1;
        end
        TABLE_WAIT:
          if (table_abort) begin
            state <= ACK;
            core_ack <= 1'b1;
            pending <= 4'd0;
            commit_after <= 1'b0;
            step_after <= 1'b0;
          end
          else if (table_done) begin
            if (commit_after && !table_err) begin
              pending <= addressed_lanes;
              commit_after <= 1'b0;
              step_after <= 1'b1;
            end
            else begin
              state <= ACK;
              core_ack <= 1'b1;
            end
          end
          else begin
            pending <= pending & ~table_ack;
            table_err <= table_err || table_nack != 4'd0;
          end
        ACK:
          if (!req_sync) begin
            state <= IDLE;
            core_ack <= 1'b0;
            core_active <= 1'b0;
          end
        default:
          state <= WAIT_LOW;
      endcase
    end

  // Return the answer, 0 for writes and refusals. It has no reset, because a core reset must not
  // change an answer whose acknowledge is still crossing to cfg_clk.
  always_ff @(posedge clk)
    if (scan_en) begin
      {core_err, core_rdata[31:16]} <= {core_rdata[31:16], scan_in[1]};
      core_rdata[15:0] <= {core_rdata[14:0], scan_in[2]};
    end
    else if (exec) begin
      core_err <= refuse;
      core_rdata <= write ? 32'd0 : read_data;
    end
    else if (state == BIST_WAIT)
      core_err <= bist_reg_refused;
    else if (table_abort) begin
      core_err <= 1'b1;
      core_rdata <= 32'd0;
    end
    else if (state == TABLE_WAIT && table_read && table_ack != 4'd0)
      core_rdata <= table_rdata;
    else if (table_done && !(commit_after && !table_err)) begin
      core_err <= table_err;
      if (table_err)
        core_rdata <= 32'd0;
    end

  // Drive the lanes' table ports
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      tbl_req <= 4'd0;
    else if (scan_en)
      tbl_req <= {tbl_req[2:0], scan_in[10]};
    else if (exec && !refuse && table_access && (!sel_tbl_cmd || write))
      tbl_req <= (sel_tbl_data && write) || (sel_tbl_cmd && cmd_commit) ? addressed_lanes
                                                                         : named_lane;
    else if (table_done && commit_after && !table_err)
      tbl_req <= addressed_lanes;
    else
      tbl_req <= 4'd0;

  always_ff @(posedge clk)
    if (scan_en) begin
      {tbl_op, tbl_slice, tbl_table, tbl_engine, tbl_all, tbl_addr} <=
        {tbl_op[0], tbl_slice, tbl_table, tbl_engine, tbl_all, tbl_addr, tbl_req[3]};
      tbl_wdata[31:16] <= {tbl_wdata[30:16], scan_in[11]};
      tbl_wdata[15:0] <= {tbl_wdata[14:0], scan_in[12]};
    end
    else if (exec) begin
      if (sel_tbl_data)
        tbl_op <= write ? OP_STAGE_WRITE : OP_STAGE_READ;
      else
        tbl_op <= cmd_fetch ? OP_FETCH : OP_COMMIT;
      tbl_slice <= addr[2:0];
      tbl_table <= window_addr[8];
      tbl_engine <= window_addr[11:9];
      tbl_all <= window_addr[12];
      tbl_addr <= window_addr[7:0];
      tbl_wdata <= wdata;
    end
    else if (table_done && commit_after)
      tbl_op <= OP_COMMIT;

  // Hold the control registers and the sticky status
  assign lane_fault = supply_lost || ramp_timeout;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      mode_shaped <= 1'b0;
      power_on <= 1'b0;
      tbl_open <= 1'b0;
      status <= 5'd0;
      ramp_limit <= RAMP_LIMIT_RESET;
      discharge_limit <= DISCHARGE_LIMIT_RESET;
      drops <= 16'd0;
    end
    else if (scan_en)
      {mode_shaped, power_on, tbl_open, status, ramp_limit, discharge_limit, drops} <=
        {power_on, tbl_open, status, ramp_limit, discharge_limit, drops, scan_in[4]};
    else begin
      // Shaped mode and the table window end while the lanes are not ready
      if (!lanes_ready)
        mode_shaped <= 1'b0;
      else if (write_mode)
        mode_shaped <= wdata[0];
      if (lane_fault)
        power_on <= 1'b0;
      else if (write_power)
        power_on <= wdata[0];
      if (write_power) begin
        ramp_limit <= wdata[23:16];
        discharge_limit <= wdata[31:24];
      end
      if (!lanes_ready)
        tbl_open <= 1'b0;
      else if (write_open)
        tbl_open <= wdata[0];

      status[0] <= framing_event || (status[0] && !(write_ok && sel_status && wdata[0]));
      status[1] <= bist_refused_event || (status[1] && !(write_ok && sel_status && wdata[1]));
      status[2] <= supply_lost || (status[2] && !(write_ok && sel_status && wdata[2]));
      status[3] <= ramp_timeout || (status[3] && !(write_ok && sel_status && wdata[3]));
      status[4] <= discharge_timeout || (status[4] && !(write_ok && sel_status && wdata[4]));

      if (write_ok && sel_drops)
        drops <= {15'd0, drop_event};
      else if (drop_event && drops != 16'hFFFF)
        drops <= drops + 16'd1;
    end

  assign bist_refused = status[1];

  // A supply loss or a RAMP time-out keeps the sequencer in OFF until software clears its bit
  assign fault_block = status[2] || status[3];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      window_addr <= 17'd0;
    else if (scan_en)
      window_addr <= {window_addr[15:0], scan_in[5]};
    else if (write_ok && sel_tbl_addr)
      window_addr <= wdata[16:0];
    else if (table_done && step_after && !table_err)
      window_addr[7:0] <= window_addr[7:0] + 8'd1;

  // Keep each engine's table errors until cleared; a new event wins over the clear
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      bound_err <= 32'd0;
      parity_err <= 32'd0;
    end
    else if (scan_en) begin
      bound_err[15:0] <= {bound_err[14:0], scan_in[6]};
      bound_err[31:16] <= {bound_err[30:16], scan_in[7]};
      parity_err[15:0] <= {parity_err[14:0], table_rdata[31]};
      parity_err[31:16] <= {parity_err[30:16], table_rdata[15]};
    end
    else begin
      bound_err <= tbl_bound_err | (bound_err & ~(write_ok && sel_bound ? wdata : 32'd0));
      parity_err <= tbl_parity_err | (parity_err & ~(write_ok && sel_parity ? wdata : 32'd0));
    end

  assign scan_out = {tbl_wdata[15], tbl_wdata[31], tbl_op[1], parity_err[31], parity_err[15],
                     bound_err[31], bound_err[15], window_addr[16], mode_shaped, table_ack[3],
                     core_rdata[15], core_err, state[2]};

endmodule
