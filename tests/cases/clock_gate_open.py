# Deliberate test bug: the enable of the root clock gate is tied high in the routed
# DEF, so the gated core clock runs while the block idles.
import os
import re

build = os.environ.get("FAULT_BUILD", "build")

path = f"{build}/layout/final.def"
gate = "( u_core_gate/u_cell ENA )"
with open(path) as source:
    text = source.read()

ties = set(re.findall(r"^\s*-\s+(\S+)\s+TIEHI\w+", text, flags=re.M))
nets = text.index("\nNETS ")
if not ties or text.count(gate, nets) != 1:
    raise SystemExit(f"{path}: no tie-high cell, or {gate} not found once among the nets")
text = text[:nets] + text[nets:].replace(" " + gate, "", 1)

# First net that a tie-high cell drives
for match in re.finditer(r"^\s*-\s+(\S+)((?:\s+\(\s+\S+\s+\S+\s+\))+)", text[nets:], flags=re.M):
    pins = re.findall(r"\(\s+(\S+)\s+(\S+)\s+\)", match.group(2))
    if any(name in ties and pin == "H" for name, pin in pins):
        place = nets + match.end(1)
        text = text[:place] + " " + gate + text[place:]
        break
else:
    raise SystemExit(f"{path}: no net driven by a tie-high cell")

with open(path + ".edit", "w") as edited:
    edited.write(text)
os.replace(path + ".edit", path)
print(f"{path}: u_core_gate/u_cell ENA moved to net {match.group(1)}")
