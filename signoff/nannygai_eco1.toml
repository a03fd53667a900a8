include = "signoff/nannygai.limits.toml"
name = "nannygai-eco1"
design = "eco/design.json"
patience = 3                         # flat, about 51,000 cells and six SRAMs

[files]
synth = "build/eco1/synth.v"         # the patched RTL, synthesized by the base flow's script
odb = "build/eco1/final.odb"
gds = "build/eco1/final.gds"

# FROZEN
# Release 1.2's final database. The ECO adds the patch's cells, removes the gates that the patch
# left without a load, and repairs slew, setup and hold around the patch, so placement and the clock
# tree are kept except for the cells below (run eco1, runs/eco1.rst).

[frozen]
start = "build/nannygai/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "removed: the 80 gates of the old pivot floor logic that the patch left without a load; moved: 9 cells that repair resized and legalization then shifted by at most one row (0.81 um); clock tree: the 5 new registers, which join the leaf nets of registers under the inverter's unit gate"
except = [
  "_139933_", "_139934_", "_139935_", "_139936_",
  "_139937_", "_139938_", "_139941_", "_139942_",
  "_139943_", "_139944_", "_139945_", "_139946_",
  "_139947_", "_139948_", "_139949_", "_139950_",
  "_139951_", "_139952_", "_139955_", "_139956_",
  "_139957_", "_139958_", "_139959_", "_139962_",
  "_139963_", "_139965_", "_139966_", "_139967_",
  "_139968_", "_139969_", "_139970_", "_139971_",
  "_139972_", "_139973_", "_139974_", "_139975_",
  "_139976_", "_139977_", "_139978_", "_139979_",
  "_139980_", "_139981_", "_139982_", "_139983_",
  "_139984_", "_139985_", "_139986_", "_139987_",
  "_139988_", "_139989_", "_139990_", "_139991_",
  "_139992_", "_139993_", "_139994_", "_139995_",
  "_139996_", "_139997_", "_139998_", "_139999_",
  "_140000_", "_140001_", "_140002_", "_140003_",
  "_140004_", "_140005_", "_140006_", "_140007_",
  "_163265_", "_163266_", "_163267_", "_163268_",
  "_163768_", "_163769_", "_163905_", "_163984_",
  "_163985_", "place13454", "place13590", "place13674",
  "_134339_", "_134388_", "_134466_", "_134658_",
  "u_gj.diagonal_msb[3].u_msb.split.u_low.split.u_low.split.u_high.split.high_index_reg", "u_ingest2.ev_frame_err_reg", "u_regs.row[10].word[19]_reg", "u_regs.row[13].word[36]_reg",
  "u_regs.row[26].word[58]_reg", "u_gj.floor_mask[17]_reg", "u_gj.handoff_narrow_q[0]_reg", "u_gj.handoff_narrow_q[1]_reg",
  "u_gj.handoff_narrow_q[2]_reg", "u_gj.handoff_narrow_q[3]_reg",
]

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

[[rebuilt]]
committed = "views/eco1/nannygai.lef"
built = "build/eco1/views/nannygai.lef"

[[rebuilt]]
committed = "views/eco1/nannygai_SS.lib"
built = "build/eco1/views/nannygai_SS.lib"

[[rebuilt]]
committed = "views/eco1/nannygai_SS_early.lib"
built = "build/eco1/views/nannygai_SS_early.lib"

[[rebuilt]]
committed = "views/eco1/nannygai_FF.lib"
built = "build/eco1/views/nannygai_FF.lib"

[[rebuilt]]
committed = "views/eco1/nannygai_FF_early.lib"
built = "build/eco1/views/nannygai_FF_early.lib"

# POWER

[power]
workload = "test=workload,random_hex=random.hex,corners_hex=corners.hex"   # the run's name
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# GOALS
# The plan of the ECO: 854 patch cells (849 gates and 5 registers) and up to 150 repair cells, 80
# dead gates and a few repair buffers removed, resizes and one-row shifts by repair only, and the
# nets of every changed pin rerouted.

[[goal]]
figure = "bench_subband_cycles"      # unchanged by the ECO
min = 312
max = 312

[[goal]]
figure = "cells_added"
max = 1000

[[goal]]
figure = "cells_removed"
max = 100

[[goal]]
figure = "cells_resized"
max = 200

[[goal]]
figure = "cells_moved"
max = 20

[[goal]]
figure = "nets_rerouted"
max = 2000
