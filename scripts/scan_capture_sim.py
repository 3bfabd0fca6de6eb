# =============================================================================
# scan_capture_sim.py
# Scan capture of the final netlist against the RTL in test mode
# =============================================================================

import argparse
import glob
import json
import os
import random
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models

PERIOD_PS    = 10000
OUTPUT_PINS  = {"Y", "QN", "GCLK", "rd_out"}
MACRO_INPUTS = ("addr_in", "we_in", "wd_in", "ce_in")
PROGRAM      = "scan_capture_sim"
SPARE_PREFIX = "spare_"
WORDS        = 8

# Table number of each table macro's wrapper (rtl/salvia_pcl_lookup.sv,
# TABLE_*), for the slot bases.
SLOT_TABLES = {
    "u_port_source.u_first_ram": 0, "u_port_destination.u_first_ram": 1,
    "u_port_source.u_second_ram": 2, "u_port_destination.u_second_ram": 3,
    "u_stage_one.u_first_ram": 4, "u_stage_one.u_extension_ram": 5,
}


def fail(message, code=1):
    print(f"{PROGRAM}: FAIL ({message})")
    sys.exit(code)


# -----------------------------------------------------------------------------
# Chain list
# -----------------------------------------------------------------------------

def read_chains(path):
    chains = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}", 2)
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or line.startswith("#"):
            continue
        if fields[0] == "chain" and len(fields) == 6:
            chains.append({"index": int(fields[1]), "scan_in": fields[2], "scan_out": fields[3],
                           "length": int(fields[4]), "inversions": int(fields[5]), "flops": []})
        elif len(fields) == 4 and chains and fields[0].isdigit():
            if int(fields[0]) != len(chains[-1]["flops"]):
                fail(f"{path} line {number}: position {fields[0]} out of order", 2)
            chains[-1]["flops"].append({"name": fields[1], "inversions": int(fields[3])})
        else:
            fail(f"{path} line {number} is not a chain or flop line", 2)
    if not chains:
        fail(f"{path} lists no chain", 2)
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            fail(f"chain {chain['index']} lists {len(chain['flops'])} flops for a length of {chain['length']}", 2)
    if sorted(chain["index"] for chain in chains) != list(range(len(chains))):
        fail("chain indices are not 0 to N-1", 2)
    chains.sort(key=lambda chain: chain["index"])
    return chains


# -----------------------------------------------------------------------------
# Netlist structure
# -----------------------------------------------------------------------------

def split_nets(text):
    """Nets of one pin connection, most significant first."""
    text = text.strip()
    if text.startswith("{"):
        text = text[1:text.rindex("}")]
    nets = []
    for item in re.findall(r"\\\S+|[^,\s]+", text):
        nets.append(item.strip())
    return nets


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}", 2)
    start = text.find("module salvia_pcl")
    if start < 0:
        fail(f"{path} has no module salvia_pcl", 2)
    body = text[start:text.find("endmodule", start)]
    instances = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
    for chunk in body.split(";")[1:]:
        match = statement.match(chunk)
        if not match or match.group(1) in ("input", "output", "wire", "assign"):
            if re.match(r"^\s*assign\b", chunk):
                fail(f"{path} has an assign statement, which this reader does not follow", 2)
            continue
        cell, name, pins_text = match.groups()
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", pins_text):
            pins[pin] = split_nets(nets)
        instances[name] = (cell, pins)
    return instances


def structure(instances):
    """Drivers and loads of every net."""
    driver = {}
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin in OUTPUT_PINS:
                    driver[net] = (name, pin)
                else:
                    loads.setdefault(net, []).append((name, pin))
    return driver, loads


def is_flop(cell):
    return cell.startswith("SDFH") or cell.startswith("DFFH")


def fan_in_flops(instances, driver, nets):
    """Flops whose QN reaches the nets through combinational cells."""
    flops, seen, stack = set(), set(), list(nets)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in driver:
            continue
        name, pin = driver[net]
        cell, pins = instances[name]
        if is_flop(cell):
            flops.add(name)
        elif cell.startswith("fakeram") or cell.startswith("ICG"):
            continue
        else:
            for other, inputs in pins.items():
                if other not in OUTPUT_PINS:
                    stack.extend(inputs)
    return flops


def fan_out_flops(instances, loads, nets):
    """Flops whose D pin the nets reach through combinational cells, and the
    clock gates whose enable they reach."""
    flops, gates, seen, stack = set(), set(), set(), list(nets)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            cell, pins = instances[name]
            if is_flop(cell):
                if pin == "D":
                    flops.add(name)
            elif cell.startswith("ICG"):
                gates.add(name)
            elif cell.startswith("fakeram"):
                continue
            else:
                for other, outputs in pins.items():
                    if other in OUTPUT_PINS:
                        stack.extend(outputs)
    return flops, gates


# -----------------------------------------------------------------------------
# RTL registers and the map from netlist flops
# -----------------------------------------------------------------------------

STUBS = """
(* blackbox *) module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK); endmodule
(* blackbox *) module fakeram7_2048x39 (output [38:0] rd_out, input [10:0] addr_in, input we_in,
  input [38:0] wd_in, input clk, input ce_in); endmodule
(* blackbox *) module fakeram7_256x34 (output [33:0] rd_out, input [7:0] addr_in, input we_in,
  input [33:0] wd_in, input clk, input ce_in); endmodule
(* blackbox *) module fakeram7_64x256 (output [255:0] rd_out, input [5:0] addr_in, input we_in,
  input [255:0] wd_in, input clk, input ce_in); endmodule
"""


