#!/usr/bin/env python3
"""Windows of the idle, quarter-load and full-load testbench runs on a netlist, and their switching activity as VCD."""

import argparse
import json
import os
import pathlib
import re
import shlex
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
TOP = "rsb_power_top"
WRAPPER = "tests/power/rsb_power_top.sv"
# The memory models of the configuration's macros, in the order of its design description
MEMORY_MODELS = [f"tb/models/{macro}.sv" for macro in json.loads((ROOT /
    os.environ.get("RSB_DESIGN_JSON", "design.json")).read_text())["macros"]]
RUNS = {"idle": "idle", "quarter": "quarter", "workload": "workload"}

# Runs whose window opens at steady state, once completions return; idle has no traffic to settle
TRAFFIC = {"quarter", "workload"}


def fail(message):
    print(f"power_activity: {message}")
    print("FAIL power_activity")
    sys.exit(1)


# clk_core period in ns that the bench applies (+period_ns); None keeps the bench's own default
PERIOD_NS = None


def run(command, file_list, test, log, extra):
    period = [f"+period_ns={PERIOD_NS}"] if PERIOD_NS is not None else []
    argv = shlex.split(command.format(files=file_list, top=TOP)) + [f"+test={test}"] + period + extra
    with open(log, "w") as stream:
        try:
            result = subprocess.run(argv, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT, timeout=3600)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode, pathlib.Path(log).read_text(errors="replace")


def release_reader(activity):
    """A reader blocked on the pipe would wait forever for a run that failed, so it gets an empty file."""
    for _ in range(600):
        try:
            os.close(os.open(activity, os.O_WRONLY | os.O_NONBLOCK))
            return
        except OSError:
            time.sleep(1)


def windows_of(command, file_list, out):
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
        begin, finish = float(start.group(1)), float(end.group(1))
        steady = begin
        if name in TRAFFIC:
            found = re.search(r"^FIGURE power_steady_from_ns (\S+)$", text, re.MULTILINE)
            if not found:
                fail(f"the {name} run printed no power_steady_from_ns, so no completion returned (log {log})")
            steady = max(begin, float(found.group(1)))
            if steady >= finish:
                fail(f"the {name} run reaches steady state at {steady:.0f} ns, after its window ends at {finish:.0f} ns")
        windows[name] = (begin, finish, steady)
        print(f"FIGURE power_{name}_window_ns {finish - begin:.0f}")
        print(f"FIGURE power_{name}_steady_window_ns {finish - steady:.0f}")
    (out / "windows.txt").write_text("".join(f"{name} {begin} {finish} {steady}\n"
                                             for name, (begin, finish, steady) in windows.items()))


def record(command, file_list, out, name, longest_ns, offset_ns):
    windows = {}
    path = out / "windows.txt"
    if path.is_file():
        for line in path.read_text().splitlines():
            fields = line.split()
            if len(fields) == 4:
                windows[fields[0]] = tuple(float(field) for field in fields[1:])
    activity = out / f"{name}.vcd"
    if name not in windows:
        release_reader(activity)
        fail(f"no window for the {name} run in {path}")
    _, finish, begin = windows[name]
    if name in TRAFFIC:
        begin += offset_ns
    elif offset_ns > 0:
        print(f"NOTE power_activity: {name} has no traffic to settle, so its window opens at the bench's start")
    if begin >= finish:
        release_reader(activity)
        fail(f"the {name} window ends at {finish:.0f} ns, before {begin:.0f} ns")
    if longest_ns > 0 and finish - begin > longest_ns:
        finish = begin + longest_ns
        print(f"NOTE power_activity: {name} recorded over {longest_ns:.0f} ns of its window")
    print(f"FIGURE power_{name}_from_ns {begin:.0f}")
    print(f"FIGURE power_{name}_to_ns {finish:.0f}")
    print(f"FIGURE power_{name}_recorded_ns {finish - begin:.0f}")
    log = out / f"{name}_activity.log"
    extra = [f"+power_from_ns={begin}", f"+power_to_ns={finish}", f"+power_file={activity}"]
    outcome = run(command, file_list, RUNS[name], log, extra)
    if outcome is None or outcome[0] != 0 or "power window closed" not in outcome[1]:
        release_reader(activity)
        fail(f"the {name} activity run failed (log {log})")

    # Traffic in the window
    counts = dict(re.findall(r"^FIGURE power_window_(\w+) (\d+)$", outcome[1], re.MULTILINE))
    if set(counts) != {"cycles", "beats", "completions"} or int(counts["cycles"]) == 0:
        fail(f"the {name} activity run printed no traffic counts (log {log})")
    for kind in ("beats", "completions"):
        print(f"FIGURE power_{name}_{kind}_per_kcycle {1000.0 * int(counts[kind]) / int(counts['cycles']):.1f}")
    print(f"PASS power_activity {name}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--record", choices=sorted(RUNS), help="record this run's window into OUT/RUN.vcd, "
                        "which may be a pipe to the power report; without it, find every run's window")
    parser.add_argument("--longest-ns", type=float, default=0.0,
                        help="record at most this much of a window from its steady start; 0 records the rest of it")
    parser.add_argument("--start-offset-ns", type=float, default=0.0,
                        help="open a window with traffic this long after its steady start")
    parser.add_argument("--period-ns", type=float, help="clk_core period of the speed grade, passed to the bench")
    args = parser.parse_args()
    global PERIOD_NS
    PERIOD_NS = args.period_ns

    command = os.environ.get("CHECK_SIM_COMMAND")
    library = os.environ.get("CHECK_SIM_LIBRARY")
    out = pathlib.Path(args.out).resolve()
    problem = None
    if not command or not library:
        problem = "CHECK_SIM_COMMAND and CHECK_SIM_LIBRARY must be set"
    elif args.period_ns is not None and args.period_ns <= 0:
        problem = "--period-ns must be positive"
    elif args.longest_ns < 0 or args.start_offset_ns < 0:
        problem = "--longest-ns and --start-offset-ns must not be negative"
    if problem:
        if args.record:
            release_reader(out / f"{args.record}.vcd")
        fail(problem)
    out.mkdir(parents=True, exist_ok=True)
    file_list = out / "files.f"

    if args.record:
        record(command, file_list, out, args.record, args.longest_ns, args.start_offset_ns)
        return

    platform = os.environ.get("PLATFORM_DIR", "")
    kit = sorted(str(model) for model in pathlib.Path(platform, "verilog", "stdcell").glob("asap7sc7p5t_*.v"))
    if not kit:
        fail(f"no kit cell models under PLATFORM_DIR={platform!r}/verilog/stdcell")
    netlist = out / "netlist.v"
    result = subprocess.run([sys.executable, str(ROOT / "scripts/sim_netlist.py"), args.netlist, str(netlist),
                             "--models", *kit, *MEMORY_MODELS], capture_output=True, text=True)
    print(result.stdout.strip())
    if result.returncode != 0:
        fail(result.stderr.strip())
    bench = json.loads((ROOT / os.environ.get("RSB_DESIGN_JSON", "design.json")).read_text())["bench"]["files"]
    sources = [library.format(path=model) for model in kit] + MEMORY_MODELS + [str(netlist)] + bench + [WRAPPER]
    file_list.write_text("\n".join(sources) + "\n")
    windows_of(command, file_list, out)
    print("PASS power_activity")


if __name__ == "__main__":
    main()
