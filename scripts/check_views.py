#!/usr/bin/env python3
# Hand-off views against each other and against the routed design and its flat port timing

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_support as support  # noqa: E402

INTERFACES = {
    "ingest": r"ing_\w+(\[\d+\])?",
    "reports": r"rpt_\w+(\[\d+\])?",
    "register port": r"reg_(req|write|ack|(addr|wdata|rdata)\[\d+\])",
}
SPEF_DIRECTIONS = {"I": "input", "O": "output", "B": "inout"}


def interface_of(port):
    for name, pattern in INTERFACES.items():
        if re.fullmatch(pattern, port):
            return name
    return None


def port_pattern(pattern):
    """A port pattern of the constraints, in which brackets are a bus index and not a class."""
    return re.compile(re.escape(pattern).replace(r"\*", ".*").replace(r"\?", "."))


def nanometres(microns):
    return round(microns * 1000)


# DEF pins with every shape, which the shared reader keeps one of

def def_pins(path):
    with open(path) as stream:
        for line in stream:
            if line.startswith("PINS "):
                expected = int(line.split()[1])
                break
        else:
            raise support.ReadError(f"{path} has no PINS section")
        text = []
        for line in stream:
            if line.startswith("END PINS"):
                break
            text.append(line)
        else:
            raise support.ReadError(f"PINS section of {path} has no END")
    pins = {}
    for statement in " ".join(text).split(";"):
        words = support.tokens_of(statement)
        if not words:
            continue
        if words[0] != "-":
            raise support.ReadError(f"pin statement not understood: {' '.join(words[:6])}")
        pin = {"direction": "", "use": "SIGNAL", "shapes": []}
        pending = []
        position = 2
        while position < len(words):
            word = words[position]
            if word in ("DIRECTION", "USE"):
                pin[word.lower()] = words[position + 1]
            elif word == "LAYER":
                numbers = [int(value) for value in words[position + 2:position + 10] if value not in "()"]
                pending.append((words[position + 1], numbers))
            elif word in ("PLACED", "FIXED", "COVER"):
                x, y = int(words[position + 2]), int(words[position + 3])
                orientation = words[position + 5]
                pin["shapes"] += [(layer, support._oriented(box, orientation, x, y)) for layer, box in pending]
                pending = []
            position += 1
        if pending:
            raise support.ReadError(f"pin {words[1]} has shapes without a place")
        pins[support.unescape(words[1])] = pin
    if len(pins) != expected:
        raise support.ReadError(f"PINS holds {len(pins)} pins, its header says {expected}")
    return pins


# LEF obstructions, by layer, in nm

def lef_obstructions(path, macro):
    obstructions = {}
    inside = False
    layer = None
    with open(path) as stream:
        for line in stream:
            words = support.tokens_of(line.split("#")[0])
            if words[:2] == ["MACRO", macro]:
                inside = True
            elif inside and words == ["OBS"]:
                layer = ""
            elif inside and layer is not None and words == ["END"]:
                return obstructions
            elif inside and layer is not None and words[:1] == ["LAYER"]:
                layer = words[1]
                obstructions.setdefault(layer, [])
            elif inside and layer and words[:1] == ["RECT"]:
                obstructions[layer].append(tuple(nanometres(float(value)) for value in words[1:5]))
    raise support.ReadError(f"{path}: macro {macro} has no complete OBS section")


def union_area(boxes):
    """Area covered by boxes, counted once where they overlap."""
    edges = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        top = None
        for low, high in spans:
            if top is None or low > top:
                area += (right - left) * (high - low)
                top = high
            elif high > top:
                area += (right - left) * (high - top)
                top = high
    return area


def clipped(box, window):
    return (max(box[0], window[0]), max(box[1], window[1]), min(box[2], window[2]), min(box[3], window[3]))


def overlap_area(first, second):
    box = clipped(first, second)
    return max(0, box[2] - box[0]) * max(0, box[3] - box[1])


