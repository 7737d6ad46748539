#!/usr/bin/env python3
"""Hold buffers by hop, clock ends and cause, from the tables of scripts/hold_hops.tcl."""
import argparse
import math
import re
import statistics
import sys
from collections import Counter, defaultdict

NUMBERS = ("buffers_in_chain", "common_depth", "launch_depth", "capture_depth", "launch_early",
           "launch_late", "capture_early", "capture_late", "crpr", "hold_time", "uncertainty",
           "arrival", "required", "slack", "buffers_on_path", "buffer_delay", "logic_stages",
           "plain_launch_early", "plain_launch_late", "plain_capture_late", "plain_crpr",
           "plain_arrival", "plain_slack", "plain_buffer_delay")
TEXT = ("chain", "cause", "start", "endpoint", "launch", "capture", "launch_kind", "capture_kind",
        "launch_clock", "capture_clock", "launch_leaf", "capture_leaf", "launch_gates",
        "capture_gates", "common", "path_buffers")
CLASSES = ("none needed", "short path", "skew, derates", "skew, nominal")
KINDS = ("into memory", "from port", "scan input", "register, same unit", "register, across units",
         "clock gate enable")


def fail(message):
    raise SystemExit(f"hold_hops: {message}")


def read_table(path):
    header = {}
    rows = []
    no_path = []
    columns = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if line.startswith("# no_path "):
            fields = line.split()
            if len(fields) != 5:
                fail(f"{path}:{number}: no_path line not understood")
            no_path.append((fields[2], int(fields[3]), fields[4]))
        elif line.startswith("# hold_buffers "):
            fields = line.split()
            header.update(zip(fields[1::2], (int(value) for value in fields[2::2])))
        elif line.startswith("# hold paths through hold buffers, "):
            header["title"] = line[len("# hold paths through hold buffers, "):]
        elif line.startswith("# crpr_enabled "):
            fields = line.split()
            header["crpr"] = " ".join(fields[1:])
        elif line.startswith("#"):
            continue
        elif columns is None:
            columns = line.split("\t")
            missing = [name for name in NUMBERS + TEXT if name not in columns]
            if missing:
                fail(f"{path}: columns missing: {', '.join(missing)}")
        else:
            fields = line.split("\t")
            if len(fields) != len(columns):
                fail(f"{path}:{number}: {len(fields)} fields, {len(columns)} columns")
            row = dict(zip(columns, fields))
            try:
                for name in NUMBERS:
                    row[name] = float(row[name])
            except ValueError:
                fail(f"{path}:{number}: {name} is not a number: {row[name]}")
            rows.append(row)
    for key in ("title", "hold_buffers", "chains", "paths", "crpr"):
        if key not in header:
            fail(f"{path}: header line with {key} missing")
    if not rows or len(rows) != header["paths"]:
        fail(f"{path}: {len(rows)} paths read, the header gives {header['paths']}")
    return header, rows, no_path


def read_chains(path):
    chains = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) != 5:
            fail(f"{path}:{number}: chain line not understood")
        chains[fields[0]] = {"cause": fields[1], "source": fields[2], "members": fields[3].split(","),
                             "sinks": fields[4].split(",")}
    return chains


def unit_of(name):
    if name == "port":
        return "port"
    name = name.replace("\\", "")
    for pattern in (r"g_lane\[\d+\]\.u_lane\.u_[a-z0-9_]+", r"g_lane\[\d+\]\.[a-z0-9_]+", r"u_[a-z0-9_]+"):
        match = re.match(pattern, name)
        if match:
            return match.group(0)
    return "top"


def kind_of(row):
    if row["capture_kind"] == "memory":
        return "into memory"
    if row["launch_kind"] == "port":
        return "from port"
    if row["capture_kind"] == "clock_gate":
        return "clock gate enable"
    if row["endpoint"].endswith("/SI"):
        return "scan input"
    if row["launch_kind"] == "memory":
        return "out of memory"
    if unit_of(row["launch"]) == unit_of(row["capture"]):
        return "register, same unit"
    return "register, across units"


