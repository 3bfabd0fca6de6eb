# =============================================================================
# ir_drop_map.py
# Binned static drop map from a sign-off IR run
# =============================================================================

import argparse
import collections
import csv
import os
import sys

SUPPLY_V = {"SS": 0.63, "TT": 0.70, "FF": 0.77}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="output folder of a signoff run with the ir check")
    parser.add_argument("net", choices=("VDD", "VSS"))
    parser.add_argument("--corner", required=True, choices=sorted(SUPPLY_V), help="power corner of the run")
    parser.add_argument("--bin", type=float, default=20.0, help="bin size in um")
    arguments = parser.parse_args()
    supply = SUPPLY_V[arguments.corner]

    path = os.path.join(arguments.folder, "ir", f"{arguments.net}.voltage.csv")
    if not os.path.isfile(path):
        sys.exit(f"ir_drop_map: cannot read {path}")

    # Worst drop in each bin
    bins = collections.defaultdict(float)
    worst = (0.0, None)
    with open(path) as file:
        for row in csv.DictReader(file):
            voltage = float(row["Voltage"])
            drop = voltage if arguments.net == "VSS" else supply - voltage
            x, y = float(row["X location"]), float(row["Y location"])
            key = (int(x // arguments.bin), int(y // arguments.bin))
            bins[key] = max(bins[key], drop)
            if drop > worst[0]:
                worst = (drop, (row["Instance"], x, y))
    if not bins:
        sys.exit(f"ir_drop_map: no rows in {path}")

    # Map, north at the top
    columns = max(key[0] for key in bins) + 1
    rows = max(key[1] for key in bins) + 1
    print(f"{arguments.net} worst {worst[0] * 1000:.2f} mV, {worst[0] / supply * 100:.2f}% at "
          f"{worst[1][0]} ({worst[1][1]:.1f}, {worst[1][2]:.1f})")
    print(f"drop in % of the {arguments.corner} supply, {supply:.2f} V, worst in each {arguments.bin:g} um bin, north at the top")
    print("   y  " + " ".join(f"{column * arguments.bin:4.0f}" for column in range(columns)))
    for row in reversed(range(rows)):
        cells = [f"{bins[(column, row)] / supply * 100:4.2f}" if (column, row) in bins else "   ."
                 for column in range(columns)]
        print(f"{row * arguments.bin:4.0f}  " + " ".join(cells))


main()
