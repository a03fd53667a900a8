import os
import sys
from collections import deque

import odb


def fail(message):
    raise SystemExit(f"CLOCK UNITS FAIL: {message}")


odb_path, out_path = sys.argv[1], sys.argv[2]
if os.path.exists(out_path):
    os.remove(out_path)
if not os.path.isfile(odb_path):
    fail(f"no database {odb_path}")

database = odb.dbDatabase.create()
database = odb.read_db(database, odb_path)
if database is None or database.getChip() is None:
    fail(f"cannot read {odb_path}")
block = database.getChip().getBlock()
dbu_per_um = block.getDbUnitsPerMicron()


# CELL ROLES
# Roles come from the master and the pin a net reaches, never from instance or net names.
def role(iterm):
    master = iterm.getInst().getMaster()
    pin = iterm.getMTerm().getName()
    name = master.getName()
    if master.isBlock():
        return "bank" if pin == "clk" else None
    if name.startswith("BUF") and pin == "A" and master.findMTerm("Y") is not None:
        return "buffer"
    if name.startswith("ICG") and pin == "CLK" and master.findMTerm("GCLK") is not None:
        return "gate"
    if name.startswith("ICG"):
        return None
    if pin == "CLK" and (master.findMTerm("Q") is not None or master.findMTerm("QN") is not None):
        return "register"
    return None


def place_of(iterm):
    inst = iterm.getInst()
    if not inst.isPlaced():
        fail(f"{inst.getName()} ({inst.getMaster().getName()}) on the clock network is not placed,"
             " so the database is from before placement")
    box = iterm.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def port_place(bterm):
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not boxes:
        fail(f"port {bterm.getName()} has no pin shape")
    box = boxes[0]
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


# NETWORK WALK
# A net is gated once an ICG's GCLK lies between it and the port. Every sink must be a buffer input,
# a gate's CLK, a register's CLK or a bank's clk, so anything else stops the walk with its name.
def walk(port_name, owner):
    bterm = block.findBTerm(port_name)
    if bterm is None or bterm.getNet() is None:
        return None
    result = {"segments": [], "buffers": [], "gates": [], "registers": [0, 0], "banks": 0,
              "wire": {"trunk": 0, "below": 0}, "nets": 0}
    queue = deque([(bterm.getNet(), port_place(bterm), 0)])
    while queue:
        net, source, depth = queue.popleft()
        if net.getId() in owner:
            fail(f"net {net.getName()} is reached twice, from {owner[net.getId()]} and from {port_name}")
        owner[net.getId()] = port_name
        result["nets"] += 1
        kind = "below" if depth else "trunk"
        for other in net.getBTerms():
            if other.getName() != port_name:
                fail(f"net {net.getName()} of {port_name} reaches port {other.getName()}")
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            what = role(iterm)
            if what is None:
                fail(f"net {net.getName()} of {port_name} cannot be classified: it reaches"
                     f" {inst.getName()}/{iterm.getMTerm().getName()} ({inst.getMaster().getName()})")
            target = place_of(iterm)
            length = abs(target[0] - source[0]) + abs(target[1] - source[1])
            result["segments"].append((kind, source, target, net.getName()))
            result["wire"][kind] += length
            if what == "buffer":
                output = inst.findITerm("Y")
                result["buffers"].append((kind, target, inst.getName()))
                if output.getNet() is not None:
                    queue.append((output.getNet(), place_of(output), depth))
            elif what == "gate":
                output = inst.findITerm("GCLK")
                result["gates"].append((depth + 1, target, inst.getName()))
                if output.getNet() is not None:
                    queue.append((output.getNet(), place_of(output), depth + 1))
            elif what == "bank":
                result["banks"] += 1
            else:
                result["registers"][1 if depth else 0] += 1
    return result


owner = {}
clock = walk("clk", owner)
if clock is None:
    fail(f"{odb_path} has no clk port, or the port has no net")
if not clock["gates"]:
    fail(f"no clock gate found on clk in {odb_path}")
register_clock = walk("reg_clk", owner)

# Every net marked as a clock must belong to one of the two walks.
for net in block.getNets():
    if net.getSigType() == "CLOCK" and net.getId() not in owner and net.getITerms():
        fail(f"clock net {net.getName()} is reached from neither clk nor reg_clk")

# OUTPUT
with open(out_path, "w") as out:
    out.write(f"dbu {dbu_per_um}\n")
    points = [(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()]
    out.write("outline " + " ".join(f"{x} {y}" for x, y in points) + "\n")
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            name = inst.getName().split(".", 1)[0]
            out.write(f"bank {name} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")
    for network, label in ((clock, None), (register_clock, "reg_clk")):
        if network is None:
            continue
        for kind, (x1, y1), (x2, y2), name in network["segments"]:
            out.write(f"segment {label or kind} {x1} {y1} {x2} {y2} {name}\n")
        for kind, (x, y), name in network["buffers"]:
            out.write(f"buffer {label or kind} {x} {y} {name}\n")
        for level, (x, y), name in network["gates"]:
            out.write(f"gate {label or 'clk'} {level} {x} {y} {name}\n")

    # SUMMARY
    def mm(length):
        return length / dbu_per_um / 1000.0

    levels = {}
    for level, place, name in clock["gates"]:
        levels[level] = levels.get(level, 0) + 1
    summary = [
        ("nets", clock["nets"]),
        ("buffers_above", sum(1 for kind, place, name in clock["buffers"] if kind == "trunk")),
        *((f"gates_level{level}", levels[level]) for level in sorted(levels)),
        ("buffers_below", sum(1 for kind, place, name in clock["buffers"] if kind == "below")),
        ("registers_gated", clock["registers"][1]),
        ("registers_ungated", clock["registers"][0]),
        ("banks", clock["banks"]),
        ("wire_trunk_mm", f"{mm(clock['wire']['trunk']):.3f}"),
        ("wire_below_mm", f"{mm(clock['wire']['below']):.3f}"),
    ]
    if register_clock is not None:
        summary += [
            ("reg_clk_buffers", len(register_clock["buffers"])),
            ("reg_clk_gates", len(register_clock["gates"])),
            ("reg_clk_registers", sum(register_clock["registers"])),
            ("reg_clk_wire_mm", f"{mm(register_clock['wire']['trunk'] + register_clock['wire']['below']):.3f}"),
        ]
    for key, value in summary:
        out.write(f"summary {key} {value}\n")
        print(f"CLOCK UNITS {key} {value}")

if register_clock is None:
    print("CLOCK UNITS no reg_clk port")
print(f"CLOCK UNITS wrote {out_path}, wire lengths are driver-to-sink Manhattan stars")