# Liberty

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[^\s(){}:;,"]+|[(){}:;,]', text)
    root = Group("root", [])
    stack = [root]
    position = 0

    def arguments(start):
        args = []
        position = start
        while tokens[position] != ")":
            if tokens[position] != ",":
                args.append(tokens[position].strip('"'))
            position += 1
        return args, position + 1

    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            if not stack:
                raise support.ReadError(f"{path}: unbalanced braces")
            position += 1
        elif tokens[position + 1] == ":":
            end = tokens.index(";", position)
            stack[-1].attributes[token] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + 1
        elif tokens[position + 1] == "(":
            args, position = arguments(position + 2)
            if tokens[position] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            elif tokens[position] == ";":
                stack[-1].complex[token] = args
                position += 1
            else:
                raise support.ReadError(f"{path}: '{token}' is followed by '{tokens[position]}'")
        else:
            raise support.ReadError(f"{path}: token '{token}' not understood")
    if len(stack) != 1:
        raise support.ReadError(f"{path} ends inside a group")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise support.ReadError(f"{path} holds {len(libraries)} libraries")
    return libraries[0]


def numbers(text):
    return [float(value) for value in text.split(",")]


def lookup(table, templates, point):
    """Value of a table at point (variable name to value), interpolated or extrapolated linearly."""
    template = templates.get(table.args[0]) if table.args and table.args[0] != "scalar" else None
    rows = [numbers(row) for row in table.complex["values"]]
    if template is None:
        if len(rows) != 1 or len(rows[0]) != 1:
            raise support.ReadError(f"{table.kind}: table without a template is not scalar")
        return rows[0][0]
    axes = []
    for number in (1, 2):
        variable = template.attributes.get(f"variable_{number}")
        if variable is None:
            break
        if variable not in point:
            raise support.ReadError(f"{table.kind}: no value for the table variable {variable}")
        index = table.complex.get(f"index_{number}") or template.complex.get(f"index_{number}")
        axes.append((numbers(index[0]), point[variable]))

    def weights(index, value):
        if len(index) == 1:
            return [(0, 1.0)]
        upper = next((position for position, entry in enumerate(index) if entry >= value), len(index) - 1)
        upper = min(max(upper, 1), len(index) - 1)
        share = (value - index[upper - 1]) / (index[upper] - index[upper - 1])
        return [(upper - 1, 1.0 - share), (upper, share)]

    if len(axes) == 1:
        values = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        return sum(weight * values[position] for position, weight in weights(*axes[0]))
    return sum(first_weight * second_weight * rows[first][second]
               for first, first_weight in weights(*axes[0])
               for second, second_weight in weights(*axes[1]))


def liberty_model(path, macro):
    library = read_liberty(path)
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    cells = [cell for cell in library.find("cell") if cell.args == [macro]]
    if len(cells) != 1:
        raise support.ReadError(f"{path} has no cell {macro}")
    pins = {}
    for group in cells[0].find("pin") + [pin for bus in cells[0].find("bus") for pin in bus.find("pin")]:
        pins[group.args[0]] = group
    supplies = {group.args[0]: group.attributes.get("pg_type", "") for group in cells[0].find("pg_pin")}
    return library, templates, pins, supplies


def liberty_arcs(pin, templates, load):
    """Setup and hold requirements at zero slews, and the late and early clock-to-output delays
    at the load, for each clock; the largest or smallest of the rise and fall tables."""
    arcs = {}
    capacitance = float(pin.attributes.get("capacitance", 0.0))
    for timing in pin.find("timing"):
        kind = timing.attributes.get("timing_type", "")
        clock = timing.attributes.get("related_pin", "")
        tables = {group.kind: group for group in timing.groups}
        if kind in ("setup_rising", "hold_rising"):
            point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
            values = [lookup(tables[name], templates, point)
                      for name in ("rise_constraint", "fall_constraint") if name in tables]
            arcs[(clock, kind.split("_")[0])] = max(values)
        elif kind == "rising_edge":
            point = {"input_net_transition": 0.0, "total_output_net_capacitance": load + capacitance}
            values = [lookup(tables[name], templates, point)
                      for name in ("cell_rise", "cell_fall") if name in tables]
            early = "sdf_cond" in timing.attributes
            arcs[(clock, "early" if early else "late")] = min(values) if early else max(values)
    return arcs


# constraints

def sdc_lines(path):
    with open(path) as stream:
        return stream.read().splitlines()


def port_loads(lines, ports):
    loads = {}
    for line in lines:
        if not line.strip().startswith("set_load"):
            continue
        match = re.fullmatch(r"\s*set_load\s+([\d.]+)\s+\[(?:all_outputs|get_ports\s+(?:\{([^}]*)\}|(\S+)))\]\s*", line)
        if not match:
            raise support.ReadError(f"set_load not understood: {line.strip()}")
        patterns = (match.group(2) or match.group(3) or "*").split()
        for port, direction in ports.items():
            if direction == "output" and any(port_pattern(pattern).fullmatch(port) for pattern in patterns):
                loads[port] = float(match.group(1))
    return loads


def global_derates(lines):
    derates = {}
    for line in lines:
        words = line.split()
        if words[:1] != ["set_timing_derate"]:
            continue
        if len(words) == 3 and words[1] in ("-early", "-late"):
            derates[words[1][1:]] = float(words[2])
        elif "[get_lib_cells" not in line:
            raise support.ReadError(f"set_timing_derate not understood: {line.strip()}")
    return derates


# flat port timing of scripts/port_timing.tcl

def read_port_timing(path):
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines or not lines[-1].startswith("# end, "):
        raise support.ReadError(f"{path} is cut off")
    expected = int(lines[-1].split()[2])
    figures = {}
    count = 0
    for line in lines:
        if line.startswith("#") or line.startswith("port "):
            continue
        words = line.split()
        if len(words) != 6:
            raise support.ReadError(f"{path}: line not understood: {line}")
        port, direction, clock, check, value, register = words
        count += 1
        if check == "none":
            continue
        figures[(port, check)] = (clock, None if value == "-" else float(value), register)
    if count != expected:
        raise support.ReadError(f"{path} holds {count} lines, its last line says {expected}")
    return figures


# GDS, read by the Python that has the klayout module

GDS_READER = r"""
import json, sys
import klayout.db as db
path, outline, labels, metal = sys.argv[1], sys.argv[2], json.loads(sys.argv[3]), json.loads(sys.argv[4])
layout = db.Layout()
layout.read(path)
tops = layout.top_cells()
result = {"tops": [cell.name for cell in tops], "dbu": layout.dbu}
if len(tops) == 1:
    top = tops[0]
    box = top.bbox()
    result["bbox"] = [box.left, box.bottom, box.right, box.top]
    layer, datatype = (int(value) for value in outline.split("/"))
    index = layout.find_layer(layer, datatype)
    result["outline"] = [] if index is None else [
        [shape.bbox().left, shape.bbox().bottom, shape.bbox().right, shape.bbox().top]
        for shape in top.shapes(index).each()]
    result["metal"] = {}
    for name, spec in metal.items():
        layer, datatype = (int(value) for value in spec.split("/"))
        index = layout.find_layer(layer, datatype)
        shapes = [] if index is None else top.begin_shapes_rec(index)
        result["metal"][name] = [[box.left, box.bottom, box.right, box.top] for box in
                                 (found.shape().bbox().transformed(found.trans()) for found in shapes)]
    result["labels"] = []
    for name, spec in labels.items():
        layer, datatype = (int(value) for value in spec.split("/"))
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        for shape in top.shapes(index).each(db.Shapes.STexts):
            text = shape.text
            result["labels"].append([text.string, name, text.x, text.y])
print(json.dumps(result))
"""


def layer_map(path):
    with open(path) as stream:
        text = stream.read()
    return {name: f"{layer}/{datatype}" for name, layer, datatype in
            re.findall(r"'([A-Za-z0-9_.]+) : (\d+)/(\d+)'", text)}


def check_gds(results, path, settings, macro, size, lef_pins, lef_path):
    if not os.environ.get("PYTHON_EXE"):
        raise support.ReadError("PYTHON_EXE is not set, so the GDS cannot be read")
    layers = layer_map(os.path.join(settings["platform"], "KLayout", "asap7.lyt"))
    if "DIEAREA" not in layers:
        raise support.ReadError("the KLayout layer map has no DIEAREA layer")
    labels = {name[:-len(".LABEL")]: spec for name, spec in layers.items() if name.endswith(".LABEL")}
    finished = subprocess.run([os.environ["PYTHON_EXE"], "-c", GDS_READER, path, layers["DIEAREA"],
                               json.dumps(labels), json.dumps({"M8": layers.get("M8", "")})],
                              capture_output=True, text=True, timeout=600)
    if finished.returncode:
        raise support.ReadError(f"GDS reader: {finished.stderr.strip()[-400:]}")
    gds = json.loads(finished.stdout)
    results.judge(gds["tops"] == [macro], "GDS top cell", ", ".join(gds["tops"]) or "none")
    if gds["tops"] != [macro]:
        return

    def nm(values):
        return tuple(round(value * gds["dbu"] * 1000) for value in values)

    expected = (0, 0) + size
    outline = [nm(box) for box in gds["outline"]]
    results.judge(outline == [expected], "GDS outline against the LEF size",
                  f"{layers['DIEAREA']} holds {', '.join(str(box) for box in outline) or 'nothing'}, "
                  f"LEF {expected} nm")
    results.judge(nm(gds["bbox"]) == expected, "GDS within its outline", f"bounding box {nm(gds['bbox'])} nm")

    # The chip routes nothing over the block on M8, and only an obstruction tells its router so.
    if not layers.get("M8"):
        raise support.ReadError("the KLayout layer map has no M8 layer")
    metal = sorted({nm(box) for box in gds["metal"]["M8"]})
    obstructions = lef_obstructions(lef_path, macro).get("M8", [])
    uncovered = [box for box in metal
                 if union_area([clipped(cover, box) for cover in obstructions if overlap_area(cover, box)])
                 < overlap_area(box, box)]
    results.judge(bool(metal) and bool(obstructions) and not uncovered, "LEF M8 obstructions over the GDS's M8",
                  f"{len(metal)} M8 shapes in the GDS, {len(obstructions)} M8 obstructions, "
                  f"{len(uncovered)} shapes not covered {uncovered[:4]}")

    found = {}
    for text, layer, x, y in gds["labels"]:
        found.setdefault(text, []).append((layer, nm((x, y))))
    wrong = []
    for name, shapes in lef_pins.items():
        places = found.get(name, [])
        if not any(layer == shape_layer and box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]
                   for layer, point in places for shape_layer, box in shapes):
            wrong.append(name)
    extra = sorted(set(found) - set(lef_pins))
    results.judge(not wrong and not extra, "GDS pin labels against the LEF pins",
                  f"{len(found)} labelled nets, {len(lef_pins)} LEF pins; "
                  f"not on a LEF shape of the pin {wrong[:6]}, not a LEF pin {extra[:6]}")


