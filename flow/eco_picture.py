"""Picture of an ECO: macros, the change's cells and the spare clusters

    eco_picture.py FINAL.def LEF_FOLDER OUT.png [CHANGES.tcl]

With the edits of a metal-only change, the spares that they use are the change's cells.
"""

import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

LAYERS = {
    "die": (1, "#202020", "#202020"),
    "macro": (2, "#9a9a9a", "#606060"),
    "spare": (4, "#2f6fde", "#2f6fde"),
    "change": (5, "#e0201a", "#e0201a"),
}


def macro_sizes(folder):
    sizes = {}
    for path in glob.glob(os.path.join(folder, "*.lef")):
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    def_path, lef_folder, out = sys.argv[1:4]
    used = set()
    if len(sys.argv) == 5:
        for line in open(sys.argv[4]):
            words = line.split()
            if words[:1] == ["metal_gate"]:
                used.add(words[1].strip("{}"))
            elif words[:1] == ["metal_register"]:
                used.update(word.strip("{}") for word in words[1:3])
        if not used:
            sys.exit(f"{sys.argv[4]}: no spare is used")
    sizes = macro_sizes(lef_folder)
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("prach")
    index = {name: layout.layer(number, 0) for name, (number, _, _) in LAYERS.items()}
    frame = 400
    x0, y0, x1, y1 = die
    for box in ((x0, y0, x1, y0 + frame), (x0, y1 - frame, x1, y1), (x0, y0, x0 + frame, y1),
                (x1 - frame, y0, x1, y1)):
        top.shapes(index["die"]).insert(db.Box(*box))
    counts = {"change": 0, "spare": 0}
    for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)",
                             section):
        name, master, x, y, orient = match.groups()
        x, y = int(x), int(y)
        if master in sizes:
            width, height = (int(v * units) for v in sizes[master])
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            top.shapes(index["macro"]).insert(db.Box(x, y, x + width, y + height))
            continue
        if master.startswith(("FILLER", "TAPCELL")):
            continue
        kind = None
        size = 400
        if name in used:
            kind = "change"
            size = 2000
        elif name.startswith("spare_"):
            kind = "spare"
        elif used:
            continue
        elif name.startswith("eco_stat_hold") or "stat_hold" in name or "hold_requested" in name \
                or "pass_hold" in name:
            kind = "change"
        if kind is None:
            continue
        top.shapes(index[kind]).insert(db.Box(x, y, x + size, y + size))
        counts[kind] += 1

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    for name, (number, fill, frame) in LAYERS.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0"
        properties.fill_color = int(fill[1:], 16)
        properties.frame_color = int(frame[1:], 16)
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(out, 1600, int(1600 * (die[3] - die[1]) / (die[2] - die[0])))
    print(f"eco_picture: {out}, {counts['change']} cells of the change, {counts['spare']} spare cells")


if __name__ == "__main__":
    main()