def run_yosys(work, rtl_files):
    """Three views of the RTL: registers as written (after proc and flatten),
    their alias names (after opt_clean, as synthesis names them) and the
    constants that synthesis's coarse and fine passes find (same passes as
    flow/synth.tcl up to the cell mapping)."""
    stubs = os.path.join(work, "rtl_stubs.v")
    with open(stubs, "w") as file:
        file.write(STUBS)
    script = os.path.join(work, "rtl_registers.ys")
    files = " ".join(os.path.abspath(path) for path in rtl_files)
    with open(script, "w") as file:
        file.write(f"read_slang -D SYNTHESIS --ignore-assertions --top salvia_pcl {os.path.abspath(stubs)} {files}\n"
                   "setattr -unset init\nhierarchy -check -top salvia_pcl\nproc\nflatten\n"
                   f"write_json {os.path.abspath(work)}/rtl_written.json\n"
                   "opt_expr\nopt_clean\n"
                   f"write_json {os.path.abspath(work)}/rtl_aliases.json\n"
                   "setattr -set keep 1 t:*dff*\n"
                   "synth -top salvia_pcl -run coarse:fine\nsynth -top salvia_pcl -run fine: -noabc\n"
                   f"write_json {os.path.abspath(work)}/rtl_constants.json\n")
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(work, "rtl_registers.log"), script],
                            capture_output=True, text=True, timeout=900)
    if result.returncode != 0:
        print((result.stdout + result.stderr)[-3000:])
        fail("yosys could not read the RTL", 2)
    views = []
    for name in ("rtl_written.json", "rtl_aliases.json", "rtl_constants.json"):
        views.append(json.load(open(os.path.join(work, name)))["modules"]["salvia_pcl"])
    return views


def bit_names(module):
    names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        offset, upto, bits = net.get("offset", 0), net.get("upto", 0), net["bits"]
        for position, bit in enumerate(bits):
            index = offset + position if not upto else offset + len(bits) - 1 - position
            names.setdefault(bit if isinstance(bit, int) else (name, index), []).append(
                (name, index, len(bits), offset, bit))
    return names


def label(name, index, width, offset):
    return name if width == 1 and offset == 0 else f"{name}[{index}]"


def read_fsm_recoding(log_path):
    """FSM state registers that synthesis re-encoded, from its log."""
    try:
        text = open(log_path).read()
    except OSError as error:
        fail(f"cannot read the synthesis log {log_path} for the FSM encodings: {error}", 2)
    machines = {}
    for match in re.finditer(r"Recoding FSM `\$fsm\$\\(\S+?)\$\d+' .*?\n((?:  .*\n)+)", text):
        register = match.group(1)
        codes = re.findall(r"^\s+([01]+) -> ([-01]+)$", match.group(2), re.M)
        if not codes:
            continue
        machines[register] = [(int(old, 2), len(old), new) for old, new in codes]
    return machines


def map_registers(views, flop_names, fsm):
    """Maps every netlist flop to RTL register bits. Returns the kinds of map,
    the RTL register list and the counts, and fails on any flop or RTL register
    bit left over."""
    written, aliases, constants = views
    written_names = bit_names(written)
    variables = set()
    for cell in written["cells"].values():
        if "Q" in cell["connections"]:
            for bit in cell["connections"]["Q"]:
                found = written_names.get(bit, [])
                if len(found) != 1:
                    fail(f"RTL register bit {bit} has {len(found)} names before opt_clean", 2)
                variables.add(found[0][:4])
    alias_names = bit_names(aliases)
    label_to_variable = {}
    register_bits = []
    for cell in aliases["cells"].values():
        if "Q" not in cell["connections"]:
            continue
        for bit in cell["connections"]["Q"]:
            candidates = [entry[:4] for entry in alias_names.get(bit, []) if entry[:4] in variables]
            if len(candidates) != 1:
                fail(f"RTL register bit {bit} maps to {len(candidates)} written registers", 2)
            register_bits.append(candidates[0])
            for entry in alias_names.get(bit, []):
                label_to_variable.setdefault(label(*entry[:4]), candidates[0])
    memories = {}
    for name, memory in aliases.get("memories", {}).items():
        memories[name] = memory
        for word in range(memory["start_offset"], memory["start_offset"] + memory["size"]):
            for index in range(memory["width"]):
                register_bits.append((f"{name}[{word}]", index, memory["width"], -1))
                label_to_variable[f"{name}[{word}][{index}]"] = (f"{name}[{word}]", index, memory["width"], -1)

    constant_names = bit_names(constants)
    constant_of = {}
    for key, entries in constant_names.items():
        for name, index, width, offset, bit in entries:
            if bit in ("0", "1"):
                constant_of[(name, index)] = int(bit)

    direct = {}
    fsm_flops = {}
    unmapped = []
    for flop in flop_names:
        base = re.sub(r"\$.*$", "", flop)
        match = re.match(r"^(.*)\[(\d+)\]$", base)
        if match and match.group(1) in fsm:
            fsm_flops.setdefault(match.group(1), {})[int(match.group(2))] = flop
            continue
        if base in label_to_variable:
            direct[flop] = label_to_variable[base]
            continue
        unmapped.append(flop)
    if unmapped:
        for flop in unmapped[:20]:
            print(f"unmapped netlist flop {flop}")
        fail(f"{len(unmapped)} netlist flops map to no RTL register", 2)

    machines = []
    for register, codes in fsm.items():
        variable = label_to_variable.get(f"{register}[0]")
        flops = fsm_flops.get(register, {})
        width = len(codes[0][2])
        if variable is None:
            fail(f"re-encoded FSM register {register} is not an RTL register", 2)
        if sorted(flops) != list(range(width)):
            fail(f"re-encoded FSM register {register} has netlist bits {sorted(flops)}, the log gives {width}", 2)
        rtl_bits = [label_to_variable.get(f"{register}[{index}]") for index in range(codes[0][1])]
        if None in rtl_bits:
            fail(f"re-encoded FSM register {register} is missing RTL bits", 2)
        table = []
        for old, _, new in codes:
            code = {width - 1 - position: int(character) for position, character in enumerate(new)
                    if character != "-"}
            if len(code) != 1 or list(code.values()) != [1]:
                fail(f"FSM {register} code {new} is not one-hot, which this script does not handle", 2)
            table.append((old, list(code)[0]))
        machines.append({"register": register, "rtl_bits": rtl_bits, "flops": [flops[i] for i in range(width)],
                         "codes": table})

    covered = set(direct.values())
    for machine in machines:
        covered.update(machine["rtl_bits"])
    merged = len(direct) - len(set(direct.values()))
    removed = {}
    for bit in register_bits:
        if bit in covered:
            continue
        value = constant_of.get(bit[:2])
        if value is None:
            fail(f"RTL register {label(*bit)} has no netlist flop and no constant value in synthesis", 2)
        removed[bit] = value
    return direct, machines, removed, merged, register_bits


