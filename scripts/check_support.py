# Readers of the LEF, DEF and Verilog files of the layout flow, and what the checks share

import glob
import os
import re
import shlex
import subprocess
from dataclasses import dataclass, field


class ReadError(Exception):
    pass


ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}


def tokens_of(line):
    return line.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()


def unescape(name):
    return name.replace("\\", "")


# LEF

@dataclass
class Master:
    name: str
    kind: str = ""
    width: float = 0.0
    height: float = 0.0
    pins: dict = field(default_factory=dict)
    pin_shapes: dict = field(default_factory=dict)


@dataclass
class Library:
    layers: dict = field(default_factory=dict)
    vias: dict = field(default_factory=dict)
    masters: dict = field(default_factory=dict)
    sites: dict = field(default_factory=dict)


def read_lef(paths, library=None):
    library = library or Library()
    for path in paths:
        with open(path) as lef:
            lines = lef.read().splitlines()
        index = 0
        while index < len(lines):
            words = tokens_of(lines[index].split("#")[0])
            index += 1
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                while index < len(lines) and not lines[index].strip().startswith("END PROPERTYDEFINITIONS"):
                    index += 1
            elif words[0] == "LAYER" and len(words) == 2:
                index = _lef_layer(lines, index, words[1], library)
            elif words[0] == "VIA" and len(words) >= 2:
                index = _lef_via(lines, index, words[1], library)
            elif words[0] == "MACRO":
                index = _lef_macro(lines, index, words[1], library)
            elif words[0] == "SITE" and len(words) == 2:
                index = _lef_site(lines, index, words[1], library)
    return library


def _lef_layer(lines, index, name, library):
    layer = {"type": "", "direction": "", "width": 0.0}
    while index < len(lines):
        words = tokens_of(lines[index].split("#")[0])
        index += 1
        if words[:2] == ["END", name]:
            library.layers[name] = layer
            return index
        if len(words) >= 2 and words[0] == "TYPE":
            layer["type"] = words[1]
        elif len(words) >= 2 and words[0] == "DIRECTION":
            layer["direction"] = words[1]
        elif len(words) >= 2 and words[0] == "WIDTH" and not layer["width"]:
            layer["width"] = float(words[1])
    raise ReadError(f"LEF layer {name} has no END")


def _lef_via(lines, index, name, library):
    shapes = []
    layer = None
    while index < len(lines):
        words = tokens_of(lines[index].split("#")[0])
        index += 1
        if words[:2] == ["END", name]:
            library.vias[name] = shapes
            return index
        if words and words[0] == "LAYER":
            layer = words[1]
        elif words and words[0] == "RECT":
            shapes.append((layer, tuple(float(value) for value in words[1:5])))
    raise ReadError(f"LEF via {name} has no END")


def _lef_site(lines, index, name, library):
    while index < len(lines):
        words = tokens_of(lines[index].split("#")[0])
        index += 1
        if words[:2] == ["END", name]:
            return index
        if words and words[0] == "SIZE":
            library.sites[name] = (float(words[1]), float(words[3]))
    raise ReadError(f"LEF site {name} has no END")


def _lef_macro(lines, index, name, library):
    master = Master(name)
    pin = None
    layer = None
    while index < len(lines):
        words = tokens_of(lines[index].split("#")[0])
        index += 1
        if not words:
            continue
        if words[:2] == ["END", name]:
            library.masters[name] = master
            return index
        if words[0] == "CLASS" and pin is None:
            master.kind = " ".join(word for word in words[1:] if word != ";")
        elif words[0] == "SIZE":
            master.width, master.height = float(words[1]), float(words[3])
        elif words[0] == "PIN":
            pin = words[1]
            master.pins[pin] = {"direction": "INPUT", "use": "SIGNAL"}
            master.pin_shapes[pin] = []
        elif pin and words[:2] == ["END", pin]:
            pin = None
        elif pin and words[0] in ("DIRECTION", "USE"):
            master.pins[pin][words[0].lower()] = words[1]
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            master.pin_shapes[pin].append((layer, tuple(float(value) for value in words[1:5])))
    raise ReadError(f"LEF macro {name} has no END")


# DEF

@dataclass
class Component:
    name: str
    master: str
    x: int
    y: int
    orientation: str
    status: str


@dataclass
class Port:
    name: str
    net: str
    direction: str
    layer: str = ""
    box: tuple = ()
    status: str = ""


