// =============================================================================
// salvia_pcl_tb.sv
// Self-checking testbench of the classifier slice
// =============================================================================

module salvia_pcl_tb;

  import salvia_pcl_fault_pkg::*;
  import salvia_pcl_tb_pkg::*;
  import salvia_pcl_bench_pkg::*;

  // ===========================================================================
  // Clocks
  // ===========================================================================

  // pclk starts off the clk grid, so that the two clocks never share an edge.
  localparam real PCLK_PHASE = 0.37;

  logic clk  = 1'b0;
  logic pclk = 1'b0;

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
      #(pclk_period / 2.0);
      pclk = ~pclk;
    end
  end

  // ===========================================================================
  // Design
  // ===========================================================================

  logic                 key_valid    = 1'b0;
  logic [31:0]          key_src_addr = '0;
  logic [31:0]          key_dst_addr = '0;
  logic [7:0]           key_protocol = '0;
  logic [15:0]          key_src_port = '0;
  logic [15:0]          key_dst_port = '0;
  logic [15:0]          key_tag      = '0;
  logic                 res_valid;
  logic                 res_hit;
  logic                 res_error;
  logic [RULE_BITS-1:0] res_rule;
  logic [19:0]          res_action;
  logic [15:0]          res_tag;
  logic [31:0]          apb_rdata;
  logic                 apb_ready;
  logic                 apb_slverr;
  logic                 scan_en      = 1'b0;
  logic [15:0]          scan_in      = '0;
  logic [15:0]          scan_out;

  logic                 rst_n        = 1'b0;
  logic                 presetn      = 1'b0;
  logic                 test_mode    = 1'b0;
  logic                 apb_sel      = 1'b0;
  logic                 apb_enable   = 1'b0;
  logic                 apb_write    = 1'b0;
  logic [11:0]          apb_addr     = '0;
  logic [31:0]          apb_wdata    = '0;

  always @(pins_changed) begin
    rst_n      = rst_n_drive;
    presetn    = presetn_drive;
    test_mode  = test_mode_drive;
    apb_sel    = apb_sel_drive;
    apb_enable = apb_enable_drive;
    apb_write  = apb_write_drive;
    apb_addr   = apb_addr_drive;
    apb_wdata  = apb_wdata_drive;

    pin_rst_n     = rst_n;
    pin_test_mode = test_mode;
  end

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

  // In test mode the APB registers run on clk, so the bench drives APB there.
  wire apb_clock = test_mode ? clk : pclk;

  always @(posedge apb_clock) begin
    -> apb_rise;
  end

  // The driver reads the APB outputs as they stood at the falling edge.
  always @(negedge apb_clock) begin
    apb_ready_seen  = apb_ready;
    apb_slverr_seen = apb_slverr;
    apb_rdata_seen  = apb_rdata;
    -> apb_fall;
  end

  // ===========================================================================
  // Scan enable
  // ===========================================================================

  // The multicycle path from scan_en in the flow constraints rests on these
  // two rules of the interface: scan_en is 0 in functional use, and in test
  // mode no rising clk edge comes within ten clk periods after it changes.
  localparam int SCAN_SETTLE_PERIODS = 10;

  realtime scan_enable_changed = 0.0;
  bit      scan_enable_moved   = 1'b0;
  logic    scan_enable_last    = 1'b0;

  always @(scan_en) begin
    if (scan_en !== scan_enable_last) begin
      scan_enable_changed = $realtime;
      scan_enable_moved   = 1'b1;
      scan_enable_last    = scan_en;
    end
  end

  always @(posedge clk) begin
    scan_enable_static_in_function: assert (test_mode || !scan_en)
      else $error("scan_en is 1 at a clk edge with test_mode 0");

    scan_enable_settled_before_edge: assert (!test_mode || !scan_enable_moved ||
                                             $realtime - scan_enable_changed >= SCAN_SETTLE_PERIODS * clk_period)
      else $error("clk edge in test mode %0.3f ns after scan_en changed, the rule is %0d clk periods",
                  $realtime - scan_enable_changed, SCAN_SETTLE_PERIODS);
  end

  // A bad input on purpose, +bad=scan_enable: a pulse of three clk periods
  initial begin
    string bad;

    if ($value$plusargs("bad=%s", bad) && bad == "scan_enable") begin
      #(2000.0);
      @(negedge clk);
      scan_en = 1'b1;
      repeat (3) @(negedge clk);
      scan_en = 1'b0;
    end
  end

  // ===========================================================================
  // Key traffic
  // ===========================================================================

  always @(negedge clk) begin
    key_t key;
    bit   valid;
    bit   gap;

    key   = key_t'({$urandom, $urandom, $urandom, $urandom});
    valid = 1'b0;
    gap   = 1'b0;

    if (gap_requests > 0) begin
      gap = 1'b1;
      gap_requests--;
    end else if (gap_every > 0) begin
      gap_phase++;
      if (gap_phase >= gap_every) begin
        gap       = 1'b1;
        gap_phase = 0;
      end
    end

    case (traffic)
      TRAFFIC_POOL: begin
        if (!gap && pool.size() > 0) begin
          key        = pool[pool_index];
          key.tag    = next_tag;
          valid      = 1'b1;
          pool_index = (pool_index + 1) % pool.size();
          next_tag++;
        end
      end
      TRAFFIC_HOLD: begin
        if (!gap) begin
          key     = hold_key;
          key.tag = next_tag;
          valid   = 1'b1;
          next_tag++;
        end
      end
      TRAFFIC_VECTOR: begin
        while (vector_skip_idle && vector_line < key_count && !key_lines[vector_line][120]) begin
          vector_line++;
        end
        if (vector_line < key_count) begin
          key   = bench::line_key(vector_line);
          valid = key_lines[vector_line][120];
          vector_line++;
        end else begin
          vector_done = 1'b1;
        end
      end
      default: ;
    endcase

    if (gap) begin
      last_gap_edge = edge_count + 1;
      if (gap_write) begin
        memory_write(gap_write_index, gap_write_row, gap_write_payload);
        gap_write = 1'b0;
      end
    end

    key_valid    = valid;
    key_src_addr = key.source_address;
    key_dst_addr = key.destination_address;
    key_protocol = key.protocol;
    key_src_port = key.source_port;
    key_dst_port = key.destination_port;
    key_tag      = key.tag;
  end

  // ===========================================================================
  // Scoreboard
  // ===========================================================================

  // Keys are sampled at each rising clk edge and results judged at the
  // falling edge after the edge that registered them.
  always @(posedge clk) begin
    record_t record;

    edge_count++;
    record.key_edge    = edge_count;
    record.valid       = key_valid;
    record.key         = {key_src_addr, key_dst_addr, key_protocol, key_src_port, key_dst_port, key_tag};
    record.expectation = sample_expect;
    record.refusable   = sample_refusable;
    record.expected    = '0;
    record.after       = '0;
    record.detail      = '0;

    if (key_valid && measuring && first_key_edge < 0) begin
      first_key_edge = edge_count;
    end

    if (key_valid) begin
      case (sample_expect)
        EXPECT_MODEL, EXPECT_MBIST: begin
          record.detail   = lookup(record.key);
          record.expected = record.detail.result;
        end
        EXPECT_VECTOR, EXPECT_SWITCH: begin
          if (vector_result < expected_count) begin
            record.expected = bench::line_result(expected_lines[vector_result]);
            if (expected_lines[vector_result][16:1] != record.key.tag) begin
              bench::error($sformatf("expected.hex line %0d has tag %04x, the key has %04x", vector_result,
                                     expected_lines[vector_result][16:1], record.key.tag));
            end
            if (sample_expect == EXPECT_SWITCH) begin
              record.after = bench::line_result(after_lines[vector_result]);
            end else begin
              record.detail = lookup(record.key);
            end
          end else begin
            bench::error("the stream has more keys than expected.hex has lines");
          end
          vector_result++;
        end
        default: ;
      endcase
    end
    records.push_back(record);
    -> clk_rise;
  end

  always @(negedge clk) begin
    record_t record;
    result_t seen;

    seen = {res_hit, res_rule, res_action, res_error};
    if (records.size() > 0 && records[0].key_edge + LATENCY - 1 <= edge_count) begin
      record = records.pop_front();
      if (checking && record.key_edge + LATENCY - 1 == edge_count) begin
        bench::check_result(record, res_valid, seen, res_tag);
      end
    end
    if (checking && scan_out != '0) begin
      bench::error($sformatf("scan_out is %04x with scan_en 0", scan_out));
    end
    -> clk_fall;
  end

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin
    real limit_ns;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    limit_ns = bench::watchdog_ns(test_name);
    #(limit_ns);
    bench::error($sformatf("watchdog: the run passed %0.0f ns", limit_ns));
    bench::finish();
  end

  initial begin
    bench::main();
  end

endmodule
