#!/usr/bin/env python3
"""Metal-only patch of a routed netlist from spare cells

    metal_patch.py --release FINAL.v --release-def FINAL.def --new SYNTH.v --tcl CHANGES.tcl
                   --report DIFF.txt

The changed end points and new registers are found as scripts/eco_patch.py finds them. A changed
end point keeps its release logic and gains an OR term built from release nets and the new
registers' outputs, found by simulation on random patterns and on patterns that a SAT solver
gives for each difference, and proved with the SAT solver. A new register's data cone is
copied from the new netlist and mapped onto the spare cells' kinds. Each cell of the patch
takes the nearest free spare of its kind.
"""

import argparse
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_support as support  # noqa: E402
import eco_patch as base  # noqa: E402
import scan_chains  # noqa: E402
from netlist_graph import Netlist, default_pins  # noqa: E402

MODELS = 32

# spare kinds: the role prefix in the cluster and the cell's pins
KINDS = {
    "INV": ("INVx1_ASAP7_75t_L", "INVx2_ASAP7_75t_L"),
    "BUF": ("BUFx2_ASAP7_75t_L",),
    "NAND2": ("NAND2x1_ASAP7_75t_L",),
    "NOR2": ("NOR2x1_ASAP7_75t_L",),
    "AOI21": ("AOI21x1_ASAP7_75t_L",),
    "OAI21": ("OAI21x1_ASAP7_75t_L",),
    "XOR2": ("XOR2x1_ASAP7_75t_L",),
    "AO22": ("AO22x1_ASAP7_75t_L",),
}
INPUTS = {
    "INV": ["A"], "BUF": ["A"], "NAND2": ["A", "B"], "NOR2": ["A", "B"],
    "AOI21": ["A1", "A2", "B"], "OAI21": ["A1", "A2", "B"], "XOR2": ["A", "B"],
    "AO22": ["A1", "A2", "B1", "B2"],
}
FLOP = "SDFHx1_ASAP7_75t_L"
GATE = "AND2x2_ASAP7_75t_L"


class Gates:
    """The patch as spare-kind gates on named nets"""

    def __init__(self, prefix):
        self.prefix = prefix
        self.gates = []
        self.count = 0

    def net(self):
        self.count += 1
        return f"{self.prefix}_net_{self.count}"

    def add(self, kind, inputs, output=None):
        output = output or self.net()
        self.gates.append((kind, list(inputs), output))
        return output


# library cells of a new register's cone, as spare kinds: pins of the cell in each gate's
# input order, and "~" for a gate whose output the next one inverts
RECIPES = {
    "INV": [("INV", ["A"])],
    "BUF": [("BUF", ["A"])],
    "NAND2": [("NAND2", ["A", "B"])],
    "NOR2": [("NOR2", ["A", "B"])],
    "AND2": [("NAND2", ["A", "B"]), ("INV", ["~"])],
    "OR2": [("NOR2", ["A", "B"]), ("INV", ["~"])],
    "AOI21": [("AOI21", ["A1", "A2", "B"])],
    "OAI21": [("OAI21", ["A1", "A2", "B"])],
    "XOR2": [("XOR2", ["A", "B"])],
    "AO22": [("AO22", ["A1", "A2", "B1", "B2"])],
    "AO21": [("AO22", ["A1", "A2", "B", "B"])],
    "AO32": [("NAND2", ["A1", "A2"]), ("INV", ["~"]), ("AO22", ["~", "A3", "B1", "B2"])],
}


def recipe_kind(master):
    match = re.match(r"([A-Z]+\d*)x", master)
    if not match:
        raise SystemExit(f"no spare recipe for {master}")
    name = match.group(1)
    if name not in RECIPES:
        raise SystemExit(f"no spare recipe for {master}")
    return name


