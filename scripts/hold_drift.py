#!/usr/bin/env python3
# ==============================================================================
# hold_drift.py     Hold slack change per endpoint between two stages
# ==============================================================================
import argparse
import sys


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"hold_drift: {path}:{number}: unparsed line: {line.rstrip()}")
            slacks[fields[0]] = float(fields[1])
    if not slacks:
        sys.exit(f"hold_drift: {path} holds no endpoint")
    return slacks


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


parser = argparse.ArgumentParser()
parser.add_argument("earlier")
parser.add_argument("later")
parser.add_argument("--below", type=float, default=20.0, help="endpoints under this earlier slack (ps)")
arguments = parser.parse_args()

earlier = read_slacks(arguments.earlier)
later = read_slacks(arguments.later)
common = [name for name in earlier if name in later and earlier[name] < arguments.below]
if not common:
    sys.exit("hold_drift: no endpoint in both files under the bound")

drifts = [later[name] - earlier[name] for name in common]
print(f"earlier  {arguments.earlier} ({len(earlier)} endpoints)")
print(f"later    {arguments.later} ({len(later)} endpoints)")
print(f"compared {len(common)} endpoints under {arguments.below:.1f} ps earlier")
print(f"{'':14}{'min':>8}{'p1':>8}{'p5':>8}{'median':>8}{'p95':>8}{'max':>8}")
row = [min(drifts), percentile(drifts, 0.01), percentile(drifts, 0.05), percentile(drifts, 0.5),
       percentile(drifts, 0.95), max(drifts)]
print(f"{'later-earlier':14}" + "".join(f"{value:8.2f}" for value in row))
for bound in (0.0, 3.0, 5.0, 7.0):
    count = sum(1 for name in later if later[name] < bound)
    print(f"later under {bound:4.1f} ps: {count}")
