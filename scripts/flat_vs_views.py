#!/usr/bin/env python3
"""Compare the top's register slack read flat against the slice views.

usage: flat_vs_views.py VIEWS_FILE FLAT_FILE

Each file is written by scripts/flat_vs_views.tcl for one corner and check.
Prints the references and means of both, then the registers whose slack
reads over 2 ps worse flat, grouped by register bank, with the worst
difference of each group.
"""
import collections
import re
import sys


def load(path):
    refs, means, slack, end = [], [], {}, None
    with open(path) as f:
        for line in f:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "reference" and len(fields) == 4:
                refs.append(line.strip())
            elif fields[0] == "mean" and len(fields) == 5:
                means.append(line.strip())
            elif fields[0] == "reg" and len(fields) == 3:
                slack[fields[1]] = float(fields[2])
            elif fields[0] == "end" and len(fields) == 2:
                end = int(fields[1])
            else:
                sys.exit(f"flat_vs_views: unparsed line in {path}: {line.strip()}")
    if end is None or end != len(slack):
        sys.exit(f"flat_vs_views: {path} is incomplete")
    return refs, means, slack


def bank(name):
    name = re.sub(r"\[\d+\]", "[]", name.split("$")[0].split("/")[0])
    return ".".join(name.split(".")[:3])


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    views, flat = load(sys.argv[1]), load(sys.argv[2])
    for label, (refs, means, _) in (("views", views), ("flat", flat)):
        for line in refs + means:
            print(f"{label}: {line}")
    common = sorted(set(views[2]) & set(flat[2]))
    if not common:
        sys.exit("flat_vs_views: no register in both files")
    worse = collections.defaultdict(list)
    counts = collections.Counter()
    for name in common:
        counts[bank(name)] += 1
        diff = flat[2][name] - views[2][name]
        if diff < -2:
            worse[bank(name)].append(diff)
    print(f"registers compared: {len(common)}")
    for group, diffs in sorted(worse.items(), key=lambda item: min(item[1])):
        print(f"worse flat: {group}: {len(diffs)} of {counts[group]}, worst {min(diffs):.1f} ps")
    rest = [flat[2][n] - views[2][n] for n in common if bank(n) not in worse]
    print(f"others: {len(rest)}, worst {min(rest):.1f} ps")


if __name__ == "__main__":
    main()
