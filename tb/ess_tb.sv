// Heaven-ESS top-level testbench
module ess_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // registers
  localparam logic [7:0] ID_ADDR        = 8'h00;
  localparam logic [7:0] MODE_ADDR      = 8'h01;
  localparam logic [7:0] POWER_ADDR     = 8'h02;
  localparam logic [7:0] STATUS_ADDR    = 8'h03;
  localparam logic [7:0] DROPS_ADDR     = 8'h04;
  localparam logic [7:0] BOUND_ADDR     = 8'h05;
  localparam logic [7:0] PARITY_ADDR    = 8'h06;
  localparam logic [7:0] BIST_CTRL_ADDR = 8'h08;
  localparam logic [7:0] BIST_SIGN_ADDR = 8'h09;
  localparam logic [7:0] BIST_LANE_ADDR = 8'h0C;
  localparam logic [7:0] TBL_CTRL_ADDR  = 8'h10;
  localparam logic [7:0] TBL_ADDR_ADDR  = 8'h11;
  localparam logic [7:0] TBL_CMD_ADDR   = 8'h12;
  localparam logic [7:0] TBL_DATA_ADDR  = 8'h18;

  localparam logic [31:0] CHIP_ID   = 32'h4553_5301;
  localparam logic [31:0] TAP_ID    = 32'h1E55_0001;
  localparam logic [31:0] POWER_RESET = 32'hFFB4_0000;
  localparam int SHAPED_LATENCY     = 30;
  localparam int BYPASS_LATENCY     = 5;
  localparam int MAX_BEATS          = 4096;
  localparam int LIB_FRAMES         = 80;
  localparam int MAX_SHIFT          = 8192;
  localparam int RESPONSE_SHIFTS    = 1920;
  localparam int RESPONSES          = 7;

  // BIST lengths in clk_core cycles, from the write that starts BIST to the first read
  // that sees BIST_CTRL.busy low
  localparam int SIGN_BIST_CYCLES   = 647;
  localparam int LANE_BIST_CYCLES   = 2569;

  // ports
  logic         clk_core = 1'b0;
  logic         rst_n = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         reg_err;
  logic         pwr_vdds_en;
  logic         pwr_vdds_good = 1'b0;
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
  logic         trst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  ess_top dut (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .reg_err       (reg_err),
    .pwr_vdds_en   (pwr_vdds_en),
    .pwr_vdds_good (pwr_vdds_good),
    .west_data     (west_data),
    .west_valid    (west_valid),
    .west_frame    (west_frame),
    .east_data     (east_data),
    .east_valid    (east_valid),
    .east_frame    (east_frame),
    .tck           (tck),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .trst_n        (trst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // bench state
  string  test_name = "workload";
  int     errors = 0;
  real    core_half_ns = 0.33895;
  real    core_period_ns = 0.6779;
  real    tck_stretch_ns = 0.0;
  real    cfg_half_ns = 2.5;
  bit     core_run = 1'b1;
  bit     cfg_run = 1'b1;
  bit     judge_core = 1'b0;
  bit     judge_cfg = 1'b0;
  bit     protocol_on = 1'b0;
  int     core_cycle = 0;
  int     rise_ns = 120;
  int     fall_ns = 150;
  int     en_high_ns = 0;
  int     en_low_ns = 0;
  real    good_rise_ns = 0.0;
  real    good_fall_ns = 0.0;
  real    en_rise_ns = 0.0;
  real    en_fall_ns = 0.0;
  int     en_rise_cycle = 0;
  int     en_fall_cycle = 0;
  real    req_ns = 0.0;
  real    ack_ns = 0.0;
  int     req_cycle = 0;
  int     ack_cycle = 0;
  logic   last_ack = 1'b0;
  logic   last_req = 1'b0;
  logic   last_en = 1'b0;
  logic   rst_seen_high = 1'b0;
  logic   cfg_rst_seen_high = 1'b0;

  // streams
  logic [579:0] west_beats [MAX_BEATS];
  logic [579:0] east_want  [MAX_BEATS];
  logic [579:0] east_seen  [MAX_BEATS];
  int           beat_frame [MAX_BEATS];
  logic [575:0] care_mask = '1;
  int           stream_base = 0;
  int           last_marker = -1;
  bit           playing = 1'b0;

  // frames cut from the random case: west beats and their shaped east beats
  logic [575:0] lib_west [LIB_FRAMES][5];
  logic [575:0] lib_east [LIB_FRAMES][5];
  int           lib_count = 0;

  // tables
  logic [255:0] count_words  [64];
  logic [63:0]  subseq_words [256];
  bit           tables_read = 1'b0;

  // scan records
  bit           shift_in  [16][MAX_SHIFT];
  logic         shift_out [16][MAX_SHIFT];
  logic         capture_out [2][16][MAX_SHIFT];
  logic [RESPONSE_SHIFTS-1:0] response_want [RESPONSES*16];
  logic [RESPONSE_SHIFTS-1:0] response_seen [16];
  bit           response_record = 1'b0;

  // clocks
  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) begin
      core_period_ns = period;
      core_half_ns = period / 2.0;
    end
  end

  always begin
    #(core_half_ns);
    clk_core = core_run ? ~clk_core : 1'b0;
  end

  // cfg_clk runs free, or locked to clk_core with each phase lasting cfg_lock of its
  // cycles; cfg_lock_extra lengthens the next low phase once
  int     cfg_lock = 0;
  int     cfg_lock_extra = 0;

  always begin
    if (cfg_lock == 0)
      #(cfg_half_ns);
    else begin
      int cycles;
      cycles = cfg_lock;
      if (!cfg_clk) begin
        cycles = cycles + cfg_lock_extra;
        cfg_lock_extra = 0;
      end
      repeat (cycles) @(posedge clk_core);
      #0.2;
    end
    cfg_clk = cfg_run ? ~cfg_clk : 1'b0;
  end

  // tck may stop: a stretch lengthens one high phase
  always begin
    #5;
    if (tck && tck_stretch_ns > 0.0) begin
      #(tck_stretch_ns);
      tck_stretch_ns = 0.0;
    end
    tck = ~tck;
  end

  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  // VDD_S regulator: follows pwr_vdds_en after rise_ns or fall_ns, unless a fault holds the pin
  bit     supply_hold = 1'b0;
  bit     supply_dropped = 1'b0;

  always begin
    #1;
    if (supply_hold) begin
      en_high_ns = 0;
      en_low_ns = 0;
    end else if (pwr_vdds_en === 1'b1) begin
      en_low_ns = 0;
      if (en_high_ns < rise_ns) en_high_ns = en_high_ns + 1;
      else if (!pwr_vdds_good) begin
        pwr_vdds_good = 1'b1;
        good_rise_ns = $realtime;
      end
    end else begin
      en_high_ns = 0;
      if (en_low_ns < fall_ns) en_low_ns = en_low_ns + 1;
      else if (pwr_vdds_good) begin
        pwr_vdds_good = 1'b0;
        good_fall_ns = $realtime;
      end
    end
  end

  // regulator faults: the pin held low or high, a low pulse, and a fall that lasts until
  // the sequencer drops pwr_vdds_en
  task automatic supply_force(input bit level);
    supply_hold = 1'b1;
    pwr_vdds_good = level;
    if (level) good_rise_ns = $realtime;
    else good_fall_ns = $realtime;
  endtask

  task automatic supply_release();
    supply_hold = 1'b0;
  endtask

  task automatic supply_pulse(input real width_ns);
    logic level;
    bit held;
    level = pwr_vdds_good;
    held = supply_hold;
    supply_force(1'b0);
    #(width_ns);
    pwr_vdds_good = level;
    supply_hold = held;
  endtask

  task automatic supply_drop();
    supply_force(1'b0);
    supply_dropped = 1'b1;
  endtask

  always begin
    wait (supply_dropped && pwr_vdds_en === 1'b0);
    supply_dropped = 1'b0;
    supply_hold = 1'b0;
  end

  // checks and reporting
  // stop at the twentieth failure to keep broken runs short
  function automatic void fail(input string text);
    errors = errors + 1;
    $display("FAIL %0.1f ns core cycle %0d: %s", $realtime, core_cycle, text);
    if (errors >= 20) begin
      $display("BENCH FAIL: stopped after %0d failed checks", errors);
      $finish;
    end
  endfunction

  function automatic void check_equal(input string text, input logic [31:0] got, input logic [31:0] want,
                                      input logic [31:0] mask = '1);
    if ((got & mask) !== (want & mask))
      fail($sformatf("%s: read 0x%08h, expected 0x%08h (mask 0x%08h)", text, got, want, mask));
  endfunction

  function automatic void check_true(input bit good, input string text);
    if (!good) fail(text);
  endfunction

  function automatic void note(input string text);
    $display("[%0.1f ns] %s", $realtime, text);
  endfunction

  // output monitors on clk_core
  always @(negedge clk_core) begin
    if (judge_core) begin
      if ($isunknown({east_valid, east_frame}) || (east_valid === 1'b1 && $isunknown(east_data)))
        fail("east outputs unknown");
      else if (!east_valid && (east_frame !== 1'b0 || east_data !== '0))
        fail("east_data or east_frame not 0 while east_valid is 0");
      if (!rst_n && !rst_seen_high && east_valid !== 1'b0)
        fail("east_valid high during core reset");
      if ($isunknown(pwr_vdds_en))
        fail("pwr_vdds_en unknown");
    end
    if (judge_core && !test_mode) begin
      if (pwr_vdds_en === 1'b1 && last_en === 1'b0) begin
        en_rise_ns = $realtime;
        en_rise_cycle = core_cycle;
      end
      if (pwr_vdds_en === 1'b0 && last_en === 1'b1) begin
        en_fall_ns = $realtime;
        en_fall_cycle = core_cycle;
      end
      last_en = pwr_vdds_en;
    end
    rst_seen_high = rst_n;
  end

  // register port monitor on cfg_clk
  always @(negedge cfg_clk) begin
    if (judge_cfg && !test_mode) begin
      if ($isunknown({reg_ack, reg_err, reg_rdata}))
        fail("register port outputs unknown");
      if (reg_ack !== 1'b1 && reg_rdata !== '0)
        fail("reg_rdata not 0 while reg_ack is low");
      if (reg_ack === 1'b1 && (reg_err === 1'b1 || reg_we) && reg_rdata !== '0)
        fail("reg_rdata not 0 for a write or a refused access");
      if (reg_ack !== 1'b1 && reg_err !== 1'b0)
        fail("reg_err high while reg_ack is low");
      if (!cfg_rst_n && !cfg_rst_seen_high && reg_ack !== 1'b0)
        fail("reg_ack high during cfg_rst_n");
      if (protocol_on && cfg_rst_n) begin
        if (reg_ack === 1'b1 && !last_ack && !last_req)
          fail("reg_ack raised without a request");
        if (reg_ack === 1'b0 && last_ack && last_req && reg_req)
          fail("reg_ack lowered while reg_req is still high");
      end
    end
    last_ack = reg_ack;
    last_req = reg_req;
    cfg_rst_seen_high = cfg_rst_n;
  end

  // resets
  task automatic reset_all();
    judge_core = 1'b0;
    judge_cfg = 1'b0;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    trst_n = 1'b0;
    reg_req = 1'b0;
    west_valid = 1'b0;
    west_frame = 1'b0;
    west_data = '0;
    repeat (4) @(negedge cfg_clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    trst_n = 1'b1;
    repeat (12) @(negedge clk_core);
    last_ack = reg_ack;
    last_req = reg_req;
    judge_core = 1'b1;
    judge_cfg = 1'b1;
    protocol_on = 1'b1;
  endtask

  // register port master, one process shared by every caller
  bit          reg_go = 1'b0;
  bit          reg_cmd_we = 1'b0;
  logic [7:0]  reg_cmd_addr = '0;
  logic [31:0] reg_cmd_wdata = '0;
  logic [31:0] reg_cmd_rdata = '0;
  logic        reg_cmd_err = 1'b0;
  int          reg_cmd_expect = 0;
  bit          reg_cmd_check = 1'b0;
  logic [31:0] reg_cmd_want = '0;
  logic [31:0] reg_cmd_mask = '0;
  string       reg_cmd_text = "";
  int          reg_hold = 0;

  always begin
    int waited;
    wait (reg_go);
    @(negedge cfg_clk);
    reg_we = reg_cmd_we;
    reg_addr = reg_cmd_addr;
    reg_wdata = reg_cmd_we ? reg_cmd_wdata : $urandom;
    reg_req = 1'b1;
    req_ns = $realtime;
    req_cycle = core_cycle;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 400);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack for %s of 0x%02h", reg_cmd_we ? "write" : "read", reg_cmd_addr));
      reg_cmd_rdata = 'x;
      reg_cmd_err = 1'b1;
    end else begin
      reg_cmd_rdata = reg_rdata;
      reg_cmd_err = reg_err;

      // a slow master keeps reg_req high after reg_ack, and the answer must stand meanwhile
      for (int n = 0; n < reg_hold; n++) begin
        @(negedge cfg_clk);
        if (reg_ack !== 1'b1 || reg_err !== reg_cmd_err || reg_rdata !== reg_cmd_rdata)
          fail($sformatf("answer to 0x%02h changed while reg_req was held high", reg_cmd_addr));
      end
    end
    ack_ns = $realtime;
    ack_cycle = core_cycle;
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 400);
    if (reg_ack !== 1'b0)
      fail($sformatf("reg_ack stuck high after 0x%02h", reg_cmd_addr));
    if (reg_cmd_expect == 1 && reg_cmd_err !== 1'b0)
      fail($sformatf("%s of 0x%02h refused (%s)", reg_cmd_we ? "write" : "read", reg_cmd_addr, reg_cmd_text));
    if (reg_cmd_expect == 2 && reg_cmd_err !== 1'b1)
      fail($sformatf("%s of 0x%02h not refused (%s)", reg_cmd_we ? "write" : "read", reg_cmd_addr, reg_cmd_text));
    if (reg_cmd_check)
      check_equal(reg_cmd_text, reg_cmd_rdata, reg_cmd_want, reg_cmd_mask);
    reg_go = 1'b0;
  end

  // expect: 0 any outcome, 1 acknowledged, 2 refused
  task automatic reg_start(input bit we, input logic [7:0] addr, input logic [31:0] wdata, input int expect_err,
                           input bit check, input logic [31:0] want, input logic [31:0] mask, input string text);
    reg_cmd_we = we;
    reg_cmd_addr = addr;
    reg_cmd_wdata = wdata;
    reg_cmd_expect = expect_err;
    reg_cmd_check = check;
    reg_cmd_want = want;
    reg_cmd_mask = mask;
    reg_cmd_text = text;
    reg_go = 1'b1;
  endtask

  task automatic reg_finish(output logic [31:0] rdata, output logic err);
    wait (!reg_go);
    rdata = reg_cmd_rdata;
    err = reg_cmd_err;
  endtask

  task automatic reg_command(input bit we, input logic [7:0] addr, input logic [31:0] wdata, input int expect_err,
                             input bit check, input logic [31:0] want, input logic [31:0] mask, input string text,
                             output logic [31:0] rdata, output logic err);
    reg_start(we, addr, wdata, expect_err, check, want, mask, text);
    reg_finish(rdata, err);
  endtask

  task automatic reg_access(input bit we, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic err);
    reg_command(we, addr, wdata, 0, 1'b0, '0, '0, "", rdata, err);
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    logic err;
    reg_command(1'b1, addr, data, 1, 1'b0, '0, '0, "write", rdata, err);
  endtask

  task automatic reg_refused(input bit we, input logic [7:0] addr, input logic [31:0] data, input string why);
    logic [31:0] rdata;
    logic err;
    reg_command(we, addr, data, 2, 1'b0, '0, '0, why, rdata, err);
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] data);
    logic err;
    reg_command(1'b0, addr, '0, 1, 1'b0, '0, '0, "read", data, err);
  endtask

  task automatic reg_expect(input logic [7:0] addr, input logic [31:0] want, input logic [31:0] mask,
                            input string text);
    logic [31:0] data;
    logic err;
    reg_command(1'b0, addr, '0, 1, 1'b1, want, mask, text, data, err);
  endtask

  // poll a register field until it matches
  task automatic reg_wait(input logic [7:0] addr, input logic [31:0] want, input logic [31:0] mask,
                          input int tries, input string text);
    logic [31:0] data;
    int n;
    n = 0;
    do begin
      reg_read(addr, data);
      n++;
    end while ((data & mask) !== (want & mask) && n < tries);
    if ((data & mask) !== (want & mask))
      fail($sformatf("%s: 0x%02h reads 0x%08h after %0d polls, expected 0x%08h (mask 0x%08h)",
                     text, addr, data, n, want, mask));
  endtask

  // TAP master, one process: TMS and TDI change on the falling edge, TDO is read before the rising edge
  bit          tap_go = 1'b0;
  int          tap_cmd = 0;
  int          tap_cmd_bits = 0;
  int          tap_cmd_pause = 0;
  logic [31:0] tap_cmd_in = '0;
  logic [31:0] tap_cmd_out = '0;

  task automatic tap_step(input bit tms_bit, input bit tdi_bit, output logic tdo_bit);
    @(negedge tck);
    tms = tms_bit;
    tdi = tdi_bit;
    @(posedge tck);
    tdo_bit = tdo;
  endtask

  // commands: 0 idle cycles, 1 Test-Logic-Reset by TMS, 2 IR shift, 3 DR shift.
  // A shift with tap_cmd_pause > 0 leaves Shift after that many bits and after the last one,
  // waits in Pause and comes back through Exit2. A shift of no bits goes from Capture to Exit1.
  always begin
    logic unused;
    wait (tap_go);
    tap_cmd_out = '0;
    case (tap_cmd)
      0: repeat (tap_cmd_bits) tap_step(1'b0, 1'b0, unused);
      1: begin
        repeat (5) tap_step(1'b1, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
      end
      default: begin
        tap_step(1'b1, 1'b0, unused);
        if (tap_cmd == 2) tap_step(1'b1, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
        if (tap_cmd_bits == 0) tap_step(1'b1, 1'b0, unused);
        else tap_step(1'b0, 1'b0, unused);
        for (int i = 0; i < tap_cmd_bits; i++) begin
          tap_step(i == tap_cmd_bits - 1 || i == tap_cmd_pause - 1, tap_cmd_in[i], tap_cmd_out[i]);
          if (i == tap_cmd_pause - 1 && i != tap_cmd_bits - 1) begin
            repeat (3) tap_step(1'b0, 1'b0, unused);
            tap_step(1'b1, 1'b0, unused);
            tap_step(1'b0, 1'b0, unused);
          end
        end
        if (tap_cmd_pause > 0 && tap_cmd_bits > 0) begin
          repeat (2) tap_step(1'b0, 1'b0, unused);
          tap_step(1'b1, 1'b0, unused);
        end
        tap_step(1'b1, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
      end
    endcase
    tap_go = 1'b0;
  end

  task automatic tap_start(input int cmd, input int bits, input logic [31:0] data_in);
    tap_cmd = cmd;
    tap_cmd_bits = bits;
    tap_cmd_in = data_in;
    tap_go = 1'b1;
  endtask

  task automatic tap_finish(output logic [31:0] data_out);
    wait (!tap_go);
    data_out = tap_cmd_out;
  endtask

  task automatic tap_command(input int cmd, input int bits, input logic [31:0] data_in, output logic [31:0] data_out);
    tap_start(cmd, bits, data_in);
    tap_finish(data_out);
  endtask

  task automatic tap_idle(input int n);
    logic [31:0] unused;
    tap_command(0, n, '0, unused);
  endtask

  task automatic tap_logic_reset();
    logic [31:0] unused;
    tap_command(1, 0, '0, unused);
  endtask

  task automatic tap_shift_ir(input logic [3:0] ir_in, output logic [3:0] ir_out);
    logic [31:0] out;
    tap_command(2, 4, {28'd0, ir_in}, out);
    ir_out = out[3:0];
  endtask

  task automatic tap_shift_dr(input int bits, input logic [31:0] dr_in, output logic [31:0] dr_out);
    tap_command(3, bits, dr_in, dr_out);
  endtask

  // shifts that wait in Pause after the first pause_at bits and after the last
  task automatic tap_shift_ir_paused(input logic [3:0] ir_in, input int pause_at, output logic [3:0] ir_out);
    logic [31:0] out;
    tap_cmd_pause = pause_at;
    tap_command(2, 4, {28'd0, ir_in}, out);
    tap_cmd_pause = 0;
    ir_out = out[3:0];
  endtask

  task automatic tap_shift_dr_paused(input int bits, input int pause_at, input logic [31:0] dr_in,
                                     output logic [31:0] dr_out);
    tap_cmd_pause = pause_at;
    tap_command(3, bits, dr_in, dr_out);
    tap_cmd_pause = 0;
  endtask

  task automatic tap_expect_idcode(input string text);
    logic [31:0] id;
    tap_shift_dr(32, $urandom, id);
    if (id !== TAP_ID)
      fail($sformatf("%s: IDCODE 0x%08h, expected 0x%08h", text, id, TAP_ID));
  endtask

  // power and modes
  // step to the middle of a core cycle
  task automatic wait_cycle(input int cycle);
    do @(negedge clk_core);
    while (core_cycle < cycle);
  endtask

  // wait up to 200 cycles for pwr_vdds_en, then let the output monitor log the edge
  task automatic wait_enable(input logic level);
    int n;
    n = 0;
    while (pwr_vdds_en !== level && n < 200) begin
      @(negedge clk_core);
      n++;
    end
    #0.1;
  endtask

  task automatic power_up();
    reg_write(POWER_ADDR, POWER_RESET | 32'h1);
    reg_wait(POWER_ADDR, 32'h0000_0151, 32'h0000_01F1, 200, "lanes on after power-up");
  endtask

  task automatic power_down();
    reg_write(POWER_ADDR, POWER_RESET);
    reg_wait(POWER_ADDR, 32'h0000_0000, 32'h0000_01F1, 200, "lanes off after power-down");
  endtask

  task automatic set_mode(input bit shaped);
    reg_write(MODE_ADDR, {31'd0, shaped});
    reg_wait(MODE_ADDR, {29'd0, 1'b0, shaped, shaped}, 32'h7, 50, "mode in force");
  endtask

  // table window
  function automatic logic [31:0] tbl_addr(input int word, input bit table_sel, input int engine,
                                           input bit all_engines, input int lane, input bit all_lanes,
                                           input bit auto_step);
    return {15'd0, auto_step, all_lanes, lane[1:0], all_engines, engine[2:0], table_sel, word[7:0]};
  endfunction

  task automatic read_tables();
    if (tables_read) return;
    for (int i = 0; i < 64; i++) count_words[i] = '0;
    for (int i = 0; i < 256; i++) subseq_words[i] = '0;
    $readmemh("tests/cases/count_table.hex", count_words);
    $readmemh("tests/cases/subseq_table.hex", subseq_words);
    if (count_words[6] === '0 || subseq_words[0] === '0 || $isunknown(count_words[6]))
      fail("table files tests/cases/count_table.hex or subseq_table.hex missing or empty");
    for (int i = 0; i < 64; i++)
      if (count_parity(count_words[i][244:0]) !== count_words[i][255:245])
        fail($sformatf("count table word %0d has bad parity in the file", i));
    tables_read = 1'b1;
  endtask

  int count_data_bits = 245;

  function automatic logic [10:0] count_parity(input logic [244:0] data);
    logic [10:0] p;
    p = '0;
    for (int j = 0; j < count_data_bits; j++) p[j % 11] ^= data[j];
    return p;
  endfunction

  // load every engine of every lane through the broadcast window; the count rows of
  // budgets 7 to 15 are left out because no engine ever addresses them
  task automatic load_tables(input bit fast);
    read_tables();

    // run cfg_clk at 2 ns for a bulk load that only sets up a run; it saves half the
    // run time, and every other access of every run stays at 5 ns
    if (fast) cfg_half_ns = 1.0;
    note("loading the tables through the register port");
    reg_write(TBL_CTRL_ADDR, 32'h1);
    for (int segment = 0; segment < 4; segment++) begin
      reg_write(TBL_ADDR_ADDR, tbl_addr(16 * segment, 1'b0, 0, 1'b1, 0, 1'b1, 1'b1));
      for (int w = 16 * segment; w < 16 * segment + 7; w++)
        for (int i = 0; i < 8; i++)
          reg_write(TBL_DATA_ADDR + i, count_words[w][32*i +: 32]);
    end
    reg_expect(TBL_ADDR_ADDR, tbl_addr(55, 1'b0, 0, 1'b1, 0, 1'b1, 1'b1), 32'h0001_FFFF, "TBL_ADDR stepped by auto commit");
    reg_write(TBL_ADDR_ADDR, tbl_addr(0, 1'b1, 0, 1'b1, 0, 1'b1, 1'b1));
    for (int w = 0; w < 256; w++)
      for (int i = 0; i < 2; i++)
        reg_write(TBL_DATA_ADDR + i, subseq_words[w][32*i +: 32]);
    reg_expect(TBL_ADDR_ADDR, tbl_addr(0, 1'b1, 0, 1'b1, 0, 1'b1, 1'b1), 32'h0001_FFFF, "TBL_ADDR wrapped after word 255");
    reg_write(TBL_CTRL_ADDR, 32'h0);
    cfg_half_ns = 2.5;
    note("tables loaded");
  endtask

  // write one count word into one engine of one lane
  task automatic write_count_word(input int lane, input int engine, input int word, input logic [255:0] value);
    reg_write(TBL_ADDR_ADDR, tbl_addr(word, 1'b0, engine, 1'b0, lane, 1'b0, 1'b1));
    for (int i = 0; i < 8; i++)
      reg_write(TBL_DATA_ADDR + i, value[32*i +: 32]);
  endtask

  task automatic fetch_compare(input int lane, input int engine, input bit table_sel, input int word,
                               input logic [255:0] want, input int slices);
    logic [31:0] data;
    reg_write(TBL_ADDR_ADDR, tbl_addr(word, table_sel, engine, 1'b0, lane, 1'b0, 1'b0));
    reg_write(TBL_CMD_ADDR, 32'h2);
    for (int i = 0; i < slices; i++) begin
      reg_read(TBL_DATA_ADDR + i, data);
      check_equal($sformatf("fetch lane %0d engine %0d %s word %0d slice %0d", lane, engine,
                            table_sel ? "subsequence" : "count", word, i), data, want[32*i +: 32]);
    end
  endtask

  task automatic fetch_check(input int lane, input int engine, input bit table_sel, input int word);
    fetch_compare(lane, engine, table_sel, word, table_sel ? {192'd0, subseq_words[word]} : count_words[word], 8);
  endtask

  // Fetch a count word and its complement, and one subsequence word, from every engine of
  // every lane. Count words 7 and 8 take the patterns because traffic never addresses them.
  task automatic fetch_sweep();
    logic [255:0] pattern;
    int word;
    note("tables: fetch from every engine of every lane");
    cfg_half_ns = 1.0;
    for (int i = 0; i < 8; i++) pattern[32*i +: 32] = $urandom;
    for (int p = 0; p < 2; p++) begin
      reg_write(TBL_ADDR_ADDR, tbl_addr(7 + p, 1'b0, 0, 1'b1, 0, 1'b1, 1'b1));
      for (int i = 0; i < 8; i++)
        reg_write(TBL_DATA_ADDR + i, p ? ~pattern[32*i +: 32] : pattern[32*i +: 32]);
    end
    for (int k = 0; k < 4; k++)
      for (int e = 0; e < 8; e++) begin
        fetch_compare(k, e, 1'b0, 7, pattern, 8);
        fetch_compare(k, e, 1'b0, 8, ~pattern, 8);
        word = (64 * k + 29 * e + 3) % 256;
        fetch_compare(k, e, 1'b1, word, {192'd0, subseq_words[word]}, 2);
      end
    cfg_half_ns = 2.5;
  endtask

  // stream service: one process builds, plays and compares streams
  localparam int S_READ = 0, S_PLAY = 1, S_COMPARE = 2, S_LIBRARY = 3, S_CLEAR = 4, S_FRAME = 5,
                 S_SHAPED = 6, S_BYPASS = 7, S_FILLER = 8, S_PREDICT = 9, S_RESET = 10, S_CLAMP = 11;
  bit    stream_go = 1'b0;
  int    stream_cmd = 0;
  int    stream_a = 0;
  int    stream_b = 0;
  int    stream_c = 0;
  int    stream_result = 0;
  string stream_text = "";

  always begin
    wait (stream_go);
    case (stream_cmd)
      S_READ:    stream_result = read_case(stream_text);
      S_PLAY:    play_beats(stream_a);
      S_COMPARE: stream_result = compare_beats(stream_text, stream_a, stream_b);
      S_LIBRARY: build_library();
      S_CLEAR:   clear_beats(stream_a);
      S_FRAME:   put_frame_beats(stream_a, stream_b);
      S_SHAPED:  want_shaped_beats(stream_a, stream_b);
      S_BYPASS:  want_bypass_beats(stream_a, stream_b);
      S_FILLER:  west_beats[stream_a] = {2'b00, 1'b1, 1'b0, {18{$urandom}}};
      S_PREDICT: stream_result = predict_beats(stream_a, stream_b, stream_c);
      S_RESET:   reset_beats(stream_a, stream_b, stream_c);
      S_CLAMP:   clamp_beats(stream_a, stream_b);
      default:   fail("bad stream command");
    endcase
    stream_go = 1'b0;
  end

  task automatic stream_start(input int cmd, input int a, input int b, input int c, input string text);
    stream_cmd = cmd;
    stream_a = a;
    stream_b = b;
    stream_c = c;
    stream_text = text;
    stream_go = 1'b1;
  endtask

  task automatic stream_finish(output int result);
    wait (!stream_go);
    result = stream_result;
  endtask

  task automatic stream_command(input int cmd, input int a, input int b, input int c, input string text,
                                output int result);
    stream_start(cmd, a, b, c, text);
    stream_finish(result);
  endtask

  function automatic int read_case(input string name);
    int length;
    for (int i = 0; i < MAX_BEATS; i++) begin
      west_beats[i] = {1'b1, 579'd0};
      east_want[i] = {1'b1, 579'd0};
    end
    $readmemh({"tests/cases/", name, "_west.hex"}, west_beats);
    $readmemh({"tests/cases/", name, "_east.hex"}, east_want);
    length = 0;
    while (length < MAX_BEATS && west_beats[length][579] === 1'b0) length++;
    for (int i = 0; i < MAX_BEATS; i++)
      if ((i < length) != (east_want[i][579] === 1'b0)) begin
        fail($sformatf("case %s: west and east files differ in length", name));
        return 0;
      end
    if (length == 0)
      fail($sformatf("case %s: tests/cases/%s_west.hex missing or empty", name, name));
    else
      note($sformatf("case %s: %0d beats", name, length));
    return length;
  endfunction

  // drive west beats 0..length-1 and record east in the same cycles, starting on the
  // five-cycle grid of the last marker because the distributor may still hold that grid
  task automatic play_beats(input int length);
    int last;
    do @(negedge clk_core);
    while (last_marker >= 0 && (core_cycle - last_marker) % 5 != 0);
    stream_base = core_cycle;
    playing = 1'b1;
    last = -1;
    for (int j = 0; j < length; j++) begin
      if (j > 0) @(negedge clk_core);
      east_seen[j] = {2'b00, east_valid, east_frame, east_data};
      west_valid = west_beats[j][577];
      west_frame = west_beats[j][576];
      west_data = west_beats[j][575:0];
      if (west_beats[j][577:576] == 2'b11) last = j;
    end
    @(negedge clk_core);
    west_valid = 1'b0;
    west_frame = 1'b0;
    west_data = '0;
    playing = 1'b0;
    if (last >= 0) last_marker = stream_base + last;
  endtask

  function automatic string label_diff(input logic [577:0] got, input logic [577:0] want);
    string text;
    int shown;
    text = "";
    shown = 0;
    if (got[577:576] !== want[577:576])
      text = $sformatf("valid/frame %b%b, expected %b%b", got[577], got[576], want[577], want[576]);
    for (int n = 0; n < 192 && shown < 4; n++)
      if (((got[3*n +: 3] ^ want[3*n +: 3]) & care_mask[3*n +: 3]) != 3'b000) begin
        text = {text, $sformatf(" label %0d (lane %0d engine %0d) %0d, expected %0d", n, n / 48, (n % 48) / 6,
                                got[3*n +: 3], want[3*n +: 3])};
        shown++;
      end
    return text;
  endfunction

  function automatic int compare_beats(input string name, input int length, input int report);
    int bad;
    bad = 0;
    for (int j = 0; j < length; j++)
      if (east_seen[j][577:576] !== east_want[j][577:576] || ((east_seen[j][575:0] ^ east_want[j][575:0]) & care_mask) !== '0) begin
        bad++;
        if (report != 0 && bad <= 8)
          fail($sformatf("%s: east beat in stream cycle %0d (core cycle %0d): %s", name, j, stream_base + j,
                         label_diff(east_seen[j][577:0], east_want[j][577:0])));
      end
    if (report != 0 && bad > 8)
      fail($sformatf("%s: %0d east beats differ in all", name, bad));
    return bad;
  endfunction

  // frames cut from the random case: west beats and their shaped east beats
  function automatic void build_library();
    int length;
    length = read_case("shaped_random");
    lib_count = 0;
    for (int j = 0; j + SHAPED_LATENCY + 4 < length && lib_count < LIB_FRAMES; j++)
      if (west_beats[j][577:576] == 2'b11 && east_want[j + SHAPED_LATENCY][577:576] == 2'b11) begin
        for (int m = 0; m < 5; m++) begin
          lib_west[lib_count][m] = west_beats[j + m][575:0];
          lib_east[lib_count][m] = east_want[j + SHAPED_LATENCY + m][575:0];
        end
        lib_count++;
      end
    if (lib_count < LIB_FRAMES)
      fail($sformatf("shaped_random gives only %0d frames", lib_count));
  endfunction

  function automatic void clear_beats(input int length);
    for (int j = 0; j < MAX_BEATS; j++) begin
      west_beats[j] = (j < length) ? 580'd0 : {1'b1, 579'd0};
      east_want[j] = (j < length) ? 580'd0 : {1'b1, 579'd0};
      beat_frame[j] = -1;
    end
  endfunction

  function automatic void put_frame_beats(input int at, input int frame);
    for (int m = 0; m < 5; m++) begin
      west_beats[at + m] = {2'b00, 1'b1, m == 0, lib_west[frame][m]};
      beat_frame[at + m] = frame;
    end
  endfunction

  function automatic void want_shaped_beats(input int at, input int frame);
    for (int m = 0; m < 5; m++)
      east_want[at + SHAPED_LATENCY + m] = {2'b01, 1'b1, m == 0, lib_east[frame][m]};
  endfunction

  function automatic void want_bypass_beats(input int from, input int to);
    for (int j = from; j < to; j++)
      if (west_beats[j][577]) east_want[j + BYPASS_LATENCY] = west_beats[j];
  endfunction

  // east beats for a mode change that takes effect at west cycle change; returns the drops
  function automatic int predict_beats(input int to_shaped, input int length, input int change);
    int last_shaped, drops;
    bit here;
    for (int j = 0; j < MAX_BEATS; j++) east_want[j] = (j < length) ? 580'd0 : {1'b1, 579'd0};
    drops = 0;
    last_shaped = -1000;
    for (int j = 0; j < length; j++) begin
      here = (to_shaped != 0) ? (j >= change) : (j < change);
      if (west_beats[j][577:576] == 2'b11 && here) begin
        want_shaped_beats(j, beat_frame[j]);
        last_shaped = j;
      end
    end
    for (int j = 0; j < length; j++) begin
      here = (to_shaped != 0) ? (j < change) : (j >= change);
      if (!here || !west_beats[j][577]) continue;
      if (to_shaped == 0 && j < last_shaped + SHAPED_LATENCY) begin
        if (west_beats[j][576]) drops++;
      end else if (j + BYPASS_LATENCY < length)
        east_want[j + BYPASS_LATENCY] = west_beats[j];
    end
    return drops;
  endfunction

  // core reset held from stream cycle first to last: nothing leaves during it, the
  // synchronizer may cost a few beats after it, then every beat passes in bypass
  function automatic void reset_beats(input int first, input int last, input int length);
    for (int j = first + 1; j < length; j++)
      if (j <= last) east_want[j] = '0;
      else if (j < last + 9) east_want[j] = east_seen[j];
      else if (west_beats[j - BYPASS_LATENCY][577]) east_want[j] = west_beats[j - BYPASS_LATENCY];
      else east_want[j] = '0;
  endfunction

  // shaped east beats after a supply fall in stream cycle fall: lane k's labels carry
  // amplitude code 0 from cycle fall + 6 - k on, because the clamps hold its outputs at 0
  function automatic void clamp_beats(input int fall, input int length);
    for (int j = 0; j < length; j++)
      if (east_want[j][578])
        for (int k = 0; k < 4; k++)
          if (j >= fall + 6 - k)
            for (int n = 48 * k; n < 48 * k + 48; n++) east_want[j][3*n +: 2] = 2'b00;
  endfunction

  // callers' side
  task automatic read_stream(input string name, output int length);
    stream_command(S_READ, 0, 0, 0, name, length);
  endtask

  task automatic play(input int length);
    int unused;
    stream_command(S_PLAY, length, 0, 0, "", unused);
  endtask

  // play in the background: returns once the first beat is driven
  task automatic play_start(input int length);
    stream_start(S_PLAY, length, 0, 0, "");
    wait (playing);
  endtask

  task automatic play_finish();
    int unused;
    stream_finish(unused);
  endtask

  task automatic compare_stream(input string name, input int length, input int report, output int bad);
    stream_command(S_COMPARE, length, report, 0, name, bad);
  endtask

  task automatic clear_stream(input int length);
    int unused;
    stream_command(S_CLEAR, length, 0, 0, "", unused);
  endtask

  task automatic put_frame(input int at, input int frame);
    int unused;
    stream_command(S_FRAME, at, frame, 0, "", unused);
  endtask

  task automatic want_shaped(input int at, input int frame);
    int unused;
    stream_command(S_SHAPED, at, frame, 0, "", unused);
  endtask

  task automatic want_bypass(input int from, input int to);
    int unused;
    stream_command(S_BYPASS, from, to, 0, "", unused);
  endtask

  task automatic put_filler(input int at);
    int unused;
    stream_command(S_FILLER, at, 0, 0, "", unused);
  endtask

  task automatic frame_library();
    int unused;
    stream_command(S_LIBRARY, 0, 0, 0, "", unused);
  endtask

  task automatic predict_change(input bit to_shaped, input int length, input int change, output int drops);
    stream_command(S_PREDICT, to_shaped, length, change, "", drops);
  endtask

  task automatic check_stream(input string name, input int length, input string passed);
    int bad;
    compare_stream(name, length, 1, bad);
    if (bad == 0 && passed != "") note(passed);
  endtask

  task automatic clamp_window(input int fall, input int length);
    int unused;
    stream_command(S_CLAMP, fall, length, 0, "", unused);
  endtask

  task automatic reset_window(input int first, input int last, input int length);
    int unused;
    stream_command(S_RESET, first, last, length, "", unused);
  endtask

  task automatic run_case(input string name);
    int length, bad;
    read_stream(name, length);
    if (length == 0) return;
    play(length);
    compare_stream(name, length, 1, bad);
    if (bad == 0)
      note($sformatf("case %s: %0d east beats match", name, length));
  endtask

  // figures
  task automatic figure(input string name, input int value);
    $display("FIGURE %s %0d", name, value);
  endtask

  // test: workload
  task automatic test_workload();
    int length, first, last, valid_beats, worst, latency, west_marker, pending, last_west;
    int west_starts [MAX_BEATS];
    int head, tail;
    note("workload: power-up, table load, shaped random traffic");
    power_up();
    load_tables(1'b0);
    set_mode(1'b1);
    reg_write(STATUS_ADDR, 32'h3);
    read_stream("shaped_random", length);
    if (length == 0) return;
    play(length);
    check_stream("shaped_random", length, $sformatf("shaped_random: %0d east beats match", length));

    // steady window
    first = -1;
    last = -1;
    valid_beats = 0;
    last_west = -1;
    for (int j = 0; j < length; j++) begin
      if (east_seen[j][577]) begin
        if (first < 0) first = j;
        last = j;
        valid_beats++;
      end
      if (west_beats[j][577]) last_west = j;
    end
    if (first < 0) begin
      fail("no east_valid in the workload");
      return;
    end
    figure("labels_per_cycle", 192 * valid_beats / (last - first + 1));
    figure("power_start_ns", $rtoi($ceil((stream_base + first + 5) * core_period_ns)));
    figure("power_end_ns", $rtoi((stream_base + last_west) * core_period_ns));
    figure("power_window_cycles", last_west - first - 5);

    // index-to-label latency: west beat k carries lane k's index, east beat m its segment m
    head = 0;
    tail = 0;
    worst = 0;
    for (int j = 0; j < length; j++) begin
      if (west_beats[j][577:576] == 2'b11) west_starts[tail++] = j;
      if (east_seen[j][577:576] == 2'b11) begin
        if (head == tail) fail("east frame with no west frame before it");
        else begin
          west_marker = west_starts[head++];
          for (int k = 0; k < 4; k++)
            for (int m = 0; m < 5; m++) begin
              latency = (j + m) - (west_marker + k);
              if (latency > worst) worst = latency;
            end
        end
      end
    end
    pending = tail - head;
    if (pending != 0) fail($sformatf("%0d west frames never left", pending));
    figure("shaped_latency_cycles", worst);
    if (worst > 40) fail($sformatf("shaped latency %0d above 40", worst));

    reg_expect(STATUS_ADDR, 32'h0, 32'h1F, "STATUS after clean traffic");
    reg_expect(DROPS_ADDR, 32'h0, 32'hFFFF, "DROPS after clean traffic");
    reg_expect(BOUND_ADDR, 32'h0, '1, "BOUND_ERR after good tables");
    reg_expect(PARITY_ADDR, 32'h0, '1, "PARITY_ERR after good tables");
    extreme_checks();
  endtask

  // test: bypass with the lanes never powered
  task automatic test_bypass();
    int length, worst, latency, head;
    int west_at [MAX_BEATS];
    int count;
    note("bypass: lanes off, random valid/frame pattern");
    reg_expect(ID_ADDR, CHIP_ID, '1, "ID");
    reg_expect(MODE_ADDR, 32'h0, '1, "MODE after reset");
    reg_expect(POWER_ADDR, POWER_RESET, '1, "POWER after reset");
    reg_expect(DROPS_ADDR, 32'h0, '1, "DROPS after reset");
    reg_expect(TBL_CTRL_ADDR, 32'h0, '1, "TBL_CTRL after reset");
    if (pwr_vdds_en !== 1'b0) fail("pwr_vdds_en high with the lanes off");
    read_stream("bypass_random", length);
    if (length == 0) return;
    play(length);
    check_stream("bypass_random", length, $sformatf("bypass_random: %0d east beats match", length));
    count = 0;
    head = 0;
    worst = 0;
    for (int j = 0; j < length; j++) begin
      if (west_beats[j][577]) west_at[count++] = j;
      if (east_seen[j][577] && head < count) begin
        if (east_seen[j][575:0] === west_beats[west_at[head]][575:0]) begin
          latency = j - west_at[head];
          if (latency > worst) worst = latency;
        end
        head++;
      end
    end
    figure("bypass_latency_cycles", worst);
    if (worst != BYPASS_LATENCY) fail($sformatf("bypass latency %0d, expected %0d", worst, BYPASS_LATENCY));
    if (pwr_vdds_en !== 1'b0) fail("pwr_vdds_en rose during bypass traffic");
    reg_expect(POWER_ADDR, POWER_RESET, '1, "POWER after bypass traffic");
    reg_expect(DROPS_ADDR, 32'h0, '1, "DROPS after bypass traffic");

    // framing errors in bypass only set the status bit
    frame_library();
    reg_write(STATUS_ADDR, 32'h3);
    reg_expect(STATUS_ADDR, 32'h0, 32'h1F, "STATUS cleared");
    clear_stream(120);
    for (int f = 0; f < 20; f++) put_frame(5 * f, f);
    want_bypass(0, 120);
    play(120);
    check_stream("bypass frames", 120, "");
    reg_expect(STATUS_ADDR, 32'h0, 32'h1F, "STATUS after clean bypass frames");
    bypass_framing();
  endtask

  task automatic bypass_framing();
    note("bypass: framing errors pass through");
    clear_stream(140);
    put_frame(0, 1);
    put_frame(5, 2);
    west_beats[7][577] = 1'b0;
    put_frame(10, 3);
    put_frame(15, 4);
    west_beats[17][576] = 1'b1;
    put_frame(22, 5);
    put_frame(40, 6);
    put_frame(45, 7);
    put_filler(50);
    west_beats[53] = {2'b00, 1'b1, 1'b1, lib_west[8][0]};
    put_frame(70, 9);
    want_bypass(0, 140);
    play(140);
    check_stream("bypass framing", 140, "bypass framing: every beat passed");
    reg_expect(STATUS_ADDR, 32'h1, 32'h1F, "STATUS.framing after bypass framing errors");
    reg_write(STATUS_ADDR, 32'h1E);
    reg_expect(STATUS_ADDR, 32'h1, 32'h1F, "STATUS.framing kept by a write of bits 4:1");
    reg_write(STATUS_ADDR, 32'h1);
    reg_expect(STATUS_ADDR, 32'h0, 32'h1F, "STATUS.framing cleared");
  endtask

  // mode changes: search the change cycle that explains what left
  task automatic mode_change(input string name, input bit to_shaped, input int length, input int write_at,
                             output int change);
    int req_at, ack_at, drops, best, best_bad, bad;
    logic [31:0] data;
    note($sformatf("%s: change to %s in mid-traffic", name, to_shaped ? "shaped" : "bypass"));
    reg_write(DROPS_ADDR, 32'h0);
    reg_expect(DROPS_ADDR, 32'h0, '1, "DROPS cleared by a write");
    play_start(length);
    repeat (write_at) @(negedge clk_core);
    reg_write(MODE_ADDR, {31'd0, to_shaped});
    req_at = req_cycle - stream_base;
    ack_at = ack_cycle - stream_base;
    reg_read(MODE_ADDR, data);
    check_equal("MODE after the change", data, {30'd0, to_shaped, to_shaped}, 32'h3);
    play_finish();
    change = -1;
    best = -1;
    best_bad = 1 << 30;
    for (int x = req_at - 1; x <= ack_at + 6 && x < length; x++) begin
      if (x < 0) continue;
      if (beat_frame[x] >= 0 && west_beats[x][576] !== 1'b1) continue;
      predict_change(to_shaped, length, x, drops);
      compare_stream(name, length, 0, bad);
      if (bad == 0) begin
        change = x;
        break;
      end
      if (bad < best_bad) begin
        best_bad = bad;
        best = x;
      end
    end
    if (change < 0) begin
      fail($sformatf("%s: no change cycle between %0d and %0d explains the east beats; closest is %0d",
                     name, req_at, ack_at + 6, best));
      if (best >= 0) begin
        predict_change(to_shaped, length, best, drops);
        check_stream(name, length, "");
      end
      return;
    end
    note($sformatf("%s: change took effect at stream cycle %0d (write raised at %0d, acknowledged at %0d), %0d drops",
                   name, change, req_at, ack_at, drops));
    reg_wait(MODE_ADDR, {30'd0, to_shaped, to_shaped}, 32'h7, 20, "draining ends");
    reg_expect(DROPS_ADDR, drops, 32'hFFFF, $sformatf("%s: DROPS", name));
  endtask

  task automatic test_modes();
    int change;
    note("modes: changes both ways in mid-traffic");
    frame_library();
    power_up();
    load_tables(1'b1);

    // continuous frames
    clear_stream(330);
    for (int f = 0; f < 58; f++) put_frame(5 * f, f);
    mode_change("bypass to shaped, continuous", 1'b1, 330, 60, change);
    clear_stream(330);
    for (int f = 0; f < 58; f++) put_frame(5 * f, (f + 7) % LIB_FRAMES);
    mode_change("shaped to bypass, continuous", 1'b0, 330, 60, change);

    // frames with idle slots and filler beats
    clear_stream(400);
    for (int f = 0; f < 36; f++) begin
      if (f % 3 == 2) begin
        for (int m = 0; m < 5; m++) if ((f + m) % 2 == 0) put_filler(10 * f + m);
      end else put_frame(10 * f, f);
      if (f % 4 == 1) put_filler(10 * f + 5);
    end
    mode_change("bypass to shaped, gaps", 1'b1, 400, 90, change);
    clear_stream(400);
    for (int f = 0; f < 36; f++) begin
      if (f % 3 == 1) begin
        for (int m = 0; m < 5; m++) if ((f + m) % 2 == 1) put_filler(10 * f + m);
      end else put_frame(10 * f, (f + 30) % LIB_FRAMES);
      put_filler(10 * f + 5 + f % 5);
    end
    mode_change("shaped to bypass, gaps", 1'b0, 400, 90, change);

    // framing errors, then a core reset in mid shaped traffic
    framing_checks();
    set_mode(1'b1);
    core_reset_in_traffic();
  endtask

  // core reset while shaped frames stream
  task automatic core_reset_in_traffic();
    logic [31:0] data;
    note("core reset in mid shaped traffic");
    clear_stream(200);
    for (int f = 0; f < 40; f++) begin
      put_frame(5 * f, f);
      want_shaped(5 * f, f);
    end
    play_start(200);
    repeat (70) @(negedge clk_core);
    #0.1;
    rst_n = 1'b0;
    repeat (3) begin
      @(posedge clk_core);
      #0.1;
      if (east_valid !== 1'b0) fail("east_valid high in the first cycles of a core reset");
    end
    repeat (17) @(negedge clk_core);
    if (pwr_vdds_en !== 1'b0) fail("pwr_vdds_en high during a core reset");
    rst_n = 1'b1;
    play_finish();
    reset_window(70, 90, 200);
    check_stream("shaped traffic across rst_n", 200, "traffic stopped by rst_n and resumed in bypass");
    reg_expect(MODE_ADDR, 32'h0, '1, "MODE after core reset");
    reg_read(POWER_ADDR, data);
    if ((data & ~32'h90) !== POWER_RESET)
      fail($sformatf("POWER 0x%08h after core reset, expected 0x%08h in state 9 or 0", data, POWER_RESET));
    reg_expect(TBL_CTRL_ADDR, 32'h0, '1, "TBL_CTRL after core reset");
    reg_expect(STATUS_ADDR, 32'h0, '1, "STATUS after core reset");
    reg_expect(BIST_CTRL_ADDR, 32'h0, '1, "BIST_CTRL after core reset");
  endtask

  // test: framing
  task automatic test_framing();
    frame_library();
    power_up();
    load_tables(1'b1);
    framing_checks();
  endtask

  task automatic framing_checks();
    note("framing: shaped framing errors");
    set_mode(1'b1);
    reg_write(STATUS_ADDR, 32'h1);
    reg_write(DROPS_ADDR, 32'h0);
    run_case("shaped_framing");
    reg_expect(STATUS_ADDR, 32'h1, 32'h1, "STATUS.framing after shaped_framing");
    reg_write(STATUS_ADDR, 32'h1);
    reg_expect(STATUS_ADDR, 32'h0, 32'h1, "STATUS.framing cleared");

    // an error while earlier complete frames are leaving
    note("framing: missing valid while earlier frames leave");
    clear_stream(200);
    for (int f = 0; f < 9; f++) put_frame(5 * f, f);
    for (int f = 0; f < 8; f++) want_shaped(5 * f, f);
    west_beats[42][577] = 1'b0;
    west_beats[42][575:0] = '0;
    put_frame(60, 10);
    want_shaped(60, 10);
    put_frame(65, 11);
    want_shaped(65, 11);
    play(200);
    check_stream("missing valid", 200, "missing valid: earlier frames left in full");
    reg_expect(STATUS_ADDR, 32'h1, 32'h1, "STATUS.framing after a missing valid");
    reg_write(STATUS_ADDR, 32'h1);

    // a marker inside a frame, then one off the grid
    note("framing: marker in beat 2, then off the grid");
    clear_stream(240);
    for (int f = 0; f < 4; f++) put_frame(5 * f, 12 + f);
    for (int f = 0; f < 3; f++) want_shaped(5 * f, 12 + f);
    west_beats[17][576] = 1'b1;
    put_frame(40, 16);
    want_shaped(40, 16);
    put_frame(45, 17);
    want_shaped(45, 17);
    west_beats[52] = {2'b00, 1'b1, 1'b1, lib_west[18][0]};
    put_frame(80, 19);
    want_shaped(80, 19);
    play(240);
    check_stream("marker errors", 240, "marker errors: frames before each error left in full");
    reg_expect(STATUS_ADDR, 32'h1, 32'h1, "STATUS.framing after marker errors");
    reg_expect(DROPS_ADDR, 32'h0, '1, "DROPS after framing errors");

    // framing errors in bypass
    set_mode(1'b0);
    reg_write(STATUS_ADDR, 32'h1);
    bypass_framing();
  endtask

  // test: extreme indexes, after the recovery from a supply loss, then a loss in shaped traffic
  task automatic test_extreme();
    frame_library();
    power_up();
    supply_recovery();
    load_tables(1'b1);
    set_mode(1'b1);
    extreme_checks();
    supply_traffic();
  endtask

  task automatic extreme_checks();
    note("extreme: indexes 0, 2^48-1 and shell boundaries");
    run_case("shaped_extreme");
    reg_expect(BOUND_ADDR, 32'h0, '1, "BOUND_ERR after extreme indexes");
    reg_expect(PARITY_ADDR, 32'h0, '1, "PARITY_ERR after extreme indexes");
    reg_expect(STATUS_ADDR, 32'h0, 32'h1, "STATUS.framing after extreme indexes");
  endtask

  // test: table window
  task automatic table_traffic(input string name, input int first_frame);
    clear_stream(110);
    for (int f = 0; f < 14; f++) begin
      put_frame(5 * f, first_frame + f);
      want_shaped(5 * f, first_frame + f);
    end
    play(110);
    check_stream(name, 110, $sformatf("%s: east beats match", name));
  endtask

  task automatic test_tables();
    logic [255:0] word;
    logic [31:0] data;
    note("tables: refusals, load, readback, parity and bound errors");
    frame_library();
    read_tables();

    // refusals with the lanes off
    reg_refused(1'b1, TBL_CTRL_ADDR, 32'h1, "window opened with the lanes off");
    reg_refused(1'b1, MODE_ADDR, 32'h1, "shaped with the lanes off");
    reg_refused(1'b1, TBL_DATA_ADDR, 32'h1234, "window closed, lanes off");
    reg_refused(1'b0, 8'h07, 32'h0, "unlisted address");
    reg_refused(1'b0, 8'h0A, 32'h0, "unlisted address");
    reg_refused(1'b0, 8'h13, 32'h0, "unlisted address");
    reg_refused(1'b0, 8'h20, 32'h0, "unlisted address");

    // hold reg_req a few cycles past reg_ack for a refusal, writes and reads
    reg_hold = 8;
    reg_refused(1'b0, 8'hFF, 32'h0, "unlisted address");
    reg_write(8'h07, 32'hFFFF_FFFF);
    reg_write(8'hFF, 32'hFFFF_FFFF);
    reg_write(ID_ADDR, 32'h0);
    reg_write(BIST_SIGN_ADDR, 32'hFFFF_FFFF);
    reg_write(BIST_LANE_ADDR + 2, 32'hFFFF_FFFF);
    reg_expect(ID_ADDR, CHIP_ID, '1, "ID after a write");
    reg_hold = 0;
    reg_expect(BIST_SIGN_ADDR, 32'h0, '1, "BIST_SIGN after a write");
    reg_expect(BIST_LANE_ADDR + 2, 32'h0, '1, "BIST_LANE2 after a write");
    reg_write(TBL_ADDR_ADDR, 32'hFFFF_FFFF);
    reg_expect(TBL_ADDR_ADDR, 32'h0001_FFFF, '1, "TBL_ADDR keeps bits 16:0");
    reg_write(TBL_ADDR_ADDR, 32'h0);
    reg_expect(TBL_ADDR_ADDR, 32'h0, '1, "TBL_ADDR cleared");

    power_up();
    reg_refused(1'b1, TBL_DATA_ADDR + 3, 32'h1234, "window closed");
    reg_refused(1'b0, TBL_DATA_ADDR, 32'h0, "window closed");
    reg_refused(1'b1, TBL_CMD_ADDR, 32'h1, "window closed");
    load_tables(1'b1);

    // window open: mode and power writes refused
    reg_write(TBL_CTRL_ADDR, 32'h1);
    reg_expect(TBL_CTRL_ADDR, 32'h1, '1, "TBL_CTRL open");
    reg_refused(1'b1, MODE_ADDR, 32'h1, "shaped while the window is open");
    reg_refused(1'b1, POWER_ADDR, 32'h1, "POWER write while the window is open");
    reg_refused(1'b1, POWER_ADDR, 32'h0, "POWER write while the window is open");

    // readback
    for (int k = 0; k < 4; k++) begin
      fetch_check(k, (3 * k + 1) % 8, 1'b0, 6 + 16 * k);
      fetch_check(k, (5 * k + 2) % 8, 1'b1, 37 * k + 11);
    end
    fetch_check(2, 7, 1'b0, 0);
    fetch_check(1, 0, 1'b1, 255);
    fetch_sweep();

    // an auto commit whose request is held past reg_ack commits and steps once
    word = ~count_words[6];
    reg_write(TBL_ADDR_ADDR, tbl_addr(9, 1'b0, 0, 1'b1, 0, 1'b1, 1'b1));
    for (int i = 0; i < 8; i++) begin
      if (i == 7) reg_hold = 8;
      reg_write(TBL_DATA_ADDR + i, word[32*i +: 32]);
      reg_hold = 0;
    end
    reg_expect(TBL_ADDR_ADDR, tbl_addr(10, 1'b0, 0, 1'b1, 0, 1'b1, 1'b1), 32'h0001_FFFF,
               "TBL_ADDR after an auto commit held past reg_ack");
    fetch_compare(2, 5, 1'b0, 9, word, 8);

    // stage a word in one lane, read each slice twice, commit by TBL_CMD and fetch it back
    for (int i = 0; i < 8; i++) word[32*i +: 32] = $urandom;
    reg_write(TBL_ADDR_ADDR, tbl_addr(10, 1'b0, 4, 1'b0, 1, 1'b0, 1'b0));
    for (int i = 0; i < 8; i++) reg_write(TBL_DATA_ADDR + i, word[32*i +: 32]);
    for (int i = 0; i < 8; i++)
      repeat (2) reg_expect(TBL_DATA_ADDR + i, word[32*i +: 32], '1, $sformatf("staged slice %0d read back", i));
    reg_write(TBL_CMD_ADDR, 32'h1);
    reg_expect(TBL_ADDR_ADDR, tbl_addr(10, 1'b0, 4, 1'b0, 1, 1'b0, 1'b0), 32'h0001_FFFF,
               "TBL_ADDR after a commit by TBL_CMD");
    fetch_compare(1, 4, 1'b0, 10, word, 8);

    // commands other than commit and fetch
    reg_refused(1'b1, TBL_CMD_ADDR, 32'h0, "TBL_CMD 0");
    reg_refused(1'b1, TBL_CMD_ADDR, 32'h3, "TBL_CMD 3");

    // count word above 63
    reg_write(TBL_ADDR_ADDR, tbl_addr(64, 1'b0, 0, 1'b1, 0, 1'b1, 1'b0));
    reg_refused(1'b1, TBL_CMD_ADDR, 32'h1, "commit of count word 64");
    reg_refused(1'b1, TBL_DATA_ADDR, 32'h0, "slice write with count word 64");
    reg_write(TBL_CTRL_ADDR, 32'h0);

    // good traffic
    set_mode(1'b1);
    reg_refused(1'b1, TBL_CTRL_ADDR, 32'h1, "window opened in shaped mode");
    reg_refused(1'b1, POWER_ADDR, 32'h0, "power-down in shaped mode");
    table_traffic("tables good", 0);
    reg_expect(PARITY_ADDR, 32'h0, '1, "PARITY_ERR with good tables");
    reg_expect(BOUND_ADDR, 32'h0, '1, "BOUND_ERR with good tables");

    // bad parity in lane 1 engine 3, bound error in lane 3 engine 6
    set_mode(1'b0);
    reg_write(TBL_CTRL_ADDR, 32'h1);
    word = count_words[6];
    word[250] = ~word[250];
    write_count_word(1, 3, 6, word);
    word = count_words[6];
    word[196 +: 49] = '0;
    word[255:245] = count_parity(word[244:0]);
    write_count_word(3, 6, 6, word);
    reg_write(TBL_CTRL_ADDR, 32'h0);
    set_mode(1'b1);
    care_mask = '1;
    for (int p = 0; p < 6; p++) begin
      care_mask[3 * (48 * 1 + 6 * 3 + p) +: 3] = '0;
      care_mask[3 * (48 * 3 + 6 * 6 + p) +: 3] = '0;
    end
    table_traffic("tables with errors", 20);
    care_mask = '1;
    reg_expect(PARITY_ADDR, 32'h0000_0800, '1, "PARITY_ERR for lane 1 engine 3");
    reg_expect(BOUND_ADDR, 32'h4000_0000, '1, "BOUND_ERR for lane 3 engine 6");
    reg_write(PARITY_ADDR, 32'hFFFF_F7FF);
    reg_expect(PARITY_ADDR, 32'h0000_0800, '1, "PARITY_ERR kept by a write of other bits");
    reg_write(PARITY_ADDR, 32'h0000_0800);
    reg_expect(PARITY_ADDR, 32'h0, '1, "PARITY_ERR cleared");
    reg_write(BOUND_ADDR, 32'h4000_0000);
    reg_expect(BOUND_ADDR, 32'h0, '1, "BOUND_ERR cleared");

    // restore and run again
    set_mode(1'b0);
    reg_write(TBL_CTRL_ADDR, 32'h1);
    write_count_word(1, 3, 6, count_words[6]);
    write_count_word(3, 6, 6, count_words[6]);
    fetch_check(3, 6, 1'b0, 6);
    reg_write(TBL_CTRL_ADDR, 32'h0);
    set_mode(1'b1);
    table_traffic("tables restored", 40);
    reg_expect(PARITY_ADDR, 32'h0, '1, "PARITY_ERR after restore");
    reg_expect(BOUND_ADDR, 32'h0, '1, "BOUND_ERR after restore");
  endtask

  // test: BIST
  task automatic bist_wait_reg(input string text);
    reg_wait(BIST_CTRL_ADDR, 32'h0, 32'h7, 400, text);
  endtask

  task automatic bist_expect_pass(input logic [3:0] lanes, input bit sign, input string text);
    if (sign) reg_expect(BIST_SIGN_ADDR, 32'h0000_0007, 32'h0000_0707, {text, ": BIST_SIGN"});
    for (int k = 0; k < 4; k++)
      if (lanes[k]) reg_expect(BIST_LANE_ADDR + k, 32'h0000_FFFF, '1, $sformatf("%s: BIST_LANE%0d", text, k));
  endtask

  // BIST_CTRL.busy in a read that the core takes exactly distance clk_core cycles after
  // the write that starts BIST with this mask. cfg_clk is locked to clk_core meanwhile,
  // so both requests meet the crossing in the same phase and the distance is exact.
  task automatic bist_busy_after(input logic [4:0] mask, input int distance, output logic busy);
    logic [31:0] data;
    logic err;
    int start_cycle, left;
    cfg_lock = 4;
    repeat (4) @(posedge cfg_clk);
    reg_start(1'b1, BIST_CTRL_ADDR, {27'd0, mask}, 1, 1'b0, '0, '0, "timed BIST start");
    @(posedge reg_req);
    @(posedge cfg_clk);
    start_cycle = core_cycle;
    reg_finish(data, err);

    // step to the last cfg_clk edge before the read, then stretch one low phase onto it
    left = distance;
    while (left >= 16) begin
      @(posedge cfg_clk);
      left = start_cycle + distance - core_cycle;
    end
    if (left < 8) fail($sformatf("timed BIST read %0d cycles after the start cannot be placed", distance));
    cfg_lock_extra = left - 8;
    reg_start(1'b0, BIST_CTRL_ADDR, '0, 1, 1'b0, '0, '0, "timed BIST_CTRL read");
    @(posedge reg_req);
    @(posedge cfg_clk);
    if (core_cycle != start_cycle + distance)
      fail($sformatf("timed BIST read taken %0d cycles after the start, not %0d", core_cycle - start_cycle, distance));
    reg_finish(data, err);
    busy = data[0];
    cfg_lock = 0;
    bist_wait_reg("timed BIST");
  endtask

  task automatic bist_length(input logic [4:0] mask, input int cycles, input string text);
    logic busy;
    bist_busy_after(mask, cycles - 1, busy);
    if (busy !== 1'b1) fail($sformatf("%s: BIST_CTRL.busy is 0 %0d cycles after the start", text, cycles - 1));
    bist_busy_after(mask, cycles, busy);
    if (busy !== 1'b0) fail($sformatf("%s: BIST_CTRL.busy is still 1 %0d cycles after the start", text, cycles));
    bist_expect_pass(mask[3:0], mask[4], text);
    if (busy === 1'b0) note($sformatf("%s: busy for %0d cycles", text, cycles));
  endtask

  // MBIST data register over the TAP
  task automatic tap_mbist(input logic [3:0] lanes, input bit sign, input bit start, output logic [7:0] status);
    logic [31:0] out;
    tap_shift_dr(8, {24'd0, 2'b00, start, sign, lanes}, out);
    status = out[7:0];
  endtask

  task automatic tap_bist_wait(input string text);
    logic [7:0] status;
    int n;
    n = 0;
    do begin
      tap_idle(20);
      tap_mbist(4'h0, 1'b0, 1'b0, status);
      n++;
    end while (status[0] !== 1'b0 && n < 200);
    if (status[0] !== 1'b0) fail({text, ": TAP still sees BIST busy"});
  endtask

  task automatic test_bist();
    int reg_wins;
    logic [3:0] ir_out;
    logic [7:0] status;
    logic [31:0] data;
    logic err;
    note("bist: starts from both ports, refusals, then traffic");
    tap_logic_reset();
    tap_shift_ir(4'b1000, ir_out);
    reg_expect(BIST_SIGN_ADDR, 32'h0, '1, "BIST_SIGN after reset, before any start");

    // lanes off: a lane start is refused, a sign-buffer start runs
    reg_refused(1'b1, BIST_CTRL_ADDR, 32'h0000_0001, "BIST of lane 0 with the lanes off");
    reg_expect(STATUS_ADDR, 32'h2, 32'h2, "STATUS.bist_refused after a refused start");
    reg_write(STATUS_ADDR, 32'h2);
    reg_expect(STATUS_ADDR, 32'h0, 32'h2, "STATUS.bist_refused cleared");
    reg_refused(1'b1, BIST_CTRL_ADDR, 32'h0000_0000, "BIST with an empty mask");
    reg_write(STATUS_ADDR, 32'h2);
    reg_write(BIST_CTRL_ADDR, 32'h0000_0010);
    bist_wait_reg("sign-buffer BIST with the lanes off");
    bist_expect_pass(4'h0, 1'b1, "sign-buffer BIST");
    tap_mbist(4'h2, 1'b0, 1'b1, status);
    tap_idle(10);
    tap_mbist(4'h0, 1'b0, 1'b0, status);
    if (status[0] !== 1'b0 || status[2] !== 1'b1)
      fail($sformatf("TAP start of lane 1 with the lanes off: MBIST status %b, expected refused and idle", status));
    reg_expect(STATUS_ADDR, 32'h2, 32'h2, "STATUS.bist_refused after a refused TAP start");
    reg_write(STATUS_ADDR, 32'h2);

    // full BIST from the register port
    power_up();
    for (int k = 0; k < 4; k++)
      reg_expect(BIST_LANE_ADDR + k, 32'h0, '1, $sformatf("BIST_LANE%0d after power-up, before any start", k));
    reg_write(BIST_CTRL_ADDR, 32'h0000_001F);
    reg_read(BIST_CTRL_ADDR, data);
    check_equal("BIST_CTRL while the register port's BIST runs", data, 32'h3, 32'h7);
    reg_refused(1'b1, TBL_CTRL_ADDR, 32'h1, "window opened while BIST runs");
    reg_refused(1'b1, MODE_ADDR, 32'h0, "MODE write while BIST runs");
    reg_refused(1'b1, POWER_ADDR, 32'h1, "POWER write while BIST runs");
    reg_refused(1'b1, BIST_CTRL_ADDR, 32'h0000_0010, "second start while BIST runs");
    tap_mbist(4'h0, 1'b0, 1'b0, status);
    if (status[1] !== 1'b0) fail("TAP sees itself owning the register port's BIST");
    tap_mbist(4'h1, 1'b0, 1'b1, status);
    bist_wait_reg("full BIST from the register port");
    bist_expect_pass(4'hF, 1'b1, "register-port BIST");
    reg_expect(STATUS_ADDR, 32'h2, 32'h2, "STATUS.bist_refused after starts during BIST");
    reg_write(STATUS_ADDR, 32'h2);

    // full BIST from the TAP
    tap_mbist(4'hF, 1'b0, 1'b1, status);
    tap_idle(10);
    tap_mbist(4'h0, 1'b0, 1'b0, status);
    if (status[1:0] !== 2'b11) fail($sformatf("TAP start: MBIST status %b, expected busy and owned by the TAP", status));
    reg_read(BIST_CTRL_ADDR, data);
    check_equal("BIST_CTRL while the TAP's BIST runs", data, 32'h5, 32'h7);
    reg_refused(1'b1, BIST_CTRL_ADDR, 32'h0000_000F, "register start while the TAP's BIST runs");
    reg_refused(1'b1, MODE_ADDR, 32'h1, "MODE write while the TAP's BIST runs");
    tap_bist_wait("full BIST from the TAP");
    tap_mbist(4'h0, 1'b0, 1'b0, status);
    if (status[3] !== 1'b0) fail("TAP MBIST status shows a fail on good macros");
    bist_expect_pass(4'hF, 1'b0, "TAP BIST");
    reg_write(STATUS_ADDR, 32'h2);

    // both ports at once: each attempt moves tck by 0.7 ns against cfg_clk to sweep the
    // order, and the cycle distance, in which the two starts reach the arbiter
    reg_wins = 0;
    for (int attempt = 0; attempt < 8; attempt++) begin
      logic reg_refusal;
      logic [7:0] after;
      tck_stretch_ns = 0.7;
      @(negedge tck);
      tap_start(3, 8, 32'h0000_0030);
      repeat (12 + attempt % 2) @(posedge tck);
      reg_access(1'b1, BIST_CTRL_ADDR, 32'h0000_0010, data, reg_refusal);
      tap_finish(data);
      reg_read(BIST_CTRL_ADDR, data);
      if (data[0] !== 1'b1) fail("no BIST running after a double start");
      else if (data[2:1] !== (reg_refusal ? 2'b10 : 2'b01))
        fail($sformatf("double start: reg_err %b but BIST_CTRL 0x%08h", reg_refusal, data));
      if (!reg_refusal) reg_wins++;
      bist_wait_reg("BIST after a double start");
      reg_expect(STATUS_ADDR, 32'h2, 32'h2, "STATUS.bist_refused after a double start");
      tap_mbist(4'h0, 1'b0, 1'b0, after);
      if (after[2] !== 1'b1) fail("TAP does not see STATUS.bist_refused");
      if (after[4] !== 1'b1) fail("TAP does not see the masked BIST done");
      bist_expect_pass(4'h0, 1'b1, "double start");
      reg_write(STATUS_ADDR, 32'h2);
    end
    note($sformatf("bist: register port won %0d of 8 double starts", reg_wins));

    // refused in an open window and in shaped mode
    reg_write(TBL_CTRL_ADDR, 32'h1);
    reg_refused(1'b1, BIST_CTRL_ADDR, 32'h0000_000F, "BIST with the table window open");
    tap_mbist(4'hF, 1'b0, 1'b1, status);
    tap_idle(10);
    reg_expect(BIST_CTRL_ADDR, 32'h0, 32'h7, "no BIST after a TAP start with the window open");
    reg_write(TBL_CTRL_ADDR, 32'h0);
    reg_write(STATUS_ADDR, 32'h2);
    set_mode(1'b1);
    reg_refused(1'b1, BIST_CTRL_ADDR, 32'h0000_0010, "BIST in shaped mode");
    tap_mbist(4'hF, 1'b1, 1'b1, status);
    tap_idle(10);
    tap_mbist(4'h0, 1'b0, 1'b0, status);
    if (status[0] !== 1'b0 || status[2] !== 1'b1)
      fail($sformatf("TAP start in shaped mode: MBIST status %b, expected refused and idle", status));
    reg_expect(BIST_CTRL_ADDR, 32'h0, 32'h7, "no BIST after starts in shaped mode");
    set_mode(1'b0);

    // BIST overwrote the tables: reload and run traffic
    load_tables(1'b1);
    set_mode(1'b1);
    run_case("shaped_extreme");
    reg_expect(PARITY_ADDR, 32'h0, '1, "PARITY_ERR after reload");

    // BIST again on macros that traffic has filled
    set_mode(1'b0);
    reg_write(BIST_CTRL_ADDR, 32'h0000_001F);
    bist_wait_reg("BIST after traffic");
    bist_expect_pass(4'hF, 1'b1, "BIST after traffic");

    // time each BIST to the cycle
    note("bist: length of a sign-buffer BIST and of a lane BIST, to the clk_core cycle");
    bist_length(5'h10, SIGN_BIST_CYCLES, "sign-buffer BIST");
    bist_length(5'h0F, LANE_BIST_CYCLES, "lane BIST");

    // a lane run restarted after a pass and ended by a supply loss reads all ones
    note("bist: lane BIST restarted after a pass, ended by a supply loss");
    reg_write(BIST_CTRL_ADDR, 32'h0000_000F);
    repeat (100) @(negedge clk_core);
    supply_drop();
    bist_wait_reg("lane BIST ended by a supply loss");
    for (int k = 0; k < 4; k++)
      reg_expect(BIST_LANE_ADDR + k, 32'hFFFF_FFFF, '1, $sformatf("BIST_LANE%0d after a loss ended a restarted run", k));
  endtask

  // test: power sequence
  task automatic test_power();
    logic [31:0] data;
    int last_state, state, n;
    real write_ns;
    real write_ack_ns;
    note("power: sequencer states and the VDD_S handshake");
    reg_expect(POWER_ADDR, POWER_RESET, '1, "POWER after reset");

    // power-up: states climb 1 to 5, lanes on only after the counts
    reg_write(POWER_ADDR, 32'h1);
    write_ns = req_ns;
    if (pwr_vdds_en !== 1'b1) fail("pwr_vdds_en low after POWER.on");
    last_state = 0;
    n = 0;
    do begin
      reg_read(POWER_ADDR, data);
      state = data[7:4];
      if (state < last_state || state > 5 || state == 0)
        fail($sformatf("power-up: state %0d after %0d", state, last_state));
      if (data[8] !== (state == 5)) fail($sformatf("POWER.lanes_on %b in state %0d", data[8], state));
      if (state >= 2 && pwr_vdds_good !== 1'b1) fail($sformatf("state %0d before pwr_vdds_good", state));
      if (data[8] === 1'b1 && ack_ns < good_rise_ns + 88 * core_period_ns)
        fail("lanes on less than 88 cycles after pwr_vdds_good");
      last_state = state;
      n++;
    end while (state != 5 && n < 400);
    note($sformatf("power-up: pwr_vdds_en at %.1f ns, good at %.1f ns, lanes on by %.1f ns",
                   en_rise_ns, good_rise_ns, ack_ns));
    if (en_rise_ns < write_ns) fail("pwr_vdds_en rose before the POWER write");

    // power-down: pwr_vdds_en falls 24 cycles after state 5 is left
    reg_write(POWER_ADDR, 32'h0);
    write_ns = req_ns;
    write_ack_ns = ack_ns;
    reg_read(POWER_ADDR, data);
    if (data[8] !== 1'b0) fail("lanes still on after POWER.on = 0");
    reg_wait(POWER_ADDR, 32'h90, 32'hF1, 100, "state 9 after power-down");
    if (en_fall_ns < write_ns + 24 * core_period_ns)
      fail($sformatf("pwr_vdds_en fell %.1f ns after the POWER write, under 24 cycles", en_fall_ns - write_ns));
    if (en_fall_ns > write_ack_ns + 32 * core_period_ns)
      fail($sformatf("pwr_vdds_en fell %.1f ns after the POWER write was acknowledged", en_fall_ns - write_ack_ns));
    if (pwr_vdds_en !== 1'b0) fail("pwr_vdds_en high in state 9");
    if (pwr_vdds_good !== 1'b1) fail("regulator model: pwr_vdds_good fell too early for the test");
    reg_wait(POWER_ADDR, 32'h00, 32'h1F1, 100, "state 0 after pwr_vdds_good falls");
    if (pwr_vdds_good !== 1'b0) fail("state 0 while pwr_vdds_good is high");

    // power-up requested while pwr_vdds_good is still high from the last power-down
    note("power: power-up right after a power-down, pwr_vdds_good still high");
    reg_write(POWER_ADDR, 32'h1);
    reg_wait(POWER_ADDR, 32'h151, 32'h1F1, 400, "lanes on");
    fall_ns = 1500;
    reg_write(POWER_ADDR, 32'h0);
    n = 0;
    while (pwr_vdds_en !== 1'b0 && n < 200) begin
      @(negedge clk_core);
      n++;
    end
    reg_write(POWER_ADDR, 32'h1);
    while (pwr_vdds_good === 1'b1) begin
      reg_read(POWER_ADDR, data);
      if (pwr_vdds_good === 1'b1) begin
        if (data[7:4] != 9 || data[8] !== 1'b0)
          fail($sformatf("sequencer left state 9 for %0d while the old pwr_vdds_good is high", data[7:4]));
        if (pwr_vdds_en !== 1'b0) fail("pwr_vdds_en rose while the old pwr_vdds_good is high");
      end
    end
    note($sformatf("power: pwr_vdds_good fell at %.1f ns", good_fall_ns));
    fall_ns = 150;
    reg_wait(POWER_ADDR, 32'h151, 32'h1F1, 400, "lanes on after the second power-up");
    if (en_rise_ns < good_fall_ns) fail("pwr_vdds_en rose before the old pwr_vdds_good fell");
    if (ack_ns < good_rise_ns + 88 * core_period_ns) fail("lanes on too early after the second power-up");

    // a core reset in state 5 also waits for the old pwr_vdds_good to fall
    note("power: core reset with the lanes on");
    fall_ns = 1500;
    rst_n = 1'b0;
    repeat (3) @(negedge clk_core);
    if (pwr_vdds_en !== 1'b0) fail("pwr_vdds_en high during a core reset");
    repeat (10) @(negedge clk_core);
    rst_n = 1'b1;
    repeat (10) @(negedge clk_core);
    reg_expect(POWER_ADDR, POWER_RESET | 32'h90, '1, "POWER after core reset");
    reg_write(POWER_ADDR, 32'h1);
    while (pwr_vdds_good === 1'b1) begin
      reg_read(POWER_ADDR, data);
      if (pwr_vdds_good === 1'b1 && (data[7:4] != 9 || pwr_vdds_en !== 1'b0))
        fail($sformatf("state %0d after core reset while the old pwr_vdds_good is high", data[7:4]));
    end
    fall_ns = 150;
    reg_wait(POWER_ADDR, 32'h151, 32'h1F1, 400, "lanes on after core reset and power-up");

    // power-down asked for during a power-up waits for state 5
    note("power: power-down requested during a power-up");
    set_mode(1'b1);
    reg_refused(1'b1, POWER_ADDR, 32'h0, "power-down in shaped mode");
    set_mode(1'b0);
    power_down();
    reg_write(POWER_ADDR, 32'h1);
    write_ns = req_ns;
    reg_write(POWER_ADDR, 32'h0);
    reg_wait(POWER_ADDR, 32'h0, 32'h1F1, 400, "state 0 after a power-down during power-up");
    if (en_rise_ns < write_ns || en_fall_ns < en_rise_ns + 112 * core_period_ns)
      fail("power-down during power-up did not pass through state 5");
    reg_expect(STATUS_ADDR, 32'h0, 32'h1F, "STATUS after power cycles with no fault");
    power_faults();
  endtask

  // Time-outs use limits of 1 unit, the smallest: a RAMP time-out then takes 2^14 cycles and a
  // DISCHARGE time-out 2^16, which the runs can afford, where the reset values would take
  // millions of cycles.
  task automatic power_faults();
    logic [31:0] data;
    int release_cycle;
    note("power: RAMP time-out, the pin held low, ramp_limit 1 written after entry");
    supply_force(1'b0);
    reg_write(POWER_ADDR, 32'h1);
    wait_enable(1'b1);
    repeat (200) @(negedge clk_core);
    reg_write(POWER_ADDR, 32'h0201_0001);
    reg_expect(STATUS_ADDR, 32'h0, 32'h1F, "STATUS in RAMP before the time-out");
    while (pwr_vdds_en === 1'b1 && core_cycle < en_rise_cycle + 20000) @(negedge clk_core);
    #0.1;
    check_true(pwr_vdds_en === 1'b0 && en_fall_cycle - en_rise_cycle == 16384,
               $sformatf("RAMP time-out: pwr_vdds_en high for %0d cycles, expected 16384",
                         pwr_vdds_en === 1'b0 ? en_fall_cycle - en_rise_cycle : core_cycle - en_rise_cycle));

    // The regulator comes up late, just after the time-out. DISCHARGE counts its units from its
    // own entry, so discharge_limit 2 gives no time-out in the 2^16 - 2^14 cycles that would
    // end a unit had the count of RAMP run on.
    supply_force(1'b1);
    reg_expect(STATUS_ADDR, 32'h8, 32'h1F, "STATUS.ramp_timeout after a RAMP time-out");
    wait_cycle(en_fall_cycle + 49152 + 40);
    reg_expect(STATUS_ADDR, 32'h8, 32'h1F, "STATUS in DISCHARGE after a RAMP time-out, the pin high");
    reg_expect(POWER_ADDR, 32'h0201_0090, '1, "POWER after a RAMP time-out: on cleared, state 9 while the pin is high");
    check_true(pwr_vdds_en === 1'b0, "pwr_vdds_en high in DISCHARGE after a RAMP time-out");

    // A limit of 1, above the units elapsed, takes effect in this visit, and POWER.on = 1 waits
    // for OFF. The flag falls in the last cycle of the unit, so DISCHARGE is left before the
    // time-out would occur.
    reg_write(POWER_ADDR, 32'h0101_0001);
    wait_cycle(en_fall_cycle + 65533);
    supply_force(1'b0);
    reg_wait(POWER_ADDR, 32'h0101_0001, '1, 20, "POWER in OFF after the discharge that followed a RAMP time-out");
    reg_expect(STATUS_ADDR, 32'h8, 32'h1F, "STATUS after a fall seen in the last cycle of a DISCHARGE unit");

    // the block stays in OFF, with POWER.on written, until ramp_timeout is cleared
    supply_release();
    reg_write(STATUS_ADDR, 32'h17);
    repeat (100) @(negedge clk_core);
    reg_expect(STATUS_ADDR, 32'h8, 32'h1F, "STATUS.ramp_timeout kept by a write of the other bits");
    reg_expect(POWER_ADDR, 32'h0101_0001, '1, "POWER held in state 0 by STATUS.ramp_timeout");
    check_true(pwr_vdds_en === 1'b0, "pwr_vdds_en high while STATUS.ramp_timeout is set");

    // a low pulse in OFF is no fault
    supply_force(1'b1);
    repeat (4) @(negedge clk_core);
    supply_pulse(0.3);
    repeat (8) @(negedge clk_core);
    supply_release();
    reg_expect(STATUS_ADDR, 32'h8, 32'h1F, "STATUS after a low pulse in OFF");
    reg_write(STATUS_ADDR, 32'h8);
    reg_wait(POWER_ADDR, 32'h151, 32'h1F1, 100, "lanes on once STATUS.ramp_timeout is cleared");
    reg_expect(STATUS_ADDR, 32'h0, 32'h1F, "STATUS.ramp_timeout cleared");

    // DISCHARGE time-out: a core reset with the lanes on, the pin left high, and limits of 1
    // written after the reset together with a power-up that waits for the discharge
    note("power: DISCHARGE time-out after a core reset with the lanes on, the pin held high");
    supply_force(1'b1);
    rst_n = 1'b0;
    repeat (10) @(negedge clk_core);
    rst_n = 1'b1;
    release_cycle = core_cycle;
    repeat (10) @(negedge clk_core);
    reg_write(POWER_ADDR, 32'h0101_0001);
    wait_cycle(release_cycle + 65536 - 80);
    reg_expect(STATUS_ADDR, 32'h0, 32'h1F, "STATUS in DISCHARGE before the time-out");
    wait_cycle(release_cycle + 65536 + 40);
    reg_expect(STATUS_ADDR, 32'h10, 32'h1F, "STATUS.discharge_timeout after a DISCHARGE time-out");
    reg_expect(POWER_ADDR, 32'h0101_0091, '1, "POWER after a DISCHARGE time-out: state 9, on kept");
    check_true(pwr_vdds_en === 1'b0, "pwr_vdds_en high after a DISCHARGE time-out");

    // The discharge, then a power-up whose flag rises in the last cycle of RAMP, which is left
    // before the time-out occurs. A pin that rises after a fall takes three cycles through the
    // fall hold and the synchronizer.
    supply_force(1'b0);
    wait_enable(1'b1);
    wait_cycle(en_rise_cycle + 16380);
    supply_force(1'b1);
    reg_wait(POWER_ADDR, 32'h0101_0151, '1, 100, "lanes on after pwr_vdds_good in the last cycle of RAMP");
    supply_release();
    reg_expect(STATUS_ADDR, 32'h10, 32'h1F, "STATUS.discharge_timeout kept through the power-up");
    reg_write(STATUS_ADDR, 32'h10);
    reg_expect(STATUS_ADDR, 32'h0, 32'h1F, "STATUS.discharge_timeout cleared");

    // a low pulse in DISCHARGE is the fall that the sequencer waits for
    note("power: low pulse in DISCHARGE with the pin held high");
    supply_force(1'b1);
    reg_write(POWER_ADDR, POWER_RESET);
    reg_wait(POWER_ADDR, 32'h090, 32'h1F1, 20, "state 9 after a power-down");
    repeat (20) @(negedge clk_core);
    supply_pulse(0.3);
    reg_wait(POWER_ADDR, 32'h0, 32'h1F1, 10, "state 0 after a low pulse in DISCHARGE");
    reg_expect(STATUS_ADDR, 32'h0, 32'h1F, "STATUS after a low pulse in DISCHARGE");
    supply_release();
    reg_wait(POWER_ADDR, 32'h0, 32'h1F1, 100, "state 0 after the pin falls");
  endtask

  // test: supply faults
  // Cycle distance from the first cfg_clk edge of a locked request to the cycle in which the
  // core takes it, found by find_reach
  int reach = -1;

  // An access with cfg_clk locked to clk_core, so that the core takes it a fixed number of
  // cycles after start_cycle, the core cycle of the first cfg_clk edge of the request
  task automatic locked_start(input bit we, input logic [7:0] addr, input logic [31:0] wdata,
                              output int start_cycle);
    cfg_lock = 2;
    repeat (4) @(posedge cfg_clk);
    reg_start(we, addr, wdata, 0, 1'b0, '0, '0, "");
    @(posedge reg_req);
    @(posedge cfg_clk);
    start_cycle = core_cycle;
  endtask

  task automatic locked_finish(output logic [31:0] rdata, output logic err);
    reg_finish(rdata, err);
    cfg_lock = 0;
  endtask

  // a fall in the middle of the current cycle: a pulse of width_ns, or with width 0 a fall held
  // until the sequencer drops pwr_vdds_en
  task automatic supply_fall(input real width_ns);
    if (width_ns > 0.0) supply_pulse(width_ns);
    else supply_drop();
  endtask

  // Drop the supply in ON while a locked access is under way, the pin falling in cycle
  // start + distance, and check that pwr_vdds_en falls at the third edge after the fall
  task automatic loss_access(input bit we, input logic [7:0] addr, input logic [31:0] wdata,
                             input int distance, input real width_ns, input string text,
                             output logic [31:0] rdata, output logic err);
    int start_cycle, fall_cycle;
    locked_start(we, addr, wdata, start_cycle);
    wait_cycle(start_cycle + distance);
    fall_cycle = core_cycle;
    supply_fall(width_ns);
    locked_finish(rdata, err);
    wait_enable(1'b0);
    check_true(en_fall_cycle == fall_cycle + 3,
               $sformatf("%s: pwr_vdds_en fell %0d cycles after the cycle of the pin's fall, expected 3",
                         text, en_fall_cycle - fall_cycle));
  endtask

  // back to ON after a loss: state 0, cause bits cleared, POWER.on written with the time-outs
  task automatic supply_return(input string text);
    reg_wait(POWER_ADDR, 32'h0, 32'h1F1, 100, {text, ": state 0 after the loss"});
    reg_write(STATUS_ADDR, 32'h1F);
    reg_write(POWER_ADDR, POWER_RESET | 32'h1);
    reg_wait(POWER_ADDR, 32'h151, 32'h1F1, 100, {text, ": lanes on after the recovery"});
  endtask

  // A POWER read whose pin falls distance cycles after its start: it sees the lanes on in the
  // cycle in which the loss is first seen and off from the next. The search walks the distance
  // until the read changes, and sets reach so that an access taken in the loss's first cycle
  // starts with the pin falling at reach - 2.
  task automatic find_reach();
    logic [31:0] data, last, seen_off, seen_on;
    logic err;
    int distance, step, found;
    note("supply: POWER read across a loss in ON, to place accesses on the cycle of the loss");
    distance = 1;
    found = -1;
    loss_access(1'b0, POWER_ADDR, '0, distance, 0.0, "supply: POWER read across a loss", data, err);
    supply_return("supply: POWER read across a loss");
    step = data[8] ? -1 : 1;
    for (int n = 0; n < 8 && found < 0; n++) begin
      last = data;
      distance = distance + step;
      loss_access(1'b0, POWER_ADDR, '0, distance, n % 2 ? 0.3 : 0.0, "supply: POWER read across a loss", data, err);
      supply_return("supply: POWER read across a loss");
      if (data[8] !== last[8]) found = step > 0 ? distance - 1 : distance;
    end
    if (found < 0) begin
      fail("supply: no read across a loss saw POWER.lanes_on change");
      return;
    end
    seen_off = step > 0 ? last : data;
    seen_on = step > 0 ? data : last;
    check_equal("supply: POWER read in the cycle after the loss is first seen", seen_off,
                POWER_RESET | 32'h090, '1);
    check_equal("supply: POWER read in the cycle in which the loss is first seen", seen_on,
                POWER_RESET | 32'h151, '1);
    reach = found + 3;
    note($sformatf("supply: a locked access reaches the core %0d cycles after its start", reach));
  endtask

  // an access taken in the first cycle in which the loss is seen
  task automatic loss_refused(input logic [7:0] addr, input logic [31:0] wdata, input real width_ns,
                              input string text);
    logic [31:0] data;
    logic err;
    loss_access(1'b1, addr, wdata, reach - 2, width_ns, text, data, err);
    check_true(err === 1'b1, $sformatf("%s: not refused", text));
  endtask

  // a locked power-down, optionally with a low pulse in cycle take + pulse_at, where take is
  // the cycle in which the core takes the write
  task automatic locked_power_down(input int pulse_at, input string text);
    logic [31:0] data;
    logic err;
    int start_cycle, take;
    locked_start(1'b1, POWER_ADDR, POWER_RESET, start_cycle);
    take = start_cycle + reach;
    if (pulse_at >= 0) begin
      wait_cycle(take + pulse_at);
      supply_pulse(0.4);
    end
    locked_finish(data, err);
    check_true(err === 1'b0, $sformatf("%s: power-down refused", text));
    wait_enable(1'b0);
    if (pulse_at < 0)
      check_true(en_fall_cycle == take + 26,
                 $sformatf("%s: pwr_vdds_en fell %0d cycles after the write was taken, expected 26", text,
                           en_fall_cycle - take));
    else
      check_true(en_fall_cycle == take + pulse_at + 3,
                 $sformatf("%s: pwr_vdds_en fell %0d cycles after the pulse, expected 3", text,
                           en_fall_cycle - take - pulse_at));
  endtask

  // a power-up whose pin the test raises in cycle rise, with a low pulse in cycle rise + pulse_at
  task automatic pulsed_power_up(input int pulse_at, input string text);
    int rise;
    supply_force(1'b0);
    reg_write(POWER_ADDR, POWER_RESET | 32'h1);
    repeat (20) @(negedge clk_core);
    check_true(pwr_vdds_en === 1'b1, $sformatf("%s: pwr_vdds_en low after POWER.on", text));
    supply_force(1'b1);
    rise = core_cycle;
    wait_cycle(rise + pulse_at);
    supply_pulse(0.4);
    wait_enable(1'b0);
    check_true(en_fall_cycle == rise + pulse_at + 3,
               $sformatf("%s: pwr_vdds_en fell %0d cycles after the pulse, expected 3", text,
                         en_fall_cycle - rise - pulse_at));
    supply_release();
    reg_expect(STATUS_ADDR, 32'h4, 32'h1F, {text, ": STATUS.supply_lost"});
    supply_return(text);
  endtask

  task automatic test_supply();
    logic [31:0] data;
    logic [7:0] status;
    logic [3:0] ir_out;
    logic err;
    int start_cycle, take;
    note("supply: losses of VDD_S in every watched state, refusals on the loss's first cycle, recovery");

    // A quick regulator and cfg_clk at 2 ns keep the many recoveries short; the accesses that
    // meet a loss are locked to clk_core instead.
    rise_ns = 10;
    fall_ns = 10;
    cfg_half_ns = 1.0;
    power_up();
    find_reach();
    if (reach < 0) return;

    // a power-down with no fault, timed from the cycle of the write
    locked_power_down(-1, "supply: locked power-down");
    reg_expect(STATUS_ADDR, 32'h0, 32'h1F, "supply: STATUS after a power-down with no fault");
    reg_wait(POWER_ADDR, 32'h0, 32'h1F1, 100, "supply: state 0 after the power-down");
    power_up();

    // accesses taken in the first cycle in which the loss is seen
    note("supply: accesses taken in the first cycle of a loss");
    loss_refused(MODE_ADDR, 32'h1, 0.0, "supply: MODE.shaped = 1 on the loss's first cycle");
    reg_expect(MODE_ADDR, 32'h0, 32'h7, "supply: MODE after a refused shaped write");
    supply_return("supply: MODE write");
    loss_refused(TBL_CTRL_ADDR, 32'h1, 0.3, "supply: TBL_CTRL.open = 1 on the loss's first cycle");
    reg_expect(TBL_CTRL_ADDR, 32'h0, '1, "supply: TBL_CTRL after a refused open");
    supply_return("supply: TBL_CTRL write");
    loss_refused(BIST_CTRL_ADDR, 32'h0000_000F, 2.0, "supply: lane BIST start on the loss's first cycle");
    reg_expect(STATUS_ADDR, 32'h6, 32'h1F, "supply: STATUS after a lane BIST refused by a loss");
    reg_expect(BIST_CTRL_ADDR, 32'h0, 32'h7, "supply: BIST_CTRL after a refused start");
    supply_return("supply: BIST start");
    reg_write(TBL_CTRL_ADDR, 32'h1);
    reg_write(TBL_ADDR_ADDR, tbl_addr(20, 1'b0, 0, 1'b1, 0, 1'b1, 1'b1));
    loss_refused(TBL_DATA_ADDR, 32'h1234_5678, 0.0, "supply: TBL_DATA0 write on the loss's first cycle");
    reg_expect(TBL_CTRL_ADDR, 32'h0, '1, "supply: TBL_CTRL after a loss with the window open");
    supply_return("supply: TBL_DATA write");

    // a supply loss wins over a write of POWER.on in the same cycle
    loss_access(1'b1, POWER_ADDR, POWER_RESET | 32'h1, reach - 2, 0.0, "supply: POWER.on = 1 on the loss's first cycle",
                data, err);
    check_true(err === 1'b0, "supply: POWER write on the loss's first cycle refused");
    reg_wait(POWER_ADDR, POWER_RESET, '1, 100, "supply: POWER after a loss met a write of POWER.on");
    supply_return("supply: POWER write");

    // a table access that waits for the lanes when they stop being ready
    note("supply: auto commit in flight when the supply falls");
    reg_write(TBL_CTRL_ADDR, 32'h1);
    reg_write(TBL_ADDR_ADDR, tbl_addr(20, 1'b0, 0, 1'b1, 0, 1'b1, 1'b1));
    loss_access(1'b1, TBL_DATA_ADDR + 7, 32'h8765_4321, reach - 1, 0.3, "supply: auto commit in flight", data, err);
    check_true(err === 1'b1, "supply: auto commit in flight not ended with reg_err");
    reg_expect(TBL_ADDR_ADDR, tbl_addr(20, 1'b0, 0, 1'b1, 0, 1'b1, 1'b1), '1, "supply: TBL_ADDR after an auto commit ended by a loss");
    reg_expect(TBL_CTRL_ADDR, 32'h0, '1, "supply: TBL_CTRL after an auto commit ended by a loss");
    supply_return("supply: auto commit");

    // a low pulse in each state of power-down and power-up is a supply loss in full
    note("supply: low pulses in states 2, 3, 4, 6, 7 and 8");
    locked_power_down(1, "supply: pulse seen in ISOLATE");
    reg_expect(STATUS_ADDR, 32'h4, 32'h1F, "supply: STATUS after a pulse in ISOLATE");
    supply_return("supply: pulse in ISOLATE");
    locked_power_down(10, "supply: pulse seen in RESET");
    reg_expect(STATUS_ADDR, 32'h4, 32'h1F, "supply: STATUS after a pulse in RESET");
    supply_return("supply: pulse in RESET");
    locked_power_down(21, "supply: pulse seen in STOP");
    reg_expect(STATUS_ADDR, 32'h4, 32'h1F, "supply: STATUS after a pulse in STOP");
    supply_return("supply: pulse in STOP");
    power_down();
    pulsed_power_up(30, "supply: pulse seen in SETTLE");
    power_down();
    pulsed_power_up(72, "supply: pulse seen in CLOCK");
    power_down();
    pulsed_power_up(84, "supply: pulse seen in RELEASE");

    // held in OFF until the cause bit is cleared; the sequencer leaves in the cycle after the clear
    note("supply: held in OFF after a loss until STATUS.supply_lost is cleared");
    @(negedge clk_core);
    supply_drop();
    reg_wait(POWER_ADDR, 32'h0, 32'h1F1, 100, "supply: state 0 after a loss in ON");
    reg_write(POWER_ADDR, POWER_RESET | 32'h1);
    reg_write(STATUS_ADDR, 32'h1B);
    reg_expect(POWER_ADDR, POWER_RESET | 32'h1, '1, "supply: POWER.on written while supply_lost blocks");
    reg_expect(STATUS_ADDR, 32'h4, 32'h1F, "supply: STATUS.supply_lost kept by a write of the other bits");
    check_true(pwr_vdds_en === 1'b0, "supply: pwr_vdds_en high while STATUS.supply_lost is set");
    locked_start(1'b1, STATUS_ADDR, 32'h4, start_cycle);
    take = start_cycle + reach;
    locked_finish(data, err);
    wait_enable(1'b1);
    check_true(en_rise_cycle == take + 2,
               $sformatf("supply: pwr_vdds_en rose %0d cycles after the clear of STATUS.supply_lost was taken, expected 2",
                         en_rise_cycle - take));
    reg_wait(POWER_ADDR, 32'h151, 32'h1F1, 100, "supply: lanes on after the cause bit is cleared");

    // a pulse in ON with the pin high again at once: DISCHARGE waits for a real fall
    note("supply: low pulse in ON, the pin held high after it");
    supply_force(1'b1);
    @(negedge clk_core);
    supply_pulse(0.3);
    repeat (60) @(negedge clk_core);
    reg_expect(POWER_ADDR, POWER_RESET | 32'h090, '1, "supply: POWER after a pulse in ON with the pin high again");
    supply_release();
    supply_return("supply: pulse in ON");

    // a lane BIST accepted in the cycle before the loss is seen ends as failed
    loss_access(1'b1, BIST_CTRL_ADDR, 32'h0000_0004, reach - 1, 0.0, "supply: lane BIST start before the loss",
                data, err);
    check_true(err === 1'b0, "supply: lane BIST start in the cycle before the loss refused");
    bist_wait_reg("supply: BIST started before the loss");
    reg_expect(BIST_LANE_ADDR + 2, 32'hFFFF_FFFF, '1, "supply: BIST_LANE2 after a start just before the loss");
    supply_return("supply: BIST start before the loss");

    // a lane BIST started by the TAP, ended by a loss while trst_n is asserted
    note("supply: TAP BIST of lanes 0, 1 and 3 and the sign buffer ended by a loss");
    tap_logic_reset();
    tap_shift_ir(4'b1000, ir_out);
    tap_mbist(4'hB, 1'b1, 1'b1, status);
    tap_idle(4);
    reg_expect(BIST_CTRL_ADDR, 32'h5, 32'h7, "supply: BIST_CTRL while the TAP's BIST runs");
    trst_n = 1'b0;
    @(negedge clk_core);
    supply_drop();
    reg_expect(BIST_CTRL_ADDR, 32'h5, 32'h7, "supply: BIST_CTRL until the sign buffer's run ends");
    trst_n = 1'b1;
    bist_wait_reg("supply: BIST ended by a loss");
    for (int k = 0; k < 4; k++)
      reg_expect(BIST_LANE_ADDR + k, k == 2 ? 32'h0 : 32'hFFFF_FFFF, '1,
                 $sformatf("supply: BIST_LANE%0d after a loss ended the run", k));
    reg_expect(BIST_SIGN_ADDR, 32'h0000_0007, 32'h0000_0707, "supply: BIST_SIGN after a loss ended the lane runs");
    tap_shift_ir(4'b1000, ir_out);
    tap_mbist(4'h0, 1'b0, 1'b0, status);
    check_true(status[0] === 1'b0 && status[3] === 1'b1 && status[4] === 1'b1,
               $sformatf("supply: MBIST status %b after a loss ended the lane runs, expected idle, a fail and all done", status));
    reg_expect(STATUS_ADDR, 32'h4, 32'h1F, "supply: STATUS after a loss during BIST");
    supply_return("supply: TAP BIST");

    // a lane run that ended before the fall is not marked, and reads 0 with the lanes off
    note("supply: lane BIST of lanes 1 and 2 to its end, then a loss");
    reg_write(BIST_CTRL_ADDR, 32'h0000_0006);
    bist_wait_reg("supply: lane BIST");
    bist_expect_pass(4'h6, 1'b0, "supply: lane BIST before a loss");
    @(negedge clk_core);
    supply_pulse(0.3);
    reg_wait(POWER_ADDR, 32'h0, 32'h1F1, 100, "supply: state 0 after a loss after BIST");
    for (int k = 0; k < 4; k++)
      reg_expect(BIST_LANE_ADDR + k, 32'h0, '1, $sformatf("supply: BIST_LANE%0d after a loss, run ended before it", k));
    tap_shift_ir(4'b1000, ir_out);
    tap_mbist(4'h0, 1'b0, 1'b0, status);
    check_true(status[3] === 1'b0 && status[4] === 1'b1,
               $sformatf("supply: MBIST status %b after a loss that followed the run, expected no fail and all done", status));

    // resets during a fault: cfg_rst_n changes nothing, rst_n clears the cause bits
    note("supply: cfg_rst_n and rst_n with STATUS.supply_lost set");
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    repeat (3) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (4) @(negedge cfg_clk);
    reg_expect(STATUS_ADDR, 32'h4, 32'h1F, "supply: STATUS.supply_lost after cfg_rst_n");
    reg_expect(POWER_ADDR, POWER_RESET, '1, "supply: POWER after cfg_rst_n during a fault");
    rst_n = 1'b0;
    repeat (10) @(negedge clk_core);
    rst_n = 1'b1;
    repeat (10) @(negedge clk_core);
    reg_expect(STATUS_ADDR, 32'h0, 32'h1F, "supply: STATUS after rst_n during a fault");
    reg_wait(POWER_ADDR, POWER_RESET, '1, 100, "supply: POWER after rst_n during a fault");
  endtask

  // a loss in ON and the recovery that the interface gives to software
  task automatic supply_recovery();
    note("supply: loss in ON, then the recovery of the interface");
    @(negedge clk_core);
    supply_drop();
    reg_wait(POWER_ADDR, 32'h0, 32'h1F1, 100, "supply: state 0 after a loss in ON");
    reg_write(STATUS_ADDR, 32'h1F);
    reg_write(BOUND_ADDR, 32'hFFFF_FFFF);
    reg_write(PARITY_ADDR, 32'hFFFF_FFFF);
    reg_write(DROPS_ADDR, 32'h0);
    reg_expect(STATUS_ADDR, 32'h0, 32'h1F, "supply: STATUS after the recovery's clear");
    power_up();
  endtask

  task automatic supply_traffic();
    int length, fall, change, drops, bad, best, best_bad;

    // A pulse in mid-traffic: frames accepted before it leave with their signs, the lanes' labels
    // fall to amplitude 0 for good although the pin rises again at once, and the distributor
    // changes to bypass at a frame boundary
    note("supply: loss in ON with shaped traffic");
    reg_write(DROPS_ADDR, 32'h0);
    length = 200;
    fall = 62;
    clear_stream(length);
    for (int f = 0; f < 36; f++) put_frame(5 * f, (f + 40) % LIB_FRAMES);
    play_start(length);
    while (core_cycle - stream_base < fall) @(negedge clk_core);
    supply_pulse(0.3);
    play_finish();
    change = -1;
    best = -1;
    best_bad = 1 << 30;
    for (int x = fall + 3; x <= fall + 10 && change < 0; x++) begin
      if (west_beats[x][576] !== 1'b1) continue;
      predict_change(1'b0, length, x, drops);
      clamp_window(fall, length);
      compare_stream("supply: loss in shaped traffic", length, 0, bad);
      if (bad == 0) change = x;
      else if (bad < best_bad) begin
        best_bad = bad;
        best = x;
      end
    end
    if (change < 0) begin
      fail($sformatf("supply: no change to bypass between stream cycles %0d and %0d explains the east beats; closest is %0d",
                     fall + 3, fall + 10, best));
      if (best >= 0) begin
        predict_change(1'b0, length, best, drops);
        clamp_window(fall, length);
        check_stream("supply: loss in shaped traffic", length, "");
      end
    end else begin
      note($sformatf("supply: pin fell in stream cycle %0d, bypass from cycle %0d, %0d drops", fall, change, drops));
      reg_wait(MODE_ADDR, 32'h0, 32'h7, 20, "supply: MODE after a loss in traffic");
      reg_expect(DROPS_ADDR, drops, 32'hFFFF, "supply: DROPS after a loss in traffic");
    end
    reg_expect(STATUS_ADDR, 32'h4, 32'h1F, "supply: STATUS after a loss in traffic");
    reg_expect(BOUND_ADDR, 32'h0, '1, "supply: BOUND_ERR after a loss behind closed clamps");
    reg_expect(PARITY_ADDR, 32'h0, '1, "supply: PARITY_ERR after a loss behind closed clamps");
    reg_wait(POWER_ADDR, POWER_RESET, '1, 100, "supply: POWER after a loss in traffic");
  endtask

  // one write of TBL_ADDR raised by hand; cycles counts cfg_clk cycles up to reg_ack
  task automatic raw_write_wait(output int cycles);
    cycles = 0;
    do begin
      @(negedge cfg_clk);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < 400);
    if (reg_ack !== 1'b1) fail("raw TBL_ADDR write never acknowledged");
    reg_req = 1'b0;
    while (reg_ack !== 1'b0) @(negedge cfg_clk);
  endtask

  // The cfg_clk side leaves reset two cycles after cfg_rst_n rises, through its
  // synchronizer, and its handshake synchronizers, which restart as if the core were
  // busy, take two cycles more. A request held across the release must therefore take
  // at least four cycles longer than the quickest plain request.
  task automatic cfg_release_timing();
    int quickest, cycles;
    string held;
    note("resets: request held across the cfg_rst_n release, against plain requests");
    quickest = 1000;
    for (int i = 0; i < 12; i++) begin
      @(negedge cfg_clk);
      reg_we = 1'b1;
      reg_addr = TBL_ADDR_ADDR;
      reg_wdata = 32'h100 + i;
      reg_req = 1'b1;
      raw_write_wait(cycles);
      if (cycles < quickest) quickest = cycles;
    end
    held = "";
    for (int i = 0; i < 12; i++) begin
      @(negedge cfg_clk);
      cfg_rst_n = 1'b0;
      reg_we = 1'b1;
      reg_addr = TBL_ADDR_ADDR;
      reg_wdata = 32'h200 + i;
      reg_req = 1'b1;
      repeat (2 + i % 3) @(negedge cfg_clk);
      cfg_rst_n = 1'b1;
      raw_write_wait(cycles);
      held = {held, $sformatf(" %0d", cycles)};
      if (cycles < quickest + 4)
        fail($sformatf("request held across cfg_rst_n acknowledged %0d cycles after the release, a plain one after %0d",
                       cycles, quickest));
    end
    note($sformatf("resets: plain request at least %0d cycles, held across the release%s", quickest, held));
    reg_expect(TBL_ADDR_ADDR, 32'h20B, '1, "last write held across cfg_rst_n");
  endtask

  // test: each reset alone
  task automatic test_resets();
    logic [31:0] data;
    logic err;
    logic [3:0] ir_out;
    logic [7:0] status;
    note("resets: each reset alone in mid-traffic and mid-access");
    frame_library();

    // cfg_rst_n in mid-traffic and in mid-access
    clear_stream(300);
    for (int f = 0; f < 50; f++) put_frame(5 * f, f);
    want_bypass(0, 300);
    play_start(300);
    repeat (20) @(negedge clk_core);
    @(negedge cfg_clk);
    reg_we = 1'b1;
    reg_addr = TBL_ADDR_ADDR;
    reg_wdata = 32'h0000_0155;
    reg_req = 1'b1;
    protocol_on = 1'b0;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    repeat (3) @(negedge cfg_clk);
    if (reg_ack !== 1'b0 || reg_err !== 1'b0) fail("reg_ack or reg_err high during cfg_rst_n");
    reg_req = 1'b0;
    repeat (2) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (20) @(negedge cfg_clk);
    if (reg_ack !== 1'b0) fail("reg_ack after cfg_rst_n without a request");
    last_req = reg_req;
    last_ack = reg_ack;
    protocol_on = 1'b1;
    play_finish();
    check_stream("traffic across cfg_rst_n", 300, "traffic undisturbed by cfg_rst_n");
    reg_write(TBL_ADDR_ADDR, 32'h0000_0AAA);
    reg_expect(TBL_ADDR_ADDR, 32'h0000_0AAA, '1, "access after cfg_rst_n");

    // request held high across the cfg_rst_n release
    note("resets: request held across cfg_rst_n");
    protocol_on = 1'b0;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    reg_we = 1'b1;
    reg_addr = TBL_ADDR_ADDR;
    reg_wdata = 32'h0000_0123;
    reg_req = 1'b1;
    repeat (3) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    begin
      int waited;
      waited = 0;
      while (reg_ack !== 1'b1 && waited < 400) begin
        @(negedge cfg_clk);
        waited++;
      end
      if (reg_ack !== 1'b1) fail("request held across cfg_rst_n never acknowledged");
      else if (reg_err !== 1'b0) fail("request held across cfg_rst_n refused");
      reg_req = 1'b0;
      waited = 0;
      while (reg_ack !== 1'b0 && waited < 400) begin
        @(negedge cfg_clk);
        waited++;
      end
    end
    last_req = reg_req;
    last_ack = reg_ack;
    protocol_on = 1'b1;
    reg_expect(TBL_ADDR_ADDR, 32'h0000_0123, '1, "write held across cfg_rst_n");

    // access in the first cycle after cfg_rst_n: the request rises 0.5 ns after the release
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    repeat (2) @(negedge cfg_clk);
    @(posedge cfg_clk);
    #2.0;
    cfg_rst_n = 1'b1;
    reg_write(TBL_ADDR_ADDR, 32'h0000_0321);
    reg_expect(TBL_ADDR_ADDR, 32'h0000_0321, '1, "write right after cfg_rst_n");
    cfg_release_timing();

    // rst_n in mid-access: a short pulse
    note("resets: short core reset in mid-access");
    reg_write(TBL_ADDR_ADDR, 32'h0000_0077);
    reg_start(1'b1, TBL_ADDR_ADDR, 32'h0001_5555, 0, 1'b0, '0, '0, "");
    @(posedge reg_req);
    #3;
    rst_n = 1'b0;
    #0.4;
    rst_n = 1'b1;
    reg_finish(data, err);
    if (err !== 1'b1) fail("access across a short core reset not ended with reg_err");
    reg_expect(TBL_ADDR_ADDR, 32'h0, '1, "TBL_ADDR after a short core reset (no replay)");
    reg_write(TBL_ADDR_ADDR, 32'h0000_0042);
    reg_expect(TBL_ADDR_ADDR, 32'h0000_0042, '1, "access after a short core reset");

    // rst_n in mid-access: request raised during a long reset
    note("resets: request raised during a core reset");
    rst_n = 1'b0;
    reg_access(1'b0, ID_ADDR, 32'h0, data, err);
    if (err !== 1'b1) fail("read during a core reset not refused");

    // a request raised well into the reset is refused after its wait, never taken
    reg_access(1'b1, TBL_ADDR_ADDR, 32'h0000_0055, data, err);
    if (err !== 1'b1) fail("write raised well into a core reset not refused");
    if (ack_ns - req_ns > 20 * 2.0 * cfg_half_ns)
      fail($sformatf("write raised in a core reset refused only after %.1f ns", ack_ns - req_ns));
    repeat (4) @(negedge cfg_clk);
    @(posedge cfg_clk);
    #2.0;
    rst_n = 1'b1;
    reg_access(1'b1, TBL_ADDR_ADDR, 32'h0000_0099, data, err);
    reg_read(TBL_ADDR_ADDR, data);
    if (err === 1'b0) check_equal("write right after rst_n (acknowledged)", data, 32'h0000_0099);
    else check_equal("write right after rst_n (refused)", data, 32'h0);
    reg_write(TBL_ADDR_ADDR, 32'h0000_0033);
    reg_expect(TBL_ADDR_ADDR, 32'h0000_0033, '1, "second write after rst_n");

    // rst_n in mid-traffic
    note("resets: core reset in mid bypass traffic");
    clear_stream(300);
    for (int f = 0; f < 50; f++) put_frame(5 * f, f + 10);

    // one long frame body across the reset: no frame may be in progress after it
    for (int j = 101; j < 115; j++) west_beats[j][576] = 1'b0;
    want_bypass(0, 300);
    play_start(300);
    repeat (100) @(negedge clk_core);
    #0.1;
    rst_n = 1'b0;
    repeat (15) @(negedge clk_core);
    rst_n = 1'b1;
    play_finish();
    reset_window(100, 115, 300);
    check_stream("traffic around rst_n", 300, "traffic resumed after rst_n");
    reg_expect(STATUS_ADDR, 32'h0, 32'h1, "STATUS.framing after a core reset in mid-frame");

    // trst_n in mid-traffic and in mid-access
    note("resets: TAP reset in mid-traffic and mid-access");
    tap_logic_reset();
    tap_shift_ir(4'b1111, ir_out);
    clear_stream(300);
    for (int f = 0; f < 50; f++) put_frame(5 * f, f + 20);
    want_bypass(0, 300);
    play_start(300);
    reg_start(1'b1, TBL_ADDR_ADDR, 32'h0000_0444, 1, 1'b0, '0, '0, "access across trst_n");
    repeat (3) @(negedge cfg_clk);
    trst_n = 1'b0;
    #7;
    trst_n = 1'b1;
    reg_finish(data, err);
    play_finish();
    check_stream("traffic across trst_n", 300, "traffic undisturbed by trst_n");
    reg_expect(TBL_ADDR_ADDR, 32'h0000_0444, '1, "write across trst_n");
    tap_idle(1);
    tap_expect_idcode("IDCODE after trst_n");

    // trst_n in the middle of a TAP shift, then a TAP-started BIST survives trst_n
    tap_start(2, 4, 32'h0000_000F);
    repeat (3) @(posedge tck);
    #2;
    trst_n = 1'b0;
    #3;
    trst_n = 1'b1;
    tap_finish(data);
    tap_logic_reset();
    tap_expect_idcode("IDCODE after trst_n in mid-shift");
    tap_shift_ir(4'b1000, ir_out);
    tap_mbist(4'h0, 1'b1, 1'b1, status);
    tap_idle(4);
    trst_n = 1'b0;
    #12;
    trst_n = 1'b1;
    reg_read(BIST_CTRL_ADDR, data);
    if (data[0] === 1'b1) check_equal("TAP BIST after trst_n", data, 32'h5, 32'h7);
    bist_wait_reg("TAP BIST after trst_n");
    bist_expect_pass(4'h0, 1'b1, "TAP BIST across trst_n");
    tap_logic_reset();
    tap_expect_idcode("IDCODE after the BIST");
  endtask

  // functional inputs change at random during shift, and no register may take them
  function automatic void scramble_west();
    for (int w = 0; w < 18; w++) west_data[32*w +: 32] = $urandom;
    west_valid = 1'($urandom_range(1));
    west_frame = 1'($urandom_range(1));
  endfunction

  // Three capture edges carry a word from west_data through the west port register and
  // trunk stage 1 into trunk stage 2. Two runs that differ only in that word, each
  // started from the same shifted state, must then shift out at least 576 different
  // bits. The second run's state is restored by shifting in the same bits again.
  task automatic scan_capture(input int span, input int shifted);
    logic [575:0] words [3];
    int differ;
    for (int n = 0; n < 3; n++)
      for (int w = 0; w < 18; w++) words[n][32*w +: 32] = $urandom;
    for (int run = 0; run < 2; run++) begin
      for (int n = 0; n < 3; n++) begin
        @(negedge tck);
        scan_en = 1'b0;
        west_data = (n == 0 && run == 1) ? ~words[0] : words[n];
        west_valid = 1'b1;
        west_frame = 1'b0;
        @(posedge tck);
      end
      for (int c = 0; c < span; c++) begin
        @(negedge tck);
        scan_en = 1'b1;
        scramble_west();
        for (int i = 0; i < 16; i++) scan_in[i] = shift_in[i][shifted - span + c];
        @(posedge tck);
        for (int i = 0; i < 16; i++) capture_out[run][i][c] = scan_out[i];
      end
    end
    differ = 0;
    for (int i = 0; i < 16; i++)
      for (int c = 0; c < span; c++)
        if (capture_out[0][i][c] !== capture_out[1][i][c]) differ++;
    note($sformatf("scan: a word captured into trunk stage 2 and its complement shift out %0d different bits", differ));
    if (differ < 576)
      fail($sformatf("scan: only %0d of the 576 bits captured into trunk stage 2 reached scan_out", differ));
  endtask

  // stop the functional clocks and enter test mode with tck low, so no edge reaches a tree
  task automatic scan_enter();
    judge_core = 1'b0;
    judge_cfg = 1'b0;
    core_run = 1'b0;
    cfg_run = 1'b0;
    @(negedge tck);
    test_mode = 1'b1;
    @(negedge tck);
    if (pwr_vdds_en !== 1'b1) fail("pwr_vdds_en low in test mode");
    scan_en = 1'b1;
  endtask

  task automatic scan_leave();
    scan_en = 1'b0;
    @(negedge tck);
    test_mode = 1'b0;
    core_run = 1'b1;
    cfg_run = 1'b1;
    reset_all();
  endtask

  // the bench's own pattern generator, since the netlist runs reseed $urandom
  function automatic logic [31:0] next_pattern(input logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // Shift a seeded pattern, its complement or zeros (seed 0) into every chain, with the
  // functional inputs quiet, and record what leaves.
  task automatic scan_fill(input logic [31:0] seed, input bit invert);
    logic [31:0] state;
    state = seed;
    west_data = '0;
    west_valid = 1'b0;
    west_frame = 1'b0;
    for (int c = 0; c < RESPONSE_SHIFTS; c++) begin
      @(negedge tck);
      scan_en = 1'b1;
      state = next_pattern(state);
      scan_in = invert ? ~state[15:0] : state[15:0];
      @(posedge tck);
      for (int i = 0; i < 16; i++) response_seen[i][c] = scan_out[i];
    end
  endtask

  // Pulse a reset in the high phase of tck, so that no clock edge meets it. Test mode
  // hands the pin to every flop it resets.
  task automatic scan_reset_pulse(input bit core);
    #1;
    if (core) rst_n = 1'b0;
    else cfg_rst_n = 1'b0;
    #2;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
  endtask

  task automatic scan_capture_edge();
    @(negedge tck);
    scan_en = 1'b0;
    @(posedge tck);
  endtask

  // compare what the chains shifted out with the stored response, or print it with +scan_record
  task automatic scan_response_check(input int response, input string what);
    int bad, first;
    bad = 0;
    for (int i = 0; i < 16; i++) begin
      if (response_record) begin
        $display("scan response %0d chain %0d %h", response, i, response_seen[i]);
        continue;
      end
      if (response_seen[i] === response_want[16 * response + i]) continue;
      first = 0;
      while (response_seen[i][first] === response_want[16 * response + i][first]) first++;
      fail($sformatf("scan: %s, chain %0d differs from the stored response from shift %0d on", what, i, first));
      bad++;
    end
    if (bad == 0 && !response_record) note($sformatf("scan: %s matches the stored response", what));
  endtask

  // Compare seven responses with those of the RTL in tests/cases/scan_response.hex: the
  // state in the middle of a BIST, a seeded pattern and its complement after a pulse of
  // rst_n, two more after a pulse of cfg_rst_n, and two patterns after one capture edge
  // each. A pulse must set every flop that has a reset and leave the others as shifted.
  // Every flop and macro word must be known first, so the chains are flushed with zeros,
  // the block is reset and powered up, and BIST rewrites every macro before the state is
  // taken.
  task automatic scan_responses();
    for (int n = 0; n < RESPONSES * 16; n++) response_want[n] = '1;
    response_record = $test$plusargs("scan_record");
    if (!response_record) begin
      $readmemh("tests/cases/scan_response.hex", response_want);
      for (int n = 0; n < RESPONSES * 16; n++)
        if (response_want[n] === '1 || $isunknown(response_want[n])) begin
          fail("tests/cases/scan_response.hex missing or short");
          break;
        end
    end
    note("scan: flush the chains, reset, power up and start BIST");
    scan_enter();
    scan_fill(32'd0, 1'b0);
    scan_leave();
    power_up();
    reg_write(BIST_CTRL_ADDR, 32'h0000_001F);
    repeat (80) @(negedge cfg_clk);
    scan_enter();
    note("scan: state in the middle of a BIST, then resets and captures");
    scan_fill(32'h2545_F491, 1'b0);
    scan_response_check(0, "state in the middle of a BIST");
    scan_reset_pulse(1'b1);
    scan_fill(32'h2545_F491, 1'b1);
    scan_response_check(1, "pattern after a pulse of rst_n");
    scan_reset_pulse(1'b1);
    scan_fill(32'h9E37_79B9, 1'b0);
    scan_response_check(2, "complement after a pulse of rst_n");
    scan_reset_pulse(1'b0);
    scan_fill(32'h9E37_79B9, 1'b1);
    scan_response_check(3, "pattern after a pulse of cfg_rst_n");
    scan_reset_pulse(1'b0);
    scan_fill(32'h3C6E_F372, 1'b0);
    scan_response_check(4, "complement after a pulse of cfg_rst_n");
    scan_capture_edge();
    scan_fill(32'h510E_527F, 1'b0);
    scan_response_check(5, "capture of a seeded pattern");
    scan_capture_edge();
    scan_fill(32'd0, 1'b0);
    scan_response_check(6, "capture of a second pattern");
  endtask

  // test: scan shift
  task automatic test_scan();
    int length [16];
    int done, shifted, target, longest;
    bit found;
    note("scan: shift through every chain in test mode");
    power_up();
    repeat (4) @(negedge cfg_clk);
    scan_responses();
    note("scan: chain lengths with the functional inputs changing");
    for (int i = 0; i < 16; i++) length[i] = -1;
    shifted = 0;
    target = 2400;
    done = 0;
    while (done < 16 && shifted < MAX_SHIFT) begin
      while (shifted < target) begin
        @(negedge tck);
        scramble_west();
        for (int i = 0; i < 16; i++) begin
          shift_in[i][shifted] = 1'($urandom_range(1));
          scan_in[i] = shift_in[i][shifted];
        end
        @(posedge tck);
        for (int i = 0; i < 16; i++) shift_out[i][shifted] = scan_out[i];
        if (pwr_vdds_en !== 1'b1) fail("pwr_vdds_en dropped during shift");
        shifted++;
      end
      // smallest delay that maps scan_in onto scan_out for at least 256 bits
      for (int i = 0; i < 16; i++) begin
        if (length[i] >= 0) continue;
        for (int l = 0; l + 256 <= shifted && length[i] < 0; l++) begin
          found = 1'b1;
          for (int c = l; c < shifted && found; c++)
            if (shift_out[i][c] !== shift_in[i][c - l]) found = 1'b0;
          if (found) begin
            length[i] = l;
            done++;
          end
        end
      end
      note($sformatf("scan: %0d shifts, %0d chains measured", shifted, done));
      target = target * 2 > MAX_SHIFT ? MAX_SHIFT : target * 2;
    end
    longest = 0;
    for (int i = 0; i < 16; i++) begin
      if (length[i] < 0) fail($sformatf("scan chain %0d: no path from scan_in to scan_out in %0d shifts", i, shifted));
      else $display("scan chain %0d length %0d", i, length[i]);
      if (length[i] > longest) longest = length[i];
    end
    if (done == 16) scan_capture(longest + 1, shifted);
    scan_leave();
    reg_expect(ID_ADDR, CHIP_ID, '1, "ID after scan test");
    reg_expect(MODE_ADDR, 32'h0, '1, "MODE after scan test and reset");
  endtask

  // test: TAP
  task automatic test_tap();
    logic [3:0] ir_out;
    logic [31:0] out;
    logic [31:0] pattern;
    logic [7:0] status;
    note("tap: IDCODE, BYPASS, IR capture");
    tap_idle(2);
    tap_expect_idcode("IDCODE after trst_n");
    tap_shift_ir(4'b1111, ir_out);
    if (ir_out !== 4'b0001) fail($sformatf("IR capture %b, expected 0001", ir_out));
    pattern = 32'hA5C3_1E7B;
    tap_shift_dr(32, pattern, out);
    if (out !== {pattern[30:0], 1'b0}) fail($sformatf("BYPASS shifted 0x%08h, expected 0x%08h", out, {pattern[30:0], 1'b0}));
    tap_shift_ir(4'b0101, ir_out);
    if (ir_out !== 4'b0001) fail($sformatf("IR capture %b, expected 0001", ir_out));
    pattern = 32'h3C69_F00D;
    tap_shift_dr(32, pattern, out);
    if (out !== {pattern[30:0], 1'b0}) fail($sformatf("unused IR 0101 shifted 0x%08h, expected BYPASS", out));
    tap_shift_ir(4'b0001, ir_out);
    tap_expect_idcode("IDCODE selected by IR 0001");
    tap_shift_ir(4'b1000, ir_out);
    tap_mbist(4'h0, 1'b0, 1'b0, status);
    if (status[3:0] !== 4'b0000) fail($sformatf("MBIST capture %b after reset, expected idle with no fail", status));
    tap_shift_ir(4'b1111, ir_out);
    tap_logic_reset();
    tap_expect_idcode("IDCODE after Test-Logic-Reset by TMS");
    tap_shift_ir(4'b1110, ir_out);
    trst_n = 1'b0;
    #20;
    trst_n = 1'b1;
    tap_idle(2);
    tap_expect_idcode("IDCODE after a second trst_n");

    // shifts broken by Pause-IR and Pause-DR must equal unbroken ones
    note("tap: shifts through Pause-IR and Pause-DR, and a DR scan of no bits");
    tap_shift_ir_paused(4'b1111, 2, ir_out);
    if (ir_out !== 4'b0001) fail($sformatf("IR capture %b through Pause-IR, expected 0001", ir_out));
    pattern = 32'h9E37_79B9;
    tap_shift_dr_paused(32, 13, pattern, out);
    if (out !== {pattern[30:0], 1'b0})
      fail($sformatf("BYPASS through Pause-DR shifted 0x%08h, expected 0x%08h", out, {pattern[30:0], 1'b0}));
    tap_shift_ir_paused(4'b0001, 1, ir_out);
    if (ir_out !== 4'b0001) fail($sformatf("IR capture %b through Pause-IR, expected 0001", ir_out));
    tap_shift_dr_paused(32, 20, $urandom, out);
    if (out !== TAP_ID) fail($sformatf("IDCODE through Pause-DR 0x%08h, expected 0x%08h", out, TAP_ID));

    // Capture-DR straight to Exit1-DR keeps the TAP in step
    tap_shift_dr(0, '0, out);
    tap_expect_idcode("IDCODE after a DR scan of no bits");
  endtask

  // watchdog
  initial begin
    int limit_us;
    limit_us = 400;
    void'($value$plusargs("watchdog_us=%d", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0d us", test_name, limit_us));
    $display("BENCH FAIL");
    $finish;
  end

  // run: each test sits in its own process
  int test_id = 0;
  string test_names [12] = '{"workload", "bypass", "modes", "framing", "resets", "extreme", "tables", "bist",
                             "power", "scan", "tap", "supply"};
  bit test_done = 1'b0;

  initial begin wait (test_id == 1); test_workload(); test_done = 1'b1; end
  initial begin wait (test_id == 2); test_bypass();   test_done = 1'b1; end
  initial begin wait (test_id == 3); test_modes();    test_done = 1'b1; end
  initial begin wait (test_id == 4); test_framing();  test_done = 1'b1; end
  initial begin wait (test_id == 5); test_resets();   test_done = 1'b1; end
  initial begin wait (test_id == 6); test_extreme();  test_done = 1'b1; end
  initial begin wait (test_id == 7); test_tables();   test_done = 1'b1; end
  initial begin wait (test_id == 8); test_bist();     test_done = 1'b1; end
  initial begin wait (test_id == 9); test_power();    test_done = 1'b1; end
  initial begin wait (test_id == 10); test_scan();     test_done = 1'b1; end
  initial begin wait (test_id == 11); test_tap();      test_done = 1'b1; end
  initial begin wait (test_id == 12); test_supply();   test_done = 1'b1; end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    $display("ess_tb: test %s, clk_core period %.4f ns", test_name, core_period_ns);
    reset_all();
    note("reset done");
    foreach (test_names[i])
      if (test_names[i] == test_name) test_id = i + 1;
    if (test_id == 0) begin
      fail($sformatf("unknown test %s", test_name));
      test_done = 1'b1;
    end
    wait (test_done);
    repeat (10) @(negedge clk_core);
    figure("cycles", core_cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d failed checks", errors);
    $finish;
  end
endmodule
