// Register port, cfg_clk side

module ess_reg_cfg (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic [4:0]  scan_in,
  output logic [4:0]  scan_out,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_err,

  output logic        req,
  output logic        we,
  output logic [7:0]  addr,
  output logic [31:0] wdata,
  input  logic        core_ack,
  input  logic        core_active,
  input  logic        core_lost,
  input  logic        core_err,
  input  logic [31:0] core_rdata
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] REQ  = 2'd1;
  localparam logic [1:0] DONE = 2'd2;

  logic [1:0] state;
  logic [2:0] wait_count;
  logic       ack_sync;
  logic       active_sync;
  logic       lost_sync;
  logic       ack_scan_out;
  logic       active_scan_out;
  logic       lost_scan_out;
  logic       lost;
  logic       accept;
  logic       refuse;
  logic       core_reset_seen;
  logic [31:0] answer;

  // Synchronize the core's handshake; start as if the core were still busy
  ess_sync #(.RESET_VALUE(1'b1)) u_ack_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in[0]),
    .scan_out (ack_scan_out),
    .d        (core_ack),
    .q        (ack_sync)
  );

  ess_sync #(.RESET_VALUE(1'b1)) u_active_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (ack_scan_out),
    .scan_out (active_scan_out),
    .d        (core_active),
    .q        (active_sync)
  );

  // The core holds core_lost from any core reset, however short, until it sees the request low,
  // so a request that the reset cut off is never left waiting
  ess_sync #(.RESET_VALUE(1'b1)) u_lost_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (active_scan_out),
    .scan_out (lost_scan_out),
    .d        (core_lost),
    .q        (lost_sync)
  );

  // Flag a core reset at once, however short, from the edge that takes a request. The flag is
  // read only at the answer, two or more cycles after that edge, so a release at the edge
  // itself settles before it is read, and either value is an allowed outcome.
  always_ff @(posedge clk or negedge core_rst_n)
    if (!core_rst_n)
      core_reset_seen <= 1'b1;
    else if (scan_en)
      core_reset_seen <= lost_scan_out;
    else if (accept)
      core_reset_seen <= 1'b0;

  assign accept = state == IDLE && reg_req && !lost_sync && !ack_sync && !active_sync;
  assign refuse = state == IDLE && reg_req && lost_sync && wait_count == 3'd7;

  // Ignore the first two cycles of a request, whose lost samples were taken before it was raised
  assign lost = state == REQ && lost_sync && wait_count == 3'd2;

  // Run the handshake. A request seen while the core is in reset waits a few cycles for the
  // release and is refused if the core stays in reset.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= 3'd0;
      req <= 1'b0;
    end
    else if (scan_en) begin
      {state, wait_count, req} <= {state[0], wait_count, req, we};
    end
    else begin
      case (state)
        IDLE:
          if (accept) begin
            state <= REQ;
            req <= 1'b1;
          end
          else if (refuse)
            state <= DONE;
        REQ:
          if (lost || ack_sync) begin
            state <= DONE;
            req <= 1'b0;
          end
        default:
          if (!reg_req)
            state <= IDLE;
      endcase

      if (state == IDLE && reg_req && lost_sync && wait_count != 3'd7)
        wait_count <= wait_count + 3'd1;
      else if (state == REQ && wait_count != 3'd2)
        wait_count <= wait_count + 3'd1;
      else if (state != REQ)
        wait_count <= 3'd0;
    end

  // Capture the access with the request. These flops have no reset, because the core side may
  // still read them after a cfg_rst_n.
  always_ff @(posedge clk)
    if (scan_en) begin
      {we, addr} <= {addr, core_reset_seen};
      wdata[31:16] <= {wdata[30:16], scan_in[1]};
      wdata[15:0] <= {wdata[14:0], scan_in[4]};
    end
    else if (accept) begin
      we <= reg_we;
      addr <= reg_addr;
      wdata <= reg_wdata;
    end

  // Return the answer. A core reset since the request was taken turns it into an error, and
  // the read data are masked by reg_err at the port, so that a reset at the answer's own edge
  // gives either whole answer.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_err <= 1'b0;
      answer <= 32'd0;
    end
    else if (scan_en) begin
      {reg_ack, reg_err, answer[31:16]} <= {reg_err, answer[31:16], scan_in[2]};
      answer[15:0] <= {answer[14:0], scan_in[3]};
    end
    else if (refuse || lost) begin
      reg_ack <= 1'b1;
      reg_err <= 1'b1;
      answer <= 32'd0;
    end
    else if (state == REQ && ack_sync) begin
      reg_ack <= 1'b1;
      reg_err <= core_err || core_reset_seen;
      answer <= core_err ? 32'd0 : core_rdata;
    end
    else if (state == DONE && !reg_req) begin
      reg_ack <= 1'b0;
      reg_err <= 1'b0;
      answer <= 32'd0;
    end

  assign reg_rdata = reg_err ? 32'd0 : answer;

  assign scan_out = {wdata[15], answer[15], reg_ack, wdata[31], state[1]};

endmodule