def verilog_name(name):
    return ".".join(part if re.match(r"^\w+(\[\d+\])?$", part) else f"\\{part} " for part in name.split("."))


def register_groups(registers):
    """RTL registers by variable: its Verilog path, width, offset and the
    (bit index, load position) pairs. A variable is read and written whole,
    so packed arrays and structs need no knowledge of their dimensions."""
    groups = {}
    for number, (name, index, width, offset) in enumerate(registers):
        group = groups.setdefault(name, {"path": verilog_name(name), "width": width,
                                         "offset": max(offset, 0), "bits": []})
        group["bits"].append((index - max(offset, 0), number))
    return groups


# -----------------------------------------------------------------------------
# Patterns
# -----------------------------------------------------------------------------

class Patterns:
    """Every pattern is a list of logical flop values (the RTL register value,
    the complement of the netlist flop's QN), in global flop order."""

    def __init__(self, flops, machines, seed):
        self.flops = flops
        self.index = {name: number for number, name in enumerate(flops)}
        self.machines = machines
        self.random = random.Random(seed)
        self.fsm_flop = {}
        for machine in machines:
            for position, flop in enumerate(machine["flops"]):
                self.fsm_flop[self.index[flop]] = machine

    def legal(self, values):
        """Re-encoded FSM registers hold one valid one-hot code."""
        for machine in self.machines:
            chosen = self.random.choice(machine["codes"])[1]
            for position, flop in enumerate(machine["flops"]):
                values[self.index[flop]] = int(position == chosen)
        return values

    def random_load(self):
        return self.legal([self.random.randint(0, 1) for _ in self.flops])

    def flip(self, values, number):
        values = list(values)
        machine = self.fsm_flop.get(number)
        if machine is None:
            values[number] ^= 1
            return values
        positions = [self.index[flop] for flop in machine["flops"]]
        current = [position for position in positions if values[position]][0]
        target = number if number != current else [p for p in positions if p != current][0]
        for position in positions:
            values[position] = int(position == target)
        return values


# -----------------------------------------------------------------------------
# Testbenches
# -----------------------------------------------------------------------------

def top_ports(netlist_text):
    start = netlist_text.find("module salvia_pcl")
    body = netlist_text[start:netlist_text.find("endmodule", start)]
    return re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*(\w+)\s*;", body, re.M)


def header(lines, ports, name):
    fixed = {"test_mode": "1'b1", "scan_en": "1'b0", "rst_n": "1'b1", "presetn": "1'b1"}
    lines += ["`timescale 1ps/1ps", f"module {name};"]
    connections = []
    for direction, width, port in ports:
        lines.append(f"  {'reg' if direction == 'input' else 'wire'} {width} {port};")
        connections.append(f".{port}({port})")
    lines.append(f"  salvia_pcl dut ({', '.join(connections)});")
    init = [f"    {port} = {fixed.get(port, '0')};" for direction, _, port in ports if direction == "input"]
    return init