def gating(row):
    launch = set(filter(None, row["launch_gates"].split(",")))
    capture = set(filter(None, row["capture_gates"].split(",")))
    if not launch and not capture:
        return "no gate"
    if launch == capture:
        return "same gates"
    if launch and capture:
        return "other gates"
    return "one end gated"


def derive(row):
    # the hold buffer stages taken off the path, and the clock term after CRPR
    row["unbuffered"] = row["slack"] - row["buffer_delay"]
    row["skew"] = row["capture_late"] + row["crpr"] - row["launch_early"]
    row["plain_unbuffered"] = row["plain_slack"] - row["plain_buffer_delay"]
    row["plain_skew"] = row["plain_capture_late"] + row["plain_crpr"] - row["plain_launch_early"]
    row["nominal_skew"] = row["plain_capture_late"] - row["plain_launch_late"]
    row["data"] = row["arrival"] - row["launch_early"] - row["buffer_delay"]
    row["requirement"] = row["hold_time"] + row["uncertainty"]
    row["stage"] = row["buffer_delay"] / row["buffers_on_path"] if row["buffers_on_path"] else 0.0


def binding(rows):
    """The path of each chain that is left with the least slack once the hold buffer stages are taken off."""
    chosen = {}
    for row in rows:
        derive(row)
        current = chosen.get(row["chain"])
        if current is None or row["unbuffered"] < current["unbuffered"]:
            chosen[row["chain"]] = row
    return chosen


def classify(row):
    if row["unbuffered"] >= 0:
        return "none needed"
    if row["unbuffered"] + row["skew"] < 0:
        return "short path"
    if row["plain_unbuffered"] >= 0:
        return "skew, derates"
    return "skew, nominal"


def needed(deficit, stage):
    if deficit <= 0:
        return 0
    if stage <= 0:
        fail("a chain that must close a deficit has no buffer delay on its path")
    return math.ceil(deficit / stage)


def median(values):
    return statistics.median(values) if values else float("nan")


def stage_of(paths):
    """Hold buffer names of each stage DEF; a buffer belongs to the first stage that has it."""
    stages = []
    for entry in paths:
        if "=" not in entry:
            fail(f"--stage {entry}: NAME=DEF expected")
        name, path = entry.split("=", 1)
        names = set()
        inside = False
        try:
            with open(path) as lines:
                for line in lines:
                    if line.startswith("COMPONENTS "):
                        inside = True
                    elif line.startswith("END COMPONENTS"):
                        break
                    elif inside:
                        match = re.match(r"\s*- (hold\d+) ", line)
                        if match:
                            names.add(match.group(1))
        except OSError as error:
            fail(f"{path}: {error.strerror}")
        if not inside:
            fail(f"{path}: no COMPONENTS section")
        stages.append((name, names))
    first = {}
    for name, names in stages:
        for buffer in names:
            first.setdefault(buffer, name)
    return [name for name, _ in stages], first


def read_buffers_report(path):
    counts = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    for line in lines:
        match = re.match(r"(SRAM pins|ports|scan|others)\s+(\d+)\s", line)
        if match:
            counts[match.group(1)] = int(match.group(2))
    if len(counts) != 4:
        fail(f"{path}: the four causes of scripts/hold_buffers.py not found")
    return counts


