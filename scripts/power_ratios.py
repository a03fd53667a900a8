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


class PowerError(Exception):
    pass


# WINDOWS

def read_windows(paths):
    """Marker times in ns from bench logs (FIGURE lines) or from the files that gatesim writes beside a dump."""
    found = {}
    for path in paths:
        if not os.path.isfile(path):
            raise PowerError(f"no window file {path}")
        for line in open(path, errors="replace"):
            match = re.match(r"\s*(?:FIGURE\s+)?(\w+_(?:start|end)_ns)\s+(-?[\d.]+)\s*$", line)
            if match:
                found[match.group(1)] = float(match.group(2))
    return found


def window_of(run, test, vcd, extra):
    paths = extra or [vcd + ".window"]
    markers = read_windows(paths)
    missing = [f"FIGURE {test}_{side}_ns" for side in ("start", "end") if f"{test}_{side}_ns" not in markers]
    if missing:
        raise PowerError(f"{run}: {' and '.join(missing)} not found in {', '.join(paths)}; "
                         f"the testbench must print it in +test={test}")
    start, end = markers[f"{test}_start_ns"], markers[f"{test}_end_ns"]
    if end <= start:
        raise PowerError(f"{run}: window {start} to {end} ns is empty")
    return start, end


# NET PINS
# The dump holds nets, while read_vcd annotates pins. Each net of the dump is therefore declared again
# under the names of the instance pins on it, with the same identifier.

NETS = """read_db {odb}
set out [open {target} w]
foreach net [[ord::get_db_block] getNets] {{
  if {{[$net getSigType] in {{POWER GROUND}}}} continue
  set pins {{}}
  foreach term [$net getITerms] {{
    lappend pins [[$term getInst] getName]/[[$term getMTerm] getName]
  }}
  puts $out "[$net getName] [join $pins]"
}}
close $out
"""


def net_pins(arguments, work):
    target = os.path.join(work, "net_pins.txt")
    script = os.path.join(work, "net_pins.tcl")
    with open(script, "w") as handle:
        handle.write(NETS.format(odb=os.path.abspath(arguments.odb), target=target))
    log = os.path.join(work, "net_pins.log")
    with open(log, "w") as handle:
        code = subprocess.call(["openroad", "-exit", "-no_init", script], stdout=handle, stderr=subprocess.STDOUT)
    if code != 0 or not os.path.isfile(target):
        raise PowerError(f"openroad could not list the nets of {arguments.odb}, see {log}")
    pins = {}
    for line in open(target):
        names = line.replace("\\", "").split()
        if names:
            pins[names[0]] = names[1:]
    return pins


# VCD CROPPING
# read_vcd averages over the whole file, so each dump is cut to its window. The values at the window
# start are written as the first time step, which read_vcd counts as no transition.

UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def crop(source, target, start_ns, end_ns, scope, clock_name, pins):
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
        aliases = []
        for name, code in nets.items():
            for pin in pins.get(name, []):
                aliases.append(b"$var wire 1 %s %s $end\n" % (code, pin.encode()))
        header[close_scope:close_scope] = aliases
        traced = sum(1 for name in nets if name in pins)
        start = round(start_ns / unit_ns)
        end = round(end_ns / unit_ns)

        values = {}
        first_time = None
        last_time = None
        clock_edges = 0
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
                    if inside and key == clock_id and values.get(key, b"")[:1] != head:
                        clock_edges += 1
                elif head in b"bBrR":
                    key = raw.split()[1]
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
    return clock_edges, (end - start) * unit_ns, traced


# POWER SESSION

SESSION = """source {root}/flow/platform.tcl
read_db {odb}

set ::sdc_corner slow
set ::clock_tree_built 1
read_sdc {sdc}
puts "POWER period [get_property [get_clocks {clock}] period]"

# Loads from the SDC must be in place before parasitics are read, or the timer keeps the old ones.
{parasitics}

read_vcd -scope {scope} {vcd}
report_activity_annotation
sta::redirect_file_begin {unannotated}
report_activity_annotation -report_unannotated
sta::redirect_file_end
report_power -digits 6
"""

SPEF = "read_spef {spef}"
ESTIMATE = """source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement"""


def session(arguments, run, vcd, work):
    parasitics = SPEF.format(spef=os.path.abspath(arguments.spef)) if arguments.spef else ESTIMATE
    script = os.path.join(work, f"{run}.tcl")
    with open(script, "w") as handle:
        handle.write(SESSION.format(root=ROOT, odb=os.path.abspath(arguments.odb), sdc=os.path.abspath(arguments.sdc),
                                    clock=arguments.clock, parasitics=parasitics, scope=arguments.scope, vcd=vcd,
                                    unannotated=os.path.join(work, f"{run}_unannotated.txt")))
    log = os.path.join(work, f"{run}.log")
    start = time.monotonic()
    with open(log, "w") as handle:
        code = subprocess.call(["openroad", "-exit", "-no_init", "-threads", str(arguments.threads), script],
                               stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT)
    seconds = time.monotonic() - start
    text = open(log, errors="replace").read()
    if code != 0:
        tail = "\n".join(line for line in text.splitlines() if "STA-1212" not in line)[-2000:]
        raise PowerError(f"{run}: openroad exited with {code}, see {log}\n{tail}")
    return parse_session(run, text, log), seconds


