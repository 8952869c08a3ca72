#!/usr/bin/env python3
"""Idle and quarter-load power against full load, from the power reports of the three windows."""

import argparse
import os
import pathlib
import re
import sys

# Memory power when enabled every cycle, in mW; a disabled cycle costs 5% of it. A speed grade's
# limits file gives its own figures under [power] macro_mw (--limits), which then replace these.
MACRO_MW = {"fakeram_256x128": 4.0, "fakeram7_64x256": 3.5, "fakeram7_128x64": 2.0}
DISABLED_SHARE = 0.05
# Memories in the block: 14, or the count that the configuration's RSB_MACRO_COUNT gives (10 where
# the staging store is four 256x256 macros)
MACRO_COUNT = int(os.environ.get("RSB_MACRO_COUNT", "14"))
MIN_ANNOTATED_PCT = 95.0
IDLE_LIMIT_PCT = 15.0
QUARTER_LIMIT_PCT = 40.0


def fail(message):
    print(f"power_targets: {message}")
    print("FAIL power_targets")
    sys.exit(1)


def use_limits(path):
    """Take the memories' enabled power from a limits file's [power] macro_mw."""
    import tomllib
    try:
        with open(path, "rb") as handle:
            figures = tomllib.load(handle).get("power", {}).get("macro_mw")
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    if not isinstance(figures, dict) or not figures:
        fail(f"{path} gives no [power] macro_mw")
    MACRO_MW.clear()
    MACRO_MW.update({name: float(value) for name, value in figures.items()})
    print("NOTE power_targets: memory power from " + path + ": "
          + ", ".join(f"{name} {MACRO_MW[name]:g} mW" for name in sorted(MACRO_MW)))


def read_report(path, run):
    if not path.is_file():
        fail(f"no power report {path}")
    text = path.read_text(errors="replace")
    if not re.search(rf"^DONE power_report {run}$", text, re.MULTILINE):
        fail(f"{path} ends without its verdict")
    figures = dict(re.findall(rf"^FIGURE (power_{run}_\w+) (\S+)$", text, re.MULTILINE))
    stdcell = figures.get(f"power_{run}_stdcell_mw")
    if stdcell is None:
        fail(f"{path} has no standard-cell power")
    macros = re.findall(r"^MACRO (\S+) (\S+) (\S+) (\S+)$", text, re.MULTILINE)
    if len(macros) != MACRO_COUNT:
        fail(f"{path} lists {len(macros)} memories, not {MACRO_COUNT}")
    macro_mw = 0.0
    for name, cell, duty, origin in macros:
        if cell not in MACRO_MW:
            fail(f"{path}: no power figure for memory {cell}")
        if origin in ("propagated", "unknown", "default", "constant"):
            fail(f"{path}: the chip enable of {name} has no simulated activity ({origin})")
        enabled = float(duty)
        macro_mw += MACRO_MW[cell] * (enabled + DISABLED_SHARE * (1.0 - enabled))
    extracted = re.search(rf"^NOTE power_report: {run}, parasitics extracted", text, re.MULTILINE) is not None

    # The window that the activity came from
    activity = path.with_name(f"{run}_activity.log")
    if not activity.is_file():
        fail(f"no activity log {activity}")
    text = activity.read_text(errors="replace")
    if not re.search(rf"^PASS power_activity {run}$", text, re.MULTILINE):
        fail(f"{activity} ends without its pass")
    figures.update(re.findall(rf"^FIGURE (power_{run}_\w+) (\S+)$", text, re.MULTILINE))
    for edge in ("from", "to"):
        if f"power_{run}_{edge}_ns" not in figures:
            fail(f"{activity} has no power_{run}_{edge}_ns")
    return float(stdcell), macro_mw, figures, extracted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True,
                        help="folder with the report and the activity log of each run (idle.log, idle_activity.log, ...)")
    parser.add_argument("--limits", help="limits file whose [power] macro_mw gives the memories' enabled power")
    args = parser.parse_args()
    if args.limits:
        use_limits(args.limits)
    folder = pathlib.Path(args.reports)

    power = {}
    extracted = True
    for run in ("idle", "quarter", "workload"):
        stdcell, macro, figures, run_extracted = read_report(folder / f"{run}.log", run)
        extracted = extracted and run_extracted
        power[run] = (stdcell, macro)
        annotated = figures.get(f"power_{run}_annotated_clock_pins_pct", "none")
        print(f"FIGURE power_{run}_stdcell_mw {stdcell:.3f}")
        print(f"FIGURE power_{run}_macro_mw {macro:.3f}")
        print(f"FIGURE power_{run}_total_mw {stdcell + macro:.3f}")
        print(f"FIGURE power_{run}_annotated_clock_pins_pct {annotated}")
        print(f"FIGURE power_{run}_from_ns {figures[f'power_{run}_from_ns']}")
        print(f"FIGURE power_{run}_to_ns {figures[f'power_{run}_to_ns']}")
        if annotated == "none" or float(annotated) < MIN_ANNOTATED_PCT:
            fail(f"the {run} activity reaches {annotated}% of register clock pins, under {MIN_ANNOTATED_PCT:.0f}%")

    full_stdcell, full_macro = power["workload"]
    if full_stdcell <= 0.0:
        fail("full-load standard-cell power is zero")
    idle_pct = 100.0 * power["idle"][0] / full_stdcell
    quarter_pct = 100.0 * sum(power["quarter"]) / (full_stdcell + full_macro)
    print(f"FIGURE power_idle_stdcell_pct {idle_pct:.2f}")
    print(f"FIGURE power_quarter_total_pct {quarter_pct:.2f}")
    if not extracted:
        print("NOTE power_targets: estimates, from placement parasitics and the typical-only memory views")
    else:
        print("NOTE power_targets: estimates, since the memory views are typical only")

    failed = False
    if idle_pct <= IDLE_LIMIT_PCT:
        print(f"PASS power_idle: idle standard-cell power is {idle_pct:.2f}% of full load, at most {IDLE_LIMIT_PCT:.0f}%")
    else:
        print(f"FAIL power_idle: idle standard-cell power is {idle_pct:.2f}% of full load, at most {IDLE_LIMIT_PCT:.0f}%")
        failed = True
    if quarter_pct <= QUARTER_LIMIT_PCT:
        print(f"PASS power_quarter: quarter-load total power is {quarter_pct:.2f}% of full load, "
              f"at most {QUARTER_LIMIT_PCT:.0f}%")
    else:
        print(f"FAIL power_quarter: quarter-load total power is {quarter_pct:.2f}% of full load, "
              f"at most {QUARTER_LIMIT_PCT:.0f}%")
        failed = True
    print("FAIL power_targets" if failed else "PASS power_targets")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
