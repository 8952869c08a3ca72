#!/usr/bin/env python3
"""One run of the testbench on a gate-level netlist, judged as a bench run on the RTL."""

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
TOP = "rsb_tb"
# The memory models of the configuration's macros, in the order of its design description
MEMORY_MODELS = [f"tb/models/{macro}.sv" for macro in json.loads((ROOT /
    os.environ.get("RSB_DESIGN_JSON", "design.json")).read_text())["macros"]]
TIMEOUT_S = 1800

# Lines that fail a run wherever they stand
FAILURE = re.compile(r"BENCH FAIL|\$error|^\s*(%?Error|ERROR)\b|Assertion failed|\$fatal|FATAL", re.MULTILINE)


def fail(name, message):
    print(f"gate_bench: {message}")
    print(f"FAIL gate_bench {name}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--bench", nargs="+", required=True, help="bench sources, packages first")
    parser.add_argument("--plusargs", required=True, help="the run, as the design description names it")
    parser.add_argument("--period-ns", type=float, required=True, help="clk_core period, added last as sign-off does")
    parser.add_argument("--out", required=True)
    parser.add_argument("--expect-fail", action="store_true",
                        help="bad input: pass only when the bench itself fails the run")
    args = parser.parse_args()

    name = ",".join(word.lstrip("+") for word in args.plusargs.split())
    command = os.environ.get("CHECK_SIM_COMMAND")
    library = os.environ.get("CHECK_SIM_LIBRARY")
    if not command or not library:
        fail(name, "CHECK_SIM_COMMAND and CHECK_SIM_LIBRARY must be set")
    platform = os.environ.get("PLATFORM_DIR", "")
    kit = sorted(str(model) for model in pathlib.Path(platform, "verilog", "stdcell").glob("asap7sc7p5t_*.v"))
    if not platform or not kit:
        fail(name, f"no kit cell models under PLATFORM_DIR={platform!r}/verilog/stdcell")
    missing = [path for path in args.bench if not (ROOT / path).is_file()]
    if missing:
        fail(name, "no bench file " + ", ".join(missing))
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Netlist without the physical cells, every cell on its RVT model
    netlist = out / "netlist.v"
    result = subprocess.run([sys.executable, str(ROOT / "scripts/sim_netlist.py"), args.netlist, str(netlist),
                             "--models", *kit, *MEMORY_MODELS], capture_output=True, text=True)
    print(result.stdout.strip())
    if result.returncode != 0:
        fail(name, result.stderr.strip())

    sources = [library.format(path=model) for model in kit] + MEMORY_MODELS + [str(netlist)] + args.bench
    file_list = out / "files.f"
    file_list.write_text("\n".join(sources) + "\n")

    log = out / "sim.log"
    argv = shlex.split(command.format(files=file_list, top=TOP)) + args.plusargs.split() + [f"+period_ns={args.period_ns}"]
    (out / "sim.cmd").write_text(shlex.join(argv) + "\n")
    print(f"{shlex.join(argv)} > {log}")
    start = time.monotonic()
    with open(log, "w") as stream:
        try:
            result = subprocess.run(argv, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
        except subprocess.TimeoutExpired:
            fail(name, f"the run was stopped after {TIMEOUT_S} s without a verdict (log {log})")
    seconds = time.monotonic() - start
    text = log.read_text(errors="replace")
    lines = [line for line in text.splitlines() if line.strip()]
    failures = [line for line in lines if FAILURE.search(line)]

    # The bench prints its finding, with the time and cycles, on the line before BENCH FAIL
    findings = [lines[index - 1] for index, line in enumerate(lines) if "BENCH FAIL" in line and index > 0]
    shown = findings + [line for line in failures if "BENCH FAIL" not in line]
    bench_failed = any("BENCH FAIL" in line for line in lines)
    passed = bool(lines) and lines[-1].strip() == "BENCH PASS" and not failures and result.returncode == 0
    print(f"FIGURE gate_bench_seconds {seconds:.1f}")

    # The bad input must be failed by the bench, not by a build error or a crash
    if args.expect_fail:
        if passed:
            fail(name, f"the bad input passed (log {log})")
        if not bench_failed:
            print("\n".join(lines[-20:]))
            fail(name, f"the run on the bad input ended with exit code {result.returncode} and no BENCH FAIL, "
                       f"so the bench did not judge it (log {log})")
        for line in shown[:6]:
            print(line)
        print(f"PASS gate_bench {name}: the bad input fails the run")
        return

    if passed:
        for line in lines[-4:-1]:
            print(line)
        print(f"PASS gate_bench {name}")
        return
    if failures:
        for line in shown[:6]:
            print(line)
    elif not lines or lines[-1].strip() != "BENCH PASS":
        print("\n".join(lines[-20:]))
        print(f"gate_bench: the run's last line is not BENCH PASS (exit code {result.returncode})")
    else:
        print(f"gate_bench: BENCH PASS, but the simulator exited with code {result.returncode}")
    fail(name, f"log {log}")


if __name__ == "__main__":
    main()
