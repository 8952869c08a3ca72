#!/usr/bin/env python3
"""Copy a gate-level netlist for simulation with the kit's RVT cell models."""

import argparse
import pathlib
import re
import sys

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)\w*_ASAP7_75t_\w+$")
CELL = re.compile(r"^(\s*)([A-Za-z][A-Za-z0-9_]*_ASAP7_75t_)(L|SL|R)(\s+)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
MODULE = re.compile(r"^\s*(module|primitive)\s+([A-Za-z_][A-Za-z0-9_$]*)", re.MULTILINE)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule", "supply0", "supply1"}


def defined_modules(paths):
    names = set()
    for path in paths:
        names.update(name for _, name in MODULE.findall(pathlib.Path(path).read_text(errors="replace")))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro model files")
    args = parser.parse_args()

    source = pathlib.Path(args.netlist)
    if not source.is_file():
        sys.exit(f"sim_netlist: no netlist {source}")
    models = defined_modules(args.models)

    lines = source.read_text().splitlines(keepends=True)
    own_modules = set(name for _, name in MODULE.findall("".join(lines)))
    out = []
    dropped = 0
    skipping = False
    used = set()
    for line in lines:
        if skipping:
            if ";" in line:
                skipping = False
            continue
        line = CELL.sub(lambda match: f"{match.group(1)}{match.group(2)}R{match.group(4)}", line)
        match = INSTANCE.match(line)
        if match and match.group(1) not in KEYWORDS:
            if PHYSICAL_ONLY.match(match.group(1)):
                dropped += 1
                skipping = ";" not in line
                continue
            used.add(match.group(1))
        out.append(line)

    missing = sorted(used - models - own_modules)
    if missing:
        sys.exit("sim_netlist: no simulation model for " + ", ".join(missing))
    pathlib.Path(args.output).write_text("".join(out))
    print(f"sim_netlist: {source} -> {args.output}, {len(used)} cell types, {dropped} tap, fill and decap cells left out")


if __name__ == "__main__":
    main()
