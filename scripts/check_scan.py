# =============================================================================
# check_scan.py
# Scan chain count, lengths, ends and output gating
# =============================================================================

import argparse
import os
import re
import sys

import odb

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

CHAINS            = 16
LONGEST_CHAIN     = 700
LENGTH_SPREAD     = 0.02
SCAN_FLOP_PREFIX  = "SDFH"
PLAIN_FLOP_PREFIX = ("DFF", "SDF", "DHL", "DLL", "ASYNC")
PASS_THROUGH      = ("BUF", "HB", "INV")
FIRST_STAGE       = re.compile(r"(^|[./])first_q(\$|$)")
GATE_PREFIX       = "AND2"
SPARE_PREFIX      = "spare_"
TIE_PREFIX        = "TIE"

failures = []


def report(name, passed, figure):
    status = "pass" if passed else "FAIL"
    print(f"{status:4}  {name:30} {figure}")
    if not passed:
        failures.append(name)


def stop(message):
    print(f"FAIL  {message}")
    print("check_scan: FAIL (could not read the inputs)")
    sys.exit(2)


# -----------------------------------------------------------------------------
# Netlist tracing
# -----------------------------------------------------------------------------

def master_name(inst):
    return inst.getMaster().getName()


def is_pass_through(inst):
    return master_name(inst).startswith(PASS_THROUGH) and len(input_terms(inst)) == 1


def input_terms(inst):
    return [iterm for iterm in inst.getITerms()
            if iterm.isInputSignal() and iterm.getSigType() not in ("POWER", "GROUND")]


def output_term(inst):
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    return outputs[0] if len(outputs) == 1 else None


def sinks(net, seen=None):
    # Input pins reached from a net, looking through buffers and inverters.
    seen = set() if seen is None else seen
    found = []
    if net is None or net.getId() in seen:
        return found
    seen.add(net.getId())
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if is_pass_through(inst):
            output = output_term(inst)
            if output is not None:
                found += sinks(output.getNet(), seen)
        else:
            found.append(iterm)
    return found


def source(net, depth=0):
    # The pin or port that drives a net, looking back through buffers and inverters.
    if net is None or depth > 64:
        return None
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            inst = iterm.getInst()
            if is_pass_through(inst):
                return source(input_terms(inst)[0].getNet(), depth + 1)
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


def scan_successors(net):
    return [iterm for iterm in sinks(net)
            if iterm.getMTerm().getName() == "SI" and master_name(iterm.getInst()).startswith(SCAN_FLOP_PREFIX)]


def flop_output(inst):
    for name in ("QN", "Q"):
        iterm = inst.findITerm(name)
        if iterm is not None and iterm.getNet() is not None:
            return iterm
    return None


# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------

def trace_chain(block, index):
    port = block.findBTerm(f"scan_in[{index}]")
    if port is None:
        stop(f"port scan_in[{index}] is missing")
    chain = []
    problems = []
    heads = scan_successors(port.getNet())
    if len(heads) != 1:
        problems.append(f"scan_in[{index}] reaches {len(heads)} scan inputs")
        return chain, problems
    visited = set()
    current = heads[0].getInst()
    while current is not None:
        if current.getId() in visited:
            problems.append(f"loop at {current.getName()}")
            break
        visited.add(current.getId())
        chain.append(current)
        output = flop_output(current)
        if output is None:
            problems.append(f"{current.getName()} has no connected output")
            break
        following = scan_successors(output.getNet())
        if len(following) > 1:
            problems.append(f"{current.getName()} feeds {len(following)} scan inputs")
            break
        current = following[0].getInst() if following else None
    return chain, problems


def check_gate(block, index, last, scan_enable):
    # scan_out[i] must come from an AND2 of scan_en and the chain's last flop,
    # so that the output is quiet in functional mode.
    port = block.findBTerm(f"scan_out[{index}]")
    if port is None:
        stop(f"port scan_out[{index}] is missing")
    driver = source(port.getNet())
    if driver is None or isinstance(driver, odb.dbBTerm):
        return "no gate drives it"
    gate = driver.getInst()
    if not master_name(gate).startswith(GATE_PREFIX):
        return f"driven by {master_name(gate)} {gate.getName()}"
    origins = [source(iterm.getNet()) for iterm in input_terms(gate)]
    from_enable = any(isinstance(origin, odb.dbBTerm) and origin.getId() == scan_enable.getId() for origin in origins)
    from_last = any(isinstance(origin, odb.dbITerm) and last is not None and origin.getInst().getId() == last.getId()
                    for origin in origins)
    if not from_enable:
        return f"gate {gate.getName()} is not enabled by scan_en"
    if not from_last:
        return f"gate {gate.getName()} is not fed by the last flop"
    return None


# -----------------------------------------------------------------------------
# Spare flops
# -----------------------------------------------------------------------------

