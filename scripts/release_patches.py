#!/usr/bin/env python3
"""Write each release's RTL as a patch against the tree's rtl/.

    scripts/release_patches.py OUT_DIR            write OUT_DIR/release-<version>.rtl.patch
    scripts/release_patches.py OUT_DIR --check    fail unless each of them is what it would write

A release's RTL is rtl/ of its commit, which git must hold, or for a release listed in MIXED
the tree's rtl/ with the files named there taken from a release commit. Release 1.1 kept release 1.0's RTL
in its tree and built its sources with `make eco-src`: a copy of the tree with the commit's
eco/*.patch applied in name order by `patch -p1 -s`. The same is done here to an export of
that commit. Each patch, applied with `patch -p1` to a copy of the tree's rtl/, gives the
release's rtl/ file for file; it is empty where the two are equal. The patches cover rtl/
alone, so the script fails where a release's function-mode constraints are not the tree's.
"""
import argparse
import difflib
import os
import subprocess
import sys
import tempfile

# version, full commit, whether its sources come from its own eco/*.patch (make eco-src)
RELEASES = [
    ("1.0", "d3cb6118eeb5218dd2bff76289112815e1bd875b", False),
    ("1.1", "3242daa3e3bb51a5115e42933548009d221a316b", True),
    ("1.2", "1df9e6b315ef2687dd75811f7fb5eb65bf142c1d", False),
    ("1.3", "eaad6274c320d3297c2f4e33c82b01d1b4a06708", False),
]
# Releases whose RTL is the tree's rtl/ with some files as a release commit has them: version,
# that commit, the files. Release 1.5.1 is the tree's RTL without the 1.6 GHz grade's register
# copies, that is with release 1.2's report output stage and SDF stages.
MIXED = [
    ("1.5.1", "1df9e6b315ef2687dd75811f7fb5eb65bf142c1d", ["rtl/report_output.sv", "rtl/sdf_stage.sv"]),
]
ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
CONSTRAINTS = "constraints/func.sdc"


def read_tree(root, folder="rtl"):
    """Every file under root/folder, by its path relative to root."""
    files = {}
    for directory, _, names in os.walk(os.path.join(root, folder)):
        for name in names:
            path = os.path.join(directory, name)
            with open(path, encoding="utf-8", newline="") as handle:
                files[os.path.relpath(path, root)] = handle.read()
    return files


def export_release(commit, own_patches, work):
    """The release's tree in folder work, as its build read it; the names of the patches applied."""
    archive = subprocess.run(["git", "-C", ROOT, "archive", commit], check=True, capture_output=True)
    subprocess.run(["tar", "-x", "-C", work], input=archive.stdout, check=True)
    applied = []
    if own_patches:
        eco = os.path.join(work, "eco")
        # make's $(sort $(wildcard eco/*.patch)): byte order
        for name in sorted(n for n in os.listdir(eco) if n.endswith(".patch")):
            with open(os.path.join(eco, name), "rb") as patch:
                subprocess.run(["patch", "-p1", "-s", "-d", work], stdin=patch, check=True)
            applied.append("eco/" + name)
        for directory, _, names in os.walk(os.path.join(work, "rtl")):
            left = [n for n in names if n.endswith((".orig", ".rej"))]
            if left:
                raise SystemExit(f"{commit}: its patches no longer apply exactly ({left[0]} in {directory})")
    return applied


def split_lines(text):
    return text.splitlines(keepends=True)


def hunk_range(start, length):
    # unified diff ranges as diff -u writes them
    if length == 1:
        return f"{start + 1}"
    if length == 0:
        return f"{start},0"
    return f"{start + 1},{length}"


def line_out(prefix, line):
    if line.endswith("\n"):
        return prefix + line
    return prefix + line + "\n\\ No newline at end of file\n"


