#!/usr/bin/env python3
"""Write the design description of an ECO, or of a compact derivative that carries ECO 1, from design.json.

The ECO's RTL and bench are copies of rtl/ and tb/ with the patches in eco/ applied, in the ECO's
build folder, and the description names those copies with the released bench's runs. (ECO 1's
own tests are an extra bench in its sign-off configuration. The compact derivative runs them as
the second test of one of those runs instead, with +then.) With --check the committed file must
equal what this script writes; a difference or a missing file fails.
"""
import argparse
import json
import sys

ECOS = {
    "eco1": {
        "source": "build/eco1/src",
    },
    # The compact derivative: ECO 1's patched sources in its own build folder. Its bench
    # (eco/compact_tb.patch) lets the idle run go on to the queue_enable test, since the twelve
    # runs that a description may hold are all taken.
    "compact": {
        "source": "build/compact/src",
        "then": {"+test=idle": "queue_enable"},
    },
    # The derivative with the staging store in four 256x256 macros: the compact derivative's
    # sources with eco/st256_rtl.patch on top, which adds the wider macro's wrapper, and the macro
    "st256": {
        "source": "build/st256/src",
        "then": {"+test=idle": "queue_enable"},
        "add_files": {"rtl/rsb_sram_256x128.sv": "rtl/rsb_sram_256x256.sv"},
        "add_macros": {"fakeram_256x128": "fakeram7_256x256"},
    },
}


def eco_design(base, eco):
    design = json.loads(json.dumps(base))
    source = ECOS[eco]["source"]

    def moved(path):
        if not (path.startswith("rtl/") or path.startswith("tb/")):
            raise SystemExit(f"eco_design: {path} is outside rtl/ and tb/")
        return f"{source}/{path}"

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])

    # Files and macros that the patches add, each after the one named
    for after, added in ECOS[eco].get("add_files", {}).items():
        design["files"].insert(design["files"].index(moved(after)) + 1, moved(added))
    for after, added in ECOS[eco].get("add_macros", {}).items():
        design["macros"].insert(design["macros"].index(after) + 1, added)

    then = ECOS[eco].get("then", {})
    runs = design["bench"]["plusargs"]
    for run, test in then.items():
        if run not in runs:
            raise SystemExit(f"eco_design: no run {run} in {runs}")
        runs[runs.index(run)] = f"{run} +then={test}"
    return json.dumps(design, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", default="design.json")
    parser.add_argument("--eco", default="eco1", choices=sorted(ECOS))
    parser.add_argument("--out", required=True)
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()
    with open(args.base) as handle:
        text = eco_design(json.load(handle), args.eco)
    if args.check:
        try:
            with open(args.out) as handle:
                committed = handle.read()
        except OSError as error:
            print(f"ECO DESIGN FAIL: {error}")
            return 1
        if committed != text:
            print(f"ECO DESIGN FAIL: {args.out} differs from what {sys.argv[0]} writes from {args.base}")
            return 1
        print(f"ECO DESIGN PASS: {args.out} equals its generated text")
        return 0
    with open(args.out, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
