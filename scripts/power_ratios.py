#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RUNS = [("full", "workload"), ("quarter", "quarter"), ("idle", "idle")]
LIMITS = {"idle": 15.0, "quarter": 40.0}
CELL_GROUPS = ("Sequential", "Combinational", "Clock", "Pad")
GROUPS = CELL_GROUPS + ("Macro",)
SRAM_PINS = ("clk", "ce_in", "we_in")
SRAM_NOTE = "estimate (typical-only SRAM view)"

REGENERATE = """\
The activity is regenerated with `make check-power`. It runs scripts/gatesim.py on the netlist of
the final database for +test=workload, +test=quarter and +test=idle, each dumped over the window
that its run prints, whenever the database, the testbench or gatesim.py has changed, and then
this script on the new dumps."""


class PowerError(Exception):
    pass


# WINDOWS

def read_windows(paths):
    """Marker times in ns and bench seeds by test, from bench logs or the files that gatesim writes beside a dump."""
    markers = {}
    seeds = {}
    for path in paths:
        if not os.path.isfile(path):
            raise PowerError(f"no window file {path}")
        for line in open(path, errors="replace"):
            match = re.match(r"\s*(?:FIGURE\s+)?(\w+_(?:start|end)_ns)\s+(-?[\d.]+)\s*$", line)
            if match:
                markers[match.group(1)] = float(match.group(2))
            match = re.match(r"\s*test (\w+), seed (-?\d+)", line)
            if match:
                seeds[match.group(1)] = int(match.group(2))
    return markers, seeds


def window_of(run, test, vcd, extra):
    paths = extra or [vcd + ".window"]
    markers, seeds = read_windows(paths)
    missing = [f"FIGURE {test}_{side}_ns" for side in ("start", "end") if f"{test}_{side}_ns" not in markers]
    if missing:
        raise PowerError(f"{run}: {' and '.join(missing)} not found in {', '.join(paths)}; "
                         f"the testbench must print it in +test={test}")
    if test not in seeds:
        raise PowerError(f"{run}: no line 'test {test}, seed N' in {', '.join(paths)}; gatesim.py copies it "
                         f"from the bench log beside the dump, so the dump predates that and must be made again")
    start, end = markers[f"{test}_start_ns"], markers[f"{test}_end_ns"]
    if end <= start:
        raise PowerError(f"{run}: window {start} to {end} ns is empty")
    return start, end, seeds[test]


# NETLIST
# The dump holds nets, while read_vcd annotates pins. Each net of the dump is therefore declared again
# under the names of the instance pins on it, with the same identifier. The flop outputs, clock gate
# outputs and SRAM pins are listed as well, for the activity tables.

NETLIST = """source $root/flow/platform.tcl
read_db $odb

set out [open $net_file w]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set pins {}
  foreach term [$net getITerms] {
    lappend pins [[$term getInst] getName]/[[$term getMTerm] getName]
  }
  puts $out "[$net getName] [join $pins]"
}
close $out

set out [open $cell_file w]
foreach sram [get_cells -filter "is_memory == 1" *] {
  foreach name {clk ce_in we_in} {
    puts $out "sram [get_full_name $sram]/$name"
  }
}
foreach gate [get_cells -filter "is_clock_gate == 1" *] {
  foreach pin [get_pins -of_objects $gate -filter "direction == output"] {
    puts $out "gate [get_full_name $pin]"
  }
}
foreach pin [all_registers -edge_triggered -output_pins] {
  puts $out "flop [get_full_name $pin]"
}
close $out
"""


def tcl_settings(values):
    return "".join(f"set {name} {{{value}}}\n" for name, value in values.items())


