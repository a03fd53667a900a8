import argparse
import glob
import gzip
import os
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", default="build/nannygai/synth.v")
parser.add_argument("--out", default="build/four_state")
parser.add_argument("--sram-model", default="tb/fakeram_256x64.v")
parser.add_argument("--bench", default="tb/four_state_tb.v")
parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
parser.add_argument("--check-cycles", type=int, default=300)
parser.add_argument("--negative", action="store_true", help="also run the fault cases, which must fail")
parser.add_argument("--sweep", action="store_true", help="also report each reset from 1 to 7 cycles")
parser.add_argument("--jobs", type=int, default=4)
args = parser.parse_args()


def fail(message):
    print(f"FOUR_STATE FAIL: {message}")
    sys.exit(1)


def plain(name):
    return name.lstrip("\\")


# CELL MODELS
# The kit ships Verilog for its RVT cells only. Cells of another threshold get a renamed copy,
# after their Liberty functions are compared with those of the RVT twin.

search = [os.path.join(args.platform, "verilog/stdcell")]
if os.environ.get("PDK_ROOT"):
    search.append(os.path.join(os.environ["PDK_ROOT"], "asap7"))
kit_files = []
for folder in search:
    kit_files = sorted(glob.glob(os.path.join(folder, "**/asap7sc7p5t_*_RVT_*.v"), recursive=True))
    if kit_files:
        break
if not kit_files:
    fail(f"no ASAP7 cell models under {' or '.join(search)}")

kit_cells = {}
for path in kit_files:
    for name in re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M):
        kit_cells[name] = path

# NETLIST
os.makedirs(args.out, exist_ok=True)
netlist = os.path.join(args.out, "synth.v")
if not os.path.isfile(args.netlist):
    fail(f"no netlist at {args.netlist}")
shutil.copyfile(args.netlist, netlist)
text = open(netlist).read()

instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
pin = re.compile(r"\.(\w+)\(\s*(\\\S+ |[\w\[\]'.]+)\s*\)")
cells = []
for master, name, body in instance.findall(text):
    if master in ("module", "input", "output", "wire", "assign"):
        continue
    cells.append((master, name, dict(pin.findall(body))))
if not cells:
    fail("no cell instances in the netlist")

masters = sorted({master for master, _, _ in cells if "_ASAP7_75t_" in master})
threshold_names = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
renamed = defaultdict(list)
for master in masters:
    base, threshold = master.rsplit("_", 1)
    twin = base + "_R"
    if twin not in kit_cells:
        fail(f"no kit model for {master}")
    if threshold != "R":
        if threshold not in threshold_names:
            fail(f"unknown threshold suffix in {master}")
        renamed[threshold].append(master)