@dataclass
class Design:
    path: str
    dbu: int = 0
    die: tuple = ()
    rows: list = field(default_factory=list)
    components: dict = field(default_factory=dict)
    ports: dict = field(default_factory=dict)
    blockages: list = field(default_factory=list)
    nets: dict = field(default_factory=dict)
    vias: dict = field(default_factory=dict)
    rules: dict = field(default_factory=dict)
    net_rules: dict = field(default_factory=dict)
    shapes: list = field(default_factory=list)
    library: Library = None
    layer_widths: dict = field(default_factory=dict)
    via_cache: dict = field(default_factory=dict)

    def microns(self, value):
        return value / self.dbu

    def component_box(self, component, library):
        master = library.masters[component.master]
        width = round(master.width * self.dbu)
        height = round(master.height * self.dbu)
        if component.orientation in ("W", "E", "FW", "FE"):
            width, height = height, width
        return (component.x, component.y, component.x + width, component.y + height)


def _statements(lines, start):
    """Statements of the section whose header is lines[start], up to its END line."""
    words = []
    index = start + 1
    while index < len(lines):
        line = lines[index]
        index += 1
        if line.startswith("END "):
            if words:
                raise ReadError(f"statement cut off before line {index}: {' '.join(words[:6])}")
            yield index, None
            return
        for word in tokens_of(line):
            if word == ";":
                yield index, words
                words = []
            else:
                words.append(word)
    raise ReadError(f"section at line {start + 1} has no END")


def read_def(path, library=None, shape_layers=()):
    """Reads a DEF. Shapes on shape_layers (wires, vias and patches of signal and special
    nets, which need the library's layers and vias) are kept as (section, net, layer, box)."""
    design = Design(path, library=library)
    if library:
        design.layer_widths = {name: layer["width"] for name, layer in library.layers.items()}
    with open(path) as handle:
        lines = handle.read().splitlines()
    index = 0
    sections = set()
    while index < len(lines):
        words = lines[index].split()
        if not words or words[0].startswith("#"):
            index += 1
            continue
        keyword = words[0]
        if keyword == "UNITS":
            design.dbu = int(words[3])
        elif keyword == "DIEAREA":
            numbers = [int(word) for word in tokens_of(lines[index]) if re.fullmatch(r"-?\d+", word)]
            design.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif keyword == "ROW":
            design.rows.append(_row(words))
        elif keyword in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS", "VIAS",
                         "NONDEFAULTRULES"):
            sections.add(keyword)
            index = _section(design, lines, index, keyword, set(shape_layers))
            continue
        index += 1
    for needed in ("COMPONENTS", "PINS", "NETS") + (("SPECIALNETS",) if shape_layers else ()):
        if needed not in sections:
            raise ReadError(f"{path} has no {needed} section")
    if not design.dbu or not design.die:
        raise ReadError(f"{path} has no UNITS or DIEAREA")
    return design


def _row(words):
    # ROW name site x y orientation DO count BY 1 STEP step 0
    x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
    return {"name": words[1], "site": words[2], "x": x, "y": y, "count": count, "step": step}


def _section(design, lines, index, keyword, shape_layers):
    expected = int(lines[index].split()[1])
    count = 0
    for end, words in _statements(lines, index):
        if words is None:
            if count != expected:
                raise ReadError(f"{keyword} holds {count} statements, its header says {expected}")
            return end
        count += 1
        if keyword == "COMPONENTS":
            _component(design, words)
        elif keyword == "PINS":
            _port(design, words)
        elif keyword == "BLOCKAGES":
            _blockage(design, words)
        elif keyword == "VIAS":
            design.vias[words[1]] = words[2:]
        elif keyword == "NONDEFAULTRULES":
            _rule(design, words)
        elif keyword in ("NETS", "SPECIALNETS"):
            _net(design, words, keyword, shape_layers)
    raise ReadError(f"{keyword} section has no END")


def _component(design, words):
    name, master = words[1], words[2]
    for position, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            x, y = int(words[position + 2]), int(words[position + 3])
            design.components[name] = Component(name, master, x, y, words[position + 5], word)
            return
    design.components[name] = Component(name, master, 0, 0, "N", "UNPLACED")


