// Lane table port

module ess_lane_table_port
  import ess_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     scan_en,
  input  logic [LANE_CHAINS-1:0]                   scan_in,
  output logic [LANE_CHAINS-1:0]                   scan_out,

  // operations
  input  logic                                     tbl_req,
  input  logic [1:0]                               tbl_op,
  input  logic [2:0]                               tbl_slice,
  input  logic                                     tbl_table,
  input  logic [2:0]                               tbl_engine,
  input  logic                                     tbl_all,
  input  logic [7:0]                               tbl_addr,
  input  logic [SLICE_BITS-1:0]                    tbl_wdata,
  output logic                                     tbl_ack,
  output logic                                     tbl_err,
  output logic [SLICE_BITS-1:0]                    tbl_rdata,
  input  logic                                     blocked,

  // macro access
  input  logic [ENGINES-1:0][SLICE_BITS-1:0]       slices,
  output logic [ENGINES-1:0]                       count_ce,
  output logic [ENGINES-1:0]                       subseq_ce,
  output logic                                     we,
  output logic [SUBSEQ_ADDR_BITS-1:0]              addr,
  output logic                                     fetch_subseq,
  output logic [ENGINES-1:0]                       gather,
  output logic [COUNT_WORD_BITS-1:0]               staging
);

  localparam logic [1:0] OP_STAGE_WRITE = 2'd0;
  localparam logic [1:0] OP_STAGE_READ = 2'd1;
  localparam logic [1:0] OP_COMMIT = 2'd2;
  localparam logic [1:0] OP_FETCH = 2'd3;
  localparam int SLICES = COUNT_WORD_BITS / SLICE_BITS;

  typedef enum logic [2:0] {
    IDLE,
    ACCESS,
    CAPTURE,
    SELECT,
    GATHER
  } state_t;

  state_t                     state;
  logic                       pending;
  logic [1:0]                 op;
  logic [2:0]                 slice;
  logic                       table_subseq;
  logic [2:0]                 engine;
  logic                       all_engines;
  logic [SLICE_BITS-1:0]      wdata;
  logic [SLICE_BITS-1:0]      collected;

  logic                       refused;
  logic [ENGINES-1:0]         selected;
  logic [SLICE_BITS-1:0]      gathered;

  // Refuse while traffic or BIST may use the macros, or for a word or engine
  // that does not exist. An engine beyond those fitted is refused for a fetch,
  // and otherwise only without the all-engines bit.
  assign refused = blocked
                || (!table_subseq && addr >= SUBSEQ_ADDR_BITS'(COUNT_WORDS))
                || (32'(engine) >= ENGINES && (op == OP_FETCH || !all_engines));

  // address the engines
  always_comb
    for (int e = 0; e < ENGINES; e++)
      selected[e] = (all_engines && op == OP_COMMIT) || engine == 3'(e);

  assign count_ce = (state == ACCESS && !table_subseq) ? selected : '0;
  assign subseq_ce = (state == ACCESS && table_subseq) ? selected : '0;
  assign we = state == ACCESS && op == OP_COMMIT;
  assign fetch_subseq = (state == CAPTURE || state == SELECT || state == GATHER) && table_subseq;

  // Fetch slices the addressed engine's count read register, where a
  // subsequence word lands in the low 64 bits. The gather pulse starts the
  // engine's own slice select, and the other engines drive 0. The slices
  // cross the lane, so they are registered here before the staging register,
  // one cycle behind the engine.
  assign gather = (state == CAPTURE) ? selected : '0;

  always_comb begin
    gathered = '0;
    for (int e = 0; e < ENGINES; e++)
      gathered = gathered | slices[e];
  end

  // scan order, interleaved over the lane chains
  localparam int DATA_BITS = COUNT_WORD_BITS + 2 + 3 + 1 + 3 + 1 + 8 + 3 * SLICE_BITS;
  localparam int CONTROL_BITS = 6;

  logic [DATA_BITS-1:0]    data_chain;
  logic [CONTROL_BITS-1:0] control_chain;
  logic [LANE_CHAINS-1:0]  middle;

  assign data_chain = {staging, op, slice, table_subseq, engine, all_engines, addr, wdata, collected, tbl_rdata};
  assign control_chain = {pending, state, tbl_ack, tbl_err};

  always_comb
    for (int c = 0; c < LANE_CHAINS; c++) begin
      middle[c] = data_chain[c + LANE_CHAINS * ((DATA_BITS - 1 - c) / LANE_CHAINS)];
      scan_out[c] = (c < CONTROL_BITS) ? control_chain[c] : middle[c];
    end

  // request, staging register and read data
  always_ff @(posedge clk)
    if (scan_en)
      {staging, op, slice, table_subseq, engine, all_engines, addr, wdata, collected, tbl_rdata}
        <= {data_chain[DATA_BITS-LANE_CHAINS-1:0], scan_in};
    else begin
      if (tbl_req && state == IDLE && !pending) begin
        op <= tbl_op;
        slice <= tbl_slice;
        table_subseq <= tbl_table;
        engine <= tbl_engine;
        all_engines <= tbl_all;
        addr <= tbl_addr;
        wdata <= tbl_wdata;
      end
      collected <= gathered;
      if (state == SELECT)
        slice <= 3'd0;
      if (state == GATHER)
        slice <= slice + 3'd1;

      // Address the slices by constant selects. A part-select at a variable
      // offset becomes a shift in the netlist, and its bits beyond the word
      // read as unknown in simulation.
      for (int s = 0; s < SLICES; s++)
        if (slice == 3'(s)) begin
          if (pending && !refused && op == OP_STAGE_WRITE)
            staging[SLICE_BITS*s +: SLICE_BITS] <= wdata;
          if (state == GATHER && table_subseq && s >= SUBSEQ_WORD_BITS / SLICE_BITS)
            staging[SLICE_BITS*s +: SLICE_BITS] <= '0;
          else if (state == GATHER)
            staging[SLICE_BITS*s +: SLICE_BITS] <= collected;
          if (pending && !refused && op == OP_STAGE_READ)
            tbl_rdata <= staging[SLICE_BITS*s +: SLICE_BITS];
        end
    end

  // Take one operation at a time. A request that comes while one is in
  // progress is dropped, because the register port waits for tbl_ack.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pending <= 1'b0;
      state <= IDLE;
      tbl_ack <= 1'b0;
      tbl_err <= 1'b0;
    end else if (scan_en)
      {pending, state, tbl_ack, tbl_err} <= middle[CONTROL_BITS-1:0];
    else begin
      tbl_ack <= 1'b0;
      tbl_err <= 1'b0;
      case (state)
        IDLE: begin
          pending <= tbl_req && !pending;
          if (pending) begin
            if (refused || op == OP_STAGE_WRITE || op == OP_STAGE_READ) begin
              tbl_ack <= 1'b1;
              tbl_err <= refused;
            end else
              state <= ACCESS;
          end
        end
        ACCESS:
          if (we) begin
            tbl_ack <= 1'b1;
            state <= IDLE;
          end else
            state <= CAPTURE;
        CAPTURE:
          state <= SELECT;
        SELECT:
          state <= GATHER;
        GATHER:
          if (slice == 3'd7) begin
            tbl_ack <= 1'b1;
            state <= IDLE;
          end
        default:
          state <= IDLE;
      endcase
    end

endmodule