def yosys(script, work, name):
    path = os.path.join(work, name + ".ys")
    with open(path, "w") as out:
        out.write(script)
    log = os.path.join(work, name + ".log")
    result = subprocess.run(["yosys", "-q", "-l", log, "-s", path], capture_output=True, text=True,
                            env=dict(os.environ, TMPDIR="/tmp"))
    text = open(log).read() if os.path.exists(log) else ""
    return result.returncode, text


def miter(path, new_sim, release_sim, new_net, release_terms, leaves):
    """A module whose output d is 1 where the new net differs from the OR of release terms.

    A release term is a list of (net, inverted) factors, or a factor that names a leaf key.
    """
    _, new_lines, new_body = base.cone_verilog("new_side", new_sim, [(new_net, False)], leaves)
    release_nets = sorted({net for term in release_terms for net, _ in term if isinstance(net, str)})
    _, old_lines, old_body = base.cone_verilog("release_side", release_sim,
                                               [(net, False) for net in release_nets], leaves)
    # the release side's outputs o0.. are renamed, as both cones number from o0
    old_body = [re.sub(r"\bo(\d+)\b", r"p\1", line) for line in old_body]
    index = {net: f"p{number}" for number, net in enumerate(release_nets)}
    terms = []
    for term in release_terms:
        factors = []
        for net, inverted in term:
            signal = index[net] if isinstance(net, str) else leaves.setdefault(
                net, f"leaf{len(leaves)}")
            factors.append(("~" if inverted else "") + signal)
        terms.append("(" + " & ".join(factors) + ")")
    lines = new_lines + old_lines
    wires = sorted({token for line in lines + new_body + old_body
                    for token in re.findall(r"\b[nrop]\d+\b", line)})
    with open(path, "w") as out:
        out.write(f"module miter({', '.join(list(leaves.values()) + ['d'])});\n")
        for leaf in leaves.values():
            out.write(f"  input {leaf};\n")
        out.write("  output d;\n")
        for token in wires:
            out.write(f"  wire {token};\n")
        body = [re.sub(r"^\s*output \w+;\n", "", line) for line in new_body + old_body]
        out.write("\n".join(lines + body) + "\n")
        either = " | ".join(terms) if terms else "1'b0"
        out.write(f"  assign d = o0 ^ ({either});\nendmodule\n")


def sat_models(work, tag, path, count, seed):
    """Leaf values at which the miter's output d is 1, from the SAT solver: the first
    unconstrained, the others with a random tenth of the leaves fixed"""
    with open(path) as source:
        leaves = re.findall(r"input (leaf\d+);", source.read())
    generator = random.Random(f"{seed}:{tag}")
    models = []
    for attempt in range(count * 4):
        fixed = ""
        if attempt:
            chosen = [leaf for leaf in leaves if generator.random() < 0.1]
            fixed = " ".join(f"-set {leaf} {generator.randrange(2)}" for leaf in chosen)
        code, log = yosys(f"read_verilog {path}\nsat -set d 1 {fixed} -show-inputs miter\n", work,
                          f"{tag}_sat")
        if code != 0 or "SAT solving finished" not in log:
            raise SystemExit(f"the SAT solver did not run on {tag}, see {work}/{tag}_sat.log")
        if "no model found" in log:
            if not attempt:
                return []
            continue
        model = dict(re.findall(r"^\s*\\(leaf\d+)\s+(\d+)\s", log, re.M))
        if len(model) != len(leaves):
            raise SystemExit(f"could not read the model of {tag} from {work}/{tag}_sat.log")
        if model not in models:
            models.append(model)
        if len(models) == count:
            break
    return models


def keyed(models, leaves):
    names = {value: key for key, value in leaves.items()}
    return [{names[leaf]: int(value) for leaf, value in model.items()} for model in models]


def prove(work, tag, new_sim, release_sim, new_net, terms, seed):
    """Whether the new net equals the OR of the terms; if not, a counterexample"""
    leaves = {}
    path = os.path.join(work, f"{tag}.v")
    miter(path, new_sim, release_sim, new_net, terms, leaves)
    models = sat_models(work, tag, path, 1, seed)
    return (not models), keyed(models, leaves)


