#!/usr/bin/env python3
"""Timing models against the routed block, the abstract's pins against the interface, and the
written constraints against the project's, port group by port group, from the tables of
flow/views_compare.tcl."""

import argparse
import collections
import csv
import pathlib
import sys

# Largest difference between a model figure and the block's own that passes, in ps
TOLERANCE_PS = 2.0
# At the table indices of the inputs behind an arc between two outputs, which flow/views_arcs.tcl
# corrects, the model may read below the block (optimistic) by the writer's rounding alone
INDEX_OPTIMISM_PS = 0.05

# Edge of each port group (doc/interface.rst, Ports; clocks and resets from doc/plan.rst, Floorplan)
EXPECTED_SIDES = {
    "rx": "west",
    "hw": "east",
    "db": "north",
    "hdr": "north",
    "cr": "north",
    "cpl": "north",
    "desc": "south",
    "ring": "south",
    "scan": "south",
    "test_mode": "south",
    "clk_core": "north",
    "rst_core_n": "north",
    "clk_ring": "south",
    "rst_ring_n": "south",
}
SIDE_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "north": {"M5", "M7"}, "south": {"M5", "M7"}}
SUPPLY_LAYER = "M9"
BLOCKED_LAYERS = {f"M{index}" for index in range(1, 9)}

KIND_NAMES = {
    "setup": "setup",
    "hold": "hold",
    "recovery": "recovery",
    "removal": "removal",
    "clock_to_output_max": "clock to output, late",
    "clock_to_output_min": "clock to output, early",
    "through_max": "input to output, late",
    "through_min": "input to output, early",
    "max_delay_to_output": "set_max_delay to an output",
}
# Kinds whose worst figure is the smallest; for the others it is the largest
EARLY_KINDS = {"clock_to_output_min", "through_min"}


class CheckError(Exception):
    pass


def read_table(path):
    if not path.is_file():
        raise CheckError(f"no table {path}")
    with path.open() as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise CheckError(f"table {path} is empty")
    return rows


def group_of(port):
    base = port.split("[")[0]
    if base in EXPECTED_SIDES:
        return base
    prefix = base.split("_")[0]
    if prefix not in EXPECTED_SIDES:
        raise CheckError(f"port {port} belongs to no interface group")
    return prefix


def port_figures(path):
    figures = {}
    for row in read_table(path):
        try:
            value = float(row["ps"])
        except ValueError as error:
            raise CheckError(f"{path}: unreadable figure in {row}") from error
        figures[(row["port"], row["direction"], row["kind"], row["clock"])] = value
    return figures


# Conditions of the comparison, as flow/views_compare.tcl sets them: the constraints' ideal edges and
# loads, slower edges with a heavier load, and the project's port drivers with that load
CONDITIONS = {"": "constraints", "_edges": "40 ps edges, 20 fF", "_drivers": "port drivers, 20 fF"}


def compare_timing(folder, corner, suffix, lines, table):
    block = port_figures(folder / f"block_{corner}{suffix}.tsv")
    model = port_figures(folder / f"model_{corner}{suffix}.tsv")
    label = f"{corner} {CONDITIONS[suffix]}"
    failures = 0
    groups = collections.defaultdict(list)
    for key in sorted(set(block) | set(model)):
        port, direction, kind, clock = key
        if kind == "max_delay_to_register":
            lines.append(f"NOTE timing {label}, {port} {kind}: set_max_delay bound into the block, which a model "
                         f"does not carry, block {block.get(key, '-')} ps, model {model.get(key, '-')} ps")
            continue
        if kind not in KIND_NAMES:
            raise CheckError(f"unknown kind {kind} at {port}")
        if key not in block or key not in model:
            side = "block" if key in block else "model"
            lines.append(f"FAIL timing {label}, {port} {kind} {clock}: only the {side} has this figure")
            failures += 1
            continue
        groups[(group_of(port), direction, kind, clock)].append((port, block[key], model[key]))
    if not groups:
        raise CheckError(f"no port figure to compare at {label}")

    for (group, direction, kind, clock), figures in sorted(groups.items()):
        pick = min if kind in EARLY_KINDS else max
        block_worst = pick(value for _, value, _ in figures)
        model_worst = pick(value for _, _, value in figures)
        port, block_value, model_value = max(figures, key=lambda item: abs(item[2] - item[1]))
        difference = model_value - block_value
        verdict = "PASS" if abs(difference) <= TOLERANCE_PS else "FAIL"
        failures += verdict == "FAIL"
        name = group if "_" in group else f"{group}_* {direction}"
        lines.append(f"{verdict} timing {label}, {name} {kind} {clock}: {len(figures)} ports, block {block_worst:.1f} ps, "
                     f"model {model_worst:.1f} ps, largest difference {difference:+.2f} ps at {port}")
        table[(name, KIND_NAMES[kind], clock)][label] = (block_worst, model_worst, difference, len(figures))
    return failures


