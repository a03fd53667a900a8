import argparse
import os
import sys

import odb

UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.015
NOTCH_WIDTH = 0.40
NOTCH_HEIGHT = 0.45
ASPECT = 1.1
MACRO = "fakeram_256x64"
MACRO_HALO_UM = 2.0
PIN_CHANNEL_UM = 10.0
FLUSH_UM = 0.05
TAP_DISTANCE_UM = 25.0
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_PIN_LAYER = "M9"
CHAINS_ON_CLK = 7
SLVT_SHARE = 0.25
RESET_PORTS = {"rst_n", "reg_rst_n"}
LEFT_GROUPS = ["desc_", "reg_", "clk", "reg_clk", "rst_n", "reg_rst_n"]


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, ok, detail=""):
        status = "PASS" if ok else "FAIL"
        if not ok:
            self.failures += 1
        print(f"{status}  {name}" + (f": {detail}" if detail else ""))


def load(path):
    db = odb.dbDatabase.create()
    db = odb.read_db(db, path)
    if db is None or db.getChip() is None:
        raise SystemExit(f"cannot read {path}")
    return db


class Outline:
    """The L: its bounding box and the notch at the top right."""

    def __init__(self, block):
        self.dbu = block.getDbUnitsPerMicron()
        points = [(p.getX(), p.getY()) for p in block.getDieAreaPolygon().getPoints()]
        if points and points[0] == points[-1]:
            points = points[:-1]
        self.points = points
        die = block.getDieArea()
        self.x0, self.y0, self.x1, self.y1 = die.xMin(), die.yMin(), die.xMax(), die.yMax()
        inner = [p for p in points if self.x0 < p[0] < self.x1 and self.y0 < p[1] < self.y1]
        self.valid = len(points) == 6 and len(inner) == 1
        if self.valid:
            self.nx, self.ny = inner[0]
            self.valid = (self.x1, self.ny) in points and (self.nx, self.y1) in points
        if not self.valid:
            self.nx, self.ny = self.x1, self.y1
        self.notch = (self.nx, self.ny, self.x1, self.y1)

    def um(self, value):
        return value / self.dbu

    def area_um2(self):
        total = 0.0
        for i, (x, y) in enumerate(self.points):
            xn, yn = self.points[(i + 1) % len(self.points)]
            total += x * yn - xn * y
        return abs(total) / 2.0 / self.dbu / self.dbu

    def in_notch(self, box):
        """True if the box covers part of the notch's open interior."""
        x0, y0, x1, y1 = box
        return x1 > self.nx and x0 < self.x1 and y1 > self.ny and y0 < self.y1

    def inside(self, box):
        x0, y0, x1, y1 = box
        within = x0 >= self.x0 and y0 >= self.y0 and x1 <= self.x1 and y1 <= self.y1
        return within and not self.in_notch(box)


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlaps(a, b):
    return a[2] > b[0] and a[0] < b[2] and a[3] > b[1] and a[1] < b[3]


def grow(box, amount):
    return (box[0] - amount, box[1] - amount, box[2] + amount, box[3] + amount)


def cell_area(block, dbu):
    cells = taps = macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macros += area
        elif master.getType() == "CORE_WELLTAP":
            taps += area
        elif master.getType() != "CORE_SPACER":
            cells += area
    return cells, taps, macros


# OUTLINE AND UTILIZATION

def check_outline(report, outline):
    report.item("outline is an L with the notch at the top right", outline.valid,
                f"{len(outline.points)} vertices")
    if not outline.valid:
        return
    width = outline.um(outline.x1 - outline.x0)
    height = outline.um(outline.y1 - outline.y0)
    notch_width = outline.um(outline.x1 - outline.nx) / width
    notch_height = outline.um(outline.y1 - outline.ny) / height
    report.item("bounding box aspect near 1.1", abs(width / height - ASPECT) < 0.05,
                f"{width:.3f} x {height:.3f} um, W/H {width / height:.3f}")
    report.item("notch 0.40 W x 0.45 H", abs(notch_width - NOTCH_WIDTH) < 0.01
                and abs(notch_height - NOTCH_HEIGHT) < 0.01,
                f"{notch_width:.3f} W x {notch_height:.3f} H")


