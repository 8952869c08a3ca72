#!/usr/bin/env python3
"""Threshold share and leakage of each layout stage.

Counts the placed standard cells of each DEF by threshold (taps, fill and decap left out) and sums
their leakage from the typical-corner Liberty files: for each cell, the leakage_power group
without a state condition on its VDD pin. A cell that no Liberty file gives, or a Liberty file
with another leakage unit, stops the report.

Usage: vt_report.py --libs LIB... --stage NAME=DEF... [--out FILE]
"""
import argparse
import gzip
import re
import sys

THRESHOLDS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
SKIPPED = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def fail(message):
    print(f"FAIL vt_report: {message}")
    sys.exit(1)


def read_leakage(paths):
    leakage = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        unit = re.search(r'leakage_power_unit\s*:\s*"?1pW"?', text)
        if not unit:
            fail(f"{path} does not give leakage in pW")
        for match in re.finditer(r"\n\s*cell\s*\(\s*(\S+?)\s*\)\s*\{", text):
            name = match.group(1)
            end = text.find("\n  cell (", match.end())
            body = text[match.end(): end if end > 0 else len(text)]
            body = re.split(r"\n\s*pin\s*\(", body)[0]
            value = None
            for group in re.finditer(r"leakage_power\s*\(\s*\)\s*\{([^}]*)\}", body):
                fields = group.group(1)
                if "when" in fields or not re.search(r"related_pg_pin\s*:\s*VDD", fields):
                    continue
                value = float(re.search(r"value\s*:\s*([-0-9.eE+]+)", fields).group(1))
            if value is not None:
                leakage[name] = value
    return leakage


def read_masters(path):
    counts = {}
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if in_components:
                match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if match:
                    counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    if not counts:
        fail(f"{path} has no components")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--stage", nargs="+", required=True, help="NAME=DEF")
    parser.add_argument("--out")
    args = parser.parse_args()
    leakage = read_leakage(args.libs)
    lines = ["Standard cells by threshold and their leakage at TT (Liberty's state-independent VDD leakage), taps and fill left out",
             f"{'stage':<10} {'cells':>7} {'LVT':>7} {'RVT':>7} {'SLVT':>7} {'SLVT %':>7} "
             f"{'LVT uW':>8} {'RVT uW':>8} {'SLVT uW':>8} {'total uW':>9}"]
    for stage in args.stage:
        name, _, path = stage.partition("=")
        counts = read_masters(path)
        cells = {key: 0 for key in THRESHOLDS}
        power = {key: 0.0 for key in THRESHOLDS}
        for master, count in counts.items():
            if SKIPPED.match(master) or master.startswith("fakeram"):
                continue
            threshold = re.search(r"_ASAP7_75t_([A-Z]+)$", master)
            if not threshold or threshold.group(1) not in THRESHOLDS:
                fail(f"{path}: no threshold in the cell name {master}")
            if master not in leakage:
                fail(f"no leakage for {master} in the given Liberty files")
            cells[threshold.group(1)] += count
            power[threshold.group(1)] += count * leakage[master] * 1e-6
        total = sum(cells.values())
        lines.append(f"{name:<10} {total:>7} {cells['L']:>7} {cells['R']:>7} {cells['SL']:>7} "
                     f"{100.0 * cells['SL'] / max(total, 1):>7.2f} {power['L']:>8.2f} {power['R']:>8.2f} "
                     f"{power['SL']:>8.2f} {sum(power.values()):>9.2f}")
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