# checks

def check_lef(results, lef_path, macro, design, pins):
    library = support.read_lef([lef_path])
    if macro not in library.masters:
        raise support.ReadError(f"{lef_path} has no macro {macro}")
    master = library.masters[macro]
    die = design.die
    size = (nanometres(master.width), nanometres(master.height))
    die_size = (round((die[2] - die[0]) * 1000 / design.dbu), round((die[3] - die[1]) * 1000 / design.dbu))
    results.judge(size == die_size and die[:2] == (0, 0), "LEF size against the DEF die",
                  f"LEF {master.width:.3f} x {master.height:.3f} um, DEF die {die}")

    def in_nm(box):
        return tuple(round(value * 1000 / design.dbu) for value in box)

    lef_pins = {name: sorted((layer, tuple(nanometres(value) for value in box)) for layer, box in shapes)
                for name, shapes in master.pin_shapes.items()}
    def_shapes = {name: sorted((layer, in_nm(box)) for layer, box in pin["shapes"]) for name, pin in pins.items()}
    missing = sorted(set(def_shapes) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_shapes))
    moved = sorted(name for name in set(def_shapes) & set(lef_pins) if def_shapes[name] != lef_pins[name])
    turned = sorted(name for name in set(pins) & set(master.pins)
                    if pins[name]["direction"] != master.pins[name]["direction"]
                    or pins[name]["use"] != master.pins[name]["use"])
    results.judge(not (missing or extra or moved or turned), "LEF pins against the DEF",
                  f"{len(lef_pins)} LEF pins, {len(def_shapes)} DEF pins; missing {missing[:6]}, "
                  f"extra {extra[:6]}, other shapes {moved[:6]}, other direction or use {turned[:6]}")

    signals = {name: shapes for name, shapes in lef_pins.items() if master.pins[name]["use"] == "SIGNAL"}
    off_edge = sorted(name for name, shapes in signals.items()
                      if not all(box[0] == 0 or box[1] == 0 or box[2] == size[0] or box[3] == size[1]
                                 for _, box in shapes))
    results.judge(signals and not off_edge, "LEF signal pins on the block edge",
                  f"{len(signals)} pins, off the edge: {off_edge[:6]}")

    power = []
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        layers = sorted({layer for layer, _ in lef_pins.get(name, [])})
        given = master.pins.get(name, {}).get("use", "none")
        power.append((layers == ["M9"] and given == use, f"{name} {len(lef_pins.get(name, []))} straps on {layers}, {given}"))
    results.judge(all(passed for passed, _ in power), "LEF power pins on M9", "; ".join(text for _, text in power))
    return master, size, lef_pins


