# =============================================================================
# check_clock.py
# Clock slew, skew, insertion delay and SRAM clock advance
# =============================================================================

import argparse
import glob
import gzip
import os
import re
import shutil
import subprocess
import sys

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

# The SRAM clock advance window, skew and insertion delay are the plan's
# (clock tree section). Skew and insertion are judged for clk at the slow
# corner, where the tree is longest, and the advance at the slow and fast
# corners.
ADVANCE_MINIMUM_PS  = 30.0
ADVANCE_MAXIMUM_PS  = 175.0
ADVANCE_CORNERS     = ("SS", "FF")
SKEW_MAXIMUM_PS     = 60.0
INSERTION_MAXIMUM_PS = 350.0
TREE_CORNER         = "SS"
TREE_CLOCK          = "clk"
CORNERS             = ("SS", "TT", "FF")
FLAVOURS            = ("R", "L", "SL")
FAMILIES            = (("AO", "211120"), ("OA", "211120"), ("SIMPLE", "211120"),
                       ("INVBUF", "220122"), ("SEQ", "220123"))
MACROS              = ("fakeram7_64x256", "fakeram7_2048x39", "fakeram7_256x34")

failures = []


def report(name, passed, figure):
    status = "pass" if passed else "FAIL"
    print(f"{status:4}  {name:40} {figure}")
    if not passed:
        failures.append(name)


def stop(message):
    print(f"FAIL  {message}")
    print("check_clock: FAIL (could not read the inputs)")
    sys.exit(2)


# -----------------------------------------------------------------------------
# Liberty by corner
# -----------------------------------------------------------------------------

def corner_libraries(platform, work):
    # The kit ships most corners gzipped; each is unpacked once into the
    # work folder, which lies outside the repository.
    libraries = {}
    folder = os.path.join(platform, "lib", "NLDM")
    for corner in CORNERS:
        files = []
        for flavour in FLAVOURS:
            for family, date in FAMILIES:
                name = f"asap7sc7p5t_{family}_{flavour}VT_{corner}_nldm_{date}.lib"
                path = os.path.join(folder, name)
                if os.path.exists(path + ".gz"):
                    target = os.path.join(work, "lib", name)
                    if not os.path.exists(target):
                        os.makedirs(os.path.dirname(target), exist_ok=True)
                        with gzip.open(path + ".gz", "rb") as source, open(target, "wb") as copy:
                            shutil.copyfileobj(source, copy)
                    path = target
                files.append(path)
        files += [os.path.join(folder, f"{macro}.lib") for macro in MACROS]
        missing = [path for path in files if not os.path.exists(path)]
        if missing or len(files) <= len(MACROS):
            stop(f"Liberty for corner {corner} is missing: {missing[:2]}")
        libraries[corner] = files
    return libraries


# -----------------------------------------------------------------------------
# Timing session
# -----------------------------------------------------------------------------

