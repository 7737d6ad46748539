#!/usr/bin/env python3
"""Standard-cell area of a placed or routed DEF by cell group and by threshold voltage, and,
with the sign-off's instance power, power and leakage by the same groups.

    scripts/cell_groups.py DEF [--power INSTANCES.tsv] [--out FILE]

Cell sizes come from the kit's cell LEFs of all three flavours ($FLOW_HOME). Fillers and
macros are left out of the area, as the sign-off's cell area leaves them out. The groups, by
instance name and master:

    taps           TAPCELL cells, shown but left out of the total, as the sign-off's cell
                   area leaves them out
    tie            TIEHI/TIELO cells
    spares         cells named spare_*
    hold buffers   cells named hold<N> (the repair's hold buffers)
    clock tree     the tree's buffers (clkbuf*), the SRAM clock buffers (sram_clock*) and
                   the clock gates (ICG)
    registers      flip-flops and latches (DFF, SDF, DHL, DLL, ASYNC)
    logic          everything else; the repair's setup buffers (rebuffer*, split*) are also
                   shown as a line of their own inside it

A master whose size is not in the LEFs, a DEF with no components, or an instance file with an
unread line fails the script.
"""
import argparse
import os
import re
import sys
from collections import defaultdict

GROUPS = ("logic", "registers", "clock tree", "hold buffers", "spares", "tie", "taps")
# the sign-off's cell area leaves the tap cells out
COUNTED = GROUPS[:-1]
VTS = ("SLVT", "LVT", "RVT")
HOLD = re.compile(r"^hold\d+$")
REPAIR = re.compile(r"^(rebuffer|split)\d+$")


def fail(message):
    raise SystemExit(f"cell_groups: {message}")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                macro = fields[1]
            elif fields[0] == "SIZE" and macro:
                sizes[macro] = float(fields[1]) * float(fields[3])
            elif fields[0] == "END" and len(fields) > 1 and fields[1] == macro:
                macro = None
    return sizes


def read_components(path):
    components = []
    inside = False
    for line in open(path):
        text = line.strip()
        if text.startswith("COMPONENTS "):
            inside = True
            continue
        if text.startswith("END COMPONENTS"):
            break
        if inside and text.startswith("- "):
            fields = text.split()
            components.append((fields[1].replace("\\", ""), fields[2]))
    if not components:
        fail(f"{path}: no components read")
    return components


def vt_of(master):
    for suffix, vt in (("_ASAP7_75t_SL", "SLVT"), ("_ASAP7_75t_L", "LVT"), ("_ASAP7_75t_R", "RVT")):
        if master.endswith(suffix):
            return vt
    return None


def group_of(name, master):
    base = master.split("_ASAP7")[0]
    if base.startswith("TAPCELL"):
        return "taps"
    if base.startswith(("TIEHI", "TIELO")):
        return "tie"
    if name.startswith("spare_"):
        return "spares"
    if HOLD.match(name):
        return "hold buffers"
    if name.startswith(("clkbuf", "sram_clock")) or base.startswith("ICG"):
        return "clock tree"
    if re.match(r"(DFF|SDF|DHL|DLL|ASYNC)", base):
        return "registers"
    return "logic"