def check_bands(results, lef_path, macro, design, size):
    bands = sorted(tuple(round(value * 1000 / design.dbu) for value in blockage["box"])
                   for blockage in design.blockages
                   if blockage["kind"] == "ROUTING" and blockage["layer"] == "M7")
    results.judge(len(bands) >= 4, "M7 bands in the DEF",
                  ", ".join(f"{band[0] / 1000:.3f}-{band[2] / 1000:.3f}" for band in bands) or "none")
    obstructions = lef_obstructions(lef_path, macro).get("M7", [])
    blocked = [(band, sum(overlap_area(box, band) for box in obstructions)) for band in bands]
    results.judge(bool(bands) and all(area == 0 for _, area in blocked), "M7 bands free in the LEF",
                  "; ".join(f"band {band[0] / 1000:.3f}-{band[2] / 1000:.3f}: {area / 1e6:.3f} um2 blocked"
                            for band, area in blocked))
    die = (0, 0) + size
    outside = union_area([clipped(box, die) for box in obstructions]) + union_area([clipped(band, die) for band in bands])
    total = size[0] * size[1]
    results.judge(bands and outside == total, "LEF M7 blocked outside the bands",
                  f"{len(obstructions)} M7 obstructions, with the bands {outside / 1e6:.3f} of {total / 1e6:.3f} um2")