def compare_index(folder, corner, lines):
    """The model read back against the block at every index of the tables that flow/views_arcs.tcl
    timed, one figure a table index (a setup or hold figure: the larger needs more)."""
    block = read_index(folder / f"block_index_{corner}.tsv")
    model = read_index(folder / f"model_index_{corner}.tsv")
    if set(block) != set(model):
        raise CheckError(f"index points differ between block and model at {corner}")
    if not block:
        lines.append(f"NOTE index {corner}: no input reaches an arc between two outputs, no index point")
        return 0
    failures = 0
    tables = collections.defaultdict(list)
    for key in block:
        pin, timing_type, clock, edge, clock_value, port_value = key
        tables[(pin, timing_type, clock, edge)].append((clock_value, port_value, block[key], model[key]))
    for (pin, timing_type, clock, edge), points in sorted(tables.items()):
        timed = [(c, p, b, m) for c, p, b, m in points if b is not None or m is not None]
        if any(b is None or m is None for _, _, b, m in timed):
            lines.append(f"FAIL index {corner} {pin} {timing_type} {edge} {clock}: a figure on one side only")
            failures += 1
            continue
        if not timed:
            lines.append(f"NOTE index {corner} {pin} {timing_type} {edge} {clock}: no check at any of "
                         f"{len(points)} indices in either")
            continue
        low = min(timed, key=lambda item: item[3] - item[2])
        high = max(timed, key=lambda item: item[3] - item[2])
        bad = [item for item in timed if item[3] - item[2] < -INDEX_OPTIMISM_PS or abs(item[3] - item[2]) > TOLERANCE_PS]
        verdict = "FAIL" if bad else "PASS"
        failures += bool(bad)
        lines.append(f"{verdict} index {corner} {pin} {timing_type} {edge} {clock}: {len(timed)} indices, model less "
                     f"block {low[3] - low[2]:+.2f} ps at {low[0]} / {low[1]} to {high[3] - high[2]:+.2f} ps at "
                     f"{high[0]} / {high[1]}" + (f", {len(bad)} out of bounds" if bad else ""))
    return failures


def read_index(path):
    if not path.is_file():
        raise CheckError(f"no table {path}")
    with path.open() as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames is None or "ps" not in reader.fieldnames:
            raise CheckError(f"table {path} has no header")
        figures = {}
        for row in reader:
            key = (row["pin"], row["timing_type"], row["clock"], row["edge"], row["clock_value"], row["port_value"])
            figures[key] = None if row["ps"] == "-" else float(row["ps"])
    return figures


def check_abstract(folder, lines):
    ports = {row["port"]: row["direction"] for row in read_table(folder / "ports.tsv")}
    pins = collections.defaultdict(list)
    obstructions = set()
    for row in read_table(folder / "lef_pins.tsv"):
        if row["pin"] == "OBS":
            obstructions.add(row["layer"])
        else:
            pins[row["pin"]].append(row)
    failures = 0
    by_side = collections.Counter()
    for port in sorted(ports):
        shapes = pins.get(port, [])
        expected = EXPECTED_SIDES[group_of(port)]
        if len(shapes) != 1 or shapes[0]["shapes"] != "1":
            lines.append(f"FAIL lef {port}: {sum(int(row['shapes']) for row in shapes)} shapes, expected one")
            failures += 1
            continue
        row = shapes[0]
        by_side[(row["side"], row["layer"])] += 1
        if row["side"] != expected or row["layer"] not in SIDE_LAYERS[expected]:
            lines.append(f"FAIL lef {port}: on {row['layer']} at the {row['side']} edge, expected the {expected} "
                         f"edge on {' or '.join(sorted(SIDE_LAYERS[expected]))}")
            failures += 1
    extra = sorted(set(pins) - set(ports) - {"VDD", "VSS"})
    if extra:
        lines.append(f"FAIL lef: pins that the block lacks: {', '.join(extra[:10])}")
        failures += 1

    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        rows = pins.get(supply, [])
        straps = sum(int(row["shapes"]) for row in rows)
        if not rows or any(row["use"] != use or row["layer"] != SUPPLY_LAYER or row["side"] != "over" for row in rows):
            lines.append(f"FAIL lef {supply}: expected {use} straps on {SUPPLY_LAYER} over the block, found "
                         + ", ".join(f"{row['use']} {row['layer']} {row['side']}" for row in rows))
            failures += 1
        else:
            lines.append(f"PASS lef {supply}: {use}, {straps} straps on {SUPPLY_LAYER}")
    if obstructions != BLOCKED_LAYERS:
        lines.append(f"FAIL lef obstructions on {' '.join(sorted(obstructions))}, expected M1 to M8 blocked and M9 open")
        failures += 1
    else:
        lines.append("PASS lef obstructions: M1 to M8 blocked over the block, M9 open to the supply straps")

    for (side, layer), count in sorted(by_side.items()):
        lines.append(f"NOTE lef pins: {count} on {layer} at the {side} edge")
    if not failures:
        lines.append(f"PASS lef: {len(ports)} signal pins, each on its interface's edge and layers")
    return failures


