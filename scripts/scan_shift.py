#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gatesim  # noqa: E402

CHAINS = 8


def fail(message):
    print(f"FAIL scan shift: {message}")
    return 1


# CHAIN LIST

def read_chain_list(path):
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            header = re.fullmatch(r"chain (\d+) (\S+) (\d+)", line.strip())
            if header:
                current = int(header.group(1))
                if current in chains:
                    raise gatesim.GatesimError(f"{path}:{number}: chain {current} listed twice")
                chains[current] = {"clock": header.group(2), "length": int(header.group(3)), "flops": []}
            elif current is None:
                raise gatesim.GatesimError(f"{path}:{number}: flop before the first chain line")
            else:
                chains[current]["flops"].append(line.strip().replace("\\", ""))
    if sorted(chains) != list(range(CHAINS)):
        raise gatesim.GatesimError(f"{path} lists chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    for index, chain in chains.items():
        if len(chain["flops"]) != chain["length"]:
            raise gatesim.GatesimError(
                f"chain {index} header says {chain['length']} flops, the list holds {len(chain['flops'])}")
    return chains


# NETLIST WALK

def cell_pins(models):
    """Input and output pins of each modelled cell, and which cells are buffers or inverters."""
    pins, passing = {}, {}
    text = open(models).read()
    for name, body in re.findall(r"^module (\w+)\b.*?;\n(.*?)^endmodule", text, re.S | re.M):
        inputs = re.findall(r"^\s*input (\w+);", body, re.M)
        outputs = re.findall(r"^\s*output (\w+);", body, re.M)
        pins[name] = (set(inputs), set(outputs))
        if len(inputs) == 1 and len(outputs) == 1:
            assign = re.search(rf"assign {outputs[0]} = (~?){inputs[0]};", body)
            if assign:
                passing[name] = (inputs[0], outputs[0], assign.group(1) == "~")
    pins["fakeram_256x64"] = ({"addr_in", "we_in", "wd_in", "clk", "ce_in"}, {"rd_out"})
    return pins, passing


def net_name(text):
    return text.strip().lstrip("\\").strip()


def read_netlist(netlist, pins):
    """Input loads of each net, the master of each instance and the net on each output pin."""
    loads, masters, outputs = {}, {}, {}
    connection = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()]*?)\s*\)")
    for master, instance, body in gatesim.INSTANCE.findall(open(netlist).read()):
        if master in gatesim.KEYWORDS:
            continue
        if master not in pins:
            raise gatesim.GatesimError(f"no pin directions for cell {master}")
        instance = net_name(instance)
        masters[instance] = master
        inputs, output_pins = pins[master]
        for pin, net in connection.findall(body):
            if not net.strip() or net.startswith("{"):
                continue
            if pin in inputs:
                loads.setdefault(net_name(net), []).append((instance, pin))
            elif pin in output_pins:
                outputs[(instance, pin)] = net_name(net)
    return loads, masters, outputs


def walk_chain(index, loads, masters, passing, outputs_of):
    """Flops from scan_in[index] to scan_out[index], through buffers and inverters, with the inversions."""
    flops, inversions = [], 0
    net = f"scan_in[{index}]"
    end = f"scan_out[{index}]"
    seen = set()
    while True:
        endpoints = []
        frontier = [(net, 0)]
        visited = set()
        while frontier:
            current, parity = frontier.pop()
            if current in visited:
                continue
            visited.add(current)
            if current == end:
                endpoints.append(("port", end, parity))
            for instance, pin in loads.get(current, []):
                master = masters[instance]
                if pin == "SI":
                    endpoints.append(("flop", instance, parity))
                elif master in passing and pin == passing[master][0]:
                    output_net = outputs_of.get((instance, passing[master][1]))
                    if output_net:
                        frontier.append((output_net, parity ^ passing[master][2]))
        if len(endpoints) != 1:
            where = flops[-1] if flops else f"scan_in[{index}]"
            found = ", ".join(name for _, name, _ in endpoints) or "nothing"
            raise gatesim.GatesimError(f"chain {index} after {where} reaches {found}")
        kind, name, parity = endpoints[0]
        inversions += parity
        if kind == "port":
            return flops, inversions
        if name in seen:
            raise gatesim.GatesimError(f"chain {index} loops at {name}")
        seen.add(name)
        flops.append(name)
        inversions += 1
        net = outputs_of.get((name, "QN"))
        if net is None:
            raise gatesim.GatesimError(f"chain {index}: {name} has no QN net")


# PATTERNS
# Each chain gets its own walking one and walking zero, an alternating run and random bits, so
# that a chain fed from another chain's input or a stage too many or too few shows.

def chain_pattern(index, total):
    walk = 8 + 2 * index
    bits = [0] * 24
    bits[walk] = 1
    bits += [1] * 24
    bits[24 + walk] = 0
    bits += [(position + index) & 1 for position in range(32)]
    generator = random.Random(index + 1)
    bits += [generator.getrandbits(1) for _ in range(total - len(bits))]
    return bits


def inferred_delay(sent, seen, limit):
    """Shift count and polarity that explain a chain's output, or None."""
    for delay in range(1, limit + 1):
        for polarity in (0, 1):
            if all(seen[shift] == sent[shift - delay + 1] ^ polarity for shift in range(delay - 1, len(seen))):
                return delay, polarity
    return None


