#!/usr/bin/env python3
"""Bad input for the timing models' correction (flow/views_arcs.tcl): the corrected model with the
writer's figure put back at every other figure that the correction moved. The comparison at the
three conditions can miss such a model; the comparison at every table index must not."""

import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d+)?")


def main():
    if len(sys.argv) != 4:
        print("usage: views_arcs_half_written.py WRITTEN.lib CORRECTED.lib OUT.lib")
        return 2
    written = open(sys.argv[1]).read().split("\n")
    corrected = open(sys.argv[2]).read().split("\n")
    notes = [index for index, line in enumerate(corrected) if line.startswith("/* Generated:")]
    if len(notes) != 1:
        print(f"FAIL {sys.argv[2]} has {len(notes)} notes of the correction, expected one")
        return 1
    body = corrected[: notes[0]] + corrected[notes[0] + 1 :]
    if len(body) != len(written):
        print(f"FAIL {sys.argv[2]} and {sys.argv[1]} differ in more than the correction's note")
        return 1
    moved = restored = 0
    out = []
    for old, new in zip(written, body):
        if old == new:
            out.append(new)
            continue
        if '"' not in new or not re.fullmatch(r'\s*(values\()?"[-0-9.,]+"(\)?;|,\\)?', new):
            print(f"FAIL a line other than a table row differs: {new.strip()[:60]}")
            return 1
        old_values = NUMBER.findall(old)
        new_values = NUMBER.findall(new)
        if len(old_values) != len(new_values):
            print("FAIL a table row has other values than the written one")
            return 1
        values = []
        for before, after in zip(old_values, new_values):
            if before != after:
                moved += 1
                if moved % 2:
                    after = before
                    restored += 1
            values.append(after)
        prefix, _, rest = new.partition('"')
        suffix = rest[rest.index('"') + 1 :]
        out.append(f'{prefix}"{",".join(values)}"{suffix}')
    if not restored:
        print(f"views_arcs_half_written: the correction moved no figure in {sys.argv[2]}, copied as it is")
    out.insert(notes[0], corrected[notes[0]])
    open(sys.argv[3], "w").write("\n".join(out))
    print(f"views_arcs_half_written: {restored} of {moved} moved figures put back as written in {sys.argv[3]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