def _port(design, words):
    port = Port(words[1], "", "")
    shape = None
    position = 2
    while position < len(words):
        word = words[position]
        if word == "NET":
            port.net = words[position + 1]
        elif word == "DIRECTION":
            port.direction = words[position + 1]
        elif word == "LAYER":
            numbers = [int(value) for value in words[position + 2:position + 10] if value not in "()"]
            port.layer = words[position + 1]
            shape = numbers[:4]
        elif word in ("PLACED", "FIXED", "COVER"):
            port.status = word
            x, y = int(words[position + 2]), int(words[position + 3])
            if shape:
                port.box = _oriented(shape, words[position + 5], x, y)
        position += 1
    design.ports[port.name] = port


def _oriented(box, orientation, x, y):
    x0, y0, x1, y1 = box
    corners = {
        "N": [(x0, y0), (x1, y1)], "S": [(-x0, -y0), (-x1, -y1)],
        "W": [(-y0, x0), (-y1, x1)], "E": [(y0, -x0), (y1, -x1)],
        "FN": [(-x0, y0), (-x1, y1)], "FS": [(x0, -y0), (x1, -y1)],
        "FW": [(y0, x0), (y1, x1)], "FE": [(-y0, -x0), (-y1, -x1)],
    }[orientation]
    xs = [corner[0] + x for corner in corners]
    ys = [corner[1] + y for corner in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def _blockage(design, words):
    if "RECT" not in words or "POLYGON" in words:
        raise ReadError(f"blockage not understood: {' '.join(words)}")
    rect = words.index("RECT")
    box = [int(word) for word in words[rect:rect + 9] if re.fullmatch(r"-?\d+", word)]
    if len(box) != 4:
        raise ReadError(f"blockage not understood: {' '.join(words)}")
    design.blockages.append({
        "kind": "PLACEMENT" if "PLACEMENT" in words else "ROUTING",
        "layer": words[words.index("LAYER") + 1] if "LAYER" in words else "",
        "density": float(words[words.index("PARTIAL") + 1]) if "PARTIAL" in words else 100.0,
        "box": (min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3]))})


def _rule(design, words):
    widths = {}
    for position, word in enumerate(words):
        if word == "LAYER" and words[position + 2] == "WIDTH":
            widths[words[position + 1]] = int(words[position + 3])
    design.rules[words[1]] = widths


NET_ATTRIBUTES = {"USE", "SOURCE", "WEIGHT", "PROPERTY", "ORIGINAL", "PATTERN", "ESTCAP",
                  "FIXEDBUMP", "FREQUENCY", "VOLTAGE", "SHIELDNET", "NONDEFAULTRULE"}


def _net(design, words, keyword, shape_layers):
    name = words[1]
    connections = []
    position = 2
    while position < len(words) and words[position] == "(":
        close = words.index(")", position)
        connections.append((words[position + 1], words[position + 2]))
        position = close + 1
    if keyword == "NETS":
        design.nets[name] = connections
    while position < len(words):
        if words[position] != "+":
            raise ReadError(f"net {name}: '{words[position]}' not understood")
        attribute = words[position + 1]
        if attribute in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            position = _element(design, keyword, name, words, position + 2, shape_layers)
            while position < len(words) and words[position] == "NEW":
                position = _element(design, keyword, name, words, position + 1, shape_layers)
        elif attribute == "SHIELD":
            position = _element(design, keyword, name, words, position + 3, shape_layers)
            while position < len(words) and words[position] == "NEW":
                position = _element(design, keyword, name, words, position + 1, shape_layers)
        elif attribute == "RECT":
            box = [int(value) for value in words[position + 3:position + 11] if value not in "()"]
            _keep(design, keyword, name, words[position + 2], shape_layers,
                  (min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3])))
            position += 11
        elif attribute in NET_ATTRIBUTES:
            if attribute == "NONDEFAULTRULE":
                design.net_rules[name] = words[position + 2]
            position += 2
            while position < len(words) and words[position] != "+":
                position += 1
        else:
            raise ReadError(f"net {name}: attribute {attribute} not understood")