# Groups of the written constraints' comparison: each interface's inputs and outputs, and the
# paths between registers
SDC_PORT_GROUPS = ["rx", "desc", "hw", "db", "hdr", "cr", "cpl", "ring", "scan"]
SDC_GROUPS = [(f"{prefix}_*", direction) for prefix in SDC_PORT_GROUPS for direction in ("input", "output")]
SDC_GROUPS.append(("internal", "register"))
SDC_SIDES = ("setup", "hold")


def group_name(group, direction):
    return "register to register" if direction == "register" else f"{group} {direction}s"


def read_group_slacks(path):
    """{(group, direction, side): {(clock, check): (ps, endpoints, startpoint, endpoint)}} and the
    port count of each group"""
    slacks = collections.defaultdict(dict)
    ports = {}
    for row in read_table(path):
        key = (row["group"], row["direction"], row["side"])
        ports[key[:2]] = int(row["ports"])
        if row["clock"] == "-":
            if row["endpoints"] != "0" or row["ps"] != "-":
                raise CheckError(f"{path}: a row without a clock has paths: {row}")
            slacks.setdefault(key, {})
            continue
        try:
            value = float(row["ps"])
        except ValueError as error:
            raise CheckError(f"{path}: unreadable slack in {row}") from error
        slacks[key][(row["clock"], row["check"])] = (value, int(row["endpoints"]), row["startpoint"], row["endpoint"])
    return slacks, ports


