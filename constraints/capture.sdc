# =============================================================================
# capture.sdc
# Scan capture mode: one clk pulse through the functional logic
# =============================================================================

set constraints [file dirname [info script]]

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# The pclk registers take clk through the test clock mux. pclk is still
# defined, so that its port is constrained, but it stops at that mux.
create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# -----------------------------------------------------------------------------
# Case analysis
# -----------------------------------------------------------------------------

# test_mode selects clk at the test clock mux, the reset ports in place of the
# synchronized resets and the read bypass at every SRAM wrapper.
set_case_analysis 1 [get_ports test_mode]

# scan_en is left free here, unlike in the other three modes, so that its tree
# to every scan flop's SE pin and every clock gate's test enable is timed. It
# falls before the capture pulse and rises after it, on the tester's clock
# (the test interface budgets below). With it free, the scan paths are timed
# here as well as in shift.

# -----------------------------------------------------------------------------
# Ports
# -----------------------------------------------------------------------------

source [file join $constraints common.sdc]
source [file join $constraints test_interfaces.sdc]

# -----------------------------------------------------------------------------
# clk: scan enable
# -----------------------------------------------------------------------------

# The first clk edge after a change of scan_en comes at least 10 ns later
# (interface document, section 11). Its input delay is the whole 10 ns
# period, so its paths get two cycles for setup, which leaves them those 10 ns
# from the change, and keep their hold check at the launching edge. The bench
# asserts the rule in every run (scan_enable_settled_before_edge).
set_multicycle_path 2 -setup -from [get_ports scan_en]
set_multicycle_path 1 -hold  -from [get_ports scan_en]
