# =============================================================================
# run_failing.py
# Each own check must fail on a broken input
# =============================================================================

import argparse
import os
import subprocess
import sys

OPENROAD = ["openroad", "-no_splash", "-python", "-exit"]
HERE     = os.path.dirname(os.path.abspath(__file__))
SCRIPTS  = os.path.join(HERE, "..", "..", "scripts")

# Check, planted fault (or a missing or edited input), exit code and the
# lines that the check must print. The clock group needs a database with a
# built tree, and the scan group one with stitched chains.
CASES = {
    "floorplan": [
        ("check_floorplan", "turned_macro", 1, ["FAIL  macro orientation upright", "FAIL  port sides"]),
        ("check_floorplan", "high_signal_layer", 1, ["FAIL  setting SIGNAL_LAYERS"]),
        ("check_floorplan", "missing_database", 2, ["FAIL  cannot read"]),
    ],
    "clock": [
        ("check_clock", "late_sram_clock", 1, ["FAIL  SRAM clock advance at FF"]),
    ],
    "clock_input": [
        ("check_clock", "missing_database", 2, ["FAIL  cannot read"]),
    ],
    "vt": [
        ("check_vt", "slvt_majority", 1, ["FAIL  SLVT share"]),
        ("check_vt", "missing_database", 2, ["FAIL  cannot read"]),
    ],
    "scan": [
        ("check_scan", "ungated_scan_out", 1, ["FAIL  scan_out gated by scan_en"]),
        ("check_scan", "live_spare_flop", 1, ["FAIL  spare flops tied off"]),
        ("check_scan", "missing_database", 2, ["FAIL  cannot read"]),
    ],
}


def run(command, log):
    with open(log, "w") as file:
        result = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, timeout=1200)
    with open(log) as file:
        return result.returncode, file.read()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--work", default="build/checks")
    parser.add_argument("--only", nargs="*", choices=sorted(CASES), default=sorted(CASES))
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    passed = 0
    failed = 0
    for group in arguments.only:
        for check, fault, code, lines in CASES[group]:
            name = f"{check} on {fault}"
            database = arguments.database
            extra = []
            if fault == "missing_database":
                database = os.path.join(arguments.work, "missing.odb")
            elif fault == "high_signal_layer":
                # A copy of the flow settings that routes signals up to M9
                config = os.path.join(arguments.work, "high_signal_layer.mk")
                with open("flow/config.mk") as source, open(config, "w") as target:
                    for line in source:
                        if line.split(":=")[0].strip() == "export SIGNAL_LAYERS":
                            line = "export SIGNAL_LAYERS    := M2-M9\n"
                        target.write(line)
                extra = [config]
            else:
                database = os.path.join(arguments.work, f"{fault}.odb")
                code_built, output = run(OPENROAD + [os.path.join(HERE, "break_database.py"), fault,
                                                     arguments.database, database],
                                         os.path.join(arguments.work, f"{fault}.build.log"))
                if code_built != 0:
                    print(f"FAIL  {name}: the fault could not be planted")
                    print(output[-2000:])
                    failed += 1
                    continue

            log = os.path.join(arguments.work, f"{check}.{fault}.log")
            # check_clock drives its own timing session, so it runs in plain Python.
            launcher = [sys.executable] if check == "check_clock" else OPENROAD
            returned, output = run(launcher + [os.path.join(SCRIPTS, f"{check}.py"), database] + extra, log)
            missing = [line for line in lines if line not in output]
            if returned == code and not missing:
                print(f"pass  {name}: exit {returned}, printed {'; '.join(lines)}")
                passed += 1
            else:
                print(f"FAIL  {name}: exit {returned} (wanted {code}), missing {missing}; see {log}")
                failed += 1

    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


main()