def check_liberty(results, path, corner, macro, master):
    library, templates, pins, supplies = liberty_model(path, macro)
    results.note(f"Liberty {corner}", f"{path}: library {library.args[0]}, "
                 f"nom_voltage {library.attributes.get('nom_voltage')}, "
                 f"nom_temperature {library.attributes.get('nom_temperature')}")
    lef_signals = {name: pin["direction"].lower() for name, pin in master.pins.items() if pin["use"] == "SIGNAL"}
    liberty_signals = {name: pin.attributes.get("direction", "") for name, pin in pins.items()}
    missing = sorted(set(lef_signals) - set(liberty_signals))
    extra = sorted(set(liberty_signals) - set(lef_signals))
    turned = sorted(name for name in set(lef_signals) & set(liberty_signals)
                    if lef_signals[name] != liberty_signals[name])
    lef_supplies = sorted(name for name, pin in master.pins.items() if pin["use"] in ("POWER", "GROUND"))
    results.judge(not (missing or extra or turned) and sorted(supplies) == lef_supplies,
                  f"Liberty {corner} pins against the LEF",
                  f"{len(liberty_signals)} pins, supplies {sorted(supplies)}; missing {missing[:6]}, "
                  f"extra {extra[:6]}, other direction {turned[:6]}, LEF supplies {lef_supplies}")
    return templates, pins


