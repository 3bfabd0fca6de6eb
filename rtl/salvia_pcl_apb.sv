// =============================================================================
// salvia_pcl_apb.sv
// APB registers, staging and status mirror
// =============================================================================

module salvia_pcl_apb #(
  parameter int BANKS  = 16,
  parameter int MACROS = 6 + BANKS
) (
  input  logic               pclk,
  input  logic               apb_reset,
  input  logic               core_in_reset,
  input  logic               crossing_reset,
  input  logic               scan_en,

  input  logic               apb_sel,
  input  logic               apb_enable,
  input  logic               apb_write,
  input  logic [11:0]        apb_addr,
  input  logic [31:0]        apb_wdata,
  output logic [31:0]        apb_rdata,
  output logic               apb_ready,
  output logic               apb_slverr,

  output logic               command_issue,
  output logic [2:0]         command_opcode,
  output logic [5:0]         command_table,
  output logic [10:0]        command_address,
  output logic [2:0]         command_slice,
  output logic [239:0]       command_data,
  input  logic               command_request,
  input  logic               command_pending,
  input  logic               command_acknowledged,
  input  logic [31:0]        read_buffer,

  input  logic               status_capture,
  input  logic               status_acknowledge,
  input  logic               status_busy,
  input  logic               status_running,
  input  logic               status_tables_valid,
  input  logic               status_mbist_done,
  input  logic               status_mbist_pass,
  input  logic [15:0]        status_port_corrected,
  input  logic [15:0]        status_port_uncorrectable,
  input  logic [15:0]        status_stage_corrected,
  input  logic [15:0]        status_stage_uncorrectable,
  input  logic [15:0]        status_rule_parity,
  input  logic [15:0]        status_refused_keys,
  input  logic               status_first_error_valid,
  input  logic [5:0]         status_first_error_table,
  input  logic [10:0]        status_first_error_address,
  input  logic [MACROS-1:0]  status_mbist_fail,
  input  logic [15:0]        status_mbist_cycles,
  input  logic               core_busy_synchronized,
  input  logic               core_running_synchronized
);

  localparam logic [31:0] IDENTIFIER               = 32'h5043_4C10;

  localparam logic [9:0]  WORD_ID                  = 10'h000;
  localparam logic [9:0]  WORD_STATUS              = 10'h001;
  localparam logic [9:0]  WORD_COMMAND             = 10'h002;
  localparam logic [9:0]  WORD_TABLE               = 10'h003;
  localparam logic [9:0]  WORD_ADDRESS             = 10'h004;
  localparam logic [9:0]  WORD_READ_DATA           = 10'h010;
  localparam logic [9:0]  WORD_PORT_CORRECTED      = 10'h014;
  localparam logic [9:0]  WORD_PORT_UNCORRECTABLE  = 10'h015;
  localparam logic [9:0]  WORD_STAGE_CORRECTED     = 10'h016;
  localparam logic [9:0]  WORD_STAGE_UNCORRECTABLE = 10'h017;
  localparam logic [9:0]  WORD_RULE_PARITY         = 10'h018;
  localparam logic [9:0]  WORD_REFUSED_KEYS        = 10'h019;
  localparam logic [9:0]  WORD_FIRST_ERROR         = 10'h01A;
  localparam logic [9:0]  WORD_MBIST_FAIL          = 10'h01C;
  localparam logic [9:0]  WORD_MBIST_CYCLES        = 10'h01D;

  localparam logic [2:0]  OPCODE_READ              = 3'd2;

  localparam int          MIRROR_WIDTH             = 2 + 6 * 16 + 18 + MACROS + 16;

  logic [9:0]  word;
  logic        data_word;
  logic [2:0]  data_index;
  logic        busy;
  logic        status_in_reset;
  logic        locked;
  logic        opcode_valid;
  logic        table_valid;
  logic        respond;
  logic        complete;

  logic        ready_q;
  logic        slverr_q;
  logic [31:0] rdata_q;
  logic        write_accept_q;

  logic [2:0]  opcode_q;
  logic [5:0]  table_q;
  logic [10:0] address_q;
  logic [2:0]  slice_q;
  logic [31:0] data_q [8];
  logic [31:0] read_data_q;

  // ---------------------------------------------------------------------------
  // Status mirror
  // ---------------------------------------------------------------------------

  logic                    mirror_acknowledge_q;
  logic                    mirror_busy_q;
  logic                    mirror_running_q;
  logic                    mirror_tables_valid_q;
  logic                    core_reset_settling_q;
  logic                    mirror_clock;
  logic [MIRROR_WIDTH-1:0] mirror_q;
  logic [MIRROR_WIDTH-1:0] mirror_next;

  // These two must clear with the command toggles, so they follow the
  // crossing reset. tables_valid follows the APB reset alone.
  always_ff @(posedge pclk) begin
    if (crossing_reset) begin
      mirror_acknowledge_q <= 1'b0;
      mirror_busy_q        <= 1'b0;
    end else if (status_capture) begin
      mirror_acknowledge_q <= status_acknowledge;
      mirror_busy_q        <= status_busy;
    end
  end

  // The running flag survives an APB reset, and a run seen during the reset
  // sets it, so busy stays 1 after the reset until a snapshot taken after
  // the run's end arrives with its tables_valid, mbist_done and mbist_pass.
  always_ff @(posedge pclk) begin
    if (core_in_reset) begin
      mirror_running_q <= 1'b0;
    end else if (apb_reset & core_running_synchronized) begin
      mirror_running_q <= 1'b1;
    end else if (status_capture) begin
      mirror_running_q <= status_running;
    end
  end

  // After a core reset the mirror may still hold tables_valid from before
  // an aborted run, so core_in_reset reads 1 until the first snapshot taken
  // after the reset has been mirrored. Under the APB reset as well, both
  // sides hold their reset values and nothing is left to settle.
  always_ff @(posedge pclk) begin
    if (core_in_reset) begin
      core_reset_settling_q <= 1'b1;
    end else if (status_capture | apb_reset) begin
      core_reset_settling_q <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      mirror_tables_valid_q <= 1'b0;
    end else if (status_capture) begin
      mirror_tables_valid_q <= status_tables_valid;
    end
  end

  assign mirror_next = {status_mbist_done,
                        status_mbist_pass,
                        status_port_corrected,
                        status_port_uncorrectable,
                        status_stage_corrected,
                        status_stage_uncorrectable,
                        status_rule_parity,
                        status_refused_keys,
                        status_first_error_valid,
                        status_first_error_table,
                        status_first_error_address,
                        status_mbist_fail,
                        status_mbist_cycles};

  salvia_pcl_clock_gate u_mirror_clock_gate (
    .clock       (pclk),
    .enable      (status_capture | core_in_reset),
    .test_enable (scan_en),
    .gated_clock (mirror_clock)
  );

  // The core registers survive an APB reset, so their mirror is cleared by
  // the core reset alone.
  always_ff @(posedge mirror_clock) begin
    if (core_in_reset) begin
      mirror_q <= '0;
    end else begin
      mirror_q <= mirror_next;
    end
  end

  logic              mirror_mbist_done;
  logic              mirror_mbist_pass;
  logic [15:0]       mirror_port_corrected;
  logic [15:0]       mirror_port_uncorrectable;
  logic [15:0]       mirror_stage_corrected;
  logic [15:0]       mirror_stage_uncorrectable;
  logic [15:0]       mirror_rule_parity;
  logic [15:0]       mirror_refused_keys;
  logic              mirror_first_error_valid;
  logic [5:0]        mirror_first_error_table;
  logic [10:0]       mirror_first_error_address;
  logic [MACROS-1:0] mirror_mbist_fail;
  logic [15:0]       mirror_mbist_cycles;

  assign {mirror_mbist_done,
          mirror_mbist_pass,
          mirror_port_corrected,
          mirror_port_uncorrectable,
          mirror_stage_corrected,
          mirror_stage_uncorrectable,
          mirror_rule_parity,
          mirror_refused_keys,
          mirror_first_error_valid,
          mirror_first_error_table,
          mirror_first_error_address,
          mirror_mbist_fail,
          mirror_mbist_cycles} = mirror_q;

  // ---------------------------------------------------------------------------
  // Busy
  // ---------------------------------------------------------------------------

  // A command stays busy until its acknowledge has arrived and a snapshot
  // taken after the acknowledge has been mirrored, so the running flag of an
  // initialization or MBIST run takes over without a gap. The synchronized
  // core busy level covers a run that a command racing with an APB reset
  // started, until its first snapshot arrives.
  assign busy            = command_pending | (command_request ^ mirror_acknowledge_q) | mirror_busy_q |
                           mirror_running_q | core_busy_synchronized;
  assign status_in_reset = core_in_reset | core_reset_settling_q;
  assign locked          = busy | status_in_reset;

  // ---------------------------------------------------------------------------
  // Address decode and checks
  // ---------------------------------------------------------------------------

  assign word       = apb_addr[11:2];
  assign data_word  = word[9:3] == 7'h01;
  assign data_index = word[2:0];

  assign opcode_valid = (apb_wdata[2:0] != 3'd0) & (apb_wdata[2:0] <= 3'd5);
  assign table_valid  = (apb_wdata[5:0] <= 6'd5) | ((apb_wdata[5:0] >= 6'h10) & (apb_wdata[5:0] < 6'(16 + BANKS)));

  logic        write_error;
  logic        read_error;
  logic [31:0] read_value;

  always_comb begin
    write_error = 1'b0;
    if (word == WORD_COMMAND) begin
      write_error = locked | ~opcode_valid;
    end else if (word == WORD_TABLE) begin
      write_error = locked | ~table_valid;
    end else if ((word == WORD_ADDRESS) | data_word) begin
      write_error = locked;
    end else begin
      write_error = 1'b1;
    end
  end

  always_comb begin
    read_error = 1'b0;
    read_value = '0;
    if (data_word) begin
      read_value = data_q[data_index];
    end else begin
      case (word)
        WORD_ID:                   read_value = IDENTIFIER;
        WORD_STATUS:               read_value = {27'd0, status_in_reset, mirror_mbist_pass, mirror_mbist_done, mirror_tables_valid_q, busy};
        WORD_COMMAND:              read_value = '0;
        WORD_TABLE:                read_value = {26'd0, table_q};
        WORD_ADDRESS:              read_value = {13'd0, slice_q, 5'd0, address_q};
        WORD_READ_DATA:            read_value = read_data_q;
        WORD_PORT_CORRECTED:       read_value = {16'd0, mirror_port_corrected};
        WORD_PORT_UNCORRECTABLE:   read_value = {16'd0, mirror_port_uncorrectable};
        WORD_STAGE_CORRECTED:      read_value = {16'd0, mirror_stage_corrected};
        WORD_STAGE_UNCORRECTABLE:  read_value = {16'd0, mirror_stage_uncorrectable};
        WORD_RULE_PARITY:          read_value = {16'd0, mirror_rule_parity};
        WORD_REFUSED_KEYS:         read_value = {16'd0, mirror_refused_keys};
        WORD_FIRST_ERROR:          read_value = {mirror_first_error_valid, 9'd0, mirror_first_error_table, 5'd0, mirror_first_error_address};
        WORD_MBIST_FAIL:           read_value = 32'(mirror_mbist_fail);
        WORD_MBIST_CYCLES:         read_value = {16'd0, mirror_mbist_cycles};
        default:                   read_error = 1'b1;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Transfer response
  // ---------------------------------------------------------------------------

  // The response is registered at the edge that ends the setup phase. A
  // transfer already selected when the APB reset ends is answered at the
  // next edge, so it completes with wait states instead of hanging.
  assign respond  = apb_sel & ~ready_q;
  assign complete = apb_sel & apb_enable & ready_q;

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      ready_q        <= 1'b0;
      slverr_q       <= 1'b0;
      rdata_q        <= '0;
      write_accept_q <= 1'b0;
    end else begin
      ready_q <= respond;
      if (respond) begin
        slverr_q       <= apb_write ? write_error : read_error;
        rdata_q        <= apb_write ? 32'd0 : read_value;
        write_accept_q <= apb_write & ~write_error;
      end else begin
        slverr_q       <= 1'b0;
        write_accept_q <= 1'b0;
      end
    end
  end

  assign apb_ready  = ready_q;
  assign apb_slverr = slverr_q;
  assign apb_rdata  = rdata_q;

  // ---------------------------------------------------------------------------
  // Register writes
  // ---------------------------------------------------------------------------

  logic write_command;
  logic write_table;
  logic write_address;
  logic write_data;

  assign write_command = complete & write_accept_q & (word == WORD_COMMAND);
  assign write_table   = complete & write_accept_q & (word == WORD_TABLE);
  assign write_address = complete & write_accept_q & (word == WORD_ADDRESS);
  assign write_data    = complete & write_accept_q & data_word;

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      opcode_q  <= '0;
      table_q   <= '0;
      address_q <= '0;
      slice_q   <= '0;
    end else begin
      if (write_command) begin
        opcode_q <= apb_wdata[2:0];
      end
      if (write_table) begin
        table_q <= apb_wdata[5:0];
      end
      if (write_address) begin
        address_q <= apb_wdata[10:0];
        slice_q   <= apb_wdata[18:16];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Staging words
  // ---------------------------------------------------------------------------

  for (genvar n = 0; n < 8; n++) begin : gen_data
    logic        data_clock;
    logic [31:0] word_q;

    salvia_pcl_clock_gate u_data_clock_gate (
      .clock       (pclk),
      .enable      (apb_reset | (write_data & (data_index == 3'(n)))),
      .test_enable (scan_en),
      .gated_clock (data_clock)
    );

    always_ff @(posedge data_clock) begin
      if (apb_reset) begin
        word_q <= '0;
      end else begin
        word_q <= apb_wdata;
      end
    end

    assign data_q[n] = word_q;
  end

  // ---------------------------------------------------------------------------
  // Read data capture
  // ---------------------------------------------------------------------------

  // The read buffer is held in clk from the acknowledge of a read until the
  // next command, which cannot start before this capture.
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      read_data_q <= '0;
    end else if (command_acknowledged & (opcode_q == OPCODE_READ)) begin
      read_data_q <= read_buffer;
    end
  end

  // ---------------------------------------------------------------------------
  // Command fields
  // ---------------------------------------------------------------------------

  assign command_issue   = write_command;
  assign command_opcode  = opcode_q;
  assign command_table   = table_q;
  assign command_address = address_q;
  assign command_slice   = slice_q;

  // DATA7[31:16] is kept for read-back but is not part of any payload
  assign command_data = {data_q[7][15:0], data_q[6], data_q[5], data_q[4], data_q[3], data_q[2], data_q[1], data_q[0]};

endmodule