def check_utilization(report, block, outline, stage, bound):
    cells, taps, macros = cell_area(block, outline.dbu)
    utilization = (cells + taps + macros) / outline.area_um2()
    detail = (f"{100 * utilization:.1f}% = ({cells:.0f} cells + {taps:.0f} taps + {macros:.0f} macros)"
              f" / {outline.area_um2():.0f} um2 of the L")
    if bound:
        report.item(f"utilization of the L at {stage} near 54%",
                    abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE, detail)
    else:
        report.item(f"utilization of the L at {stage} (reported)", True, detail)


# NOTCH KEEP-OUT

def wire_boxes(wire, tech):
    """Rectangles of a routed wire, each with its layer name; a via gives one on each of its layers."""
    boxes = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    last = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            last = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
            x, y = point[0], point[1]
            half = layer.getWidth() // 2
            if last is not None:
                boxes.append((layer.getName(), (min(x, last[0]) - half, min(y, last[1]) - half,
                                                max(x, last[0]) + half, max(y, last[1]) + half)))
            else:
                boxes.append((layer.getName(), (x - half, y - half, x + half, y + half)))
            last = (x, y)
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
            box = via.getBBox()
            if last is not None:
                shape = (last[0] + box.xMin(), last[1] + box.yMin(), last[0] + box.xMax(), last[1] + box.yMax())
                boxes.append((via.getBottomLayer().getName(), shape))
                boxes.append((via.getTopLayer().getName(), shape))
            layer = via.getTopLayer() if layer is None or layer == via.getBottomLayer() else via.getBottomLayer()
        elif opcode == odb.dbWireDecoder.RECT:
            # The Python binding cannot return a patch's offsets, so a patch counts as a square of
            # twice the layer's width around the last point. Patches are smaller than that.
            if last is not None:
                size = layer.getWidth()
                boxes.append((layer.getName(), (last[0] - size, last[1] - size, last[0] + size, last[1] + size)))
    return boxes


def check_notch(report, block, outline, stage):
    offenders = [inst.getName() for inst in block.getInsts()
                 if inst.getPlacementStatus() != "NONE" and not outline.inside(rect(inst.getBBox()))]
    report.item(f"{stage}: every instance inside the L", not offenders,
                f"{len(offenders)} outside: {' '.join(offenders[:5])}" if offenders else "")

    rows = [row.getName() for row in block.getRows() if outline.in_notch(rect(row.getBBox()))]
    report.item(f"{stage}: no row in the notch", not rows, " ".join(rows[:5]))

    pins = [bterm.getName() for bterm in block.getBTerms() for bpin in bterm.getBPins()
            for box in bpin.getBoxes() if outline.in_notch(rect(box))]
    report.item(f"{stage}: no pin in the notch", not pins, " ".join(pins[:5]))

    supply = []
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if outline.in_notch(rect(box)):
                    supply.append(net.getName())
    report.item(f"{stage}: no power shape in the notch", not supply,
                f"{len(supply)} shapes on {' '.join(sorted(set(supply)))}" if supply else "")

    wires = []
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        for layer, box in wire_boxes(wire, block.getTech()):
            if outline.in_notch(box):
                wires.append(f"{net.getName()} on {layer}")
    report.item(f"{stage}: no wire or via in the notch", not wires, " ".join(wires[:5]))

    notch = outline.notch
    placement = any(rect(blockage.getBBox()) == notch for blockage in block.getBlockages())
    report.item(f"{stage}: placement blockage over the notch", placement)
    layers = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
              if rect(obstruction.getBBox()) == notch}
    missing = [layer for layer in SIGNAL_LAYERS + ["M8", "M9"] if layer not in layers]
    report.item(f"{stage}: routing obstructions over the notch on M1 to M9", not missing,
                "missing " + " ".join(missing) if missing else "")


