#!/usr/bin/env python3
"""Write the design description of a speed grade from design.json.

The grade differs from design.json only in the clk_core period (and target). With --check the
committed file must equal what this script writes; a difference or a missing file fails.
"""
import argparse
import json
import sys

GRADES = {"fast": {"clk_core": 0.869565}}


def grade_design(base, grade):
    design = json.loads(json.dumps(base))
    periods = GRADES[grade]
    seen = set()
    for clock in design["clocks"]:
        if clock["port"] in periods:
            clock["period_ns"] = periods[clock["port"]]
            clock["target_ns"] = periods[clock["port"]]
            seen.add(clock["port"])
    missing = set(periods) - seen
    if missing:
        raise SystemExit(f"grade_design: design.json has no clock {sorted(missing)}")
    return json.dumps(design, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", default="design.json")
    parser.add_argument("--grade", default="fast", choices=sorted(GRADES))
    parser.add_argument("--out", required=True)
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()
    with open(args.base) as handle:
        text = grade_design(json.load(handle), args.grade)
    if args.check:
        try:
            with open(args.out) as handle:
                committed = handle.read()
        except OSError as error:
            print(f"GRADE DESIGN FAIL: {error}")
            return 1
        if committed != text:
            print(f"GRADE DESIGN FAIL: {args.out} differs from what {sys.argv[0]} writes from {args.base}")
            return 1
        print(f"GRADE DESIGN PASS: {args.out} equals its generated text")
        return 0
    with open(args.out, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