def live_spare(inst):
    # A spare flop is left off the chains only while every input hangs on a
    # tie cell and its output drives nothing, so that a working flop given
    # the prefix by mistake still fails.
    for iterm in input_terms(inst):
        driver = source(iterm.getNet())
        if not isinstance(driver, odb.dbITerm) or not master_name(driver.getInst()).startswith(TIE_PREFIX):
            return f"{inst.getName()}/{iterm.getMTerm().getName()} is not tied"
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None and sinks(iterm.getNet()):
            return f"{inst.getName()}/{iterm.getMTerm().getName()} drives a load"
    return None


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.database):
        stop(f"cannot read {arguments.database}: no such file")
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, arguments.database)
    except Exception as error:
        stop(f"cannot read {arguments.database}: {error}")
    if db.getChip() is None or db.getChip().getBlock() is None:
        stop(f"{arguments.database} holds no block")
    block = db.getChip().getBlock()

    scan_enable = block.findBTerm("scan_en")
    if scan_enable is None:
        stop("port scan_en is missing")

    flops = [inst for inst in block.getInsts() if inst.getMaster().isSequential()]
    spares = [inst for inst in flops if inst.getName().startswith(SPARE_PREFIX)]
    flops = [inst for inst in flops if not inst.getName().startswith(SPARE_PREFIX)]
    scan_flops = [inst for inst in flops if master_name(inst).startswith(SCAN_FLOP_PREFIX)]
    plain = [inst for inst in flops if not master_name(inst).startswith(SCAN_FLOP_PREFIX)
             and master_name(inst).startswith(PLAIN_FLOP_PREFIX)]
    if not flops:
        stop("the database holds no flops")
    print(f"check_scan: {arguments.database}, {len(flops)} sequential cells, {len(scan_flops)} scan flops, "
          f"{len(spares)} spare flops")

    report("every flop a scan flop", not plain,
           f"{len(scan_flops)} of {len(scan_flops) + len(plain)}" +
           (f", not: {', '.join(inst.getName() for inst in plain[:3])}" if plain else ""))

    live = [problem for problem in map(live_spare, spares) if problem]
    report("spare flops tied off", not live,
           f"{len(spares)} {SPARE_PREFIX}* flops, inputs tied, outputs open" if not live else "; ".join(live[:3]))

    ports_in = [bterm for bterm in block.getBTerms() if re.match(r"^scan_in\[\d+\]$", bterm.getName())]
    ports_out = [bterm for bterm in block.getBTerms() if re.match(r"^scan_out\[\d+\]$", bterm.getName())]
    report("chain ports", len(ports_in) == CHAINS and len(ports_out) == CHAINS,
           f"{len(ports_in)} scan_in, {len(ports_out)} scan_out")

    lengths = []
    chained = set()
    broken = []
    first_stage_ends = []
    ungated = []
    for index in range(CHAINS):
        chain, problems = trace_chain(block, index)
        lengths.append(len(chain))
        chained.update(inst.getId() for inst in chain)
        broken += [f"chain {index}: {problem}" for problem in problems]
        last = chain[-1] if chain else None
        if last is not None and FIRST_STAGE.search(last.getName()):
            first_stage_ends.append(f"chain {index} ends on {last.getName()}")
        problem = check_gate(block, index, last, scan_enable)
        if problem:
            ungated.append(f"scan_out[{index}]: {problem}")
        print(f"      chain {index:2}  {len(chain):4} flops"
              + (f"  {chain[0].getName()} ... {last.getName()}" if chain else ""))

    longest = max(lengths)
    shortest = min(lengths)
    spread = (longest - shortest) / shortest if shortest else float("inf")
    missing = [inst.getName() for inst in scan_flops if inst.getId() not in chained]

    report("chains traced", not broken, f"{CHAINS} chains" if not broken else "; ".join(broken[:4]))
    report("chain count", sum(1 for length in lengths if length > 0) == CHAINS,
           f"{sum(1 for length in lengths if length > 0)} of {CHAINS} non-empty")
    report("longest chain", longest <= LONGEST_CHAIN, f"{longest} flops (at most {LONGEST_CHAIN})")
    report("chain lengths within 2%", spread <= LENGTH_SPREAD,
           f"{shortest} to {longest} flops, spread {100 * spread:.2f}%")
    report("every scan flop on a chain", not missing,
           f"{len(chained)} of {len(scan_flops)}" + (f", not: {', '.join(missing[:3])}" if missing else ""))
    report("no chain ends on a first stage", not first_stage_ends,
           "none" if not first_stage_ends else "; ".join(first_stage_ends[:4]))
    report("scan_out gated by scan_en", not ungated,
           f"{CHAINS} AND2 gates" if not ungated else "; ".join(ungated[:4]))

    if failures:
        print(f"check_scan: FAIL ({len(failures)} missed: {', '.join(failures)})")
        sys.exit(1)
    print("check_scan: PASS")


main()
