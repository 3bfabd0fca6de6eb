# =============================================================================
# pin_order_failing.py
# The pin-order check must fail on a broken input
# =============================================================================

import argparse
import os
import subprocess
import sys

HERE      = os.path.relpath(os.path.dirname(os.path.abspath(__file__)))
ROOT      = os.path.normpath(os.path.join(HERE, "..", ".."))
CHECK     = os.path.join(ROOT, "scripts", "check_pin_order.py")
WRITER    = os.path.join(ROOT, "flow", "pin_order.py")
COMMITTED = os.path.join(ROOT, "doc", "salvia_pcl_pin_order.csv")
STALE     = os.path.join(HERE, "pin_order_stale.csv")

MOVED_PIN = "res_tag[15]"
MOVE_NM   = 40
DROPPED   = "key_valid"

# Case, exit code and the lines that the check must print. The first two
# are the controls, the file just written from the database and the
# committed copy, which must pass. The stale file is the committed copy as
# it stood before MACRO_STACK_GAP lowered the north bank row, with the east
# pins up to 1.92 um high.
CASES = [
    ("written",        0, ["check_pin_order: PASS"]),
    ("committed_copy", 0, ["pass  committed copy", "check_pin_order: PASS"]),
    ("stale_file",     1, ["FAIL  edge, layer and centre", "check_pin_order: FAIL"]),
    ("stale_copy",     1, ["FAIL  committed copy", "check_pin_order: FAIL"]),
    ("moved_pin",      1, [f"FAIL  edge, layer and centre     1 differ: {MOVED_PIN} ", "check_pin_order: FAIL"]),
    ("missing_pin",    1, [f"FAIL  every port listed once     missing {DROPPED}", "check_pin_order: FAIL"]),
    ("missing_layout", 2, ["FAIL  cannot read", "check_pin_order: FAIL (could not read the inputs)"]),
]


def run(command, log):
    with open(log, "w") as file:
        result = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, timeout=1200)
    with open(log) as file:
        return result.returncode, file.read()


def edited(source, target, name, move_nm=None):
    """The file with one pin's row moved north by move_nm, or left out."""
    lines = open(source).read().splitlines()
    rows = [index for index, line in enumerate(lines) if line.split(",")[0] == name]
    if len(rows) != 1:
        raise SystemExit(f"pin_order_failing: {name} has {len(rows)} rows in {source}")
    fields = lines[rows[0]].split(",")
    if move_nm is None:
        del lines[rows[0]]
        note = f"{name} left out"
    else:
        fields[4] = f"{(round(float(fields[4]) * 1000) + move_nm) / 1000:.3f}"
        lines[rows[0]] = ",".join(fields)
        note = f"{name} moved {move_nm} nm north to y = {fields[4]} um"
    with open(target, "w") as file:
        file.write("\n".join(lines) + "\n")
    return note


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--work", default="build/checks/pin_order")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    # Layout and pin-order file of the database
    layout = os.path.join(arguments.work, "layout.def")
    written = os.path.join(arguments.work, "written.csv")
    script = os.path.join(arguments.work, "write_def.tcl")
    with open(script, "w") as file:
        file.write(f"read_db {{{arguments.database}}}\nwrite_def {{{layout}}}\n")
    for command, log in (
            (["openroad", "-no_init", "-no_splash", "-exit", script], "write_def.log"),
            (["openroad", "-no_splash", "-python", "-exit", WRITER, arguments.database, written], "written.log")):
        code, output = run(command, os.path.join(arguments.work, log))
        if code != 0 or not os.path.isfile(layout if log == "write_def.log" else written):
            print(f"FAIL  pin_order_failing: {log} ended with exit {code}")
            print(output[-2000:])
            sys.exit(1)

    passed = failed = 0
    for case, code, lines in CASES:
        order, extra, note = written, [], ""
        if case == "committed_copy":
            extra = ["--copy", COMMITTED]
        elif case == "stale_file":
            order = STALE
        elif case == "stale_copy":
            extra = ["--copy", STALE]
        elif case == "moved_pin":
            order = os.path.join(arguments.work, "moved_pin.csv")
            note = edited(written, order, MOVED_PIN, MOVE_NM)
        elif case == "missing_pin":
            order = os.path.join(arguments.work, "missing_pin.csv")
            note = edited(written, order, DROPPED)
        command = [sys.executable, CHECK, os.path.join(arguments.work, "missing.def") if case == "missing_layout"
                   else layout, order] + extra
        log = os.path.join(arguments.work, f"{case}.log")
        returned, output = run(command, log)
        missing = [line for line in lines if line not in output]
        shown = [line for line in output.splitlines() if line.startswith("FAIL")]
        if returned == code and not missing:
            print(f"pass  check_pin_order on {case}{' (' + note + ')' if note else ''}: exit {returned}"
                  + (f", printed {shown[0][:160]}" if shown else ""))
            passed += 1
        else:
            print(f"FAIL  check_pin_order on {case}: exit {returned} (wanted {code}), missing {missing}; see {log}")
            failed += 1
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


main()
