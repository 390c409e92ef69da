# Deliberate test bug: the func_32g models lose their arcs from pclk to the forwarded
# clock pipe_tx_clk, as the model writer leaves them.
import os
import re

build = os.environ.get("FAULT_BUILD", "build")

for corner in ("ss", "ff"):
    path = f"{build}/handoff/fpk_top_func_32g_{corner}.lib"
    with open(path) as source:
        text = source.read()
    start = text.index('pin("pipe_tx_clk")')
    end = text.index("pin(", start + 1)
    pin, arcs = re.subn(r"\n      timing\(\) \{\n.*?\n      \}(?=\n)", "", text[start:end], flags=re.S)
    if arcs != 2:
        raise SystemExit(f"{path}: {arcs} arcs to pipe_tx_clk, not 2")
    with open(path, "w") as target:
        target.write(text[:start] + pin + text[end:])
