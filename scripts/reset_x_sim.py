# =============================================================================
# reset_x_sim.py
# Four-state check of the control outputs after reset
# =============================================================================

import argparse
import glob
import json
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models

CONTROL_OUTPUTS = ["res_valid", "res_hit", "res_error", "apb_ready", "apb_slverr"]

# Both resets are held for 12 pclk cycles, over the specification's minimum
# of 8, from a start in which every register is X. They rise together, or
# one of them 200 ns before the other (+order=1 rst_n first, +order=2
# presetn first). The outputs are then checked at every clk edge for 2 us,
# which covers both synchronizers and the 10-cycle pipeline many times
# over, and STATUS is read once over APB.
ORDERS = {0: "together", 1: "rst_n first", 2: "presetn first"}

TESTBENCH = """
`timescale 1ps/1ps
module reset_x_tb;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  logic [11:0] apb_addr = 12'd0;
  logic [9:0] res_rule;
  logic [19:0] res_action;
  logic [15:0] res_tag;
  logic [31:0] apb_rdata;
  logic [31:0] status;
  logic [15:0] scan_out;
  logic res_valid, res_hit, res_error, apb_ready, apb_slverr;
  int unknown = 0;
  int checks = 0;
  int order = 0;
  int waits = 0;

  always #500 clk = ~clk;
  always #5000 pclk = ~pclk;

  salvia_pcl dut (
    .clk(clk), .rst_n(rst_n), .pclk(pclk), .presetn(presetn),
    .key_valid(1'b0), .key_src_addr(32'd0), .key_dst_addr(32'd0), .key_protocol(8'd0),
    .key_src_port(16'd0), .key_dst_port(16'd0), .key_tag(16'd0),
    .res_valid(res_valid), .res_hit(res_hit), .res_rule(res_rule), .res_action(res_action),
    .res_tag(res_tag), .res_error(res_error),
    .apb_sel(apb_sel), .apb_enable(apb_enable), .apb_write(1'b0), .apb_addr(apb_addr), .apb_wdata(32'd0),
    .apb_rdata(apb_rdata), .apb_ready(apb_ready), .apb_slverr(apb_slverr),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(16'd0), .scan_out(scan_out)
  );

  task automatic check(string phase);
    logic [4:0] outputs;
    outputs = {res_valid, res_hit, res_error, apb_ready, apb_slverr};
    checks++;
    if ($isunknown(outputs)) begin
      unknown++;
      if (unknown <= 20)
        $display("UNKNOWN %s t=%0t res_valid=%b res_hit=%b res_error=%b apb_ready=%b apb_slverr=%b",
                 phase, $time, res_valid, res_hit, res_error, apb_ready, apb_slverr);
    end
  endtask

  initial begin
    if (!$value$plusargs("order=%d", order)) order = 0;
    #(RESET_PS);
    @(negedge pclk);
    if (order != 2) rst_n = 1'b1;
    if (order != 1) presetn = 1'b1;
    if (order != 0) begin
      #200000;
      rst_n = 1'b1;
      presetn = 1'b1;
    end
    repeat (2000) begin
      @(posedge clk);
      #100;
      check("after reset");
    end

    // STATUS read
    @(negedge pclk);
    apb_sel = 1'b1;
    apb_addr = 12'h004;
    @(negedge pclk);
    apb_enable = 1'b1;
    @(posedge pclk);
    while (apb_ready !== 1'b1 && waits < 16) begin
      waits++;
      @(posedge pclk);
    end
    status = apb_rdata;
    @(negedge pclk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    $display("STATUS order=%0d value=%b waits=%0d", order, status, waits);
    $display("RESULT checks=%0d unknown=%0d", checks, unknown);
    $finish;
  end
endmodule
"""


def design_files(rtl):
    if rtl is None and os.path.exists("design.json"):
        files = json.load(open("design.json"))["files"]
        return [path for path in files if path.startswith("rtl/")]
    return sorted(glob.glob(os.path.join(rtl or "rtl", "*.sv")))


