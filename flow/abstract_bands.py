#!/usr/bin/env python3
# Opens the M7 bands in the block's abstract: abstract_bands.py ABSTRACT.lef FINAL.def OUT.lef
import re
import sys

abstract_file, def_file, out_file = sys.argv[1:4]

# die and bands
dbu = None
die = None
bands = []
with open(def_file) as stream:
    for line in stream:
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            dbu = int(words[3])
        elif words[:1] == ["DIEAREA"]:
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif words[:1] == ["BLOCKAGES"]:
            for blockage in stream:
                if blockage.startswith("END BLOCKAGES"):
                    break
                match = re.match(r"\s*- LAYER M7 RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", blockage)
                if match:
                    x0, y0, x1, y1 = (int(value) for value in match.groups())
                    bands.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                elif "M7" in blockage:
                    sys.exit(f"abstract_bands: M7 blockage not understood: {blockage.strip()}")
            break
if dbu is None or die is None:
    sys.exit(f"abstract_bands: no UNITS or DIEAREA in {def_file}")
if not bands:
    sys.exit(f"abstract_bands: no M7 blockage in {def_file}")

# die less the bands, in vertical slabs between band edges
edges = sorted({die[0], die[2]} | {min(max(x, die[0]), die[2]) for band in bands for x in (band[0], band[2])})
slabs = []
for left, right in zip(edges, edges[1:]):
    covered = sorted((band[1], band[3]) for band in bands if band[0] <= left and band[2] >= right)
    free = []
    bottom = die[1]
    for low, high in covered:
        if low > bottom:
            free.append((bottom, min(low, die[3])))
        bottom = max(bottom, high)
    if bottom < die[3]:
        free.append((bottom, die[3]))
    slabs.append((left, right, free))

# neighbouring slabs with the same free spans become one rectangle
rects = []
for left, right, free in slabs:
    if rects and rects[-1][1] == left and rects[-1][2] == free:
        rects[-1][1] = right
    else:
        rects.append([left, right, free])
boxes = [(left, low, right, high) for left, right, free in rects for low, high in free]

# abstract with the new M7 obstruction
# The bands are M7 routing blockages in the routed design, so the abstract writer merges them
# into the M7 obstruction like metal, and the chip could not route its buses there. The M7
# obstruction is replaced by the die less the bands, which also covers all the block's own M7.
with open(abstract_file) as stream:
    lines = stream.read().splitlines()
try:
    start = lines.index("  OBS")
    layer = next(index for index in range(start, len(lines)) if lines[index].split() == ["LAYER", "M7", ";"])
except (ValueError, StopIteration):
    sys.exit(f"abstract_bands: no M7 obstruction in {abstract_file}")
end = layer + 1
while end < len(lines) and lines[end].split()[:1] == ["RECT"]:
    end += 1
if end == len(lines) or lines[end].split()[:1] not in (["LAYER"], ["END"]):
    sys.exit(f"abstract_bands: M7 obstruction of {abstract_file} ends in '{lines[min(end, len(lines) - 1)]}'")


def microns(value):
    return f"{value / dbu:.3f}".rstrip("0").rstrip(".")


cover = ["    # M7: the die less the chip's bus bands, " +
         ", ".join(f"x {microns(band[0])} to {microns(band[2])}" for band in sorted(bands)),
         lines[layer]]
cover += [f"     RECT  {' '.join(microns(value) for value in box)} ;" for box in boxes]
lines[layer:end] = cover
with open(out_file, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print(f"abstract_bands: {len(bands)} bands open on M7, {end - layer - 1} obstruction shapes "
      f"replaced by {len(boxes)}, wrote {out_file}")