def compare_arcs(results, corner, templates, pins, flat, loads, derates, directions, tolerance, table):
    rows = []
    unmatched = []
    no_arc = []
    for port in sorted(directions):
        interface = interface_of(port)
        if interface is None:
            continue
        checks = ("setup", "hold") if directions[port] == "input" else ("late", "early")
        for check in checks:
            clock, flat_value, register = flat.get((port, check), ("-", None, "-"))
            arcs = liberty_arcs(pins[port], templates, loads.get(port, 0.0)) if port in pins else {}
            matching = {arc_clock: value for (arc_clock, kind), value in arcs.items() if kind == check}
            if flat_value is None and not matching:
                no_arc.append(f"{port} {check}")
                continue
            if flat_value is None or set(matching) != {clock}:
                unmatched.append(f"{port} {check}: flat {clock} {flat_value}, Liberty {matching or 'no arc'}")
                continue
            derate = derates.get(check, 1.0) if check in ("late", "early") else 1.0
            read = matching[clock] * derate
            rows.append((interface, port, check, clock, flat_value, matching[clock], derate, read,
                         read - flat_value, register))
    for row in rows:
        table.append((corner,) + row)

    print(f"\nport arcs {corner}: Liberty as the top reads it less the flat timing, worst of each group (ps)")
    print(f"  {'interface':<14} {'arc':<6} {'ports':>5} {'worst diff':>10}  {'port':<16} {'flat':>9} {'Liberty':>9}")
    for interface in INTERFACES:
        for check in ("setup", "hold", "late", "early"):
            group = [row for row in rows if row[0] == interface and row[2] == check]
            if not group:
                continue
            worst = max(group, key=lambda row: abs(row[8]))
            print(f"  {interface:<14} {check:<6} {len(group):>5} {worst[8]:>+10.2f}  {worst[1]:<16} "
                  f"{worst[4]:>9.2f} {worst[7]:>9.2f}")
    print()

    for interface in INTERFACES:
        group = [row for row in rows if row[0] == interface]
        over = [row for row in group if abs(row[8]) > tolerance]
        missing = [entry for entry in unmatched if interface_of(entry.split()[0]) == interface]
        if over or missing:
            detail = (f"{len(over)} of {len(group)} arcs beyond {tolerance} ps: "
                      + "; ".join(f"{row[1]} {row[2]} {row[8]:+.2f}" for row in over[:4])
                      + (f"; without a partner: {missing[:4]}" if missing else ""))
        elif group:
            worst = max(group, key=lambda row: abs(row[8]))
            detail = f"{len(group)} arcs, worst {worst[8]:+.2f} ps at {worst[1]} {worst[2]} (at most {tolerance} ps)"
        else:
            detail = "no arcs"
        results.judge(bool(group) and not over and not missing, f"port arcs {corner} {interface}", detail)
    if no_arc:
        results.note(f"port arcs {corner}", f"no arc in either view, the port drives or reads nothing: {no_arc}")


