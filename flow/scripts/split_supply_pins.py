# Supply pin pieces

import re
import sys

# Cut each supply pin rectangle of the abstract into pieces of about the given length
# Sign-off draws a hardened block's current at the middle of each of its supply pin shapes. Pieces
# spread the partition's current along its straps, where the top's vias feed it, as on the layout.
source, target, length = sys.argv[1], sys.argv[2], float(sys.argv[3])
lines = open(source).read().split("\n")
output = []
pin = None
layer = None
pieces = 0
rectangles = 0
for line in lines:
    found = re.match(r"\s*PIN (\S+)", line)
    if found:
        pin = found.group(1)
    if re.match(r"\s*END (\S+)", line) and pin and line.strip() == f"END {pin}":
        pin = None
    found = re.match(r"\s*LAYER (\S+) ;", line)
    if found:
        layer = found.group(1)
    found = re.match(r"(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
    if found and pin in ("VDD", "VSS"):
        indent = found.group(1)
        x0, y0, x1, y1 = (float(value) for value in found.group(2, 3, 4, 5))
        rectangles += 1
        horizontal = x1 - x0 >= y1 - y0
        span = (x1 - x0) if horizontal else (y1 - y0)
        count = max(1, round(span / length))
        for index in range(count):
            start = (x0 if horizontal else y0) + span * index / count
            end = (x0 if horizontal else y0) + span * (index + 1) / count
            if horizontal:
                output.append(f"{indent}RECT  {start:.3f} {y0:g} {end:.3f} {y1:g} ;")
            else:
                output.append(f"{indent}RECT  {x0:g} {start:.3f} {x1:g} {end:.3f} ;")
            pieces += 1
        continue
    output.append(line)
if not rectangles:
    sys.exit(f"split_supply_pins: {source} has no VDD or VSS rectangles")
open(target, "w").write("\n".join(output))
print(f"split_supply_pins: {rectangles} supply rectangles cut into {pieces} pieces of about {length:g} um")
