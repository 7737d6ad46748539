#!/usr/bin/env python3
"""The platform's DRC deck on a window of two layouts, and the markers that the second adds

    drc_window_diff.py [--inject] START.gds FINAL.gds FINAL.def WINDOWS.txt WORK_DIR

Stands in for the sign-off's drc on the windows that an ECO touches and that none of its draws
reaches. Each window (column,row of the 10 um grid from the die's south-west corner, as
scripts/eco_windows.py writes them) is clipped from both layouts with a margin, flattened, and
run through the platform's KLayout deck. Markers are counted by rule inside the window itself,
away from the clip's edges. The check fails when the final layout has more markers of any rule
there than the start, or when a deck run or its report is missing. With --inject, an M2 square
is added at each window's centre in the final clip, so that the check must fail.
"""

import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

WINDOW_UM = 10.0
MARGIN_UM = 3.0
DECK = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/drc/asap7.lydrc")


def die_origin(def_path):
    with open(def_path) as handle:
        text = handle.read(20000)
    words = text[text.index("DIEAREA"):].split()
    units = float(text[text.index("UNITS DISTANCE MICRONS"):].split()[3])
    return float(words[2]) / units, float(words[3]) / units


def clip(gds, box, out, inject=False):
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    region = db.DBox(*box).to_itype(layout.dbu)
    clipped = layout.clip(top.cell_index(), region)
    cell = layout.cell(clipped)
    cell.flatten(True)
    if inject:
        # slivers of 10 nm by 300 nm on M2 (20/0) and M5 (50/0) at the window's centre, under
        # the minimum width of either layer
        centre = region.center()
        width = int(0.005 / layout.dbu)
        length = int(0.15 / layout.dbu)
        for layer in (20, 50):
            cell.shapes(layout.layer(layer, 0)).insert(
                db.Box(centre.x - width, centre.y - length, centre.x + width, centre.y + length))
    options = db.SaveLayoutOptions()
    options.add_cell(clipped)
    layout.write(out, options)


def markers(report, inner):
    """Markers of each rule whose box lies inside the inner window, in microns"""
    if not os.path.exists(report):
        sys.exit(f"drc_window_diff: no report {report}")
    tree = ElementTree.parse(report)
    counts = {}
    for item in tree.getroot().iter("item"):
        category = item.findtext("category", "").strip("'")
        for value in item.iter("value"):
            text = value.text or ""
            numbers = [float(token) for token in
                       text.replace("(", " ").replace(")", " ").replace(";", " ").replace(",", " ")
                       .replace("/", " ").split() if _number(token)]
            if len(numbers) < 2:
                continue
            xs = numbers[0::2]
            ys = numbers[1::2]
            if min(xs) >= inner[0] and max(xs) <= inner[2] and min(ys) >= inner[1] and \
                    max(ys) <= inner[3]:
                counts[category] = counts.get(category, 0) + 1
            break
    return counts


def _number(token):
    try:
        float(token)
        return True
    except ValueError:
        return False


def run_deck(gds, report, log):
    with open(log, "w") as out:
        # the deck resolves relative paths from the layout's folder
        result = subprocess.run(["klayout", "-b", "-r", DECK, "-rd", f"in_gds={os.path.abspath(gds)}",
                                 "-rd", f"report_file={os.path.abspath(report)}"], stdout=out,
                                stderr=out,
                                timeout=1800)
    if result.returncode != 0:
        sys.exit(f"drc_window_diff: the deck failed on {gds}, see {log}")


def main():
    arguments = sys.argv[1:]
    inject = arguments[:1] == ["--inject"]
    if inject:
        arguments = arguments[1:]
    if len(arguments) != 5:
        sys.exit(__doc__)
    start_gds, final_gds, final_def, windows_path, work = arguments
    if not os.path.exists(DECK):
        sys.exit(f"drc_window_diff: no deck {DECK}")
    windows = [tuple(int(value) for value in line.split(","))
               for line in open(windows_path) if line.strip() and not line.startswith("#")]
    if not windows:
        sys.exit(f"drc_window_diff: no window in {windows_path}")
    x0, y0 = die_origin(final_def)
    os.makedirs(work, exist_ok=True)
    failed = 0
    for column, row in windows:
        inner = (x0 + column * WINDOW_UM, y0 + row * WINDOW_UM,
                 x0 + (column + 1) * WINDOW_UM, y0 + (row + 1) * WINDOW_UM)
        outer = (inner[0] - MARGIN_UM, inner[1] - MARGIN_UM, inner[2] + MARGIN_UM,
                 inner[3] + MARGIN_UM)
        found = {}
        for name, gds in (("start", start_gds), ("final", final_gds)):
            base = os.path.join(work, f"{column}_{row}_{name}")
            clip(gds, outer, base + ".gds", inject and name == "final")
            run_deck(base + ".gds", base + ".lyrdb", base + ".log")
            found[name] = markers(base + ".lyrdb", inner)
        added = {rule: count - found["start"].get(rule, 0) for rule, count in found["final"].items()
                 if count > found["start"].get(rule, 0)}
        total = sum(found["final"].values())
        if added:
            failed += 1
            print(f"FAIL  window {column},{row}: markers added " +
                  ", ".join(f"{rule} +{count}" for rule, count in sorted(added.items())))
        else:
            print(f"PASS  window {column},{row}: no marker added ({total} in the window in both, "
                  f"rules {', '.join(sorted(found['final'])) or 'none'})")
    print(f"drc_window_diff {'FAIL' if failed else 'PASS'} ({failed} of {len(windows)} windows "
          f"with added markers)")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
