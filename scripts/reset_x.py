#!/usr/bin/env python3
"""Four-state reset check of the RTL or a netlist."""

import argparse
import json
import os
import pathlib
import re
import shlex
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
BENCH = "tests/reset_x/rsb_reset_x_tb.sv"
TOP = "rsb_reset_x_tb"
# The memory models of the configuration's macros, in the order of its design description
MEMORY_MODELS = [f"tb/models/{macro}.sv" for macro in json.loads((ROOT /
    os.environ.get("RSB_DESIGN_JSON", "design.json")).read_text())["macros"]]


def fail(message):
    print(f"reset_x: {message}")
    print("FAIL reset_x")
    sys.exit(1)


def cell_models():
    platform = os.environ.get("PLATFORM_DIR", "")
    models = sorted(pathlib.Path(platform, "verilog", "stdcell").glob("asap7sc7p5t_*.v"))
    if not platform or not models:
        fail(f"no kit cell models under PLATFORM_DIR={platform!r}/verilog/stdcell")
    return [str(model) for model in models]


def patched_rtl(files, patch, out):
    copy = out / "patched"
    if copy.exists():
        shutil.rmtree(copy)
    for name in files:
        target = copy / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(ROOT / name, target)
    result = subprocess.run(["patch", "-p1", "-d", str(copy), "-i", str(ROOT / patch)],
                            capture_output=True, text=True)
    print(result.stdout.strip())
    if result.returncode != 0:
        fail(f"{patch} does not apply to the RTL: {result.stderr.strip()}")
    return [str(copy / name) for name in files]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", choices=["rtl", "netlist"], required=True)
    parser.add_argument("--netlist", help="gate-level netlist for --design netlist")
    parser.add_argument("--patch", help="patch applied to a copy of the RTL")
    parser.add_argument("--out", required=True)
    parser.add_argument("--expect-unknown", metavar="OUTPUT",
                        help="bad input: pass only when the check fails with OUTPUT unknown")
    args = parser.parse_args()

    command = os.environ.get("CHECK_SIM_COMMAND")
    if not command:
        fail("CHECK_SIM_COMMAND is not set")
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    kit = cell_models()
    library = os.environ.get("CHECK_SIM_LIBRARY")
    if not library:
        fail("CHECK_SIM_LIBRARY is not set")
    sources = [library.format(path=model) for model in kit] + ["tb/rsb_memory_fault_pkg.sv"] + MEMORY_MODELS
    if args.design == "rtl":
        files = json.loads((ROOT / os.environ.get("RSB_DESIGN_JSON", "design.json")).read_text())["files"]
        sources += patched_rtl(files, args.patch, out) if args.patch else files
    else:
        if not args.netlist:
            fail("--netlist is required for a netlist run")
        netlist = out / "netlist.v"
        result = subprocess.run([sys.executable, str(ROOT / "scripts/sim_netlist.py"), args.netlist, str(netlist),
                                 "--models", *kit, *MEMORY_MODELS], capture_output=True, text=True)
        print(result.stdout.strip())
        if result.returncode != 0:
            fail(result.stderr.strip())
        sources.append(str(netlist))
    sources.append(BENCH)
    file_list = out / "files.f"
    file_list.write_text("\n".join(sources) + "\n")

    log = out / "sim.log"
    argv = shlex.split(command.format(files=file_list, top=TOP))
    print(f"{' '.join(argv)} > {log}")
    with open(log, "w") as stream:
        try:
            result = subprocess.run(argv, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT, timeout=1800)
        except subprocess.TimeoutExpired:
            fail("the simulation ran out of time")
    text = log.read_text(errors="replace")

    figures = re.findall(r"^FIGURE (reset_x_\w+) (\S+)$", text, re.MULTILINE)
    unknown_lines = re.findall(r"^unknown output .*$", text, re.MULTILINE)
    for line in unknown_lines:
        print(line)
    for name, value in figures:
        print(f"FIGURE {name} {value}")
    passed = re.search(r"^PASS reset_x$", text, re.MULTILINE) is not None
    failed = re.search(r"^FAIL reset_x$", text, re.MULTILINE) is not None
    verdict_ok = passed and not failed and result.returncode == 0 and len(figures) == 4

    if args.expect_unknown:
        named = any(line.split()[2] == args.expect_unknown for line in unknown_lines)
        if failed and named:
            print(f"PASS reset_x bad input: {args.expect_unknown} reported unknown")
            return
        print(f"FAIL reset_x bad input: the check did not report {args.expect_unknown} unknown (log {log})")
        sys.exit(1)

    if verdict_ok:
        print("PASS reset_x")
        return
    if not passed and not failed:
        print(f"reset_x: the bench gave no verdict, exit code {result.returncode} (log {log})")
        print(text[-2000:])
    elif passed:
        print(f"reset_x: the bench passed but the run ended with exit code {result.returncode} (log {log})")
    print("FAIL reset_x")
    sys.exit(1)


if __name__ == "__main__":
    main()
