# Deliberate test bug: the M7 obstruction covers the whole die again, supply pins included.
import os
import re

build = os.environ.get("FAULT_BUILD", "build")

path = f"{build}/handoff/fpk_top.lef"
text = open(path).read()
size = re.search(r"SIZE (\S+) BY (\S+) ;", text)
obstruction = re.compile(r"(\n  OBS\n(?:.*\n)*?    LAYER M7 ;\n)(?:     RECT [^\n]*\n)+")
text, count = obstruction.subn(lambda match: match.group(1) + f"     RECT  0 0 {size.group(1)} {size.group(2)} ;\n", text)
assert count == 1, "no M7 obstruction"
open(path, "w").write(text)
