# =============================================================================
# salvia_pcl.toml
# Sign-off configuration of the salvia_pcl block
# =============================================================================

include = ["signoff/salvia_pcl.limits.toml", "$sources"]
design  = "design.json"

# -----------------------------------------------------------------------------
# Benches
# -----------------------------------------------------------------------------

# The design's own bench is set in design.json. This second bench reads STATUS
# around the resets (interface 6.1, 8.2 and 10.2): presetn over the end of an
# Initialize, presetn or rst_n against Initialize and MBIST runs, rst_n
# inside an APB reset in which an Initialize ended, and the fall of busy
# after a run's end and after presetn rises, judging busy, tables_valid and
# the MBIST flags in every read. Its fifth run reads FIRST_ERROR with each
# SEC-DED table's word the first in error (interface 4.4).
[[extra_bench]]
top       = "salvia_pcl_status_tb"
files     = ["tb/salvia_pcl_fault_pkg.sv",
             "tb/fakeram7_256x34.sv",
             "tb/fakeram7_2048x39.sv",
             "tb/fakeram7_64x256.sv",
             "tb/salvia_pcl_status_tb.sv"]
plusargs  = ["+test=initialize_under_apb_reset",
             "+test=status_after_reset",
             "+test=core_reset_in_apb_reset",
             "+test=busy_after_end",
             "+test=first_error"]
timescale = "1ns/1ps"

# -----------------------------------------------------------------------------
# Files
# -----------------------------------------------------------------------------

# The flow's netlist from synthesis, before scan, and its finished layout.
# The layout's folder is a variable, so that a run can judge a database built
# in another folder (-D layout=FOLDER). The feed points are one too, so that
# the IR runs at the worst bump offset can give their own (-D sources=FILE).
[vars]
layout       = "build/flow"
power_run    = "test=workload"
power_mode   = "func"
power_from   = "workload_start_ns"
power_to     = "workload_end_ns"
power_corner = "TT"
sources      = "signoff/salvia_pcl.sources.toml"

[files]
synth = "build/flow/1_synth.v"
odb   = "$layout/6_final.odb"
gds   = "$layout/6_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

# func comes first, so it is the main mode.
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/mbist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# The kit's views of these SRAMs cannot be simulated (the 64x256 one is an
# empty stub, the others OR each write into the old word), so each runs on
# the bench's own model with its fault-injection package.
[[macro]]
name  = "fakeram7_256x34"
model = ["tb/salvia_pcl_fault_pkg.sv", "tb/fakeram7_256x34.sv"]

[[macro]]
name  = "fakeram7_2048x39"
model = ["tb/salvia_pcl_fault_pkg.sv", "tb/fakeram7_2048x39.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/salvia_pcl_fault_pkg.sv", "tb/fakeram7_64x256.sv"]

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

# Both func and mbist run on the synchronized resets, so both take the reset
# scheme; the test modes bypass the synchronizers and have their own entry.
[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func", "mbist"]
reason = "Asynchronous reset inputs, each taken by a two-flop synchronizer in clk and another in pclk"

# In test mode the ports replace the synchronized resets and are timed as
# inputs on clk, which no synchronizer scheme describes.
[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["shift", "capture"]
reason = "The tester drives the resets as inputs on clk, and the test-mode bypass takes them past the synchronizers"

# Toggles and levels
[[crossing]]
scheme = "synchroniser"
from   = ["u_control.u_command_crossing.request_q",
          "u_control.u_command_crossing.acknowledge_q",
          "u_control.u_status_crossing.update_q",
          "u_control.u_status_crossing.acknowledge_q",
          "u_control.u_access.core_busy_q",
          "u_control.u_access.core_running_q"]
reason = "Command request and acknowledge toggles, status snapshot toggles, and the busy and running levels, each into a two-flop synchronizer"

# Held data
[[crossing]]
scheme = "qualified"
from   = ["u_control.u_apb.opcode_q",
          "u_control.u_apb.table_q",
          "u_control.u_apb.address_q",
          "u_control.u_apb.slice_q",
          "u_control.u_apb.gen_data[*].word_q"]
reason = "Command fields, held on the APB side from the request toggle to the acknowledge and taken in clk under the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_control.u_status_crossing.held_q",
          "u_control.u_access.read_buffer_q"]
reason = "Status snapshot and read buffer, held in clk until pclk has taken them under the synchronized update or acknowledge"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

# Chains exist only in the layout; functional mode holds their enable low.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "The flow swaps in scan flops and stitches 16 chains after global placement, gating each scan_out with scan_en"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# The workload run streams a key every cycle and prints its own window. The
# run, mode, window and corner are variables, so that IR in mbist with every
# macro active, and at SS, are runs of their own:
#   -D power_run=test=mbist -D power_mode=mbist
#   -D power_from=mbist_window_start_ns -D power_to=mbist_window_end_ns
# The feed points, one set per bump pad, are in the included sources file.
[power]
workload = "$power_run"
mode     = "$power_mode"
from_ns  = "$power_from"
to_ns    = "$power_to"
corner   = "$power_corner"

# Liberty gives each SRAM about 2.8 mW at 1 GHz (1.345 pJ a clock edge and
# 0.13 mW leakage). The 64x256 and 2048x39 estimates of the specification
# are higher, so the difference is added; the 256x34 keeps its Liberty power
# and has no entry.
[power.macro_mw]
fakeram7_64x256  = 2.2
fakeram7_2048x39 = 0.2

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------

# Registers are word aligned, and the interface ignores the byte offset.
[[allow]]
what   = "unread_input"
names  = ["apb_addr[0]", "apb_addr[1]"]
reason = "APB registers are 32-bit words; the interface specifies that apb_addr[1:0] is ignored"
