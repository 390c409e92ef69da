# Deliberate test bug: one flop of scan chain 0 is skipped in the routed netlist.
# The next flop takes its scan input from the skipped flop's own input, so the
# chain is one flop shorter than the stitch report says.
import os
import re

build = os.environ.get("FAULT_BUILD", "build")

netlist = f"{build}/layout/final.v"
report = f"{build}/layout/reports/asap7/fpk_top/base/scan_chains.txt"

chain = []
with open(report) as lines:
    for line in lines:
        words = line.split()
        if len(words) == 3 and words[:2] == ["chain", "0"]:
            chain.append(words[2])
skipped, following = chain[10], chain[11]
if "lockup" in (skipped, following):
    raise SystemExit(f"{report}: a lockup latch at flops 10 and 11 of chain 0")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


with open(netlist) as source:
    text = source.read()


def instance(name):
    match = re.search(r"^\s*SDFH\w+\s+\\" + re.escape(unescape(name)) + r"\s+\(.*?\);", text, flags=re.M | re.S)
    if not match:
        raise SystemExit(f"{netlist}: no scan flop {name}")
    return match


def scan_input(match):
    found = re.search(r"\.SI\((.*?)\)\s*[,)]", match.group(0), flags=re.S)
    if not found:
        raise SystemExit(f"{netlist}: no SI pin in {match.group(0)[:80]}")
    return found


skipped_input = scan_input(instance(skipped)).group(1)
target = instance(following)
pin = scan_input(target)
start = target.start() + pin.start(1)
end = target.start() + pin.end(1)
text = text[:start] + skipped_input + text[end:]

with open(netlist + ".edit", "w") as edited:
    edited.write(text)
os.replace(netlist + ".edit", netlist)
print(f"{netlist}: {unescape(following)} SI now {skipped_input.strip()}, {unescape(skipped)} skipped")
