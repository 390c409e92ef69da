#!/usr/bin/env python3
import argparse
import sys


def sections(path):
    header = []
    order = []
    body = {}
    current = None
    with open(path) as source:
        for line in source:
            if line.startswith("#") and current is None:
                header.append(line)
                continue
            if line.startswith("module "):
                words = line.split()
                if len(words) != 4:
                    sys.exit(f"{path}: unreadable module line: {line.strip()}")
                current = words[1]
                order.append(current)
                body[current] = [line]
            elif current is None:
                sys.exit(f"{path}: line before the first module: {line.strip()}")
            else:
                body[current].append(line)
    return header, order, body


def main():
    parser = argparse.ArgumentParser(description="Keep synthesis's own border times for modules whose ports or places changed")
    parser.add_argument("--committed", required=True, help="the border file that synthesis reads")
    parser.add_argument("--report", required=True, help="report_borders output of a synthesis with that file")
    parser.add_argument("--run", required=True, help="the commit that the synthesis built")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    header, order, committed = sections(args.committed)
    _, report_order, report = sections(args.report)

    kept = []
    for name in report_order:
        new_key = report[name][0].split()[2]
        if name not in committed:
            kept.append(name)
            order.append(name)
        elif committed[name][0].split()[2] != new_key:
            kept.append(name)
        else:
            continue
        committed[name] = report[name]
    if not kept:
        sys.exit("every module of the report already has its times in the committed file")

    with open(args.out, "w") as out:
        out.writelines(header)
        out.write(f"# The sections of {', '.join(kept)} are synthesis's own times for commit {args.run},\n")
        out.write("# whose ports or places changed, kept by tools/border_keep.py (make borders-keep).\n")
        for name in order:
            out.writelines(committed[name])
    print(f"kept synthesis's times for {len(kept)} modules: {', '.join(kept)}; wrote {args.out}")


if __name__ == "__main__":
    main()
