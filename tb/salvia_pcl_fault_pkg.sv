// =============================================================================
// salvia_pcl_fault_pkg.sv
// Fault knob, pin copies and read record for the SRAM models
// =============================================================================

package salvia_pcl_fault_pkg;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  typedef enum int {
    FAULT_NONE       = 0,
    FAULT_STUCK_ZERO = 1,
    FAULT_STUCK_ONE  = 2,
    FAULT_FLIP       = 3
  } fault_mode_t;

  localparam int FAULT_SLOTS = 16;

  // A model compares its own %m with fault_target after both are reduced to
  // dot-separated words, so RTL names and flattened netlist names both match.
  // The reduction is done once for each, because it is slow.
  string        fault_target  [FAULT_SLOTS] = '{
      "", "", "", "", "", "", "", "",
      "", "", "", "", "", "", "", ""
  };
  int           fault_address [FAULT_SLOTS] = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
  logic [255:0] fault_mask    [FAULT_SLOTS] = '{
      256'd0, 256'd0, 256'd0, 256'd0, 256'd0, 256'd0, 256'd0, 256'd0,
      256'd0, 256'd0, 256'd0, 256'd0, 256'd0, 256'd0, 256'd0, 256'd0
  };
  fault_mode_t  fault_mode    [FAULT_SLOTS] = '{
      FAULT_NONE, FAULT_NONE, FAULT_NONE, FAULT_NONE, FAULT_NONE, FAULT_NONE, FAULT_NONE, FAULT_NONE,
      FAULT_NONE, FAULT_NONE, FAULT_NONE, FAULT_NONE, FAULT_NONE, FAULT_NONE, FAULT_NONE, FAULT_NONE
  };
  string        fault_target_words [FAULT_SLOTS] = '{
      "", "", "", "", "", "", "", "",
      "", "", "", "", "", "", "", ""
  };
  int           fault_matches [FAULT_SLOTS] = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
  int           fault_serial                = 0;

  // ---------------------------------------------------------------------------
  // Pin copies and read record
  // ---------------------------------------------------------------------------

  // The bench copies rst_n and test_mode here as it drives them, so that a
  // model can follow the core reset and the test mode in RTL, netlist and
  // mutant runs alike, where the design's own nets have different names.
  // Reads are recorded only while the bench asks, since a record on every
  // lookup would double the run time. The copies start out of reset and in
  // functional mode, so a simulation that does not copy the pins leaves the
  // models' checks off.
  localparam int MODEL_SLOTS         = 32;
  localparam int BYPASS_SETTLE_EDGES = 10;

  logic         pin_rst_n                        = 1'b1;
  logic         pin_test_mode                    = 1'b0;
  bit           record_reads                     = 1'b0;
  int           model_count                      = 0;
  string        model_words        [MODEL_SLOTS];
  int           model_read_address [MODEL_SLOTS];
  logic [255:0] model_read_word    [MODEL_SLOTS];

  // ---------------------------------------------------------------------------
  // Bench side
  // ---------------------------------------------------------------------------

  function automatic void fault_set(int slot, string target, int address, logic [255:0] mask,
                                    fault_mode_t mode);
    fault_target[slot]       = target;
    fault_target_words[slot] = fault_words(target);
    fault_address[slot]      = address;
    fault_mask[slot]         = mask;
    fault_mode[slot]         = mode;
    for (int s = 0; s < FAULT_SLOTS; s++) begin
      fault_matches[s] = 0;
    end
    fault_serial++;
  endfunction

  function automatic void fault_clear();
    for (int s = 0; s < FAULT_SLOTS; s++) begin
      fault_target[s]       = "";
      fault_target_words[s] = "";
      fault_address[s]      = 0;
      fault_mask[s]         = '0;
      fault_mode[s]         = FAULT_NONE;
      fault_matches[s]      = 0;
    end
    fault_serial++;
  endfunction

  // ---------------------------------------------------------------------------
  // Model side
  // ---------------------------------------------------------------------------

  function automatic string fault_words(string name);
    string  words;
    byte    character;
    bit     separator;

    words     = ".";
    separator = 1'b1;
    for (int i = 0; i < name.len(); i++) begin
      character = name[i];
      if ((character >= "a" && character <= "z") || (character >= "A" && character <= "Z") ||
          (character >= "0" && character <= "9")) begin
        words     = $sformatf("%s%c", words, character);
        separator = 1'b0;
      end else if (!separator) begin
        words     = $sformatf("%s.", words);
        separator = 1'b1;
      end
    end
    if (!separator) begin
      words = $sformatf("%s.", words);
    end
    return words;
  endfunction

  // Both arguments are already reduced by fault_words.
  function automatic bit fault_contains(string name_words, string target_words);
    if (target_words == "." || target_words == "") begin
      return 1'b0;
    end
    for (int i = 0; i + target_words.len() <= name_words.len(); i++) begin
      if (name_words.substr(i, i + target_words.len() - 1) == target_words) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

endpackage