def read_power(path):
    power = {}
    lines = open(path).read().splitlines()
    if not lines or lines[0].split("\t")[:6] != ["instance", "cell", "internal_w", "switching_w",
                                                  "leakage_w", "total_w"]:
        fail(f"{path}: not an instance power table")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: line not understood")
        try:
            power[fields[0].replace("\\", "")] = (fields[1], float(fields[4]), float(fields[5]))
        except ValueError:
            fail(f"{path}:{number}: line not understood")
    return power


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--power", help="the sign-off's power/instances.tsv of the same layout")
    parser.add_argument("--out")
    arguments = parser.parse_args()
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    sizes = read_lef_sizes([os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef")
                            for vt in ("L", "SL", "R")])
    if not sizes:
        fail(f"no cell sizes read from {lef_dir}")
    components = read_components(arguments.def_file)

    area = defaultdict(float)
    count = defaultdict(int)
    area_vt = defaultdict(float)
    count_vt = defaultdict(int)
    repair_area = 0.0
    repair_count = 0
    groups = {}
    fillers = macros = 0
    for name, master in components:
        if master.startswith(("FILLER", "DECAP")):
            fillers += 1
            continue
        if master.startswith("fake"):
            macros += 1
            continue
        if master not in sizes:
            fail(f"{name}: master {master} has no size in the cell LEFs")
        vt = vt_of(master)
        if vt is None:
            fail(f"{name}: master {master} has no threshold voltage suffix")
        group = group_of(name, master)
        groups[name] = group
        area[group] += sizes[master]
        count[group] += 1
        area_vt[(group, vt)] += sizes[master]
        count_vt[(group, vt)] += 1
        if group == "logic" and REPAIR.match(name):
            repair_area += sizes[master]
            repair_count += 1

    total_area = sum(area[g] for g in COUNTED)
    total_count = sum(count[g] for g in COUNTED)
    out = []
    out.append(f"# cell groups of {arguments.def_file}: {total_count} cells, {total_area:.2f} um2 "
               f"(taps {count['taps']} "
               f"of {area['taps']:.2f} um2, fillers and decaps {fillers} and macros {macros} left out)")
    out.append("")
    out.append(f"{'group':<16}{'cells':>9}{'area um2':>12}{'share':>8}"
               + "".join(f"{vt + ' cells':>12}" for vt in VTS))
    for group in GROUPS:
        out.append(f"{group:<16}{count[group]:>9}{area[group]:>12.2f}"
                   f"{100 * area[group] / total_area:>7.1f}%"
                   + "".join(f"{count_vt[(group, vt)]:>12}" for vt in VTS))
        if group == "logic":
            out.append(f"{'  repair bufs':<16}{repair_count:>9}{repair_area:>12.2f}"
                       f"{100 * repair_area / total_area:>7.1f}%")
    out.append(f"{'total':<16}{total_count:>9}{total_area:>12.2f}{100.0:>7.1f}%"
               + "".join(f"{sum(count_vt[(g, vt)] for g in COUNTED):>12}" for vt in VTS)
               + "   (taps left out)")
    out.append("")
    out.append(f"{'vt':<16}{'cells':>9}{'area um2':>12}{'share':>8}")
    for vt in VTS:
        cells = sum(count_vt[(g, vt)] for g in COUNTED)
        vt_area = sum(area_vt[(g, vt)] for g in COUNTED)
        out.append(f"{vt:<16}{cells:>9}{vt_area:>12.2f}{100 * cells / total_count:>7.1f}%")

    if arguments.power:
        power = read_power(arguments.power)
        missing = [name for name in groups if name not in power]
        if missing:
            fail(f"{len(missing)} cells of the DEF have no power in {arguments.power}, "
                 f"the first {missing[0]}")
        leak = defaultdict(float)
        total = defaultdict(float)
        for name, group in groups.items():
            cell, leakage, whole = power[name]
            vt = vt_of(cell)
            leak[(group, vt)] += leakage
            total[group] += whole
        out.append("")
        out.append(f"# power of the standard cells from {arguments.power}, mW "
                   "(macros left out)")
        out.append(f"{'group':<16}{'total':>10}{'leakage':>10}"
                   + "".join(f"{vt + ' leak':>12}" for vt in VTS))
        for group in GROUPS:
            out.append(f"{group:<16}{1e3 * total[group]:>10.3f}"
                       f"{1e3 * sum(leak[(group, vt)] for vt in VTS):>10.3f}"
                       + "".join(f"{1e3 * leak[(group, vt)]:>12.3f}" for vt in VTS))
        out.append(f"{'total':<16}{1e3 * sum(total.values()):>10.3f}{1e3 * sum(leak.values()):>10.3f}"
                   + "".join(f"{1e3 * sum(leak[(g, vt)] for g in GROUPS):>12.3f}" for vt in VTS))
        out.append("")
        out.append(f"{'vt':<16}{'leak mW':>10}{'per cell nW':>12}")
        for vt in VTS:
            cells = sum(count_vt[(g, vt)] for g in GROUPS)
            vt_leak = sum(leak[(g, vt)] for g in GROUPS)
            out.append(f"{vt:<16}{1e3 * vt_leak:>10.3f}{(1e9 * vt_leak / cells if cells else 0):>12.1f}")

    text = "\n".join(out) + "\n"
    if arguments.out:
        os.makedirs(os.path.dirname(arguments.out) or ".", exist_ok=True)
        open(arguments.out, "w").write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
