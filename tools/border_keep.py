#!/usr/bin/env python3
import argparse
import sys

from border_budgets import read_borders


def main():
    parser = argparse.ArgumentParser(description="Keep synthesis's own border times for modules whose ports or places changed")
    parser.add_argument("--committed", required=True, help="the border file that synthesis reads")
    parser.add_argument("--report", required=True, help="report_borders output of a synthesis with that file")
    parser.add_argument("--run", required=True, help="the commit that the synthesis built")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    header = []
    for line in open(args.committed):
        if not line.startswith("#"):
            break
        header.append(line)
    order, committed = read_borders(args.committed)
    report_order, report = read_borders(args.report)

    # A module line holds the module's name, the key of its ports and places, and its share.
    kept = []
    for name in report_order:
        if name in committed and committed[name][0][2] == report[name][0][2]:
            continue
        if name not in committed:
            order.append(name)
        kept.append(name)
        committed[name] = report[name]
    if not kept:
        sys.exit("every module of the report already has its times in the committed file")

    with open(args.out, "w") as out:
        out.writelines(header)
        out.write(f"# The sections of {', '.join(kept)} are synthesis's own times for commit {args.run},\n")
        out.write("# whose ports or places changed, kept by tools/border_keep.py (make borders-keep).\n")
        for name in order:
            for fields in committed[name]:
                out.write(" ".join(fields) + "\n")
    print(f"kept synthesis's times for {len(kept)} modules: {', '.join(kept)}; wrote {args.out}")


if __name__ == "__main__":
    main()
