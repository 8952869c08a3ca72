#!/usr/bin/env python3
"""Scan shift simulation of a stitched netlist against its chain order file."""

import argparse
import collections
import json
import os
import pathlib
import re
import shlex
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
BENCH = "tests/scan/rsb_scan_shift_tb.sv"
TOP = "rsb_scan_shift_tb"
CHAINS = 8
# The memory models of the configuration's macros, in the order of its design description
MEMORY_MODELS = [f"tb/models/{macro}.sv" for macro in json.loads((ROOT /
    os.environ.get("RSB_DESIGN_JSON", "design.json")).read_text())["macros"]]
SCAN_CELL = re.compile(r"^\s*SDF\w+_ASAP7_75t_\w+\s+(\\\S+|\w+)\s*\(", re.MULTILINE)


def fail(message):
    print(f"scan_shift: {message}")
    print("FAIL scan_shift")
    sys.exit(1)


def read_order(path):
    if not path.is_file():
        fail(f"no chain order file {path}")
    chains = collections.defaultdict(list)
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            fail(f"{path}:{number}: cannot read '{line}'")
        chain, position, name = int(fields[0]), int(fields[1]), fields[2]
        if position != len(chains[chain]):
            fail(f"{path}:{number}: chain {chain} position {position} out of order")
        chains[chain].append(name)
    missing = [chain for chain in range(CHAINS) if not chains.get(chain)]
    if missing:
        fail(f"{path} lists no flop for chain {', '.join(map(str, missing))}")
    extra = sorted(set(chains) - set(range(CHAINS)))
    if extra:
        fail(f"{path} lists chains beyond the {CHAINS} ports: {extra}")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--order", required=True, help="chain order file: chain position instance")
    parser.add_argument("--out", required=True)
    parser.add_argument("--expect-fail-chain", type=int, metavar="CHAIN",
                        help="bad input: pass only when this chain fails and every other chain passes")
    args = parser.parse_args()

    command = os.environ.get("CHECK_SIM_COMMAND")
    library = os.environ.get("CHECK_SIM_LIBRARY")
    platform = os.environ.get("PLATFORM_DIR", "")
    if not command or not library:
        fail("CHECK_SIM_COMMAND and CHECK_SIM_LIBRARY must be set")
    kit = sorted(str(model) for model in pathlib.Path(platform, "verilog", "stdcell").glob("asap7sc7p5t_*.v"))
    if not kit:
        fail(f"no kit cell models under PLATFORM_DIR={platform!r}/verilog/stdcell")
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    chains = read_order(pathlib.Path(args.order))
    netlist = out / "netlist.v"
    result = subprocess.run([sys.executable, str(ROOT / "scripts/sim_netlist.py"), args.netlist, str(netlist),
                             "--models", *kit, *MEMORY_MODELS], capture_output=True, text=True)
    print(result.stdout.strip())
    if result.returncode != 0:
        fail(result.stderr.strip())

    # Every listed flop must be a scan flop of the netlist
    scan_flops = {name.lstrip("\\") for name in SCAN_CELL.findall(netlist.read_text())}
    listed = [name for chain in range(CHAINS) for name in chains[chain]]
    unknown = [name for name in listed if name not in scan_flops]
    if unknown:
        fail(f"{len(unknown)} listed flops are not scan flops of the netlist, first {unknown[0]}")
    if len(set(listed)) != len(listed):
        fail("a flop is listed twice")
    print(f"FIGURE scan_flops {len(scan_flops)}")
    print(f"FIGURE scan_flops_in_chains {len(listed)}")
    print(f"FIGURE scan_flops_outside_chains {len(scan_flops) - len(listed)}")

    # Every flop inverts, and the port buffers do not
    plusargs = []
    for chain in range(CHAINS):
        length = len(chains[chain])
        plusargs += [f"+length{chain}={length}", f"+invert{chain}={length % 2}"]
    sources = [library.format(path=model) for model in kit] + ["tb/rsb_memory_fault_pkg.sv"] + MEMORY_MODELS
    sources += [str(netlist), BENCH]
    file_list = out / "files.f"
    file_list.write_text("\n".join(sources + plusargs) + "\n")

    log = out / "sim.log"
    argv = shlex.split(command.format(files=file_list, top=TOP))
    print(f"{' '.join(argv)} > {log}")
    with open(log, "w") as stream:
        try:
            result = subprocess.run(argv, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT, timeout=3600)
        except subprocess.TimeoutExpired:
            fail("the simulation ran out of time")
    text = log.read_text(errors="replace")

    verdicts = {int(chain): verdict for verdict, chain in re.findall(r"^(PASS|FAIL) scan_chain(\d+)", text, re.MULTILINE)}
    for line in re.findall(r"^(?:FIGURE|PASS|FAIL) scan_chain\d.*$", text, re.MULTILINE):
        print(line)
    for line in re.findall(r"^FIGURE scan_chains_failing .*$", text, re.MULTILINE):
        print(line)
    if sorted(verdicts) != list(range(CHAINS)):
        print(text[-2000:])
        fail(f"the bench gave no verdict for every chain, exit code {result.returncode} (log {log})")

    if args.expect_fail_chain is not None:
        others = [chain for chain in range(CHAINS) if chain != args.expect_fail_chain and verdicts[chain] != "PASS"]
        if verdicts[args.expect_fail_chain] == "FAIL" and not others and result.returncode != 0:
            print(f"PASS scan_shift bad input: chain {args.expect_fail_chain} failed and no other")
            return
        print(f"FAIL scan_shift bad input: expected chain {args.expect_fail_chain} alone to fail (log {log})")
        sys.exit(1)

    passed = re.search(r"^PASS scan_shift$", text, re.MULTILINE) is not None
    if passed and all(verdict == "PASS" for verdict in verdicts.values()) and result.returncode == 0:
        print("PASS scan_shift")
        return
    print(f"log {log}")
    print("FAIL scan_shift")
    sys.exit(1)


if __name__ == "__main__":
    main()
