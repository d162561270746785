// Sign buffer memory BIST

module ess_sign_bist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [4:0]   control_scan_in,
  output logic [4:0]   control_scan_out,
  input  logic         start,
  output logic         busy,
  output logic [2:0]   done,
  output logic [2:0]   fail,
  output logic         active,
  output logic         write_en,
  output logic         read_en,
  output logic [5:0]   addr,
  output logic         data,
  input  logic [191:0] read_data
);

  // March C- elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  logic [2:0]  element_q;
  logic [5:0]  addr_q;
  logic        phase_q;
  logic        running_q;
  logic [2:0]  tail_q;
  logic [1:0]  check_q;
  logic [1:0]  expect_q;
  logic [2:0]  done_q;
  logic [2:0]  fail_q;
  logic [23:0] partial_q;

  logic        read_write;
  logic        down;
  logic        read_bit;
  logic        step;
  logic        last_addr;
  logic [23:0] partial;

  // decode the element
  assign read_write = (element_q != 3'd0) & (element_q != 3'd5);
  assign down = (element_q == 3'd3) | (element_q == 3'd4);
  assign read_bit = (element_q == 3'd2) | (element_q == 3'd4);
  assign data = (element_q == 3'd1) | (element_q == 3'd3);
  assign step = ~read_write | phase_q;
  assign last_addr = down ? (addr_q == 6'd0) : (addr_q == 6'd63);

  // drive the macros
  assign active = running_q;
  assign write_en = running_q & (element_q == 3'd0 | (read_write & phase_q));
  assign read_en = running_q & (element_q == 3'd5 | (read_write & ~phase_q));
  assign addr = addr_q;

  // Compare eight bits at a time. The buffer registers the macro pins, so
  // read data comes two cycles after the request.
  always_comb
    for (int g = 0; g < 24; g++)
      partial[g] = check_q[1] & (|(read_data[8*g +: 8] ^ {8{expect_q[1]}}));

  // sequence the elements
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      element_q <= 3'd0;
      addr_q <= 6'd0;
      phase_q <= 1'b0;
      running_q <= 1'b0;
      tail_q <= 3'd0;
      check_q <= 2'd0;
      expect_q <= 2'd0;
      done_q <= 3'd0;
      fail_q <= 3'd0;
      partial_q <= 24'd0;
    end
    else if (scan_en) begin
      {element_q, phase_q, running_q, tail_q, check_q} <= {element_q[1:0], phase_q, running_q, tail_q, check_q, control_scan_in[0]};
      {addr_q, expect_q, partial_q[1:0]} <= {addr_q[4:0], expect_q, partial_q[1:0], control_scan_in[1]};
      {done_q, fail_q, partial_q[5:2]} <= {done_q[1:0], fail_q, partial_q[5:2], control_scan_in[2]};
      partial_q[14:6] <= {partial_q[13:6], control_scan_in[3]};
      partial_q[23:15] <= {partial_q[22:15], control_scan_in[4]};
    end
    else begin
      check_q <= {check_q[0], read_en};
      expect_q <= {expect_q[0], read_bit};
      partial_q <= partial;
      tail_q <= {tail_q[1:0], running_q & step & last_addr & (element_q == 3'd5)};
      if (start && !busy) begin
        element_q <= 3'd0;
        addr_q <= 6'd0;
        phase_q <= 1'b0;
        running_q <= 1'b1;
        done_q <= 3'd0;
        fail_q <= 3'd0;
      end
      else begin
        for (int j = 0; j < 3; j++)
          fail_q[j] <= fail_q[j] | (|partial_q[8*j +: 8]);
        if (tail_q[2])
          done_q <= 3'b111;
        if (running_q) begin
          phase_q <= read_write & ~phase_q;
          if (step && last_addr && element_q == 3'd5)
            running_q <= 1'b0;
          else if (step && last_addr) begin
            element_q <= element_q + 3'd1;
            addr_q <= (element_q == 3'd2 || element_q == 3'd3) ? 6'd63 : 6'd0;
          end
          else if (step)
            addr_q <= down ? addr_q - 6'd1 : addr_q + 6'd1;
        end
      end
    end

  assign control_scan_out = {partial_q[23], partial_q[14], done_q[2], addr_q[5], element_q[2]};
  assign busy = running_q | (|tail_q);
  assign done = done_q;
  assign fail = fail_q;
endmodule