def check_text_views(results, views, macro, corners, netlist, sdc_func, sdc_shift, master):
    def digest(path):
        with open(path, "rb") as stream:
            return hashlib.sha256(stream.read()).hexdigest()

    view_netlist = os.path.join(views, f"{macro}.v")
    results.judge(digest(view_netlist) == digest(netlist), "netlist view is the final netlist",
                  f"{view_netlist} against {netlist}")
    with open(view_netlist) as stream:
        header = stream.read(200000)
    ports = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\S+?)\s*;",
                                                header, flags=re.M):
        if msb:
            for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    lef_signals = {name: pin["direction"].lower() for name, pin in master.pins.items() if pin["use"] == "SIGNAL"}
    results.judge(ports == lef_signals, "netlist ports against the LEF",
                  f"{len(ports)} ports, {len(lef_signals)} LEF signal pins; differing "
                  f"{sorted(set(ports.items()) ^ set(lef_signals.items()))[:6]}")

    for name, source in (("func", sdc_func), ("shift", sdc_shift)):
        copy = os.path.join(views, f"{macro}_{name}.sdc")
        results.judge(digest(copy) == digest(source), f"SDC view {name}", f"{copy} against {source}")
    undriven = [line for line in sdc_lines(sdc_func) if not line.strip().startswith("set_driving_cell ")]
    for corner in corners:
        path = os.path.join(views, f"{macro}_undriven_{corner}.sdc")
        results.judge(sdc_lines(path) == undriven, f"Liberty {corner} constraints",
                      f"{path} is {sdc_func} less its set_driving_cell lines")

    nets = {}
    for corner in corners:
        path = os.path.join(views, f"{macro}_{corner}.spef")
        design = None
        names = {}
        spef_ports = {}
        count = 0
        section = None
        with open(path) as stream:
            for line in stream:
                if line.startswith("*D_NET"):
                    count += 1
                    section = None
                    continue
                if count:
                    continue
                words = line.split()
                if not words:
                    continue
                if words[0] == "*DESIGN":
                    design = words[1].strip('"')
                elif words[0] in ("*NAME_MAP", "*PORTS"):
                    section = words[0]
                elif words[0].startswith("*") and len(words) >= 2 and section == "*NAME_MAP":
                    names[words[0]] = words[1]
                elif section == "*PORTS" and len(words) >= 2:
                    spef_ports[support.unescape(names.get(words[0], words[0]))] = SPEF_DIRECTIONS.get(words[1], words[1])
        nets[corner] = count
        results.judge(design == macro and spef_ports == lef_signals and count > 0, f"SPEF {corner}",
                      f"design {design}, {len(spef_ports)} ports, {count} nets; ports differing from the LEF "
                      f"{sorted(set(spef_ports.items()) ^ set(lef_signals.items()))[:4]}")
    results.judge(len(set(nets.values())) == 1, "SPEF nets at every corner",
                  ", ".join(f"{corner} {count}" for corner, count in nets.items()))


def check_reference(results, lef_path, reference_path, macro):
    """The LEF against another release's LEF: size, every pin shape, and the M7 and M9 metal."""
    ours = support.read_lef([lef_path]).masters[macro]
    library = support.read_lef([reference_path])
    if macro not in library.masters:
        raise support.ReadError(f"{reference_path} has no macro {macro}")
    theirs = library.masters[macro]
    results.judge((ours.width, ours.height) == (theirs.width, theirs.height), "LEF size against the reference",
                  f"{ours.width:.3f} x {ours.height:.3f} um, reference {theirs.width:.3f} x {theirs.height:.3f} um")

    def shapes(master):
        return {name: sorted((layer, tuple(nanometres(value) for value in box)) for layer, box in pin_shapes)
                for name, pin_shapes in master.pin_shapes.items()}

    mine, reference = shapes(ours), shapes(theirs)
    missing = sorted(set(reference) - set(mine))
    extra = sorted(set(mine) - set(reference))
    moved = sorted(name for name in set(mine) & set(reference) if mine[name] != reference[name])
    results.judge(not (missing or extra or moved), "LEF pins against the reference",
                  f"{len(mine)} pins, reference {len(reference)}; missing {missing[:6]}, extra {extra[:6]}, "
                  f"other shapes {moved[:6]}")
    # The abstract cuts the same blocked area into rectangles in its own way, so the areas are
    # compared: equal unions have the area of their union.
    for layer in ("M7", "M8", "M9"):
        own = lef_obstructions(lef_path, macro).get(layer, [])
        given = lef_obstructions(reference_path, macro).get(layer, [])
        areas = [union_area(own), union_area(given), union_area(own + given)]
        results.judge(len(set(areas)) == 1, f"LEF {layer} obstructions against the reference",
                      f"{len(own)} shapes of {areas[0] / 1e6:.3f} um2, reference {len(given)} of "
                      f"{areas[1] / 1e6:.3f} um2, together {areas[2] / 1e6:.3f} um2")