def parse_session(run, text, log):
    result = {}
    match = re.search(r"^POWER period ([\d.eE+-]+)", text, re.M)
    if not match:
        raise PowerError(f"{run}: no clock period in {log}")
    result["period_ps"] = float(match.group(1))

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
    if set(groups) != {"Sequential", "Combinational", "Clock", "Macro", "Pad"}:
        raise PowerError(f"{run}: report_power lacks groups {sorted({'Sequential', 'Combinational', 'Clock', 'Macro', 'Pad'} - set(groups))} in {log}")
    cells = [sum(groups[name][index] for name in CELL_GROUPS) for index in range(4)]
    result.update(internal=cells[0], switching=cells[1], leakage=cells[2], cells=cells[3],
                  clock=groups["Clock"][3], macro=groups["Macro"][3])
    return result


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Standard-cell power at SS of the full, quarter and idle runs, "
                                                 "and the idle and quarter-load ratios against full load.")
    parser.add_argument("odb")
    parser.add_argument("--full", required=True, help="VCD of +test=workload")
    parser.add_argument("--quarter", required=True, help="VCD of +test=quarter")
    parser.add_argument("--idle", required=True, help="VCD of +test=idle")
    parser.add_argument("--windows", action="append", default=[],
                        help="bench log or window file with the FIGURE markers; default VCD.window beside each dump")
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

    # The dumps are checked and cut before any power session, so that a bad input fails early.
    results = {}
    failures = []
    cuts = {}
    try:
        for required in [arguments.odb, arguments.sdc] + ([arguments.spef] if arguments.spef else []):
            if not os.path.isfile(required):
                raise PowerError(f"no file {required}")
        pins = net_pins(arguments, work)
        for run, test in RUNS:
            vcd = getattr(arguments, run)
            start_ns, end_ns = window_of(run, test, vcd, arguments.windows)
            cut = os.path.join(work, f"{run}_window.vcd")
            began = time.monotonic()
            edges, length_ns, traced = crop(vcd, cut, start_ns, end_ns, arguments.scope, arguments.clock, pins)
            cuts[run] = (cut, start_ns, end_ns, edges, length_ns)
            print(f"POWER {run}: {vcd} cut to {start_ns:.1f}-{end_ns:.1f} ns in {time.monotonic() - began:.0f} s, "
                  f"{traced} of {len(pins)} nets in the dump")

        for run, _ in RUNS:
            cut, start_ns, end_ns, edges, length_ns = cuts[run]
            result, seconds = session(arguments, run, cut, work)
            result.update(start=start_ns, end=end_ns)
            results[run] = result
            print(f"POWER {run}: openroad {seconds:.0f} s, log {os.path.join(work, run + '.log')}")

            # The dump must run the clock at the SDC's period, so that activity per second is that of the target.
            if edges == 0:
                failures.append(f"{run}: {arguments.clock} does not toggle in the window")
            else:
                simulated_ps = 2.0 * length_ns * 1e3 / edges
                if abs(simulated_ps - result["period_ps"]) > 0.01 * result["period_ps"]:
                    failures.append(f"{run}: {arguments.clock} runs at {simulated_ps:.1f} ps in the dump, "
                                    f"the SDC says {result['period_ps']:.1f} ps")
            if result["annotated_pct"] < arguments.min_annotated:
                failures.append(f"{run}: the VCD annotates {result['annotated_pct']:.1f}% of {result['pins']} pins, "
                                f"below {arguments.min_annotated:.0f}%")
    except PowerError as error:
        print(f"POWER RATIOS FAIL: {error}")
        return 1

    # TABLE
    print(f"\nStandard-cell power at SS, SRAM macros excluded ({label})")
    print(f"{'Run':8} {'Window (ns)':>19} {'Annotated':>9} {'Internal':>9} {'Switching':>9} {'Leakage':>9} "
          f"{'Cells':>9} {'Clock':>9} {'SRAMs':>9}")
    for run, _ in RUNS:
        result = results[run]
        window = f"{result['start']:.0f}-{result['end']:.0f}"
        print(f"{run:8} {window:>19} {result['annotated_pct']:8.1f}% {result['internal']:9.3f} "
              f"{result['switching']:9.3f} {result['leakage']:9.3f} {result['cells']:9.3f} "
              f"{result['clock']:9.3f} {result['macro']:9.3f}")
    print("Power in mW. Cells is the sum of internal, switching and leakage. Clock is the clock network's "
          "part of it. SRAMs are listed and not counted.")

    # RATIOS
    full = results["full"]["cells"]
    if full <= 0:
        failures.append("full-load power is not positive")
        full = float("nan")
    print()
    missed = 0
    for run in ("idle", "quarter"):
        ratio = 100.0 * results[run]["cells"] / full
        verdict = "PASS" if ratio <= LIMITS[run] else "FAIL"
        missed += verdict == "FAIL"
        print(f"{verdict}  {run + ' / full':15} {ratio:6.1f}%  (limit {LIMITS[run]:.0f}%)")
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
