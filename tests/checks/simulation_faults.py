# =============================================================================
# simulation_faults.py
# The scan and reset simulations must fail on broken inputs
# =============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys

HERE    = os.path.dirname(os.path.abspath(__file__))
SCRIPTS = os.path.join(HERE, "..", "..", "scripts")


def run(command, log):
    with open(log, "w") as file:
        result = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, timeout=3600)
    with open(log) as file:
        return result.returncode, file.read()


# -----------------------------------------------------------------------------
# Planted faults
# -----------------------------------------------------------------------------

# Two flops of chain 0 trade places in a copy of the chain list, as if the
# list had been written in another order than the netlist was stitched.
def swapped_flop(chains, work):
    lines = open(chains).read().splitlines()
    flops = [index for index, line in enumerate(lines)
             if re.match(r"^\d+ ", line) and index > lines.index(next(l for l in lines if l.startswith("chain 0 ")))]
    first, second = flops[3], flops[10]
    name = lambda line: line.split()[1]
    swapped = list(lines)
    swapped[first] = lines[first].replace(name(lines[first]), name(lines[second]))
    swapped[second] = lines[second].replace(name(lines[second]), name(lines[first]))
    path = os.path.join(work, "swapped_flop_chains.txt")
    with open(path, "w") as file:
        file.write("\n".join(swapped) + "\n")
    return path


# A copy of the RTL in which the APB ready register keeps its value through
# reset instead of clearing.
def unreset_register(work):
    folder = os.path.join(work, "unreset_rtl")
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree("rtl", folder)
    path = os.path.join(folder, "salvia_pcl_apb.sv")
    text = open(path).read()
    planted = re.sub(r"ready_q(\s*)<= 1'b0;", r"ready_q\1<= ready_q;", text, count=1)
    if planted == text:
        raise SystemExit("simulation_faults: the ready register's reset was not found")
    open(path, "w").write(planted)
    return folder


# A copy of the RTL in which the core reset no longer clears the record of
# an initialization completed under the APB reset, so the two resets at
# power-up leave tables_valid as the registers started.
def kept_tables_valid(work):
    folder = os.path.join(work, "kept_tables_valid_rtl")
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree("rtl", folder)
    path = os.path.join(folder, "salvia_pcl_access.sv")
    text = open(path).read()
    planted = text.replace("if (core_reset | ~apb_reset) begin\n      initialized_in_apb_reset_q",
                           "if (~apb_reset) begin\n      initialized_in_apb_reset_q", 1)
    if planted == text:
        raise SystemExit("simulation_faults: the clear of initialized_in_apb_reset_q was not found")
    open(path, "w").write(planted)
    return folder


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/flow/final/salvia_pcl.v")
    parser.add_argument("--chains", default="build/flow/scan_chains.txt")
    parser.add_argument("--work", default="build/checks/simulation")
    parser.add_argument("--only", nargs="*", choices=["scan", "reset"], default=["scan", "reset"])
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    cases = []
    if "scan" in arguments.only:
        cases.append(("scan_shift_sim on swapped_flop",
                      [sys.executable, os.path.join(SCRIPTS, "scan_shift_sim.py"),
                       "--netlist", arguments.netlist,
                       "--chains", swapped_flop(arguments.chains, arguments.work),
                       "--work", os.path.join(arguments.work, "scan")],
                      1, "scan_shift_sim: FAIL"))
    if "reset" in arguments.only:
        cases.append(("reset_x_sim on unreset_register",
                      [sys.executable, os.path.join(SCRIPTS, "reset_x_sim.py"),
                       "--rtl", unreset_register(arguments.work),
                       "--work", os.path.join(arguments.work, "reset")],
                      1, "unknown control output"))
        cases.append(("reset_x_sim on kept_tables_valid",
                      [sys.executable, os.path.join(SCRIPTS, "reset_x_sim.py"),
                       "--rtl", kept_tables_valid(arguments.work),
                       "--work", os.path.join(arguments.work, "reset_kept")],
                      1, "STATUS read 000000000000000000000000000000x0"))

    passed = 0
    failed = 0
    for name, command, code, line in cases:
        log = os.path.join(arguments.work, name.replace(" ", "_") + ".log")
        returned, output = run(command, log)
        if returned == code and line in output:
            print(f"pass  {name}: exit {returned}, printed '{line}'")
            passed += 1
        else:
            print(f"FAIL  {name}: exit {returned} (wanted {code}) or '{line}' missing; see {log}")
            failed += 1

    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


main()
