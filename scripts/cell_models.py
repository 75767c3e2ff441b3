import pathlib
import re
import sys

folder = pathlib.Path(sys.argv[1])
output = pathlib.Path(sys.argv[2])
files = sorted(folder.glob("asap7sc7p5t_*_RVT_TT_*.v"))

primitive = re.compile(r"^primitive\s+(\w+).*?^endprimitive\s*$", re.S | re.M)
module = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule\s*$", re.S | re.M)

# MODELS
# Two of the kit's files repeat the same primitives, so each is kept once.
primitives = {}
modules = []
for path in files:
    text = path.read_text()
    for match in primitive.finditer(text):
        primitives.setdefault(match.group(1), match.group(0))
    for match in module.finditer(text):
        text = match.group(0)
        # Flops get 10 ps from clock to output. Without it, a flop behind a clock buffer or gate
        # samples its neighbour's new value in the same time step, since the models have no delays.
        if re.match(r"S?DFF|SDF", match.group(1)):
            text = re.sub(r"^(\s*)buf \((QN?),", r"\1buf #0.01 (\2,", text, flags=re.M)
        modules.append(text)

# The kit models RVT only. The low and super-low threshold cells have the same function, so
# their models are the RVT ones renamed.
with output.open("w") as out:
    out.write("`timescale 1ns/10ps\n")
    for text in primitives.values():
        out.write(text + "\n\n")
    for flavour in ("R", "L", "SL"):
        for text in modules:
            out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text) + "\n\n")
