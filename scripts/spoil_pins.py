import os
import re
import klayout.db as db

pin = os.environ["SPOIL_PIN"]
shift = 0.002
spoiled = os.environ["PINS_SPOILED"]
os.makedirs(spoiled, exist_ok=True)

# LEF WITH A MOVED PIN
with open(os.environ["PINS_LEF"]) as handle:
    text = handle.read()
block = re.search(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", text, re.S | re.M)
rect = re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+)", block[0])
x1, y1, x2, y2 = map(float, rect.groups())
moved = block[0].replace(rect[0], f"RECT  {x1 + shift:.3f} {y1:.3f} {x2 + shift:.3f} {y2:.3f}")
with open(f"{spoiled}/moved.lef", "w") as handle:
    handle.write(text.replace(block[0], moved))

# PIN ORDER WITH A DROPPED PIN
with open(os.environ["PINS_CSV"]) as handle:
    lines = handle.readlines()
with open(f"{spoiled}/dropped.csv", "w") as handle:
    handle.writelines(line for line in lines if line.split(",")[2] != pin)

# GDS WITH A MOVED PIN
# The pin shape and its label move together, so that only the position differs from the LEF.
layout = db.Layout()
layout.read(os.environ["PINS_GDS"])
top = layout.top_cell()
step = db.Trans(round(shift / layout.dbu), 0)
pin_indexes = [index for index in layout.layer_indexes() if layout.get_info(index).datatype in (2, 251)]
named = [shape for index in pin_indexes for shape in top.shapes(index).each()
         if shape.property(1) == pin or (shape.is_text() and shape.text_string == pin)]
for shape in named:
    shape.transform(step)
layout.write(f"{spoiled}/moved.gds")

# GDS WITHOUT PINS
for index in pin_indexes:
    top.shapes(index).clear()
layout.write(f"{spoiled}/stripped.gds")
