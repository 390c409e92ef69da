# Deliberate test bug: every third RVT cell of the routed DEF is swapped for its SLVT twin.
import os
import re

build = os.environ.get("FAULT_BUILD", "build")

path = f"{build}/layout/final.def"
rvt = re.compile(r"^(\s*-\s+\S+\s+\S+)_ASAP7_75t_R(\s)")
physical = re.compile(r"^\s*-\s+\S+\s+(TAPCELL|FILLER|DECAP)")

swapped = 0
seen = 0
inside = False
with open(path) as source, open(path + ".edit", "w") as edited:
    for line in source:
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        elif inside and rvt.match(line) and not physical.match(line):
            seen += 1
            if seen % 3 == 0:
                line = rvt.sub(r"\1_ASAP7_75t_SL\2", line, count=1)
                swapped += 1
        edited.write(line)

if swapped == 0:
    raise SystemExit(f"{path}: no RVT cell swapped")
os.replace(path + ".edit", path)
print(f"{path}: {swapped} of {seen} RVT cells swapped to SLVT")
