// Sequence assembler, one engine

module ess_assembler
  import ess_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    scan_in,
  output logic                    scan_out,

  input  logic                    last_reading,
  input  logic                    field_valid,
  input  logic [2:0]              field_segment,
  input  logic [SEGMENT_BITS-1:0] field,
  output logic [SEGMENT_BITS-1:0] amp
);

  // Segment m stays 12 - 2m cycles in its slot and jobs come at least 5
  // cycles apart, so segment m needs ceil((12 - 2m) / 5) slots: 3, 2, 2, 2
  // and 1. A slot may be read and rewritten at the same edge.
  logic [2:0][SEGMENT_BITS-1:0] slots0;
  logic [1:0][SEGMENT_BITS-1:0] slots1;
  logic [1:0][SEGMENT_BITS-1:0] slots2;
  logic [1:0][SEGMENT_BITS-1:0] slots3;
  logic [SEGMENT_BITS-1:0]      slot4;

  logic [1:0]          write0;
  logic                write1;
  logic                write2;
  logic                write3;
  logic [1:0]          read0;
  logic                read1;
  logic                read2;
  logic                read3;
  logic [SEGMENTS-1:0] emit;

  logic [SEGMENTS-1:0]     store;
  logic [SEGMENT_BITS-1:0] oldest0;
  logic [SEGMENT_BITS-1:0] selected;

  // decode the arriving segment
  always_comb
    for (int m = 0; m < SEGMENTS; m++)
      store[m] = field_valid && field_segment == 3'(m);

  // pick the segment due in the output register
  always_comb
    case (read0)
      2'd0: oldest0 = slots0[0];
      2'd1: oldest0 = slots0[1];
      default: oldest0 = slots0[2];
    endcase

  always_comb begin
    selected = '0;
    if (emit[0])
      selected = selected | oldest0;
    if (emit[1])
      selected = selected | slots1[read1];
    if (emit[2])
      selected = selected | slots2[read2];
    if (emit[3])
      selected = selected | slots3[read3];
    if (emit[4])
      selected = selected | slot4;
  end

  // scan order
  localparam int DATA_BITS = 10 * SEGMENT_BITS + SEGMENT_BITS;
  localparam int CONTROL_BITS = 2 + 3 + 2 + 3 + SEGMENTS;

  logic [DATA_BITS-1:0]    data_chain;
  logic [CONTROL_BITS-1:0] control_chain;

  assign data_chain = {slots0, slots1, slots2, slots3, slot4, amp};
  assign control_chain = {write0, write1, write2, write3, read0, read1, read2, read3, emit};
  assign scan_out = control_chain[CONTROL_BITS-1];

  // segment slots and the assembler register
  always_ff @(posedge clk)
    if (scan_en)
      {slots0, slots1, slots2, slots3, slot4, amp} <= {data_chain[DATA_BITS-2:0], scan_in};
    else begin
      if (store[0])
        slots0[write0] <= field;
      if (store[1])
        slots1[write1] <= field;
      if (store[2])
        slots2[write2] <= field;
      if (store[3])
        slots3[write3] <= field;
      if (store[4])
        slot4 <= field;
      amp <= selected;
    end

  // Segment 4's read starts the output sequence, segment 0 first in the
  // cycle after its field is selected.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write0 <= 2'd0;
      write1 <= 1'b0;
      write2 <= 1'b0;
      write3 <= 1'b0;
      read0 <= 2'd0;
      read1 <= 1'b0;
      read2 <= 1'b0;
      read3 <= 1'b0;
      emit <= '0;
    end else if (scan_en)
      {write0, write1, write2, write3, read0, read1, read2, read3, emit}
        <= {control_chain[CONTROL_BITS-2:0], data_chain[DATA_BITS-1]};
    else begin
      if (store[0])
        write0 <= (write0 == 2'd2) ? 2'd0 : write0 + 2'd1;
      if (store[1])
        write1 <= !write1;
      if (store[2])
        write2 <= !write2;
      if (store[3])
        write3 <= !write3;
      if (emit[0])
        read0 <= (read0 == 2'd2) ? 2'd0 : read0 + 2'd1;
      if (emit[1])
        read1 <= !read1;
      if (emit[2])
        read2 <= !read2;
      if (emit[3])
        read3 <= !read3;
      emit <= {emit[SEGMENTS-2:0], last_reading};
    end

endmodule
