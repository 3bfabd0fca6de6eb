// =============================================================================
// fakeram7_2048x39.sv
// Behavioural model of the 2048x39 SRAM macro
// =============================================================================

module fakeram7_2048x39 (
  output logic [38:0] rd_out,
  input  logic [10:0] addr_in,
  input  logic        we_in,
  input  logic [38:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  import salvia_pcl_fault_pkg::*;

  localparam int WIDTH = 39;
  localparam int DEPTH = 2048;

  logic [WIDTH-1:0] memory [DEPTH];

  string            instance_words;
  int               serial_seen = -1;
  bit               armed [FAULT_SLOTS] = '{
      1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0,
      1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0
  };
  bit               any_armed   = 1'b0;

  int               model_index;
  bit               reset_first       = 1'b1;
  bit               reset_second      = 1'b1;
  bit               reset_acted       = 1'b0;
  bit               reset_seen        = 1'b0;
  logic [WIDTH-1:0] write_data_seen   = '0;
  int               write_data_steady = 0;

  initial begin
    instance_words                  = fault_words($sformatf("%m"));
    model_index                     = model_count;
    model_count                     = model_count + 1;
    model_words[model_index]        = instance_words;
    model_read_address[model_index] = -1;
    model_read_word[model_index]    = '0;
  end

  // ---------------------------------------------------------------------------
  // Fault knob
  // ---------------------------------------------------------------------------

  function automatic logic [WIDTH-1:0] faulty(logic [10:0] address, logic [WIDTH-1:0] data,
                                              bit on_read);
    logic [WIDTH-1:0] result;

    result = data;
    if (!any_armed) begin
      return result;
    end
    for (int s = 0; s < FAULT_SLOTS; s++) begin
      if (armed[s] && int'(address) == fault_address[s]) begin
        case (fault_mode[s])
          FAULT_STUCK_ZERO: result = result & ~fault_mask[s][WIDTH-1:0];
          FAULT_STUCK_ONE:  result = result | fault_mask[s][WIDTH-1:0];
          FAULT_FLIP:       if (on_read) result = result ^ fault_mask[s][WIDTH-1:0];
          default:          ;
        endcase
      end
    end
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Write and read
  // ---------------------------------------------------------------------------

  // The knob is re-read only when the bench changes it, because a name match
  // on every clock would dominate the run time.
  always @(posedge clk) begin
    logic [WIDTH-1:0] read_word;

    if (serial_seen != fault_serial) begin
      serial_seen = fault_serial;
      any_armed   = 1'b0;
      for (int s = 0; s < FAULT_SLOTS; s++) begin
        armed[s] = fault_mode[s] != FAULT_NONE && fault_contains(instance_words, fault_target_words[s]);
        if (armed[s]) begin
          fault_matches[s]++;
          any_armed = 1'b1;
        end
      end
    end

    if (ce_in && we_in) begin
      memory[addr_in] <= faulty(addr_in, wd_in, 1'b0);
    end

    if (ce_in && !we_in) begin
      read_word  = faulty(addr_in, memory[addr_in], 1'b1);
      rd_out    <= read_word;
      if (record_reads) begin
        model_read_address[model_index] = int'(addr_in);
        model_read_word[model_index]    = 256'(read_word);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Core reset window and test-mode read bypass
  // ---------------------------------------------------------------------------

  // A copy of the core reset synchronizer, fed from the rst_n pin. reset_acted
  // is set when the registers that drive the macro pins were held in reset at
  // the last edge, so any enable at this edge came from logic in reset.
  //
  // In test mode the wrapper returns wd_in through its bypass, and the flow
  // constraints give that path ten clk cycles. Every read in test mode is a
  // capture of the bypass, so wd_in must have been steady for ten edges,
  // counted from the entry into test mode at the earliest. Reads before the
  // first reset has acted come from the simulator's start state and are not
  // judged. Both checks use the state left by the last edge, so they are
  // made before it is updated.
  always @(posedge clk) begin
    if (!pin_test_mode || wd_in != write_data_seen) begin
      write_data_steady = pin_test_mode ? 1 : 0;
    end else if (write_data_steady < BYPASS_SETTLE_EDGES) begin
      write_data_steady++;
    end
    write_data_seen = wd_in;

    macro_idle_in_core_reset: assert (!(ce_in && reset_acted))
      else $error("%m enabled (ce_in 1, we_in %0b) while the core has been in reset since the last clk edge",
                  we_in);

    bypass_source_settled: assert (!(reset_seen && pin_test_mode && ce_in && !we_in) ||
                                   write_data_steady >= BYPASS_SETTLE_EDGES)
      else $error("%m read in test mode %0d clk edges after wd_in changed, the bypass needs %0d",
                  write_data_steady, BYPASS_SETTLE_EDGES);

    reset_acted  = pin_test_mode ? !pin_rst_n : !reset_second;
    reset_seen   = reset_seen | reset_acted;
    reset_second = reset_first;
    reset_first  = pin_rst_n;
  end

endmodule
