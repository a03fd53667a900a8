"""Share of flops behind a clock gate in a flat netlist, against the 92% floor."""
import argparse
import re
import sys
from collections import Counter

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--min-percent", type=float, default=92.0)
parser.add_argument("--list", type=int, default=40, help="ungated flops to print")
args = parser.parse_args()

text = open(args.netlist).read()
instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
pin = re.compile(r"\.(\w+)\(\s*(\\\S+|[\w\[\]']+)\s*\)")

# CELLS BY KIND
flops, gates = {}, {}
for master, name, body in instance.findall(text):
    pins = dict(pin.findall(body))
    if re.match(r"(SDF|DFF|ASYNC_DFF)", master):
        if "CLK" not in pins:
            sys.exit(f"gating: flop {name} has no CLK connection")
        flops[name] = pins["CLK"]
    elif master.startswith("ICG"):
        if "GCLK" not in pins or "CLK" not in pins:
            sys.exit(f"gating: clock gate {name} lacks CLK or GCLK")
        gates[pins["GCLK"]] = pins["CLK"]

if not flops:
    sys.exit("gating: no flop found in the netlist")

# GATED FLOPS
# Before the clock tree a gated flop's clock net is a gate's output, one or more levels down.
ungated = sorted(name for name, net in flops.items() if net not in gates)
share = 100.0 * (len(flops) - len(ungated)) / len(flops)
levels = Counter()
for net in flops.values():
    depth = 0
    while net in gates:
        depth += 1
        net = gates[net]
    levels[depth] += 1

print(f"flops {len(flops)}, clock gates {len(gates)}, behind a gate {len(flops) - len(ungated)} ({share:.2f}%)")
print("gate levels above each flop: " + ", ".join(f"{depth}: {count}" for depth, count in sorted(levels.items())))
print(f"ungated flops ({len(ungated)}):")
for name in ungated[:args.list]:
    print(f"  {name}")
if len(ungated) > args.list:
    print(f"  ... {len(ungated) - args.list} more")
if share < args.min_percent:
    print(f"FAIL gating share {share:.2f}% is below {args.min_percent}%")
    sys.exit(1)
print(f"PASS gating share {share:.2f}% (floor {args.min_percent}%)")
