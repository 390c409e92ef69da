# Deliberate test bug: one XOR gate of the CRC tree in the synthesized netlist becomes an XNOR.
import os
import re

build = os.environ.get("FAULT_BUILD", "build")

path = f"{build}/synth/fpk_top.v"

with open(path) as source:
    text = source.read()

start = text.find("\nmodule fpk_crc(")
end = text.find("endmodule", start)
if start < 0 or end < 0:
    raise SystemExit(f"{path}: no module fpk_crc")
body = text[start:end]

# The CRC is linear in the half, so inverting any gate of its XOR tree
# inverts some CRC bits of every half, which the replay macros store.
gates = list(re.finditer(r"^(\s+)XOR2x2_ASAP7_75t_L(\s+)(\S+)", body, re.M))
if not gates:
    raise SystemExit(f"{path}: no XOR gate in fpk_crc")
gate = gates[len(gates) // 2]
body = body[:gate.start()] + gate.group(1) + "XNOR2x2_ASAP7_75t_L" + gate.group(2) + gate.group(3) + body[gate.end():]

with open(path + ".edit", "w") as edited:
    edited.write(text[:start] + body + text[end:])
os.replace(path + ".edit", path)
print(f"{path}: u_crc/{gate.group(3)} of {len(gates)} XOR gates turned into an XNOR")