def read_netlist(arguments, work):
    net_file = os.path.join(work, "net_pins.txt")
    cell_file = os.path.join(work, "cell_pins.txt")
    script = os.path.join(work, "netlist.tcl")
    with open(script, "w") as handle:
        handle.write(tcl_settings({"root": ROOT, "odb": os.path.abspath(arguments.odb),
                                   "net_file": net_file, "cell_file": cell_file}))
        handle.write(NETLIST)
    log = os.path.join(work, "netlist.log")
    for stale in (net_file, cell_file):
        if os.path.exists(stale):
            os.remove(stale)
    with open(log, "w") as handle:
        code = subprocess.call(["openroad", "-exit", "-no_init", "-threads", str(arguments.threads), script],
                               stdout=handle, stderr=subprocess.STDOUT)
    if code != 0 or not os.path.isfile(net_file) or not os.path.isfile(cell_file):
        raise PowerError(f"openroad could not list the nets and cells of {arguments.odb}, see {log}")

    pins = {}
    net_of = {}
    for line in open(net_file):
        names = line.replace("\\", "").split()
        if names:
            pins[names[0]] = names[1:]
            for pin in names[1:]:
                net_of[pin] = names[0]

    cells = {"sram": [], "gate": [], "flop": []}
    for line in open(cell_file):
        kind, pin = line.replace("\\", "").split()
        cells[kind].append(pin)

    # The SRAM macros count as registers too, so their outputs leave the flop list. A flop with
    # both outputs is counted once, by a connected one.
    macros = {pin.rsplit("/", 1)[0] for pin in cells["sram"]}
    flops = {}
    for pin in cells["flop"]:
        instance = pin.rsplit("/", 1)[0]
        if instance not in macros and (instance not in flops or flops[instance] not in net_of):
            flops[instance] = pin
    cells["flop"] = list(flops.values())
    if not cells["sram"] or not cells["flop"]:
        raise PowerError(f"{arguments.odb} shows {len(macros)} SRAMs and {len(cells['flop'])} flop outputs, see {log}")
    return pins, net_of, cells


# VCD CROPPING
# read_vcd averages over the whole file, so each dump is cut to its window. The values at the window
# start are written as the first time step, which read_vcd counts as no transition. Transitions of
# the watched nets are counted on the way.

UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def crop(source, target, start_ns, end_ns, scope, clock_name, pins, watched):
    if not os.path.isfile(source):
        raise PowerError(f"no VCD at {source}")
    header = []
    scopes = []
    clock_id = None
    close_scope = None
    nets = {}
    with open(source, "rb") as handle:
        for raw in handle:
            header.append(raw)
            words = raw.split()
            if words[:1] == [b"$scope"]:
                scopes.append(words[2].decode())
            elif words[:1] == [b"$upscope"]:
                if "/".join(scopes) == scope:
                    close_scope = len(header) - 1
                scopes.pop()
            elif words[:1] == [b"$var"] and "/".join(scopes) == scope:
                name = words[4].decode()
                if name == clock_name:
                    clock_id = words[3]
                if words[2] == b"1":
                    nets[name] = words[3]
            elif words[:1] == [b"$enddefinitions"]:
                break
        else:
            raise PowerError(f"{source} ends inside its header")
        match = re.search(rb"\$timescale\s+(\d+)\s*([munpf]?s)\s+\$end", b"".join(header))
        if not match:
            raise PowerError(f"{source} has no timescale")
        unit_ns = int(match.group(1)) * UNITS[match.group(2).decode()]
        if close_scope is None:
            raise PowerError(f"{source} has no scope {scope}")
        if clock_id is None:
            raise PowerError(f"{source} has no variable {clock_name} in scope {scope}")
        # OpenSTA's read_vcd takes a word that starts with '#' for a time step, so a real or vector
        # change of an identifier such as '#s)' stops it ("stoll"). Such identifiers get new ones.
        used = set()
        for raw in header:
            words = raw.split()
            if words[:1] == [b"$var"]:
                used.add(words[3])
        renamed = {}
        for code in sorted(used):
            if code.startswith(b"#"):
                number = len(renamed)
                while b"q%d_" % number in used:
                    number += 1
                renamed[code] = b"q%d_" % number
                used.add(renamed[code])
        if renamed:
            for index, raw in enumerate(header):
                words = raw.split()
                if words[:1] == [b"$var"] and words[3] in renamed:
                    words[3] = renamed[words[3]]
                    header[index] = b" ".join(words) + b"\n"
            nets = {name: renamed.get(code, code) for name, code in nets.items()}
            clock_id = renamed.get(clock_id, clock_id)
        aliases = []
        for name, code in nets.items():
            for pin in pins.get(name, []):
                aliases.append(b"$var wire 1 %s %s $end\n" % (code, pin.encode()))
        header[close_scope:close_scope] = aliases
        traced = frozenset(name for name in nets if name in pins)
        start = round(start_ns / unit_ns)
        end = round(end_ns / unit_ns)

        # Toggles and rising edges by identifier, counted only between 0 and 1.
        counters = {nets[name]: [0, 0] for name in watched if name in nets}
        counters[clock_id] = [0, 0]
        values = {}
        first_time = None
        last_time = None
        inside = False
        dump_off = False
        with open(target, "wb") as out:
            out.writelines(header)
            for raw in handle:
                if len(raw) < 2:
                    continue
                head = raw[:1]
                if head == b"#":
                    now = int(raw[1:])
                    if first_time is None:
                        first_time = now
                    last_time = now
                    if now > end:
                        break
                    if not inside and now > start:
                        if first_time > start:
                            raise PowerError(f"{source} starts at {first_time * unit_ns:.1f} ns, after the window start {start_ns} ns")
                        if dump_off:
                            raise PowerError(f"{source} is switched off at the window start {start_ns} ns")
                        out.write(b"#%d\n$dumpvars\n" % start)
                        out.writelines(values.values())
                        out.write(b"$end\n")
                        inside = True
                    if inside:
                        out.write(raw)
                    continue
                if head in b"01xXzZ":
                    key = raw[1:].strip()
                    if key in renamed:
                        key = renamed[key]
                        raw = head + key + b"\n"
                    if inside:
                        counter = counters.get(key)
                        if counter is not None and head in b"01":
                            previous = values.get(key, b"x")[:1]
                            if previous in b"01" and previous != head:
                                counter[0] += 1
                                counter[1] += head == b"1"
                elif head in b"bBrR":
                    value, key = raw.split()[:2]
                    if key in renamed:
                        key = renamed[key]
                        raw = value + b" " + key + b"\n"
                elif raw.startswith(b"$dumpoff"):
                    dump_off = True
                    if inside:
                        raise PowerError(f"{source} is switched off inside the window")
                    continue
                elif raw.startswith(b"$dumpon"):
                    dump_off = False
                    continue
                else:
                    continue
                values[key] = raw
                if inside:
                    out.write(raw)
            if last_time is None or last_time < end:
                seen = "no time step" if last_time is None else f"its last time step at {last_time * unit_ns:.1f} ns"
                raise PowerError(f"{source} is truncated: {seen}, before the window end {end_ns} ns")
            if not inside:
                raise PowerError(f"{source} has no time step inside the window {start_ns} to {end_ns} ns")
            out.write(b"#%d\n" % end)
    counts = {name: counters[nets[name]] for name in watched if name in nets}
    return {"edges": counters[clock_id][0], "length_ns": (end - start) * unit_ns, "traced": traced, "counts": counts}


# POWER SESSION
# One session reads the design and parasitics once and the three dumps in turn. Every dump annotates
# the same pins (checked before), so each read_vcd replaces all activities of the run before.

SESSION = """source $root/flow/platform.tcl
read_db $odb

set ::sdc_corner slow
set ::clock_tree_built 1
read_sdc $sdc
puts "POWER period [get_property [get_clocks $clock] period]"

# Loads from the SDC must be in place before parasitics are read, or the timer keeps the old ones.
if {$spef ne ""} {
  read_spef $spef
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# WATCHED PINS
set srams [get_cells -filter "is_memory == 1" *]
set watched {}
foreach sram $srams {
  foreach name {clk ce_in we_in} {
    lappend watched [get_pins [get_full_name $sram]/$name]
  }
}
foreach gate [get_cells -filter "is_clock_gate == 1" *] {
  lappend watched {*}[get_pins -of_objects $gate -filter "direction == output"]
}

# RUNS
foreach {run vcd} $runs {
  puts "POWER run $run"
  read_vcd -scope $scope $vcd
  report_activity_annotation
  sta::redirect_file_begin $work/${run}_unannotated.txt
  report_activity_annotation -report_unannotated
  sta::redirect_file_end
  report_power -digits 6
  report_power -instances $srams -digits 6

  # Activity as report_power used it. A clock pin that propagation does not reach keeps the clock's
  # own rate, whatever the dump says.
  set out [open $work/${run}_activity.txt w]
  foreach pin $watched {
    puts $out "[get_full_name $pin] [get_property $pin activity]"
  }
  close $out
}
"""