def _element(design, keyword, net, words, position, shape_layers):
    """One wire path of a net's routing, from its layer up to the next NEW or attribute."""
    layer = words[position]
    position += 1
    width = None
    if keyword == "SPECIALNETS":
        width = int(words[position])
        position += 1
    points = []
    while position < len(words):
        word = words[position]
        if word == "NEW":
            break
        if word == "+":
            if words[position + 1] not in ("SHAPE", "STYLE", "MASK"):
                break
            position += 3
        elif word == "(":
            close = words.index(")", position)
            values = words[position + 1:close]
            x = points[-1][0] if values[0] == "*" else int(values[0])
            y = points[-1][1] if values[1] == "*" else int(values[1])
            points.append((x, y))
            position = close + 1
        elif word == "RECT":
            box = [int(value) for value in words[position + 2:position + 6]]
            x, y = points[-1]
            _keep(design, keyword, net, layer, shape_layers,
                  (x + box[0], y + box[1], x + box[2], y + box[3]))
            position += 7
        elif word == "VIRTUAL":
            close = words.index(")", position)
            points.append((int(words[position + 2]), int(words[position + 3])))
            position = close + 1
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            position += 2
        elif word in ("TAPER", "N", "S", "E", "W", "FN", "FS", "FE", "FW"):
            position += 1
        elif word == "DO":
            columns, rows = int(words[position + 1]), int(words[position + 3])
            step_x, step_y = int(words[position + 5]), int(words[position + 6])
            x, y = points[-1]
            for column in range(columns):
                for row in range(rows):
                    if column or row:
                        _via(design, keyword, net, shape_layers, words[position - 1],
                             (x + column * step_x, y + row * step_y))
            position += 7
        else:
            _via(design, keyword, net, shape_layers, word, points[-1])
            position += 1
    _wires(design, keyword, net, layer, width, points, shape_layers)
    return position


def _keep(design, keyword, net, layer, shape_layers, box):
    if layer in shape_layers:
        design.shapes.append((keyword, net, layer, box))


def _wires(design, keyword, net, layer, width, points, shape_layers):
    if layer not in shape_layers or len(points) < 2:
        return
    if not width:
        rule = design.net_rules.get(net)
        width = design.rules.get(rule, {}).get(layer) or round(design.layer_widths[layer] * design.dbu)
    half = width // 2
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        _keep(design, keyword, net, layer, shape_layers,
              (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))


def _via(design, keyword, net, shape_layers, name, point):
    if not shape_layers:
        return
    for layer, box in via_shapes(design, name):
        _keep(design, keyword, net, layer, shape_layers,
              (point[0] + box[0], point[1] + box[1], point[0] + box[2], point[1] + box[3]))


def via_shapes(design, name):
    """Metal and cut boxes of a via, in DEF units about its origin."""
    if name in design.via_cache:
        return design.via_cache[name]
    if name in design.vias:
        shapes = _def_via(design.vias[name], name)
    elif design.library and name in design.library.vias:
        shapes = [(layer, tuple(round(value * design.dbu) for value in box))
                  for layer, box in design.library.vias[name]]
    else:
        raise ReadError(f"via {name} is neither in the DEF nor in the LEF")
    design.via_cache[name] = shapes
    return shapes


