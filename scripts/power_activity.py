#!/usr/bin/env python3
"""Switching activity of a netlist over the idle, quarter-load and full-load testbench windows, as VCD."""

import argparse
import json
import os
import pathlib
import re
import shlex
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
TOP = "rsb_power_top"
WRAPPER = "tests/power/rsb_power_top.sv"
MEMORY_MODELS = ["tb/models/fakeram_256x128.sv", "tb/models/fakeram7_64x256.sv", "tb/models/fakeram7_128x64.sv"]
RUNS = {"idle": "idle", "quarter": "quarter", "workload": "workload"}


def fail(message):
    print(f"power_activity: {message}")
    print("FAIL power_activity")
    sys.exit(1)


def run(command, file_list, test, log, extra):
    argv = shlex.split(command.format(files=file_list, top=TOP)) + [f"+test={test}"] + extra
    with open(log, "w") as stream:
        try:
            result = subprocess.run(argv, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT, timeout=3600)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode, pathlib.Path(log).read_text(errors="replace")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    command = os.environ.get("CHECK_SIM_COMMAND")
    library = os.environ.get("CHECK_SIM_LIBRARY")
    if not command or not library:
        fail("CHECK_SIM_COMMAND and CHECK_SIM_LIBRARY must be set")
    platform = os.environ.get("PLATFORM_DIR", "")
    kit = sorted(str(model) for model in pathlib.Path(platform, "verilog", "stdcell").glob("asap7sc7p5t_*.v"))
    if not kit:
        fail(f"no kit cell models under PLATFORM_DIR={platform!r}/verilog/stdcell")
    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    netlist = out / "netlist.v"
    result = subprocess.run([sys.executable, str(ROOT / "scripts/sim_netlist.py"), args.netlist, str(netlist),
                             "--models", *kit, *MEMORY_MODELS], capture_output=True, text=True)
    print(result.stdout.strip())
    if result.returncode != 0:
        fail(result.stderr.strip())
    bench = json.loads((ROOT / "design.json").read_text())["bench"]["files"]
    sources = [library.format(path=model) for model in kit] + MEMORY_MODELS + [str(netlist)] + bench + [WRAPPER]
    file_list = out / "files.f"
    file_list.write_text("\n".join(sources) + "\n")

    # Whole runs for their windows, then each window again with its activity recorded
    windows = {}
    for name, test in RUNS.items():
        log = out / f"{name}_run.log"
        outcome = run(command, file_list, test, log, [])
        if outcome is None:
            fail(f"the {name} run ran out of time")
        code, text = outcome
        if code != 0 or not re.search(r"^BENCH PASS$", text, re.MULTILINE):
            fail(f"the {name} run did not pass on the netlist (log {log})")
        start = re.search(rf"^FIGURE {name}_start_ns (\S+)$", text, re.MULTILINE)
        end = re.search(rf"^FIGURE {name}_end_ns (\S+)$", text, re.MULTILINE)
        if not start or not end:
            fail(f"the {name} run printed no {name}_start_ns and {name}_end_ns")
        windows[name] = (float(start.group(1)), float(end.group(1)))
        print(f"FIGURE power_{name}_window_ns {windows[name][1] - windows[name][0]:.0f}")

    for name, test in RUNS.items():
        activity = out / f"{name}.vcd"
        activity.unlink(missing_ok=True)
        begin, finish = windows[name]
        log = out / f"{name}_activity.log"
        extra = [f"+power_from_ns={begin}", f"+power_to_ns={finish}", f"+power_file={activity}"]
        outcome = run(command, file_list, test, log, extra)
        if outcome is None:
            fail(f"the {name} activity run ran out of time")
        code, text = outcome
        if code != 0 or "power window closed" not in text or not activity.exists() or activity.stat().st_size == 0:
            fail(f"the {name} activity run left no activity file (log {log})")

    (out / "windows.txt").write_text("".join(f"{name} {begin} {finish}\n" for name, (begin, finish) in windows.items()))
    print("PASS power_activity")


if __name__ == "__main__":
    main()
