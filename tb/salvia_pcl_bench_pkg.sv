// =============================================================================
// salvia_pcl_bench_pkg.sv
// Testbench state, APB driver, commands and runs
// =============================================================================

package salvia_pcl_bench_pkg;

  import salvia_pcl_fault_pkg::*;
  import salvia_pcl_tb_pkg::*;

  // ===========================================================================
  // Pins and clock events
  // ===========================================================================

  // The runs live in a class, so that each task stays out of line rather
  // than being inlined at every call into one process. The class reaches the
  // design only through these variables, which the bench module copies to its
  // pins when pins_changed fires, since a continuous assignment is not
  // re-evaluated on a write from a class.
  real          clk_period       = 1.0;
  real          pclk_period      = 10.0;
  logic         rst_n_drive      = 1'b0;
  logic         presetn_drive    = 1'b0;
  logic         test_mode_drive  = 1'b0;
  logic         apb_sel_drive    = 1'b0;
  logic         apb_enable_drive = 1'b0;
  logic         apb_write_drive  = 1'b0;
  logic [11:0]  apb_addr_drive   = '0;
  logic [31:0]  apb_wdata_drive  = '0;
  logic         apb_ready_seen;
  logic         apb_slverr_seen;
  logic [31:0]  apb_rdata_seen;
  event         pins_changed;
  event         clk_rise;
  event         clk_fall;
  event         apb_rise;
  event         apb_fall;

  // ===========================================================================
  // Reporting
  // ===========================================================================

  string test_name = "workload";
  string bad_input = "";
  int    errors    = 0;
  int    notes     = 0;

  // ===========================================================================
  // Edge count and reset record
  // ===========================================================================

  // Edges are counted at every rising clk edge. A reset change recorded
  // between edges belongs to the next edge, which is the first one after it.
  longint edge_count = 0;
  longint core_fall_edges [$];
  longint core_rise_edges [$];

  // Set for the late outcome of the core reset synchronizer, which the bench
  // gives by moving the rst_n pin just past the first edge after the change.
  bit     late_synchronizer = 1'b0;

  // ===========================================================================
  // Vector files
  // ===========================================================================

  logic [279:0] load_lines     [0:1023];
  logic [120:0] key_lines      [0:8191];
  logic [47:0]  expected_lines [0:8191];
  logic [47:0]  after_lines    [0:8191];
  logic [279:0] update_lines   [0:63];
  logic [39:0]  fault_lines    [0:63];
  logic [47:0]  register_lines [0:15];
  int load_count;
  int key_count;
  int expected_count;
  int after_count;
  int update_count;
  int fault_count;
  int register_count;

  // ===========================================================================
  // Key traffic
  // ===========================================================================

  typedef enum int {
    TRAFFIC_IDLE,
    TRAFFIC_POOL,
    TRAFFIC_VECTOR,
    TRAFFIC_HOLD
  } traffic_t;

  traffic_t     traffic          = TRAFFIC_IDLE;
  key_t         pool [$];
  int           pool_index       = 0;
  key_t         hold_key;
  int           vector_line      = 0;
  bit           vector_skip_idle = 1'b0;
  bit           vector_done      = 1'b0;
  int           gap_every        = 0;
  int           gap_phase        = 0;
  int           gap_requests     = 0;
  longint       last_gap_edge    = 0;
  logic [15:0]  next_tag         = '0;

  // A write applied to the bench's tables exactly at a requested gap, which
  // is the slot the waiting command takes.
  bit           gap_write        = 1'b0;
  int           gap_write_index;
  int           gap_write_row;
  logic [255:0] gap_write_payload;

  // ===========================================================================
  // Scoreboard
  // ===========================================================================

  typedef enum int {
    EXPECT_NONE,
    EXPECT_MODEL,
    EXPECT_VECTOR,
    EXPECT_SWITCH,
    EXPECT_MBIST,
    EXPECT_INITIALIZE,
    EXPECT_MISS
  } expect_t;

  typedef enum int {
    POLICY_MUST,
    POLICY_MAY,
    POLICY_NEVER
  } policy_t;

  typedef struct {
    longint  key_edge;
    bit      valid;
    key_t    key;
    expect_t expectation;
    result_t expected;
    result_t after;
    lookup_t detail;
    bit      refusable;
  } record_t;

  expect_t     sample_expect     = EXPECT_NONE;
  bit          sample_refusable  = 1'b0;
  bit          checking          = 1'b0;
  int          vector_result     = 0;
  record_t     records [$];
  bit          switched          = 1'b0;
  int          refusal_state     = 0;
  int          refused_keys      = 0;
  int          results_seen      = 0;
  int          third_edge_seen   = 0;
  int          third_edge_taken  = 0;
  int          fourth_edge_seen  = 0;
  int          fourth_edge_taken = 0;
  int          bypass_reads      = 0;

  // Workload figures
  bit          measuring         = 1'b0;
  longint      first_key_edge    = -1;
  longint      first_result_edge = -1;
  longint      last_result_edge  = -1;
  real         first_result_ns   = 0.0;
  real         last_result_ns    = 0.0;
  int          window_results    = 0;

  // The bench's own count of the error classes and first error
  int          bench_counts [5]  = '{0, 0, 0, 0, 0};
  logic [31:0] bench_first_error = '0;

  // ===========================================================================
  // APB
  // ===========================================================================

  int apb_waits_allowed = 0;
  int apb_last_waits    = 0;

  // ===========================================================================
  // Commands
  // ===========================================================================

  logic [31:0] staged_data [8];
  int          staged_table;
  int          staged_address;

  // ===========================================================================
  // Helpers for the runs
  // ===========================================================================

  localparam int ZERO_COUNTS [5] = '{0, 0, 0, 0, 0};
  int fault_slots = 0;

  // ===========================================================================
  // Run: reset_sweep
  // ===========================================================================

  localparam int           SWEEP_ROW      = 'h33;
  localparam logic [255:0] SWEEP_SENTINEL = 256'h5A5_A5A5;

  // ===========================================================================
  // Bench
  // ===========================================================================

  class bench;

    // -------------------------------------------------------------------------
    // Reporting
    // -------------------------------------------------------------------------

    static function automatic void error(string message);
      errors++;
      if (errors <= 40) begin
        $display("ERROR %0.3f ns [%s] %s", $realtime, test_name, message);
      end
    endfunction

    static function automatic void note(string message);
      notes++;
      $display("NOTE  %0.3f ns [%s] %s", $realtime, test_name, message);
    endfunction

    static task automatic finish();
      if (errors > 40) begin
        $display("ERROR %0d errors in all, the first 40 shown", errors);
      end
      $display("SUMMARY test %s, %0d errors, %0d clk edges, %0.1f ns", test_name, errors, edge_count,
               $realtime);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
      end
      $finish;
    endtask

    // -------------------------------------------------------------------------
    // Edge count and reset record
    // -------------------------------------------------------------------------

    static task automatic core_reset(input logic value);
      real edge_phase;

      if (!value && rst_n_drive) begin
        core_fall_edges.push_back(edge_count + 1);
      end
      if (value && !rst_n_drive) begin
        core_rise_edges.push_back(edge_count + 1);
      end

      // The edges stay counted from the change as the bench makes it. Moving
      // the pin past the next edge is what a first synchronizer stage does
      // when it resolves late, and the bench does not reach into the design.
      if (late_synchronizer && value != rst_n_drive) begin
        @(clk_rise);
        #(0.05 * clk_period);
      end

      // A change at the very time of a rising edge is a race between the
      // design and the SRAM models' copy of the synchronizer, so it moves
      // one hundredth of a period later.
      edge_phase = $realtime / clk_period - 0.5;
      edge_phase = edge_phase - $floor(edge_phase + 0.5);
      if (edge_phase > -0.005 && edge_phase < 0.005) begin
        #(0.01 * clk_period);
      end
      rst_n_drive = value;
      -> pins_changed;
    endtask

    static task automatic wait_clk(input int cycles);
      repeat (cycles) @(clk_rise);
    endtask

    static task automatic wait_pclk(input int cycles);
      repeat (cycles) @(apb_rise);
    endtask

    // -------------------------------------------------------------------------
    // Vector files
    // -------------------------------------------------------------------------

    static function automatic int read_count(string path);
      int handle;
      int count;

      handle = $fopen(path, "r");
      if (handle == 0) begin
        error($sformatf("vector count %s is missing", path));
        return 0;
      end
      if ($fscanf(handle, "%h", count) != 1) begin
        error($sformatf("vector count %s is unreadable", path));
        count = 0;
      end
      $fclose(handle);
      return count;
    endfunction

    static function automatic bit file_present(string path);
      int handle;

      handle = $fopen(path, "r");
      if (handle == 0) begin
        error($sformatf("vector file %s is missing", path));
        return 1'b0;
      end
      $fclose(handle);
      return 1'b1;
    endfunction

    static function automatic void read_case(string name);
      string folder;

      folder         = {"tests/cases/", name, "/"};
      load_count     = read_count({folder, "load.count"});
      key_count      = read_count({folder, "keys.count"});
      expected_count = read_count({folder, "expected.count"});
      if (load_count > 1024 || key_count > 8192 || expected_count > 8192) begin
        error($sformatf("case %s is larger than the bench's arrays", name));
        return;
      end
      if (file_present({folder, "load.hex"}))     $readmemh({folder, "load.hex"}, load_lines);
      if (file_present({folder, "keys.hex"}))     $readmemh({folder, "keys.hex"}, key_lines);
      if (file_present({folder, "expected.hex"})) $readmemh({folder, "expected.hex"}, expected_lines);
    endfunction

    static function automatic void read_update();
      string folder;

      folder       = "tests/cases/update/";
      update_count = read_count({folder, "update.count"});
      after_count  = read_count({folder, "expected_after.count"});
      if (update_count > 64 || after_count != expected_count) begin
        error("update case files do not agree in length");
        return;
      end
      if (file_present({folder, "update.hex"}))         $readmemh({folder, "update.hex"}, update_lines);
      if (file_present({folder, "expected_after.hex"})) $readmemh({folder, "expected_after.hex"}, after_lines);
    endfunction

    static function automatic void read_faults(string name);
      string folder;

      folder         = {"tests/cases/", name, "/"};
      fault_count    = read_count({folder, "faults.count"});
      register_count = read_count({folder, "registers.count"});
      if (fault_count > 64 || register_count > 16) begin
        error($sformatf("case %s fault files are larger than the bench's arrays", name));
        return;
      end
      if (file_present({folder, "faults.hex"}))    $readmemh({folder, "faults.hex"}, fault_lines);
      if (file_present({folder, "registers.hex"})) $readmemh({folder, "registers.hex"}, register_lines);
    endfunction

    static function automatic key_t line_key(int line);
      return key_lines[line][119:0];
    endfunction

    static function automatic result_t line_result(logic [47:0] line);
      result_t result;

      result.hit    = line[47];
      result.rule   = line[46:37];
      result.action = line[36:17];
      result.error  = line[0];
      return result;
    endfunction

    // -------------------------------------------------------------------------
    // Scoreboard
    // -------------------------------------------------------------------------

    // Acceptance of a key from the core reset record: a key sampled during a
    // reset or at the first two edges after it is ignored, the third may go
    // either way, and results leave up to the second edge after the fall.
    static function automatic policy_t reset_policy(longint key_edge);
      longint  result_edge;
      longint  fall;
      longint  rise;
      policy_t policy;

      result_edge = key_edge + LATENCY - 1;
      policy      = POLICY_MUST;
      for (int i = 0; i < core_fall_edges.size(); i++) begin
        fall = core_fall_edges[i];
        rise = i < core_rise_edges.size() ? core_rise_edges[i] : 64'h0FFF_FFFF_FFFF_FFFF;
        if (key_edge >= fall && key_edge < rise + 2) begin
          return POLICY_NEVER;
        end
        if (key_edge == rise + 2) begin
          policy = POLICY_MAY;
        end
        if (key_edge < fall && result_edge >= fall + 3) begin
          return POLICY_NEVER;
        end
        if (key_edge < fall && result_edge == fall + 2) begin
          policy = POLICY_MAY;
        end
      end
      return policy;
    endfunction

    // Edge n after a rise of rst_n, counted from the first edge after it
    static function automatic bit edge_after_rise(longint key_edge, int n);
      for (int i = 0; i < core_rise_edges.size(); i++) begin
        if (key_edge == core_rise_edges[i] + n - 1) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    static function automatic string result_text(result_t result);
      return $sformatf("hit %0d rule %03x action %05x error %0d", result.hit, result.rule, result.action,
                       result.error);
    endfunction

    static function automatic void check_result(record_t record, logic res_valid, result_t seen,
                                                logic [15:0] res_tag);
      policy_t policy;
      string   where;

      policy = record.valid ? reset_policy(record.key_edge) : POLICY_NEVER;
      where  = $sformatf("key at edge %0d tag %04x", record.key_edge, record.key.tag);
      if (record.valid && edge_after_rise(record.key_edge, 3)) begin
        third_edge_seen++;
        third_edge_taken += int'(res_valid);
      end
      if (record.valid && edge_after_rise(record.key_edge, 4)) begin
        fourth_edge_seen++;
        fourth_edge_taken += int'(res_valid);
      end

      if (!res_valid) begin
        if (policy == POLICY_MUST && record.refusable) begin
          if (refusal_state == 2) begin
            error({where, ": refused after keys were accepted again"});
          end
          refusal_state = 1;
          refused_keys++;
          switched = 1'b1;
        end else if (policy == POLICY_MUST) begin
          error({where, ": no result (res_valid 0)"});
        end
        return;
      end

      if (policy == POLICY_NEVER) begin
        error($sformatf("res_valid 1 at edge %0d with no accepted key (tag %04x)", edge_count, res_tag));
        return;
      end

      results_seen++;
      if (record.refusable && refusal_state == 1) begin
        refusal_state = 2;
      end
      if (measuring) begin
        if (first_result_edge < 0) begin
          first_result_edge = edge_count;
          first_result_ns   = $realtime;
        end
        last_result_edge = edge_count;
        last_result_ns   = $realtime;
        window_results++;
      end

      if (res_tag != record.key.tag) begin
        error($sformatf("%s: res_tag %04x", where, res_tag));
      end

      case (record.expectation)
        EXPECT_MODEL, EXPECT_VECTOR: begin
          if (seen != record.expected) begin
            error($sformatf("%s: expected %s, seen %s", where, result_text(record.expected), result_text(seen)));
          end
          count_classes(record.detail);
        end
        EXPECT_SWITCH: begin
          if (seen != record.expected && seen != record.after) begin
            error($sformatf("%s: expected %s before or %s after the update, seen %s", where,
                            result_text(record.expected), result_text(record.after), result_text(seen)));
          end else if (seen != record.expected) begin
            switched = 1'b1;
          end else if (seen != record.after && switched) begin
            error($sformatf("%s: result switched back to the old tables, %s", where, result_text(seen)));
          end
        end
        EXPECT_MBIST: begin
          if (!switched && seen != record.expected) begin
            error($sformatf("%s: accepted before MBIST, expected %s, seen %s", where,
                            result_text(record.expected), result_text(seen)));
          end
          if (switched && seen != record.after) begin
            error($sformatf("%s: accepted after MBIST, expected a miss on zero tables, seen %s", where,
                            result_text(seen)));
          end
          if (!switched) begin
            count_classes(record.detail);
          end
        end
        EXPECT_MISS: begin
          if (seen != '0) begin
            error($sformatf("%s: expected a miss on zero tables, seen %s", where, result_text(seen)));
          end
        end
        EXPECT_INITIALIZE: begin
          if (!initialize_allows(record.key, seen)) begin
            error($sformatf("%s: during initialization, seen %s, which no mix of old and zero words gives",
                            where, result_text(seen)));
          end
        end
        default: ;
      endcase
    endfunction

    static function automatic void count_classes(lookup_t detail);
      logic [4:0] classes;

      classes = {detail.rule_parity, detail.stage_uncorrectable, detail.stage_corrected,
                 detail.port_uncorrectable, detail.port_corrected};
      for (int c = 0; c < 5; c++) begin
        if (classes[c] && bench_counts[c] < 'hFFFF) begin
          bench_counts[c]++;
        end
      end
      if (detail.first_valid && !bench_first_error[31]) begin
        bench_first_error = {1'b1, 9'b0, detail.first_table, 5'b0, detail.first_address};
      end
    endfunction

    // Every word a lookup reads during an initialization is either the old
    // word or zero, so the result must be one of the mixes of the two.
    static function automatic bit initialize_allows(key_t key, result_t seen);
      lookup_t base;
      int      relevant;

      base     = lookup(key);
      relevant = 'b1010011;
      if (path_row[PORT_SECOND_SOURCE] >= 0)      relevant |= 'b0000100;
      if (path_row[PORT_SECOND_DESTINATION] >= 0) relevant |= 'b0001000;
      if (path_row[EXTENSION] >= 0)               relevant |= 'b0100000;
      if (base.result == seen) begin
        return 1'b1;
      end
      for (int zero_mask = 1; zero_mask < 128; zero_mask++) begin
        if ((zero_mask & ~relevant) == 0 && lookup(key, zero_mask).result == seen) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    static task automatic drain();
      @(clk_rise);
      traffic = TRAFFIC_IDLE;
      wait_clk(LATENCY + 2);
    endtask

    // -------------------------------------------------------------------------
    // APB
    // -------------------------------------------------------------------------

    static task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                                output logic [31:0] read_data, output bit slverr);
      int waits;

      @(apb_fall);
      apb_sel_drive    = 1'b1;
      apb_enable_drive = 1'b0;
      apb_write_drive  = write;
      apb_addr_drive   = address;
      apb_wdata_drive  = write_data;
      -> pins_changed;

      @(apb_fall);
      apb_enable_drive = 1'b1;
      -> pins_changed;
      waits            = 0;
      while (apb_ready_seen !== 1'b1 && waits <= 64) begin
        @(apb_fall);
        waits++;
      end
      read_data      = apb_rdata_seen;
      slverr         = apb_slverr_seen;
      apb_last_waits = waits;
      if (waits > 64) begin
        error($sformatf("APB %s of 0x%03x never completed (apb_ready 0)", write ? "write" : "read", address));
      end else if (waits > apb_waits_allowed) begin
        error($sformatf("APB %s of 0x%03x took %0d wait states", write ? "write" : "read", address, waits));
      end

      // The transfer ends at this edge, and the select falls just after it,
      // so a following transfer can start at the next falling edge.
      @(apb_rise);
      #(0.01);
      apb_sel_drive    = 1'b0;
      apb_enable_drive = 1'b0;
      -> pins_changed;
    endtask

    static task automatic register_read(input logic [11:0] address, output logic [31:0] data);
      bit slverr;

      apb_transfer(1'b0, address, $urandom, data, slverr);
      if (slverr) begin
        error($sformatf("read of 0x%03x got apb_slverr", address));
      end
    endtask

    static task automatic register_write(input logic [11:0] address, input logic [31:0] data);
      logic [31:0] unused;
      bit          slverr;

      apb_transfer(1'b1, address, data, unused, slverr);
      if (slverr) begin
        error($sformatf("write of %08x to 0x%03x got apb_slverr", data, address));
      end
    endtask

    static task automatic register_refused(input logic [11:0] address, input logic [31:0] data, input string why);
      logic [31:0] unused;
      bit          slverr;

      apb_transfer(1'b1, address, data, unused, slverr);
      if (!slverr) begin
        error($sformatf("write of %08x to 0x%03x (%s) got no apb_slverr", data, address, why));
      end
    endtask

    static task automatic register_expect(input logic [11:0] address, input logic [31:0] expected,
                                   input logic [31:0] mask = '1, input string name = "");
      logic [31:0] data;

      register_read(address, data);
      if ((data & mask) != (expected & mask)) begin
        error($sformatf("%s 0x%03x reads %08x, expected %08x (mask %08x)", name, address, data, expected, mask));
      end
    endtask

    // -------------------------------------------------------------------------
    // Commands
    // -------------------------------------------------------------------------

    static function automatic void staging_reset();
      for (int n = 0; n < 8; n++) begin
        staged_data[n] = '0;
      end
      staged_table   = 0;
      staged_address = 0;
    endfunction

    static task automatic stage(input int index, input int address, input logic [255:0] payload);
      for (int n = 0; n < data_words(index); n++) begin
        if (staged_data[n] != payload[32 * n +: 32]) begin
          register_write(REGISTER_DATA + 12'(4 * n), payload[32 * n +: 32]);
          staged_data[n] = payload[32 * n +: 32];
        end
      end
      target(index, address);
    endtask

    static task automatic target(input int index, input int address);
      if (staged_table != table_code(index)) begin
        register_write(REGISTER_TABLE, table_code(index));
        staged_table = table_code(index);
      end
      if (staged_address != address) begin
        register_write(REGISTER_ADDRESS, address);
        staged_address = address;
      end
    endtask

    static task automatic post(input logic [2:0] opcode);
      logic [31:0] status;

      register_write(REGISTER_COMMAND, 32'(opcode));
      register_read(REGISTER_STATUS, status);
      if (!status[STATUS_BUSY]) begin
        error($sformatf("STATUS.busy is 0 in the transfer after COMMAND %0d", opcode));
      end
    endtask

    static task automatic wait_idle(input real timeout_ns, input int poll_pclk, output logic [31:0] status);
      real start;

      start = $realtime;
      register_read(REGISTER_STATUS, status);
      while (status[STATUS_BUSY]) begin
        if ($realtime - start > timeout_ns) begin
          error($sformatf("STATUS.busy still 1 after %0.0f ns", timeout_ns));
          return;
        end
        wait_pclk(poll_pclk);
        register_read(REGISTER_STATUS, status);
      end
    endtask

    static task automatic command(input logic [2:0] opcode, input real timeout_ns, input int poll_pclk = 0);
      logic [31:0] status;

      post(opcode);
      wait_idle(timeout_ns, poll_pclk, status);
    endtask

    static task automatic table_write(input int index, input int address, input logic [255:0] payload);
      stage(index, address, payload);
      command(OPCODE_WRITE, 4000.0);
      memory_write(index, address, payload);
    endtask

    static task automatic table_read(input int index, input int address, input int word_slice,
                              output logic [31:0] data);
      target(index, address | (word_slice << 16));
      record_reads = 1'b1;
      command(OPCODE_READ, 4000.0);
      record_reads = 1'b0;
      register_read(REGISTER_READ_DATA, data);
      bypass_closed(index, address, word_slice, data);
    endtask

    // With test_mode 0 the wrapper passes the macro's output on, so READ_DATA
    // is a slice of the word the model last put on rd_out. The check is made
    // when that last read was at the slot's row.
    static function automatic void bypass_closed(int index, int address, int word_slice, logic [31:0] data);
      string words;
      int    row;

      if (test_mode_drive) begin
        return;
      end
      words = fault_words(macro_name(index));
      row   = address % table_depth(index);
      for (int m = 0; m < model_count; m++) begin
        if (fault_contains(model_words[m], words) && model_read_address[m] == row) begin
          bypass_reads++;
          bypass_closed_in_function: assert (data == 32'(model_read_word[m] >> (32 * word_slice)))
            else $error("table %02x row %03x slice %0d: READ_DATA %08x, the macro gave %08x", table_code(index),
                        row, word_slice, data, 32'(model_read_word[m] >> (32 * word_slice)));
        end
      end
    endfunction

    static function automatic logic [31:0] expected_slice(int index, int row, int word_slice);
      return 32'(memory_read(index, row) >> (32 * word_slice));
    endfunction

    static task automatic table_check(input int index, input int row, input int word_slice);
      logic [31:0] data;

      table_read(index, row, word_slice, data);
      if (data != expected_slice(index, row, word_slice)) begin
        error($sformatf("table %02x row %03x slice %0d reads %08x, expected %08x", table_code(index), row,
                        word_slice, data, expected_slice(index, row, word_slice)));
      end
    endtask

    static task automatic initialize_tables();
      logic [31:0] status;

      command(OPCODE_INITIALIZE, 30000.0, 10);
      register_read(REGISTER_STATUS, status);
      if (!status[STATUS_TABLES_VALID]) begin
        error("STATUS.tables_valid is 0 after an initialization");
      end
      memory_clear();
    endtask

    static task automatic load_case();
      int code;

      for (int line = 0; line < load_count; line++) begin
        code = int'(load_lines[line][279:272]);
        if (!valid_table_code(code)) begin
          error($sformatf("load.hex line %0d names table %02x", line, code));
          continue;
        end
        table_write(macro_index(code), int'(load_lines[line][271:256]), load_lines[line][255:0]);
      end
    endtask

    // The bench's lookup must agree with the model's vectors before either is
    // used to judge the design.
    static function automatic void cross_check_vectors(string name);
      int      line;
      int      mismatches;
      result_t expected;
      result_t computed;

      line       = 0;
      mismatches = 0;
      for (int k = 0; k < key_count; k++) begin
        if (!key_lines[k][120]) begin
          continue;
        end
        expected = line_result(expected_lines[line]);
        computed = lookup(line_key(k)).result;
        if (computed != expected) begin
          mismatches++;
          if (mismatches <= 3) begin
            error($sformatf("%s key line %0d: the bench's lookup gives %s, expected.hex %s", name, k,
                            result_text(computed), result_text(expected)));
          end
        end
        line++;
      end
      if (line != expected_count) begin
        error($sformatf("%s: keys.hex has %0d keys, expected.hex %0d lines", name, line, expected_count));
      end
      if (mismatches > 0) begin
        error($sformatf("%s: the bench's lookup and expected.hex disagree on %0d keys", name, mismatches));
      end
    endfunction

    static task automatic stream_vector(input bit skip_idle, input expect_t expectation);
      @(clk_rise);
      vector_line      = 0;
      vector_result    = 0;
      vector_done      = 1'b0;
      vector_skip_idle = skip_idle;
      sample_expect    = expectation;
      traffic          = TRAFFIC_VECTOR;
      wait (vector_done);
      drain();
      sample_expect = EXPECT_NONE;
      if (vector_result != expected_count) begin
        error($sformatf("stream gave %0d keys for %0d expected lines", vector_result, expected_count));
      end
    endtask

    // Counters are snapshots at most 1 us old, so the bench waits 1.2 us after
    // the last lookup before it compares them.
    static task automatic counters_expect(input int counts [5], input logic [31:0] first_error,
                                   input int refused = 0);
      wait_clk(int'(1200.0 / clk_period));
      register_expect(REGISTER_PORT_CORRECTED,      counts[0], '1, "PORT_CORRECTED");
      register_expect(REGISTER_PORT_UNCORRECTABLE,  counts[1], '1, "PORT_UNCORRECTABLE");
      register_expect(REGISTER_STAGE_CORRECTED,     counts[2], '1, "STAGE_CORRECTED");
      register_expect(REGISTER_STAGE_UNCORRECTABLE, counts[3], '1, "STAGE_UNCORRECTABLE");
      register_expect(REGISTER_RULE_PARITY,         counts[4], '1, "RULE_PARITY");
      register_expect(REGISTER_REFUSED_KEYS,        refused,   '1, "REFUSED_KEYS");
      register_expect(REGISTER_FIRST_ERROR,         first_error, '1, "FIRST_ERROR");
    endtask

    static function automatic void bench_counts_clear();
      for (int c = 0; c < 5; c++) begin
        bench_counts[c] = 0;
      end
      bench_first_error = '0;
    endfunction

    static task automatic pool_from_vectors();
      pool.delete();
      for (int k = 0; k < key_count; k++) begin
        if (key_lines[k][120]) begin
          pool.push_back(line_key(k));
        end
      end
      pool_index = 0;
    endtask

    // -------------------------------------------------------------------------
    // Start
    // -------------------------------------------------------------------------

    // Both resets start low for exactly the specification's minimum of 8 pclk
    // cycles, from whatever state the simulator gives.
    static task automatic power_on();
      logic [31:0] status;
      int          polls;

      core_fall_edges.push_back(1);
      #(8.0 * pclk_period);
      core_reset(1'b1);
      presetn_drive = 1'b1;
      -> pins_changed;
      checking = 1'b1;

      apb_waits_allowed = 8;
      register_expect(REGISTER_ID, ID_VALUE, '1, "ID after power-on");
      apb_waits_allowed = 0;

      polls = 0;
      register_read(REGISTER_STATUS, status);
      while (status[STATUS_CORE_IN_RESET] && polls < 8) begin
        register_read(REGISTER_STATUS, status);
        polls++;
      end
      if (status != 32'h0) begin
        error($sformatf("STATUS reads %08x after power-on, expected 0", status));
      end
      staging_reset();
    endtask

    // -------------------------------------------------------------------------
    // Helpers for the runs
    // -------------------------------------------------------------------------

    static function automatic logic [255:0] random_payload();
      logic [255:0] payload;

      for (int n = 0; n < 8; n++) begin
        payload[32 * n +: 32] = $urandom;
      end
      return payload;
    endfunction

    static function automatic key_t random_key();
      return key_t'({$urandom, $urandom, $urandom, $urandom});
    endfunction

    // A rule that compares only the chosen 16-bit range code of the key
    static function automatic logic [255:0] code_rule(bit source, logic [15:0] code, logic [11:0] rule_priority,
                                               logic [19:0] action);
      logic [103:0] value;
      logic [103:0] mask;

      value = source ? 104'(code) << 16 : 104'(code);
      mask  = source ? 104'(16'hFFFF) << 16 : 104'(16'hFFFF);
      return rule_payload(value, mask, rule_priority, action);
    endfunction

    static function automatic logic [255:0] any_rule(logic [11:0] rule_priority, logic [19:0] action);
      return rule_payload('0, '0, rule_priority, action);
    endfunction

    static task automatic core_reset_pulse(input real length_ns);
      core_reset(1'b0);
      #(length_ns);
      core_reset(1'b1);
    endtask

    static task automatic apb_reset_pulse(input real length_ns);
      presetn_drive = 1'b0;
      -> pins_changed;
      #(length_ns);
      presetn_drive = 1'b1;
      -> pins_changed;
    endtask

    // After a reset the APB side may hold the first transfer, and the core
    // side is seen out of reset within 6 pclk cycles.
    static task automatic wait_out_of_reset(output logic [31:0] status);
      int polls;

      apb_waits_allowed = 8;
      register_read(REGISTER_STATUS, status);
      apb_waits_allowed = 0;
      polls = 0;
      while (status[STATUS_CORE_IN_RESET] && polls < 8) begin
        register_read(REGISTER_STATUS, status);
        polls++;
      end
      if (status[STATUS_CORE_IN_RESET]) begin
        error("STATUS.core_in_reset still 1 long after the reset rose");
      end
    endtask

    static task automatic staging_expect_reset();
      register_expect(REGISTER_TABLE, 0, '1, "TABLE after presetn");
      register_expect(REGISTER_ADDRESS, 0, '1, "ADDRESS after presetn");
      for (int n = 0; n < 8; n++) begin
        register_expect(REGISTER_DATA + 12'(4 * n), 0, '1, "DATA after presetn");
      end
      register_expect(REGISTER_READ_DATA, 0, '1, "READ_DATA after presetn");
      staging_reset();
    endtask

    static task automatic registers_from_file(input string name);
      logic [15:0] offset;
      logic [31:0] value;

      wait_clk(int'(1200.0 / clk_period));
      for (int line = 0; line < register_count; line++) begin
        offset = register_lines[line][47:32];
        value  = register_lines[line][31:0];
        register_expect(offset[11:0], value, '1, {name, " registers.hex"});
        if (offset >= 16'h050 && offset <= 16'h060 && bench_counts[(offset - 16'h050) / 4] != int'(value)) begin
          error($sformatf("%s: the bench counts %0d at 0x%03x, registers.hex %0d", name,
                          bench_counts[(offset - 16'h050) / 4], offset, value));
        end
        if (offset == 16'h068 && bench_first_error != value) begin
          error($sformatf("%s: the bench's first error %08x, registers.hex %08x", name, bench_first_error, value));
        end
      end
    endtask

    // Bits of one word go into one knob slot, which then flips them together.
    static function automatic void apply_faults();
      int           macro [16];
      int           row   [16];
      logic [255:0] mask  [16];
      int           index;
      int           address;
      int           slot;

      inject_clear();
      fault_slots = 0;
      for (int line = 0; line < fault_count; line++) begin
        index   = macro_index(int'(fault_lines[line][39:32]));
        address = int'(fault_lines[line][31:16]);
        slot    = -1;
        for (int s = 0; s < fault_slots; s++) begin
          if (macro[s] == index && row[s] == address) begin
            slot = s;
          end
        end
        if (slot < 0) begin
          if (fault_slots == FAULT_SLOTS) begin
            error("faults.hex names more words than the fault knob has slots");
            return;
          end
          slot        = fault_slots;
          macro[slot] = index;
          row[slot]   = address;
          mask[slot]  = '0;
          fault_slots++;
        end
        mask[slot][fault_lines[line][15:0]] = 1'b1;
      end
      for (int s = 0; s < fault_slots; s++) begin
        inject(s, macro[s], row[s], mask[s], FAULT_FLIP);
      end
    endfunction

    static function automatic void fault_matches_expect();
      for (int s = 0; s < FAULT_SLOTS; s++) begin
        if (fault_mode[s] != FAULT_NONE && fault_matches[s] != 1) begin
          error($sformatf("fault knob slot %0d (%s) matched %0d SRAM models, expected 1", s, fault_target[s],
                          fault_matches[s]));
        end
      end
    endfunction

    // -------------------------------------------------------------------------
    // Run: workload
    // -------------------------------------------------------------------------

    static task automatic run_workload();
      real  window_ns;
      int   rate;
      int   latency;

      initialize_tables();
      read_case("workload");
      load_case();
      cross_check_vectors("workload");

      // The case's idle lines are skipped, so keys arrive in every cycle.
      bench_counts_clear();
      measuring = 1'b1;
      stream_vector(1'b1, EXPECT_VECTOR);
      measuring = 1'b0;

      if (window_results == 0) begin
        error("the workload gave no result");
        return;
      end
      window_ns = real'(last_result_edge - first_result_edge + 1) * clk_period;
      rate      = int'(real'(window_results) * 1000.0 / window_ns);
      latency   = int'(first_result_edge - first_key_edge) + 1;
      $display("FIGURE lookups_per_us %0d", rate);
      $display("FIGURE latency_cycles %0d", latency);
      $display("FIGURE workload_start_ns %0d", int'(first_result_ns) - LATENCY * int'(clk_period));
      $display("FIGURE workload_end_ns %0d", int'(last_result_ns));
      if (rate != 1000) begin
        error($sformatf("%0d lookups per us over the window, the specification's rate is 1000", rate));
      end
      if (latency != LATENCY) begin
        error($sformatf("latency %0d cycles, the specification's pipeline gives %0d", latency, LATENCY));
      end

      counters_expect(ZERO_COUNTS, '0);
      register_expect(REGISTER_STATUS, 32'h2, '1, "STATUS after the workload");
    endtask

    // -------------------------------------------------------------------------
    // Run: access
    // -------------------------------------------------------------------------

    static task automatic register_map();
      logic [31:0] data;
      logic [31:0] written [8];
      bit          slverr;
      logic [11:0] unmapped  [12] = '{12'h014, 12'h018, 12'h01C, 12'h044, 12'h048, 12'h04C,
                                      12'h06C, 12'h078, 12'h07C, 12'h100, 12'h800, 12'hFFC};
      logic [11:0] read_only [12] = '{REGISTER_ID, REGISTER_STATUS, REGISTER_READ_DATA,
                                      REGISTER_PORT_CORRECTED, REGISTER_PORT_UNCORRECTABLE,
                                      REGISTER_STAGE_CORRECTED, REGISTER_STAGE_UNCORRECTABLE,
                                      REGISTER_RULE_PARITY, REGISTER_REFUSED_KEYS, REGISTER_FIRST_ERROR,
                                      REGISTER_MBIST_FAIL, REGISTER_MBIST_CYCLES};

      // Reset values
      register_expect(REGISTER_ID, ID_VALUE, '1, "ID");
      register_expect(REGISTER_STATUS, 0, '1, "STATUS");
      register_expect(REGISTER_COMMAND, 0, '1, "COMMAND");
      register_expect(REGISTER_TABLE, 0, '1, "TABLE");
      register_expect(REGISTER_ADDRESS, 0, '1, "ADDRESS");
      for (int n = 0; n < 8; n++) begin
        register_expect(REGISTER_DATA + 12'(4 * n), 0, '1, "DATA");
      end
      for (int r = 2; r < 12; r++) begin
        register_expect(read_only[r], 0, '1, "read-only register at reset");
      end

      // Unmapped offsets
      foreach (unmapped[u]) begin
        apb_transfer(1'b0, unmapped[u], '0, data, slverr);
        if (!slverr || data != 0) begin
          error($sformatf("read of unmapped 0x%03x gives %08x slverr %0d, expected 0 with slverr", unmapped[u],
                          data, slverr));
        end
        register_refused(unmapped[u], $urandom, "unmapped");
      end

      // Read-only registers
      foreach (read_only[r]) begin
        register_refused(read_only[r], $urandom, "read-only");
      end
      register_expect(REGISTER_ID, ID_VALUE, '1, "ID after writes");
      register_expect(REGISTER_STATUS, 0, '1, "STATUS after writes");
      register_expect(REGISTER_READ_DATA, 0, '1, "READ_DATA after writes");
      register_expect(12'h003, ID_VALUE, '1, "ID read with apb_addr[1:0] = 3");

      // Fields of the staging registers
      register_write(REGISTER_TABLE, 32'hFFFF_FF11);
      register_expect(REGISTER_TABLE, 32'h11, '1, "TABLE field");
      register_write(REGISTER_ADDRESS, 32'hFFFF_FFFF);
      register_expect(REGISTER_ADDRESS, 32'h0007_07FF, '1, "ADDRESS fields");
      for (int n = 0; n < 8; n++) begin
        written[n] = $urandom;
        register_write(REGISTER_DATA + 12'(4 * n), written[n]);
      end
      for (int n = 0; n < 8; n++) begin
        register_expect(REGISTER_DATA + 12'(4 * n), written[n], '1, "DATA");
        staged_data[n] = written[n];
      end
      staged_table   = 'h11;
      staged_address = 'h0007_07FF;

      // Invalid codes
      register_refused(REGISTER_TABLE, 32'h06, "table code 0x06");
      register_refused(REGISTER_TABLE, 32'h0F, "table code 0x0F");
      register_refused(REGISTER_TABLE, 32'h10 + BANKS, "table code past the last bank");
      register_refused(REGISTER_TABLE, 32'h3F, "table code 0x3F");
      register_expect(REGISTER_TABLE, 32'h11, '1, "TABLE after refused codes");
      register_refused(REGISTER_COMMAND, 32'd0, "opcode 0");
      register_refused(REGISTER_COMMAND, 32'd6, "opcode 6");
      register_refused(REGISTER_COMMAND, 32'd7, "opcode 7");
      register_expect(REGISTER_STATUS, 0, '1, "STATUS after refused opcodes");

      // Clear counters
      command(OPCODE_CLEAR, 4000.0);
    endtask

    static task automatic every_table();
      logic [255:0] payload;
      int           depth;
      int           row;
      int           address;

      for (int index = 0; index < MACROS; index++) begin
        depth   = table_depth(index);
        row     = $urandom % depth;
        table_check(index, row, 0);

        // Row bits above the depth are set on purpose, since they must be ignored.
        address = row | (($urandom << $clog2(depth)) & 'h7FF);
        payload = random_payload();
        table_write(index, address, payload);
        for (int word_slice = 0; word_slice < 8; word_slice++) begin
          if (index < FIRST_BANK && word_slice == 3) begin
            break;
          end
          table_check(index, word_slice[0] ? row : address, word_slice);
        end
      end
    endtask

    static task automatic update_case();
      int code;

      read_case("update");
      read_update();
      load_case();
      cross_check_vectors("update");

      switched = 1'b0;
      fork
        stream_vector(1'b0, EXPECT_SWITCH);
        begin
          wait (vector_line >= 500);
          for (int u = 0; u < update_count; u++) begin
            code = int'(update_lines[u][279:272]);
            table_write(macro_index(code), int'(update_lines[u][271:256]), update_lines[u][255:0]);
          end
          if (vector_done) begin
            error("the update writes had not ended when the stream ended");
          end
        end
      join
      if (!switched) begin
        error("the update stream never switched to expected_after.hex");
      end
    endtask

    // One write taken in a gap of a stream of the probe key, then a read of the
    // word under the same stream. The bench's tables change exactly at the gap.
    static task automatic slot_write(input int index, input int row, input logic [255:0] payload);
      result_t      old_result;
      result_t      new_result;
      logic [255:0] saved;
      logic [31:0]  status;
      logic [31:0]  data;

      old_result = lookup(hold_key).result;
      saved      = memory[index][row % table_depth(index)];
      memory_write(index, row, payload);
      new_result = lookup(hold_key).result;
      memory[index][row % table_depth(index)] = saved;
      if (old_result == new_result) begin
        error($sformatf("slot test of table %02x: the write would change no result of the probe", table_code(index)));
      end

      stage(index, row, payload);
      @(clk_rise);
      sample_expect = EXPECT_MODEL;
      traffic       = TRAFFIC_HOLD;
      post(OPCODE_WRITE);
      wait_clk(200);
      register_read(REGISTER_STATUS, status);
      if (!status[STATUS_BUSY]) begin
        error($sformatf("write to table %02x ended while keys never paused", table_code(index)));
      end
      register_expect(REGISTER_ID, ID_VALUE, '1, "ID while a write waits");

      @(clk_rise);
      gap_write_index   = index;
      gap_write_row     = row;
      gap_write_payload = payload;
      gap_write         = 1'b1;
      gap_requests      = 1;
      wait_idle(2000.0, 0, status);

      post(OPCODE_READ);
      wait_clk(100);
      register_read(REGISTER_STATUS, status);
      if (!status[STATUS_BUSY]) begin
        error($sformatf("read of table %02x ended while keys never paused", table_code(index)));
      end
      @(clk_rise);
      gap_requests = 1;
      wait_idle(2000.0, 0, status);
      register_read(REGISTER_READ_DATA, data);
      if (data != expected_slice(index, row, 0)) begin
        error($sformatf("read under traffic of table %02x row %03x gives %08x, expected %08x", table_code(index),
                        row, data, expected_slice(index, row, 0)));
      end
      drain();
    endtask

    static task automatic slot_sequence();
      key_t         probe;
      int           stage_row;
      int           extension_row;
      logic [15:0]  codes [4];

      probe                  = random_key();
      probe.source_port      = {8'hA5, probe.source_port[7:0]};
      probe.destination_port = {8'h5A, probe.destination_port[7:0]};
      hold_key               = probe;
      stage_row              = int'(probe.destination_address[31:21]);
      extension_row          = int'({3'd2, probe.destination_address[20:13]});
      for (int c = 0; c < 4; c++) begin
        codes[c] = 16'($urandom_range(1, 'hFFFF));
      end

      // Directed blocks 40 to 43, which the update case leaves empty
      table_write(STAGE_ONE, stage_row, 40);
      table_write(FIRST_BANK + 1, 40, code_rule(1'b1, codes[0], 100, 20'h1_0001));
      slot_write(PORT_FIRST_SOURCE, 'hA5, codes[0]);
      table_write(FIRST_BANK + 2, 40, code_rule(1'b1, codes[1], 200, 20'h2_0002));
      slot_write(PORT_FIRST_SOURCE, 'hA5, (1 << 26) | 3);
      slot_write(PORT_SECOND_SOURCE, int'({3'd3, probe.source_port[7:0]}), codes[1]);
      table_write(FIRST_BANK + 3, 40, code_rule(1'b0, codes[2], 300, 20'h3_0003));
      slot_write(PORT_FIRST_DESTINATION, 'h5A, codes[2]);
      table_write(FIRST_BANK + 4, 40, code_rule(1'b0, codes[3], 400, 20'h4_0004));
      slot_write(PORT_FIRST_DESTINATION, 'h5A, (1 << 26) | 6);
      slot_write(PORT_SECOND_DESTINATION, int'({3'd6, probe.destination_port[7:0]}), codes[3]);
      table_write(FIRST_BANK + 5, 41, any_rule(50, 20'h5_0005));
      slot_write(STAGE_ONE, stage_row, 41);
      table_write(EXTENSION, extension_row, 42);
      table_write(FIRST_BANK + 6, 42, any_rule(60, 20'h6_0006));
      slot_write(STAGE_ONE, stage_row, 32'h8000_0002);
      table_write(FIRST_BANK + 7, 43, any_rule(70, 20'h7_0007));
      slot_write(EXTENSION, extension_row, 43);

      // Equal priorities go to the lowest bank
      slot_write(FIRST_BANK + 0, 43, any_rule(70, 20'h0_0A0A));
      slot_write(FIRST_BANK + 15, 43, any_rule(4095, 20'hF_0F0F));
      slot_write(FIRST_BANK + 8, 43, rule_payload({probe.source_address, probe.destination_address, 40'h0},
                                                  {64'hFFFF_FFFF_FFFF_FFFF, 40'h0}, 4095, 20'h8_0808));
      drain();
      sample_expect = EXPECT_NONE;
    endtask

    // Keys that differ from a fully masked rule in one bit must miss in
    // every bank. The stage one rows around the base row all lead to block 60,
    // and the port rows hold the base codes with one bit flipped each, so
    // that every one of the 104 compared bits can be flipped.
    static task automatic compare_sweep();
      key_t         base;
      key_t         key;
      logic [103:0] compared;
      logic [103:0] value;
      logic [103:0] mask;
      logic [15:0]  codes [2];
      int           stage_row;
      int           other_row;
      logic [11:0]  rule_priority;
      int           hits;
      bit           winners [BANKS];

      base                  = random_key();
      base.source_port      = {8'hC0, base.source_port[7:0]};
      base.destination_port = {8'hE0, base.destination_port[7:0]};
      stage_row             = int'(base.destination_address[31:21]);
      codes[0]              = 16'($urandom);
      codes[1]              = 16'($urandom);
      compared              = {base.source_address, base.destination_address, base.protocol, codes[0], codes[1]};

      table_write(STAGE_ONE, stage_row, 60);
      for (int i = 0; i < 11; i++) begin
        table_write(STAGE_ONE, stage_row ^ (1 << i), 60);
      end
      table_write(PORT_FIRST_SOURCE, 'hC0, codes[0]);
      table_write(PORT_FIRST_DESTINATION, 'hE0, codes[1]);
      for (int i = 0; i < 16; i++) begin
        table_write(PORT_FIRST_SOURCE, 'hC1 + i, codes[0] ^ (16'(1) << i));
        table_write(PORT_FIRST_DESTINATION, 'hC1 + i, codes[1] ^ (16'(1) << i));
      end
      for (int b = 0; b < BANKS; b++) begin
        table_write(FIRST_BANK + b, 60, rule_payload(compared, '1, 12'(100 + b), 20'(b)));
      end

      @(clk_rise);
      sample_expect = EXPECT_MODEL;
      traffic       = TRAFFIC_HOLD;
      hold_key      = base;
      for (int bit_index = 0; bit_index < 104; bit_index++) begin
        key = base;
        if (bit_index < 16) begin
          key.destination_port[15:8] = 8'(8'hC1 + bit_index);
        end else if (bit_index < 32) begin
          key.source_port[15:8] = 8'(8'hC1 + bit_index - 16);
        end else if (bit_index < 40) begin
          key.protocol[bit_index - 32] = ~key.protocol[bit_index - 32];
        end else if (bit_index < 72) begin
          key.destination_address[bit_index - 40] = ~key.destination_address[bit_index - 40];
        end else begin
          key.source_address[bit_index - 72] = ~key.source_address[bit_index - 72];
        end
        @(clk_rise);
        hold_key = key;
      end
      @(clk_rise);
      hold_key = base;
      drain();

      // Random masks, values and priorities at block 61, with keys that match
      // some banks and miss others
      other_row = (stage_row + 1024) % 2048;
      table_write(STAGE_ONE, other_row, 61);
      for (int b = 0; b < BANKS; b++) begin
        mask          = {$urandom, $urandom, $urandom, $urandom} & {$urandom, $urandom, $urandom, $urandom};
        value         = compared ^ ({$urandom, $urandom, $urandom, $urandom} & ~mask);
        rule_priority = b % 5 == 0 ? 12'd2000 : 12'($urandom_range(1, 4095));
        table_write(FIRST_BANK + b, 61, rule_payload(value, mask, rule_priority, 20'($urandom)));
      end
      @(clk_rise);
      traffic = TRAFFIC_HOLD;
      hits    = 0;
      for (int b = 0; b < BANKS; b++) begin
        winners[b] = 1'b0;
      end
      for (int k = 0; k < 400; k++) begin
        key                          = key_t'({base} ^ ({$urandom, $urandom, $urandom, $urandom} &
                                                        {$urandom, $urandom, $urandom, $urandom} &
                                                        {$urandom, $urandom, $urandom, $urandom}));
        key.destination_address[31:21] = 11'(other_row);
        key.source_port[15:8]        = $urandom_range(0, 2) == 0 ? 8'(8'hC1 + $urandom_range(0, 15)) : 8'hC0;
        key.destination_port[15:8]   = $urandom_range(0, 2) == 0 ? 8'(8'hC1 + $urandom_range(0, 15)) : 8'hE0;
        if (lookup(key).result.hit) begin
          hits++;
          winners[lookup(key).result.rule[BANK_BITS-1:0]] = 1'b1;
        end
        @(clk_rise);
        hold_key = key;
      end
      drain();
      note($sformatf("random compare: %0d of 400 keys hit, %0d banks won at least once", hits,
                     winners.sum() with (int'(item))));
      sample_expect = EXPECT_NONE;
    endtask

    static task automatic run_access();
      register_map();
      initialize_tables();
      every_table();

      initialize_tables();
      update_case();
      slot_sequence();
      compare_sweep();
      counters_expect(ZERO_COUNTS, '0);
    endtask

    // -------------------------------------------------------------------------
    // Run: errors
    // -------------------------------------------------------------------------

    static task automatic error_case(input string name);
      read_case(name);
      read_faults(name);
      initialize_tables();
      load_case();
      apply_faults();
      cross_check_vectors(name);
      bench_counts_clear();
      stream_vector(1'b0, EXPECT_VECTOR);
      fault_matches_expect();
      registers_from_file(name);
    endtask

    // Every single and every adjacent double bit error in each of the six
    // SEC-DED words that one key reads, with a rule that compares both range
    // codes, so that a wrong correction changes the result.
    static task automatic secded_sweep();
      key_t         key;
      logic [15:0]  source_code;
      int           rows [6];
      logic [255:0] mask;

      inject_clear();
      source_code = 16'($urandom_range(1, 'hFFFF));
      table_write(PORT_FIRST_SOURCE, 'h77, (1 << 26) | 2);
      table_write(PORT_SECOND_SOURCE, 'h266, source_code);
      table_write(FIRST_BANK, 3, rule_payload({72'h0, source_code, 16'h0004}, {72'h0, 32'hFFFF_FFFF}, 4095,
                                              20'h5_EC0D));

      key                     = random_key();
      key.source_port         = 16'h7766;
      key.destination_port    = 16'h01BB;
      key.destination_address = {11'h002, 8'h05, 13'($urandom)};
      void'(lookup(key));
      for (int index = 0; index < FIRST_BANK; index++) begin
        rows[index] = path_row[index];
        if (rows[index] < 0) begin
          error($sformatf("the SEC-DED sweep key reads no word of table %02x", index));
        end
      end
      if (!lookup(key).result.hit || lookup(key).result.rule != {6'd3, BANK_BITS'(0)}) begin
        error("the SEC-DED sweep key does not hit its own rule");
      end

      command(OPCODE_CLEAR, 4000.0);
      bench_counts_clear();
      hold_key = key;
      for (int width = 1; width <= 2; width++) begin
        for (int index = 0; index < FIRST_BANK; index++) begin
          for (int bit_index = 0; bit_index + width <= word_width(index); bit_index++) begin
            mask = width == 1 ? 256'(1) << bit_index : 256'(3) << bit_index;
            inject(0, index, rows[index], mask, FAULT_FLIP);
            @(clk_rise);
            sample_expect = EXPECT_MODEL;
            traffic       = TRAFFIC_HOLD;
            wait_clk(4);
            drain();
          end
        end
      end
      sample_expect = EXPECT_NONE;
      fault_matches_expect();
      inject_clear();
      counters_expect(bench_counts, bench_first_error);
    endtask

    static task automatic run_errors();
      logic [31:0] data;
      key_t        key;

      error_case("errors");

      // A read over APB is not a lookup, so the faulty word it shows counts nothing.
      table_check(PORT_FIRST_SOURCE, 0, 0);
      table_check(PORT_SECOND_DESTINATION, 'h1BB, 1);
      registers_from_file("errors after APB reads");

      command(OPCODE_CLEAR, 4000.0);
      counters_expect(ZERO_COUNTS, '0);

      error_case("parity");

      // Saturation at 0xFFFF, with a corrected port word in every lookup
      command(OPCODE_CLEAR, 4000.0);
      bench_counts_clear();
      key                  = random_key();
      key.source_port      = 16'h0042;
      key.destination_port = 16'h3456;
      key.destination_address[31:21] = 11'h123;
      hold_key = key;
      if (lookup(key).port_corrected != 1'b1 || lookup(key).result.error) begin
        error("the saturation key does not meet exactly a corrected port error");
      end
      @(clk_rise);
      sample_expect = EXPECT_MODEL;
      traffic       = TRAFFIC_HOLD;
      wait_clk(65540);
      drain();
      sample_expect = EXPECT_NONE;
      counters_expect('{16'hFFFF, 0, 0, 0, 0}, '0);

      secded_sweep();

      // A core reset clears the counters, which read 0 while it lasts.
      core_reset(1'b0);
      wait_pclk(4);
      register_read(REGISTER_STATUS, data);
      if (!data[STATUS_CORE_IN_RESET]) begin
        error("STATUS.core_in_reset is 0 4 pclk cycles into a core reset");
      end
      register_expect(REGISTER_PORT_CORRECTED, 0, '1, "PORT_CORRECTED during a core reset");
      #(8.0 * pclk_period);
      core_reset(1'b1);
      wait_out_of_reset(data);
      counters_expect(ZERO_COUNTS, '0);
      inject_clear();
    endtask

    // -------------------------------------------------------------------------
    // Run: resets
    // -------------------------------------------------------------------------

    // The first COMMAND after a core reset is issued in the first pclk cycle
    // after the release. It may be refused while the APB side still sees the
    // core in reset, and then it must have had no effect.
    static task automatic first_command_after_reset(input int index, input int row, input logic [255:0] payload);
      logic [31:0] unused;
      logic [31:0] status;
      bit          slverr;
      int          tries;

      tries = 0;
      do begin
        apb_transfer(1'b1, REGISTER_COMMAND, 32'(OPCODE_WRITE), unused, slverr);
        tries++;
        if (slverr) begin
          register_read(REGISTER_STATUS, status);
          if (status[STATUS_BUSY]) begin
            error("a refused COMMAND set STATUS.busy");
          end
        end
      end while (slverr && tries < 8);
      note($sformatf("first COMMAND after the core reset accepted at try %0d", tries));
      if (slverr) begin
        error("COMMAND still refused 8 transfers after rst_n rose");
        return;
      end
      wait_idle(4000.0, 0, status);
      memory_write(index, row, payload);
      table_check(index, row, 0);
    endtask

    // Keys in every cycle over a core reset released just before an edge.
    // The key at the third edge after the release shows which outcome ran,
    // and the key at the fourth edge is accepted in both.
    static task automatic release_outcome(input bit late);
      logic [31:0] status;
      int          third_seen;
      int          third_taken;
      int          fourth_seen;
      int          fourth_taken;
      string       outcome;

      outcome = late ? "late" : "early";
      @(clk_rise);
      gap_every = 0;
      wait_clk($urandom_range(20, 40));
      #(0.3 * clk_period);
      core_reset(1'b0);
      #(8.0 * pclk_period);
      @(clk_rise);
      #(0.95 * clk_period);
      third_seen        = third_edge_seen;
      third_taken       = third_edge_taken;
      fourth_seen       = fourth_edge_seen;
      fourth_taken      = fourth_edge_taken;
      late_synchronizer = late;
      core_reset(1'b1);
      late_synchronizer = 1'b0;
      wait_clk(LATENCY + 4);

      if (third_edge_seen != third_seen + 1 || third_edge_taken != third_taken + int'(!late)) begin
        error($sformatf("%s synchronizer outcome: %0d keys at the third edge after the release, %0d accepted, %s",
                        outcome, third_edge_seen - third_seen, third_edge_taken - third_taken,
                        late ? "expected 1 and 0" : "expected 1 and 1"));
      end
      if (fourth_edge_seen != fourth_seen + 1 || fourth_edge_taken != fourth_taken + 1) begin
        error($sformatf("%s synchronizer outcome: %0d keys at the fourth edge after the release, %0d accepted, %s",
                        outcome, fourth_edge_seen - fourth_seen, fourth_edge_taken - fourth_taken,
                        "expected 1 and 1"));
      end
      note($sformatf("%s synchronizer outcome: key at the third edge %0s, at the fourth accepted", outcome,
                     third_edge_taken != third_taken ? "accepted" : "ignored"));

      wait_out_of_reset(status);
      @(clk_rise);
      gap_every = 16;
    endtask

    static task automatic run_resets();
      logic [31:0]  status;
      logic [31:0]  data;
      logic [255:0] payload;
      real          start;
      int           counts [5];
      logic [31:0]  first_error;

      initialize_tables();
      read_case("update");
      load_case();
      pool_from_vectors();

      @(clk_rise);
      sample_expect = EXPECT_MODEL;
      gap_every     = 16;
      traffic       = TRAFFIC_POOL;
      wait_clk(200);

      // Core reset alone at its minimum length, released just before an edge
      payload = any_rule(12'h123, 20'hA_BCDE);
      stage(FIRST_BANK + 3, 50, payload);
      wait_clk($urandom_range(0, 40));
      #(0.3 * clk_period);
      core_reset(1'b0);
      #(8.0 * pclk_period);
      @(clk_rise);
      #(0.95 * clk_period);
      core_reset(1'b1);
      first_command_after_reset(FIRST_BANK + 3, 50, payload);

      // Core reset alone with APB during it, released just after an edge
      wait_clk(100 + $urandom_range(0, 40));
      #(0.6 * clk_period);
      start = $realtime;
      core_reset(1'b0);
      wait_pclk(4);
      register_read(REGISTER_STATUS, status);
      if (!status[STATUS_CORE_IN_RESET]) begin
        error("STATUS.core_in_reset is 0 4 pclk cycles after rst_n fell");
      end
      register_expect(REGISTER_ID, ID_VALUE, '1, "ID during a core reset");
      register_expect(REGISTER_PORT_CORRECTED, 0, '1, "PORT_CORRECTED during a core reset");
      register_refused(REGISTER_DATA, ~staged_data[0], "core in reset");
      register_expect(REGISTER_DATA, staged_data[0], '1, "DATA0 after a refused write");
      register_refused(REGISTER_TABLE, 0, "core in reset");
      register_refused(REGISTER_ADDRESS, 0, "core in reset");
      register_refused(REGISTER_COMMAND, 32'(OPCODE_READ), "core in reset");
      register_expect(REGISTER_TABLE, table_code(FIRST_BANK + 3), '1, "TABLE after a refused write");
      while ($realtime - start < 8.0 * pclk_period) begin
        @(clk_rise);
      end
      @(clk_rise);
      #(0.05 * clk_period);
      core_reset(1'b1);
      wait_pclk(6);
      register_read(REGISTER_STATUS, status);
      if (status[STATUS_CORE_IN_RESET]) begin
        error("STATUS.core_in_reset is still 1 6 pclk cycles after rst_n rose");
      end
      table_check(FIRST_BANK + 3, 50, 0);

      // Both outcomes of the synchronizer at the release
      release_outcome(1'b0);
      release_outcome(1'b1);

      // APB reset alone: counters survive it, staging does not
      // The knob changes only with no lookup in flight, because a model takes
      // it up at its next clock edge.
      drain();
      inject(0, STAGE_ONE, int'(pool[0].destination_address[31:21]), 256'(1) << 38, FAULT_FLIP);
      @(clk_rise);
      hold_key = pool[0];
      traffic  = TRAFFIC_HOLD;
      wait_clk(300);
      drain();
      inject_clear();
      @(clk_rise);
      traffic = TRAFFIC_POOL;
      wait_clk(LATENCY + 2);
      counts      = bench_counts;
      first_error = bench_first_error;
      counters_expect(counts, first_error);
      table_read(FIRST_BANK + 3, 50, 0, data);

      wait_clk($urandom_range(0, 40));
      #(0.01 * real'($urandom_range(1, 99)) * clk_period);
      fork
        apb_reset_pulse(8.0 * pclk_period);
        begin
          #(4.0 * pclk_period);
          apb_waits_allowed = 16;
          register_expect(REGISTER_ID, ID_VALUE, '1, "ID read started during presetn");
          apb_waits_allowed = 0;
          if (apb_last_waits == 0) begin
            error("a transfer started during presetn completed with no wait state");
          end
        end
      join
      staging_expect_reset();
      register_expect(REGISTER_STATUS, 0, 32'h3, "STATUS after presetn");
      counters_expect(counts, first_error);

      // Both resets together at their minimum length, at a random point
      wait_clk($urandom_range(0, 200));
      #(0.001 * real'($urandom_range(1, 999)) * clk_period);
      core_reset(1'b0);
      presetn_drive = 1'b0;
      -> pins_changed;
      #(8.0 * pclk_period);
      core_reset(1'b1);
      presetn_drive = 1'b1;
      -> pins_changed;
      wait_out_of_reset(status);
      if (status != 0) begin
        error($sformatf("STATUS reads %08x after both resets, expected 0", status));
      end
      staging_expect_reset();
      bench_counts_clear();
      counters_expect(ZERO_COUNTS, '0);
      table_check(FIRST_BANK + 3, 50, 0);
      table_check(STAGE_ONE, int'(pool[0].destination_address[31:21]), 0);

      // A write posted while keys never pause
      @(clk_rise);
      gap_every = 0;
      payload   = any_rule(12'h321, 20'h5_4321);
      stage(FIRST_BANK + 3, 51, payload);
      post(OPCODE_WRITE);
      for (int poll = 0; poll < 4; poll++) begin
        wait_clk(60);
        register_read(REGISTER_STATUS, status);
        if (!status[STATUS_BUSY]) begin
          error("a write ended while keys never paused");
        end
        register_expect(REGISTER_ID, ID_VALUE, '1, "ID while busy");
      end
      register_refused(REGISTER_DATA, ~payload[31:0], "busy");
      register_expect(REGISTER_DATA, payload[31:0], '1, "DATA0 after a write refused while busy");
      register_refused(REGISTER_TABLE, 0, "busy");
      register_refused(REGISTER_ADDRESS, 7, "busy");
      register_refused(REGISTER_COMMAND, 32'(OPCODE_READ), "busy");
      register_expect(REGISTER_TABLE, table_code(FIRST_BANK + 3), '1, "TABLE while busy");
      register_expect(REGISTER_ADDRESS, 51, '1, "ADDRESS while busy");
      @(clk_rise);
      gap_requests = 1;
      wait_idle(2000.0, 0, status);
      memory_write(FIRST_BANK + 3, 51, payload);
      drain();
      sample_expect = EXPECT_NONE;
      for (int word_slice = 0; word_slice < 8; word_slice++) begin
        table_check(FIRST_BANK + 3, 51, word_slice);
      end

      // Commands refused during an initialization
      post(OPCODE_INITIALIZE);
      register_refused(REGISTER_COMMAND, 32'(OPCODE_WRITE), "initializing");
      register_refused(REGISTER_DATA, 32'h1, "initializing");
      register_refused(REGISTER_COMMAND, 32'(OPCODE_INITIALIZE), "initializing");
      wait_idle(30000.0, 10, status);
      if (!status[STATUS_TABLES_VALID]) begin
        error("STATUS.tables_valid is 0 after an initialization");
      end
      memory_clear();
      table_check(FIRST_BANK + 3, 51, 0);
      table_check(STAGE_ONE, int'(pool[0].destination_address[31:21]), 0);

      note($sformatf("keys at the third edge after rst_n rose: %0d seen, %0d accepted", third_edge_seen,
                     third_edge_taken));
    endtask

    // -------------------------------------------------------------------------
    // Run: reset_sweep
    // -------------------------------------------------------------------------

    // One reset at a given time after the COMMAND transfer completed. The row
    // must then hold the old or the new word, nothing may replay later, and a
    // fresh write must work.
    static task automatic sweep_step(input bit apb_side, input real offset_ns);
      logic [255:0] old_payload;
      logic [255:0] new_payload;
      logic [255:0] next_payload;
      logic [31:0]  status;
      logic [31:0]  data;
      logic [31:0]  old_word;
      logic [31:0]  new_word;

      old_payload  = 256'(staged_data[0]);
      new_payload  = 256'($urandom_range(1, 'h3FF_FFFF));
      next_payload = 256'($urandom_range(1, 'h3FF_FFFF));
      old_word     = expected_slice(PORT_FIRST_SOURCE, SWEEP_ROW, 0);
      new_word     = 32'(encode(PORT_FIRST_SOURCE, new_payload));

      stage(PORT_FIRST_SOURCE, SWEEP_ROW, new_payload);
      register_write(REGISTER_COMMAND, 32'(OPCODE_WRITE));
      #(offset_ns);
      if (apb_side) begin
        apb_reset_pulse(8.0 * pclk_period);
      end else begin
        core_reset_pulse(8.0 * pclk_period);
      end

      wait_out_of_reset(status);
      wait_idle(2000.0, 0, status);
      if (apb_side) begin
        staging_expect_reset();
      end else begin
        register_expect(REGISTER_DATA, new_payload[31:0], '1, "DATA0 after rst_n");
      end

      // A stale request would now replay with this staging
      stage(PORT_FIRST_SOURCE, SWEEP_ROW, next_payload);
      wait_clk(100);
      table_read(PORT_FIRST_SOURCE, SWEEP_ROW, 0, data);
      if (data == new_word) begin
        memory_write(PORT_FIRST_SOURCE, SWEEP_ROW, new_payload);
      end else if (data != old_word) begin
        error($sformatf("%s at %0.1f ns after COMMAND: row reads %08x, neither old %08x nor new %08x",
                        apb_side ? "presetn" : "rst_n", offset_ns, data, old_word, new_word));
      end
      if (apb_side) begin
        table_check(PORT_FIRST_SOURCE, 0, 0);
      end

      table_write(PORT_FIRST_SOURCE, SWEEP_ROW, next_payload);
      table_check(PORT_FIRST_SOURCE, SWEEP_ROW, 0);
    endtask

    // A command still waiting for a slot when a reset comes is dropped.
    static task automatic sweep_pending(input bit apb_side);
      logic [255:0] new_payload;
      logic [31:0]  status;

      new_payload = 256'($urandom_range(1, 'h3FF_FFFF));
      stage(PORT_FIRST_SOURCE, SWEEP_ROW, new_payload);
      hold_key             = random_key();
      hold_key.source_port = 16'h1100;
      @(clk_rise);
      traffic = TRAFFIC_HOLD;
      post(OPCODE_WRITE);
      wait_clk(100);
      if (apb_side) begin
        apb_reset_pulse(8.0 * pclk_period);
      end else begin
        core_reset_pulse(8.0 * pclk_period);
      end
      wait_out_of_reset(status);
      if (status[STATUS_BUSY]) begin
        error("STATUS.busy is 1 after a reset dropped a waiting write");
      end
      if (apb_side) begin
        staging_expect_reset();
      end
      @(clk_rise);
      gap_every = 4;
      wait_clk(500);
      @(clk_rise);
      gap_every = 0;
      drain();
      table_check(PORT_FIRST_SOURCE, SWEEP_ROW, 0);
      table_check(PORT_FIRST_SOURCE, 0, 0);
    endtask

    static task automatic run_reset_sweep();
      logic [31:0] status;
      real         start;
      real         window;
      int          steps;

      initialize_tables();
      table_write(PORT_FIRST_SOURCE, 0, SWEEP_SENTINEL);
      table_write(PORT_FIRST_SOURCE, SWEEP_ROW, 256'h0ABC_DEF);

      // Length of one command's transfer, from the COMMAND write to busy low
      stage(PORT_FIRST_SOURCE, SWEEP_ROW, 256'h1234);
      register_write(REGISTER_COMMAND, 32'(OPCODE_WRITE));
      start = $realtime;
      wait_idle(2000.0, 0, status);
      window = $realtime - start + 2.0 * pclk_period;
      memory_write(PORT_FIRST_SOURCE, SWEEP_ROW, 256'h1234);
      steps = int'(window / clk_period);
      $display("NOTE  command transfer sweep over %0.1f ns, %0d steps for each reset", window, steps + 1);

      for (int side = 0; side < 2; side++) begin
        for (int step = 0; step <= steps; step++) begin
          sweep_step(side[0], real'(step) * clk_period + 0.001 * real'($urandom_range(1, 999)) * clk_period);
        end
        sweep_pending(side[0]);
      end
    endtask

    // -------------------------------------------------------------------------
    // Run: mbist
    // -------------------------------------------------------------------------

    static task automatic mbist_expect(input logic [MACROS-1:0] failing, input string name);
      logic [31:0] status;
      logic [31:0] cycles;

      register_read(REGISTER_STATUS, status);
      if (!status[STATUS_MBIST_DONE] || status[STATUS_MBIST_PASS] != (failing == 0) || status[STATUS_TABLES_VALID]) begin
        error($sformatf("%s: STATUS %08x, expected done 1, pass %0d, tables_valid 0", name, status, failing == 0));
      end
      wait_clk(int'(1200.0 / clk_period));
      register_expect(REGISTER_MBIST_FAIL, 32'(failing), '1, {name, " MBIST_FAIL"});
      register_read(REGISTER_MBIST_CYCLES, cycles);
      if (cycles == 0 || cycles > 25000) begin
        error($sformatf("%s: MBIST_CYCLES %0d, the specification's limit is 25,000", name, cycles));
      end
    endtask

    static task automatic mbist_fault(input int index, input int row, input int bit_index, input fault_mode_t mode);
      inject(0, index, row, 256'(1) << bit_index, mode);
      command(OPCODE_MBIST, 60000.0, 20);
      fault_matches_expect();
      mbist_expect(MACROS'(1) << index, $sformatf("stuck bit in macro %0d", index));
      inject_clear();
    endtask

    static task automatic mbist_signature(input int k);
      logic [MACROS-1:0] failing;
      int                slot;

      inject_clear();
      failing = '0;
      slot    = 0;
      for (int index = 0; index < MACROS; index++) begin
        if (((index >> k) & 1) != 0) begin
          inject(slot, index, (index * 37 + k) % table_depth(index), 256'(1) << ((index * 11 + k) % word_width(index)),
                 ((index + k) % 2) != 0 ? FAULT_STUCK_ONE : FAULT_STUCK_ZERO);
          failing[index] = 1'b1;
          slot++;
        end
      end
      command(OPCODE_MBIST, 60000.0, 20);
      fault_matches_expect();
      mbist_expect(failing, $sformatf("stuck bits in the macros with index bit %0d set", k));
      inject_clear();
    endtask

    static task automatic run_mbist();
      logic [31:0] status;
      logic [31:0] cycles;
      real         start;
      int          measured;

      initialize_tables();
      read_case("update");
      load_case();
      pool_from_vectors();

      // MBIST started under full traffic
      @(clk_rise);
      sample_expect    = EXPECT_MBIST;
      sample_refusable = 1'b1;
      gap_every        = 0;
      traffic          = TRAFFIC_POOL;
      wait_clk(100);
      register_write(REGISTER_COMMAND, 32'(OPCODE_MBIST));
      start = $realtime;
      register_read(REGISTER_STATUS, status);
      if (!status[STATUS_BUSY]) begin
        error("STATUS.busy is 0 in the transfer after MBIST start");
      end
      wait_idle(60000.0, 20, status);
      measured = int'(($realtime - start) / clk_period);
      @(clk_rise);
      sample_refusable = 1'b0;
      sample_expect    = EXPECT_MISS;
      wait_clk(200);
      drain();
      sample_expect = EXPECT_NONE;
      if (refused_keys == 0 || refusal_state != 2) begin
        error($sformatf("MBIST refused %0d keys, state %0d; expected a refusal window and acceptance after it",
                        refused_keys, refusal_state));
      end

      mbist_expect('0, "MBIST under traffic");
      register_read(REGISTER_MBIST_CYCLES, cycles);
      $display("FIGURE mbist_cycles %0d", cycles);
      $display("FIGURE mbist_command_cycles %0d", measured);

      // Power window, 2 us inside the run with every collar on the engine
      $display("FIGURE mbist_window_start_ns %0d", int'(start) + 1000 * int'(clk_period));
      $display("FIGURE mbist_window_end_ns %0d", int'(start) + 3000 * int'(clk_period));
      if (measured > 25000) begin
        error($sformatf("MBIST took %0d clk cycles from COMMAND to busy low, the specification's limit is 25,000",
                        measured));
      end
      if (cycles > measured) begin
        error($sformatf("MBIST_CYCLES %0d exceeds the %0d cycles the bench saw", cycles, measured));
      end
      counters_expect(ZERO_COUNTS, '0, refused_keys);

      // Good cells hold zeros after a run
      memory_clear();
      for (int line = 0; line < 8; line++) begin
        table_check(macro_index(int'(load_lines[line * 13][279:272])), int'(load_lines[line * 13][271:256]), 0);
      end

      // One stuck bit fails exactly its own macro
      mbist_fault(FIRST_BANK + 9, 37, 200, FAULT_STUCK_ONE);
      mbist_fault(PORT_FIRST_SOURCE, 255, 33, FAULT_STUCK_ZERO);
      mbist_fault(EXTENSION, 2047, 0, FAULT_STUCK_ONE);

      // Run k fails the macros whose index has bit k set, so any mix-up of
      // two fail flags shows in at least one run.
      for (int k = 0; k < $clog2(MACROS); k++) begin
        mbist_signature(k);
      end
    endtask

    // -------------------------------------------------------------------------
    // Run: mbist_resets
    // -------------------------------------------------------------------------

    static task automatic run_mbist_resets();
      logic [31:0] status;

      initialize_tables();
      read_case("update");
      load_case();
      pool_from_vectors();

      // Initialization started under full traffic, then given every other cycle
      @(clk_rise);
      sample_expect = EXPECT_MODEL;
      gap_every     = 0;
      traffic       = TRAFFIC_POOL;
      wait_clk(50);
      post(OPCODE_INITIALIZE);
      wait_clk(300);
      register_read(REGISTER_STATUS, status);
      if (!status[STATUS_BUSY] || status[STATUS_TABLES_VALID]) begin
        error($sformatf("STATUS %08x while an initialization waits for slots, expected busy 1, tables_valid 0",
                        status));
      end
      @(clk_rise);
      sample_expect = EXPECT_INITIALIZE;
      gap_every     = 2;
      wait_idle(40000.0, 10, status);
      @(clk_rise);
      sample_expect = EXPECT_MISS;
      wait_clk(100);
      drain();
      gap_every     = 0;
      sample_expect = EXPECT_NONE;
      memory_clear();
      register_read(REGISTER_STATUS, status);
      if (!status[STATUS_TABLES_VALID]) begin
        error("STATUS.tables_valid is 0 after an initialization under traffic");
      end

      // Core reset during an initialization
      post(OPCODE_INITIALIZE);
      wait_clk($urandom_range(300, 1500));
      core_reset_pulse(8.0 * pclk_period);
      wait_out_of_reset(status);
      if (status[STATUS_BUSY] || status[STATUS_TABLES_VALID]) begin
        error($sformatf("STATUS %08x after a core reset aborted an initialization, expected busy 0, tables_valid 0",
                        status));
      end
      @(clk_rise);
      traffic = TRAFFIC_POOL;
      wait_clk(200);
      drain();
      initialize_tables();

      // APB reset during an initialization
      post(OPCODE_INITIALIZE);
      wait_clk(400);
      apb_reset_pulse(8.0 * pclk_period);
      apb_waits_allowed = 8;
      register_read(REGISTER_STATUS, status);
      apb_waits_allowed = 0;
      if (!status[STATUS_BUSY] || status[STATUS_TABLES_VALID]) begin
        error($sformatf("STATUS %08x after presetn during an initialization, expected busy 1, tables_valid 0",
                        status));
      end
      staging_reset();
      wait_idle(30000.0, 10, status);
      if (!status[STATUS_TABLES_VALID]) begin
        error("STATUS.tables_valid is 0 after an initialization that went on through presetn");
      end

      // Core reset during MBIST
      post(OPCODE_MBIST);
      wait_clk(3000);
      core_reset_pulse(8.0 * pclk_period);
      wait_out_of_reset(status);
      if (status[STATUS_BUSY] || status[STATUS_TABLES_VALID] || status[STATUS_MBIST_DONE]) begin
        error($sformatf("STATUS %08x after a core reset aborted MBIST, expected busy, tables_valid, done all 0",
                        status));
      end
      wait_clk(int'(1200.0 / clk_period));
      register_expect(REGISTER_MBIST_FAIL, 0, '1, "MBIST_FAIL after an aborted run");
      register_expect(REGISTER_MBIST_CYCLES, 0, '1, "MBIST_CYCLES after an aborted run");
      @(clk_rise);
      traffic = TRAFFIC_POOL;
      wait_clk(200);
      drain();

      // APB reset during MBIST, with one stuck bit
      inject(0, PORT_SECOND_DESTINATION, 1234, 256'(1) << 17, FAULT_STUCK_ONE);
      post(OPCODE_MBIST);
      wait_clk(3000);
      apb_reset_pulse(8.0 * pclk_period);
      apb_waits_allowed = 8;
      register_read(REGISTER_STATUS, status);
      apb_waits_allowed = 0;
      if (!status[STATUS_BUSY]) begin
        error($sformatf("STATUS %08x after presetn during MBIST, expected busy 1", status));
      end
      staging_reset();
      wait_idle(60000.0, 20, status);
      fault_matches_expect();
      mbist_expect(MACROS'(1) << PORT_SECOND_DESTINATION, "MBIST through presetn");
      inject_clear();

      initialize_tables();
      table_check(PORT_SECOND_DESTINATION, 1234, 0);
    endtask

    // -------------------------------------------------------------------------
    // Run: bypass
    // -------------------------------------------------------------------------

    // Find a key whose lookup reads the macro, through the bypass data.
    static function automatic key_t bypass_probe(int index);
      key_t key;

      for (int attempt = 0; attempt < 4096; attempt++) begin
        key = random_key();
        void'(lookup(key));
        if (path_row[index] >= 0) begin
          return key;
        end
      end
      error($sformatf("no key reads macro %0d through the bypass", index));
      return key;
    endfunction

    static task automatic run_bypass();
      logic [255:0] payload;
      logic [31:0]  status;
      logic [31:0]  data;
      logic [31:0]  expected;
      int           row;

      for (int index = 0; index < MACROS; index++) begin
        // The pointer flag of the first-level bypass word is the payload's own
        // bit, which the address pattern never reaches, so it is set here.
        payload = random_payload();
        if (index == PORT_SECOND_SOURCE || index == PORT_SECOND_DESTINATION) begin
          payload[26] = 1'b1;
        end
        if (index == EXTENSION) begin
          payload[31] = 1'b1;
        end
        table_write(index, $urandom % table_depth(index), payload);

        bypass_word   = encode(index, payload);
        bypass_active = 1'b1;
        hold_key      = bypass_probe(index);
        void'(lookup(hold_key));
        row           = path_row[index];

        @(clk_rise);
        traffic = TRAFFIC_HOLD;

        // A bad input on purpose, +bad=bypass_source: a new write word while
        // the lookups capture the bypass
        if (bad_input == "bypass_source") begin
          stage(index, row, ~payload);
          post(OPCODE_WRITE);
        end

        for (int word_slice = 0; word_slice < (index < FIRST_BANK ? 2 : 8); word_slice++) begin
          target(index, row | (word_slice << 16));
          post(OPCODE_READ);
          wait_clk(40);

          // While the read waits, every lookup sees only bypass data.
          @(clk_rise);
          sample_expect = EXPECT_MODEL;
          wait_clk(30);
          @(clk_rise);
          sample_expect = EXPECT_NONE;
          wait_clk(4);

          @(clk_rise);
          gap_requests = 1;
          wait_idle(2000.0, 0, status);
          register_read(REGISTER_READ_DATA, data);
          expected = 32'(memory_read(index, row) >> (32 * word_slice));
          if (data != expected) begin
            error($sformatf("bypass of macro %0d (table %02x) row %03x slice %0d reads %08x, expected %08x",
                            index, table_code(index), row, word_slice, data, expected));
          end
        end
        drain();
        bypass_active = 1'b0;
      end
    endtask

    // -------------------------------------------------------------------------
    // Main
    // -------------------------------------------------------------------------

    static task automatic main();
      if (!$value$plusargs("test=%s", test_name)) begin
        test_name = "workload";
      end
      void'($value$plusargs("bad=%s", bad_input));
      test_mode_drive = test_name == "bypass";
      -> pins_changed;
      if (code_self_test() != 0) begin
        error("the bench's SEC-DED code disagrees with the specification's examples");
      end
      memory_clear();
      inject_clear();

      power_on();
      case (test_name)
        "workload":     run_workload();
        "access":       run_access();
        "errors":       run_errors();
        "resets":       run_resets();
        "reset_sweep":  run_reset_sweep();
        "mbist":        run_mbist();
        "mbist_resets": run_mbist_resets();
        "bypass":       run_bypass();
        default:        error($sformatf("unknown test %s", test_name));
      endcase
      if (!test_mode_drive) begin
        note($sformatf("%0d table reads matched the macro's output word", bypass_reads));
      end
      wait_clk(LATENCY + 2);
      finish();
    endtask

    static function automatic real watchdog_ns(string name);
      case (name)
        "workload":     return 400_000.0;
        "access":       return 600_000.0;
        "errors":       return 600_000.0;
        "resets":       return 600_000.0;
        "reset_sweep":  return 1_000_000.0;
        "mbist":        return 1_000_000.0;
        "mbist_resets": return 800_000.0;
        "bypass":       return 400_000.0;
        default:        return 100_000.0;
      endcase
    endfunction

  endclass

endpackage
