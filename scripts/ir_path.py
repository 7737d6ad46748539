#!/usr/bin/env python3
"""Where the static drop accrues on the way from the bumps to the worst pins.

Usage: ir_path.py FINAL.def IR_FOLDER NET [INSTANCE ...]

Reads the sign-off's NET.current.csv (the current in every grid segment) and NET.voltage.csv
(the voltage at every pin). Each segment's resistance comes from its layer's sheet or cut
resistance and the widths and via arrays in the DEF. In a grid fed by ideal sources at one
voltage, the drop at a node is the smallest sum of |I| * R over the paths from a source, and
that path follows the current, so the drop along it splits exactly into the parts below. The
pin voltages of the sign-off are printed beside the sum as a check of the resistance model.
Without INSTANCE names, the worst pin and the worst pin of each macro are reported.
"""
import collections
import csv
import heapq
import re
import sys

# kit sheet resistance (ohm per square) and cut resistance (ohm per cut), as the sign-off uses
SHEET = {"M1": 1.268, "M2": 0.832, "M3": 0.654, "M4": 0.487, "M5": 0.463, "M6": 0.38,
         "M7": 0.401, "M8": 0.401, "M9": 0.401}
CUT = {"V1": 17.2, "V2": 17.2, "V3": 17.2, "V4": 11.8, "V5": 11.8, "V6": 8.2, "V7": 8.2,
       "V8": 6.3}
MACRO_RAIL_WIDTH = 0.096
RAIL_WIDTH = 0.018

PARTS = [
    ("M9 straps", lambda a, b: a == b == "M9"),
    ("M8 straps", lambda a, b: a == b == "M8"),
    ("M8-M9 vias", lambda a, b: {a, b} == {"M8", "M9"}),
    ("M7 straps and M7-M8 vias", lambda a, b: {a, b} <= {"M7", "M8"}),
    ("M6-M7 vias", lambda a, b: {a, b} == {"M6", "M7"}),
    ("M6 straps", lambda a, b: a == b == "M6"),
    ("M5-M6 vias", lambda a, b: {a, b} == {"M5", "M6"}),
    ("M5 straps", lambda a, b: a == b == "M5"),
    ("M4-M5 vias", lambda a, b: {a, b} == {"M4", "M5"}),
    ("macro M4 pins", lambda a, b: a == b == "M4"),
    ("M2-M4 via stacks", lambda a, b: {a, b} in ({"M2", "M3"}, {"M3", "M4"})),
    ("M1 and M2 rails", lambda a, b: {a, b} <= {"M1", "M2"}),
]


def part_of(a, b):
    for name, test in PARTS:
        if test(a, b):
            return name
    sys.exit(f"ir_path: no part for a segment {a}-{b}")


def read_def(path):
    """Strap widths by layer and fixed coordinate, and via cuts by layer pair and place."""
    units = None
    vias = {}
    straps = collections.defaultdict(list)
    cuts = {}
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    via_section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    if not via_section:
        sys.exit("ir_path: no VIAS section in " + path)
    for body in re.split(r"\n\s*- ", via_section.group(1))[1:]:
        name = body.split()[0]
        layers = re.search(r"LAYERS (\S+) (\S+) (\S+)", body)
        if layers:
            rows, columns = (int(n) for n in re.search(r"ROWCOL (\d+) (\d+)", body).groups())
            vias[name] = (layers.group(2), rows * columns)
        else:
            cut_rects = re.findall(r"RECT (V\d) ", body)
            if not cut_rects:
                sys.exit("ir_path: via without cuts " + name)
            vias[name] = (cut_rects[0], len(cut_rects))
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not special:
        sys.exit("ir_path: no SPECIALNETS in " + path)
    for match in re.finditer(r"(M\d) (\d+) \+ SHAPE \w+ \( (\d+) (\d+) \)(?: \( (\S+) (\S+) \))?(?: (\S+))?",
                             special.group(1)):
        layer, width, x0, y0, x1, y1, via = match.groups()
        x0, y0 = int(x0) / units, int(y0) / units
        if x1 is not None:
            x1 = x0 if x1 == "*" else int(x1) / units
            y1 = y0 if y1 == "*" else int(y1) / units
            width = int(width) / units
            if abs(y1 - y0) < 1e-9:
                straps[(layer, "y", round(y0, 3))].append((min(x0, x1), max(x0, x1), width))
            else:
                straps[(layer, "x", round(x0, 3))].append((min(y0, y1), max(y0, y1), width))
        elif via in vias:
            cut, count = vias[via]
            key = (cut, round(x0, 3), round(y0, 3))
            cuts[key] = max(cuts.get(key, 0), count)
    return straps, cuts


