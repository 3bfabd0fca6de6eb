// =============================================================================
// salvia_pcl_access.sv
// Table access engine, error log and counters
// =============================================================================

module salvia_pcl_access (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         apb_reset,
  input  logic         crossing_reset,
  input  logic         scan_en,

  input  logic         command_strobe,
  input  logic [2:0]   command_opcode,
  input  logic [5:0]   command_table,
  input  logic [10:0]  command_address,
  input  logic [2:0]   command_slice,
  input  logic [239:0] command_data,
  output logic         command_acknowledge,

  output logic         mbist_start,
  input  logic         mbist_running,

  input  logic         key_valid,
  input  logic         key_enable,

  output logic         slot_launch,
  output logic [1:0]   slot_kind,
  output logic [5:0]   slot_table,
  output logic [10:0]  slot_address,
  output logic [2:0]   slot_slice,
  output logic [255:0] write_word,
  input  logic         slot_done,
  input  logic         read_valid,
  input  logic [31:0]  read_data,

  input  logic         result_valid,
  input  logic         error_port_corrected,
  input  logic         error_port_uncorrectable,
  input  logic         error_stage_corrected,
  input  logic         error_stage_uncorrectable,
  input  logic         error_rule_parity,
  input  logic [5:0]   error_table,
  input  logic [10:0]  error_address,

  output logic [31:0]  read_buffer,
  output logic         core_busy,
  output logic         core_busy_registered,
  output logic         core_running,
  output logic         core_running_registered,
  output logic         tables_valid,
  output logic [15:0]  port_corrected_count,
  output logic [15:0]  port_uncorrectable_count,
  output logic [15:0]  stage_corrected_count,
  output logic [15:0]  stage_uncorrectable_count,
  output logic [15:0]  rule_parity_count,
  output logic [15:0]  refused_key_count,
  output logic         first_error_valid,
  output logic [5:0]   first_error_table,
  output logic [10:0]  first_error_address
);

  localparam logic [2:0]  OPCODE_WRITE      = 3'd1;
  localparam logic [2:0]  OPCODE_READ       = 3'd2;
  localparam logic [2:0]  OPCODE_INITIALIZE = 3'd3;
  localparam logic [2:0]  OPCODE_MBIST      = 3'd4;
  localparam logic [2:0]  OPCODE_CLEAR      = 3'd5;

  localparam logic [1:0]  SLOT_WRITE        = 2'd0;
  localparam logic [1:0]  SLOT_READ         = 2'd1;
  localparam logic [1:0]  SLOT_INITIALIZE   = 2'd2;

  localparam logic [10:0] LAST_ROW          = 11'd2047;

  logic         start_q;
  logic [2:0]   opcode_q;
  logic [1:0]   slot_kind_q;
  logic [5:0]   slot_table_q;
  logic [10:0]  slot_address_q;
  logic [2:0]   slot_slice_q;
  logic         slot_pending_q;
  logic         access_in_flight_q;
  logic         acknowledge_owed_q;
  logic         initialize_running_q;
  logic [10:0]  initialize_done_q;
  logic         initialized_in_apb_reset_q;
  logic         tables_valid_q;
  logic         core_busy_q;
  logic         core_running_q;
  logic [31:0]  read_buffer_q;

  logic         start_write;
  logic         start_read;
  logic         start_initialize;
  logic         start_mbist;
  logic         start_clear;
  logic         start_slot;
  logic         slot_is_initialize;
  logic         last_launch;
  logic         initialize_complete;
  logic         drop_pending;

  // ---------------------------------------------------------------------------
  // Command capture
  // ---------------------------------------------------------------------------

  // The command fields are pclk registers held stable from the request toggle
  // until the acknowledge, and are sampled only under the strobe.
  always_ff @(posedge clk) begin
    if (command_strobe) begin
      opcode_q     <= command_opcode;
      slot_table_q <= command_table;
      slot_slice_q <= command_slice;
      if (command_opcode == OPCODE_READ) begin
        slot_kind_q <= SLOT_READ;
      end else if (command_opcode == OPCODE_INITIALIZE) begin
        slot_kind_q <= SLOT_INITIALIZE;
      end else begin
        slot_kind_q <= SLOT_WRITE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (crossing_reset) begin
      start_q <= 1'b0;
    end else begin
      start_q <= command_strobe;
    end
  end

  assign start_write      = start_q & (opcode_q == OPCODE_WRITE);
  assign start_read       = start_q & (opcode_q == OPCODE_READ);
  assign start_initialize = start_q & (opcode_q == OPCODE_INITIALIZE);
  assign start_mbist      = start_q & (opcode_q == OPCODE_MBIST);
  assign start_clear      = start_q & (opcode_q == OPCODE_CLEAR);
  assign start_slot       = start_write | start_read | start_initialize;

  // ---------------------------------------------------------------------------
  // Write buffer
  // ---------------------------------------------------------------------------

  logic [33:0]  port_first_word;
  logic [38:0]  table_word;
  logic [255:0] rule_word;
  logic [255:0] encoded_word;
  logic         write_buffer_enable;
  logic         write_buffer_clock;
  logic [255:0] write_buffer_q;

  salvia_pcl_secded_encode #(
    .DATA (27)
  ) u_port_first_encode (
    .data (command_data[26:0]),
    .word (port_first_word)
  );

  salvia_pcl_secded_encode #(
    .DATA (32)
  ) u_table_encode (
    .data (command_data[31:0]),
    .word (table_word)
  );

  salvia_pcl_parity_encode u_rule_encode (
    .payload (command_data[239:0]),
    .word    (rule_word)
  );

  always_comb begin
    if (command_opcode != OPCODE_WRITE) begin
      encoded_word = '0;
    end else if (command_table[5:4] != 2'b00) begin
      encoded_word = rule_word;
    end else if (command_table[2:1] == 2'b00) begin
      encoded_word = {222'd0, port_first_word};
    end else begin
      encoded_word = {217'd0, table_word};
    end
  end

  assign write_buffer_enable = command_strobe & ((command_opcode == OPCODE_WRITE) | (command_opcode == OPCODE_INITIALIZE));

  salvia_pcl_clock_gate u_write_buffer_clock_gate (
    .clock       (clk),
    .enable      (write_buffer_enable),
    .test_enable (scan_en),
    .gated_clock (write_buffer_clock)
  );

  always_ff @(posedge write_buffer_clock) begin
    write_buffer_q <= encoded_word;
  end

  assign write_word = write_buffer_q;

  // ---------------------------------------------------------------------------
  // Slot scheduling
  // ---------------------------------------------------------------------------

  // slot_launch is the only path from key_valid, which arrives late in the
  // cycle, so it stays a single gate behind slot_pending_q.
  assign slot_launch        = slot_pending_q & ~key_valid;

  assign slot_is_initialize = slot_kind_q == SLOT_INITIALIZE;
  assign last_launch        = slot_launch & (~slot_is_initialize | (slot_address_q == LAST_ROW));
  assign drop_pending       = apb_reset & ~slot_is_initialize;

  always_ff @(posedge clk) begin
    if (core_reset | drop_pending) begin
      slot_pending_q <= 1'b0;
    end else if (start_slot) begin
      slot_pending_q <= 1'b1;
    end else if (last_launch) begin
      slot_pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (command_strobe) begin
      slot_address_q <= (command_opcode == OPCODE_INITIALIZE) ? 11'd0 : command_address;
    end else if (slot_launch & slot_is_initialize) begin
      slot_address_q <= slot_address_q + 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      access_in_flight_q <= 1'b0;
    end else if (slot_launch & ~slot_is_initialize) begin
      access_in_flight_q <= 1'b1;
    end else if (slot_done) begin
      access_in_flight_q <= 1'b0;
    end
  end

  assign slot_kind    = slot_kind_q;
  assign slot_table   = slot_table_q;
  assign slot_address = slot_address_q;
  assign slot_slice   = slot_slice_q;

  // ---------------------------------------------------------------------------
  // Initialization
  // ---------------------------------------------------------------------------

  assign initialize_complete = initialize_running_q & slot_done & (initialize_done_q == LAST_ROW);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      initialize_running_q <= 1'b0;
    end else if (start_initialize) begin
      initialize_running_q <= 1'b1;
    end else if (initialize_complete) begin
      initialize_running_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_initialize) begin
      initialize_done_q <= '0;
    end else if (initialize_running_q & slot_done) begin
      initialize_done_q <= initialize_done_q + 11'd1;
    end
  end

  // An initialization that completes while presetn is low still sets
  // tables_valid, so the APB reset clears the flag only when no
  // initialization has completed since it began. Every run starts with the
  // flag already 0, so a core reset that aborts a run has nothing to clear.
  always_ff @(posedge clk) begin
    if (core_reset | ~apb_reset) begin
      initialized_in_apb_reset_q <= 1'b0;
    end else if (initialize_complete) begin
      initialized_in_apb_reset_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start_initialize | start_mbist) begin
      tables_valid_q <= 1'b0;
    end else if (initialize_complete & ~core_reset) begin
      tables_valid_q <= 1'b1;
    end else if (apb_reset & ~initialized_in_apb_reset_q) begin
      tables_valid_q <= 1'b0;
    end
  end

  assign tables_valid = tables_valid_q;
  assign mbist_start  = start_mbist;

  // ---------------------------------------------------------------------------
  // Acknowledge and busy
  // ---------------------------------------------------------------------------

  // Writes and reads are acknowledged when their slot is done. A slot launched
  // before an APB reset still completes, but its acknowledge is cleared with
  // the crossing, so nothing is sent for it.
  always_ff @(posedge clk) begin
    if (crossing_reset) begin
      acknowledge_owed_q <= 1'b0;
    end else if (start_write | start_read) begin
      acknowledge_owed_q <= 1'b1;
    end else if (slot_done) begin
      acknowledge_owed_q <= 1'b0;
    end
  end

  assign command_acknowledge = start_initialize | start_mbist | start_clear | (slot_done & acknowledge_owed_q);

  assign core_busy = start_q | slot_pending_q | access_in_flight_q | initialize_running_q | mbist_running;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      core_busy_q <= 1'b0;
    end else begin
      core_busy_q <= core_busy;
    end
  end

  assign core_busy_registered = core_busy_q;

  // Running flag of an initialization or MBIST run
  assign core_running = initialize_running_q | mbist_running;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      core_running_q <= 1'b0;
    end else begin
      core_running_q <= core_running;
    end
  end

  assign core_running_registered = core_running_q;

  // ---------------------------------------------------------------------------
  // Read buffer
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (slot_done & read_valid) begin
      read_buffer_q <= read_data;
    end
  end

  assign read_buffer = read_buffer_q;

  // ---------------------------------------------------------------------------
  // Error counters
  // ---------------------------------------------------------------------------

  logic [5:0]  count_event;
  logic [15:0] count_q [6];

  assign count_event[0] = result_valid & error_port_corrected;
  assign count_event[1] = result_valid & error_port_uncorrectable;
  assign count_event[2] = result_valid & error_stage_corrected;
  assign count_event[3] = result_valid & error_stage_uncorrectable;
  assign count_event[4] = result_valid & error_rule_parity;
  assign count_event[5] = key_valid & ~key_enable;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 6; i++) begin
      if (core_reset | start_clear) begin
        count_q[i] <= '0;
      end else if (count_event[i] & (count_q[i] != 16'hFFFF)) begin
        count_q[i] <= count_q[i] + 16'd1;
      end
    end
  end

  assign port_corrected_count      = count_q[0];
  assign port_uncorrectable_count  = count_q[1];
  assign stage_corrected_count     = count_q[2];
  assign stage_uncorrectable_count = count_q[3];
  assign rule_parity_count         = count_q[4];
  assign refused_key_count         = count_q[5];

  // ---------------------------------------------------------------------------
  // First error capture
  // ---------------------------------------------------------------------------

  logic        first_error_valid_q;
  logic [5:0]  first_error_table_q;
  logic [10:0] first_error_address_q;
  logic        first_error_event;

  assign first_error_event = result_valid & (error_port_uncorrectable | error_stage_uncorrectable | error_rule_parity);

  always_ff @(posedge clk) begin
    if (core_reset | start_clear) begin
      first_error_valid_q   <= 1'b0;
      first_error_table_q   <= '0;
      first_error_address_q <= '0;
    end else if (first_error_event & ~first_error_valid_q) begin
      first_error_valid_q   <= 1'b1;
      first_error_table_q   <= error_table;
      first_error_address_q <= error_address;
    end
  end

  assign first_error_valid   = first_error_valid_q;
  assign first_error_table   = first_error_table_q;
  assign first_error_address = first_error_address_q;

endmodule
