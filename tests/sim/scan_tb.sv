// Scan shift through every chain

module scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 30000;
  localparam int MARGIN = 64;
  localparam int MAX_CYCLES = 2 * MAX_LENGTH + MARGIN;
  localparam int SHORTEST = 1878;
  localparam int LONGEST = 1911;

  logic         clk_core = 1'b0;
  logic         rst_n = 1'b1;
  logic         cfg_clk = 1'b0;
  logic         cfg_rst_n = 1'b1;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         reg_err;
  logic         pwr_vdds_en;
  logic         pwr_vdds_good = 1'b1;
  logic [575:0] west_data = '0;
  logic         west_valid = 1'b0;
  logic         west_frame = 1'b0;
  logic [575:0] east_data;
  logic         east_valid;
  logic         east_frame;
  logic         tck = 1'b0;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         tdo;
  logic         trst_n = 1'b1;
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  ess_top dut (.*);

  logic [CHAINS-1:0] pattern [MAX_CYCLES];
  int                length [CHAINS];
  int                expected [CHAINS];
  int                errors = 0;
  int                cycle = 0;
  int                end_cycle = MAX_CYCLES;
  int                longest = 0;
  int                total = 0;
  bit                shifting = 1'b0;
  bit                all_found;
  int                seed = 1;
  string             list_file;

  // Lane resets as the lanes see them
  wire [3:0] lane_rst_n = {dut.u_lane3.lane_rst_n, dut.u_lane2.lane_rst_n,
                           dut.u_lane1.lane_rst_n, dut.u_lane0.lane_rst_n};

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
      errors++;
      $display("scan: ERROR cannot open %s", file_name);
      return;
    end
    while ($fgets(line, file) > 0)
      if (line.len() > 0 && line[0] != "#" && $sscanf(line, "%s %d %d", name, chain, value) == 3 &&
          name == level && chain >= 0 && chain < CHAINS)
        expected[chain] = value;
    $fclose(file);
    foreach (expected[chain_index])
      if (expected[chain_index] < 0) begin
        errors++;
        $display("scan: ERROR %s lists no length for %s chain %0d", file_name, level, chain_index);
      end
  endtask

  // Flag any supply or reset change while the chains shift
  always @(pwr_vdds_en)
    if (shifting) begin
      errors++;
      if (errors <= 20)
        $display("scan: ERROR pwr_vdds_en changed to %b at %t", pwr_vdds_en, $realtime);
    end

  always @(lane_rst_n)
    if (shifting) begin
      errors++;
      if (errors <= 20)
        $display("scan: ERROR lane resets changed to %b at %t", lane_rst_n, $realtime);
    end

  initial begin
    $timeformat(-9, 1, " ns", 0);
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++)
      length[chain] = -1;
    for (int c = 0; c < MAX_CYCLES; c++)
      pattern[c] = CHAINS'($urandom());
    if ($value$plusargs("lengths=%s", list_file))
      read_lengths(list_file, "top");

    // Hold the supplies and resets steady before the first edge
    #20;
    if (pwr_vdds_en !== 1'b1 || lane_rst_n !== 4'hF) begin
      errors++;
      $display("scan: ERROR before shift pwr_vdds_en %b, lane resets %b", pwr_vdds_en, lane_rst_n);
    end
    shifting = 1'b1;
    $display("scan: shifting a random pattern (seed %0d) into %0d chains", seed, CHAINS);

    // Shift one bit a tck cycle; scan_out follows the falling edge through the lockup latches
    while (cycle < end_cycle) begin
      tck = 1'b0;
      #2;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] < 0 && !$isunknown(scan_out[chain]))
          length[chain] = cycle;
        if (length[chain] >= 0 && scan_out[chain] !== pattern[cycle - length[chain]][chain]) begin
          errors++;
          if (errors <= 20)
            $display("scan: ERROR chain %0d cycle %0d: scan_out %b, expected %b",
                     chain, cycle, scan_out[chain], pattern[cycle - length[chain]][chain]);
        end
      end
      scan_in = pattern[cycle];
      #3;
      tck = 1'b1;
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
          $display("scan: every chain passed its first bit after %0d cycles", cycle);
        end
        else if (cycle == MAX_LENGTH) begin
          end_cycle = cycle;
          for (int chain = 0; chain < CHAINS; chain++)
            if (length[chain] < 0) begin
              errors++;
              if (errors <= 20)
                $display("scan: ERROR chain %0d gave no known bit in %0d cycles", chain, MAX_LENGTH);
            end
        end
      end
      if (cycle % 2000 == 0)
        $display("scan: %0d cycles shifted", cycle);
    end
    shifting = 1'b0;

    // Report the lengths
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %2d length %0d, %0d bits compared", chain, length[chain],
               length[chain] < 0 ? 0 : end_cycle - length[chain]);
      total += length[chain] < 0 ? 0 : length[chain];
      if (list_file != "" && length[chain] != expected[chain]) begin
        errors++;
        $display("scan: ERROR chain %0d length %0d, listed %0d", chain, length[chain], expected[chain]);
      end
      if (length[chain] < SHORTEST || length[chain] > LONGEST) begin
        errors++;
        $display("scan: ERROR chain %0d length %0d outside %0d to %0d", chain, length[chain], SHORTEST,
                 LONGEST);
      end
    end
    $display("scan: %0d flops in %0d chains, longest %0d, %0d cycles", total, CHAINS, longest,
             end_cycle);
    if (list_file != "" && errors == 0)
      $display("scan: every length matches %s", list_file);

    if (errors == 0)
      $display("scan: PASS");
    else begin
      $display("scan: FAIL (%0d errors)", errors);
      $error("scan failed");
    end
    $finish;
  end

endmodule
