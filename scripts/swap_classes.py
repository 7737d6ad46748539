#!/usr/bin/env python3
"""Cell changes from one layout stage to the next, by class.

    scripts/swap_classes.py STAGE.def [STAGE.def ...] [--out FILE]

Each pair of consecutive DEFs is compared instance by instance: a cell that keeps its master is
unchanged, and one that changes it is counted as a threshold-voltage swap (same cell, another
flavour), or as a smaller or larger cell (by the kit's LEF area), with the flavours before and
after. Added and removed cells are counted too. Fillers and tap cells are left out. A master
whose size is not in the kit's cell LEFs fails the script.
"""
import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_groups import read_components, read_lef_sizes  # noqa: E402

FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}


def split_master(master):
    match = re.match(r"^(.*)_ASAP7_75t_(L|SL|R)$", master)
    if not match:
        return master, None
    return match.group(1), FLAVOURS[match.group(2)]


def cells(path):
    return {name: master for name, master in read_components(path)
            if not master.startswith(("FILLER", "TAPCELL", "DECAP"))}


def classes(before, after, sizes):
    counts = Counter()
    for name, master in after.items():
        if name not in before:
            counts["added"] += 1
            continue
        old = before[name]
        if old == master:
            continue
        old_base, old_vt = split_master(old)
        new_base, new_vt = split_master(master)
        if old_base == new_base:
            counts[f"{old_vt} to {new_vt}"] += 1
            continue
        for cell in (old, master):
            if cell not in sizes:
                raise SystemExit(f"swap_classes: {name}: master {cell} has no size in the cell LEFs")
        if sizes[master] < sizes[old]:
            size = "smaller"
        elif sizes[master] > sizes[old]:
            size = "larger"
        else:
            size = "same size"
        vt = f", {old_vt} to {new_vt}" if old_vt != new_vt else f", {new_vt}"
        counts[f"{size}{vt}"] += 1
    counts["removed"] = sum(1 for name in before if name not in after)
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("defs", nargs="+")
    parser.add_argument("--out")
    arguments = parser.parse_args()
    if len(arguments.defs) < 2:
        raise SystemExit("swap_classes: two stage DEFs or more are needed")
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    sizes = read_lef_sizes([os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef")
                            for vt in ("L", "SL", "R")])
    stages = [(path, cells(path)) for path in arguments.defs]
    lines = []
    total = Counter()
    for (first, before), (second, after) in zip(stages, stages[1:]):
        counts = classes(before, after, sizes)
        total.update(counts)
        label = f"{os.path.basename(first)} to {os.path.basename(second)}"
        text = ", ".join(f"{name} {count}" for name, count in sorted(counts.items()) if count)
        lines.append(f"{label}: {text or 'no change'}")
    lines.append("all stages: " + ", ".join(f"{name} {count}" for name, count in sorted(total.items())
                                            if count))
    text = "\n".join(lines) + "\n"
    if arguments.out:
        open(arguments.out, "w").write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