def session(arguments, cuts, work):
    script = os.path.join(work, "power.tcl")
    runs = " ".join(f"{run} {cuts[run]}" for run, _ in RUNS)
    with open(script, "w") as handle:
        handle.write(tcl_settings({"root": ROOT, "odb": os.path.abspath(arguments.odb),
                                   "sdc": os.path.abspath(arguments.sdc), "clock": arguments.clock,
                                   "spef": os.path.abspath(arguments.spef) if arguments.spef else "",
                                   "scope": arguments.scope, "work": work, "runs": runs}))
        handle.write(SESSION)
    log = os.path.join(work, "power.log")
    start = time.monotonic()
    with open(log, "w") as handle:
        code = subprocess.call(["openroad", "-exit", "-no_init", "-threads", str(arguments.threads), script],
                               stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT)
    seconds = time.monotonic() - start
    text = open(log, errors="replace").read()
    if code != 0:
        tail = "\n".join(line for line in text.splitlines() if "STA-1212" not in line)[-2000:]
        raise PowerError(f"openroad exited with {code}, see {log}\n{tail}")

    match = re.search(r"^POWER period ([\d.eE+-]+)", text, re.M)
    if not match:
        raise PowerError(f"no clock period in {log}")
    period_ps = float(match.group(1))
    parts = re.split(r"^POWER run (\w+)\n", text, flags=re.M)
    chunks = dict(zip(parts[1::2], parts[2::2]))
    results = {}
    for run, _ in RUNS:
        if run not in chunks:
            raise PowerError(f"{run}: no report in {log}")
        results[run] = parse_run(run, chunks[run], log)
        results[run]["activity"] = read_activity(run, os.path.join(work, f"{run}_activity.txt"))
        results[run]["period_ps"] = period_ps
    return results, seconds, log


