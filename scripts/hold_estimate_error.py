#!/usr/bin/env python3
"""How far the flow's estimates of hold slack lie from the extraction, from the tables of
scripts/hold_estimate_error.tcl.

    scripts/hold_estimate_error.py TABLE [TABLE ...] [--near 20] [--out FILE]

For each table and each estimate (placement, global route, and the sign-off's parasitics where
the table has them) it gives the error, extracted less estimated slack (or sign-off less flow
extraction), over the ends whose estimate lies under --near ps, as quantiles. A repair on an
estimate to margin m leaves an end at m + error once routed, so the 1% quantile tells how far a
repair before routing falls short at worst, and the 99% quantile how far it overshoots.
A table without rows, or a line that cannot be read, fails the script.
"""
import argparse
import statistics
import sys

QUANTILES = (0.01, 0.05, 0.25, 0.5, 0.75, 0.95, 0.99)


def fail(message):
    raise SystemExit(f"hold_estimate_error: {message}")


def quantile(values, share):
    ordered = sorted(values)
    return ordered[int(round(share * (len(ordered) - 1)))]


def read_table(path):
    header = None
    rows = []
    for number, line in enumerate(open(path), 1):
        if line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if header is None:
            header = fields
            if header[:4] != ["endpoint", "placement", "global_route", "extracted"]:
                fail(f"{path}:{number}: not a table of scripts/hold_estimate_error.tcl")
            continue
        if len(fields) != len(header):
            fail(f"{path}:{number}: {len(fields)} fields, {len(header)} expected")
        try:
            rows.append([float(value) for value in fields[1:]])
        except ValueError:
            fail(f"{path}:{number}: line not understood")
    if not rows:
        fail(f"{path}: no rows")
    return header[1:], rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+")
    parser.add_argument("--near", type=float, default=20.0,
                        help="ends whose estimate lies under this slack (ps) are counted")
    parser.add_argument("--out")
    arguments = parser.parse_args()
    out = [f"error = slack on the better view less slack on the estimate (ps), over ends whose "
           f"estimate is under {arguments.near:g} ps"]
    out.append(f"{'table':<44}{'estimate':<14}{'ends':>7}{'mean':>7}"
               + "".join(f"{'q' + format(100 * q, 'g'):>7}" for q in QUANTILES))
    for path in arguments.tables:
        columns, rows = read_table(path)
        pairs = [("placement", "extracted"), ("global_route", "extracted")]
        if "signoff" in columns:
            pairs.append(("extracted", "signoff"))
        for estimate, better in pairs:
            e = columns.index(estimate)
            b = columns.index(better)
            errors = [row[b] - row[e] for row in rows if row[e] < arguments.near]
            if not errors:
                fail(f"{path}: no end under {arguments.near:g} ps on {estimate}")
            label = estimate if better == "extracted" else "flow extract."
            out.append(f"{path[-44:]:<44}{label:<14}{len(errors):>7}{statistics.mean(errors):>7.2f}"
                       + "".join(f"{quantile(errors, q):>7.2f}" for q in QUANTILES))
    text = "\n".join(out) + "\n"
    if arguments.out:
        open(arguments.out, "w").write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