# Icarus cannot elaborate the lookup's generate loops over packed arrays, so
# Yosys reads the RTL and writes it back as plain Verilog after process
# conversion only. Registers stay clocked processes with their reset branch,
# and no logic is optimized, so X propagates as in the source.
#
# The frontend gives every branch that an earlier condition already decides
# a constant X. Under an X condition that X would spread where the hardware
# holds a known value (a register cleared by either of two conditions reads
# X when one of them is X), so those mux inputs are removed, and each
# if-else chain is left as a chain of two-input muxes.
def translate(files, work):
    kit = os.path.join(cell_models.FLOW_HOME, "platforms", "asap7", "lib", "NLDM")
    script = os.path.join(work, "translate.ys")
    output = os.path.join(work, "rtl.v")
    with open(script, "w") as file:
        for name in ("fakeram7_64x256", "fakeram7_2048x39", "fakeram7_256x34",
                     "asap7sc7p5t_SEQ_RVT_SS_nldm_220123"):
            file.write(f"read_liberty -lib {kit}/{name}.lib\n")
        file.write(f"read_slang --top salvia_pcl {' '.join(files)}\n")
        file.write("hierarchy -top salvia_pcl\nproc\nopt_expr -mux_undef -keepdc\nopt_clean\n")
        file.write(f"write_verilog -noattr {output}\n")
    run = subprocess.run(["yosys", "-q", "-s", script], capture_output=True, text=True, timeout=600,
                         env=dict(os.environ, TMPDIR="/tmp"))
    if run.returncode != 0:
        print(run.stdout + run.stderr)
        print("reset_x_sim: FAIL (Yosys could not read the RTL)")
        sys.exit(2)
    return output


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", help="folder of the RTL to simulate (default: the project's)")
    parser.add_argument("--work", default="build/reset_sim")
    parser.add_argument("--reset-ns", type=int, default=120)
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    library = os.path.join(arguments.work, "cells.v")
    testbench = os.path.join(arguments.work, "reset_x_tb.sv")
    cell_models.write_library(library)
    with open(testbench, "w") as file:
        file.write(TESTBENCH.replace("RESET_PS", str(arguments.reset_ns * 1000)))

    sources = ["tb/salvia_pcl_fault_pkg.sv"] + sorted(glob.glob("tb/fakeram7_*.sv"))
    sources += [translate(design_files(arguments.rtl), arguments.work), library, testbench]
    binary = os.path.join(arguments.work, "reset_x_tb.vvp")
    compile_run = subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "reset_x_tb"] + sources,
                                 capture_output=True, text=True, timeout=600)
    if compile_run.returncode != 0:
        print(compile_run.stdout + compile_run.stderr)
        print("reset_x_sim: FAIL (the simulation did not compile)")
        sys.exit(2)

    failures = []
    for order, name in ORDERS.items():
        run = subprocess.run(["vvp", "-n", binary, f"+order={order}"], capture_output=True, text=True,
                             timeout=1200)
        print(f"--- resets released {name}")
        print(run.stdout[-3000:])

        result = [line for line in run.stdout.splitlines() if line.startswith("RESULT")]
        status = [line for line in run.stdout.splitlines() if line.startswith("STATUS")]
        if run.returncode != 0 or not result or not status:
            print(f"reset_x_sim: FAIL (the simulation with the resets released {name} did not finish)")
            sys.exit(2)
        fields = dict(item.split("=") for item in result[-1].split()[1:])
        read = dict(item.split("=") for item in status[-1].split()[1:])
        value = read["value"]
        if int(fields["checks"]) == 0 or int(fields["unknown"]) != 0:
            failures.append(f"released {name}, {fields['unknown']} of {fields['checks']} samples had an "
                            f"unknown control output: {', '.join(CONTROL_OUTPUTS)}")
        if int(read["waits"]) >= 16:
            failures.append(f"released {name}, the STATUS read got no apb_ready in 16 pclk cycles")
        elif value != "0" * 32:
            failures.append(f"released {name}, STATUS read {value}, expected all 0 and known")

    if failures:
        for failure in failures:
            print(f"reset_x_sim: FAIL ({failure})")
        sys.exit(1)
    print(f"reset_x_sim: pass (resets released {', '.join(ORDERS.values())}; 2,000 samples each of "
          f"{', '.join(CONTROL_OUTPUTS)}, none unknown; STATUS 0 in each)")

main()
