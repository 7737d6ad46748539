#!/usr/bin/env python3
"""Break the sign-off's instance power down by unit and by cell group.

Usage: power_breakdown.py INSTANCES.tsv NETLIST.v [DEPTH]

Registers and macros keep their hierarchical names in the flat netlist, but logic gates and the
cells that the flow inserted do not. Such a cell is charged to the unit of the named cells that
its output reaches first, walking forward through the netlist; clock tree and hold buffers keep
groups of their own. DEPTH (default 2) is the number of hierarchy levels kept.
"""
import collections
import re
import sys

GROUPS = ("sram", "clock tree", "sequential", "hold buffers", "combinational")


def group_of(name, cell):
    if cell.startswith("fake"):
        return "sram"
    if cell.startswith("ICG") or name.startswith(("clkbuf", "sram_clock")):
        return "clock tree"
    if re.match(r"(DFF|SDF|DHL|DLL|ASYNC)", cell):
        return "sequential"
    if name.startswith("hold"):
        return "hold buffers"
    return "combinational"


OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "Z"}


def read_netlist(path):
    """Each instance's output nets and input nets, and each net's loads."""
    outputs = {}
    loads = collections.defaultdict(list)
    instance = None
    with open(path) as handle:
        for line in handle:
            head = re.match(r"^\s*([A-Za-z][\w]*)\s+(\\\S+|[\w$.\[\]]+)\s*\(", line)
            if head and head.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
                instance = head.group(2).replace("\\", "")
                outputs.setdefault(instance, [])
            if instance is None:
                continue
            for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", line):
                net = net.strip().replace("\\", "")
                if not net:
                    continue
                if pin in OUTPUT_PINS:
                    outputs[instance].append(net)
                else:
                    loads[net].append(instance)
            if line.rstrip().endswith(");"):
                instance = None
    if not outputs:
        sys.exit("power_breakdown: no instances in " + path)
    return outputs, loads


def hierarchy(name):
    return re.split(r"\.(?![^\[]*\])", name)


def owners(outputs, loads):
    """Unit of each unnamed instance: that of the first named cells on its fan-out."""
    owner = {name: name for name in outputs if len(hierarchy(name)) > 1}
    pending = [name for name in outputs if name not in owner]
    for _ in range(40):
        left = []
        for name in pending:
            found = [owner[load] for net in outputs[name] for load in loads.get(net, []) if load in owner]
            if found:
                owner[name] = collections.Counter(found).most_common(1)[0][0]
            else:
                left.append(name)
        if len(left) == len(pending):
            break
        pending = left
    return owner


def unit_of(name, depth):
    parts = hierarchy(name.replace("\\", ""))
    if len(parts) == 1:
        flow = re.match(r"[a-z_]+", name)
        return "(unowned) " + (flow.group(0).rstrip("_") if flow else name)
    parts = parts[:-1][:depth]
    return ".".join(re.sub(r"\[\d+\]", "[*]", part) if index == 0 and part.startswith("g_lane")
                    else part for index, part in enumerate(parts))


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    depth = int(sys.argv[3]) if len(sys.argv) == 4 else 2
    outputs, loads = read_netlist(sys.argv[2])
    owner = owners(outputs, loads)
    table = collections.defaultdict(lambda: collections.Counter())
    cells = collections.Counter()
    with open(sys.argv[1]) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            sys.exit("power_breakdown: unexpected header " + " ".join(header))
        total_column = header.index("total_w")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"power_breakdown: line {number} has {len(fields)} fields")
            name, cell = fields[0], fields[1]
            watts = float(fields[total_column])
            if watts == 0.0 and cell.startswith(("FILLER", "TAP", "DECAP")):
                continue
            group = group_of(name, cell)
            plain = name.replace("\\", "")
            if group in ("clock tree", "hold buffers") and len(hierarchy(plain)) == 1:
                unit = "(flow) " + group
            else:
                unit = unit_of(owner.get(plain, plain), depth)
            table[unit][group] += watts
            cells[unit] += 1
    total = sum(sum(row.values()) for row in table.values())
    if total <= 0.0:
        sys.exit("power_breakdown: no power in " + sys.argv[1])
    print(f"{'unit':44s} {'cells':>7s} " + " ".join(f"{g:>13s}" for g in GROUPS) + f" {'total mW':>9s} {'share':>6s}")
    columns = collections.Counter()
    for unit, row in sorted(table.items(), key=lambda item: -sum(item[1].values())):
        unit_total = sum(row.values())
        columns.update(row)
        print(f"{unit:44s} {cells[unit]:7d} " + " ".join(f"{row[g] * 1e3:13.3f}" for g in GROUPS)
              + f" {unit_total * 1e3:9.3f} {100 * unit_total / total:5.1f}%")
    print(f"{'total':44s} {sum(cells.values()):7d} " + " ".join(f"{columns[g] * 1e3:13.3f}" for g in GROUPS)
          + f" {total * 1e3:9.3f} 100.0%")


if __name__ == "__main__":
    main()