SESSION = r"""
define_corners {corners}
{liberty}
read_db {database}

# Limits that the SDC puts on clock paths are recorded as it is read.
set ::clock_path_limits {{}}
rename set_max_transition set_max_transition_as_read
proc set_max_transition {{args}} {{
    if {{[lsearch -exact $args -clock_path] >= 0}} {{
        lappend ::clock_path_limits [lindex [lsearch -inline -all -not -regexp $args {{^-}}] 0]
    }}
    uplevel 1 [list set_max_transition_as_read {{*}}$args]
}}

set ::clock_tree_built 1
read_sdc {sdc}
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
{parasitics}
report_wns

foreach limit $::clock_path_limits {{ puts "LIMIT $limit" }}

proc worst_slew {{pin corner}} {{
    set keys(-corner) $corner
    set scenes [sta::parse_scenes_or_all keys]
    set worst 0.0
    foreach vertex [$pin vertices] {{
        foreach edge {{rise fall}} {{
            set worst [expr {{max($worst, [$vertex slew_scenes_string $edge $scenes max 0 3])}}]
        }}
    }}
    return $worst
}}

# Clock network, walked from each clock's source through every cell that
# passes the clock on, down to register and macro clock pins.
foreach clock [all_clocks] {{
    set name [get_name $clock]
    set frontier [get_nets -quiet [get_name [get_property $clock sources]]]
    set seen [dict create]
    while {{[llength $frontier]}} {{
        set next {{}}
        foreach net $frontier {{
            foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {{
                set key [get_full_name $pin]
                if {{[dict exists $seen $key]}} continue
                dict set seen $key 1
                foreach corner {{{corner_list}}} {{
                    puts "SLEW $name $corner $key [worst_slew $pin $corner]"
                }}
                if {{[get_property $pin is_register_clock]}} continue
                foreach out [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {{
                    if {{[llength [get_property $out clocks]]}} {{ lappend next [get_nets -of_objects $out] }}
                }}
            }}
        }}
        set frontier $next
    }}
}}

# Register latencies, midway between early and late, by corner
dict for {{clock pins}} [::clock_arrival::latencies [::clock_arrival::macros]] {{
    dict for {{pin corners}} $pins {{
        dict for {{corner seconds}} $corners {{
            puts "REGISTER $clock $corner [sta::get_full_name $pin] [expr {{$seconds * 1e12}}]"
        }}
    }}
}}

# Each macro's clock pin and the registers around it
foreach macro [get_cells -filter "ref_name =~ fakeram7_*"] {{
    set name [get_full_name $macro]
    set clock_pin [get_pins -of_objects $macro -filter "name == clk"]
    dict for {{clock corners}} [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise] {{
        dict for {{corner seconds}} $corners {{
            puts "MACRO $clock $corner $name [expr {{$seconds * 1e12}}]"
        }}
    }}
    foreach pin [get_fanin -to [get_pins -of_objects $macro -filter "direction == input && name != clk"] -startpoints_only -flat] {{
        if {{[get_property $pin is_register_clock]}} {{ puts "AROUND $name [get_full_name $pin]" }}
    }}
    foreach pin [get_fanout -from [get_pins -of_objects $macro -filter "direction == output"] -endpoints_only -flat] {{
        foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock"] {{
            puts "AROUND $name [get_full_name $clock_pin]"
        }}
    }}
}}
puts "SESSION END"
"""


