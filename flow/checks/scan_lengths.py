#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter


def main():
    parser = argparse.ArgumentParser(description="Chain lengths of the stitch report, as simulator arguments")
    parser.add_argument("report", help="scan chain report of the stitch step")
    parser.add_argument("netlist", help="netlist whose scan flops are counted against the report")
    parser.add_argument("--chains", type=int, default=16)
    args = parser.parse_args()

    # REPORT
    lengths = Counter()
    flops = []
    with open(args.report) as report:
        for line in report:
            words = line.split()
            if len(words) == 3 and words[0] == "chain" and words[2] != "lockup":
                lengths[int(words[1])] += 1
                flops.append(words[2])
    if sorted(lengths) != list(range(args.chains)):
        sys.exit(f"{args.report}: chains {sorted(lengths)}, expected 0 to {args.chains - 1}")
    repeated = [name for name, count in Counter(flops).items() if count > 1]
    if repeated:
        sys.exit(f"{args.report}: {len(repeated)} flops in two places, {repeated[0]} first")

    # NETLIST
    # Every flop of the report must still be a scan flop of the netlist, and
    # the netlist may hold no scan flop that the report lacks.
    with open(args.netlist) as netlist:
        text = netlist.read()
    names = set()
    for match in re.finditer(r"^\s*SDFH\w+\s+(\\\S+|\S+)\s*\(", text, flags=re.M):
        name = match.group(1)
        names.add(name[1:] if name.startswith("\\") else name)
    unescaped = {re.sub(r"\\(.)", r"\1", name) for name in flops}
    missing = unescaped - names
    extra = names - unescaped
    if missing or extra:
        sys.exit(f"{args.netlist}: {len(missing)} flops of the report missing, {len(extra)} scan flops not in it")

    print(" ".join(f"+length{chain}={lengths[chain]}" for chain in range(args.chains)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