def width_at(straps, layer, horizontal, fixed, along):
    """Width of the strap of layer that runs through a point."""
    key = (layer, "y" if horizontal else "x")
    best = None
    for offset in (0.0, -0.001, 0.001, -0.002, 0.002, -0.003, 0.003, -0.004, 0.004):
        for low, high, width in straps.get(key + (round(fixed + offset, 3),), []):
            if low - 1e-3 <= along <= high + 1e-3:
                best = width if best is None else max(best, width)
        if best is not None:
            return best
    # the wide strap may be centred off the node, so look for one that covers it
    for (name, direction, centre), pieces in straps.items():
        if name != layer or direction != key[1]:
            continue
        for low, high, width in pieces:
            if abs(centre - fixed) <= width / 2 and low - 1e-3 <= along <= high + 1e-3:
                best = width if best is None else max(best, width)
    return best


def typical_width(straps, layer):
    widths = collections.Counter(width for (name, _, _), pieces in straps.items() if name == layer
                                 for _, _, width in pieces)
    if not widths:
        sys.exit("ir_path: no straps on " + layer)
    return widths.most_common(1)[0][0]


def resistance(straps, cuts, a, b, cache):
    (la, xa, ya), (lb, xb, yb) = a, b
    if la == lb:
        length = abs(xa - xb) + abs(ya - yb)
        horizontal = abs(ya - yb) < 1e-9
        fixed, along = (ya, (xa + xb) / 2) if horizontal else (xa, (ya + yb) / 2)
        key = (la, horizontal, round(fixed, 3))
        if la in ("M1", "M2"):
            width = RAIL_WIDTH
        elif la == "M4":
            width = MACRO_RAIL_WIDTH
        else:
            if key not in cache:
                cache[key] = width_at(straps, la, horizontal, fixed, along)
            width = cache[key]
            if width is None:
                # a segment between two via pads off the strap centre line
                width = typical_width(straps, la)
                cache[("fallback", la)] = cache.get(("fallback", la), 0) + 1
        return SHEET[la] * length / width
    low = min(int(la[1]), int(lb[1]))
    cut = f"V{low}"
    count = cuts.get((cut, round(xa, 3), round(ya, 3)))
    if count is None:
        # followpin vias and the macro pin vias are spread along the rail: one cut a node
        count = 1 if low in (1, 2, 3) else 2
    return CUT[cut] / count


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    def_path, folder, net = sys.argv[1:4]
    wanted = sys.argv[4:]
    straps, cuts = read_def(def_path)

    edges = collections.defaultdict(list)
    cache = {}
    with open(f"{folder}/{net}.current.csv") as handle:
        reader = csv.reader(handle)
        header = next(reader)
        if len(header) != 7 or header[-1] != "Current":
            sys.exit("ir_path: unexpected current file header " + ",".join(header))
        for row in reader:
            a = (row[0], float(row[1]), float(row[2]))
            b = (row[3], float(row[4]), float(row[5]))
            amps = abs(float(row[6]))
            ohms = resistance(straps, cuts, a, b, cache)
            edges[a].append((b, amps * ohms, amps))
            edges[b].append((a, amps * ohms, amps))

    with open(f"{folder}/{net}.tcl") as handle:
        script = handle.read()
    volts = float(re.search(r'set ::so::volts "([\d.]+)"', script).group(1))
    boxes = [(float(x0) / 1000, float(y0) / 1000, float(x1) / 1000, float(y1) / 1000)
             for x0, y0, x1, y1 in re.findall(r'\[list "M9" \[list "(\d+)" "(\d+)" "(\d+)" "(\d+)"\]\]', script)]
    if not boxes:
        sys.exit("ir_path: no sources in " + f"{folder}/{net}.tcl")
    sources = [node for node in edges if node[0] == "M9" and any(
        x0 - 1e-3 <= node[1] <= x1 + 1e-3 and y0 - 1e-3 <= node[2] <= y1 + 1e-3 for x0, y0, x1, y1 in boxes)]
    if not sources:
        sys.exit("ir_path: no grid node inside the sources")

    drop = {node: 0.0 for node in sources}
    parent = {}
    queue = [(0.0, node) for node in sources]
    while queue:
        value, node = heapq.heappop(queue)
        if value > drop[node]:
            continue
        for other, step, _ in edges[node]:
            candidate = value + step
            if candidate < drop.get(other, float("inf")):
                drop[other] = candidate
                parent[other] = node
                heapq.heappush(queue, (candidate, other))

    pins = []
    with open(f"{folder}/{net}.voltage.csv") as handle:
        reader = csv.reader(handle)
        next(reader)
        for row in reader:
            pins.append((row[0].replace("\\", ""), row[2], float(row[3]), float(row[4]), float(row[5])))
    ground = net.upper().startswith("VSS")

    def measured(pin):
        return pin[4] if ground else volts - pin[4]

    chosen = []
    if wanted:
        for name in wanted:
            found = [pin for pin in pins if pin[0] == name]
            if not found:
                sys.exit("ir_path: no pin of " + name)
            chosen.append(max(found, key=measured))
    else:
        chosen.append(max(pins, key=measured))
        worst = {}
        for pin in pins:
            if ".u_macro" in pin[0] and measured(pin) > measured(worst.get(pin[0], pin)) - 1e-12:
                worst[pin[0]] = pin
        chosen += sorted(worst.values(), key=measured, reverse=True)

    for key, count in sorted((k, v) for k, v in cache.items() if k[0] == "fallback"):
        print(f"note: {count} {key[1]} segments off a strap centre line took the layer's usual width")
    m4_nodes = [node for node in drop if node[0] == "M4"]
    names = [name for name, _ in PARTS]
    print(f"{net}: drop in mV along the path of the current from the bumps")
    header = f"{'pin':64s} {'x':>8s} {'y':>8s} {'signoff':>8s} {'sum':>7s} " + " ".join(
        f"{name[:12]:>12s}" for name in names)
    print(header)
    for pin in chosen:
        node = (pin[1], pin[2], pin[3])
        if node not in drop:
            # A macro's pin is reported at one point on M1, and the macro joins the grid on its
            # M4 rails, so the worst M4 node within 12 um stands for it.
            near = [item for item in m4_nodes if abs(item[1] - pin[2]) < 12 and abs(item[2] - pin[3]) < 12]
            if not near:
                sys.exit(f"ir_path: pin node {node} of {pin[0]} is not on the grid")
            node = max(near, key=lambda item: drop[item])
        split = collections.Counter()
        total = drop[node]
        while node in parent:
            previous = parent[node]
            step = next(s for other, s, _ in edges[node] if other == previous)
            split[part_of(node[0], previous[0])] += step
            node = previous
        print(f"{pin[0][:64]:64s} {pin[2]:8.2f} {pin[3]:8.2f} {measured(pin) * 1e3:8.1f} "
              f"{total * 1e3:7.1f} " + " ".join(
                  f"{split[name] * 1e3:12.1f}" for name in names))


if __name__ == "__main__":
    main()
