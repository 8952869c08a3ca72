#!/usr/bin/env python3
"""Hold slack of the tree stage's estimate against the routed extraction, by path class.

Reads two reports of flow/hold_classes.tcl: the tree stage's database on the placement estimate
(--estimate) and the routed database, before its repair, on our extraction (--routed). For each
class it gives the endpoints in both, how far the routed slack moved from the estimate (routed
minus estimate: negative is worse once routed), and the estimate target that would have left 90%
of the class's endpoints at or above the routed repair's margin (--margin, 6 ps): the margin minus
the class's 10th percentile of that move. The estimate's report should reach further than the
routed one, so that an endpoint short once routed has its estimate figure; the endpoints under the
margin that it lacks are counted. A report without its last line, or with a line that it cannot
read, fails.
"""
import argparse
import collections
import re
import sys

LINE = re.compile(r"^ENDPOINT (\S+) (input_port|output_port|memory|scan|gate_enable|flop) (-?[0-9.]+)$")
DONE = re.compile(r"^DONE hold_classes (\d+) endpoints$")


def read(path):
    endpoints = {}
    done = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            match = LINE.match(line)
            if match:
                endpoints[match.group(1)] = (match.group(2), float(match.group(3)))
                continue
            match = DONE.match(line)
            if match and done is None:
                done = int(match.group(1))
                continue
            raise SystemExit(f"HOLD CLASSES FAIL: {path}:{number}: cannot read '{line}'")
    if done is None:
        raise SystemExit(f"HOLD CLASSES FAIL: {path} ends without its DONE line")
    if done != len(endpoints):
        raise SystemExit(f"HOLD CLASSES FAIL: {path} says {done} endpoints and lists {len(endpoints)}")
    return endpoints


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--estimate", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--margin", type=float, default=6.0)
    args = parser.parse_args()
    estimate = read(args.estimate)
    routed = read(args.routed)
    moves = collections.defaultdict(list)
    routed_short = collections.Counter()
    for name, (cls, slack) in routed.items():
        if slack < args.margin:
            routed_short[cls] += 1
        if name in estimate:
            moves[cls].append(slack - estimate[name][1])
    print(f"{'class':<12} {'both':>6} {'routed<m':>8} {'median':>8} {'p10':>8} {'worst':>8} {'target':>8}")
    targets = {}
    for cls in sorted(set(moves) | set(routed_short)):
        values = moves.get(cls, [])
        if values:
            p10 = percentile(values, 0.1)
            targets[cls] = args.margin - p10
            print(f"{cls:<12} {len(values):>6} {routed_short[cls]:>8} {percentile(values, 0.5):>8.2f} "
                  f"{p10:>8.2f} {min(values):>8.2f} {targets[cls]:>8.2f}")
        else:
            print(f"{cls:<12} {0:>6} {routed_short[cls]:>8} {'-':>8} {'-':>8} {'-':>8} {'-':>8}")
    only_routed = sum(1 for name in routed if name not in estimate)
    short_alone = sum(1 for name, (cls, slack) in routed.items() if slack < args.margin and name not in estimate)
    print(f"endpoints in the routed report alone: {only_routed} ({short_alone} of them under the margin); "
          f"in the estimate alone: {sum(1 for name in estimate if name not in routed)}")
    if not targets:
        raise SystemExit("HOLD CLASSES FAIL: no endpoint is in both reports")
    print("PASS hold_classes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
