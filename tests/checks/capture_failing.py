# =============================================================================
# capture_failing.py
# The scan capture simulation must fail on a broken input
# =============================================================================

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPTS = os.path.join(HERE, "..", "..", "scripts")
sys.path.insert(0, SCRIPTS)
import scan_capture_sim

# Case, exit code and the lines the simulation must print.
CASES = [
    ("missing_netlist", 2, ["scan_capture_sim: FAIL (no file"]),
    ("unmapped_flop", 2, ["scan_capture_sim: FAIL (1 netlist flops map to no RTL register)"]),
    ("reversed_chain", 1, ["scan_capture_sim: FAIL (", "load mismatches"]),
    ("forced_bypass", 1, ["scan_capture_sim: FAIL (", "captured flop mismatches"]),
]


def reversed_chain(chains_path, target, chain_index=5):
    """Chain map with the flop names of one chain in reverse order."""
    lines = open(chains_path).read().splitlines()
    current = None
    rows = []
    for number, line in enumerate(lines):
        fields = line.split()
        if fields and fields[0] == "chain":
            current = int(fields[1])
        elif current == chain_index and len(fields) == 4 and fields[0].isdigit():
            rows.append(number)
    names = [lines[number].split()[1] for number in rows]
    for number, name in zip(rows, reversed(names)):
        fields = lines[number].split()
        fields[1] = name
        lines[number] = " ".join(fields)
    with open(target, "w") as file:
        file.write("\n".join(lines) + "\n")
    return f"chain {chain_index}, {len(rows)} flops, reversed"


def unmapped_flop(netlist, chains_path, netlist_target, chains_target):
    """One flop renamed in both files to a name the RTL does not hold."""
    text = open(netlist).read()
    old = "u_control.u_access.start_q"
    new = "u_control.u_access.no_such_register_q"
    count = text.count(f"\\{old}$")
    if count != 1:
        raise SystemExit(f"capture_failing: {old} appears {count} times in {netlist}")
    with open(netlist_target, "w") as file:
        file.write(text.replace(f"\\{old}$", f"\\{new}$"))
    with open(chains_target, "w") as file:
        file.write(open(chains_path).read().replace(f"{old}$", f"{new}$"))
    return f"{old} renamed {new}"


def forced_bypass(netlist, target, macro="u_lookup.gen_bank[0].u_bank.u_ram.u_macro", bit=200):
    """The read-data mux of one high bit of a bank takes write data straight
    from wd_in (the address and enables reach only the low bits). The mux's
    wd_in input is tied to 0, which forces that bypass bit."""
    instances = scan_capture_sim.read_netlist(netlist)
    _, pins = instances[macro]
    wd_net = pins["wd_in"][len(pins["wd_in"]) - 1 - bit]
    rd_net = pins["rd_out"][len(pins["rd_out"]) - 1 - bit]
    _, loads = scan_capture_sim.structure(instances)
    # The mux takes rd_out directly or through one gate (the AND with
    # test_mode low).
    near = {rd_net}
    for name, _ in loads.get(rd_net, []):
        near.update(net for pin, nets in instances[name][1].items()
                    if pin in scan_capture_sim.OUTPUT_PINS for net in nets)
    muxes = [(name, pin) for name, pin in loads.get(wd_net, [])
             if name != macro and near & {net for nets in instances[name][1].values() for net in nets}]
    if len(muxes) != 1:
        raise SystemExit(f"capture_failing: {len(muxes)} cells load both {wd_net} and {rd_net}")
    name, pin = muxes[0]
    text = open(netlist).read()
    start = text.index(f"\\{name} (") if f"\\{name} (" in text else text.index(f" {name} (")
    end = text.index(";", start)
    statement = text[start:end]
    escaped = re.escape(wd_net) + (r"\s*" if wd_net.startswith("\\") else r"")
    edited, count = re.subn(r"\." + pin + r"\(\s*" + escaped + r"\s*\)", f".{pin}(1'b0)", statement)
    if count != 1:
        raise SystemExit(f"capture_failing: could not tie pin {pin} of {name}")
    with open(target, "w") as file:
        file.write(text[:start] + edited + text[end:])
    return f"{macro} bypass bit {bit}: pin {pin} of {name} tied to 0 (was {wd_net})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/flow/final/salvia_pcl.v")
    parser.add_argument("--chains", default="build/flow/scan_chains.txt")
    parser.add_argument("--work", default="build/capture_sim_failing")
    parser.add_argument("--only", nargs="*", choices=[case for case, _, _ in CASES],
                        default=[case for case, _, _ in CASES])
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    synth_log = os.path.join(os.path.dirname(arguments.chains), "logs", "1_synth.log")

    passed = failed = 0
    for case, code, lines in CASES:
        if case not in arguments.only:
            continue
        folder = os.path.join(arguments.work, case)
        os.makedirs(folder, exist_ok=True)
        netlist, chains, note = arguments.netlist, arguments.chains, ""
        if case == "missing_netlist":
            netlist = os.path.join(folder, "missing.v")
        elif case == "reversed_chain":
            chains = os.path.join(folder, "scan_chains.txt")
            note = reversed_chain(arguments.chains, chains)
        elif case == "unmapped_flop":
            netlist = os.path.join(folder, "salvia_pcl.v")
            chains = os.path.join(folder, "scan_chains.txt")
            note = unmapped_flop(arguments.netlist, arguments.chains, netlist, chains)
        elif case == "forced_bypass":
            netlist = os.path.join(folder, "salvia_pcl.v")
            note = forced_bypass(arguments.netlist, netlist)
        command = [sys.executable, os.path.join(SCRIPTS, "scan_capture_sim.py"), "--netlist", netlist,
                   "--chains", chains, "--synth-log", synth_log, "--work", os.path.join(folder, "sim"),
                   "--quick", "--random-loads", "1"]
        log = os.path.join(folder, "capture.log")
        with open(log, "w") as file:
            result = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, timeout=3600)
        output = open(log).read()
        missing = [line for line in lines if line not in output]
        final = [line for line in output.splitlines() if line.startswith("scan_capture_sim: FAIL")]
        if result.returncode == code and not missing:
            print(f"pass  scan_capture_sim on {case}{' (' + note + ')' if note else ''}: exit {result.returncode}, "
                  f"printed {final[-1] if final else ''}")
            passed += 1
        else:
            print(f"FAIL  scan_capture_sim on {case}: exit {result.returncode} (wanted {code}), "
                  f"missing {missing}; see {log}")
            failed += 1
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


main()