def main(results):
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--netlist", required=True, help="the final stage's netlist")
    parser.add_argument("--port-timing", required=True, help="flat port timing, {corner} in the name")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--lef", help="LEF in place of the views folder's")
    parser.add_argument("--gds", help="GDS in place of the views folder's")
    parser.add_argument("--sdc-func", default="constraints/func.sdc")
    parser.add_argument("--sdc-shift", default="constraints/shift.sdc")
    parser.add_argument("--settings", default="flow/settings")
    parser.add_argument("--tolerance", type=float, default=5.0)
    parser.add_argument("--table", help="file for every compared arc")
    parser.add_argument("--reference-lef", help="another release's LEF that this one must equal in size, "
                        "pins and M7 to M9 metal")
    arguments = parser.parse_args()

    settings = support.read_settings(["platform", "tech_lef", "cell_lefs", "macro_masters", "design"],
                                    os.environ["FLOW_HOME"], [os.path.join(arguments.settings, "common.tcl")])
    macro = settings["design"]
    lef_path = arguments.lef or os.path.join(arguments.views, f"{macro}.lef")
    gds_path = arguments.gds or os.path.join(arguments.views, f"{macro}.gds")
    results.note("views", f"{arguments.views}, LEF {lef_path}, GDS {gds_path}")
    results.note("design", arguments.layout)

    # LEF and GDS against the routed design
    design = support.read_def(arguments.layout, support.flow_library(settings))
    pins = def_pins(arguments.layout)
    master, size, lef_pins = check_lef(results, lef_path, macro, design, pins)
    check_bands(results, lef_path, macro, design, size)
    if arguments.reference_lef:
        results.note("reference", arguments.reference_lef)
        check_reference(results, lef_path, arguments.reference_lef, macro)
    check_gds(results, gds_path, settings, macro, size, lef_pins, lef_path)
    check_text_views(results, arguments.views, macro, arguments.corners, arguments.netlist,
                     arguments.sdc_func, arguments.sdc_shift, master)

    # Liberty of each corner against the LEF and the flat timing
    # The model's delay arcs leave out the constraints' derates, which the top applies to them
    # as to any cell, while its setup and hold arcs hold them already. Delay arcs are therefore
    # compared after the global derate of the constraints.
    directions = {name: pin["direction"].lower() for name, pin in master.pins.items() if pin["use"] == "SIGNAL"}
    table = []
    for corner in arguments.corners:
        templates, liberty_pins = check_liberty(results, os.path.join(arguments.views, f"{macro}_{corner}.lib"),
                                                corner, macro, master)
        constraints = sdc_lines(os.path.join(arguments.views, f"{macro}_undriven_{corner}.sdc"))
        loads = port_loads(constraints, directions)
        derates = global_derates(constraints)
        results.note(f"port arcs {corner}", f"output loads {sorted(set(loads.values()))} fF, "
                     f"derates {derates}, tolerance {arguments.tolerance} ps")
        flat = read_port_timing(arguments.port_timing.format(corner=corner))
        compare_arcs(results, corner, templates, liberty_pins, flat, loads, derates, directions,
                     arguments.tolerance, table)
    clocks = sorted(name for name, pin in liberty_pins.items() if pin.attributes.get("clock") == "true")
    uncompared = sorted({re.sub(r"\[\d+\]", "[*]", port) for port in directions
                         if interface_of(port) is None and port not in clocks})
    results.note("port arcs", f"not compared: the clock pins' own arcs (tree latency, pulse width, period) "
                 f"of {clocks}, and {uncompared}, which function mode bounds by exceptions alone or holds "
                 f"by case analysis")

    if arguments.table:
        os.makedirs(os.path.dirname(arguments.table) or ".", exist_ok=True)
        with open(arguments.table, "w") as stream:
            stream.write("# port arcs: Liberty as read (with the derate on delay arcs) less the flat timing, ps\n")
            stream.write(f"{'corner':<6} {'interface':<14} {'port':<16} {'arc':<6} {'clock':<8} {'flat':>9} "
                         f"{'Liberty':>9} {'derate':>6} {'as read':>9} {'diff':>7} register\n")
            for row in table:
                stream.write(f"{row[0]:<6} {row[1].replace(' ', '_'):<14} {row[2]:<16} {row[3]:<6} {row[4]:<8} {row[5]:>9.2f} "
                             f"{row[6]:>9.2f} {row[7]:>6.2f} {row[8]:>9.2f} {row[9]:>+7.2f} {row[10]}\n")
        results.note("port arcs", f"every arc in {arguments.table}")
    return results.finish()


if __name__ == "__main__":
    sys.exit(support.run("check_views", main))
