// Scan shift through the lane's chains

module scan_lane_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 4000;
  localparam int MARGIN = 64;
  localparam int MAX_CYCLES = 2 * MAX_LENGTH + MARGIN;

  logic          clk_core = 1'b0;
  logic          lane_rst_n = 1'b1;
  logic          test_mode = 1'b1;
  logic          scan_en = 1'b1;
  logic          idx_valid = 1'b0;
  logic [383:0]  idx_data = '0;
  logic          idx_run = 1'b0;
  logic [95:0]   amp_data;
  logic          tbl_req = 1'b0;
  logic [1:0]    tbl_op = '0;
  logic [2:0]    tbl_slice = '0;
  logic          tbl_table = 1'b0;
  logic [2:0]    tbl_engine = '0;
  logic          tbl_all = 1'b0;
  logic [7:0]    tbl_addr = '0;
  logic [31:0]   tbl_wdata = '0;
  logic          tbl_ack;
  logic          tbl_err;
  logic [31:0]   tbl_rdata;
  logic [7:0]    tbl_bound_err;
  logic [7:0]    tbl_parity_err;
  logic          bist_start = 1'b0;
  logic          bist_busy;
  logic [15:0]   bist_done;
  logic [15:0]   bist_fail;
  logic [7:0]    scan_in = '0;
  logic [7:0]    scan_out;

  ess_lane dut (.*);

  logic [CHAINS-1:0] pattern [MAX_CYCLES];
  int                length [CHAINS];
  int                expected [CHAINS];
  int                errors = 0;
  int                cycle = 0;
  int                end_cycle = MAX_CYCLES;
  int                longest = 0;
  int                total = 0;
  bit                all_found;
  int                seed = 1;
  string             list_file;

  task automatic fail(string text);
    errors++;
    if (errors <= 20)
      $display("scan-lane: ERROR %s", text);
  endtask

  // Read the expected lengths of one level from the list, "level chain length" a line
  task automatic read_lengths(string file_name, string level);
    int    file;
    int    chain;
    int    value;
    string line;
    string name;

    foreach (expected[chain_index])
      expected[chain_index] = -1;
    file = $fopen(file_name, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", file_name));
      return;
    end
    while ($fgets(line, file) > 0)
      if (line.len() > 0 && line[0] != "#" && $sscanf(line, "%s %d %d", name, chain, value) == 3 &&
          name == level && chain >= 0 && chain < CHAINS)
        expected[chain] = value;
    $fclose(file);
    foreach (expected[chain_index])
      if (expected[chain_index] < 0)
        fail($sformatf("%s lists no length for %s chain %0d", file_name, level, chain_index));
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++)
      length[chain] = -1;
    for (int c = 0; c < MAX_CYCLES; c++)
      pattern[c] = CHAINS'($urandom());
    if ($value$plusargs("lengths=%s", list_file))
      read_lengths(list_file, "lane");

    #20;
    $display("scan-lane: shifting a random pattern (seed %0d) into %0d chains", seed, CHAINS);

    // Shift one bit a clock cycle; scan_out follows the falling edge through the lockup latches
    while (cycle < end_cycle) begin
      clk_core = 1'b0;
      #2;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] < 0 && !$isunknown(scan_out[chain]))
          length[chain] = cycle;
        if (length[chain] >= 0 && scan_out[chain] !== pattern[cycle - length[chain]][chain])
          fail($sformatf("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                         scan_out[chain], pattern[cycle - length[chain]][chain]));
      end
      scan_in = pattern[cycle];
      #3;
      clk_core = 1'b1;
      #5;
      cycle++;

      // Shift until every chain has shown its first bit, then one more length and a margin
      if (end_cycle == MAX_CYCLES) begin
        all_found = 1'b1;
        for (int chain = 0; chain < CHAINS; chain++)
          all_found &= length[chain] >= 0;
        if (all_found) begin
          for (int chain = 0; chain < CHAINS; chain++)
            longest = length[chain] > longest ? length[chain] : longest;
          end_cycle = cycle + longest + MARGIN;
          $display("scan-lane: every chain passed its first bit after %0d cycles", cycle);
        end
        else if (cycle == MAX_LENGTH) begin
          end_cycle = cycle;
          for (int chain = 0; chain < CHAINS; chain++)
            if (length[chain] < 0)
              fail($sformatf("chain %0d gave no known bit in %0d cycles", chain, MAX_LENGTH));
        end
      end
      if (cycle % 500 == 0)
        $display("scan-lane: %0d cycles shifted", cycle);
    end

    // Report the lengths and hold them to the list
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan-lane: chain %0d length %0d, %0d bits compared", chain, length[chain],
               length[chain] < 0 ? 0 : end_cycle - length[chain]);
      total += length[chain] < 0 ? 0 : length[chain];
      if (list_file != "" && length[chain] != expected[chain])
        fail($sformatf("chain %0d length %0d, listed %0d", chain, length[chain], expected[chain]));
    end
    $display("scan-lane: %0d flops in %0d chains, longest %0d, %0d cycles", total, CHAINS, longest,
             end_cycle);
    if (list_file != "" && errors == 0)
      $display("scan-lane: every length matches %s", list_file);

    if (errors == 0)
      $display("scan-lane: PASS");
    else begin
      $display("scan-lane: FAIL (%0d errors)", errors);
      $error("scan-lane failed");
    end
    $finish;
  end

endmodule