# PINS

def pin_boxes(block, prefix):
    found = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() != "SIGNAL":
            continue
        if name == prefix or (prefix.endswith("_") and name.startswith(prefix)):
            found[name] = [(box.getTechLayer().getName(), rect(box))
                           for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    return found


def on_edge(box, edge, outline):
    x0, y0, x1, y1 = box
    if edge == "left":
        return x0 == outline.x0 and outline.y0 <= y0 and y1 <= outline.y1
    if edge == "bottom":
        return y0 == outline.y0 and outline.x0 <= x0 and x1 <= outline.x1
    if edge == "notch vertical":
        return x1 == outline.nx and outline.ny <= y0 and y1 <= outline.y1
    if edge == "notch horizontal":
        return y1 == outline.ny and outline.nx <= x0 and x1 <= outline.x1
    return False


def check_pins(report, block, outline):
    sides = [("ch0_", "notch vertical"), ("ch1_", "notch horizontal"), ("ch2_", "notch horizontal"),
             ("wt0_", "bottom"), ("wt1_", "bottom"), ("wt2_", "bottom"), ("scan_", "left")]
    sides += [(group, "left") for group in LEFT_GROUPS]
    extent = {}
    for prefix, edge in sides:
        pins = pin_boxes(block, prefix)
        wrong = [name for name, boxes in pins.items()
                 if not boxes or not all(on_edge(box, edge, outline) for _, box in boxes)]
        report.item(f"pins {prefix}* on the {edge} edge", pins and not wrong,
                    f"{len(pins)} pins" + (f", misplaced: {' '.join(wrong[:5])}" if wrong else ""))
        boxes = [box for entries in pins.values() for _, box in entries]
        if boxes:
            extent[prefix] = (min(b[0] for b in boxes), min(b[1] for b in boxes),
                              max(b[2] for b in boxes), max(b[3] for b in boxes))

    order = all(k in extent for k in ("wt0_", "wt1_", "wt2_")) and \
        extent["wt0_"][2] < extent["wt1_"][0] and extent["wt1_"][2] < extent["wt2_"][0]
    report.item("weight streams wt0, wt1, wt2 from left to right", order)
    above = [extent[g] for g in LEFT_GROUPS if g in extent]
    below = "scan_" in extent and above and extent["scan_"][3] < min(b[1] for b in above)
    report.item("scan pins below the other left-edge pins", bool(below))

    tech = block.getTech()
    problems = []
    taken = {}
    supply = {}
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    supply.setdefault(box.getTechLayer().getName(), []).append(rect(box))
    for bterm in block.getBTerms():
        if bterm.getSigType() != "SIGNAL":
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                name = layer.getName()
                shape = rect(box)
                if name not in SIGNAL_LAYERS:
                    problems.append(f"{bterm.getName()} on {name}")
                    continue
                if not outline.inside(shape):
                    problems.append(f"{bterm.getName()} outside the L")
                grid = block.findTrackGrid(layer)
                upright = layer.getDirection() == "VERTICAL"
                center = (shape[0] + shape[2]) // 2 if upright else (shape[1] + shape[3]) // 2
                tracks = grid.getGridX() if upright else grid.getGridY()
                if center not in tracks:
                    problems.append(f"{bterm.getName()} off the {name} tracks")
                width = (shape[2] - shape[0]) if upright else (shape[3] - shape[1])
                if width < layer.getWidth():
                    problems.append(f"{bterm.getName()} narrower than {name} allows")
                for other in taken.get(name, []):
                    if overlaps(grow(shape, layer.getSpacing()), other[1]):
                        problems.append(f"{bterm.getName()} too close to {other[0]}")
                taken.setdefault(name, []).append((bterm.getName(), shape))
                for strap in supply.get(name, []):
                    if overlaps(grow(shape, layer.getSpacing()), strap):
                        problems.append(f"{bterm.getName()} touches a supply shape on {name}")
                        break
    report.item("signal pins legal (M1 to M7, inside the L, on track, spaced, clear of supply)",
                not problems, f"{len(problems)}: {'; '.join(problems[:6])}" if problems else "")

    for net_name in ("VDD", "VSS"):
        bterm = block.findBTerm(net_name)
        layers = set()
        if bterm is not None:
            layers = {box.getTechLayer().getName() for bpin in bterm.getBPins() for box in bpin.getBoxes()}
        report.item(f"supply pins of {net_name} on {SUPPLY_PIN_LAYER}", layers == {SUPPLY_PIN_LAYER},
                    " ".join(sorted(layers)))


# MACROS

def pin_edge(inst):
    """Side of the macro's box that its signal pins lie on."""
    box = rect(inst.getBBox())
    sides = set()
    for iterm in inst.getITerms():
        if iterm.getSigType() != "SIGNAL":
            continue
        pin = rect(iterm.getBBox())
        if pin[0] == box[0]:
            sides.add("west")
        elif pin[2] == box[2]:
            sides.add("east")
        elif pin[1] == box[1]:
            sides.add("south")
        elif pin[3] == box[3]:
            sides.add("north")
        else:
            sides.add("inside")
    return sides


def check_macros(report, block, outline):
    dbu = outline.dbu
    macros = [inst for inst in block.getInsts() if inst.getMaster().getName() == MACRO]
    banks = {}
    for inst in macros:
        name = inst.getName()
        for kind in ("chbank", "wtbank"):
            index = name.find(kind)
            if index >= 0 and name[index + len(kind)].isdigit():
                banks[kind[:2] + name[index + len(kind)]] = inst
    report.item("six banks found by master and name", len(macros) == 6 and len(banks) == 6,
                " ".join(f"{k}={v.getName()}" for k, v in sorted(banks.items())))
    flush = round(FLUSH_UM * dbu)
    expected = {"ch0": ("west", [("top", outline.y1), ("right", outline.nx)]),
                "ch1": ("west", [("top", outline.ny)]),
                "ch2": ("west", [("top", outline.ny), ("right", outline.x1)]),
                "wt0": ("west", [("bottom", outline.y0)]),
                "wt1": ("west", [("bottom", outline.y0)]),
                "wt2": ("west", [("bottom", outline.y0), ("right", outline.x1)])}
    boxes = {key: rect(inst.getBBox()) for key, inst in banks.items()}
    for key, (facing, edges) in expected.items():
        if key not in banks:
            continue
        inst = banks[key]
        box = boxes[key]
        edge = pin_edge(inst)
        report.item(f"{key} {inst.getName()} ({inst.getOrient()}) pins face {facing}", edge == {facing},
                    " ".join(sorted(edge)))
        gaps = []
        for side, line in edges:
            value = {"top": box[3], "right": box[2], "bottom": box[1], "left": box[0]}[side]
            if abs(value - line) > flush:
                gaps.append(f"{side} {outline.um(abs(value - line)):.3f} um off")
        report.item(f"{key} flush with the outline", not gaps, ", ".join(gaps))
        status = inst.getPlacementStatus()
        report.item(f"{key} fixed and inside the L", status in ("FIRM", "LOCKED") and outline.inside(box),
                    status)

        channel = round(PIN_CHANNEL_UM * dbu)
        front = {"south": (box[0], box[1] - channel, box[2], box[1]),
                 "north": (box[0], box[3], box[2], box[3] + channel),
                 "west": (box[0] - channel, box[1], box[0], box[3]),
                 "east": (box[2], box[1], box[2] + channel, box[3])}[facing]
        blocked = not outline.inside(front) or any(overlaps(front, other)
                                                   for k, other in boxes.items() if k != key)
        report.item(f"{key} has {PIN_CHANNEL_UM:.0f} um free in front of its pins", not blocked)

    halo = round(MACRO_HALO_UM * dbu) - 1
    intruders = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or inst.getPlacementStatus() == "NONE":
            continue
        box = rect(inst.getBBox())
        for key, macro_box in boxes.items():
            if overlaps(box, grow(macro_box, halo)):
                intruders.append(f"{inst.getName()} at {key}")
    report.item(f"no cell within the {MACRO_HALO_UM:.0f} um halo of a bank", not intruders,
                " ".join(intruders[:5]))
    overlap = [f"{a}/{b}" for a in boxes for b in boxes if a < b and overlaps(boxes[a], boxes[b])]
    report.item("banks do not overlap", not overlap, " ".join(overlap))


def check_taps(report, block, outline):
    """Every row has taps, and no cell lies farther than the tap distance from one in its row."""
    dbu = outline.dbu
    rows = {}
    for row in block.getRows():
        box = rect(row.getBBox())
        rows[(box[1], box[0])] = {"box": box, "taps": [], "cells": []}
    by_y = {}
    for key in rows:
        by_y.setdefault(key[0], []).append(key)
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or inst.getPlacementStatus() == "NONE":
            continue
        box = rect(inst.getBBox())
        center = (box[0] + box[2]) / 2
        for key in by_y.get(box[1], []):
            row = rows[key]
            if row["box"][0] <= center <= row["box"][2]:
                row["taps" if master.getType() == "CORE_WELLTAP" else "cells"].append(center)
                break
    empty = [key for key, row in rows.items() if not row["taps"]]
    far = 0
    limit = TAP_DISTANCE_UM * dbu
    for row in rows.values():
        taps = sorted(row["taps"])
        for center in row["cells"]:
            if not taps or min(abs(center - tap) for tap in taps) > limit:
                far += 1
    report.item("every row has a tap", not empty, f"{len(empty)} of {len(rows)} rows without")
    report.item(f"every cell within {TAP_DISTANCE_UM:.0f} um of a tap in its row", far == 0,
                f"{far} cells farther" if far else "")


# ROUTING LAYERS

def check_layers(report, block):
    high = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is not None:
            for layer, _ in wire_boxes(wire, block.getTech()):
                if layer in ("M8", "M9"):
                    high.append(net.getName())
                    break
    report.item("no signal wire on M8 or M9", not high, " ".join(high[:5]))
    supply_layers = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    supply_layers.add(box.getTechLayer().getName())
    report.item("supply grid on M1, M2, M5 to M9", {"M1", "M2", "M5", "M6", "M8", "M9"} <= supply_layers,
                " ".join(sorted(supply_layers)))


def check_threshold_mix(report, block):
    counts = {"R": 0, "L": 0, "SL": 0}
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if inst.getMaster().isBlock() or inst.getMaster().getType() == "CORE_WELLTAP":
            continue
        flavour = name.rsplit("_", 1)[-1]
        if flavour in counts:
            counts[flavour] += 1
    total = max(1, sum(counts.values()))
    report.item(f"SLVT on at most {100 * SLVT_SHARE:.0f}% of cells", counts["SL"] <= SLVT_SHARE * total,
                ", ".join(f"{flavour}VT {100.0 * count / total:.1f}%" for flavour, count in counts.items()))


def check_settings(report):
    """The flow's own routing layer settings stay within M1 to M7."""
    flow = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "flow")
    found = []
    for name in sorted(os.listdir(flow)):
        if not name.endswith(".tcl"):
            continue
        with open(os.path.join(flow, name)) as script:
            for line in script:
                words = line.split()
                if words[:1] == ["set_routing_layers"]:
                    for flag, value in zip(words[1::2], words[2::2]):
                        found.append((name, flag, value))
    wrong = [f"{name} {flag} {value}" for name, flag, value in found
             if value.split("-")[-1] not in SIGNAL_LAYERS]
    report.item("flow routing layers within M1 to M7", found and not wrong,
                "; ".join(f"{name} {flag} {value}" for name, flag, value in found))