def main():
    parser = argparse.ArgumentParser(description="Flushes patterns through every scan chain of a database's netlist.")
    parser.add_argument("odb")
    parser.add_argument("--chains", help="chain list, <database>_chains.txt beside the database by default")
    parser.add_argument("--work", help="scratch folder, build/gatesim/<database> by default")
    parser.add_argument("--threads", type=int, default=4, help="build jobs, at most 4")
    arguments = parser.parse_args()

    odb = os.path.abspath(arguments.odb)
    name = os.path.splitext(os.path.basename(odb))[0]
    chains_path = arguments.chains or os.path.join(os.path.dirname(odb), f"{name}_chains.txt")
    work = os.path.abspath(arguments.work or os.path.join(gatesim.ROOT, "build", "gatesim", name))
    threads = max(1, min(arguments.threads, 4))

    try:
        if not os.path.isfile(chains_path):
            return fail(f"no chain list at {chains_path}")
        chains = read_chain_list(chains_path)
        print(f"SCAN chains from {chains_path}: " +
              ", ".join(f"{index} {chain['clock']} {chain['length']}" for index, chain in sorted(chains.items())))
        netlist, models = gatesim.prepare(odb, work)

        # STRUCTURE
        pins, passing = cell_pins(models)
        loads, masters, outputs_of = read_netlist(netlist, pins)
        problems = []
        polarity = {}
        for index, chain in sorted(chains.items()):
            flops, inversions = walk_chain(index, loads, masters, passing, outputs_of)
            inverters = inversions - len(flops)
            polarity[index] = (chain["length"] + inverters) & 1
            if len(flops) != chain["length"]:
                problems.append(f"chain {index} holds {len(flops)} flops in the netlist, the list says {chain['length']}")
            mismatch = next((position for position, (netlist_flop, listed) in
                             enumerate(zip(flops, chain["flops"])) if netlist_flop != listed), None)
            if mismatch is not None:
                problems.append(f"chain {index} stage {mismatch}: netlist has {flops[mismatch]}, "
                                f"the list has {chain['flops'][mismatch]}")
            print(f"SCAN chain {index} in the netlist: {len(flops)} flops, {inverters} inverting buffer paths")

        # SIMULATION
        sources = [models, os.path.join(gatesim.ROOT, "tb", "fakeram_256x64.v"), netlist,
                   os.path.join(gatesim.ROOT, "tb", "scan_shift_tb.sv")]
        binary, result = gatesim.verilate(work, "scan_shift_tb", sources, threads, label="scan")
        print(gatesim.describe_build("scan build", result))
    except gatesim.GatesimError as error:
        return fail(str(error))

    longest = max(chain["length"] for chain in chains.values())
    total = longest + 130
    patterns = {index: chain_pattern(index, total) for index in range(CHAINS)}
    stimulus = os.path.join(work, "scan_stimulus.hex")
    response = os.path.join(work, "scan_response.hex")
    with open(stimulus, "w") as handle:
        for shift in range(total):
            handle.write(f"{sum(patterns[index][shift] << index for index in range(CHAINS)):02x}\n")
    if os.path.exists(response):
        os.remove(response)
    log = os.path.join(work, "scan_run.log")
    start = time.monotonic()
    with open(log, "w") as handle:
        code = subprocess.call([binary, f"+stimulus={stimulus}", f"+response={response}", f"+shifts={total}"],
                               stdout=handle, stderr=subprocess.STDOUT)
    seconds = time.monotonic() - start
    text = open(log).read()
    counts = re.search(r"SCAN shifts (\d+) clk_edges (\d+) reg_clk_edges (\d+)", text)
    if code != 0 or counts is None or not os.path.exists(response):
        return fail(f"simulation did not finish, see {log}")
    if not all(int(value) == total for value in counts.groups()):
        problems.append(f"bench counts {counts.group(0)}, expected {total} of each")
    words = [int(line, 16) for line in open(response).read().split()]
    if len(words) != total:
        return fail(f"{len(words)} responses for {total} shifts")
    print(f"SCAN simulation: {total} shifts on clk and reg_clk in {seconds:.1f} s")

    # COMPARISON
    for index, chain in sorted(chains.items()):
        length = chain["length"]
        sent = patterns[index]
        seen = [(word >> index) & 1 for word in words]
        expected = {shift: sent[shift - length + 1] ^ polarity[index] for shift in range(length - 1, total)}
        wrong = [shift for shift, bit in expected.items() if seen[shift] != bit]
        checked = len(expected)
        if wrong:
            found = inferred_delay(sent, seen, total)
            explained = (f"output fits {found[0]} stages {'inverted' if found[1] else 'true'}" if found
                         else "output fits no chain length")
            problems.append(f"chain {index}: {len(wrong)} of {checked} bits wrong, first at shift {wrong[0]}, {explained}")
        else:
            print(f"SCAN chain {index} on {chain['clock']}: {length} stages, {checked} bits out match")

    for problem in problems:
        print(f"SCAN {problem}")
    if problems:
        count = f"{len(problems)} problem{'s' if len(problems) > 1 else ''}"
        return fail(f"{count} on {name} with {os.path.basename(chains_path)}")
    lengths = "+".join(str(chains[index]["length"]) for index in range(CHAINS))
    print(f"PASS scan shift {name}: 8 chains ({lengths} flops) flushed bit for bit, netlist order equals the list")
    return 0


if __name__ == "__main__":
    sys.exit(main())