def check_constraints(folder, mode, corner, lines, sdc_table, empty_groups):
    path = folder / f"sdc_{mode}_{corner}.tsv"
    if not path.is_file():
        raise CheckError(f"no table {path}")
    with path.open() as handle:
        rows = {row[0]: row for row in csv.reader(handle, delimiter="\t")}
    if set(rows) != {"written", "project"}:
        raise CheckError(f"constraints of {mode} at {corner}: expected the written and the project's, found {sorted(rows)}")
    failures = 0
    written, project = rows["written"], rows["project"]
    if written[6] != "0":
        lines.append(f"FAIL sdc {mode} {corner}: {written[6]} queries of {written[1]} match nothing")
        failures += 1
    gaps = {label: (folder / f"check_setup_{mode}_{corner}_{label}.txt").read_text() for label in rows}
    if gaps["written"] != gaps["project"]:
        lines.append(f"FAIL sdc {mode} {corner}: check_setup finds other gaps under {written[1]} than under {project[1]}")
        failures += 1
    for index, name in ((2, "setup"), (3, "hold")):
        difference = float(written[index]) - float(project[index])
        verdict = "PASS" if abs(difference) <= TOLERANCE_PS else "FAIL"
        failures += verdict == "FAIL"
        lines.append(f"{verdict} sdc {mode} {corner} block {name}: worst slack {float(written[index]):.2f} ps from the "
                     f"written file, {float(project[index]):.2f} ps from the project's, {difference:+.2f} ps")

    # Group by group, each clock and check at the endpoint on its own
    tables = {label: read_group_slacks(folder / f"sdc_groups_{mode}_{corner}_{label}.tsv") for label in ("written", "project")}
    (written_slacks, written_ports), (project_slacks, project_ports) = tables["written"], tables["project"]
    unknown = (set(written_ports) | set(project_ports)) - set(SDC_GROUPS)
    if unknown:
        raise CheckError(f"constraints of {mode} at {corner}: groups that the comparison does not know: {sorted(unknown)}")
    for group, direction in SDC_GROUPS:
        if written_ports.get((group, direction)) != project_ports.get((group, direction)):
            raise CheckError(f"constraints of {mode} at {corner}: the two sessions count other ports in {group} {direction}")
        for side in SDC_SIDES:
            key = (group, direction, side)
            label = f"sdc {mode} {corner} {group_name(group, direction)} {side}"
            if key not in written_slacks or key not in project_slacks:
                raise CheckError(f"{label}: no row in the table of {'the written file' if key not in written_slacks else 'the project'}")
            written_figures, project_figures = written_slacks[key], project_slacks[key]
            if not written_figures and not project_figures:
                ports = written_ports[(group, direction)]
                reason = "the block has no such ports" if ports == 0 else f"no timed path under either file ({ports} ports)"
                lines.append(f"NONE {label}: {reason}")
                empty_groups[0] += 1
                sdc_table[(mode, corner, group_name(group, direction), side, "-", "-")] = None
                continue
            for clock, check in sorted(set(written_figures) | set(project_figures)):
                if (clock, check) not in written_figures or (clock, check) not in project_figures:
                    only = "written file" if (clock, check) in written_figures else "project's"
                    lines.append(f"FAIL {label} {clock} {check}: paths only under the {only} constraints")
                    failures += 1
                    continue
                written_ps, endpoints, startpoint, endpoint = written_figures[(clock, check)]
                project_ps, project_endpoints, _, _ = project_figures[(clock, check)]
                difference = written_ps - project_ps
                verdict = "PASS" if abs(difference) <= TOLERANCE_PS else "FAIL"
                failures += verdict == "FAIL"
                counts = f"{endpoints} endpoints" if endpoints == project_endpoints else \
                         f"{endpoints} and {project_endpoints} endpoints"
                lines.append(f"{verdict} {label} {clock} {check}: worst slack {written_ps:.2f} ps written, "
                             f"{project_ps:.2f} ps project, {difference:+.2f} ps, {counts}, {startpoint} to {endpoint}")
                sdc_table[(mode, corner, group_name(group, direction), side, clock, check)] = (written_ps, project_ps, difference)
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", type=pathlib.Path, required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="*", default=[])
    parser.add_argument("--index", action="store_true",
                        help="also compare the figures at the table indices of flow/views_arcs.tcl")
    args = parser.parse_args()
    if not args.dir.is_dir():
        print(f"FAIL views_compare: no folder {args.dir}")
        return 1

    lines = []
    table = collections.defaultdict(dict)
    sdc_table = {}
    empty_groups = [0]
    failures = 0
    try:
        for corner in args.corners:
            for suffix in CONDITIONS:
                failures += compare_timing(args.dir, corner, suffix, lines, table)
            if args.index:
                failures += compare_index(args.dir, corner, lines)
        failures += check_abstract(args.dir, lines)
        for mode in args.modes:
            for corner in args.corners:
                failures += check_constraints(args.dir, mode, corner, lines, sdc_table, empty_groups)
    except (CheckError, OSError, IndexError, KeyError, ValueError) as error:
        lines.append(f"FAIL views_compare: {error}")
        failures += 1

    # Port groups, model against block, for the run record
    labels = [f"{corner} {condition}" for corner in args.corners for condition in CONDITIONS.values()]
    header = ["group", "figure", "clock"] + [f"{label}: block / model / diff" for label in labels]
    summary = ["\t".join(header)]
    for (name, kind, clock), figures in sorted(table.items()):
        cells = [f"{c[0]:.1f} / {c[1]:.1f} / {c[2]:+.2f}" if (c := figures.get(label)) else "-" for label in labels]
        summary.append("\t".join([name, kind, clock] + cells))
    (args.dir / "summary.tsv").write_text("\n".join(summary) + "\n")

    # Written constraints against the project's, group by group, for the run record
    summary = ["\t".join(["mode", "corner", "group", "side", "clock", "check", "written ps", "project ps", "difference ps"])]
    for key, figures in sorted(sdc_table.items()):
        cells = [f"{figures[0]:.2f}", f"{figures[1]:.2f}", f"{figures[2]:+.2f}"] if figures else ["none", "none", "-"]
        summary.append("\t".join(list(key) + cells))
    (args.dir / "sdc_summary.tsv").write_text("\n".join(summary) + "\n")

    verdict = "PASS" if not failures else "FAIL"
    empty = f", {empty_groups[0]} constraint groups without paths (NONE)" if empty_groups[0] else ""
    lines.append(f"{verdict} views_compare: {failures} failures, tolerance {TOLERANCE_PS} ps{empty}")
    (args.dir / "report.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
