// =============================================================================
// salvia_pcl_status_tb.sv
// STATUS around the resets, and FIRST_ERROR order
// =============================================================================

module salvia_pcl_status_tb;

  import salvia_pcl_fault_pkg::*;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam real         PCLK_PERIOD   = 10.0;
  // pclk rises 0.37 ns off the clk grid, so the clocks never share an edge.
  localparam real         PCLK_PHASE    = 0.37;
  localparam int          LATENCY       = 10;
  localparam int          ERROR_LINES   = 6;    // shown per scenario

  localparam logic [11:0] REG_ID                  = 12'h000;
  localparam logic [11:0] REG_STATUS              = 12'h004;
  localparam logic [11:0] REG_COMMAND             = 12'h008;
  localparam logic [11:0] REG_TABLE               = 12'h00C;
  localparam logic [11:0] REG_ADDRESS             = 12'h010;
  localparam logic [11:0] REG_DATA0               = 12'h020;
  localparam logic [11:0] REG_PORT_UNCORRECTABLE  = 12'h054;
  localparam logic [11:0] REG_STAGE_UNCORRECTABLE = 12'h05C;
  localparam logic [11:0] REG_FIRST_ERROR         = 12'h068;

  localparam logic [31:0] ID_VALUE      = 32'h5043_4C10;

  localparam int          BUSY          = 0;
  localparam int          TABLES_VALID  = 1;
  localparam int          MBIST_DONE    = 2;
  localparam int          MBIST_PASS    = 3;
  localparam int          CORE_IN_RESET = 4;

  localparam logic [2:0]  OP_WRITE      = 3'd1;
  localparam logic [2:0]  OP_INITIALIZE = 3'd3;
  localparam logic [2:0]  OP_MBIST      = 3'd4;
  localparam logic [2:0]  OP_CLEAR      = 3'd5;

  // Initialize with the input idle: 2,048 slots, one a cycle, after the
  // command has crossed to clk (section 8.4). The scenarios place the resets
  // from this nominal end, in clk cycles after the edge that ends the COMMAND
  // write.
  localparam int          INIT_END_CYCLES = 2050;

  // The command acts from the cycle after the fourth or fifth clk edge after
  // that edge (8.2), its 2,048 slots follow back to back, and the last one
  // completes LATENCY edges later. So the run ends at clk edge 2,062 or
  // 2,063, and the checks take the end between these bounds.
  localparam int          SLOTS           = 2048;
  localparam int          ACT_EDGE_FIRST  = 4;
  localparam int          ACT_EDGE_LAST   = 5;

  // busy reads 0 in a read that starts this many pclk cycles after the end
  // of a command in the core, and this many after presetn rises (8.2).
  localparam int          BUSY_END_CYCLES  = 8;
  localparam int          BUSY_RISE_CYCLES = 5;

  // ===========================================================================
  // Clocks
  // ===========================================================================

  real  clk_period = 1.0;
  logic clk        = 1'b0;
  logic pclk       = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 1.0;
    end
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(PCLK_PHASE);
    forever begin
      #(PCLK_PERIOD / 2.0);
      pclk = ~pclk;
    end
  end

  realtime clk_rise_time  = 0.0;
  realtime pclk_rise_time = 0.0;

  always @(posedge clk) begin
    clk_rise_time = $realtime;
  end

  always @(posedge pclk) begin
    pclk_rise_time = $realtime;
  end

  // ===========================================================================
  // Design
  // ===========================================================================

  logic        rst_n        = 1'b0;
  logic        presetn      = 1'b0;
  logic        key_valid    = 1'b0;
  logic [31:0] key_src_addr = '0;
  logic [31:0] key_dst_addr = '0;
  logic [7:0]  key_protocol = '0;
  logic [15:0] key_src_port = '0;
  logic [15:0] key_dst_port = '0;
  logic [15:0] key_tag      = '0;
  logic        apb_sel      = 1'b0;
  logic        apb_enable   = 1'b0;
  logic        apb_write    = 1'b0;
  logic [11:0] apb_addr     = '0;
  logic [31:0] apb_wdata    = '0;
  logic        test_mode    = 1'b0;
  logic        scan_en      = 1'b0;
  logic [15:0] scan_in      = '0;

  logic        res_valid;
  logic        res_hit;
  logic [9:0]  res_rule;
  logic [19:0] res_action;
  logic [15:0] res_tag;
  logic        res_error;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic [15:0] scan_out;

  salvia_pcl dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .key_valid    (key_valid),
    .key_src_addr (key_src_addr),
    .key_dst_addr (key_dst_addr),
    .key_protocol (key_protocol),
    .key_src_port (key_src_port),
    .key_dst_port (key_dst_port),
    .key_tag      (key_tag),
    .res_valid    (res_valid),
    .res_hit      (res_hit),
    .res_rule     (res_rule),
    .res_action   (res_action),
    .res_tag      (res_tag),
    .res_error    (res_error),
    .apb_sel      (apb_sel),
    .apb_enable   (apb_enable),
    .apb_write    (apb_write),
    .apb_addr     (apb_addr),
    .apb_wdata    (apb_wdata),
    .apb_rdata    (apb_rdata),
    .apb_ready    (apb_ready),
    .apb_slverr   (apb_slverr),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ===========================================================================
  // Reporting
  // ===========================================================================

  string test_name = "";
  string scenario  = "";
  int    errors    = 0;
  int    scenario_errors [string];
  int    status_reads    = 0;

  function automatic void fail(string message);
    errors++;
    if (!scenario_errors.exists(scenario)) begin
      scenario_errors[scenario] = 0;
    end
    scenario_errors[scenario]++;
    if (scenario_errors[scenario] <= ERROR_LINES) begin
      $display("ERROR %0.3f ns [%s] %s: %s", $realtime, test_name, scenario, message);
    end
  endfunction

  function automatic void note(string message);
    $display("NOTE  %0.3f ns [%s] %s: %s", $realtime, test_name, scenario, message);
  endfunction

  task automatic finish();
    foreach (scenario_errors[name]) begin
      if (scenario_errors[name] > 0) begin
        $display("COUNT [%s] %s: %0d errors (at most %0d shown)", test_name, name, scenario_errors[name],
                 ERROR_LINES);
      end
    end
    $display("SUMMARY test %s, %0d STATUS reads, %0d errors, %0.1f ns", test_name, status_reads, errors,
             $realtime);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  // Reset pins change a quarter clk period away from every clk edge, so no
  // change races an edge of the design or of the SRAM models' copy of the
  // core reset synchronizer. pclk edges lie 0.37 ns off the clk grid, so
  // they are never met either at 1.0 ns.
  function automatic realtime off_edge(realtime t);
    real half;
    real k;

    half = clk_period / 2.0;
    k    = $ceil((t - clk_period / 4.0) / half - 1.0e-6);
    return clk_period / 4.0 + k * half;
  endfunction

  task automatic wait_until(realtime t);
    if (t > $realtime) begin
      #(t - $realtime);
    end
  endtask

  realtime rst_n_rise_time   = 0.0;
  realtime presetn_fall_time = 0.0;
  realtime presetn_rise_time = 0.0;

  task automatic drive_rst_n(logic value);
    wait_until(off_edge($realtime));
    rst_n     = value;
    pin_rst_n = value;
    if (value) begin
      rst_n_rise_time = $realtime;
    end
  endtask

  task automatic drive_presetn(logic value);
    wait_until(off_edge($realtime));
    presetn = value;
    if (value) begin
      presetn_rise_time = $realtime;
    end else begin
      presetn_fall_time = $realtime;
    end
  endtask

  // ===========================================================================
  // Keys
  // ===========================================================================

  // A steady stream of keys during an MBIST run marks the run's end, the edge
  // from which keys are accepted again (section 8.4), which is what ends the
  // MBIST start command. The stream is never on while an Initialize runs.
  bit      keys_on         = 1'b0;
  realtime accept_watch    = 0.0;
  realtime accept_edge     = 0.0;
  bit      accept_seen     = 1'b0;

  // The error key of test 5 reads one word of every SEC-DED table, each at
  // a row of its own, through pointers in its port L1 and stage one words.
  localparam logic [15:0] ERROR_KEY_SOURCE_PORT      = 16'h7766;
  localparam logic [15:0] ERROR_KEY_DESTINATION_PORT = 16'h01BB;
  localparam logic [31:0] ERROR_KEY_DESTINATION      = {11'h002, 8'h05, 13'h0ABC};

  bit      error_key       = 1'b0;
  int      results         = 0;
  int      error_results   = 0;

  always @(negedge clk) begin
    key_valid    = keys_on;
    key_src_addr = $urandom;
    key_dst_addr = $urandom;
    key_protocol = 8'($urandom);
    key_src_port = 16'($urandom);
    key_dst_port = 16'($urandom);
    key_tag      = 16'($urandom);
    if (error_key) begin
      key_dst_addr = ERROR_KEY_DESTINATION;
      key_src_port = ERROR_KEY_SOURCE_PORT;
      key_dst_port = ERROR_KEY_DESTINATION_PORT;
    end
    if (res_valid === 1'b1) begin
      results++;
      if (res_error === 1'b1) begin
        error_results++;
      end
    end
    // The result registered at the last edge belongs to the key sampled
    // LATENCY - 1 edges before it.
    if (res_valid === 1'b1 && !accept_seen && accept_watch > 0.0 && clk_rise_time > accept_watch) begin
      accept_seen = 1'b1;
      accept_edge = clk_rise_time - (LATENCY - 1) * clk_period;
    end
  end

  task automatic watch_accept(realtime from);
    accept_seen  = 1'b0;
    accept_edge  = 0.0;
    accept_watch = from;
  endtask

  // ===========================================================================
  // APB driver
  // ===========================================================================

  // Setup phase from a falling pclk edge, access phase from the next. The
  // driver reads the outputs at falling edges. Each transfer reports the
  // rising edge that began its setup cycle, the rising edge at which
  // apb_ready rose (the edge that registered the read data) and the edge that
  // ended it.
  int      apb_waits       = 0;
  realtime apb_start_edge  = 0.0;
  realtime apb_ready_edge  = 0.0;
  realtime apb_end_edge    = 0.0;

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              input int waits_allowed, output logic [31:0] read_data, output bit slverr);
    string kind;

    kind = "read";
    if (write) begin
      kind = "write";
    end
    @(negedge pclk);
    apb_start_edge = pclk_rise_time;
    apb_sel    = 1'b1;
    apb_enable = 1'b0;
    apb_write  = write;
    apb_addr   = address;
    apb_wdata  = write_data;
    @(negedge pclk);
    apb_enable = 1'b1;
    apb_waits  = 0;
    while (apb_ready !== 1'b1 && apb_waits <= 100) begin
      @(negedge pclk);
      apb_waits++;
    end
    read_data      = apb_rdata;
    slverr         = apb_slverr;
    apb_ready_edge = pclk_rise_time;
    if (apb_waits > 100) begin
      fail($sformatf("APB %s of 0x%03x never completed (apb_ready 0)", kind, address));
    end else if (apb_waits > waits_allowed) begin
      fail($sformatf("APB %s of 0x%03x took %0d wait states, %0d allowed", kind, address, apb_waits,
                     waits_allowed));
    end
    @(posedge pclk);
    apb_end_edge = $realtime;
    #(0.01);
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
    apb_write  = 1'b0;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input int waits_allowed = 0);
    logic [31:0] unused;
    bit          slverr;

    apb_transfer(1'b1, address, data, waits_allowed, unused, slverr);
    if (slverr) begin
      fail($sformatf("write of 0x%08x to 0x%03x got apb_slverr", data, address));
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data, input int waits_allowed = 0);
    bit slverr;

    apb_transfer(1'b0, address, $urandom, waits_allowed, data, slverr);
    if (slverr) begin
      fail($sformatf("read of 0x%03x got apb_slverr", address));
    end
  endtask

  // ===========================================================================
  // STATUS invariants
  // ===========================================================================

  // The values that a read with busy 0 and core_in_reset 0 must show, as left
  // by the last command or reset.
  bit      expect_tables_valid = 1'b0;
  bit      expect_mbist_done   = 1'b0;
  bit      expect_mbist_pass   = 1'b0;
  bit      busy_read_zero      = 1'b0;  // busy has read 0 since the last COMMAND write
  bit      valid_low_in_busy   = 1'b0;  // tables_valid has read 0 with busy 1 since busy last read 0
  realtime command_edge        = 0.0;   // the edge that ended the last COMMAND write

  typedef struct {
    realtime     start_time;
    realtime     edge_time;
    logic [31:0] value;
  } status_read_t;

  status_read_t reads [$];

  task automatic status_read(output logic [31:0] status, input int waits_allowed = 0);
    status_read_t entry;

    reg_read(REG_STATUS, status, waits_allowed);
    status_reads++;
    entry.start_time = apb_start_edge;
    entry.edge_time  = apb_ready_edge;
    entry.value      = status;
    reads.push_back(entry);

    if (status[31:5] != '0) begin
      fail($sformatf("STATUS 0x%08x read at %0.3f ns: bits 31 to 5 are not 0", status, apb_ready_edge));
    end

    if (status[BUSY] && busy_read_zero) begin
      fail($sformatf("STATUS 0x%02x read at %0.3f ns: busy 1 again after a read with busy 0, no COMMAND write since",
                     status, apb_ready_edge));
    end
    if (!status[BUSY]) begin
      busy_read_zero = 1'b1;
    end

    // tables_valid rises in the read in which busy falls (6.1).
    if (!status[BUSY]) begin
      valid_low_in_busy = 1'b0;
    end else if (!status[CORE_IN_RESET] && !status[TABLES_VALID]) begin
      valid_low_in_busy = 1'b1;
    end else if (!status[CORE_IN_RESET] && valid_low_in_busy) begin
      fail($sformatf("STATUS 0x%02x read at %0.3f ns: tables_valid rose while busy reads 1", status,
                     apb_ready_edge));
    end
    if (!status[BUSY] && !status[CORE_IN_RESET] &&
        (status[TABLES_VALID] != expect_tables_valid || status[MBIST_DONE] != expect_mbist_done ||
         status[MBIST_PASS] != expect_mbist_pass)) begin
      fail($sformatf("STATUS 0x%02x read at %0.3f ns: busy 0 but tables_valid %0b mbist_done %0b mbist_pass %0b, expected %0b %0b %0b",
                     status, apb_ready_edge, status[TABLES_VALID], status[MBIST_DONE], status[MBIST_PASS],
                     expect_tables_valid, expect_mbist_done, expect_mbist_pass));
    end
  endtask

  // Reads registered before the run's end must show busy 1 (8.2, 10.2).
  function automatic void busy_until(realtime run_end, int first_read, string what);
    for (int i = first_read; i < reads.size(); i++) begin
      if (reads[i].edge_time < run_end && !reads[i].value[BUSY] && !reads[i].value[CORE_IN_RESET]) begin
        fail($sformatf("STATUS 0x%02x read at %0.3f ns, %0.1f ns before the %s ends: busy 0",
                       reads[i].value, reads[i].edge_time, run_end - reads[i].edge_time, what));
      end
    end
  endfunction

  // Reads that start BUSY_END_CYCLES after the run's latest end and
  // BUSY_RISE_CYCLES after presetn's last rise must show busy 0 (8.2).
  // Returns the margin, the least time from the start of a read that showed
  // busy 1 to that bound.
  function automatic real busy_clears(realtime run_end, int first_read, string what);
    realtime bound;
    real     margin;

    bound = run_end + BUSY_END_CYCLES * PCLK_PERIOD;
    if (presetn_rise_time + BUSY_RISE_CYCLES * PCLK_PERIOD > bound) begin
      bound = presetn_rise_time + BUSY_RISE_CYCLES * PCLK_PERIOD;
    end
    margin = 1.0e9;
    for (int i = first_read; i < reads.size(); i++) begin
      if (!reads[i].value[BUSY] || reads[i].value[CORE_IN_RESET]) begin
        continue;
      end
      if (bound - reads[i].start_time < margin) begin
        margin = bound - reads[i].start_time;
      end
      if (reads[i].start_time >= bound) begin
        fail($sformatf("STATUS 0x%02x in a read started at %0.3f ns, %0.1f ns after the %s ended and %0.1f ns after presetn rose: busy 1",
                       reads[i].value, reads[i].start_time, reads[i].start_time - run_end, what,
                       reads[i].start_time - presetn_rise_time));
      end
    end
    return margin;
  endfunction

  function automatic realtime initialize_end_earliest();
    return command_edge + (ACT_EDGE_FIRST - 1 + SLOTS + LATENCY) * clk_period;
  endfunction

  function automatic realtime initialize_end_latest();
    return command_edge + (ACT_EDGE_LAST + SLOTS + LATENCY) * clk_period;
  endfunction

  function automatic string history(int first_read);
    string text;

    text = "";
    for (int i = first_read; i < reads.size(); i++) begin
      text = {text, $sformatf(" %02x", reads[i].value)};
    end
    return text;
  endfunction

  // ===========================================================================
  // Commands
  // ===========================================================================

  task automatic post(input logic [2:0] opcode);
    reg_write(REG_COMMAND, 32'(opcode));
    command_edge      = apb_end_edge;
    busy_read_zero    = 1'b0;
    valid_low_in_busy = 1'b0;
  endtask

  // Poll STATUS back to back until busy reads 0.
  task automatic wait_idle(input real timeout_ns, output logic [31:0] status);
    realtime start;

    start = $realtime;
    status_read(status);
    while (status[BUSY]) begin
      if ($realtime - start > timeout_ns) begin
        fail($sformatf("STATUS.busy still 1 after %0.0f ns (STATUS 0x%02x)", timeout_ns, status));
        return;
      end
      status_read(status);
    end
  endtask

  task automatic expect_status(input logic [31:0] expected, input string what);
    logic [31:0] status;

    status_read(status);
    if (status != expected) begin
      fail($sformatf("STATUS 0x%02x %s, expected 0x%02x", status, what, expected));
    end
  endtask

  task automatic initialize_plain();
    logic [31:0] status;
    int          first;

    post(OP_INITIALIZE);
    expect_tables_valid = 1'b1;
    first = reads.size();
    status_read(status);
    if (!status[BUSY]) begin
      fail($sformatf("STATUS 0x%02x in the transfer after COMMAND 3: busy 0", status));
    end
    wait_idle(6000.0, status);
    busy_until(initialize_end_earliest(), first, "Initialize");
    void'(busy_clears(initialize_end_latest(), first, "Initialize"));
  endtask

  task automatic table_write(input logic [5:0] code, input logic [10:0] row, input logic [31:0] data);
    logic [31:0] status;

    reg_write(REG_TABLE, 32'(code));
    reg_write(REG_ADDRESS, 32'(row));
    reg_write(REG_DATA0, data);
    post(OP_WRITE);
    wait_idle(2000.0, status);
  endtask

  // ===========================================================================
  // Start
  // ===========================================================================

  // Both resets low for 8 pclk cycles from time 0, then released.
  task automatic power_on();
    logic [31:0] data;
    int          polls;

    #(8.0 * PCLK_PERIOD);
    drive_rst_n(1'b1);
    drive_presetn(1'b1);
    reg_read(REG_ID, data, 8);
    if (data != ID_VALUE) begin
      fail($sformatf("ID reads 0x%08x after power-on", data));
    end
    polls = 0;
    status_read(data);
    while (data[CORE_IN_RESET] && polls < 8) begin
      status_read(data);
      polls++;
    end
    if (data != 32'h0) begin
      fail($sformatf("STATUS 0x%02x after power-on, expected 0x00", data));
    end
  endtask

  // ===========================================================================
  // Test 1: initialize_under_apb_reset
  // ===========================================================================

  // presetn falls 150 to 200 clk cycles before the nominal end of an
  // Initialize and stays low 280 ns, so the last slot is written while it is
  // low. The run continues, and tables_valid must be 1 from the read that
  // shows busy 0.
  task automatic initialize_under_apb_reset();
    int          offsets [] = '{150, 157, 164, 171, 179, 186, 193, 200};
    logic [31:0] status;
    int          first;
    realtime     run_end;
    realtime     fall;

    scenario = "setup";
    initialize_plain();
    if (status_reads > 0 && reads[reads.size() - 1].value != 32'h02) begin
      fail($sformatf("STATUS 0x%02x after the first Initialize, expected 0x02", reads[reads.size() - 1].value));
    end

    foreach (offsets[n]) begin
      scenario = $sformatf("initialize, presetn falls %0d clk before the end", offsets[n]);
      post(OP_INITIALIZE);
      run_end = command_edge + INIT_END_CYCLES * clk_period;
      first   = reads.size();
      status_read(status);
      if (!status[BUSY]) begin
        fail($sformatf("STATUS 0x%02x in the transfer after COMMAND 3: busy 0", status));
      end

      fall = run_end - offsets[n] * clk_period;
      wait_until(fall);
      drive_presetn(1'b0);
      #(280.0);
      drive_presetn(1'b1);
      // presetn clears tables_valid, and the run completing afterwards sets it.
      expect_tables_valid = 1'b1;

      for (int i = 0; i < 20; i++) begin
        status_read(status, i == 0 ? 8 : 0);
      end
      busy_until(initialize_end_earliest(), first, "Initialize");
      void'(busy_clears(initialize_end_latest(), first, "Initialize"));
      if (status != 32'h02) begin
        fail($sformatf("STATUS 0x%02x in the 20th read after presetn rose, expected 0x02", status));
      end
      note($sformatf("COMMAND at %0.3f ns, presetn low %0.3f to %0.3f ns, nominal end %0.3f ns, reads%s",
                     command_edge, presetn_fall_time, presetn_rise_time, run_end, history(first)));
    end
  endtask

  // ===========================================================================
  // Test 2: status_after_reset
  // ===========================================================================

  // D. Idle usability and the reset latencies of 10.2.
  task automatic scenario_idle(input string label);
    logic [31:0] status;
    logic [31:0] data;
    bit          slverr;
    realtime     fall;
    realtime     ready;
    int          first;

    // STATUS.core_in_reset falls at most 6 pclk cycles after rst_n rises.
    // rst_n alone keeps tables_valid when no run is aborted (10.1).
    scenario = $sformatf("D idle (%s), rst_n pulse", label);
    drive_rst_n(1'b0);
    #(80.0);
    drive_rst_n(1'b1);
    expect_mbist_done = 1'b0;
    expect_mbist_pass = 1'b0;
    first = reads.size();
    core_in_reset_falls(12);
    note($sformatf("rst_n rose %0.3f ns, reads%s", rst_n_rise_time, history(first)));

    // A TABLE write started while the APB side is in reset is held, then
    // completes without apb_slverr; STATUS then reads busy 0.
    scenario = $sformatf("D idle (%s), TABLE write held by presetn", label);
    fall     = off_edge($realtime + 3.0);
    wait_until(fall);
    expect_tables_valid = 1'b0;   // presetn alone clears it (10.1)
    fork
      begin
        drive_presetn(1'b0);
        #(80.0);
        drive_presetn(1'b1);
      end
      begin
        // The APB reset has acted within 3 pclk edges of the fall.
        wait_until(fall + 4.0 * PCLK_PERIOD);
        apb_transfer(1'b1, REG_TABLE, 32'h04, 20, data, slverr);
      end
    join
    if (slverr) begin
      fail($sformatf("TABLE write held by the APB reset completed with apb_slverr (apb_ready at %0.3f ns)",
                     apb_ready_edge));
    end
    held_transfer_latency("TABLE write");
    ready = apb_ready_edge;
    first = reads.size();
    status_read(status);
    if (status[BUSY]) begin
      fail($sformatf("STATUS 0x%02x in the first read after the APB side left reset, idle: busy 1", status));
    end
    reg_read(REG_TABLE, data);
    if (data != 32'h04) begin
      fail($sformatf("TABLE reads 0x%08x after the held write, expected 0x04", data));
    end
    note($sformatf("presetn %0.3f to %0.3f ns, held write ready at %0.3f ns, then STATUS%s",
                   presetn_fall_time, presetn_rise_time, ready, history(first)));

    // A STATUS read started while the APB side is in reset completes once
    // it is out of reset, and shows busy 0.
    scenario = $sformatf("D idle (%s), STATUS read held by presetn", label);
    fall     = off_edge($realtime + 3.0);
    wait_until(fall);
    first    = reads.size();
    fork
      begin
        drive_presetn(1'b0);
        #(80.0);
        drive_presetn(1'b1);
      end
      begin
        wait_until(fall + 4.0 * PCLK_PERIOD);
        status_read(status, 20);
      end
    join
    if (status[BUSY]) begin
      fail($sformatf("STATUS 0x%02x in a read held by the APB reset, idle: busy 1", status));
    end
    held_transfer_latency("STATUS read");
    reg_read(REG_TABLE, data);
    if (data != 32'h00) begin
      fail($sformatf("TABLE reads 0x%08x after presetn, expected 0 (APB reset)", data));
    end
    // A staging write right after is accepted.
    reg_write(REG_ADDRESS, 32'h0000_0005);
    note($sformatf("presetn %0.3f to %0.3f ns, held STATUS read ready at %0.3f ns,%s",
                   presetn_fall_time, presetn_rise_time, reads[first].edge_time, history(first)));
  endtask

  // The APB side leaves reset at most 6 pclk cycles after presetn rises, and
  // a held transfer is answered at the next edge (the response is
  // registered), so apb_ready rises at most 7 pclk cycles after the rise.
  function automatic void held_transfer_latency(string what);
    if (apb_ready_edge > presetn_rise_time + 7.0 * PCLK_PERIOD) begin
      fail($sformatf("%s held by the APB reset: apb_ready rose at %0.3f ns, %0.1f ns after presetn rose; the APB side leaves reset within 6 pclk cycles",
                     what, apb_ready_edge, apb_ready_edge - presetn_rise_time));
    end
  endfunction

  // Reads STATUS back to back from now and checks that core_in_reset is 0 in
  // every read registered more than 6 pclk cycles after rst_n rose.
  task automatic core_in_reset_falls(int count);
    logic [31:0] status;
    realtime     limit;
    bit          late;

    limit = rst_n_rise_time + 6.0 * PCLK_PERIOD;
    late  = 1'b0;
    for (int i = 0; i < count; i++) begin
      status_read(status);
      if (status[CORE_IN_RESET] && apb_ready_edge > limit && !late) begin
        late = 1'b1;
        fail($sformatf("STATUS 0x%02x read at %0.3f ns, %0.1f ns after rst_n rose: core_in_reset still 1",
                       status, apb_ready_edge, apb_ready_edge - rst_n_rise_time));
      end
    end
    if (status[CORE_IN_RESET] || status[BUSY]) begin
      fail($sformatf("STATUS 0x%02x %0d reads after rst_n rose", status, count));
    end
  endtask

  // B. Initialize aborted by rst_n.
  task automatic scenario_abort();
    int          offsets [] = '{6, 8, 10, 13, 17, 21, 26, 30, 35, 40};
    logic [31:0] status;
    int          first;

    foreach (offsets[n]) begin
      scenario = $sformatf("B rst_n %0d clk after COMMAND 3", offsets[n]);
      initialize_plain();
      table_write(6'h04, 11'd0, 32'h0000_1234);
      expect_status({28'd0, expect_mbist_pass, expect_mbist_done, 2'b10}, "before COMMAND 3");

      post(OP_INITIALIZE);
      wait_until(command_edge + offsets[n] * clk_period);
      drive_rst_n(1'b0);
      #(90.0);
      drive_rst_n(1'b1);
      // The run is aborted: tables_valid 0, and the core reset clears the
      // MBIST flags (6.1, 10.2).
      expect_tables_valid = 1'b0;
      expect_mbist_done   = 1'b0;
      expect_mbist_pass   = 1'b0;

      first = reads.size();
      core_in_reset_falls(16);
      for (int i = first; i < reads.size(); i++) begin
        // Reads with busy 0 are judged by invariant (a) already.
        if (!reads[i].value[CORE_IN_RESET] && reads[i].value[TABLES_VALID] && reads[i].value[BUSY]) begin
          fail($sformatf("STATUS 0x%02x read at %0.3f ns, after rst_n aborted the Initialize: tables_valid 1",
                         reads[i].value, reads[i].edge_time));
        end
      end
      note($sformatf("COMMAND at %0.3f ns, rst_n low to %0.3f ns, reads%s", command_edge, rst_n_rise_time,
                     history(first)));
    end
  endtask

  // C, Initialize. presetn low 80 ns, released 5 to 20 clk cycles before or
  // after the nominal end of the run.
  task automatic scenario_initialize_edges();
    int          offsets [] = '{-20, -16, -12, -8, -5, 5, 8, 12, 16, 20};
    logic [31:0] status;
    int          first;
    realtime     run_end;
    realtime     rise;

    foreach (offsets[n]) begin
      scenario = $sformatf("C Initialize, presetn rises %0d clk from the end", offsets[n]);
      post(OP_INITIALIZE);
      run_end = command_edge + INIT_END_CYCLES * clk_period;
      first   = reads.size();
      status_read(status);
      if (!status[BUSY]) begin
        fail($sformatf("STATUS 0x%02x in the transfer after COMMAND 3: busy 0", status));
      end
      rise = run_end + offsets[n] * clk_period;
      wait_until(rise - 80.0);
      drive_presetn(1'b0);
      wait_until(rise);
      drive_presetn(1'b1);
      expect_tables_valid = 1'b1;
      for (int i = 0; i < 16; i++) begin
        status_read(status, i == 0 ? 8 : 0);
      end
      busy_until(initialize_end_earliest(), first, "Initialize");
      void'(busy_clears(initialize_end_latest(), first, "Initialize"));
      if (status != {28'd0, expect_mbist_pass, expect_mbist_done, 2'b10}) begin
        fail($sformatf("STATUS 0x%02x in the 16th read after presetn rose", status));
      end
      note($sformatf("COMMAND at %0.3f ns, presetn rose %0.3f ns, nominal end %0.3f ns, reads%s",
                     command_edge, presetn_rise_time, run_end, history(first)));
    end
  endtask

  // An MBIST run with keys streaming, so its end is seen. Optionally presetn
  // is low for length_ns, released at release_from_end ns from the expected
  // end. Reads STATUS back to back from the release (or from the command).
  realtime mbist_length = 0.0;   // from the COMMAND edge to the first accepted key

  task automatic mbist_run(input bit with_reset, input real release_from_end, input real length_ns,
                           input int reads_after);
    logic [31:0] status;
    int          first;
    realtime     rise;
    realtime     run_end;

    post(OP_MBIST);
    keys_on = 1'b1;
    watch_accept(command_edge + 200.0);
    first = reads.size();
    status_read(status);
    if (!status[BUSY]) begin
      fail($sformatf("STATUS 0x%02x in the transfer after COMMAND 4: busy 0", status));
    end
    // A run starts with the flags cleared (6.3) and clears tables_valid (6.1).
    expect_tables_valid = 1'b0;
    expect_mbist_done   = 1'b1;
    expect_mbist_pass   = 1'b1;

    if (with_reset) begin
      rise = command_edge + mbist_length + release_from_end;
      wait_until(rise - length_ns);
      drive_presetn(1'b0);
      wait_until(rise);
      drive_presetn(1'b1);
      for (int i = 0; i < reads_after; i++) begin
        status_read(status, i == 0 ? 8 : 0);
      end
    end else begin
      wait_until(command_edge + 20000.0 * clk_period);
      wait_idle(10000.0, status);
    end
    wait (accept_seen);
    keys_on = 1'b0;
    run_end = accept_edge;
    busy_until(run_end, first, "MBIST run");
    while (status[BUSY] && $realtime < run_end + 2000.0) begin
      status_read(status);
    end
    // The run ends at the edge before the one that samples the first
    // accepted key.
    void'(busy_clears(run_end - clk_period, first, "MBIST run"));
    if (status != {28'd0, 4'b1100}) begin
      fail($sformatf("STATUS 0x%02x after the MBIST run, expected 0x0C", status));
    end
    if (!with_reset) begin
      mbist_length = run_end - command_edge;
    end
    note($sformatf("COMMAND at %0.3f ns, keys accepted again from %0.3f ns (%0.0f clk)%s, reads%s",
                   command_edge, run_end, (run_end - command_edge) / clk_period,
                   with_reset ? $sformatf(", presetn low %0.3f to %0.3f ns, release %0.1f ns from the end",
                                          rise - length_ns, presetn_rise_time, presetn_rise_time - run_end) : "",
                   history(first)));
  endtask

  task automatic status_after_reset();
    real a_offsets [] = '{-30.0, -20.0, -10.0, 0.0, 10.0, 20.0, 30.0};
    real c_offsets [] = '{-20.0, -12.0, -5.0, 5.0, 12.0, 20.0};

    scenario_idle("after power-on");

    scenario_abort();

    scenario_initialize_edges();

    scenario = "D setup";
    initialize_plain();
    scenario_idle("tables valid");

    scenario = "A/C MBIST, reference run without reset";
    mbist_run(1'b0, 0.0, 0.0, 0);

    foreach (a_offsets[n]) begin
      scenario = $sformatf("A MBIST, presetn 230 ns released %0.0f ns from the end", a_offsets[n]);
      mbist_run(1'b1, a_offsets[n], 230.0, 14);
    end

    foreach (c_offsets[n]) begin
      scenario = $sformatf("C MBIST, presetn 80 ns released %0.0f clk from the end", c_offsets[n]);
      mbist_run(1'b1, c_offsets[n] * clk_period, 80.0, 14);
    end
  endtask

  // ===========================================================================
  // Test 3: core_reset_in_apb_reset
  // ===========================================================================

  // An Initialize ends while presetn is low, and rst_n then falls before
  // presetn rises (10.2). rst_n aborts nothing, but the two resets overlap,
  // so tables_valid reads 0 once both have risen. With rst_n_first set,
  // rst_n is low 100 ns and rises before presetn. Otherwise presetn rises
  // overlap_ns after rst_n falls, and rst_n 100 ns after its fall. shift_ns
  // moves the fall against the pclk edges.
  task automatic overlap_after_initialize(input bit rst_n_first, input real overlap_ns,
                                          input real shift_ns = 0.0);
    logic [31:0] status;
    int          first;
    realtime     run_end;
    if (rst_n_first) begin
      scenario = "E Initialize under presetn, rst_n pulse inside it";
    end else begin
      scenario = $sformatf("E Initialize under presetn, rst_n falls %0.1f ns before presetn rises, shift %0.1f ns",
                           overlap_ns, shift_ns);
    end
    post(OP_INITIALIZE);
    run_end = command_edge + INIT_END_CYCLES * clk_period;
    first   = reads.size();
    status_read(status);
    if (!status[BUSY]) begin
      fail($sformatf("STATUS 0x%02x in the transfer after COMMAND 3: busy 0", status));
    end

    wait_until(run_end - 178.0 * clk_period);
    drive_presetn(1'b0);
    wait_until(run_end + 344.0 * clk_period + shift_ns);
    drive_rst_n(1'b0);
    if (rst_n_first) begin
      #(100.0);
      drive_rst_n(1'b1);
      wait_until(run_end + 524.0 * clk_period);
      drive_presetn(1'b1);
    end else begin
      #(overlap_ns);
      drive_presetn(1'b1);
      #(100.0 - overlap_ns);
      drive_rst_n(1'b1);
    end
    expect_tables_valid = 1'b0;
    expect_mbist_done   = 1'b0;
    expect_mbist_pass   = 1'b0;

    for (int i = 0; i < 24; i++) begin
      status_read(status, i == 0 ? 8 : 0);
    end
    if (status != 32'h00) begin
      fail($sformatf("STATUS 0x%02x in the 24th read after both resets rose, expected 0x00", status));
    end
    note($sformatf("COMMAND at %0.3f ns, nominal end %0.3f ns, presetn low %0.3f to %0.3f ns, rst_n rose %0.3f ns, reads%s",
                   command_edge, run_end, presetn_fall_time, presetn_rise_time, rst_n_rise_time, history(first)));
  endtask

  // The same APB reset without rst_n keeps the Initialize's tables_valid.
  task automatic apb_reset_after_initialize();
    logic [31:0] status;
    int          first;
    realtime     run_end;

    scenario = "E Initialize under presetn, no rst_n";
    post(OP_INITIALIZE);
    run_end = command_edge + INIT_END_CYCLES * clk_period;
    first   = reads.size();
    status_read(status);

    wait_until(run_end - 178.0 * clk_period);
    drive_presetn(1'b0);
    wait_until(run_end + 524.0 * clk_period);
    drive_presetn(1'b1);
    expect_tables_valid = 1'b1;

    for (int i = 0; i < 24; i++) begin
      status_read(status, i == 0 ? 8 : 0);
    end
    if (status != {28'd0, expect_mbist_pass, expect_mbist_done, 2'b10}) begin
      fail($sformatf("STATUS 0x%02x in the 24th read after presetn rose, expected tables_valid 1", status));
    end
    note($sformatf("COMMAND at %0.3f ns, nominal end %0.3f ns, presetn low %0.3f to %0.3f ns, reads%s",
                   command_edge, run_end, presetn_fall_time, presetn_rise_time, history(first)));
  endtask

  task automatic core_reset_in_apb_reset();
    real overlap_cycles [] = '{3.0, 3.5, 4.0, 5.0, 6.0, 8.0, 12.0};

    scenario = "setup";
    initialize_plain();
    apb_reset_after_initialize();
    overlap_after_initialize(1'b1, 0.0);
    overlap_after_initialize(1'b0, 20.0);
    overlap_after_initialize(1'b0, 3.0 * clk_period);

    // Overlaps from the 3 clk cycles of 10.2 up, each at eight points of
    // the pclk period.
    foreach (overlap_cycles[n]) begin
      for (int shift = 0; shift < 8; shift++) begin
        overlap_after_initialize(1'b0, overlap_cycles[n] * clk_period, 1.3 * shift);
      end
    end
  endtask

  // ===========================================================================
  // Test 4: busy_after_end
  // ===========================================================================

  // Keys fill every cycle up to clk edge hold after the COMMAND write of an
  // Initialize, so its first slot takes the cycle after that edge and the run
  // ends exactly SLOTS + LATENCY edges later. Stepping hold moves the end
  // against the pclk edges and the status snapshots.
  task automatic initialize_held(input int hold, output realtime run_end);
    post(OP_INITIALIZE);
    expect_tables_valid = 1'b1;
    keys_on = 1'b1;
    repeat (hold) @(posedge clk);
    keys_on = 1'b0;
    run_end = $realtime + (SLOTS + LATENCY) * clk_period;
  endtask

  // STATUS polled back to back over the end of each run.
  task automatic busy_after_end_polled();
    logic [31:0] status;
    realtime     run_end;
    int          first;
    real         margin;
    real         least;

    least = 1.0e9;
    for (int hold = ACT_EDGE_LAST; hold < ACT_EDGE_LAST + 30; hold++) begin
      scenario = $sformatf("F Initialize polled, first slot after edge %0d", hold);
      initialize_held(hold, run_end);
      first = reads.size();
      wait_until(run_end - 40.0 * clk_period);
      wait_idle(400.0, status);
      for (int i = 0; i < 3; i++) begin
        status_read(status);
      end
      busy_until(run_end, first, "Initialize");
      margin = busy_clears(run_end, first, "Initialize");
      if (status != {28'd0, expect_mbist_pass, expect_mbist_done, 2'b10}) begin
        fail($sformatf("STATUS 0x%02x after the Initialize", status));
      end
      if (margin < least) begin
        least = margin;
      end
      note($sformatf("end %0.3f ns, margin %0.1f ns, reads%s", run_end, margin, history(first)));
    end
    scenario = "F summary";
    note($sformatf("least margin %0.1f ns to the bound of %0d pclk cycles after the end", least,
                   BUSY_END_CYCLES));
  endtask

  // presetn low 80 ns and released from 65 ns before to 74 ns after the end,
  // in steps that walk the release across the pclk and clk edges. The reads
  // start every second pclk cycle once the APB side is out of reset, on
  // either parity.
  task automatic busy_after_end_reset();
    logic [31:0] status;
    realtime     run_end;
    realtime     rise;
    int          first;
    real         margin;
    real         least;
    real         offset;

    least = 1.0e9;
    for (int n = 0; n < 136; n++) begin
      offset   = -65.0 + 1.03 * n;
      scenario = $sformatf("G Initialize, presetn released %0.2f ns from the end", offset);
      initialize_held(ACT_EDGE_LAST + (7 * n) % 30, run_end);
      rise = run_end + offset;
      wait_until(rise - 80.0);
      drive_presetn(1'b0);
      wait_until(rise);
      drive_presetn(1'b1);
      wait_until(rise + (3 + n % 2) * PCLK_PERIOD);
      first = reads.size();
      for (int i = 0; i < 14; i++) begin
        status_read(status);
      end
      margin = busy_clears(run_end, first, "Initialize");
      if (status != {28'd0, expect_mbist_pass, expect_mbist_done, 2'b10}) begin
        fail($sformatf("STATUS 0x%02x in the 14th read after presetn rose", status));
      end
      if (margin < least) begin
        least = margin;
      end
      note($sformatf("end %0.3f ns, presetn rose %0.3f ns, first read started %0.3f ns, margin %0.1f ns, reads%s",
                     run_end, presetn_rise_time, reads[first].start_time, margin, history(first)));
    end
    scenario = "G summary";
    note($sformatf("least margin %0.1f ns to the bound of %0d pclk cycles after the end and %0d after presetn rises",
                   least, BUSY_END_CYCLES, BUSY_RISE_CYCLES));
  endtask

  task automatic busy_after_end();
    scenario = "setup";
    initialize_plain();
    busy_after_end_polled();
    busy_after_end_reset();
  endtask

  // ===========================================================================
  // Test 5: first_error
  // ===========================================================================

  localparam int          ERROR_KEYS = 4;

  // Rows of the error key, by table code
  localparam logic [10:0] ERROR_ROW [6] = '{11'h077, 11'h001, 11'h266, 11'h1BB, 11'h002, 11'h305};

  function automatic string table_macro(int code);
    case (code)
      0:       return "u_lookup.u_port_source.u_first_ram";
      1:       return "u_lookup.u_port_destination.u_first_ram";
      2:       return "u_lookup.u_port_source.u_second_ram";
      3:       return "u_lookup.u_port_destination.u_second_ram";
      4:       return "u_lookup.u_stage_one.u_first_ram";
      default: return "u_lookup.u_stage_one.u_extension_ram";
    endcase
  endfunction

  function automatic bit port_table(int code);
    return code < 4;
  endfunction

  function automatic int data_bits(int code);
    return code < 2 ? 27 : 32;
  endfunction

  // Two flipped check bits make an uncorrectable error that leaves the data
  // bits, and so the rows the key reads, unchanged. The first table of each
  // case ranks first in section 4.4, and FIRST_ERROR must name it and its row.
  task automatic error_case(input int first, input int second);
    logic [31:0] value;
    logic [31:0] expected;
    int          results_before;
    int          errors_before;
    int          tables [2];

    scenario = second < 0 ? $sformatf("H table %02x alone", first) :
                            $sformatf("H tables %02x and %02x", first, second);
    post(OP_CLEAR);
    wait_idle(2000.0, value);

    tables = '{first, second};
    fault_clear();
    for (int k = 0; k < 2; k++) begin
      if (tables[k] >= 0) begin
        fault_set(k, table_macro(tables[k]), int'(ERROR_ROW[tables[k]]),
                  256'(3) << data_bits(tables[k]), FAULT_FLIP);
      end
    end

    @(posedge clk);
    results_before = results;
    errors_before  = error_results;
    error_key      = 1'b1;
    keys_on        = 1'b1;
    repeat (ERROR_KEYS) @(posedge clk);
    keys_on = 1'b0;
    repeat (LATENCY + 4) @(posedge clk);
    error_key = 1'b0;

    for (int k = 0; k < 2; k++) begin
      if (tables[k] >= 0 && fault_matches[k] != 1) begin
        fail($sformatf("the fault on table %02x matched %0d SRAM models", tables[k], fault_matches[k]));
      end
    end
    fault_clear();
    if (results - results_before != ERROR_KEYS || error_results - errors_before != ERROR_KEYS) begin
      fail($sformatf("%0d results, %0d with res_error, expected %0d and %0d", results - results_before,
                     error_results - errors_before, ERROR_KEYS, ERROR_KEYS));
    end

    // Counters and FIRST_ERROR are snapshots at most 1 us old (6).
    #(1200.0);
    expected = {1'b1, 9'd0, 6'(first), 5'd0, ERROR_ROW[first]};
    reg_read(REG_FIRST_ERROR, value);
    if (value != expected) begin
      fail($sformatf("FIRST_ERROR 0x%08x, expected 0x%08x", value, expected));
    end
    expected = (port_table(first) || (second >= 0 && port_table(second))) ? ERROR_KEYS : 0;
    reg_read(REG_PORT_UNCORRECTABLE, value);
    if (value != expected) begin
      fail($sformatf("PORT_UNCORRECTABLE %0d, expected %0d", value, expected));
    end
    expected = (!port_table(first) || (second >= 0 && !port_table(second))) ? ERROR_KEYS : 0;
    reg_read(REG_STAGE_UNCORRECTABLE, value);
    if (value != expected) begin
      fail($sformatf("STAGE_UNCORRECTABLE %0d, expected %0d", value, expected));
    end
  endtask

  // Every table first once, then the first-level word against a second-level
  // one and each pair of second-level words
  task automatic first_error();
    scenario = "setup";
    initialize_plain();
    table_write(6'h00, ERROR_ROW[0], 32'h0400_0002);
    table_write(6'h01, ERROR_ROW[1], 32'h0400_0001);
    table_write(6'h04, ERROR_ROW[4], 32'h8000_0003);

    for (int code = 0; code < 6; code++) begin
      error_case(code, -1);
    end
    error_case(4, 2);
    error_case(2, 3);
    error_case(2, 5);
    error_case(3, 5);
  endtask

  // ===========================================================================
  // Main and watchdog
  // ===========================================================================

  initial begin
    real limit_ns;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "status_after_reset";
    end
    limit_ns = test_name == "status_after_reset" ? 800_000.0 :
               test_name == "busy_after_end"     ? 600_000.0 :
               test_name == "core_reset_in_apb_reset" ? 400_000.0 : 60_000.0;
    #(limit_ns);
    scenario = "watchdog";
    fail($sformatf("the run passed %0.0f ns", limit_ns));
    finish();
  end

  initial begin
    pin_rst_n = 1'b0;
    #(0.01);
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "status_after_reset";
    end
    scenario = "power-on";
    power_on();
    case (test_name)
      "initialize_under_apb_reset": initialize_under_apb_reset();
      "status_after_reset":         status_after_reset();
      "core_reset_in_apb_reset":    core_reset_in_apb_reset();
      "busy_after_end":             busy_after_end();
      "first_error":                first_error();
      default: begin
        fail($sformatf("unknown +test=%s", test_name));
      end
    endcase
    finish();
  end

endmodule
