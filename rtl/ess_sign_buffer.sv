// Sign bit alignment buffer

module ess_sign_buffer (
  input  logic         clk,
  input  logic         free_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   control_scan_in,
  output logic [1:0]   control_scan_out,
  input  logic         traffic_run,
  input  logic         data_enable,
  input  logic [191:0] write_data,
  output logic [191:0] read_data,
  input  logic         bist_active,
  input  logic         bist_write_en,
  input  logic         bist_read_en,
  input  logic [5:0]   bist_addr,
  input  logic         bist_data
);

  // The word written at one edge is read 24 edges later: written from the
  // second trunk stage, read one cycle ahead of the merge register.
  localparam logic [5:0] READ_OFFSET = 6'd40;

  logic [5:0]   pointer_q;
  logic [5:0]   write_addr_q;
  logic [5:0]   read_addr_q;
  logic         write_en_q;
  logic         read_en_q;
  logic         bist_active_q;
  logic         bist_data_q;
  logic         data_enable_q;
  logic [191:0] ram_data;

  // Drive every address and enable pin of the macros from a register of its
  // own, apart from the pointer arithmetic, so BIST requests reach the pins
  // one cycle late. Both addresses are rebuilt from the pointer each cycle,
  // so the distance holds again right after BIST.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pointer_q <= 6'd0;
      write_addr_q <= 6'd0;
      read_addr_q <= READ_OFFSET;
      write_en_q <= 1'b0;
      read_en_q <= 1'b0;
      bist_active_q <= 1'b0;
      bist_data_q <= 1'b0;
    end
    else if (scan_en) begin
      {pointer_q[5:3], write_addr_q, write_en_q, bist_active_q} <= {pointer_q[4:3], write_addr_q, write_en_q, bist_active_q, data_enable_q};
      {pointer_q[2:0], read_addr_q, read_en_q, bist_data_q} <= {pointer_q[1:0], read_addr_q, read_en_q, bist_data_q, control_scan_in[1]};
    end
    else if (bist_active) begin
      pointer_q <= pointer_q + 6'd1;
      write_addr_q <= bist_addr;
      read_addr_q <= bist_addr;
      write_en_q <= bist_write_en;
      read_en_q <= bist_read_en;
      bist_active_q <= 1'b1;
      bist_data_q <= bist_data;
    end
    else begin
      pointer_q <= pointer_q + 6'd1;
      write_addr_q <= pointer_q + 6'd1;
      read_addr_q <= pointer_q + READ_OFFSET + 6'd1;
      write_en_q <= traffic_run;
      read_en_q <= traffic_run;
      bist_active_q <= 1'b0;
      bist_data_q <= 1'b0;
    end

  assign control_scan_out = {pointer_q[2], pointer_q[5]};

  // Register the gate's enable on the free clock, so that the write data
  // stand still while the macros' clock is stopped
  always_ff @(posedge free_clk or negedge rst_n)
    if (!rst_n)
      data_enable_q <= 1'b0;
    else if (scan_en)
      data_enable_q <= control_scan_in[0];
    else
      data_enable_q <= data_enable;

  // select the BIST background or the signs
  assign ram_data = (bist_active_q ? {192{bist_data_q}} : write_data) & {192{data_enable_q}};

  // three macros of 64 signs
  for (genvar j = 0; j < 3; j++) begin : g_ram
    ess_sign_ram u_ram (
      .clk        (clk),
      .write_en   (write_en_q),
      .write_addr (write_addr_q),
      .write_data (ram_data[64*j +: 64]),
      .read_en    (read_en_q),
      .read_addr  (read_addr_q),
      .read_data  (read_data[64*j +: 64])
    );
  end
endmodule