def write_netlist_bench(path, ports, chains, flops, shift_loads, direct_loads, longest):
    """Scan loads through scan_in, capture, unload through scan_out, then the
    loads written straight into the flops."""
    count = len(flops)
    chain_count = len(chains)
    lines = []
    init = header(lines, ports, "capture_netlist_tb")
    lines += [f"  reg [{chain_count - 1}:0] stimulus [0:{max(1, len(shift_loads) * longest + longest) - 1}];",
              f"  reg [{count - 1}:0] loads [0:{max(1, len(direct_loads)) - 1}];",
              f"  reg [{count - 1}:0] state;", f"  reg [{count - 1}:0] snap;",
              "  integer cycle, load, dump;", ""]
    lines += ["  task deposit;", "    begin"]
    lines += [f"      dut.\\{flop} .QN = ~state[{number}];" for number, flop in enumerate(flops)]
    lines += ["    end", "  endtask", "", "  task peek;", "    begin"]
    lines += [f"      snap[{number}] = ~dut.\\{flop} .QN;" for number, flop in enumerate(flops)]
    lines += ["    end", "  endtask", ""]
    lines += ["  task shift;", "    begin",
              "      scan_in = stimulus[cycle];", "      #4000;",
              '      $fdisplay(dump, "out %0d %b", cycle, scan_out);',
              "      clk = 1'b1;", f"      #{PERIOD_PS // 2};", "      clk = 1'b0;", "      #1000;",
              "      cycle = cycle + 1;", "    end", "  endtask", ""]
    lines += ["  task capture;", "    begin",
              "      scan_en = 1'b0;", f"      #{PERIOD_PS};", "      clk = 1'b1;", f"      #{PERIOD_PS // 2};",
              "      clk = 1'b0;", "      #1000;", "    end", "  endtask", ""]
    lines += ["  initial begin", '    $readmemb("stimulus.txt", stimulus);', '    $readmemb("direct.txt", loads);',
              '    dump = $fopen("netlist_observed.txt");', "    cycle = 0;"]
    lines += init
    lines += ["    scan_en = 1'b1;", "    #1000;"]
    lines += [f"    for (load = 0; load < {len(shift_loads)}; load = load + 1) begin",
              f"      repeat ({longest}) shift;",
              "      peek;", '      $fdisplay(dump, "loaded %0d %b", load, snap);',
              "      capture;",
              "      peek;", '      $fdisplay(dump, "captured %0d %b", load, snap);',
              "      scan_en = 1'b1;", f"      #{PERIOD_PS - 1000};",
              "    end",
              f"    repeat ({longest}) shift;",
              "    scan_en = 1'b0;", f"    #{PERIOD_PS};",
              f"    for (load = 0; load < {len(direct_loads)}; load = load + 1) begin",
              "      state = loads[load];", "      deposit;", f"      #{PERIOD_PS // 2};",
              "      clk = 1'b1;", f"      #{PERIOD_PS // 2};", "      clk = 1'b0;", "      #1000;",
              "      peek;", '      $fdisplay(dump, "direct %0d %b", load, snap);',
              "    end",
              "    $fclose(dump);", "    $finish;", "  end", "endmodule"]
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def write_rtl_bench(path, ports, registers, load_count, wrappers):
    """Every load written into the RTL registers, one clk edge in test mode
    with scan_en low, and every register read back. With +probe the bench
    prints each SRAM wrapper's bypass data before the edge instead."""
    count = len(registers)
    lines = []
    init = header(lines, ports, "capture_rtl_tb")
    lines += [f"  reg [{count - 1}:0] loads [0:{load_count - 1}];",
              f"  reg [{count - 1}:0] state;", f"  reg [{count - 1}:0] snap;",
              "  integer load, dump, count;", "  string source, target;", ""]
    lines += ["  reg [4095:0] whole;", ""]
    groups = register_groups(registers)
    lines += ["  task deposit;", "    begin"]
    for group in groups.values():
        if group["width"] > 4096:
            fail(f"RTL register {group['path']} is wider than the bench's 4096 bits", 2)
        lines.append(f"      whole = dut.{group['path']};")
        lines += [f"      whole[{index}] = state[{number}];" for index, number in group["bits"]]
        lines.append(f"      dut.{group['path']} = whole[{group['width'] - 1}:0];")
    lines += ["    end", "  endtask", "", "  task peek;", "    begin"]
    for group in groups.values():
        lines.append(f"      whole = dut.{group['path']};")
        lines += [f"      snap[{number}] = whole[{index}];" for index, number in group["bits"]]
    lines += ["    end", "  endtask", ""]
    lines += ["  task probe;", "    begin"]
    for number, wrapper in enumerate(wrappers):
        lines.append(f'      $fdisplay(dump, "bypass %0d {number} %b", load, dut.{verilog_name(wrapper)}.bypass_data);')
    lines += ["    end", "  endtask", ""]
    lines += ["  initial begin",
              '    if (!$value$plusargs("loads=%s", source) || !$value$plusargs("out=%s", target) ||',
              '        !$value$plusargs("count=%d", count)) begin',
              '      $display("ERROR: +loads, +out and +count are needed");', "      $finish;", "    end",
              "    $readmemb(source, loads);", "    dump = $fopen(target);"]
    lines += init
    lines += ["    #1000;",
              "    for (load = 0; load < count; load = load + 1) begin",
              "      state = loads[load];", "      deposit;", f"      #{PERIOD_PS // 2};",
              '      if ($test$plusargs("probe")) probe;',
              "      clk = 1'b1;", f"      #{PERIOD_PS // 2};", "      clk = 1'b0;", "      #1000;",
              "      peek;", '      $fdisplay(dump, "rtl %0d %b", load, snap);',
              "    end", "    $fclose(dump);", "    $finish;", "  end", "endmodule"]
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def to_bits(values):
    """Verilog binary string, most significant (last) first."""
    return "".join("1" if value else "0" for value in reversed(values))


def from_bits(text, count):
    if len(text) != count:
        return None
    return [None if character not in "01" else int(character) for character in reversed(text)]


# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------

def compile_bench(sources, top, binary, timeout):
    return subprocess.Popen(["iverilog", "-g2012", "-o", binary, "-s", top] + sources,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)


def finish(process, what, timeout):
    try:
        output, _ = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        process.kill()
        fail(f"{what} timed out after {timeout} s", 2)
    if process.returncode != 0:
        print(output[-4000:])
        fail(f"{what} failed", 2)
    return output


