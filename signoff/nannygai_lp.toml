include = "signoff/nannygai.limits.toml"
name = "nannygai-lp"
design = "lp/design.json"           # the sources, copied to the build folder
patience = 3                         # flat, about 51,000 cells and six SRAMs

[vars]
build = "build/nannygai_lp"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/nannygai_func.sdc"]
corners = ["SS", "TT", "FF"]

[[mode]]
name = "shift"
sdc = ["constraints/nannygai_shift.sdc"]
corners = ["SS", "FF"]

# MACROS

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.v"]      # a write replaces the word, as the kit's Liberty and LEF assume

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.run1*"]
modes = ["func"]
reason = "core reset pin, synchronized by three flops on clk"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_rst_sync.run1*"]
modes = ["func"]
reason = "register port reset pin, synchronized by three flops on reg_clk"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_port_rst_sync.run1*"]
modes = ["func"]
reason = "register port reset pin, synchronized by three flops on clk for the core half of the crossing"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.req_level*"]
reason = "request level from reg_clk into the two-flop synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack_level*"]
reason = "acknowledge level from clk into the two-flop synchronizer on reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_regs.held_*"]
reason = "request fields held on reg_clk from capture until the access returns, read on clk only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data*"]
reason = "core read data, held while the acknowledge level is high and loaded on reg_clk through a gate enabled by the synchronized acknowledge"

# STRUCTURE

[[allow]]
what = "unread_input"
names = ["desc_data[9]", "desc_data[10]", "desc_data[11]", "desc_data[12]", "desc_data[13]", "desc_data[14]", "desc_data[15]", "desc_data[16]", "desc_data[17]", "desc_data[18]", "desc_data[19]", "desc_data[20]", "desc_data[21]", "desc_data[22]", "desc_data[23]", "desc_data[24]", "desc_data[25]", "desc_data[26]", "desc_data[27]", "desc_data[28]", "desc_data[29]", "desc_data[30]", "desc_data[31]"]
reason = "reserved descriptor bits, which the interface says are ignored"

# TEST

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "synthesis maps every flop to a scan flop with its enable on scan_en, and the chains are stitched to scan_in and scan_out after placement"

# HAND-OFF VIEWS
# The abstract must also equal release 1.3's, which keeps its ports, pins, pin order and outline.

[[rebuilt]]
committed = "views/eco1/nannygai.lef"
built = "$build/views/nannygai.lef"

[[rebuilt]]
committed = "views/lp/nannygai.lef"
built = "$build/views/nannygai.lef"

[[rebuilt]]
committed = "views/lp/nannygai_SS.lib"
built = "$build/views/nannygai_SS.lib"

[[rebuilt]]
committed = "views/lp/nannygai_SS_early.lib"
built = "$build/views/nannygai_SS_early.lib"

[[rebuilt]]
committed = "views/lp/nannygai_FF.lib"
built = "$build/views/nannygai_FF.lib"

[[rebuilt]]
committed = "views/lp/nannygai_FF_early.lib"
built = "$build/views/nannygai_FF_early.lib"

# POWER

[power]
workload = "test=workload,random_hex=random.hex,corners_hex=corners.hex"   # the run's name
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# GOALS

[[goal]]
figure = "bench_subband_cycles"
min = 312
max = 312

[[goal]]
figure = "power_mw"                  # release 1.3: 30.87
max = 29.9
