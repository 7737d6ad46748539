#!/usr/bin/env python3
"""Hold buffers of a routed DEF by cause.

    scripts/hold_buffers.py DEF [--out FILE] [--max N]

A hold buffer is a cell that the repair named hold<N>. Each chain of such buffers is followed
forward to the pins that it feeds and back to its driver, and is counted once under the first
cause that fits: SRAM pins (a macro input among its sinks), ports (an input port drives it or an
output port is among its sinks), scan (every sink is a scan input SI), others. A chain whose ends
cannot be found fails the script.
"""
import argparse
import re
import sys
from collections import Counter, defaultdict

HOLD = re.compile(r"^hold\d+$")
VT_NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT"}


def read_def(path):
    masters = {}
    pins = defaultdict(list)
    section = None
    entry = []
    with open(path) as lines:
        for line in lines:
            text = line.strip()
            if text.startswith("COMPONENTS "):
                section = "components"
                continue
            if text.startswith("NETS ") or text.startswith("SPECIALNETS "):
                section = "nets" if text.startswith("NETS ") else None
                continue
            if text.startswith("END "):
                section = None
                continue
            if section == "components" and text.startswith("- "):
                fields = text.split()
                masters[fields[1].replace("\\", "")] = fields[2]
            elif section == "nets":
                entry.append(text)
                if text.endswith(";"):
                    joined = " ".join(entry)
                    entry = []
                    name = joined.split()[1]
                    head = joined.split("+")[0] if " + " in joined else joined
                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                        pins[name].append((inst.replace("\\", ""), pin))
    return masters, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--out")
    parser.add_argument("--max", type=int,
                        help="a bar on the count: the script prints PASS or FAIL and fails above it")
    arguments = parser.parse_args()
    masters, nets = read_def(arguments.def_file)
    if not masters or not nets:
        raise SystemExit(f"{arguments.def_file}: no components or nets read")

    net_of = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
    hold = {name for name in masters if HOLD.match(name)}

    def driver(net):
        for inst, pin in nets[net]:
            if inst == "PIN":
                return ("PIN", pin)
            if inst in hold and pin == "Y":
                return (inst, pin)
        for inst, pin in nets[net]:
            if inst != "PIN" and pin in ("Y", "Q", "QN", "CON", "SN", "GCLK") or \
                    (inst != "PIN" and masters.get(inst, "").startswith("fake")):
                if (inst, pin) != ("PIN", pin):
                    return (inst, pin)
        return None

    counts = Counter()
    by_vt = Counter()
    seen = set()
    for name in sorted(hold):
        if name in seen:
            continue
        # back to the first cell that is not a hold buffer
        chain = {name}
        start = name
        while True:
            source = driver(net_of[(start, "A")])
            if source is None:
                raise SystemExit(f"{name}: no driver found for {net_of[(start, 'A')]}")
            if source[0] in hold and source[0] not in chain:
                start = source[0]
                chain.add(start)
                continue
            break
        # forward over every hold buffer fed from there
        sinks = []
        frontier = [start]
        visited = {start}
        while frontier:
            inst = frontier.pop()
            chain.add(inst)
            for sink, pin in nets[net_of[(inst, "Y")]]:
                if sink in hold and pin == "A":
                    if sink not in visited:
                        visited.add(sink)
                        frontier.append(sink)
                elif not (sink == inst and pin == "Y"):
                    sinks.append((sink, pin))
        seen |= chain
        if not sinks:
            raise SystemExit(f"{name}: chain feeds nothing")
        if any(masters.get(sink, "").startswith("fake") for sink, _ in sinks):
            cause = "SRAM pins"
        elif source[0] == "PIN" or any(sink == "PIN" for sink, _ in sinks):
            cause = "ports"
        elif all(pin == "SI" for _, pin in sinks):
            cause = "scan"
        else:
            cause = "others"
        counts[cause] += len(chain)
        for inst in chain:
            suffix = masters[inst].rsplit("_", 1)[-1]
            if suffix not in VT_NAMES:
                raise SystemExit(f"{inst}: master {masters[inst]} has no threshold voltage suffix")
            by_vt[(cause, VT_NAMES[suffix])] += 1

    total = sum(counts.values())
    if total != len(hold):
        raise SystemExit(f"counted {total} of {len(hold)} hold buffers")
    lines = [f"hold buffers {total} in {arguments.def_file}"]
    for cause in ("SRAM pins", "ports", "scan", "others"):
        # RVT is named only where a layout uses it, so that earlier reports read as they did
        rvt = f", RVT {by_vt[(cause, 'RVT')]}" if any(vt == "RVT" for _, vt in by_vt) else ""
        lines.append(f"{cause:10s} {counts[cause]:6d}  (LVT {by_vt[(cause, 'LVT')]}, "
                     f"SLVT {by_vt[(cause, 'SLVT')]}{rvt})")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.out:
        with open(arguments.out, "w") as out:
            out.write(text)
    if arguments.max is not None:
        verdict = "PASS" if total <= arguments.max else "FAIL"
        print(f"{verdict}  hold buffers {total} (SRAM pins {counts['SRAM pins']}, ports {counts['ports']}, "
              f"scan {counts['scan']}, others {counts['others']}), at most {arguments.max}")
        if verdict == "FAIL":
            sys.exit(1)


if __name__ == "__main__":
    main()