def run_session(arguments, libraries):
    liberty = "\n".join(f"read_liberty -corner {corner} {path}"
                        for corner in CORNERS for path in libraries[corner])
    if arguments.spef:
        parasitics = "\n".join(f"read_spef -corner {corner} {os.path.join(arguments.spef, corner + '.spef')}"
                               for corner in CORNERS)
    else:
        # The flow estimates clock wire on M5, as routed clock nets mostly
        # run on M5 to M7; the kit's own clock estimate is 51 ohm/um.
        parasitics = "set_wire_rc -clock -layer M5\nestimate_parasitics -placement"
    script = SESSION.format(corners=" ".join(CORNERS), liberty=liberty, database=arguments.database,
                            sdc=arguments.sdc, parasitics=parasitics, corner_list=" ".join(CORNERS))
    path = os.path.join(arguments.work, "check_clock.tcl")
    with open(path, "w") as file:
        file.write(script)
    log = os.path.join(arguments.work, "check_clock.log")
    environment = dict(os.environ, PLATFORM_DIR=arguments.platform)
    with open(log, "w") as file:
        try:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "4", path],
                                    stdout=file, stderr=subprocess.STDOUT, env=environment, timeout=3600)
        except subprocess.TimeoutExpired:
            stop(f"the timing session timed out; see {log}")
    text = open(log).read()
    if result.returncode != 0 or "SESSION END" not in text:
        stop(f"the timing session ended early (exit {result.returncode}); see {log}")
    if re.search(r"^\[ERROR", text, re.MULTILINE):
        stop(f"the timing session reported errors; see {log}")
    return text, log


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--spef", help="folder with SS.spef, TT.spef and FF.spef")
    parser.add_argument("--work", default="build/checks/clock")
    parser.add_argument("--test-mode", action="store_true",
                        help="the SDC runs clk at the tester's period: skew and insertion are not judged")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                            "platforms", "asap7"))
    arguments = parser.parse_args()

    for path in (arguments.database, arguments.sdc):
        if not os.path.isfile(path):
            stop(f"cannot read {path}: no such file")
    os.makedirs(arguments.work, exist_ok=True)
    libraries = corner_libraries(arguments.platform, arguments.work)
    text, log = run_session(arguments, libraries)

    limits = []
    slews = {}
    registers = {}
    macros = {}
    around = {}
    for line in text.splitlines():
        fields = line.split()
        if not fields:
            continue
        try:
            if fields[0] == "LIMIT":
                limits.append(float(fields[1]))
            elif fields[0] == "SLEW":
                slews.setdefault(fields[2], []).append((float(fields[4]), fields[3], fields[1]))
            elif fields[0] == "REGISTER":
                registers.setdefault((fields[1], fields[2]), {})[fields[3]] = float(fields[4])
            elif fields[0] == "MACRO":
                macros.setdefault(fields[3], {})[(fields[1], fields[2])] = float(fields[4])
            elif fields[0] == "AROUND":
                around.setdefault(fields[1], set()).add(fields[2])
        except (IndexError, ValueError):
            stop(f"unparsed line '{line}' in {log}")
    if not registers or not slews:
        stop(f"no clock latencies or slews in {log}; is the tree built?")

    print(f"check_clock: {arguments.database} with {arguments.sdc}, "
          f"{'extracted' if arguments.spef else 'estimated'} parasitics")

    # Slew
    if limits:
        limit = min(limits)
        for corner in CORNERS:
            worst = max(slews.get(corner, [(0.0, "none", "none")]))
            report(f"clock slew at {corner}", worst[0] <= limit,
                   f"{worst[0]:.1f} ps at {worst[1]} (at most {limit:g} ps, {len(slews.get(corner, []))} pins)")
    else:
        for corner in CORNERS:
            worst = max(slews.get(corner, [(0.0, "none", "none")]))
            print(f"note  clock slew at {corner:34} {worst[0]:.1f} ps at {worst[1]}; the SDC sets no clock-path limit")

    # Skew and insertion delay
    for (clock, corner), pins in sorted(registers.items()):
        values = list(pins.values())
        mean = sum(values) / len(values)
        skew = max(values) - min(values)
        figure = f"{skew:.1f} ps over {len(values)} registers, insertion {mean:.1f} ps (mean)"
        if corner == TREE_CORNER and clock != TREE_CLOCK:
            print(f"note  {clock} at {corner}: {figure}; skew and insertion are limits of the 1 GHz clock only")
        elif corner == TREE_CORNER and arguments.test_mode:
            print(f"note  {clock} at {corner}: {figure}; skew and insertion are limits of the 1 GHz modes "
                  f"and are not judged with the tester's clock")
        elif corner == TREE_CORNER:
            report(f"{clock} skew at {corner}", skew <= SKEW_MAXIMUM_PS, f"{figure}, skew at most {SKEW_MAXIMUM_PS:g} ps")
            report(f"{clock} insertion at {corner}", mean <= INSERTION_MAXIMUM_PS,
                   f"{mean:.1f} ps (at most {INSERTION_MAXIMUM_PS:g} ps)")
        else:
            print(f"      {clock} at {corner}: {figure}")

    # SRAM clock advance
    if len(macros) != 22:
        report("SRAM clock pins timed", False, f"{len(macros)} of 22 macros have a clock latency")
    advances = {corner: [] for corner in ADVANCE_CORNERS}
    for macro, latencies in sorted(macros.items()):
        for (clock, corner), latency in latencies.items():
            pins = registers.get((clock, corner), {})
            near = [pins[pin] for pin in around.get(macro, ()) if pin in pins]
            if not near:
                report(f"registers around {macro}", False, "none found")
                continue
            advance = sum(near) / len(near) - latency
            if corner in advances:
                advances[corner].append((advance, macro))
    for corner, values in advances.items():
        if not values:
            report(f"SRAM clock advance at {corner}", False, "no macro timed")
            continue
        low = min(values)
        high = max(values)
        report(f"SRAM clock advance at {corner}",
               low[0] >= ADVANCE_MINIMUM_PS and high[0] <= ADVANCE_MAXIMUM_PS,
               f"{low[0]:.1f} ps ({low[1]}) to {high[0]:.1f} ps ({high[1]}), "
               f"window {ADVANCE_MINIMUM_PS:g} to {ADVANCE_MAXIMUM_PS:g} ps")

    if failures:
        print(f"check_clock: FAIL ({len(failures)} missed: {', '.join(failures)})")
        sys.exit(1)
    print("check_clock: PASS")


main()