def liberty_functions(threshold, wanted):
    functions = {}
    pattern = os.path.join(args.platform, f"lib/NLDM/asap7sc7p5t_*_{threshold_names[threshold]}_TT_nldm_*.lib*")
    for path in sorted(glob.glob(pattern)):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            body = handle.read()
        starts = list(re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", body))
        for index, match in enumerate(starts):
            name = match.group(1)
            if name not in wanted:
                continue
            end = starts[index + 1].start() if index + 1 < len(starts) else len(body)
            chunk = body[match.end():end]
            attributes = re.findall(r"\b(pin|function|next_state|clocked_on|enable|data_in|state_function|"
                                    r"clock_gating_integrated_cell)\s*[:(]\s*(?:\"([^\"]*)\"|([^\s;)]*))", chunk)
            functions[name] = sorted(set(attributes))
    return functions


for threshold, group in renamed.items():
    twins = {master.rsplit("_", 1)[0] + "_R" for master in group}
    rvt_functions = liberty_functions("R", twins)
    other = liberty_functions(threshold, set(group))
    for master in group:
        twin = master.rsplit("_", 1)[0] + "_R"
        if master not in other or twin not in rvt_functions:
            fail(f"no Liberty function for {master} or {twin}")
        if other[master] != rvt_functions[twin]:
            fail(f"Liberty function of {master} differs from {twin}")
    print(f"FOUR_STATE Liberty functions of {len(group)} {threshold_names[threshold]} cells match their RVT twins")

model_folder = os.path.join(args.out, "models")
os.makedirs(model_folder, exist_ok=True)
model_files = sorted({kit_cells[master.rsplit("_", 1)[0] + "_R"] for master in masters})
for threshold, group in renamed.items():
    for path in sorted({kit_cells[master.rsplit("_", 1)[0] + "_R"] for master in group}):
        copy = os.path.join(model_folder, os.path.basename(path).replace("_RVT_", f"_{threshold_names[threshold]}_"))
        with open(copy, "w") as handle:
            handle.write(open(path).read().replace("_ASAP7_75t_R ", f"_ASAP7_75t_{threshold} ")
                         .replace("_ASAP7_75t_R(", f"_ASAP7_75t_{threshold}("))
        model_files.append(copy)

# CLOCK DOMAINS
gate_parent = {}
for master, name, pins in cells:
    if master.startswith("ICG"):
        gate_parent[pins["GCLK"].strip()] = pins["CLK"].strip()


def root_clock(net):
    seen = 0
    while net in gate_parent and seen < 16:
        net = gate_parent[net]
        seen += 1
    if net not in ("clk", "reg_clk"):
        fail(f"clock net {net} traces to neither clk nor reg_clk")
    return net


def reference(name, pin_name):
    return f"dut.{name} .{pin_name}" if name.startswith("\\") else f"dut.{name}.{pin_name}"


# PROBES
# Control flops that the specification clears with a reset, by register group.
control_groups = [
    ("reset synchronizer", r"u_(rst|reg_rst|port_rst)_sync\.run[123]_reg"),
    ("channel slot flag", r"slot_(full|err)\[\d+\]_reg"),
    ("weight slot and claim flag", r"u_sched\.(claimed|busy[0-2])\[\d+\]_reg"),
    ("scheduler state", r"u_sched\.(accept_q|ready_seen|job_count|in_flight|free_pending)(\[\d+\])?_reg"),
    ("hand-off valid", r"(^|\.)(gjin_valid|inv_valid|rel_valid|w_valid|wp_start|done_valid|free_valid)_reg"),
    ("readout queue count", r"u_readout\d\.(queue_count|in_flight)(\[\d+\])?_reg"),
    ("unit gate enable", r"(^|\.)(unit_en|unit_enable_q|gate_enable_q)(\[\d+\])?_reg"),
    ("counter", r"u_regs\.count_\w+\[\d+\]_reg"),
]

flops = [(name, pins) for master, name, pins in cells if master.startswith("SDF")]
gates = [(name, pins) for master, name, pins in cells if master.startswith("ICG")]
srams = [(name, pins) for master, name, pins in cells if master.startswith("fakeram")]
if not flops or not gates or not srams:
    fail("netlist without flops, clock gates or SRAMs")

probes = {"clk": [], "reg_clk": []}
for label, pattern in control_groups:
    matched = [(name, pins) for name, pins in flops if re.search(pattern, plain(name))]
    if not matched:
        fail(f"no flop matches the {label} probes")
    print(f"FOUR_STATE probe group {label}: {len(matched)} flops")
    for name, pins in matched:
        probes[root_clock(pins["CLK"].strip())].append((f"{label} {plain(name)}", reference(name, "QN")))
for name, pins in gates:
    domain = root_clock(pins["CLK"].strip())
    probes[domain].append((f"clock gate enable {plain(name)}", reference(name, "ENA")))
    probes[domain].append((f"clock gate output {plain(name)}", reference(name, "GCLK")))
for name, pins in srams:
    for pin_name in ("ce_in", "we_in"):
        probes[root_clock(pins["clk"].strip())].append((f"SRAM {pin_name} {plain(name)}", reference(name, pin_name)))

ready = [name for name, _ in flops if plain(name) == "ch0_ready_reg"]
if len(ready) != 1:
    fail("no flop named ch0_ready_reg for the fault case")

census = defaultdict(list)
for name, _ in flops:
    census[re.sub(r"\[\d+\]", "[]", plain(name))].append(name)

lines = []
for task, domain in (("probe_core", "clk"), ("probe_port", "reg_clk")):
    count = len(probes[domain])
    lines.append(f"  reg [{max(count, 1) - 1}:0] {task}_seen = 0;")
    lines.append(f"  task {task}(inout integer unknown);")
    lines.append("    begin")
    for index, (label, signal) in enumerate(probes[domain]):
        lines.append(f"      if (^{signal} === 1'bx) begin unknown = unknown + 1; "
                     f"if (!{task}_seen[{index}]) begin {task}_seen[{index}] = 1'b1; "
                     f"$display(\"FOUR_STATE unknown {label} = %b at %0.2f ns\", {signal}, $realtime); end end")
    lines.append("    end")
    lines.append("  endtask")
lines.append("  task census;")
lines.append("    integer unknown, total;")
lines.append("    begin")
lines.append("      total = 0;")
for group, names in sorted(census.items()):
    lines.append("      unknown = 0;")
    for name in names:
        lines.append(f"      if (^{reference(name, 'QN')} === 1'bx) unknown = unknown + 1;")
    lines.append(f"      if (unknown != 0) $display(\"FOUR_STATE census %0d of {len(names)} unknown in {group}\", unknown);")
    lines.append("      total = total + unknown;")
lines.append(f"      $display(\"FOUR_STATE census %0d of {len(flops)} flops unknown\", total);")
lines.append("    end")
lines.append("  endtask")
gate_names = [plain(name) for name, _ in gates]
lines.append(f"  reg [{len(gates) - 1}:0] gate_opened = 0;")
lines.append("  task track_gates;")
lines.append("    begin")
for index, (name, _) in enumerate(gates):
    lines.append(f"      if ({reference(name, 'GCLK')} === 1'b1) gate_opened[{index}] = 1'b1;")
lines.append("    end")
lines.append("  endtask")
lines.append("  task report_gates;")
lines.append("    begin")
for index, name in enumerate(gate_names):
    lines.append(f"      if (!gate_opened[{index}]) $display(\"FOUR_STATE gate closed throughout reset: {name}\");")
lines.append(f"      $display(\"FOUR_STATE gates open at some edge before the windows: %0d of {len(gates)}\", $countones(gate_opened));")
lines.append("    end")
lines.append("  endtask")
lines.append("  task fault_ready_x;")
lines.append(f"    force {reference(ready[0], 'QN')} = 1'bx;")
lines.append("  endtask")
with open(os.path.join(args.out, "four_state_probes.vh"), "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"FOUR_STATE netlist {len(cells)} cells, {len(flops)} flops, {len(gates)} clock gates, {len(srams)} SRAMs; "
      f"probes {len(probes['clk'])} on clk, {len(probes['reg_clk'])} on reg_clk; "
      f"models {len(model_files)} files, renamed thresholds {sorted(renamed) or 'none'}")

# COMPILE
for tool in ("iverilog", "vvp"):
    if shutil.which(tool) is None:
        fail(f"{tool} is not on PATH")

# The netlist carries no timescale, so the bench goes first and lends it its own.
image = os.path.join(args.out, "four_state.vvp")
command = ["iverilog", "-g2012", "-o", image, "-I", args.out, "-s", "four_state_tb",
           args.bench, netlist, args.sram_model] + model_files
print("FOUR_STATE compile: " + " ".join(command))
start = time.time()
compile_log = os.path.join(args.out, "compile.log")
with open(compile_log, "w") as handle:
    status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
print(f"FOUR_STATE compile {time.time() - start:.1f} s, exit {status}")
if status != 0:
    print(open(compile_log).read()[-3000:])
    fail("iverilog did not compile the bench")

# RUNS
# Each case is a set of plusargs and the verdict that it must reach. Sweep cases shorten one
# reset at a time and expect nothing; they only report.
cases = [("nominal", [], "PASS")]
if args.negative:
    cases += [("core_reset_1", ["+reset_cycles=1"], "FAIL"),
              ("fault_ready_x", ["+fault_ready_x"], "FAIL")]
if args.sweep:
    for cycles in range(1, 8):
        cases += [(f"sweep_core_{cycles}", [f"+reset_cycles={cycles}"], None),
                  (f"sweep_port_{cycles}", [f"+reg_reset_cycles={cycles}"], None)]


def start_case(case, plusargs):
    log = os.path.join(args.out, f"{case}.log")
    run = ["vvp", "-n", image, f"+check_cycles={args.check_cycles}"] + plusargs
    print(f"FOUR_STATE run {case}: " + " ".join(run))
    handle = open(log, "w")
    return log, handle, time.time(), subprocess.Popen(run, stdout=handle, stderr=subprocess.STDOUT)


verdicts = {}
results = []
pending = list(cases)
running = []
while pending or running:
    while pending and len(running) < args.jobs:
        case, plusargs, expected = pending.pop(0)
        running.append((case, expected) + start_case(case, plusargs))
    case, expected, log, handle, begun, process = running.pop(0)
    status = process.wait()
    handle.close()
    seconds = time.time() - begun
    output = open(log).read().splitlines()
    verdict = "PASS" if status == 0 and "FOUR_STATE PASS" in output else "FAIL"
    verdicts[case] = verdict
    if expected is None:
        print(f"FOUR_STATE sweep {case}: {verdict}, {seconds:.1f} s")
        continue
    unknown = [line for line in output if line.startswith("FOUR_STATE unknown")]
    for line in output:
        if line.startswith("FOUR_STATE") and " census " not in line and "gate closed" not in line:
            if line in unknown[12:]:
                continue
            print(f"  {case}: {line}")
    if len(unknown) > 12:
        print(f"  {case}: ... {len(unknown) - 12} more unknown signals in the log")
    print(f"FOUR_STATE case {case}: {verdict} (expected {expected}), exit {status}, {seconds:.1f} s, log {log}")
    results.append(verdict == expected)

if args.sweep:
    for domain, reset in (("core", "rst_n"), ("port", "reg_rst_n")):
        passing = [cycles for cycles in range(1, 8) if verdicts[f"sweep_{domain}_{cycles}"] == "PASS"]
        print(f"FOUR_STATE sweep {reset}: passes at {passing or 'none'} of 1 to 7 cycles")

print(f"{sum(results)} passed, {len(results) - sum(results)} failed")
sys.exit(0 if all(results) else 1)
