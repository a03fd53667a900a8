#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import sys

# Cells that bound a cone: flops, clock gates, macros and tie cells
BOUNDARY = re.compile(r"^(SDF|DFF|ICG|DHL|DLL|fakeram|TIE)")
OUTPUT_PINS = {"QN", "Q", "GCLK", "H", "L"}
INSTANCE = re.compile(r"^\s+(\S+)\s+(\\\S+|\S+)\s+\($")
CONNECTION = re.compile(r"^\s+\.(\w+)\((.*)\),?$")


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_netlist(path):
    """Instances as {name: (master, {pin: net})} from Yosys' flat write_verilog."""
    cells = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            if current is None:
                match = INSTANCE.match(line)
                if match and match.group(1) not in ("module", "input", "output", "wire"):
                    current = (match.group(1), net_name(match.group(2)), {})
                continue
            if line.strip() == ");":
                cells[current[1]] = (current[0], current[2])
                current = None
                continue
            match = CONNECTION.match(line)
            if match:
                current[2][match.group(1)] = net_name(match.group(2))
            elif line.strip():
                raise ValueError(f"{path}: unread line inside {current[1]}: {line.rstrip()}")
    return cells


def signatures(cells):
    """A structural hash of every driven net, from register outputs, ports and tie cells up.

    Two nets with one hash are driven by the same gates from the same registers, so they are equal.
    """
    driver = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if is_output(master, pin):
                driver[net] = (name, pin)
    memo = {}

    def visit(top):
        stack = [top]
        while stack:
            net = stack[-1]
            if net in memo:
                stack.pop()
                continue
            if net not in driver:
                memo[net] = "port:" + net
                stack.pop()
                continue
            name, pin = driver[net]
            master, pins = cells[name]
            if BOUNDARY.match(master):
                memo[net] = master if master.startswith("TIE") else f"reg:{name}/{pin}"
                stack.pop()
                continue
            inputs = [(p, n) for p, n in sorted(pins.items()) if not is_output(master, p)]
            missing = [n for _, n in inputs if n not in memo]
            if missing:
                stack += missing
                continue
            text = master + "|" + pin + "|" + ";".join(p + "=" + memo[n] for p, n in inputs)
            memo[net] = hashlib.md5(text.encode()).hexdigest()
            stack.pop()

    for net in driver:
        visit(net)
    return memo, driver


