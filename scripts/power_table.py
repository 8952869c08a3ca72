#!/usr/bin/env python3
"""Power table of the idle, quarter-load and full-load windows, as reStructuredText, from the power-targets reports."""

import argparse
import pathlib
import sys

from power_targets import IDLE_LIMIT_PCT, QUARTER_LIMIT_PCT, read_report, use_limits

RUNS = {"idle": "Idle", "quarter": "Quarter load", "workload": "Full load"}
STDCELL_GROUPS = {"clock": "Clock tree", "sequential": "Registers", "combinational": "Logic"}


def fail(message):
    print(f"power_table: {message}")
    print("FAIL power_table")
    sys.exit(1)


def figure(figures, name):
    if name not in figures:
        fail(f"no figure {name}")
    return float(figures[name])


def list_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, help="folder of power-targets' reports and activity logs")
    parser.add_argument("--windows", required=True, help="windows.txt of power-activity")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    parser.add_argument("--layout", required=True, help="layout and parasitics that the reports read")
    parser.add_argument("--limits", help="limits file whose [power] macro_mw gives the memories' enabled power")
    args = parser.parse_args()
    if args.limits:
        use_limits(args.limits)
    folder = pathlib.Path(args.reports)

    windows = {}
    path = pathlib.Path(args.windows)
    if not path.is_file():
        fail(f"no windows file {path}")
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 4:
            fail(f"{path}: unparsed line {line!r}")
        windows[fields[0]] = [float(field) for field in fields[1:]]

    # Standard cells by group, each without its leakage, which has a column of its own
    rows = {}
    for run in RUNS:
        if run not in windows:
            fail(f"{path} has no {run} window")
        stdcell, memories, figures, extracted = read_report(folder / f"{run}.log", run)
        if not extracted:
            fail(f"the {run} report used no extracted parasitics")
        dynamic = {}
        leakage = 0.0
        for group in STDCELL_GROUPS:
            dynamic[group] = (figure(figures, f"power_{run}_{group}_internal_mw")
                              + figure(figures, f"power_{run}_{group}_switching_mw"))
            leakage += figure(figures, f"power_{run}_{group}_leakage_mw")
        if abs(sum(dynamic.values()) + leakage - stdcell) > 0.001:
            fail(f"the {run} groups add up to {sum(dynamic.values()) + leakage:.4f} mW, "
                 f"not the standard-cell {stdcell:.4f} mW")
        rows[run] = {"dynamic": dynamic, "leakage": leakage, "stdcell": stdcell, "memories": memories,
                     "figures": figures}

    full = rows["workload"]
    idle_pct = 100.0 * rows["idle"]["stdcell"] / full["stdcell"]
    quarter_pct = 100.0 * (rows["quarter"]["stdcell"] + rows["quarter"]["memories"]) / (full["stdcell"] + full["memories"])

    power_rows = []
    for run, title in RUNS.items():
        row = rows[run]
        cells = [title] + [f"{row['dynamic'][group]:.3f}" for group in STDCELL_GROUPS]
        cells += [f"{row['memories']:.3f}", f"{row['leakage']:.3f}", f"{row['stdcell'] + row['memories']:.3f}",
                  f"{row['stdcell']:.3f}"]
        power_rows.append(cells)
    power = list_table(["Window"] + [f"{title} (mW)" for title in STDCELL_GROUPS.values()]
                       + ["Memories (mW)", "Leakage (mW)", "Total (mW)", "Standard cells (mW)"],
                       power_rows, [16, 12, 12, 12, 12, 12, 12, 12])

    idle = rows["idle"]["stdcell"]
    quarter = rows["quarter"]["stdcell"] + rows["quarter"]["memories"]
    ratios = list_table(["Target", "Limit", "Estimate"], [
        ["Idle standard-cell power against full load", f"at most {IDLE_LIMIT_PCT:.0f}%",
         f"{idle_pct:.2f}% ({idle:.3f} of {full['stdcell']:.3f} mW)"],
        ["Quarter-load total power against full load", f"at most {QUARTER_LIMIT_PCT:.0f}%",
         f"{quarter_pct:.2f}% ({quarter:.3f} of {full['stdcell'] + full['memories']:.3f} mW)"],
    ], [50, 15, 35])

    window_rows = []
    for run, title in RUNS.items():
        start, end, steady = windows[run]
        figures = rows[run]["figures"]
        window_rows.append([title, f"{start:.0f} to {end:.0f}", f"{steady:.0f}",
                            f"{figure(figures, f'power_{run}_from_ns'):.0f} to {figure(figures, f'power_{run}_to_ns'):.0f}",
                            f"{figure(figures, f'power_{run}_beats_per_kcycle'):.1f}",
                            f"{figure(figures, f'power_{run}_completions_per_kcycle'):.1f}"])
    window = list_table(["Run", "Bench window (ns)", "Steady from (ns)", "Recorded (ns)", "Beats per 1,000 cycles",
                         "Completions per 1,000 cycles"], window_rows, [14, 18, 14, 18, 14, 14])

    text = f".. Made by make power-table from {folder} on {args.layout}\n\n{power}\n{ratios}\n{window}"
    pathlib.Path(args.out).write_text(text)
    print(text)
    print(f"FIGURE power_idle_stdcell_pct {idle_pct:.2f}")
    print(f"FIGURE power_quarter_total_pct {quarter_pct:.2f}")
    print(f"PASS power_table {args.out}")


if __name__ == "__main__":
    main()
