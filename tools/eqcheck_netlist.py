#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy of a netlist for the equivalence check")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("--spares", default="spare_",
                        help="name prefix of the spare cells, which the copy leaves out")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # TOP MODULE
    header = re.compile(r"^module\s+%s\s*\((.*?)\);" % re.escape(args.top), re.M | re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"no module {args.top} in {args.netlist}")
    end = text.find("endmodule", match.end())
    if end < 0:
        sys.exit(f"module {args.top} has no end")
    body = text[match.end():end]

    # PORT LIST AND DECLARATIONS
    names = [name.strip() for name in match.group(1).split(",")]
    for port in args.port:
        if port not in names:
            sys.exit(f"{args.top} has no port {port}")
        names.remove(port)
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), re.M)
        wire = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?%s\s*;" % re.escape(port), re.M)
        # Some writers declare a port twice, as output and as wire.
        replacement = "" if wire.search(body) else r"\1wire\2%s;" % port
        body, count = declaration.subn(replacement, body)
        if count != 1:
            sys.exit(f"{args.top}: {count} output declarations of {port}")
    ports = ",\n    ".join(names)

    # UNCONNECTED INSTANCES
    unconnected = re.compile(r"^\s*[A-Za-z_][\w$]*\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(\s*\)\s*;[ \t]*\n", re.M)
    body, removed = unconnected.subn("", body)
    print(f"{removed} unconnected instances left out of {args.output}")

    # SPARE CELLS
    # Spare gates have open outputs, and a spare flop drives only the next scan
    # input of its chain (the layout check holds both), so with scan_en at 0
    # neither reaches anything that is compared. They are left out, and the
    # scan inputs that spare flops drove are tied low.
    spare = re.compile(r"^\s*[A-Za-z_][\w$]*\s+%s\S*\s*\((.*?)\);[ \t]*\n" % re.escape(args.spares), re.M | re.S)
    outputs = []
    for instance in spare.finditer(body):
        outputs += re.findall(r"\.(?:QN|Q|Y|H|L)\((.*?)\)", instance.group(1))
    body, spares = spare.subn("", body)
    ties = 0
    for net in outputs:
        net = net.strip()
        if net and re.search(r"\(%s\s*\)" % re.escape(net), body):
            body += f"  assign {net} = 1'b0;\n"
            ties += 1
    print(f"{spares} spare cells left out of {args.output}, {ties} scan inputs that they drove tied low")

    with open(args.output, "w") as target:
        target.write(text[:match.start()])
        target.write(f"module {args.top}({ports});")
        target.write(body)
        target.write(text[end:])


if __name__ == "__main__":
    main()
