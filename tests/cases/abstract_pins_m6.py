# Deliberate test bug: the abstract's supply pins are moved down to M6, as the straps of the first release were.
import os
import re

build = os.environ.get("FAULT_BUILD", "build")

path = f"{build}/handoff/fpk_top.lef"
text = open(path).read()
pin = re.compile(r"(  PIN (VDD|VSS)\n.*?  END \2\n)", re.S)
moved = 0


def lower(match):
    global moved
    moved += 1
    return match.group(1).replace("LAYER M7 ;", "LAYER M6 ;")


text = pin.sub(lower, text)
assert moved == 2, f"{moved} supply pins found"
open(path, "w").write(text)
