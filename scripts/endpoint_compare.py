#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# endpoint_compare.py  Endpoint slacks of a change against its base
# ----------------------------------------------------------------------------

import sys


def read(path):
    slacks = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 3 or fields[0] not in ("setup", "hold", "slew"):
                sys.exit(f"{path}:{number}: cannot read '{line.rstrip()}'")
            slacks[(fields[0], fields[2])] = float(fields[1])
    if not slacks:
        sys.exit(f"{path}: no endpoint")
    return slacks


if len(sys.argv) != 3:
    sys.exit("usage: endpoint_compare.py BASE CHANGE")
base = read(sys.argv[1])
change = read(sys.argv[2])

only_base = sorted(set(base) - set(change))
only_change = sorted(set(change) - set(base))
common = sorted(set(base) & set(change))
moved = sorted(((change[key] - base[key], key) for key in common if abs(change[key] - base[key]) >= 0.05),
               key=lambda item: item[0])

print(f"# {sys.argv[2]} against {sys.argv[1]}")
print(f"endpoints compared  {len(common)}")
print(f"only in the base    {len(only_base)}")
print(f"only in the change  {len(only_change)}")
print(f"slack moved 0.05 ps or more  {len(moved)}")
for check in ("setup", "hold"):
    keys = [key for key in common if key[0] == check]
    worst_base = min(keys, key=lambda key: base[key])
    worst_change = min(keys, key=lambda key: change[key])
    print(f"worst {check:5s} base {base[worst_base]:8.2f} ps at {worst_base[1]}")
    print(f"worst {check:5s} change {change[worst_change]:6.2f} ps at {worst_change[1]}")
keys = [key for key in common if key[0] == "slew"]
if keys:
    worst_base = max(keys, key=lambda key: base[key])
    worst_change = max(keys, key=lambda key: change[key])
    print(f"worst clock-pin slew base   {base[worst_base]:6.2f} ps at {worst_base[1]}")
    print(f"worst clock-pin slew change {change[worst_change]:6.2f} ps at {worst_change[1]}")
print()
print(f"{'check':6s} {'base':>8s} {'change':>8s} {'delta':>8s}  endpoint")
for delta, key in moved:
    print(f"{key[0]:6s} {base[key]:8.2f} {change[key]:8.2f} {delta:+8.2f}  {key[1]}")
for key in only_base:
    print(f"{key[0]:6s} {base[key]:8.2f} {'-':>8s} {'-':>8s}  {key[1]}")
for key in only_change:
    print(f"{key[0]:6s} {'-':>8s} {change[key]:8.2f} {'-':>8s}  {key[1]}")

negative = [key for key in change if key[0] != "slew" and change[key] < 0]
if negative:
    print(f"FAIL: {len(negative)} endpoints of the change have negative slack, first {negative[0][1]}")
    sys.exit(1)
