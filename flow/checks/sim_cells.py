#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
FLAVORS = ("R", "L", "SL")
CELL = re.compile(r"`timescale[^\n]*\n`celldefine\nmodule .*?endmodule\n`endcelldefine\n", re.S)

# Storage outputs get 10 ps. With zero-delay clock buffers a flop late in the
# tree would otherwise take the new value of a flop early in it.
STORAGE_OUTPUT = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.M)


def main():
    parser = argparse.ArgumentParser(description="Cell models of every threshold voltage for gate-level simulation")
    parser.add_argument("models", help="folder of the kit's RVT Verilog models")
    parser.add_argument("output", help="folder for the run-time copies")
    args = parser.parse_args()

    source = Path(args.models)
    output = Path(args.output)
    output.mkdir(parents=True, exist_ok=True)

    # The models exist for RVT only. The other flavors get the same modules
    # under their own names, and the primitives stay in the RVT copy.
    written = 0
    for group in GROUPS:
        found = sorted(source.glob(f"asap7sc7p5t_{group}_RVT_*.v"))
        if len(found) != 1:
            sys.exit(f"{source}: expected one {group} model file, found {len(found)}")
        text = found[0].read_text()
        if group == "SEQ":
            text, count = STORAGE_OUTPUT.subn(r"\1buf #0.01 (\2, \3);", text)
            if count == 0:
                sys.exit(f"{found[0]}: no storage output found")
        cells = CELL.findall(text)
        if not cells:
            sys.exit(f"{found[0]}: no cell found")
        for flavor in FLAVORS:
            if flavor == "R":
                body = text
            else:
                body = "".join(re.sub(r"^(module \w+_ASAP7_75t_)R\b", rf"\g<1>{flavor}", cell, flags=re.M) for cell in cells)
            (output / f"{group}_{flavor}.v").write_text(body)
            written += 1

    # Taps, fill and decap, empty modules
    physical = (source / "empty.v").read_text()
    for flavor in FLAVORS:
        body = re.sub(r"^(module \w+_ASAP7_75t_)R;", rf"\g<1>{flavor};", physical, flags=re.M)
        (output / f"physical_{flavor}.v").write_text(body)
        written += 1
    print(f"{written} model files in {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
