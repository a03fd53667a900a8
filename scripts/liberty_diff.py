import collections
import re
import sys


def read_arcs(path):
    arcs = {}
    groups = []
    related = kind = None
    for line in open(path):
        text = line.strip()
        opening = re.match(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', text)
        if opening:
            groups.append(opening.groups())
            if opening.group(1) == "timing":
                related = kind = None
            continue
        if text.startswith("}"):
            if groups:
                groups.pop()
            continue
        match = re.match(r'related_pin\s*:\s*"?([^";]+)"?', text)
        if match:
            related = match.group(1)
        match = re.match(r'timing_type\s*:\s*"?([^";]+)"?', text)
        if match:
            kind = match.group(1)
        match = re.match(r"values\s*\((.*)", text)
        if match and groups:
            pins = [name for group, name in groups if group in ("pin", "bus")]
            values = [float(value) for value in re.findall(r"-?\d+\.\d+(?:e-?\d+)?", match.group(1))]
            key = (pins[-1] if pins else "", related, kind, groups[-1][0])
            arcs.setdefault(key, []).append(values)
    return arcs


before, after = read_arcs(sys.argv[1]), read_arcs(sys.argv[2])
if not before or set(before) != set(after):
    raise SystemExit(f"LIBERTY DIFF FAIL: {len(before)} and {len(after)} arcs, not the same set")
ranges = collections.defaultdict(lambda: [float("inf"), float("-inf")])
for key, tables in before.items():
    if len(tables) != len(after[key]):
        raise SystemExit(f"LIBERTY DIFF FAIL: {key} has {len(tables)} and {len(after[key])} tables")
    for old, new in zip(tables, after[key]):
        if len(old) != len(new):
            raise SystemExit(f"LIBERTY DIFF FAIL: {key} tables of {len(old)} and {len(new)} values")
        group = (re.sub(r"\[\d+\]", "[*]", key[0]), key[2], key[3])
        for old_value, new_value in zip(old, new):
            ranges[group][0] = min(ranges[group][0], new_value - old_value)
            ranges[group][1] = max(ranges[group][1], new_value - old_value)

print(f"LIBERTY DIFF {sys.argv[1]} to {sys.argv[2]}, {len(before)} arcs, changes in ps (scripts/liberty_diff.py)")
for (port, kind, table), (low, high) in sorted(ranges.items(), key=lambda item: -max(abs(item[1][0]), abs(item[1][1]))):
    print(f"{port:16s} {kind:18s} {table:18s} {low:+7.1f} {high:+7.1f}")