def is_output(master, pin):
    if master.startswith("fakeram"):
        return pin.startswith("rd_out")
    return pin in OUTPUT_PINS or pin == "Y" or pin == "CON" or pin == "SN"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", help="netlist of the frozen release")
    parser.add_argument("new", help="netlist of the patched RTL")
    parser.add_argument("out", help="patch description (JSON)")
    args = parser.parse_args()

    old = read_netlist(args.old)
    new = read_netlist(args.new)

    # DRIVERS AND LOADS OF THE NEW NETLIST
    driver = {}
    loads = {}
    for name, (master, pins) in new.items():
        for pin, net in pins.items():
            if is_output(master, pin):
                if net in driver:
                    raise ValueError(f"net {net} has two drivers")
                driver[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))

    def boundary(name):
        return BOUNDARY.match(new[name][0]) is not None

    # NEW REGISTERS
    registers_old = {n for n, (m, _) in old.items() if BOUNDARY.match(m) and not m.startswith("TIE")}
    added = sorted(n for n, (m, _) in new.items()
                   if BOUNDARY.match(m) and not m.startswith("TIE") and n not in registers_old)
    removed = sorted(n for n in registers_old if n not in new)
    if removed:
        raise ValueError(f"registers of the frozen netlist missing from the new one: {removed[:10]}")

    # CHANGED ENDPOINTS
    # Everything that a new register reaches through logic. Scan inputs are left to the stitching.
    endpoints = set()
    seen = set()
    frontier = [pins[p] for n in added for p, (pins) in [(p, new[n][1]) for p in new[n][1]]
                if is_output(new[n][0], p)]
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            master, pins = new[name]
            if boundary(name) or name not in new:
                if pin not in ("SI", "SE", "CLK"):
                    endpoints.add((name, pin))
            else:
                frontier += [n for p, n in pins.items() if is_output(master, p)]

    # CONES
    # Logic behind each changed endpoint back to register outputs, ports and tie cells, or to a net
    # that the frozen netlist already drives with the same gates.
    old_hash, old_driver = signatures(old)
    new_hash, _ = signatures(new)
    frozen_net = {}
    for net, key in old_hash.items():
        if net in old_driver and not BOUNDARY.match(old[old_driver[net][0]][0]):
            frozen_net.setdefault(key, old_driver[net])
    cuts = {}
    cone = set()
    inputs = set()
    frontier = [new[name][1][pin] for name, pin in endpoints]
    visited = set()
    while frontier:
        net = frontier.pop()
        if net in visited:
            continue
        visited.add(net)
        if net not in driver:
            inputs.add(("port", net))
            continue
        name, pin = driver[net]
        if boundary(name):
            inputs.add(("pin", f"{name}/{pin}"))
            continue
        if new_hash[net] in frozen_net:
            cuts[net] = frozen_net[new_hash[net]]
            inputs.add(("cut", net))
            continue
        cone.add(name)
        master, pins = new[name]
        frontier += [n for p, n in pins.items() if not is_output(master, p)]

    # PATCH
    internal = {net for name in cone for pin, net in new[name][1].items() if is_output(new[name][0], pin)}
    for name in added:
        master, pins = new[name]
        internal |= {net for pin, net in pins.items() if is_output(master, pin)}

    def reference(net):
        if net in internal:
            return {"new": net}
        if net in cuts:
            # The frozen flow removed Yosys' buffers, so a cut behind one moves to the buffer's input.
            name, pin = cuts[net]
            while old[name][0].startswith("BUF"):
                source = old[name][1]["A"]
                if source not in old_driver:
                    return {"port": source}
                name, pin = old_driver[source]
            if BOUNDARY.match(old[name][0]):
                return {"pin": name, "of": pin, "master": old[name][0]}
            return {"cut": name, "of": pin}
        if net not in driver:
            return {"port": net}
        name, pin = driver[net]
        return {"pin": name, "of": pin, "master": new[name][0]}

    cells = []
    for name in sorted(cone) + added:
        master, pins = new[name]
        connections = {}
        for pin, net in pins.items():
            if name in added and pin in ("SI", "CLK", "SE"):
                continue
            connections[pin] = reference(net)
        cells.append({"name": name, "master": master, "pins": connections,
                      "register": name in added, "clock_of": new[name][1].get("CLK")})

    # A new register takes its clock from a frozen register on the same gate, the nearest once placed.
    siblings = {}
    for name in added:
        clock = new[name][1]["CLK"]
        siblings[name] = sorted(other for other, pin in loads.get(clock, [])
                                if other in old and pin == "CLK" and BOUNDARY.match(new[other][0]).group(1) == "SDF")
        if not siblings[name]:
            raise ValueError(f"no frozen register shares the clock of {name}")

    rewired = [{"instance": name, "pin": pin, "net": reference(new[name][1][pin])}
               for name, pin in sorted(endpoints) if name in old]
    patch = {"cells": cells, "rewired": rewired, "clock_siblings": siblings,
             "added_registers": added}
    with open(args.out, "w") as out:
        json.dump(patch, out, indent=1)

    masters = {}
    for name in cone:
        masters[new[name][0]] = masters.get(new[name][0], 0) + 1
    print(f"ECO_CONES new registers {len(added)}, changed endpoints {len(endpoints)}, "
          f"cone cells {len(cone)}, cone inputs {len(inputs)}, of which {len(cuts)} frozen nets")
    for name, pin in sorted(endpoints):
        print(f"ECO_CONES endpoint {name}/{pin}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