def table(out, title, header, lines):
    out.append("")
    out.append(title)
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)] if lines else \
        [len(cell) for cell in header]
    out.append("  ".join(f"{cell:>{width}}" if index else f"{cell:<{width}}"
                         for index, (cell, width) in enumerate(zip(header, widths))))
    for line in lines:
        out.append("  ".join(f"{cell:>{width}}" if index else f"{cell:<{width}}"
                             for index, (cell, width) in enumerate(zip(line, widths))))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="table of scripts/hold_hops.tcl for the corner and mode to judge by")
    parser.add_argument("--also", action="append", default=[], metavar="LABEL=TABLE",
                        help="another corner or mode of the same design")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=DEF",
                        help="stage DEFs in flow order, for the stage that added each buffer")
    parser.add_argument("--buffers-report", help="scripts/hold_buffers.py output of the same DEF")
    parser.add_argument("--samples", type=int, default=2)
    parser.add_argument("--out")
    arguments = parser.parse_args()

    header, rows, no_path = read_table(arguments.table)
    chains = read_chains(arguments.table.rsplit(".", 1)[0] + ".chains")
    if len(chains) != header["chains"]:
        fail(f"{len(chains)} chains in the chain file, {header['chains']} in the table")
    if sum(len(chain["members"]) for chain in chains.values()) != header["hold_buffers"]:
        fail("the chain file does not hold every hold buffer")
    chosen = binding(rows)
    if set(chosen) | {name for name, _, _ in no_path} != set(chains):
        fail("chains with paths and chains without do not make up the chain file")

    others = {}
    for entry in arguments.also:
        if "=" not in entry:
            fail(f"--also {entry}: LABEL=TABLE expected")
        label, path = entry.split("=", 1)
        other_header, other_rows, _ = read_table(path)
        if other_header["hold_buffers"] != header["hold_buffers"]:
            fail(f"{path}: another design ({other_header['hold_buffers']} hold buffers)")
        others[label] = binding(other_rows)

    stage_names, first_stage = stage_of(arguments.stage)
    if arguments.stage:
        missing = [name for chain in chains.values() for name in chain["members"] if name not in first_stage]
        if missing:
            fail(f"{len(missing)} hold buffers in no stage DEF, {missing[0]} first")

    out = [f"hold hops of {arguments.table} ({header['title']}): {header['hold_buffers']} hold buffers in "
           f"{header['chains']} chains, {header['paths']} paths, {len(no_path)} chains on no path; {header['crpr']}"]
    uncertainties = Counter(round(row["uncertainty"], 2) for row in rows)
    out.append("hold uncertainty on the paths (ps): " +
               ", ".join(f"{value} ({count})" for value, count in sorted(uncertainties.items())))

    # causes as scripts/hold_buffers.py counts them, by the real sinks of each chain
    names = {"sram": "SRAM pins", "ports": "ports", "scan": "scan", "others": "others"}
    cause = Counter()
    for name, chain in chains.items():
        cause[chain["cause"]] += len(chain["members"])
        chain["script_cause"] = names[chain["cause"]]
    out.append("buffers by the sinks of their chain: " +
               ", ".join(f"{names[key]} {cause[key]}" for key in names))
    if arguments.buffers_report:
        counts = read_buffers_report(arguments.buffers_report)
        if any(counts[names[key]] != cause[key] for key in names):
            fail(f"{arguments.buffers_report} gives " + ", ".join(f"{key} {value}" for key, value in counts.items())
                 + ", not the chains' " + ", ".join(f"{names[key]} {cause[key]}" for key in names))
        out.append(f"equal to {arguments.buffers_report}")

    # every chain with a path, at its binding path
    records = {}
    for name, row in chosen.items():
        chain = chains[name]
        deficit = -row["unbuffered"]
        stage = row["stage"]
        memory = row["capture_kind"] == "memory"
        record = {
            "name": name, "row": row, "buffers": len(chain["members"]), "class": classify(row),
            "kind": kind_of(row), "pair": f"{unit_of(row['launch'])} > {unit_of(row['capture'])}",
            "gating": gating(row), "cause": chain["script_cause"],
            "same_leaf": row["launch_leaf"] == row["capture_leaf"] and row["launch_leaf"] != "-",
            "stages": Counter(first_stage.get(member, "-") for member in chain["members"]),
            "elsewhere": {label: needed(-chosen_other[name]["unbuffered"], chosen_other[name]["stage"])
                          for label, chosen_other in others.items() if name in chosen_other},
        }
        own = [buffer for buffer in row["path_buffers"].split(",") if buffer in set(chain["members"])]
        record["own_on_path"] = len(own)
        record["own_delay"] = row["buffer_delay"] * len(own) / row["buffers_on_path"] if own else 0.0
        record["raw"] = {
            "needed": needed(deficit, stage),
            "needed_5": needed(deficit + 5, stage),
            "needed_10": needed(deficit + 10, stage),
            "needed_zero_skew": needed(deficit - row["skew"], stage),
            "needed_no_crpr": needed(deficit - row["crpr"], stage),
            "needed_plain": needed(-row["plain_unbuffered"], stage),
            "needed_memory_25": needed(deficit - row["hold_time"] + 25, stage) if memory else needed(deficit, stage),
            "needed_memory_0": needed(deficit - row["hold_time"], stage) if memory else needed(deficit, stage),
        }
        record["raw"]["needed_any"] = max([record["raw"]["needed"], *record["elsewhere"].values()])
        records[name] = record

    # A path can pass more than one chain (a chain, a gate, then another), so chains that share
    # a binding path form a group. A group needs what its worst path needs, and that is shared
    # out over its chains by their size.
    owner = {member: name for name, chain in chains.items() for member in chain["members"]}
    group_of = {name: name for name in records}

    def root(name):
        while group_of[name] != name:
            group_of[name] = group_of[group_of[name]]
            name = group_of[name]
        return name
    for name, record in records.items():
        for buffer in filter(None, record["row"]["path_buffers"].split(",")):
            if buffer not in owner:
                fail(f"{name}: {buffer} on its path is in no chain")
            if owner[buffer] in records:
                group_of[root(owner[buffer])] = root(name)
    groups = defaultdict(list)
    for name in records:
        groups[root(name)].append(name)
    shared = 0
    for members in groups.values():
        members.sort(key=lambda name: (-records[name]["buffers"], name))
        if len(members) > 1:
            shared += len(members)
        size = sum(records[name]["buffers"] for name in members)
        for key in records[members[0]]["raw"]:
            total = max(records[name]["raw"][key] for name in members)
            shares = [total * records[name]["buffers"] // size for name in members]
            for index in range(total - sum(shares)):
                shares[index % len(members)] += 1
            for name, share in zip(members, shares):
                records[name][key] = share
    records = list(records.values())
    out.append(f"chains that share a binding path with another chain: {shared} in "
               f"{sum(1 for members in groups.values() if len(members) > 1)} groups")
    for name, size, chain_cause in no_path:
        found = {label: needed(-chosen_other[name]["unbuffered"], chosen_other[name]["stage"])
                 for label, chosen_other in others.items() if name in chosen_other}
        out.append(f"no function path: {name}, {size} buffers ({chains[name]['script_cause']}), "
                   f"needed in " + (", ".join(f"{label} {count}" for label, count in found.items()) or "no table"))

    group_header = ["group", "chains", "buffers", "delay", "delay/buffer", "needed", "any", *CLASSES]

    def group_lines(subset, key):
        groups = defaultdict(list)
        for record in subset:
            groups[key(record)].append(record)
        lines = []
        for name in sorted(groups, key=lambda name: (-sum(record["buffers"] for record in groups[name]), name)):
            members = groups[name]
            delay = sum(record["own_delay"] for record in members)
            on_path = sum(record["own_on_path"] for record in members)
            lines.append([name, len(members), sum(record["buffers"] for record in members), f"{delay:.0f}",
                          f"{delay / on_path:.1f}", sum(record["needed"] for record in members),
                          sum(record["needed_any"] for record in members),
                          *[sum(record["buffers"] for record in members if record["class"] == klass)
                            for klass in CLASSES]])
        total = ["total", *[sum(line[index] for line in lines) for index in (1, 2)],
                 f"{sum(float(line[3]) for line in lines):.0f}", "",
                 *[sum(line[index] for line in lines) for index in range(5, len(group_header))]]
        return lines + [total]

    out.append("")
    out.append("Tables give the buffers of each chain at its binding path: the one left with the least slack")
    out.append("once the hold buffer stages on it are taken off. delay: the chain's own stages on that path")
    out.append("(ps), and per buffer. needed: buffers for 0 ps of slack in this table; any: the most that any")
    out.append("loaded table asks for. Classes in buffers.")
    script_others = [record for record in records if record["cause"] == "others"]
    table(out, "by the cause of scripts/hold_buffers.py", group_header,
          group_lines(records, lambda record: record["cause"]))
    table(out, "others by hop kind", group_header, group_lines(script_others, lambda record: record["kind"]))
    table(out, "others by launch and capture unit", group_header,
          group_lines(script_others, lambda record: f"{record['pair']} ({record['kind']})"))
    table(out, "others by clock gating of the two ends", group_header,
          group_lines(script_others, lambda record: record["gating"]))
    for name in ("SRAM pins", "scan", "ports"):
        table(out, f"{name} by hop kind", group_header,
              group_lines([record for record in records if record["cause"] == name],
                          lambda record: record["kind"]))

    # clock ends
    lines = []
    for kind in KINDS + ("out of memory",):
        for klass in CLASSES:
            subset = [record for record in records if record["kind"] == kind and record["class"] == klass]
            if not subset:
                continue
            depth = Counter(int(record["row"]["common_depth"] - 1) // 2 for record in subset)

            def middle(field):
                return f"{median([record['row'][field] for record in subset]):.1f}"
            lines.append([f"{kind}, {klass}", len(subset), sum(record["buffers"] for record in subset),
                          sum(record["same_leaf"] for record in subset),
                          len({record["row"]["launch_leaf"] for record in subset}),
                          len({record["row"]["capture_leaf"] for record in subset}),
                          " ".join(f"{level}:{count}" for level, count in sorted(depth.items())),
                          middle("launch_early"), middle("capture_late"),
                          f"{median([-record['row']['crpr'] for record in subset]):.1f}",
                          middle("skew"), middle("plain_skew"), middle("nominal_skew"), middle("requirement"),
                          middle("data"),
                          middle("unbuffered")])
    out.append("")
    out.append("Clock ends, medians in ps. launch: early arrival at the launch clock pin; capture: late arrival")
    out.append("at the capture clock pin; skew: capture - launch - CRPR credit; no derates: the same without")
    out.append("derates; nominal: late arrivals at both ends without derates; data: launch clock pin to")
    out.append("endpoint less the hold buffer stages. common: cells")
    out.append("that both clock paths pass, the root buffer counted as 1 (cells:chains; -1 for a port start).")
    table(out, "clock ends by hop kind and class",
          ["group", "chains", "buffers", "same leaf", "launch leaves", "capture leaves", "common", "launch",
           "capture", "CRPR", "skew", "no derates", "nominal", "hold + unc.", "data", "unbuffered"], lines)

    # the cause taken away
    lines = [
        ["as built", sum(record["buffers"] for record in records)],
        ["0 ps", sum(record["needed"] for record in records)],
        ["5 ps", sum(record["needed_5"] for record in records)],
        ["10 ps", sum(record["needed_10"] for record in records)],
        ["any table at 0 ps", sum(record["needed_any"] for record in records)],
        ["0 ps, skew 0", sum(record["needed_zero_skew"] for record in records)],
        ["0 ps, no derates", sum(record["needed_plain"] for record in records)],
        ["0 ps, CRPR off", sum(record["needed_no_crpr"] for record in records)],
        ["0 ps, memory hold 25 ps", sum(record["needed_memory_25"] for record in records)],
        ["0 ps, memory hold 0 ps", sum(record["needed_memory_0"] for record in records)],
    ]
    kinds = [kind for kind in KINDS if any(record["kind"] == kind for record in records)]
    keys = ["buffers", "needed", "needed_5", "needed_10", "needed_any", "needed_zero_skew", "needed_plain",
            "needed_no_crpr", "needed_memory_25", "needed_memory_0"]
    for line, key in zip(lines, keys):
        line.extend(sum(record[key] for record in records if record["kind"] == kind) for kind in kinds)
    table(out, "buffers that the hops ask for, as built and with one cause taken away",
          ["case", "all", *kinds], lines)
    lines = []
    for klass in CLASSES:
        subset = [record for record in records if record["class"] == klass]
        lines.append([klass, len(subset), sum(record["buffers"] for record in subset),
                      *[sum(record[key] for record in subset) for key in ("needed", "needed_5", "needed_10")]])
    lines.append(["total", *[sum(line[index] for line in lines) for index in range(1, 6)]])
    table(out, "by class, as built and what the hops ask for at 0, 5 and 10 ps",
          ["class", "chains", "buffers", "0 ps", "5 ps", "10 ps"], lines)
    holds = Counter(record["row"]["hold_time"] for record in records if record["kind"] == "into memory")
    out.append("hold time of the memory views at the binding paths: " +
               ", ".join(f"{value:.1f} ps ({count} chains)" for value, count in sorted(holds.items())))

    if stage_names:
        lines = []
        for klass in CLASSES:
            counts = Counter()
            for record in records:
                if record["class"] == klass:
                    counts.update(record["stages"])
            lines.append([klass, *[counts[name] for name in stage_names]])
        counts = Counter()
        for name, _, _ in no_path:
            counts.update(first_stage.get(member, "-") for member in chains[name]["members"])
        lines.append(["no function path", *[counts[name] for name in stage_names]])
        lines.append(["total", *[sum(line[index + 1] for line in lines) for index in range(len(stage_names))]])
        table(out, "buffers by class and the stage that added them", ["class", *stage_names], lines)

    if others:
        lines = []
        for label in others:
            asking = [record for record in records if record["elsewhere"].get(label, 0) > 0]
            lines.append([label, len(asking),
                          sum(1 for record in asking if record["elsewhere"][label] > record["raw"]["needed"]),
                          sum(1 for record in asking if record["class"] == "none needed")])
        table(out, "other tables: chains that ask for buffers there",
              ["table", "chains", "more than here", "none needed here"], lines)

    # samples: the chains with the most buffers in each kind and class
    lines = []
    for kind in KINDS + ("out of memory",):
        for klass in CLASSES:
            subset = sorted((record for record in records if record["kind"] == kind and record["class"] == klass),
                            key=lambda record: (-record["buffers"], record["name"]))
            for record in subset[:arguments.samples]:
                row = record["row"]
                lines.append([record["name"], f"{kind}, {klass}", record["buffers"], record["needed"],
                              row["start"], row["launch_leaf"], f"{row['launch_early']:.1f}", row["endpoint"],
                              row["capture_leaf"], f"{row['capture_late']:.1f}", f"{-row['crpr']:.1f}",
                              f"{row['skew']:.1f}", f"{row['requirement']:.1f}", f"{row['data']:.1f}",
                              f"{row['buffer_delay']:.1f}", f"{row['slack']:.1f}"])
    table(out, "samples, the chains with the most buffers (ps)",
          ["chain", "group", "buffers", "needed", "start", "leaf", "launch", "endpoint", "leaf", "capture",
           "CRPR", "skew", "hold + unc.", "data", "buffer delay", "slack"], lines)

    text = "\n".join(out) + "\n"
    sys.stdout.write(text)
    if arguments.out:
        with open(arguments.out, "w") as file:
            file.write(text)


if __name__ == "__main__":
    main()
