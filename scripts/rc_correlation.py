#!/usr/bin/env python3
"""Compare the endpoint slacks of two tables written by scripts/rc_correlation.tcl.

usage: rc_correlation.py REF.tsv OTHER.tsv {setup|hold} [COUNT]

REF is the estimate (global route), OTHER the extracted layout. The COUNT endpoints (100 by default) with the least
slack in OTHER, and separately in REF, are matched by name, and the difference OTHER - REF is summarised: mean,
median, the 10th and 90th percentiles, and the extremes, in ps. An endpoint missing from either table, a value that
does not parse or an empty selection is an error, never a skipped row.
"""
import statistics
import sys


def load(path):
    table = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["endpoint", "setup_ps", "hold_ps"]:
            sys.exit(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"{path}:{number}: {len(fields)} fields")
            try:
                table[fields[0]] = (float(fields[1]), float(fields[2]))
            except ValueError:
                sys.exit(f"{path}:{number}: slack does not parse: {line.strip()}")
    if not table:
        sys.exit(f"{path}: no endpoints")
    return table


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * (len(ordered) - 1) + 0.5))]


def summary(label, ref, other, column, names):
    deltas = []
    for name in names:
        if name not in ref or name not in other:
            sys.exit(f"{name}: missing from one table")
        deltas.append(other[name][column] - ref[name][column])
    if not deltas:
        sys.exit(f"{label}: no endpoint selected")
    worst_ref = min(ref[n][column] for n in names)
    worst_other = min(other[n][column] for n in names)
    print(f"{label:<34} n={len(deltas):4d}  worst {worst_ref:8.1f} -> {worst_other:8.1f}  "
          f"delta mean {statistics.mean(deltas):6.1f}  median {statistics.median(deltas):6.1f}  "
          f"p10 {percentile(deltas, 0.1):6.1f}  p90 {percentile(deltas, 0.9):6.1f}  "
          f"min {min(deltas):6.1f}  max {max(deltas):6.1f}")


def main():
    if len(sys.argv) not in (4, 5) or sys.argv[3] not in ("setup", "hold"):
        sys.exit(__doc__)
    ref, other = load(sys.argv[1]), load(sys.argv[2])
    column = 0 if sys.argv[3] == "setup" else 1
    count = int(sys.argv[4]) if len(sys.argv) == 5 else 100
    if set(ref) != set(other):
        only = sorted(set(ref) ^ set(other))
        print(f"note: {len(only)} endpoints are in one table only, e.g. {only[:3]}")
    common = set(ref) & set(other)
    by_other = sorted(common, key=lambda n: other[n][column])[:count]
    by_ref = sorted(common, key=lambda n: ref[n][column])[:count]
    summary(f"worst {count} {sys.argv[3]} by extraction", ref, other, column, by_other)
    summary(f"worst {count} {sys.argv[3]} by estimate", ref, other, column, by_ref)


if __name__ == "__main__":
    main()
