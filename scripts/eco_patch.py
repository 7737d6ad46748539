#!/usr/bin/env python3
"""Functional patch of a routed netlist from a resynthesized one

    eco_patch.py --release FINAL.v --new SYNTH.v --tcl CHANGES.tcl --report DIFF.txt

Both netlists are simulated with the same random values at their common leaves (ports,
register and macro outputs). A register, clock gate, macro or output port whose input value
differs is a changed end point. Its new cone is copied from the new netlist down to the first
nets whose values the release netlist already has, and those release nets are reused. The
cells that drove only the old end points are swept. The result is a Tcl script of database
edits for the layout stage.
"""

import argparse
import gzip
import subprocess
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_support as support  # noqa: E402
import scan_chains  # noqa: E402
from netlist_graph import Netlist, default_pins  # noqa: E402

LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
BLOCK = 1024
BIASES = [(1, 2), (1, 16), (15, 16), (1, 4), (3, 4), (1, 2)]
WIDTH = BLOCK * len(BIASES)
MASK = (1 << WIDTH) - 1
SCAN_PORTS = re.compile(r"^(scan_in|scan_out)\[")
NAME = "eco"
TEXTS = {}


def read_functions():
    """Boolean function of every combinational output pin of the SS libraries"""
    functions = {}
    for name in sorted(os.listdir(LIB_DIR)):
        if "_SS_" not in name or not re.search(r"_(LVT|SLVT)_", name):
            continue
        opener = gzip.open if name.endswith(".gz") else open
        cell = pin = None
        with opener(os.path.join(LIB_DIR, name), "rt") as lib:
            for line in lib:
                match = re.match(r"\s*cell\s*\(\s*(\S+?)\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*(\S+?)\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)"', line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = compile_function(match.group(1))
                    TEXTS.setdefault(cell, {})[pin] = match.group(1)
    return functions


def compile_function(text):
    expression = text.replace("!", " ~ ").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    return eval("lambda v: (" + expression + ") & MASK", {"MASK": MASK})


class Simulation:
    """Values of every net of a netlist for given leaf values"""

    def __init__(self, netlist, functions, leaf_value):
        self.netlist = netlist
        self.functions = functions
        self.leaf_value = leaf_value
        self.values = {}

    def leaf_key(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None:
            return ("undriven", net)
        name, pin = driver
        if name == "port":
            return ("port", pin)
        kind = self.netlist.kind(name)
        if kind == "tie":
            return ("const", self.netlist.instances[name][0].startswith("TIEHI"))
        if kind in ("register", "macro"):
            return (name, pin)
        return None

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key = self.leaf_key(current)
            if key is not None:
                self.values[current] = self.leaf_value(key)
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            inputs = self.netlist.inputs_of(name)
            pending = [n for n in inputs.values() if n not in self.values]
            if pending:
                stack.extend(pending)
                continue
            master = self.netlist.instances[name][0]
            function = self.functions.get(master, {}).get(pin)
            if function is None:
                raise SystemExit(f"no function for {master} pin {pin}")
            self.values[current] = function({p: self.values[n] for p, n in inputs.items()})
            stack.pop()
        return self.values[net]


def random_leaves(seed):
    cache = {}

    def leaf_value(key):
        if key[0] == "const":
            return MASK if key[1] else 0
        if key[0] == "port" and key[1] == "scan_en":
            return 0
        if key not in cache:
            generator = random.Random(f"{seed}:{key}")
            value = 0
            for index, (ones, total) in enumerate(BIASES):
                block = 0
                for bit in range(BLOCK):
                    if generator.randrange(total) < ones:
                        block |= 1 << bit
                value |= block << (index * BLOCK)
            cache[key] = value
        return cache[key]
    return leaf_value


def varied(value):
    """Whether a value changes within at least two pattern blocks"""
    blocks = 0
    full = (1 << BLOCK) - 1
    for index in range(len(BIASES)):
        block = (value >> (index * BLOCK)) & full
        if block not in (0, full):
            blocks += 1
    return blocks >= 2


def end_points(netlist):
    """Data inputs of registers, clock gates and macros, and output ports"""
    ends = {}
    for name in netlist.instances:
        if netlist.kind(name) in ("register", "macro"):
            for pin, net in netlist.inputs_of(name).items():
                if pin in ("CLK", "SE", "SI"):
                    continue
                ends[(name, pin)] = net
    for port, direction in netlist.ports.items():
        if direction == "output" and not SCAN_PORTS.match(port):
            ends[("port", port)] = port
    return ends


def driver_rank(netlist, net):
    driver = netlist.driver.get(net)
    if driver is None:
        return 9
    name, _ = driver
    if name == "port":
        return 3
    kind = netlist.kind(name)
    if kind in ("register", "macro"):
        return 0
    master = netlist.instances[name][0]
    if re.match(r"^(BUF|HB)", master):
        return 2
    return 1


def new_dependence(new, release):
    """Nets of the new netlist whose cone reaches a register that the release lacks"""
    depends = {}

    def leaf(net):
        driver = new.driver.get(net)
        if driver is None or driver[0] == "port":
            return False
        name = driver[0]
        if new.kind(name) in ("register", "macro"):
            return name not in release.instances
        if new.kind(name) == "tie":
            return False
        return None

    def of(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in depends:
                stack.pop()
                continue
            value = leaf(current)
            if value is not None:
                depends[current] = value
                stack.pop()
                continue
            inputs = new.inputs_of(new.driver[current][0]).values()
            pending = [n for n in inputs if n not in depends]
            if pending:
                stack.extend(pending)
                continue
            depends[current] = any(depends[n] for n in inputs)
            stack.pop()
        return depends[net]
    return of


class Patch:
    def __init__(self, release, new, release_sim, new_sim, banned=()):
        self.release = release
        self.new = new
        self.release_sim = release_sim
        self.new_sim = new_sim
        self.cells = []
        self.nets = []
        self.connections = []
        self.reconnections = []
        self.mapped = {}
        self.count = 0
        self.matched = 0
        self.inverted = 0
        self.depends = new_dependence(new, release)
        self.banned = set(banned)
        self.pairs = []
        self.table = {}
        for net in sorted(release.driver, key=lambda n: (driver_rank(release, n), n)):
            if net.startswith("clknet") or release.driver[net][1] in ("GCLK",):
                continue
            value = release_sim.value(net)
            if varied(value):
                self.table.setdefault(value, net)

    def fresh(self, kind):
        self.count += 1
        return f"{NAME}_{kind}_{self.count}"

    def new_net(self):
        name = self.fresh("net")
        self.nets.append(name)
        return name

    def add_cell(self, master, pins):
        name = self.fresh("cell")
        self.cells.append((name, master))
        for pin, net in sorted(pins.items()):
            self.connections.append((name, pin, net))
        return name

    def release_net(self, net):
        """The release net that carries a net of the new netlist, built where missing"""
        if net in self.mapped:
            return self.mapped[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.mapped:
                stack.pop()
                continue
            found = self.match(current)
            if found is not None:
                self.mapped[current] = found
                stack.pop()
                continue
            name, pin = self.new.driver[current]
            inputs = self.new.inputs_of(name)
            pending = [n for n in inputs.values() if n not in self.mapped]
            if pending:
                stack.extend(pending)
                continue
            master, _ = self.new.instances[name]
            output = self.new_net()
            pins = {p: self.mapped[n] for p, n in inputs.items()}
            pins[pin] = output
            self.add_cell(master, pins)
            self.mapped[current] = output
            stack.pop()
        return self.mapped[net]

    def match(self, net):
        driver = self.new.driver.get(net)
        if driver is None:
            raise SystemExit(f"new netlist: {net} has no driver")
        name, pin = driver
        if name == "port":
            return self.release_port(pin)
        kind = self.new.kind(name)
        if kind == "tie":
            master = self.new.instances[name][0]
            output = self.new_net()
            self.add_cell(master, {pin: output})
            return output
        if kind in ("register", "macro"):
            if name in self.release.instances:
                return self.release.instances[name][1][pin]
            return None
        # A net that reads a new register has no counterpart in the release, however
        # rarely that register matters to its value.
        if self.depends(net) or net in self.banned:
            return None
        value = self.new_sim.value(net)
        if not varied(value):
            return None
        if value in self.table:
            self.matched += 1
            self.pairs.append((net, self.table[value], False))
            return self.table[value]
        complement = ~value & MASK
        if complement in self.table:
            self.inverted += 1
            self.pairs.append((net, self.table[complement], True))
            output = self.new_net()
            self.add_cell("INVx1_ASAP7_75t_L", {"A": self.table[complement], "Y": output})
            return output
        return None

    def release_port(self, port):
        value = self.release_sim.value(port)
        if varied(value) and value in self.table and self.table[value] != port:
            self.pairs.append((port, self.table[value], False))
            return self.table[value]
        return port


def cone_verilog(module, simulation, outputs, leaves):
    """A module of assigns computing the given nets from the cone's leaves"""
    netlist = simulation.netlist
    names = {}
    lines = []
    seen = set()

    prefix = "n" if module == "new_side" else "r"

    def wire(net):
        if net not in names:
            names[net] = f"{prefix}{len(names)}"
        return names[net]

    def leaf_port(key):
        if key not in leaves:
            leaves[key] = f"leaf{len(leaves)}"
        return leaves[key]

    stack = [net for net, _ in outputs]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        key = simulation.leaf_key(net)
        if key is not None:
            if key[0] == "const":
                lines.append(f"  assign {wire(net)} = 1'b{int(key[1])};")
            elif key == ("port", "scan_en"):
                lines.append(f"  assign {wire(net)} = 1'b0;")
            else:
                lines.append(f"  assign {wire(net)} = {leaf_port(key)};")
            continue
        name, pin = netlist.driver[net]
        master = netlist.instances[name][0]
        inputs = netlist.inputs_of(name)
        text = TEXTS[master][pin].replace("!", "~").replace("*", "&").replace("+", "|")
        text = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: wire(inputs[m.group(1)]), text)
        lines.append(f"  assign {wire(net)} = {text};")
        stack.extend(inputs.values())
    body = [f"  output o{index};\n  assign o{index} = {'~' if inverted else ''}{wire(net)};"
            for index, (net, inverted) in enumerate(outputs)]
    return names, lines, body


def verify_pairs(pairs, new_sim, release_sim, work):
    """Release nets that a formal proof does not show equal to their new nets"""
    if not pairs:
        return []
    leaves = {}
    _, new_lines, new_body = cone_verilog("new_side", new_sim, [(n, False) for n, _, _ in pairs],
                                           leaves)
    _, old_lines, old_body = cone_verilog("release_side", release_sim,
                                           [(r, inverted) for _, r, inverted in pairs], leaves)
    os.makedirs(work, exist_ok=True)
    path = os.path.join(work, "pairs.v")
    with open(path, "w") as out:
        for module, lines, body in (("new_side", new_lines, new_body),
                                    ("release_side", old_lines, old_body)):
            ports = list(leaves.values()) + [f"o{index}" for index in range(len(pairs))]
            out.write(f"module {module}({', '.join(ports)});\n")
            for leaf in leaves.values():
                out.write(f"  input {leaf};\n")
            wires = sorted({token for line in lines for token in re.findall(r"\b[nr]\d+\b", line)})
            for token in wires:
                out.write(f"  wire {token};\n")
            out.write("\n".join(lines) + "\n" + "\n".join(body) + "\nendmodule\n")
    script = os.path.join(work, "pairs.ys")
    with open(script, "w") as out:
        out.write(f"read_verilog {path}\nequiv_make new_side release_side equiv\n"
                  "hierarchy -top equiv\nequiv_simple -undef\nequiv_status\n")
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(work, "pairs.log"), "-s", script],
                            capture_output=True, text=True)
    log = open(os.path.join(work, "pairs.log")).read()
    match = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", log)
    if result.returncode != 0 or not match:
        raise SystemExit(f"the proof of the reused nets did not run, see {work}/pairs.log")
    if int(match.group(1)) + int(match.group(2)) != len(pairs):
        raise SystemExit(f"the proof counted {match.group(1)} + {match.group(2)} of {len(pairs)} nets")
    failed = {int(index) for index in re.findall(r"Unproven \$equiv .*?o(\d+)", log)}
    if len(failed) != int(match.group(2)):
        raise SystemExit(f"could not read the unproven nets from {work}/pairs.log")
    return [pairs[index][0] for index in sorted(failed)]


def sweep(release, cut, kept):
    """Cells of the release that drive nothing once the cut pins are disconnected and the
    patch has taken the kept nets"""
    loads = {net: set(pins) for net, pins in release.loads.items()}
    for net in kept:
        loads.setdefault(net, set()).add(("patch", net))
    for name, pin in cut:
        net = release.instances[name][1][pin]
        loads[net].discard((name, pin))
    removed = []
    work = [net for net, pins in loads.items() if not pins]
    seen = set()
    while work:
        net = work.pop()
        driver = release.driver.get(net)
        if driver is None or driver[0] == "port" or driver[0] in seen:
            continue
        name = driver[0]
        if release.kind(name) != "gate":
            continue
        master, pins = release.instances[name]
        outputs = [n for p, n in pins.items() if release.pins[master].get(p) == "OUTPUT"]
        if any(loads.get(n) for n in outputs):
            continue
        seen.add(name)
        removed.append(name)
        for pin, input_net in release.inputs_of(name).items():
            loads[input_net].discard((name, pin))
            if not loads[input_net]:
                work.append(input_net)
    return sorted(removed)


def tcl_name(name):
    return "{" + name + "}"


def build_patch(patch, new, new_ends, changed, registers):
    """The cones of the changed end points and of the new registers' inputs"""
    for name in registers:
        output = new.instances[name][1]["QN"]
        # the new register's output is known before its cone is built
        patch.mapped[output] = f"{NAME}_{re.sub(r'[^A-Za-z0-9]+', '_', name)}_QN"
        patch.nets.append(patch.mapped[output])
    hookups = []
    for key in changed:
        name, pin = key
        if name == "port":
            raise SystemExit(f"output port {pin} changed; ports are not patched")
        hookups.append((name, pin, patch.release_net(new_ends[key])))
    data_nets = {name: patch.release_net(new.instances[name][1]["D"]) for name in registers}
    return hookups, data_nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--release", required=True)
    parser.add_argument("--release-def", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", default="1")
    parser.add_argument("--name", default="eco_stat_hold", help="prefix of new cells and nets")
    parser.add_argument("--spares", help="name prefix of the release's spare cells, left out")
    args = parser.parse_args()
    global NAME
    NAME = args.name

    pins = default_pins()
    functions = read_functions()
    release = Netlist(args.release, pins)
    new = Netlist(args.new, pins)
    leaves = random_leaves(args.seed)
    release_sim = Simulation(release, functions, leaves)
    new_sim = Simulation(new, functions, leaves)

    # changed and added end points
    release_ends = end_points(release)
    new_ends = end_points(new)
    depends = new_dependence(new, release)
    changed = []
    added = []
    for key, net in sorted(new_ends.items()):
        if key[0] != "port" and key[0] not in release.instances:
            added.append(key)
        elif key not in release_ends:
            raise SystemExit(f"end point {key} of the new netlist is missing in the release")
        elif depends(net) or new_sim.value(net) != release_sim.value(release_ends[key]):
            changed.append(key)
    removed_registers = sorted(name for name in release.instances
                               if release.kind(name) == "register" and name not in new.instances
                               and not (args.spares and name.startswith(args.spares))
                               and not release.instances[name][0].startswith(("DLL", "DHL")))
    if removed_registers:
        raise SystemExit(f"registers removed by the change are not handled: {removed_registers[:5]}")

    # Every reused net is proved equal to its new net; a net that fails is copied instead.
    registers = sorted({key[0] for key in added})
    banned = set()
    for attempt in range(8):
        patch = Patch(release, new, release_sim, new_sim, banned)
        hookups, data_nets = build_patch(patch, new, new_ends, changed, registers)
        failed = verify_pairs(patch.pairs, new_sim, release_sim, args.tcl + ".proof")
        print(f"proof {attempt + 1}: {len(patch.pairs)} reused nets, {len(failed)} not equal")
        if not failed:
            break
        banned.update(failed)
    else:
        raise SystemExit("reused nets still fail the proof after eight rounds")

    predecessors = scan_predecessors(new, release, args.release_def, registers)
    register_lines = []
    for name in registers:
        master, pins_of = new.instances[name]
        size, vt = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", master).groups()
        clock_reference, predecessor = predecessors[name]
        register_lines.append((name, f"SDFHx{size}_ASAP7_75t_{vt}", data_nets[name],
                               patch.mapped[pins_of["QN"]], clock_reference, predecessor))
    patch_nets = {net for _, _, net in patch.connections}
    patch_nets |= {net for _, _, net in hookups}
    patch_nets |= {line[2] for line in register_lines}
    removed = sweep(release, [(name, pin) for name, pin, _ in hookups], patch_nets)

    with open(args.tcl, "w") as tcl:
        tcl.write(f"# generated by scripts/eco_patch.py from {args.release} and {args.new}\n")
        for net in patch.nets:
            tcl.write(f"eco_net {tcl_name(net)}\n")
        for name, master in patch.cells:
            tcl.write(f"eco_cell {tcl_name(name)} {master}\n")
        for name, pin, net in patch.connections:
            tcl.write(f"eco_connect {tcl_name(name)} {pin} {tcl_name(net)}\n")
        for name, master, data, output, reference, predecessor in register_lines:
            tcl.write(f"eco_register {tcl_name(name)} {master} {tcl_name(data)} {tcl_name(output)} "
                      f"{tcl_name(reference)} {tcl_name(predecessor)}\n")
        for name, pin, net in hookups:
            tcl.write(f"eco_hookup {tcl_name(name)} {pin} {tcl_name(net)}\n")
        for name in removed:
            tcl.write(f"eco_remove {tcl_name(name)}\n")

    with open(args.report, "w") as report:
        report.write(f"release {args.release}: {len(release.instances)} cells\n")
        report.write(f"new {args.new}: {len(new.instances)} cells\n")
        report.write(f"patterns {WIDTH}, seed {args.seed}\n")
        report.write(f"changed end points {len(changed)}\n")
        report.write(f"registers added {len(registers)}\n")
        report.write(f"new cells {len(patch.cells) + len(registers)}\n")
        report.write(f"release nets reused {patch.matched}, through an inverter {patch.inverted}\n")
        report.write(f"reused nets proved equal {len(patch.pairs)}, matches refused by the proof "
                     f"{len(banned)}\n")
        report.write(f"cells removed {len(removed)}\n")
        for net in sorted(banned):
            report.write(f"refused {net}\n")
        for key in changed:
            report.write(f"changed {key[0]}/{key[1]}\n")
        for name in registers:
            report.write(f"added {name}\n")
        cells = {}
        for _, master in patch.cells:
            cells[master] = cells.get(master, 0) + 1
        for master, count in sorted(cells.items()):
            report.write(f"cell {master} {count}\n")
        for name in removed:
            report.write(f"removed {name} {release.instances[name][0]}\n")
    print(open(args.report).read().split("changed ", 2)[0] + "...")


def scan_predecessors(new, release, release_def, registers):
    """For each new register, a release register of its module on the same clock, whose leaf
    net it joins, and the release register that it follows in the scan chains

    The latter shares the new register's clock in the new netlist, neither it nor its scan
    successor is a synchronizer stage, and it lies in one of the shortest chains, each chain
    taking one new register at most, so that the chains stay balanced within one flop.
    """
    settings = support.read_settings(["platform", "tech_lef", "cell_lefs", "macro_masters"],
                                     os.environ["FLOW_HOME"], ["flow/settings/common.tcl"])
    library = support.flow_library(settings)
    design = support.read_def(release_def)
    chains, _, _ = scan_chains.trace(design, library, 16)
    broken = [chain.index for chain in chains if chain.fault]
    if broken:
        raise SystemExit(f"release scan chains {broken} do not trace")
    position = {}
    for chain in chains:
        elements = chain.elements
        for index, element in enumerate(elements):
            following = elements[index + 1] if index + 1 < len(elements) else None
            position[element["name"]] = (chain.index, element, following)
    lengths = {chain.index: len(chain.flops) for chain in chains}
    taken = set()
    chosen = {}
    for name in registers:
        clock = new.instances[name][1]["CLK"]
        peers = [peer for peer, pin in new.loads.get(clock, []) if pin == "CLK" and peer != name]
        shortest = min(length for index, length in lengths.items() if index not in taken)
        prefix = name.rsplit(".", 1)[0]
        anchor = next((peer for peer in sorted(peers) if peer.startswith(prefix) and peer in position),
                      None)
        if anchor is None:
            raise SystemExit(f"no release register shares the clock of {name}")
        anchor_component = design.components[position[anchor][1]["instance"]]
        ax, ay = anchor_component.x, anchor_component.y
        candidates = []
        for peer in peers:
            if peer not in position:
                continue
            index, element, following = position[peer]
            if index in taken or lengths[index] != shortest or element["kind"] != "flop":
                continue
            if following is None or following["kind"] != "flop":
                continue
            if "_sync.stage" in peer or "_sync.stage" in following["name"]:
                continue
            # the successor's scan input must hang on the register's own output
            output = release.instances[peer][1].get("QN")
            if (following["name"], "SI") not in release.loads.get(output, []):
                continue
            component = design.components[element["instance"]]
            candidates.append((abs(component.x - ax) + abs(component.y - ay), peer, index))
        if not candidates:
            raise SystemExit(f"no register of a shortest chain can take {name}")
        _, peer, index = min(candidates)
        chosen[name] = (anchor, peer)
        taken.add(index)
        lengths[index] += 1
    return chosen


if __name__ == "__main__":
    main()