def leaves_with(models, seed):
    """Random leaf values with the SAT models written into the top pattern bits"""
    random_value = base.random_leaves(seed)
    top = base.WIDTH - len(models)

    def leaf_value(key):
        value = random_value(key)
        if key[0] == "const" or key == ("port", "scan_en"):
            return value
        for index, model in enumerate(models):
            if key in model:
                bit = 1 << (top + index)
                value = (value | bit) if model[key] else (value & ~bit)
        return value
    return leaf_value


def popcount(value):
    return bin(value).count("1")


def rectify(new_value, old_value, candidates, closeness):
    """Factors whose AND, ORed with the old value, gives the new value on every pattern. Each
    factor is 1 wherever the term must be, and they are taken greedily by how many of the
    patterns where the term must be 0 each one clears."""
    mask = base.MASK
    if old_value & ~new_value & mask:
        return None
    care = ~old_value & mask
    needed = new_value & care
    wrong = care & ~new_value
    covering = [item for item in candidates if not (needed & ~item[2])]
    chosen = []
    term = mask
    while term & wrong:
        best = None
        for item in covering:
            gain = popcount(term & wrong & ~item[2])
            if gain and (best is None or (gain, -closeness(item[0])) > best[0]):
                best = ((gain, -closeness(item[0])), item)
        if best is None or len(chosen) == 4:
            return None
        chosen.append(best[1])
        term &= best[1][2]
    return [(net, inverted) for net, inverted, _ in chosen]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--release", required=True)
    parser.add_argument("--release-def", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--name", default="eco_held")
    parser.add_argument("--spares", default="spare_")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--break-term", action="store_true",
                        help="drop the last factor of every OR term, so that the proof of the "
                             "patched netlist must fail")
    args = parser.parse_args()
    base.NAME = args.name
    work = args.tcl + ".work"
    os.makedirs(work, exist_ok=True)

    pins = default_pins()
    functions = base.read_functions()
    release = Netlist(args.release, pins)
    new = Netlist(args.new, pins)
    release_sim = base.Simulation(release, functions, base.random_leaves(args.seed))
    new_sim = base.Simulation(new, functions, base.random_leaves(args.seed))

    # changed and added end points, as the functional patch finds them
    release_ends = base.end_points(release)
    new_ends = base.end_points(new)
    depends = base.new_dependence(new, release)
    changed = []
    added = []
    for key, net in sorted(new_ends.items()):
        if key[0] != "port" and key[0] not in release.instances:
            added.append(key)
        elif key not in release_ends:
            raise SystemExit(f"end point {key} of the new netlist is missing in the release")
        elif depends(net) or new_sim.value(net) != release_sim.value(release_ends[key]):
            changed.append(key)
    registers = sorted({key[0] for key in added})
    removed = sorted(name for name in release.instances
                     if release.kind(name) == "register" and name not in new.instances
                     and not name.startswith(args.spares)
                     and not release.instances[name][0].startswith(("DLL", "DHL")))
    if removed:
        raise SystemExit(f"registers removed by the change are not handled: {removed[:5]}")
    for key in changed:
        if key[0] == "port":
            raise SystemExit(f"output port {key[1]} changed; ports are not patched")

    # patterns at which each changed end point differs, from the SAT solver
    models = []
    for key in changed:
        tag = "diff_" + re.sub(r"[^A-Za-z0-9]+", "_", key[0])
        leaves = {}
        path = os.path.join(work, f"{tag}.v")
        miter(path, new_sim, release_sim, new_ends[key], [[(release_ends[key], False)]], leaves)
        found = keyed(sat_models(work, tag, path, 16, args.seed), leaves)
        if not found:
            raise SystemExit(f"{key[0]}/{key[1]} is flagged changed but equals the release")
        print(f"{key[0]}/{key[1]}: {len(found)} patterns from the SAT solver", file=sys.stderr)
        models.extend(found)

    # locations, for choosing near nets and spares
    design = support.read_def(args.release_def)
    place = {support.unescape(name): (component.x, component.y)
             for name, component in design.components.items()}

    def net_place(net):
        driver = release.driver.get(net)
        if driver and driver[0] in place:
            return place[driver[0]]
        return None

    # Each changed end point keeps its release logic and gains an OR term. A term that fails
    # the proof adds its counterexample to the patterns, and the search runs again.
    reach = 40 * design.dbu
    terms = {}
    proofs = 0
    for round_number in range(16):
        pending = [key for key in changed if key not in terms]
        if not pending:
            break
        leaf_value = leaves_with(models, args.seed)
        release_sim = base.Simulation(release, functions, leaf_value)
        new_sim = base.Simulation(new, functions, leaf_value)
        register_values = {name: new_sim.value(new.instances[name][1]["QN"]) for name in registers}
        for key in pending:
            name, pin = key
            anchor = place[name]

            def closeness(net, anchor=anchor):
                point = net_place(net) if isinstance(net, str) else anchor
                if point is None:
                    return 10 ** 12
                return abs(point[0] - anchor[0]) + abs(point[1] - anchor[1])

            old_net = release_ends[key]
            candidates = []
            for net, driver in release.driver.items():
                if net == old_net or net.startswith(("clknet", args.spares)):
                    continue
                if driver[1] == "GCLK" or driver[0].startswith(args.spares) or driver[0] == "port":
                    continue
                if closeness(net) > reach:
                    continue
                value = release_sim.value(net)
                candidates.append((net, False, value))
                candidates.append((net, True, ~value & base.MASK))
            for register, value in register_values.items():
                candidates.append(((register, "QN"), False, value))
                candidates.append(((register, "QN"), True, ~value & base.MASK))
            term = rectify(new_sim.value(new_ends[key]), release_sim.value(old_net), candidates,
                           closeness)
            if term is None:
                raise SystemExit(f"no OR term of up to four factors for {name}/{pin}")
            proofs += 1
            tag = "proof_" + re.sub(r"[^A-Za-z0-9]+", "_", name) + f"_{round_number}"
            proved, counterexample = prove(work, tag, new_sim, release_sim, new_ends[key],
                                           [[(old_net, False)], term], args.seed)
            print(f"{name}/{pin} round {round_number}: {len(candidates)} candidates, term {term}, "
                  f"{'proved' if proved else 'refused'}", file=sys.stderr)
            if proved:
                terms[key] = term
            else:
                models.extend(counterexample)
    missing = [key for key in changed if key not in terms]
    if missing:
        raise SystemExit(f"no proved OR term for {missing} after {proofs} proofs")
    if len(models) > base.BLOCK:
        raise SystemExit("more SAT patterns than one pattern block holds")

    gates = Gates(args.name + "_spare")
    hookups = []
    notes = []
    for key in changed:
        name, pin = key
        term = terms[key][:-1] if args.break_term and len(terms[key]) > 1 else terms[key]
        old_net = release_ends[key]
        notes.append(f"rectified {name}/{pin} = {old_net} | "
                     + " & ".join(("~" if inverted else "") + (net if isinstance(net, str) else
                                                                 f"{net[0]}/{net[1]}")
                                  for net, inverted in term))
        hookups.append((name, pin, build_or(gates, old_net, term, args.name)))

    # new registers: the data cone from the new netlist, mapped onto spare kinds
    banned = set()
    for attempt in range(8):
        patch = base.Patch(release, new, release_sim, new_sim, banned)
        register_data = {}
        for name in registers:
            output = new.instances[name][1]["QN"]
            patch.mapped[output] = register_output(args.name, name)
            patch.nets.append(patch.mapped[output])
        for name in registers:
            register_data[name] = patch.release_net(new.instances[name][1]["D"])
        failed = base.verify_pairs(patch.pairs, new_sim, release_sim, os.path.join(work, "pairs"))
        if not failed:
            break
        banned.update(failed)
    else:
        raise SystemExit("reused nets of the register cones still fail the proof")
    renamed = {}
    for cell, master in patch.cells:
        pins_of = {pin: net for cell_name, pin, net in patch.connections if cell_name == cell}
        output_pin = next(pin for pin in pins_of if pin in ("Y", "CON", "SN"))
        kind = recipe_kind(master)
        previous = None
        for step, (spare_kind, order) in enumerate(RECIPES[kind]):
            inputs = [previous if pin == "~" else pins_of[pin] for pin in order]
            last = step == len(RECIPES[kind]) - 1
            previous = gates.add(spare_kind, inputs, pins_of[output_pin] if last else None)
        renamed[pins_of[output_pin]] = pins_of[output_pin]

    # every patch net that the patch itself drives is a new net
    spares = spare_inventory(release, design, args.spares)
    assignment, registers_at = assign(gates, registers, register_data, spares, place, release,
                                      hookups, args.name)
    predecessors = chain_places(new, release, args.release_def, registers, registers_at, place)
    release_cells = len(release.instances)
    check_patch(work, release, new, functions, gates, hookups, registers, register_data,
                registers_at, new_ends, args)
    write_tcl(args, gates, assignment, hookups, registers, register_data, registers_at,
              predecessors, patch)
    with open(args.report, "w") as report:
        report.write(f"release {args.release}: {release_cells} cells\n")
        report.write(f"new {args.new}: {len(new.instances)} cells\n")
        report.write(f"patterns {base.WIDTH}, seed {args.seed}, of them from the SAT solver "
                     f"{len(models)}\n")
        report.write(f"changed end points {len(changed)}\n")
        report.write(f"registers added {len(registers)}\n")
        report.write(f"spare gates used {len(gates.gates)}\n")
        report.write(f"proofs {proofs}\n")
        for line in notes:
            report.write(line + "\n")
        for key in changed:
            report.write(f"changed {key[0]}/{key[1]}\n")
        for name in registers:
            reference, predecessor = predecessors[name]
            report.write(f"added {name} on {registers_at[name][0]} with {registers_at[name][1]}, "
                         f"clock leaf {release.instances[reference][1]['CLK']} as {reference}, "
                         f"after {predecessor} in the chains\n")
        for (kind, inputs, output), spare in zip(gates.gates, assignment):
            report.write(f"gate {spare} {kind} {' '.join(inputs)} -> {output}\n")
    print(open(args.report).read())