def main():
    started = time.time()
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/flow/final/salvia_pcl.v")
    parser.add_argument("--chains", default="build/flow/scan_chains.txt")
    parser.add_argument("--synth-log", default=None,
                        help="synthesis log with the FSM re-encodings (default: logs/1_synth.log beside the chains)")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--work", default="build/capture_sim")
    parser.add_argument("--seed", type=int, default=11)
    parser.add_argument("--random-loads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each simulation")
    parser.add_argument("--quick", action="store_true",
                        help="bases only, without the per-bit flips (for the failing-input checks)")
    arguments = parser.parse_args()

    for path in (arguments.netlist, arguments.chains, arguments.design):
        if not os.path.exists(path):
            fail(f"no file {path}", 2)
    synth_log = arguments.synth_log or os.path.join(os.path.dirname(arguments.chains), "logs", "1_synth.log")
    os.makedirs(arguments.work, exist_ok=True)
    design = json.load(open(arguments.design))
    rtl_files = design["files"]
    bench_models = ["tb/salvia_pcl_fault_pkg.sv"] + sorted(glob.glob("tb/fakeram7_*.sv"))
    for path in rtl_files + bench_models:
        if not os.path.exists(path):
            fail(f"no file {path}", 2)

    # Chains and netlist
    chains = read_chains(arguments.chains)
    flops = [flop["name"] for chain in chains for flop in chain["flops"]]
    if len(set(flops)) != len(flops):
        fail("a flop is listed twice in the chain map", 2)
    instances = read_netlist(arguments.netlist)
    # Spare flops stand off the chains with their inputs tied, which the scan
    # check judges; they have no RTL register to compare with.
    spares = {name for name, (cell, _) in instances.items() if is_flop(cell) and name.startswith(SPARE_PREFIX)}
    netlist_flops = {name for name, (cell, _) in instances.items() if is_flop(cell)} - spares
    missing = [flop for flop in flops if flop not in netlist_flops]
    if missing:
        fail(f"{len(missing)} chain flops are not in the netlist, first {missing[0]}", 2)
    if netlist_flops - set(flops):
        fail(f"{len(netlist_flops - set(flops))} netlist flops are on no chain", 2)
    print(f"{PROGRAM}: {len(flops)} chain flops, {len(spares)} {SPARE_PREFIX}* flops left out")
    macros = sorted(name for name, (cell, _) in instances.items() if cell.startswith("fakeram"))
    if len(macros) != 22:
        fail(f"the netlist holds {len(macros)} SRAM macros, 22 expected", 2)

    # Structural cones around each macro
    driver, loads = structure(instances)
    cones = {}
    for macro in macros:
        cell, pins = instances[macro]
        inputs = [net for pin in MACRO_INPUTS for net in pins.get(pin, [])]
        before = fan_in_flops(instances, driver, inputs)
        after, gates = fan_out_flops(instances, loads, pins.get("rd_out", []))
        if not before or not after:
            fail(f"macro {macro} has no input register ({len(before)}) or no read-data register ({len(after)})", 2)
        cones[macro] = {"cell": cell, "before": sorted(before), "after": sorted(after), "gates": sorted(gates)}

    # RTL registers and the map
    views = run_yosys(arguments.work, rtl_files)
    fsm = read_fsm_recoding(synth_log)
    direct, machines, removed, merged, register_bits = map_registers(views, flops, fsm)
    print(f"{PROGRAM}: {len(flops)} netlist flops map to RTL registers: {len(direct)} by name, "
          f"{sum(len(m['flops']) for m in machines)} in {len(machines)} re-encoded FSM registers "
          f"({', '.join(m['register'] for m in machines)}), {merged} merged; "
          f"{len(removed)} RTL register bits are constants removed by synthesis")
    registers = sorted(set(register_bits), key=lambda bit: (bit[0], bit[1]))
    register_index = {bit: number for number, bit in enumerate(registers)}
    flop_index = {name: number for number, name in enumerate(flops)}

    def rtl_load(values):
        state = [0] * len(registers)
        for flop, bit in direct.items():
            state[register_index[bit]] = values[flop_index[flop]]
        for machine in machines:
            hot = [position for position, flop in enumerate(machine["flops"]) if values[flop_index[flop]]]
            old = [code for code, position in machine["codes"] if [position] == hot][0]
            for index, bit in enumerate(machine["rtl_bits"]):
                state[register_index[bit]] = (old >> index) & 1
        for bit, value in removed.items():
            state[register_index[bit]] = value
        return state

    def rtl_expect(snap):
        """Expected flop values from an RTL read-back; None where X."""
        expected = [None] * len(flops)
        for flop, bit in direct.items():
            expected[flop_index[flop]] = snap[register_index[bit]]
        for machine in machines:
            values = [snap[register_index[bit]] for bit in machine["rtl_bits"]]
            codes = dict(machine["codes"])
            old = None if None in values else sum(value << index for index, value in enumerate(values))
            for position, flop in enumerate(machine["flops"]):
                expected[flop_index[flop]] = None if old not in codes else int(codes[old] == position)
        problems = [f"{label(*bit)} left its constant {value}" for bit, value in removed.items()
                    if snap[register_index[bit]] != value]
        return expected, problems

    # Patterns. Bases: R0 and R1 random with every collar on the function
    # (R0) or on the BIST side (R1); B with every collar on the BIST side,
    # BIST address, write and enable 0, compare on and the expected value equal
    # to the background, so that each bypass word equals the expected one; F_m
    # for each macro m with the collars on the function, compare on, expected
    # 0, and the write buffer set so that macro m's bypass word is zero. In B
    # and F_m one flipped input bit makes the collar's fail flag rise. Each
    # base is followed by its flips: every macro input register for R0, R1
    # and B, macro m's input registers for F_m. The random loads, the bases
    # and R0, R1 with every macro input flipped go through the chains, the
    # flips are written into the flops directly.
    patterns = Patterns(flops, machines, arguments.seed)
    bare = {re.sub(r"\$.*$", "", flop): flop for flop in flops}
    collars = {}
    for macro in macros:
        wrapper = macro[:-len(".u_macro")] if macro.endswith(".u_macro") else None
        names = {kind: bare.get(f"{wrapper}.{kind}") for kind in
                 ("bist_select_q", "bist_enable_q", "bist_write_q", "bist_read_q", "bist_clear_q",
                  "bist_background_q", "compare_q", "expected_q", "fail_q")}
        names["bist_address_q"] = [flop for base, flop in bare.items()
                                   if re.match(re.escape(f"{wrapper}.bist_address_q") + r"\[\d+\]$", base)]
        if wrapper is None or None in names.values() or not names["bist_address_q"]:
            fail(f"macro {macro} has no complete collar among the flops", 2)
        collars[macro] = (wrapper, names)
    write_buffer = [bare.get(f"u_control.u_access.write_buffer_q[{bit}]") for bit in range(256)]
    if None in write_buffer:
        fail("the write buffer u_control.u_access.write_buffer_q[255:0] is not among the flops", 2)
    selects = [names["bist_select_q"] for _, names in collars.values()]

    def collar_state(values, select, bist_side):
        values = list(values)
        for _, names in collars.values():
            values[flop_index[names["bist_select_q"]]] = select
            for kind in ("compare_q",):
                values[flop_index[names[kind]]] = 1
            for kind in ("bist_clear_q", "fail_q"):
                values[flop_index[names[kind]]] = 0
            if bist_side:
                for kind in ("bist_enable_q", "bist_write_q"):
                    values[flop_index[names[kind]]] = 0
                for flop in names["bist_address_q"]:
                    values[flop_index[flop]] = 0
                values[flop_index[names["expected_q"]]] = values[flop_index[names["bist_background_q"]]]
            else:
                values[flop_index[names["expected_q"]]] = 0
        return values

    bases = {"R0": collar_state(patterns.random_load(), 0, False),
             "R1": collar_state(patterns.random_load(), 1, False),
             "B": collar_state(patterns.random_load(), 1, True)}
    functional = collar_state(patterns.random_load(), 0, False)
    # Every slot flag of the functional base is 0, because a table in front
    # of a valid slot takes the slot's address, and the flips of its lookup
    # address registers would then reach nothing. S_m adds the slot.
    slot_flags = [flop for base, flop in bare.items() if re.match(r"^u_lookup\.slot_valid_\d+$", base)]
    if not slot_flags:
        fail("no slot flag u_lookup.slot_valid_N is among the flops", 2)
    for flop in slot_flags:
        functional[flop_index[flop]] = 0
    # The table macros take the slot's address only when the slot is valid
    # and names their table (rtl/salvia_pcl_lookup.sv, TABLE_*), so each gets
    # a second functional base S_m with such a slot, flipped bit by bit. Their
    # read data reaches the read-back path only when the next stage holds a
    # slot read of that table at slice 0, which base Q_m adds for the random
    # write words.
    slot_bases = {}
    readback_bases = {}
    for macro in macros:
        wrapper = collars[macro][0]
        table = SLOT_TABLES.get(wrapper.replace("u_lookup.", "", 1))
        if table is None:
            continue
        stage = 1 if table in (0, 1, 4) else 3
        wanted = {f"u_lookup.slot_valid_{stage}": 1, f"u_lookup.slot_initialize_{stage}": 0}
        wanted.update({f"u_lookup.slot_table_{stage}[{bit}]": (table >> bit) & 1 for bit in range(6)})
        # Q_m adds a slot read of the table, slice 0, in the next stage.
        readback = dict(wanted)
        readback.update({f"u_lookup.slot_valid_{stage + 1}": 1, f"u_lookup.slot_initialize_{stage + 1}": 0,
                         f"u_lookup.slot_read_{stage + 1}": 1})
        readback.update({f"u_lookup.slot_table_{stage + 1}[{bit}]": (table >> bit) & 1 for bit in range(6)})
        readback.update({f"u_lookup.slot_slice_{stage + 1}[{bit}]": 0 for bit in range(3)})
        for target, settings in ((slot_bases, wanted), (readback_bases, readback)):
            values = list(functional)
            for name, value in settings.items():
                if name not in bare:
                    fail(f"slot register {name} is not among the flops", 2)
                values[flop_index[bare[name]]] = value
            target[macro] = values
    if len(slot_bases) != 6:
        fail(f"found {len(slot_bases)} table macros for the slot bases, 6 expected", 2)
    all_inputs = sorted({flop_index[flop] for cone in cones.values() for flop in cone["before"]})
    plan = []
    for key in ("R0", "R1", "B"):
        plan += [(key, None)] + [(key, number) for number in all_inputs if not arguments.quick]
    for macro in macros:
        for key in [macro] + ([f"S:{macro}"] if macro in slot_bases else []):
            plan += [(key, None)] + [(key, flop_index[flop]) for flop in cones[macro]["before"]
                                     if not arguments.quick]
        for key in [macro] + ([f"Q:{macro}"] if macro in slot_bases else []):
            if key.startswith("Q:"):
                plan.append((key, None))
            plan += [(key, ("word", word)) for word in range(0 if arguments.quick else WORDS)]
    shift_count = arguments.random_loads + 6
    longest = max(chain["length"] for chain in chains)
    total_loads = shift_count + len(plan)

    # Benches: the netlist bench depends on the counts only, so both compile
    # while the RTL probes the bypass words of the functional base.
    netlist_text = open(arguments.netlist).read()
    ports = top_ports(netlist_text)
    library = os.path.join(arguments.work, "cells.v")
    cell_models.write_library(library, arguments.netlist)
    gate_library = os.path.join(arguments.work, "clock_gates.v")
    with open(gate_library, "w") as file:
        file.write("`timescale 1ps/1ps\n" + "".join(cell_models.CLOCK_GATE.format(size=size, flavour="R")
                                                      for size in ("1", "2", "3", "4", "5")))
    netlist_bench = os.path.join(arguments.work, "capture_netlist_tb.v")
    rtl_bench = os.path.join(arguments.work, "capture_rtl_tb.v")
    write_netlist_bench(netlist_bench, ports, chains, flops, [None] * shift_count, plan, longest)
    wrappers = [collars[macro][0] for macro in macros]
    write_rtl_bench(rtl_bench, ports, registers, total_loads, wrappers)
    models = [os.path.abspath(path) for path in bench_models]
    work = os.path.abspath(arguments.work)
    netlist_sources = models + [os.path.abspath(library), os.path.abspath(arguments.netlist),
                                os.path.abspath(netlist_bench)]
    rtl_sources = (models + [os.path.abspath(gate_library)] + [os.path.abspath(path) for path in rtl_files]
                   + [os.path.abspath(rtl_bench)])
    netlist_binary = os.path.join(work, "capture_netlist_tb.vvp")
    rtl_binary = os.path.join(work, "rtl_obj", "Vcapture_rtl_tb")
    netlist_compile = subprocess.Popen(["iverilog", "-g2012", "-o", netlist_binary, "-s", "capture_netlist_tb"]
                                       + netlist_sources, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                       text=True)
    # Icarus cannot elaborate the RTL's generate loops, so the RTL runs in
    # Verilator; the bench writes and reads its registers by name.
    rtl_compile = subprocess.Popen(["verilator", "--binary", "--timing", "-j", "8", "-Wno-fatal", "-Wno-lint",
                                    "-Wno-style", "--top-module", "capture_rtl_tb", "--Mdir",
                                    os.path.join(work, "rtl_obj"), "-o", "Vcapture_rtl_tb"] + rtl_sources,
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    finish(rtl_compile, "compiling the RTL bench", arguments.timeout)

    def run_rtl(loads_file, out_file, count, probe):
        command = [rtl_binary, f"+loads={loads_file}", f"+out={out_file}", f"+count={count}"]
        process = subprocess.Popen(command + (["+probe"] if probe else []), cwd=work, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        return process

    # The write buffer reaches no macro's address or controls, so flipping
    # its bits where the probed bypass word is 1 zeroes that word.
    probes = [("F", functional)] + [(f"S:{macro}", values) for macro, values in slot_bases.items()]
    probes += [(f"Q:{macro}", values) for macro, values in readback_bases.items()]
    with open(os.path.join(work, "rtl_probe_loads.txt"), "w") as file:
        for _, values in probes:
            file.write(to_bits(rtl_load(values)) + "\n")
    finish(run_rtl("rtl_probe_loads.txt", "rtl_probe.txt", len(probes), True), "the RTL probe", arguments.timeout)
    bypass = {}
    for line in open(os.path.join(work, "rtl_probe.txt")):
        fields = line.split()
        if fields[0] == "bypass":
            bypass[(int(fields[1]), macros[int(fields[2])])] = [int(c) for c in reversed(fields[3])]
    if len(bypass) != len(macros) * len(probes):
        fail("the RTL probe did not print every bypass word", 2)

    def zeroed(values, probe, macro):
        values = list(values)
        for bit, value in enumerate(bypass[(probe, macro)]):
            if value:
                values[flop_index[write_buffer[bit]]] ^= 1
        return values

    for macro in macros:
        bases[macro] = zeroed(functional, 0, macro)
    for number, (key, values) in enumerate(probes[1:], 1):
        bases[key] = zeroed(values, number, key[2:])
    words = random.Random(arguments.seed + 2)

    def word_load(key):
        values = list(bases[key])
        for bit in range(len(bypass[(0, key.split(":")[-1])])):
            values[flop_index[write_buffer[bit]]] = words.randint(0, 1)
        return values

    shift_loads = [patterns.random_load() for _ in range(arguments.random_loads)]
    shift_loads += [bases["R0"], bases["R1"], bases["B"], bases[macros[0]]]
    for key in ("R0", "R1"):
        flipped = list(bases[key])
        for number in all_inputs:
            if number not in patterns.fsm_flop and flops[number] not in selects:
                flipped[number] ^= 1
        shift_loads.append(flipped)
    direct_loads = [bases[key] if number is None else word_load(key) if isinstance(number, tuple)
                    else patterns.flip(bases[key], number) for key, number in plan]
    flip_of = plan

    # Shift stimulus: each load's flop p of a chain gets its bit at cycle
    # end-1-p, so the scan_in bit is its QN (the complement of the logical
    # value) crossed with the inversions up to that flop.
    total_cycles = (len(shift_loads) + 1) * longest
    bits = random.Random(arguments.seed + 1)
    sequence = {chain["index"]: [bits.randint(0, 1) for _ in range(total_cycles)] for chain in chains}
    for number, values in enumerate(shift_loads):
        end = (number + 1) * longest
        for chain in chains:
            for position, flop in enumerate(chain["flops"]):
                qn = 1 - values[flop_index[flop["name"]]]
                sequence[chain["index"]][end - 1 - position] = qn ^ (flop["inversions"] & 1)
    with open(os.path.join(arguments.work, "stimulus.txt"), "w") as file:
        for cycle in range(total_cycles):
            word = ["0"] * len(chains)
            for chain in chains:
                word[len(chains) - 1 - chain["index"]] = str(sequence[chain["index"]][cycle])
            file.write("".join(word) + "\n")
    with open(os.path.join(arguments.work, "direct.txt"), "w") as file:
        for values in direct_loads:
            file.write(to_bits(values) + "\n")
    all_loads = shift_loads + direct_loads
    with open(os.path.join(arguments.work, "rtl_loads.txt"), "w") as file:
        for values in all_loads:
            file.write(to_bits(rtl_load(values)) + "\n")

    finish(netlist_compile, "compiling the netlist bench", arguments.timeout)
    runs = [("netlist", subprocess.Popen(["vvp", "-n", netlist_binary], cwd=work, stdout=subprocess.PIPE,
                                         stderr=subprocess.STDOUT, text=True)),
            ("RTL", run_rtl("rtl_loads.txt", "rtl_observed.txt", len(all_loads), False))]
    for what, process in runs:
        output = finish(process, f"the {what} simulation", arguments.timeout)
        errors = [line for line in output.splitlines() if "ERROR" in line or "error" in line.lower()]
        if errors:
            print("\n".join(errors[:10]))
            fail(f"the {what} simulation reported {len(errors)} errors", 2)

    # Read back
    rtl_snaps = {}
    for line in open(os.path.join(arguments.work, "rtl_observed.txt")):
        fields = line.split()
        rtl_snaps[int(fields[1])] = from_bits(fields[2], len(registers))
    observed = {"loaded": {}, "captured": {}, "direct": {}, "out": {}}
    for line in open(os.path.join(arguments.work, "netlist_observed.txt")):
        fields = line.split()
        if fields[0] == "out":
            observed["out"][int(fields[1])] = fields[2]
        else:
            observed[fields[0]][int(fields[1])] = from_bits(fields[2], len(flops))
    if len(rtl_snaps) != len(all_loads) or len(observed["direct"]) != len(direct_loads) \
            or len(observed["captured"]) != len(shift_loads):
        fail("a simulation stopped before its last load", 2)

    errors = []
    problems = []
    counts = {"load": 0, "capture": 0, "unload": 0}
    expected_all = []
    for number in range(len(all_loads)):
        expected, trouble = rtl_expect(rtl_snaps[number])
        problems += [f"load {number}: {item}" for item in trouble]
        expected_all.append(expected)

    def compare(kind, number, seen, expected):
        bad = 0
        for index, value in enumerate(expected):
            if value is None or seen[index] != value:
                bad += 1
                counts["capture"] += 1
                if len(errors) < 40:
                    errors.append(f"{kind} {number}: {flops[index]} is {seen[index]}, RTL gives {value}")
        return bad

    mismatch_flops = {}
    for number, values in enumerate(shift_loads):
        seen = observed["loaded"][number]
        for index, value in enumerate(values):
            if seen[index] != value:
                counts["load"] += 1
                if len(errors) < 60:
                    errors.append(f"scan load {number}: {flops[index]} loaded {seen[index]}, expected {value}")
        bad = compare("scan capture", number, observed["captured"][number], expected_all[number])
        if bad:
            mismatch_flops[f"scan {number}"] = bad
    out_checks = 0
    for number in range(len(shift_loads)):
        expected = expected_all[number]
        start = (number + 1) * longest
        for chain in chains:
            last = chain["flops"][-1]["inversions"]
            for k in range(chain["length"]):
                position = chain["length"] - 1 - k
                flop = chain["flops"][position]
                value = expected[flop_index[flop["name"]]]
                if value is None:
                    continue
                want = (1 - value) ^ ((last - flop["inversions"]) & 1)
                word = observed["out"].get(start + k)
                got = word[len(chains) - 1 - chain["index"]] if word else None
                out_checks += 1
                if got != str(want):
                    counts["unload"] += 1
                    if len(errors) < 80:
                        errors.append(f"unload {number} cycle {k}: scan_out[{chain['index']}] is {got}, "
                                      f"expected {want} from {flop['name']}")
                    mismatch_flops["unload"] = mismatch_flops.get("unload", 0) + 1
    for number in range(len(direct_loads)):
        bad = compare("direct capture", number, observed["direct"][number],
                      expected_all[len(shift_loads) + number])
        if bad:
            mismatch_flops[f"direct {number}"] = bad

    # Per-macro observability, from the netlist's own captures of the
    # per-bit flips (equal to the RTL's where the comparison passed).
    base_capture = {which: observed["direct"][number] for number, (which, flip) in enumerate(flip_of)
                    if flip is None}
    # In F_m the bypass word of macro m is zero, so its fail flag must stay low.
    low = [key for key in bases if key not in ("R0", "R1", "B")
           if observed["direct"][flip_of.index((key, None))][
               flop_index[collars[key.split(":")[-1]][1]["fail_q"]]] == 0]
    print(f"{PROGRAM}: {len(low)} of {len(bases) - 3} functional bases F_m, S_m and Q_m kept macro m's fail flag "
          f"low (bypass word zero)")
    changed_by = {}
    word_changed = {}
    for number, (which, flip) in enumerate(flip_of):
        if flip is None:
            continue
        seen = observed["direct"][number]
        changed = {index for index, value in enumerate(seen) if value != base_capture[which][index]}
        if isinstance(flip, tuple):
            word_changed.setdefault(which.split(":")[-1], set()).update(changed)
        else:
            changed_by.setdefault(flip, set()).update(changed)
    rows = []
    for macro in macros:
        cone = cones[macro]
        after = {flop_index[flop] for flop in cone["after"]}
        before = [flop_index[flop] for flop in cone["before"]]
        seen_inputs = [number for number in before if changed_by.get(number, set()) & after]
        reached = word_changed.get(macro, set()) & after
        for number in before:
            reached |= changed_by.get(number, set()) & after
        rows.append((macro, cone["cell"], len(seen_inputs), len(before), len(reached), len(after),
                     len(cone["gates"]), sorted(set(before) - set(seen_inputs)), sorted(after - reached)))

    print()
    print(f"{'macro':52} {'cell':17} {'inputs seen':>13} {'after changed':>14}")
    for macro, cell, seen, total, reached, after, gates, unseen, unchanged in rows:
        print(f"{macro:52} {cell:17} {seen:>6} / {total:<5} {reached:>6} / {after:<6}")
    with open(os.path.join(arguments.work, "macro_detail.txt"), "w") as file:
        for macro, cell, seen, total, reached, after, gates, unseen, unchanged in rows:
            file.write(f"macro {macro} {cell} inputs {seen}/{total} after {reached}/{after}\n")
            file.write("".join(f"  unseen input {flops[number]}\n" for number in unseen))
            file.write("".join(f"  unchanged after {flops[number]}\n" for number in unchanged))
    for macro, cell, seen, total, reached, after, gates, unseen, unchanged in rows:
        for number in unseen[:8]:
            print(f"  unseen input of {macro}: {flops[number]}")
        if len(unseen) > 8:
            print(f"  ... {len(unseen) - 8} more unseen inputs of {macro}")
    with open(os.path.join(arguments.work, "macro_table.txt"), "w") as file:
        for row in rows:
            file.write(" ".join(str(item) for item in row[:7]) + "\n")
    if arguments.quick:
        print("(--quick: no flips, so the table above counts nothing)")

    print()
    for line in (errors + problems)[:60]:
        print(line)
    if mismatch_flops:
        worst = sorted(mismatch_flops.items(), key=lambda item: -item[1])[:5]
        print("mismatching flops by load: " + ", ".join(f"{name}: {count}" for name, count in worst))
    minutes = (time.time() - started) / 60
    summary = (f"{len(flops)} flops in {len(chains)} chains; {len(shift_loads)} scan loads "
               f"({arguments.random_loads} random, 4 bases, 2 with every macro input flipped) captured and "
               f"unloaded with {out_checks} scan_out values; {len(direct_loads)} direct loads; "
               f"{len(direct)} flops by name, {sum(len(m['flops']) for m in machines)} FSM, "
               f"{len(removed)} removed constants; {minutes:.1f} min")
    if errors or problems:
        fail(f"{counts['capture']} captured flop mismatches, {counts['load']} load mismatches, "
             f"{counts['unload']} scan_out mismatches, {len(problems)} constant problems; {summary}")
    print(f"{PROGRAM}: pass ({summary})")


if __name__ == "__main__":
    main()
