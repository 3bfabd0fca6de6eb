# =============================================================================
# flow.sdc
# Flow constraints: functional clocks, test inputs without case analysis
# =============================================================================

set constraints [file dirname [info script]]

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk  -period 1000  [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# scan_en and test_mode carry no case analysis here. OpenSTA passes no clock
# edge through a clock gate whose test enable is held at 1, and with both free
# the shift and capture paths get hold repair along with the functional ones.

# -----------------------------------------------------------------------------
# Ports and crossings
# -----------------------------------------------------------------------------

source [file join $constraints common.sdc]
source [file join $constraints functional_interfaces.sdc]

# -----------------------------------------------------------------------------
# clk: scan chains
# -----------------------------------------------------------------------------

# Shift runs at a tenth of the functional rate. The flow times the chains on
# the 1.0 ns clk, so the scan ports get half of its period, as the tester's
# budget is half of the shift period.
set_input_delay  {*}$core_clock -max 500 [get_ports scan_in*]
set_input_delay  {*}$core_clock -min 0   [get_ports scan_in*]
set_output_delay {*}$core_clock -max 500 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0   [get_ports scan_out*]

# -----------------------------------------------------------------------------
# clk: scan enable
# -----------------------------------------------------------------------------

# scan_en is static in every mode, but here it is timed from the clock edge
# so that its tree is buffered and no clock gate's test enable goes
# unconstrained. test_mode stays untimed: it selects the APB clock, and a
# delay on it would only add gating checks at the test clock mux for a signal
# that never switches in use.
set_input_delay {*}$core_clock 0 [get_ports scan_en]

# scan_en switches only between shift and capture, at the tester's 100 MHz,
# so its paths get ten clk cycles for setup and keep their hold check at the
# launching edge. The bench asserts the rule in every run
# (scan_enable_static_in_function, scan_enable_settled_before_edge), and the
# capture mode times the real paths at the tester's budget.
set_multicycle_path 10 -setup -from [get_ports scan_en]
set_multicycle_path 9  -hold  -from [get_ports scan_en]

# -----------------------------------------------------------------------------
# Test clock mux
# -----------------------------------------------------------------------------

# With test_mode free, clk also reaches the pclk registers through the test
# clock mux. Paths between the APB ports and clk exist only in test mode,
# where shift and capture time them at 10 ns, so the flow leaves them out.
set_false_path -from [get_ports {apb_sel apb_enable apb_write apb_addr* apb_wdata*}] -to [get_clocks clk]
set_false_path -from [get_clocks clk] -to [get_ports {apb_rdata* apb_ready apb_slverr}]

# -----------------------------------------------------------------------------
# clk: test-mode read bypass
# -----------------------------------------------------------------------------

# The write word and the collar's broadcast registers reach a bank's candidate
# and fail registers only through the wrapper's test-mode read bypass. func
# and mbist hold test_mode at 0, where no such path exists, and capture times
# it at 10 ns, so with test_mode free the flow gives these paths the ten
# cycles of the capture clock instead of repairing them at 1 GHz. The bench
# asserts that the bypass carries nothing with test_mode at 0
# (bypass_closed_in_function) and that the write word is steady for ten
# edges before a test-mode read (bypass_source_settled). The collar's
# registers have no assertion of their own; their bypass paths exist only with
# test_mode at 1, where sign-off's capture mode times them at 10 ns with no
# exception.
set bypass_from [get_cells [list u_control.u_access.write_buffer_q* \
                                 u_lookup.gen_bank*.u_bank.u_ram.bist_select_q* \
                                 u_lookup.gen_bank*.u_bank.u_ram.bist_enable_q* \
                                 u_lookup.gen_bank*.u_bank.u_ram.bist_write_q* \
                                 u_lookup.gen_bank*.u_bank.u_ram.bist_address_q* \
                                 u_lookup.gen_bank*.u_bank.u_ram.bist_background_q*]]
set bypass_to   [get_cells [list u_lookup.gen_bank*.u_bank.candidate* \
                                 u_lookup.gen_bank*.u_bank.u_ram.fail_q*]]
set_multicycle_path 10 -setup -from $bypass_from -to $bypass_to
set_multicycle_path 9  -hold  -from $bypass_from -to $bypass_to