def file_diff(path, old, new):
    """Unified diff of one file, '' where equal; old or new is None for an added or removed file."""
    if old == new:
        return ""
    a = split_lines(old or "")
    b = split_lines(new or "")
    out = ["--- " + ("/dev/null" if old is None else "a/" + path) + "\n",
           "+++ " + ("/dev/null" if new is None else "b/" + path) + "\n"]
    matcher = difflib.SequenceMatcher(None, a, b, autojunk=False)
    for group in matcher.get_grouped_opcodes(3):
        first, last = group[0], group[-1]
        out.append(f"@@ -{hunk_range(first[1], last[2] - first[1])} "
                   f"+{hunk_range(first[3], last[4] - first[3])} @@\n")
        for tag, i1, i2, j1, j2 in group:
            if tag == "equal":
                out.extend(line_out(" ", line) for line in a[i1:i2])
                continue
            if tag in ("replace", "delete"):
                out.extend(line_out("-", line) for line in a[i1:i2])
            if tag in ("replace", "insert"):
                out.extend(line_out("+", line) for line in b[j1:j2])
    return "".join(out)


def release_patch(version, commit, own_patches, tree):
    with tempfile.TemporaryDirectory(prefix="release-patch-") as work:
        applied = export_release(commit, own_patches, work)
        release = read_tree(work)
        with open(os.path.join(work, CONSTRAINTS), encoding="utf-8", newline="") as handle:
            release_constraints = handle.read()
    with open(os.path.join(ROOT, CONSTRAINTS), encoding="utf-8", newline="") as handle:
        if handle.read() != release_constraints:
            raise SystemExit(f"release {version} ({commit[:7]}): its {CONSTRAINTS} differs from the "
                             f"tree's, which its patch does not cover")
    body = "".join(file_diff(path, tree.get(path), release.get(path))
                   for path in sorted(set(tree) | set(release)))
    header = [
        "# Generated by make release-patches (scripts/release_patches.py); do not edit.\n",
        f"# Release {version}'s RTL against the tree's rtl/, for patch -p1 on a copy of the tree's rtl/.\n",
    ]
    if applied:
        header.append(f"# The release's RTL is rtl/ of {commit[:7]} with {' and '.join(applied)}\n"
                      "# applied, as its make eco-src did.\n")
    else:
        header.append(f"# The release's RTL is rtl/ of {commit[:7]}.\n")
    if not body:
        header.append(f"# The tree's rtl/ equals release {version}'s: nothing to apply.\n")
    return "".join(header) + body


def mixed_patch(version, commit, paths, tree):
    with tempfile.TemporaryDirectory(prefix="release-patch-") as work:
        export_release(commit, False, work)
        release = dict(tree)
        for path in paths:
            with open(os.path.join(work, path), encoding="utf-8", newline="") as handle:
                release[path] = handle.read()
    body = "".join(file_diff(path, tree.get(path), release.get(path)) for path in sorted(release))
    header = [
        "# Generated by make release-patches (scripts/release_patches.py); do not edit.\n",
        f"# Release {version}'s RTL against the tree's rtl/, for patch -p1 on a copy of the tree's rtl/.\n",
        f"# The release's RTL is the tree's rtl/ with {' and '.join(paths)} of {commit[:7]}.\n",
    ]
    if not body:
        header.append(f"# The tree's rtl/ equals release {version}'s: nothing to apply.\n")
    return "".join(header) + body


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("out_dir")
    parser.add_argument("--check", action="store_true", help="compare with the files in OUT_DIR")
    args = parser.parse_args()
    tree = read_tree(ROOT)
    stale = []
    texts = [(version, release_patch(version, commit, own_patches, tree))
             for version, commit, own_patches in RELEASES]
    texts += [(version, mixed_patch(version, commit, paths, tree)) for version, commit, paths in MIXED]
    for version, text in texts:
        path = os.path.join(args.out_dir, f"release-{version}.rtl.patch")
        if args.check:
            try:
                with open(path, encoding="utf-8", newline="") as handle:
                    committed = handle.read()
            except FileNotFoundError:
                committed = None
            if committed != text:
                stale.append(path)
                print(f"FAIL  {path} is not what the generator writes")
            else:
                print(f"PASS  {path}")
        else:
            with open(path, "w", encoding="utf-8", newline="") as handle:
                handle.write(text)
            print(f"wrote {path}")
    if stale:
        print("run make release-patches, and commit the patches")
        sys.exit(1)


if __name__ == "__main__":
    main()