def check_patch(work, release, new, functions, gates, hookups, registers, register_data,
                registers_at, new_ends, args):
    """The release netlist with the spare gates connected, proved equal to the new netlist at
    every changed end point and new register's data input"""
    patched = release
    for index, (kind, inputs, output) in enumerate(gates.gates):
        master = KINDS[kind][0]
        pins = dict(zip(INPUTS[kind], inputs))
        pins["Y"] = output
        patched.instances[f"patch_gate_{index}"] = (master, pins)
    for name in registers:
        flop, gate, _ = registers_at[name]
        data = f"{args.name}_check_d_{len(patched.instances)}"
        patched.instances[f"patch_reset_{name}"] = (GATE, {"A": register_data[name],
                                                          "B": register_data[name], "Y": data})
        patched.instances[name] = (FLOP, {"D": data, "QN": register_output(args.name, name),
                                          "CLK": "core_clk"})
    ends = {}
    for cell, pin, net in hookups:
        ends[(cell, pin)] = net
    patched.index()
    leaf_value = base.random_leaves(args.seed)
    patched_sim = base.Simulation(patched, functions, leaf_value)
    new_sim = base.Simulation(new, functions, leaf_value)
    checks = [(key, net) for key, net in ends.items()]
    checks += [((name, "D"), patched.instances[name][1]["D"]) for name in registers]
    for key, net in checks:
        new_net = new_ends[key] if key in new_ends else new.instances[key[0]][1]["D"]
        tag = "patched_" + re.sub(r"[^A-Za-z0-9]+", "_", key[0])
        proved, _ = prove(work, tag, new_sim, patched_sim, new_net, [[(net, False)]], args.seed)
        if not proved:
            raise SystemExit(f"the patched {key[0]}/{key[1]} differs from the new netlist")
        print(f"patched {key[0]}/{key[1]} proved equal to the new netlist", file=sys.stderr)


