# =============================================================================
# test_interfaces.sdc
# Tester budgets on clk for scan shift and capture
# =============================================================================

# Budgets count from the mean clock arrival at the registers. at_mean_arrival
# gives the bare clock before the tree is built and a reference pin after it.
source /opt/signoff/sdc.tcl

set tester_clock [at_mean_arrival clk]

# -----------------------------------------------------------------------------
# Key input and result
# -----------------------------------------------------------------------------

set_input_delay  {*}$tester_clock -max 5000 [get_ports key_*]
set_input_delay  {*}$tester_clock -min 0    [get_ports key_*]
set_output_delay {*}$tester_clock -max 5000 [get_ports res_*]
set_output_delay {*}$tester_clock -min 0    [get_ports res_*]

# -----------------------------------------------------------------------------
# APB
# -----------------------------------------------------------------------------

set_input_delay  {*}$tester_clock -max 5000 [get_ports {apb_sel apb_enable apb_write apb_addr* apb_wdata*}]
set_input_delay  {*}$tester_clock -min 0    [get_ports {apb_sel apb_enable apb_write apb_addr* apb_wdata*}]
set_output_delay {*}$tester_clock -max 5000 [get_ports {apb_rdata* apb_ready apb_slverr}]
set_output_delay {*}$tester_clock -min 0    [get_ports {apb_rdata* apb_ready apb_slverr}]

# -----------------------------------------------------------------------------
# Reset inputs
# -----------------------------------------------------------------------------

# In test mode each synchronized reset is replaced by its port, so the tester
# drives rst_n and presetn as ordinary inputs on clk.
set_input_delay  {*}$tester_clock -max 5000 [get_ports {rst_n presetn}]
set_input_delay  {*}$tester_clock -min 0    [get_ports {rst_n presetn}]

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

set_input_delay  {*}$tester_clock -max 5000 [get_ports scan_in*]
set_input_delay  {*}$tester_clock -min 0    [get_ports scan_in*]
set_output_delay {*}$tester_clock -max 5000 [get_ports scan_out*]
set_output_delay {*}$tester_clock -min 0    [get_ports scan_out*]

# -----------------------------------------------------------------------------
# Scan enable
# -----------------------------------------------------------------------------

# scan_en may change anywhere in the tester period after a clk edge, so its
# budget is the whole 10 ns. shift holds it at 1 by case analysis, so only
# capture times it.
set_input_delay  {*}$tester_clock -max 10000 [get_ports scan_en]
set_input_delay  {*}$tester_clock -min 0     [get_ports scan_en]