def _def_via(words, name):
    if "VIARULE" not in words:
        shapes = []
        for position, word in enumerate(words):
            if word == "RECT":
                box = [int(value) for value in words[position + 2:position + 10] if value not in "()"]
                shapes.append((words[position + 1], tuple(box)))
        if not shapes:
            raise ReadError(f"via {name} has no shapes")
        return shapes
    values = {}
    for position, word in enumerate(words):
        if word == "+":
            end = position + 2
            while end < len(words) and words[end] != "+":
                end += 1
            values[words[position + 1]] = words[position + 2:end]
    if set(values) - {"VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL",
                      "ORIGIN", "OFFSET"}:
        raise ReadError(f"via {name} has parameters that are not understood: {sorted(values)}")
    cut_x, cut_y = (int(value) for value in values["CUTSIZE"])
    space_x, space_y = (int(value) for value in values["CUTSPACING"])
    rows, columns = (int(value) for value in values.get("ROWCOL", ["1", "1"]))
    bottom_x, bottom_y, top_x, top_y = (int(value) for value in values["ENCLOSURE"])
    origin_x, origin_y = (int(value) for value in values.get("ORIGIN", ["0", "0"]))
    offsets = [int(value) for value in values.get("OFFSET", ["0", "0", "0", "0"])]
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    bottom, cut, top = values["LAYERS"]

    def box(enclosure_x, enclosure_y, offset_x, offset_y):
        x = origin_x + offset_x
        y = origin_y + offset_y
        return (x - width // 2 - enclosure_x, y - height // 2 - enclosure_y,
                x + (width + 1) // 2 + enclosure_x, y + (height + 1) // 2 + enclosure_y)

    return [(bottom, box(bottom_x, bottom_y, offsets[0], offsets[1])),
            (cut, box(0, 0, 0, 0)),
            (top, box(top_x, top_y, offsets[2], offsets[3]))]


# Verilog netlist of synthesis

def netlist_instances(path, library):
    """Counts the instances of each master in a flat Verilog netlist. Every statement must
    be a declaration, an assign or an instance of a known master."""
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    counts = {}
    modules = 0
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "endmodule":
            words = words[1:]
            if not words:
                continue
        if words[0] == "module":
            modules += 1
        elif words[0] in ("input", "output", "inout", "wire", "assign", "supply0", "supply1"):
            continue
        elif words[0] in library.masters:
            counts[words[0]] = counts.get(words[0], 0) + 1
        else:
            raise ReadError(f"netlist statement not understood: {' '.join(words[:4])}")
    if modules != 1:
        raise ReadError(f"{path} holds {modules} modules, not one flat module")
    return counts


# flow settings

def read_settings(names, flow_home, files):
    """Values of the named variables after the flow's settings files are sourced."""
    script = [f"set ::env(FLOW_HOME) {{{flow_home}}}"]
    script += [f"source {{{path}}}" for path in files]
    script += [f"puts \"{name}\\t[regsub -all {{\\s+}} [set {name}] {{ }}]\"" for name in names]
    result = subprocess.run(["tclsh"], input="\n".join(script), capture_output=True, text=True)
    if result.returncode:
        raise ReadError(f"flow settings: {result.stderr.strip()}")
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        values[name] = value.strip()
    return values


def flow_library(settings):
    platform = settings["platform"]
    paths = [settings["tech_lef"]] + settings["cell_lefs"].split()
    paths += [f"{platform}/lef/{macro}.lef" for macro in settings["macro_masters"].split()]
    return read_lef(paths)


def kit_cell_models(folder, flavours):
    """The kit ships RVT models only; the netlist's flavours get renamed copies."""
    sources = sorted(glob.glob(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell",
                                            "asap7sc7p5t_*_RVT_*.v")))
    if not sources:
        raise ReadError("no RVT cell models in the platform")
    os.makedirs(folder, exist_ok=True)
    copies = []
    for source in sources:
        with open(source) as model:
            text = model.read()
        for flavour in flavours:
            copy = os.path.join(folder, os.path.basename(source).replace(".v", f"_{flavour}.v"))
            with open(copy, "w") as renamed:
                renamed.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
            copies.append(copy)
    return copies


def simulate(command, log, timeout=900):
    """Runs a simulator command line, its output into log; gives the exit status and the lines."""
    with open(log, "w") as output:
        finished = subprocess.run(shlex.split(command), stdout=output, stderr=subprocess.STDOUT,
                                  timeout=timeout)
    with open(log) as output:
        return finished.returncode, output.read().splitlines()


# results

MISSES = os.environ.get("CHECK_MISSES") or os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                        "..", "tests", "misses")


def listed_misses(check, path=MISSES):
    """Items of a check that are known to fail, with the reason, from tests/misses."""
    misses = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or not all(fields):
                raise ReadError(f"{path}:{number}: want check, item and reason between tabs")
            if fields[0] == check:
                misses[fields[1]] = fields[2]
    return misses


class Results:
    def __init__(self, check):
        self.check = check
        self.failed = 0
        self.judged = 0
        self.misses = listed_misses(check)

    def judge(self, passed, item, detail):
        self.judged += 1
        if item in self.misses:
            # A listed miss still prints its figure, and fails the check once it passes, so
            # that the list holds exactly what fails.
            if passed:
                self.failed += 1
                print(f"FAIL  {item}: {detail} (listed as a miss in tests/misses, but passes)", flush=True)
            else:
                print(f"MISS  {item}: {detail} (listed: {self.misses[item]})", flush=True)
            return
        self.failed += not passed
        print(f"{'PASS' if passed else 'FAIL'}  {item}: {detail}", flush=True)

    def note(self, item, detail):
        print(f"INFO  {item}: {detail}", flush=True)

    def finish(self):
        if not self.judged:
            print(f"FAIL  {self.check}: nothing was judged")
            return 1
        verdict = "FAIL" if self.failed else "PASS"
        print(f"{self.check} {verdict} ({self.failed} of {self.judged} items failed)")
        return 1 if self.failed else 0


def run(check, main):
    """Runs a check; an error that stops it fails it."""
    try:
        return main(Results(check))
    except (ReadError, OSError, KeyError, ValueError, IndexError,
            subprocess.TimeoutExpired) as error:
        print(f"FAIL  {check}: could not run: {type(error).__name__}: {error}")
        return 1