def parse_run(run, text, log):
    result = {}
    counts = {}
    block = re.search(r"^Annotated \d+ pin activities\.\n((?:\S+\s+\d+\n)+)", text, re.M)
    if not block:
        raise PowerError(f"{run}: no activity annotation report in {log}")
    for line in block.group(1).splitlines():
        origin, count = line.split()
        counts[origin] = int(count)
    total = sum(counts.values())
    result["annotated_pct"] = 100.0 * counts.get("vcd", 0) / total if total else 0.0
    result["pins"] = total

    groups = {}
    for name, internal, switching, leakage, power in re.findall(
            r"^(Sequential|Combinational|Clock|Macro|Pad)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M):
        groups[name] = [float(value) * 1e3 for value in (internal, switching, leakage, power)]
    if set(groups) != set(GROUPS):
        raise PowerError(f"{run}: report_power lacks groups {sorted(set(GROUPS) - set(groups))} in {log}")
    cells = [sum(groups[name][index] for name in CELL_GROUPS) for index in range(4)]
    result.update(internal=cells[0], switching=cells[1], leakage=cells[2], cells=cells[3],
                  clock=groups["Clock"][3], macro=groups["Macro"][3])

    # Instance rows of report_power -instances: internal, switching, leakage, total, name
    result["srams"] = {}
    for row in re.findall(r"^\s*[-+\d.eE]+\s+[-+\d.eE]+\s+[-+\d.eE]+\s+([-+\d.eE]+)\s+(\S+)\s*$", text, re.M):
        result["srams"][row[1].replace("\\", "")] = float(row[0]) * 1e3
    return result


def read_activity(run, path):
    if not os.path.isfile(path):
        raise PowerError(f"{run}: no activity file {path}")
    activity = {}
    for line in open(path):
        pin, density, duty, origin = line.replace("\\", "").rsplit(None, 3)
        activity[pin] = (float(density), origin)
    return activity


# ACTIVITY TABLES
# Units are named by the first component of the instance name. A generate block (lane[0]) takes the
# name of the unit inside it with its index (u_lane0).

def unit_of(pin):
    parts = pin.rsplit("/", 1)[0].split(".")
    block = re.fullmatch(r"\w+\[(\d+)\]", parts[0])
    if block and len(parts) > 2 and parts[1].startswith("u_"):
        return parts[1] + block.group(1)
    if parts[0].startswith("u_") and len(parts) > 1:
        return parts[0]
    return "top"


def natural(name):
    return (name == "top", [int(piece) if piece.isdigit() else piece for piece in re.split(r"(\d+)", name)])


def unit_table(cells, net_of, counts, cycles):
    units = {}
    for kind, column in (("flop", 0), ("gate", 1)):
        for pin in cells[kind]:
            entry = units.setdefault(unit_of(pin), [[], [], 0])
            counter = counts.get(net_of.get(pin))
            if counter is None:
                entry[2] += 1
            else:
                entry[column].append(counter[column] / cycles)
    lines = [f"{'Unit':16} {'Flops':>6} {'Toggles/cycle':>14} {'Gates':>6} {'Passes/cycle':>13}"]
    totals = [[], [], 0]
    for unit in sorted(units, key=natural):
        flops, gates, missing = units[unit]
        for index in range(2):
            totals[index] += units[unit][index]
        totals[2] += missing
        lines.append(table_row(unit, flops, gates))
    lines.append(table_row("all", totals[0], totals[1]))
    return lines, totals[2]


def table_row(name, flops, gates):
    def mean(rates):
        return f"{sum(rates) / len(rates):.4f}" if rates else "-"
    return f"{name:16} {len(flops):6d} {mean(flops):>14} {len(gates):6d} {mean(gates):>13}"


def sram_table(cells, net_of, counts, cycles, srams):
    lines = [f"{'SRAM':18} {'clk rises/cycle':>15} {'ce_in toggles/cycle':>19} {'we_in toggles/cycle':>19} {'Power (mW)':>10}"]
    by_macro = {}
    for pin in cells["sram"]:
        macro, name = pin.rsplit("/", 1)
        counter = counts.get(net_of.get(pin))
        rate = "-" if counter is None else counter[1 if name == "clk" else 0] / cycles
        by_macro.setdefault(macro, {})[name] = rate
    for macro in sorted(by_macro, key=natural):
        rates = [by_macro[macro].get(name, "-") for name in SRAM_PINS]
        shown = [f"{rate:.4f}" if isinstance(rate, float) else rate for rate in rates]
        power = f"{srams[macro]:.3f}" if macro in srams else "-"
        lines.append(f"{macro:18} {shown[0]:>15} {shown[1]:>19} {shown[2]:>19} {power:>10}")
    return lines


def check_activity(run, result, cells, net_of, counts, cycles):
    """Pins whose activity in report_power differs from the dump, in toggles per clock cycle."""
    period_s = result["period_ps"] * 1e-12
    faults = []
    for pin in cells["sram"] + cells["gate"]:
        counter = counts.get(net_of.get(pin))
        if counter is None:
            faults.append(f"{pin} is not in the dump")
            continue
        if pin not in result["activity"]:
            faults.append(f"{pin} has no activity in the power session")
            continue
        density, origin = result["activity"][pin]
        used = density * period_s
        dumped = counter[0] / cycles
        if abs(used - dumped) > 0.001 + 0.01 * dumped:
            faults.append(f"{pin} at {used:.4f} toggles per cycle ({origin}) in report_power, {dumped:.4f} in the dump")
    return faults


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Power at SS of the full, quarter and idle runs, the idle and "
                                                 "quarter-load ratios against full load, and their activity.")
    parser.add_argument("odb")
    parser.add_argument("--full", required=True, help="VCD of +test=workload")
    parser.add_argument("--quarter", required=True, help="VCD of +test=quarter")
    parser.add_argument("--idle", required=True, help="VCD of +test=idle")
    parser.add_argument("--windows", action="append", default=[],
                        help="bench log or window file with the FIGURE markers and the test and seed line; "
                             "default VCD.window beside each dump")
    parser.add_argument("--spef", help="extracted parasitics at SS")
    parser.add_argument("--estimate", action="store_true", help="placement parasitics instead of a SPEF")
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints", "nannygai_func.sdc"))
    parser.add_argument("--scope", default="nannygai_tb/dut")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--work", help="folder for the cut dumps, scripts and logs; default power/ beside the database")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--min-annotated", type=float, default=95.0, help="percent of pins that the VCD must annotate")
    arguments = parser.parse_args()

    if arguments.spef and arguments.estimate:
        parser.error("give --spef or --estimate, not both")
    if not arguments.spef and not arguments.estimate:
        print("POWER RATIOS FAIL: no SPEF given. A sign-off figure needs extracted parasitics (--spef); "
              "--estimate gives a placement estimate")
        return 2
    os.environ.setdefault("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    os.environ.setdefault("PLACE_VT", "RVT LVT SLVT")
    arguments.threads = max(1, min(arguments.threads, 4))
    os.environ["THREADS"] = str(arguments.threads)
    work = os.path.abspath(arguments.work or os.path.join(os.path.dirname(os.path.abspath(arguments.odb)), "power"))
    os.makedirs(work, exist_ok=True)
    label = "ESTIMATE with placement parasitics, not a sign-off figure" if arguments.estimate else f"SPEF {arguments.spef}"
    began = time.monotonic()

    # The dumps are checked and cut before the power session, so that a bad input fails early.
    failures = []
    runs = {}
    try:
        for required in [arguments.odb, arguments.sdc] + ([arguments.spef] if arguments.spef else []):
            if not os.path.isfile(required):
                raise PowerError(f"no file {required}")
        for run, test in RUNS:
            vcd = getattr(arguments, run)
            start_ns, end_ns, seed = window_of(run, test, vcd, arguments.windows)
            runs[run] = {"vcd": vcd, "test": test, "seed": seed, "start": start_ns, "end": end_ns}

        pins, net_of, cells = read_netlist(arguments, work)
        watched = {net_of[pin] for kind in cells.values() for pin in kind if pin in net_of}
        print(f"POWER netlist: {len(pins)} nets, {len(cells['flop'])} flops, {len(cells['gate'])} clock gates, "
              f"{len(cells['sram']) // len(SRAM_PINS)} SRAMs in {time.monotonic() - began:.0f} s")
        cuts = {}
        for run, _ in RUNS:
            entry = runs[run]
            cut = os.path.join(work, f"{run}_window.vcd")
            step = time.monotonic()
            entry.update(crop(entry["vcd"], cut, entry["start"], entry["end"], arguments.scope, arguments.clock,
                              pins, watched))
            cuts[run] = cut
            print(f"POWER {run}: {entry['vcd']} cut to {entry['start']:.1f}-{entry['end']:.1f} ns in "
                  f"{time.monotonic() - step:.0f} s, {len(entry['traced'])} of {len(pins)} nets in the dump")
        first = runs[RUNS[0][0]]["traced"]
        for run, _ in RUNS[1:]:
            if runs[run]["traced"] != first:
                raise PowerError(f"{run}: the dump traces {len(runs[run]['traced'] ^ first)} nets that the "
                                 f"{RUNS[0][0]} dump does not, or the reverse, so one session would mix their activity")

        results, seconds, log = session(arguments, cuts, work)
        print(f"POWER session: openroad {seconds:.0f} s, log {log}")
    except PowerError as error:
        print(f"POWER RATIOS FAIL: {error}")
        return 1

    for run, _ in RUNS:
        entry, result = runs[run], results[run]
        result.update(start=entry["start"], end=entry["end"])

        # The dump must run the clock at the SDC's period, so that activity per second is that of the target.
        edges = entry["edges"]
        entry["cycles"] = edges / 2.0
        if edges == 0:
            failures.append(f"{run}: {arguments.clock} does not toggle in the window")
            entry["cycles"] = float("nan")
        else:
            simulated_ps = 2.0 * entry["length_ns"] * 1e3 / edges
            if abs(simulated_ps - result["period_ps"]) > 0.01 * result["period_ps"]:
                failures.append(f"{run}: {arguments.clock} runs at {simulated_ps:.1f} ps in the dump, "
                                f"the SDC says {result['period_ps']:.1f} ps")
        if result["annotated_pct"] < arguments.min_annotated:
            failures.append(f"{run}: the VCD annotates {result['annotated_pct']:.1f}% of {result['pins']} pins, "
                            f"below {arguments.min_annotated:.0f}%")

        srams = result["srams"]
        macros = {pin.rsplit("/", 1)[0] for pin in cells["sram"]}
        if set(srams) != macros:
            failures.append(f"{run}: report_power -instances gives {len(srams)} SRAMs, the netlist has {len(macros)}")
        elif abs(sum(srams.values()) - result["macro"]) > 1e-3 + 1e-3 * result["macro"]:
            failures.append(f"{run}: the SRAMs sum to {sum(srams.values()):.3f} mW, the macro group is "
                            f"{result['macro']:.3f} mW")
        if edges:
            faults = check_activity(run, result, cells, net_of, entry["counts"], entry["cycles"])
            for fault in faults[:5]:
                failures.append(f"{run}: {fault}")
            if len(faults) > 5:
                failures.append(f"{run}: {len(faults) - 5} more pins whose activity in report_power differs from the dump")

    # POWER TABLE
    print(f"\nPower at SS in mW ({label})")
    print(f"{'Run':8} {'Bench':22} {'Window (ns)':>13} {'Annotated':>9} {'Internal':>9} {'Switching':>9} "
          f"{'Leakage':>9} {'Cells':>9} {'Clock':>9} {'SRAMs':>9} {'Total':>9}")
    for run, test in RUNS:
        entry, result = runs[run], results[run]
        bench = f"+test={test} +seed={entry['seed']}"
        window = f"{result['start']:.0f}-{result['end']:.0f}"
        print(f"{run:8} {bench:22} {window:>13} {result['annotated_pct']:8.1f}% {result['internal']:9.3f} "
              f"{result['switching']:9.3f} {result['leakage']:9.3f} {result['cells']:9.3f} "
              f"{result['clock']:9.3f} {result['macro']:9.3f} {result['cells'] + result['macro']:9.3f}")
    print("Cells is the standard-cell power, the sum of internal, switching and leakage, and Clock is the clock "
          "network's part of it.")
    print(f"SRAMs and Total (cells and SRAMs) are an {SRAM_NOTE}, from the same report_power run.")

    # RATIOS
    full = results["full"]["cells"]
    full_total = full + results["full"]["macro"]
    if full <= 0:
        failures.append("full-load power is not positive")
        full = full_total = float("nan")
    print()
    missed = 0
    for run in ("idle", "quarter"):
        ratio = 100.0 * results[run]["cells"] / full
        verdict = "PASS" if ratio <= LIMITS[run] else "FAIL"
        missed += verdict == "FAIL"
        print(f"{verdict}  {run + ' / full':15} {ratio:6.1f}%  standard cells (limit {LIMITS[run]:.0f}%)")
    for run in ("idle", "quarter"):
        ratio = 100.0 * (results[run]["cells"] + results[run]["macro"]) / full_total
        print(f"      {run + ' / full':15} {ratio:6.1f}%  with the SRAMs, {SRAM_NOTE}")

    # ACTIVITY
    for run, test in RUNS:
        entry, result = runs[run], results[run]
        print(f"\nActivity of {run}: +test={test} +seed={entry['seed']}, window {entry['start']:.1f} to "
              f"{entry['end']:.1f} ns, {entry['cycles']:.0f} cycles of {arguments.clock}, from {entry['vcd']}")
        lines, missing = unit_table(cells, net_of, entry["counts"], entry["cycles"])
        for line in lines:
            print(line)
        if missing:
            failures.append(f"{run}: {missing} flop or clock gate outputs are not in the dump")
        for line in sram_table(cells, net_of, entry["counts"], entry["cycles"], result["srams"]):
            print(line)
    print("Toggles of flop outputs and rising edges of clock gate outputs, per cycle of "
          f"{arguments.clock} and averaged over the unit, from the windowed dump.")

    print()
    print(REGENERATE)
    print(f"\nPOWER run time {time.monotonic() - began:.0f} s")
    for failure in failures:
        print(f"FAIL  {failure}")
    suffix = " (ESTIMATE)" if arguments.estimate else ""
    if failures or missed:
        print(f"POWER RATIOS FAIL{suffix}")
        return 1
    print(f"POWER RATIOS PASS{suffix}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
