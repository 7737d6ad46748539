#!/usr/bin/env python3
# M7 bands of the routed block: no wire or via of the block on M7 inside a band, no signal above M7

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_support as support  # noqa: E402


def inside(box, band):
    return box[0] < band[2] and band[0] < box[2] and box[1] < band[3] and band[1] < box[3]


def describe(design, shapes):
    return "; ".join(f"{support.unescape(net)} {layer} at x {design.microns(box[0]):.3f}-"
                     f"{design.microns(box[2]):.3f} y {design.microns(box[1]):.3f}"
                     for _, net, layer, box in shapes[:4])


def main(results):
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", default="flow/settings")
    parser.add_argument("routed")
    arguments = parser.parse_args()

    settings = support.read_settings(["platform", "tech_lef", "cell_lefs", "macro_masters"],
                                    os.environ["FLOW_HOME"],
                                    [os.path.join(arguments.settings, "common.tcl")])
    library = support.flow_library(settings)
    design = support.read_def(arguments.routed, library, shape_layers=("M7", "M8", "M9"))
    results.note("design", arguments.routed)

    bands = [blockage["box"] for blockage in design.blockages
             if blockage["kind"] == "ROUTING" and blockage["layer"] == "M7"]
    results.judge(len(bands) >= 4, "M7 bands in the routed design",
                  ", ".join(f"{design.microns(band[0]):.3f}-{design.microns(band[2]):.3f}"
                            for band in sorted(bands)) or "none")

    m7 = [shape for shape in design.shapes if shape[2] == "M7"]
    signal = [shape for shape in m7 if shape[0] == "NETS" and any(inside(shape[3], band) for band in bands)]
    supply = [shape for shape in m7 if shape[0] == "SPECIALNETS" and any(inside(shape[3], band) for band in bands)]
    routed = sum(1 for shape in m7 if shape[0] == "NETS")
    results.judge(not signal, "signal metal on M7 in the bands",
                  f"{len(signal)} shapes" + (f": {describe(design, signal)}" if signal else
                                             f" of {routed} signal shapes on M7"))
    results.judge(not supply, "supply metal on M7 in the bands",
                  f"{len(supply)} shapes" + (f": {describe(design, supply)}" if supply else ""))

    above = [shape for shape in design.shapes if shape[0] == "NETS" and shape[2] in ("M8", "M9")]
    results.judge(not above, "signal metal above M7",
                  f"{len(above)} shapes" + (f": {describe(design, above)}" if above else ""))
    return results.finish()


if __name__ == "__main__":
    sys.exit(support.run("check_bands_routed", main))