# SCAN

def is_flop(inst):
    return inst.getMaster().findMTerm("SI") is not None


def pass_through(inst):
    """The single input of a buffer or inverter, else None."""
    inputs = []
    outputs = 0
    for iterm in inst.getITerms():
        if iterm.getSigType() != "SIGNAL":
            continue
        if iterm.isInputSignal():
            inputs.append(iterm)
        elif iterm.isOutputSignal():
            outputs += 1
    return inputs[0] if len(inputs) == 1 and outputs == 1 else None


def output_of(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


DRIVERS = {}


def driver(net):
    key = net.getId()
    if key not in DRIVERS:
        DRIVERS[key] = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
    return DRIVERS[key]


def source(net):
    """What drives a net behind buffers, inverters and clock gates: ('port', name), ('flop', inst) or None."""
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return ("port", bterm.getName())
        iterm = driver(net)
        if iterm is None:
            return None
        inst = iterm.getInst()
        if is_flop(inst):
            return ("flop", inst)
        if inst.getMaster().getName().startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
            continue
        single = pass_through(inst)
        if single is None:
            return None
        net = single.getNet()
    return None


def scan_loads(net):
    """SI pins and output ports reached from a net through buffers only."""
    found = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                found.append(("port", bterm.getName()))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if is_flop(inst) and iterm.getMTerm().getName() == "SI":
                found.append(("flop", inst))
            elif inst.getMaster().getName().startswith(("BUF", "HB")) and pass_through(inst) is not None:
                pending.append(output_of(inst).getNet())
    return found


def check_scan(report, block):
    flops = [inst for inst in block.getInsts() if is_flop(inst)]
    clock = {}
    for inst in flops:
        found = source(inst.findITerm("CLK").getNet())
        clock[inst.getId()] = found[1] if found and found[0] == "port" else None
    unclocked = [inst.getName() for inst in flops if clock[inst.getId()] is None]
    report.item("every scan flop clocked from a clock port", not unclocked, " ".join(unclocked[:5]))

    enable = [inst.getName() for inst in block.getInsts()
              if (is_flop(inst) or inst.getMaster().getName().startswith("ICG"))
              and source(inst.findITerm("SE").getNet()) != ("port", "scan_en")]
    report.item("scan flops and clock gates take SE from scan_en", not enable, " ".join(enable[:5]))

    first_stages = set()
    for inst in flops:
        found = source(inst.findITerm("D").getNet())
        if found is None:
            continue
        if (found[0] == "port" and found[1] in RESET_PORTS) or \
                (found[0] == "flop" and clock.get(found[1].getId()) != clock[inst.getId()]):
            first_stages.add(inst.getId())

    chains = []
    member = {}
    problems = []
    index = 0
    while block.findBTerm(f"scan_in[{index}]") is not None:
        port = block.findBTerm(f"scan_in[{index}]")
        chain = []
        loads = scan_loads(port.getNet())
        end = None
        while True:
            flops_found = [item[1] for item in loads if item[0] == "flop"]
            ports_found = [item[1] for item in loads if item[0] == "port"]
            if len(flops_found) + len(ports_found) != 1:
                problems.append(f"chain {index} forks or breaks after {len(chain)} flops")
                break
            if ports_found:
                end = ports_found[0]
                break
            inst = flops_found[0]
            if inst.getId() in member:
                problems.append(f"chain {index} reuses {inst.getName()}")
                break
            member[inst.getId()] = index
            chain.append(inst)
            loads = scan_loads(inst.findITerm("QN").getNet())
        if end is not None and end != f"scan_out[{index}]":
            problems.append(f"chain {index} ends on {end}")
        chains.append(chain)
        index += 1

    report.item("eight scan chains", len(chains) == CHAINS_ON_CLK + 1, f"{len(chains)} chains")
    report.item("every chain runs from scan_in[i] to scan_out[i]", not problems, "; ".join(problems[:5]))
    lengths = [len(chain) for chain in chains]
    report.item("chain lengths", all(lengths), " ".join(str(length) for length in lengths))
    missing = [inst.getName() for inst in flops if inst.getId() not in member]
    report.item("every scan flop on a chain", not missing, f"{len(missing)} off: {' '.join(missing[:5])}")

    domains = []
    for number, chain in enumerate(chains):
        clocks = {clock[inst.getId()] for inst in chain}
        domains.append(clocks)
        want = "reg_clk" if number == CHAINS_ON_CLK else "clk"
        report.item(f"chain {number} on {want} only", clocks == {want}, " ".join(sorted(map(str, clocks))))
    on_clk = lengths[:CHAINS_ON_CLK]
    if on_clk and min(on_clk) > 0:
        report.item("clk chains balanced within 2%", max(on_clk) <= 1.02 * min(on_clk) + 1,
                    f"{min(on_clk)} to {max(on_clk)}")
    ending = [f"chain {n} on {chain[-1].getName()}" for n, chain in enumerate(chains)
              if chain and chain[-1].getId() in first_stages]
    report.item("no chain ends on a synchronizer's first stage", not ending,
                f"{len(first_stages)} first stages; " + " ".join(ending))


# DAMAGE

def damage(db, outline):
    """Spoil a copy: a cell into the notch, an M7 and M8 signal wire across it, a pin off its edge, a bank turned."""
    block = db.getChip().getBlock()
    victim = next(inst for inst in block.getInsts()
                  if not inst.getMaster().isBlock() and inst.getMaster().getType() != "CORE_WELLTAP")
    victim.setLocation(outline.nx + 2000, outline.ny + 2000)
    net = next(n for n in block.getNets() if n.getSigType() == "SIGNAL" and n.getWire() is None)
    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(block.getTech().findLayer("M7"), "ROUTED")
    encoder.addPoint(outline.nx - 5008, outline.ny + 3000)
    encoder.addTechVia(block.getTech().findVia("VIA78"))
    encoder.addPoint(outline.nx + 5000, outline.ny + 3000)
    encoder.end()
    pin = block.findBTerm("wt1_valid") or next(b for b in block.getBTerms() if b.getName().startswith("wt"))
    for bpin in pin.getBPins():
        for box in bpin.getBoxes():
            odb.dbBox.destroy(box)
        odb.dbBox.create(bpin, block.getTech().findLayer("M4"), 0, 50000, 200, 50024)
    bank = next(inst for inst in block.getInsts() if "wtbank0" in inst.getName())
    bank.setPlacementStatus("PLACED")
    bank.setOrient("R90")
    bank.setPlacementStatus("FIRM")
    return db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--damage", metavar="COPY", help="write a spoiled copy of the placed database here and check it")
    args, _ = parser.parse_known_args()

    report = Report()
    floorplan = load(args.floorplan).getChip().getBlock()
    placed_db = load(args.placed)
    outline = Outline(placed_db.getChip().getBlock())
    if args.damage:
        damage(placed_db, outline)
        odb.write_db(placed_db, args.damage)
        placed_db = load(args.damage)
        print(f"checking the spoiled copy {args.damage}")
    placed = placed_db.getChip().getBlock()

    check_outline(report, Outline(floorplan))
    check_utilization(report, floorplan, Outline(floorplan), "floorplan", True)
    check_utilization(report, placed, outline, "placement", False)
    check_notch(report, floorplan, Outline(floorplan), "floorplan")
    check_notch(report, placed, outline, "placed")
    check_pins(report, placed, outline)
    check_macros(report, placed, outline)
    check_taps(report, placed, outline)
    check_layers(report, placed)
    check_settings(report)
    check_threshold_mix(report, placed)
    check_scan(report, placed)

    print(f"{report.failures} of the items above failed" if report.failures else "every item passed")
    sys.stdout.flush()
    os._exit(1 if report.failures else 0)


main()