def register_output(prefix, name):
    return f"{prefix}_{re.sub(r'[^A-Za-z0-9]+', '_', name)}_QN"


def build_or(gates, old_net, term, prefix):
    """Spare gates for old | AND(term). A factor is a net or its complement, and a new
    register's factor its QN or the complement of that."""
    factors = []
    for net, inverted in term:
        signal = register_output(prefix, net[0]) if isinstance(net, tuple) else net
        factors.append((signal, inverted))
    if len(factors) <= 2:
        pair = [gates.add("INV", [net]) if inverted else net for net, inverted in factors]
        if len(pair) == 1:
            pair.append(pair[0])
        return gates.add("AO22", [pair[0], pair[1], old_net, old_net])

    # Two factors of one polarity make one gate: NAND2 of true factors gives the AND's
    # complement, NOR2 of complemented ones the AND itself. Each part is (net, complemented).
    def pair_and(first, second):
        (net1, inverted1), (net2, inverted2) = first, second
        if inverted1 and inverted2:
            return gates.add("NOR2", [net1, net2]), False
        if inverted1:
            net1 = gates.add("INV", [net1])
        if inverted2:
            net2 = gates.add("INV", [net2])
        return gates.add("NAND2", [net1, net2]), True

    parts = [pair_and(factors[0], factors[1])]
    if len(factors) == 4:
        parts.append(pair_and(factors[2], factors[3]))
    else:
        net, inverted = factors[2]
        # a complemented factor's net is the complement of its part
        parts.append((net, inverted))
    (net1, complemented1), (net2, complemented2) = parts
    # AND of the parts: NOR2 of their complements
    if not complemented1:
        net1 = gates.add("INV", [net1])
    if not complemented2:
        net2 = gates.add("INV", [net2])
    both = gates.add("NOR2", [net1, net2])
    return gates.add("AO22", [both, both, old_net, old_net])


