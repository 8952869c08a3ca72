#!/usr/bin/env python3
"""Write a small stitched netlist of the block's ports, and its faulty variants, for the scan shift check."""

import argparse
import pathlib
import re

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
LENGTHS = [5, 4, 3, 6, 1, 2, 7, 4]
RING_CHAIN = 7
GATED_CHAIN = 1
CELL = "_ASAP7_75t_R"

# variant: what it breaks
VARIANTS = {
    "good": "nothing",
    "broken": "chain 2: the second flop takes its scan input from the tie cell instead of the first flop",
    "gated": "chain 1: the clock gate in front of the chain has its test enable tied low",
    "short_order": "chain 3: the order file leaves out the last flop",
}


def ports():
    text = (ROOT / "rtl/rsb.sv").read_text()
    found = re.findall(r"^\s*(input|output)\s+logic\s*(\[[^\]]*\])?\s*(\w+)", text, re.MULTILINE)
    return [(direction, (width or "").replace("SCAN_CHAINS-1", "7"), name) for direction, width, name in found]


def netlist(variant):
    declared = ports()
    lines = [f"// Small stitched netlist, variant {variant}: {VARIANTS[variant]}"]
    lines.append(f"module rsb({', '.join(name for _, _, name in declared)});")
    for direction, width, name in declared:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    lines.append("  wire tie_low;")
    lines.append("  wire gated_clock;")
    lines.append(f"  TIELOx1{CELL} u_tie (.L(tie_low));")
    gate_test = "tie_low" if variant == "gated" else "scan_en"
    lines.append(f"  ICGx1{CELL} u_gate (.CLK(clk_core), .ENA(tie_low), .SE({gate_test}), .GCLK(gated_clock));")
    order = []
    for chain, length in enumerate(LENGTHS):
        clock = "clk_ring" if chain == RING_CHAIN else "gated_clock" if chain == GATED_CHAIN else "clk_core"
        lines.append(f"  wire chain{chain}_in;")
        lines.append(f"  BUFx2{CELL} u_in{chain} (.A(scan_in[{chain}]), .Y(chain{chain}_in));")
        previous = f"chain{chain}_in"
        for position in range(length):
            name = f"u_chain{chain}_flop{position}"
            output = f"chain{chain}_q{position}"
            scan_input = "tie_low" if variant == "broken" and chain == 2 and position == 1 else previous
            lines.append(f"  wire {output};")
            lines.append(f"  SDFHx1{CELL} {name} (.CLK({clock}), .D(tie_low), .SE(scan_en), .SI({scan_input}), "
                         f".QN({output}));")
            if not (variant == "short_order" and chain == 3 and position == length - 1):
                order.append(f"{chain} {position} {name}")
            previous = output
        lines.append(f"  BUFx2{CELL} u_out{chain} (.A({previous}), .Y(scan_out[{chain}]));")
    lines.append("endmodule")
    header = ("# chain position instance: scan_in[chain] feeds position 0, each QN feeds the next SI, "
              "the last QN drives scan_out[chain]; every flop inverts")
    return "\n".join(lines) + "\n", "\n".join([header] + order) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("variant", choices=sorted(VARIANTS))
    parser.add_argument("out")
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    text, order = netlist(args.variant)
    (out / "rsb.v").write_text(text)
    (out / "scan_chains.txt").write_text(order)
    print(f"scan_tiny: {args.variant} in {out}")


if __name__ == "__main__":
    main()
