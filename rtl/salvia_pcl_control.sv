// =============================================================================
// salvia_pcl_control.sv
// Resets, APB side, crossings, access engine and MBIST
// =============================================================================

module salvia_pcl_control #(
  parameter int BANKS  = 16,
  parameter int MACROS = 6 + BANKS
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              pclk,
  input  logic              presetn,
  input  logic              key_valid,
  input  logic              test_mode,
  input  logic              scan_en,

  input  logic              apb_sel,
  input  logic              apb_enable,
  input  logic              apb_write,
  input  logic [11:0]       apb_addr,
  input  logic [31:0]       apb_wdata,
  output logic [31:0]       apb_rdata,
  output logic              apb_ready,
  output logic              apb_slverr,

  output logic              core_reset,
  output logic              key_enable,
  output logic              slot_launch,
  output logic [1:0]        slot_kind,
  output logic [5:0]        slot_table,
  output logic [10:0]       slot_address,
  output logic [2:0]        slot_slice,
  output logic [255:0]      write_word,
  output logic              bist_select,
  output logic              bist_read,
  output logic              bist_write,
  output logic [10:0]       bist_address,
  output logic              bist_background,
  output logic              bist_clear,

  input  logic              slot_done,
  input  logic              read_valid,
  input  logic [31:0]       read_data,
  input  logic              result_valid,
  input  logic              error_port_corrected,
  input  logic              error_port_uncorrectable,
  input  logic              error_stage_corrected,
  input  logic              error_stage_uncorrectable,
  input  logic              error_rule_parity,
  input  logic [5:0]        error_table,
  input  logic [10:0]       error_address,
  input  logic [MACROS-1:0] bist_fail
);

  // ---------------------------------------------------------------------------
  // APB clock
  // ---------------------------------------------------------------------------

  logic apb_clock;

  salvia_pcl_clock_mux u_apb_clock_mux (
    .clock_0 (pclk),
    .clock_1 (clk),
    .select  (test_mode),
    .clock   (apb_clock)
  );

  // ---------------------------------------------------------------------------
  // Reset synchronizers
  // ---------------------------------------------------------------------------

  logic rst_n_core;
  logic rst_n_apb;
  logic presetn_core;
  logic presetn_apb;

  logic apb_reset;
  logic core_reset_apb;
  logic apb_reset_core;
  logic crossing_reset_core;
  logic crossing_reset_apb;

  salvia_pcl_synchronizer u_core_reset_synchronizer (
    .clock        (clk),
    .reset        (1'b0),
    .data         (rst_n),
    .synchronized (rst_n_core)
  );

  salvia_pcl_synchronizer u_core_reset_apb_synchronizer (
    .clock        (apb_clock),
    .reset        (1'b0),
    .data         (rst_n),
    .synchronized (rst_n_apb)
  );

  salvia_pcl_synchronizer u_apb_reset_synchronizer (
    .clock        (apb_clock),
    .reset        (1'b0),
    .data         (presetn),
    .synchronized (presetn_apb)
  );

  salvia_pcl_synchronizer u_apb_reset_core_synchronizer (
    .clock        (clk),
    .reset        (1'b0),
    .data         (presetn),
    .synchronized (presetn_core)
  );

  // In test mode the ports replace the synchronized resets, so every reset
  // term is controllable in capture.
  assign core_reset     = test_mode ? ~rst_n   : ~rst_n_core;
  assign core_reset_apb = test_mode ? ~rst_n   : ~rst_n_apb;
  assign apb_reset      = test_mode ? ~presetn : ~presetn_apb;
  assign apb_reset_core = test_mode ? ~presetn : ~presetn_core;

  // Each side of a crossing is held in reset by either reset, so neither side
  // can leave a toggle behind for the other after a one-sided reset.
  assign crossing_reset_core = core_reset | apb_reset_core;
  assign crossing_reset_apb  = apb_reset | core_reset_apb;

  // ---------------------------------------------------------------------------
  // Command crossing
  // ---------------------------------------------------------------------------

  logic         command_issue;
  logic [2:0]   command_opcode;
  logic [5:0]   command_table;
  logic [10:0]  command_address;
  logic [2:0]   command_slice;
  logic [239:0] command_data;
  logic         command_request;
  logic         command_pending;
  logic         command_acknowledged;
  logic         command_strobe;
  logic         command_acknowledge;
  logic         command_acknowledge_state;

  salvia_pcl_command_crossing u_command_crossing (
    .clk               (clk),
    .clk_reset         (crossing_reset_core),
    .pclk              (apb_clock),
    .pclk_reset        (crossing_reset_apb),
    .issue             (command_issue),
    .request           (command_request),
    .pending           (command_pending),
    .acknowledged      (command_acknowledged),
    .strobe            (command_strobe),
    .acknowledge       (command_acknowledge),
    .acknowledge_state (command_acknowledge_state)
  );

  // ---------------------------------------------------------------------------
  // Access engine
  // ---------------------------------------------------------------------------

  logic              mbist_start;
  logic              mbist_running;
  logic              mbist_done;
  logic              mbist_pass;
  logic [MACROS-1:0] mbist_fail;
  logic [15:0]       mbist_cycles;

  logic [31:0]       read_buffer;
  logic              core_busy;
  logic              core_busy_registered;
  logic              core_running;
  logic              core_running_registered;
  logic              tables_valid;
  logic [15:0]       port_corrected_count;
  logic [15:0]       port_uncorrectable_count;
  logic [15:0]       stage_corrected_count;
  logic [15:0]       stage_uncorrectable_count;
  logic [15:0]       rule_parity_count;
  logic [15:0]       refused_key_count;
  logic              first_error_valid;
  logic [5:0]        first_error_table;
  logic [10:0]       first_error_address;

  salvia_pcl_access u_access (
    .clk                       (clk),
    .core_reset                (core_reset),
    .apb_reset                 (apb_reset_core),
    .crossing_reset            (crossing_reset_core),
    .scan_en                   (scan_en),
    .command_strobe            (command_strobe),
    .command_opcode            (command_opcode),
    .command_table             (command_table),
    .command_address           (command_address),
    .command_slice             (command_slice),
    .command_data              (command_data),
    .command_acknowledge       (command_acknowledge),
    .mbist_start               (mbist_start),
    .mbist_running             (mbist_running),
    .key_valid                 (key_valid),
    .key_enable                (key_enable),
    .slot_launch               (slot_launch),
    .slot_kind                 (slot_kind),
    .slot_table                (slot_table),
    .slot_address              (slot_address),
    .slot_slice                (slot_slice),
    .write_word                (write_word),
    .slot_done                 (slot_done),
    .read_valid                (read_valid),
    .read_data                 (read_data),
    .result_valid              (result_valid),
    .error_port_corrected      (error_port_corrected),
    .error_port_uncorrectable  (error_port_uncorrectable),
    .error_stage_corrected     (error_stage_corrected),
    .error_stage_uncorrectable (error_stage_uncorrectable),
    .error_rule_parity         (error_rule_parity),
    .error_table               (error_table),
    .error_address             (error_address),
    .read_buffer               (read_buffer),
    .core_busy                 (core_busy),
    .core_busy_registered      (core_busy_registered),
    .core_running              (core_running),
    .core_running_registered   (core_running_registered),
    .tables_valid              (tables_valid),
    .port_corrected_count      (port_corrected_count),
    .port_uncorrectable_count  (port_uncorrectable_count),
    .stage_corrected_count     (stage_corrected_count),
    .stage_uncorrectable_count (stage_uncorrectable_count),
    .rule_parity_count         (rule_parity_count),
    .refused_key_count         (refused_key_count),
    .first_error_valid         (first_error_valid),
    .first_error_table         (first_error_table),
    .first_error_address       (first_error_address)
  );

  // ---------------------------------------------------------------------------
  // MBIST engine
  // ---------------------------------------------------------------------------

  salvia_pcl_mbist #(
    .MACROS (MACROS)
  ) u_mbist (
    .clk             (clk),
    .core_reset      (core_reset),
    .start           (mbist_start),
    .running         (mbist_running),
    .done            (mbist_done),
    .pass            (mbist_pass),
    .fail            (mbist_fail),
    .cycles          (mbist_cycles),
    .key_enable      (key_enable),
    .bist_select     (bist_select),
    .bist_read       (bist_read),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_background (bist_background),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail)
  );

  // ---------------------------------------------------------------------------
  // Status crossing
  // ---------------------------------------------------------------------------

  localparam int STATUS_WIDTH = 6 + 6 * 16 + 18 + MACROS + 16;

  logic [STATUS_WIDTH-1:0] status;
  logic [STATUS_WIDTH-1:0] status_held;
  logic                    status_capture;

  logic                    status_acknowledge;
  logic                    status_busy;
  logic                    status_running;
  logic                    status_tables_valid;
  logic                    status_mbist_done;
  logic                    status_mbist_pass;
  logic [15:0]             status_port_corrected;
  logic [15:0]             status_port_uncorrectable;
  logic [15:0]             status_stage_corrected;
  logic [15:0]             status_stage_uncorrectable;
  logic [15:0]             status_rule_parity;
  logic [15:0]             status_refused_keys;
  logic                    status_first_error_valid;
  logic [5:0]              status_first_error_table;
  logic [10:0]             status_first_error_address;
  logic [MACROS-1:0]       status_mbist_fail;
  logic [15:0]             status_mbist_cycles;

  // The acknowledge toggle travels in the snapshot, so the APB side can tell
  // a snapshot taken after a command's acknowledge from an older one.
  assign status = {command_acknowledge_state,
                   core_busy,
                   core_running,
                   tables_valid,
                   mbist_done,
                   mbist_pass,
                   port_corrected_count,
                   port_uncorrectable_count,
                   stage_corrected_count,
                   stage_uncorrectable_count,
                   rule_parity_count,
                   refused_key_count,
                   first_error_valid,
                   first_error_table,
                   first_error_address,
                   mbist_fail,
                   mbist_cycles};

  salvia_pcl_status_crossing #(
    .WIDTH (STATUS_WIDTH)
  ) u_status_crossing (
    .clk        (clk),
    .clk_reset  (crossing_reset_core),
    .pclk       (apb_clock),
    .pclk_reset (crossing_reset_apb),
    .scan_en    (scan_en),
    .status     (status),
    .held       (status_held),
    .capture    (status_capture)
  );

  assign {status_acknowledge,
          status_busy,
          status_running,
          status_tables_valid,
          status_mbist_done,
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
          status_mbist_cycles} = status_held;

  // ---------------------------------------------------------------------------
  // Busy and running level crossings
  // ---------------------------------------------------------------------------

  logic core_busy_synchronized;
  logic core_running_synchronized;

  // Neither level is cleared by the APB reset, so busy is still right for a
  // run that goes on through an APB reset.
  salvia_pcl_synchronizer u_busy_synchronizer (
    .clock        (apb_clock),
    .reset        (core_reset_apb),
    .data         (core_busy_registered),
    .synchronized (core_busy_synchronized)
  );

  salvia_pcl_synchronizer u_running_synchronizer (
    .clock        (apb_clock),
    .reset        (core_reset_apb),
    .data         (core_running_registered),
    .synchronized (core_running_synchronized)
  );

  // ---------------------------------------------------------------------------
  // APB registers
  // ---------------------------------------------------------------------------

  salvia_pcl_apb #(
    .BANKS  (BANKS),
    .MACROS (MACROS)
  ) u_apb (
    .pclk                       (apb_clock),
    .apb_reset                  (apb_reset),
    .core_in_reset              (core_reset_apb),
    .crossing_reset             (crossing_reset_apb),
    .scan_en                    (scan_en),
    .apb_sel                    (apb_sel),
    .apb_enable                 (apb_enable),
    .apb_write                  (apb_write),
    .apb_addr                   (apb_addr),
    .apb_wdata                  (apb_wdata),
    .apb_rdata                  (apb_rdata),
    .apb_ready                  (apb_ready),
    .apb_slverr                 (apb_slverr),
    .command_issue              (command_issue),
    .command_opcode             (command_opcode),
    .command_table              (command_table),
    .command_address            (command_address),
    .command_slice              (command_slice),
    .command_data               (command_data),
    .command_request            (command_request),
    .command_pending            (command_pending),
    .command_acknowledged       (command_acknowledged),
    .read_buffer                (read_buffer),
    .status_capture             (status_capture),
    .status_acknowledge         (status_acknowledge),
    .status_busy                (status_busy),
    .status_running             (status_running),
    .status_tables_valid        (status_tables_valid),
    .status_mbist_done          (status_mbist_done),
    .status_mbist_pass          (status_mbist_pass),
    .status_port_corrected      (status_port_corrected),
    .status_port_uncorrectable  (status_port_uncorrectable),
    .status_stage_corrected     (status_stage_corrected),
    .status_stage_uncorrectable (status_stage_uncorrectable),
    .status_rule_parity         (status_rule_parity),
    .status_refused_keys        (status_refused_keys),
    .status_first_error_valid   (status_first_error_valid),
    .status_first_error_table   (status_first_error_table),
    .status_first_error_address (status_first_error_address),
    .status_mbist_fail          (status_mbist_fail),
    .status_mbist_cycles        (status_mbist_cycles),
    .core_busy_synchronized     (core_busy_synchronized),
    .core_running_synchronized  (core_running_synchronized)
  );

endmodule