def spare_inventory(release, design, prefix):
    """Free spare cells by kind, with their places; a cell is free while every input is on a
    spare tie net"""
    free = {}
    for name, (master, pins) in release.instances.items():
        if not name.startswith(prefix):
            continue
        inputs = release.inputs_of(name)
        if not all(re.match(rf"{prefix}r\d+c\d+_lo\d+$", net) or net.endswith("_d")
                   for net in inputs.values()):
            continue
        escaped = name
        component = design.components.get(escaped)
        if component is None:
            continue
        free.setdefault(master, []).append((name, (component.x, component.y)))
    return free


def assign(gates, registers, register_data, spares, place, release, hookups, prefix):
    """Each new register takes a spare flop and its reset gate, each gate the nearest free
    spare of its kind to the places of what it connects"""
    used = set()
    points = {}
    for name, pin, net in hookups:
        points.setdefault(net, []).append(place[name])

    def known(net):
        driver = release.driver.get(net)
        found = list(points.get(net, []))
        if driver and driver[0] in place:
            found.append(place[driver[0]])
        for load, _ in release.loads.get(net, [])[:8]:
            if load in place:
                found.append(place[load])
        return found

    def nearest(masters, around):
        best = None
        for master in masters:
            for name, point in spares.get(master, []):
                if name in used:
                    continue
                distance = sum(abs(point[0] - x) + abs(point[1] - y) for x, y in around)
                if best is None or distance < best[0]:
                    best = (distance, name, point)
        if best is None:
            raise SystemExit(f"no free spare of {masters}")
        used.add(best[1])
        return best[1], best[2]

    registers_at = {}
    for name in registers:
        output = register_output(prefix, name)
        around = []
        for kind, inputs, out in gates.gates:
            if output in inputs:
                around += [point for net in inputs for point in known(net)]
        around += known(register_data[name])
        flop, point = nearest([FLOP], around or [place.get(name, (0, 0))])
        gate = flop.replace("flop", "rst")
        used.add(gate)
        registers_at[name] = (flop, gate, point)
        points.setdefault(output, []).append(point)
        points.setdefault(register_data[name], []).append(point)

    assignment = [None] * len(gates.gates)
    for rounds in range(2):
        for index, (kind, inputs, output) in enumerate(gates.gates):
            around = [point for net in inputs + [output] for point in known(net)]
            if assignment[index] is not None:
                continue
            if not around and rounds == 0:
                continue
            spare, point = nearest(KINDS[kind], around or [(0, 0)])
            assignment[index] = spare
            points.setdefault(output, []).append(point)
            for net in inputs:
                points.setdefault(net, []).append(point)
    return assignment, registers_at


def chain_places(new, release, release_def, registers, registers_at, place):
    """For each new register, the release register whose clock leaf it joins, and the one that
    it follows in the scan chains: both nearest to its spare flop, in one of the shortest
    chains, off any synchronizer"""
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
        fx, fy = registers_at[name][2]
        clock = new.instances[name][1]["CLK"]
        peers = [peer for peer, pin in new.loads.get(clock, []) if pin == "CLK" and peer != name]
        peers = [peer for peer in peers if peer in release.instances and peer in place]
        if not peers:
            raise SystemExit(f"no release register shares the clock of {name}")
        reference = min(peers, key=lambda peer: abs(place[peer][0] - fx) + abs(place[peer][1] - fy))
        shortest = min(length for index, length in lengths.items() if index not in taken)
        root = "_" + release.instances[reference][1]["CLK"].split("_", 3)[-1]
        candidates = []
        for peer, (index, element, following) in position.items():
            if index in taken or lengths[index] != shortest or element["kind"] != "flop":
                continue
            if following is None or following["kind"] != "flop":
                continue
            if "_sync.stage" in peer or "_sync.stage" in following["name"]:
                continue
            if peer not in release.instances or peer not in place:
                continue
            if not release.instances[peer][1].get("CLK", "").endswith(root):
                continue
            output = release.instances[peer][1].get("QN")
            if (following["name"], "SI") not in release.loads.get(output, []):
                continue
            candidates.append((abs(place[peer][0] - fx) + abs(place[peer][1] - fy), peer, index))
        if not candidates:
            raise SystemExit(f"no register of a shortest chain can take {name}")
        _, peer, index = min(candidates)
        chosen[name] = (reference, peer)
        taken.add(index)
        lengths[index] += 1
    return chosen


def write_tcl(args, gates, assignment, hookups, registers, register_data, registers_at,
              predecessors, patch):
    name = base.tcl_name
    driven = {output for _, _, output in gates.gates}
    driven |= {register_output(args.name, register) for register in registers}
    with open(args.tcl, "w") as tcl:
        tcl.write(f"# generated by scripts/metal_patch.py from {args.release} and {args.new}\n")
        for net in sorted(driven):
            tcl.write(f"metal_net {name(net)}\n")
        for register in registers:
            flop, gate, _ = registers_at[register]
            reference, predecessor = predecessors[register]
            tcl.write(f"metal_register {name(flop)} {name(gate)} {name(register_data[register])} "
                      f"{name(register_output(args.name, register))} {name(reference)} "
                      f"{name(predecessor)}\n")
        for (kind, inputs, output), spare in zip(gates.gates, assignment):
            pins = INPUTS[kind]
            connections = " ".join(f"{pin} {name(net)}" for pin, net in zip(pins, inputs))
            tcl.write(f"metal_gate {name(spare)} {{{connections}}} Y {name(output)}\n")
        for cell, pin, net in hookups:
            tcl.write(f"metal_hookup {name(cell)} {pin} {name(net)}\n")


if __name__ == "__main__":
    main()
