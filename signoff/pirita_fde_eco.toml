include = "signoff/pirita_fde_eco.limits.toml"
design = "$source/design.json"
related_clocks = [["clk_core", "clk_axi"]]

# the metal-only revision of release 1.2: the ECO's flow variant, judged against the synthesis of the patched RTL
# The patched sources' copy; -D source=build/eco/source_1_2 judges the patched bench on release 1.2's RTL.
[vars]
flow = "build/flow"
source = "build/eco/source"

[files]
synth = "build/eco/synth/pirita_fde.v"
def = "$flow/results/asap7/pirita_fde/eco_1_3/6_final.def"
gds = "$flow/results/asap7/pirita_fde/eco_1_3/6_final.gds"

# Only metal may change: the routed database of release 1.2 is the start.
[frozen]
start = "$flow/results/asap7/pirita_fde/base/6_final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"

# The abstract of release 1.2 holds. The rerouted wires move some output arcs beyond the rebuilt tolerance, so
# the ECO's timing models are committed beside 1.2's.
[[rebuilt]]
committed = "views/pirita_fde.lef"
built = "build/eco/views/pirita_fde.lef"

[[rebuilt]]
committed = "views/eco_1_3/*.lib"
built = "build/eco/views/liberty/*.lib"

# the seven-layer technology that the build derives from the kit
[platform]
lef = ["build/platform/asap7_7m/lef/asap7_tech_1x_201209.lef", "build/platform/asap7_7m/lef/asap7sc7p5t_28_R_1x_220121a.lef", "build/platform/asap7_7m/lef/asap7sc7p5t_28_L_1x_220121a.lef"]
gds = ["build/platform/asap7_7m/gds/asap7sc7p5t_28_R_220121a.gds", "build/platform/asap7_7m/gds/asap7sc7p5t_28_L_220121a.gds"]

[[corner]]
name = "SS"
role = "slow"
rcx = "build/platform/asap7_7m/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "build/platform/asap7_7m/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "build/platform/asap7_7m/rcx_patterns.rules"

# macros with the project's behavioural models
[[macro]]
name = "fakeram7_256x32"
model = ["$source/tb/models/fakeram7_256x32.sv", "$source/tb/models/sram_model_sp.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["$source/tb/models/fakeram_256x64.sv", "$source/tb/models/sram_model_sp.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["$source/tb/models/fakeregfile_128x64.sv", "$source/tb/models/sram_model_rf.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["$source/tb/models/fakeregfile_64x64.sv", "$source/tb/models/sram_model_rf.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["$source/tb/models/fakeregfile_32x46.sv", "$source/tb/models/sram_model_rf.sv"]

# drivers and loads at every port, and the budgets of shift mode and of the scan ports
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[mode]]
name = "func"
sdc = ["constraints/pirita_fde_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pirita_fde_shift.sdc"]

# crossings between clk_afe and clk_core, all inside the crossing FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_afe_fifo.write_gray", "u_afe_fifo.read_gray"]
modes = ["func"]
reason = "Gray pointers of the crossing FIFO, one bit changes at a time"

[[crossing]]
scheme = "synchroniser"
from = ["u_afe_fifo.write_open", "u_afe_fifo.overflow_toggle"]
modes = ["func"]
reason = "write side open and the overflow toggle of the crossing FIFO, single bits held for many cycles"

[[crossing]]
scheme = "qualified"
from = ["u_afe_fifo.storage"]
modes = ["func"]
reason = "FIFO words of afe_data and afe_cef_start, read only after their write pointer has crossed"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_axi_n", "rst_afe_n"]
modes = ["func"]
reason = "asynchronous reset ports, released through reset synchronizers in each domain"

# In shift mode every domain is held out of reset, so the reset ports reach only their synchronizers,
# and every clock runs at 10 ns.
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_axi_n", "rst_afe_n"]
modes = ["shift"]
reason = "the tester holds the resets steady while it shifts"

# AXI ports that the register map leaves unused
[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every access is answered OKAY, at unknown addresses too"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "the registers are 32-bit words at aligned addresses"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "no writable register has bits above 15"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# bumps: a 40 um checkerboard from 20 um inside the die corner, each a 10 um landing on its own rail's M7 straps
# The two source lists are written by flow/bump_sources.py from the routed DEF, and CI holds them to the placed grid.
[power]
sources.VDD = [["M7", 16.680, 16.000], ["M7", 16.680, 20.000], ["M7", 16.680, 24.000], ["M7", 19.880, 16.000], ["M7", 19.880, 20.000], ["M7", 19.880, 24.000], ["M7", 23.080, 16.000], ["M7", 23.080, 20.000], ["M7", 23.080, 24.000], ["M7", 16.680, 96.000], ["M7", 16.680, 100.000], ["M7", 16.680, 104.000], ["M7", 19.880, 96.000], ["M7", 19.880, 100.000], ["M7", 19.880, 104.000], ["M7", 23.080, 96.000], ["M7", 23.080, 100.000], ["M7", 23.080, 104.000], ["M7", 55.080, 56.000], ["M7", 55.080, 60.000], ["M7", 55.080, 64.000], ["M7", 58.280, 56.000], ["M7", 58.280, 60.000], ["M7", 58.280, 64.000], ["M7", 61.480, 56.000], ["M7", 61.480, 60.000], ["M7", 61.480, 64.000], ["M7", 64.680, 56.000], ["M7", 64.680, 60.000], ["M7", 64.680, 64.000], ["M7", 55.080, 136.000], ["M7", 55.080, 140.000], ["M7", 58.280, 136.000], ["M7", 58.280, 140.000], ["M7", 61.480, 136.000], ["M7", 61.480, 140.000], ["M7", 64.680, 136.000], ["M7", 64.680, 140.000], ["M7", 96.680, 16.000], ["M7", 96.680, 20.000], ["M7", 96.680, 24.000], ["M7", 99.880, 16.000], ["M7", 99.880, 20.000], ["M7", 99.880, 24.000], ["M7", 103.080, 16.000], ["M7", 103.080, 20.000], ["M7", 103.080, 24.000], ["M7", 96.680, 96.000], ["M7", 96.680, 100.000], ["M7", 96.680, 104.000], ["M7", 99.880, 96.000], ["M7", 99.880, 100.000], ["M7", 99.880, 104.000], ["M7", 103.080, 96.000], ["M7", 103.080, 100.000], ["M7", 103.080, 104.000], ["M7", 135.080, 56.000], ["M7", 135.080, 60.000], ["M7", 135.080, 64.000], ["M7", 138.280, 56.000], ["M7", 138.280, 60.000], ["M7", 138.280, 64.000], ["M7", 141.480, 56.000], ["M7", 141.480, 60.000], ["M7", 141.480, 64.000], ["M7", 144.680, 56.000], ["M7", 144.680, 60.000], ["M7", 144.680, 64.000], ["M7", 135.080, 136.000], ["M7", 135.080, 140.000], ["M7", 138.280, 136.000], ["M7", 138.280, 140.000], ["M7", 141.480, 136.000], ["M7", 141.480, 140.000], ["M7", 144.680, 136.000], ["M7", 144.680, 140.000], ["M7", 176.680, 16.000], ["M7", 176.680, 20.000], ["M7", 176.680, 24.000], ["M7", 179.880, 16.000], ["M7", 179.880, 20.000], ["M7", 179.880, 24.000], ["M7", 183.080, 16.000], ["M7", 183.080, 20.000], ["M7", 183.080, 24.000], ["M7", 176.680, 96.000], ["M7", 176.680, 100.000], ["M7", 176.680, 104.000], ["M7", 179.880, 96.000], ["M7", 179.880, 100.000], ["M7", 179.880, 104.000], ["M7", 183.080, 96.000], ["M7", 183.080, 100.000], ["M7", 183.080, 104.000], ["M7", 215.080, 56.000], ["M7", 215.080, 60.000], ["M7", 215.080, 64.000], ["M7", 218.280, 56.000], ["M7", 218.280, 60.000], ["M7", 218.280, 64.000], ["M7", 221.480, 56.000], ["M7", 221.480, 60.000], ["M7", 221.480, 64.000], ["M7", 224.680, 56.000], ["M7", 224.680, 60.000], ["M7", 224.680, 64.000], ["M7", 215.080, 136.000], ["M7", 215.080, 140.000], ["M7", 218.280, 136.000], ["M7", 218.280, 140.000], ["M7", 221.480, 136.000], ["M7", 221.480, 140.000], ["M7", 224.680, 136.000], ["M7", 224.680, 140.000], ["M7", 256.680, 16.000], ["M7", 256.680, 20.000], ["M7", 256.680, 24.000], ["M7", 259.880, 16.000], ["M7", 259.880, 20.000], ["M7", 259.880, 24.000], ["M7", 263.080, 16.000], ["M7", 263.080, 20.000], ["M7", 263.080, 24.000], ["M7", 256.680, 96.000], ["M7", 256.680, 100.000], ["M7", 256.680, 104.000], ["M7", 259.880, 96.000], ["M7", 259.880, 100.000], ["M7", 259.880, 104.000], ["M7", 263.080, 96.000], ["M7", 263.080, 100.000], ["M7", 263.080, 104.000]]
sources.VSS = [["M7", 15.080, 56.000], ["M7", 15.080, 60.000], ["M7", 15.080, 64.000], ["M7", 18.280, 56.000], ["M7", 18.280, 60.000], ["M7", 18.280, 64.000], ["M7", 21.480, 56.000], ["M7", 21.480, 60.000], ["M7", 21.480, 64.000], ["M7", 24.680, 56.000], ["M7", 24.680, 60.000], ["M7", 24.680, 64.000], ["M7", 15.080, 136.000], ["M7", 15.080, 140.000], ["M7", 18.280, 136.000], ["M7", 18.280, 140.000], ["M7", 21.480, 136.000], ["M7", 21.480, 140.000], ["M7", 24.680, 136.000], ["M7", 24.680, 140.000], ["M7", 56.680, 16.000], ["M7", 56.680, 20.000], ["M7", 56.680, 24.000], ["M7", 59.880, 16.000], ["M7", 59.880, 20.000], ["M7", 59.880, 24.000], ["M7", 63.080, 16.000], ["M7", 63.080, 20.000], ["M7", 63.080, 24.000], ["M7", 56.680, 96.000], ["M7", 56.680, 100.000], ["M7", 56.680, 104.000], ["M7", 59.880, 96.000], ["M7", 59.880, 100.000], ["M7", 59.880, 104.000], ["M7", 63.080, 96.000], ["M7", 63.080, 100.000], ["M7", 63.080, 104.000], ["M7", 95.080, 56.000], ["M7", 95.080, 60.000], ["M7", 95.080, 64.000], ["M7", 98.280, 56.000], ["M7", 98.280, 60.000], ["M7", 98.280, 64.000], ["M7", 101.480, 56.000], ["M7", 101.480, 60.000], ["M7", 101.480, 64.000], ["M7", 104.680, 56.000], ["M7", 104.680, 60.000], ["M7", 104.680, 64.000], ["M7", 95.080, 136.000], ["M7", 95.080, 140.000], ["M7", 98.280, 136.000], ["M7", 98.280, 140.000], ["M7", 101.480, 136.000], ["M7", 101.480, 140.000], ["M7", 104.680, 136.000], ["M7", 104.680, 140.000], ["M7", 136.680, 16.000], ["M7", 136.680, 20.000], ["M7", 136.680, 24.000], ["M7", 139.880, 16.000], ["M7", 139.880, 20.000], ["M7", 139.880, 24.000], ["M7", 143.080, 16.000], ["M7", 143.080, 20.000], ["M7", 143.080, 24.000], ["M7", 136.680, 96.000], ["M7", 136.680, 100.000], ["M7", 136.680, 104.000], ["M7", 139.880, 96.000], ["M7", 139.880, 100.000], ["M7", 139.880, 104.000], ["M7", 143.080, 96.000], ["M7", 143.080, 100.000], ["M7", 143.080, 104.000], ["M7", 175.080, 56.000], ["M7", 175.080, 60.000], ["M7", 175.080, 64.000], ["M7", 178.280, 56.000], ["M7", 178.280, 60.000], ["M7", 178.280, 64.000], ["M7", 181.480, 56.000], ["M7", 181.480, 60.000], ["M7", 181.480, 64.000], ["M7", 184.680, 56.000], ["M7", 184.680, 60.000], ["M7", 184.680, 64.000], ["M7", 175.080, 136.000], ["M7", 175.080, 140.000], ["M7", 178.280, 136.000], ["M7", 178.280, 140.000], ["M7", 181.480, 136.000], ["M7", 181.480, 140.000], ["M7", 184.680, 136.000], ["M7", 184.680, 140.000], ["M7", 216.680, 16.000], ["M7", 216.680, 20.000], ["M7", 216.680, 24.000], ["M7", 219.880, 16.000], ["M7", 219.880, 20.000], ["M7", 219.880, 24.000], ["M7", 223.080, 16.000], ["M7", 223.080, 20.000], ["M7", 223.080, 24.000], ["M7", 216.680, 96.000], ["M7", 216.680, 100.000], ["M7", 216.680, 104.000], ["M7", 219.880, 96.000], ["M7", 219.880, 100.000], ["M7", 219.880, 104.000], ["M7", 223.080, 96.000], ["M7", 223.080, 100.000], ["M7", 223.080, 104.000], ["M7", 255.080, 56.000], ["M7", 255.080, 60.000], ["M7", 255.080, 64.000], ["M7", 258.280, 56.000], ["M7", 258.280, 60.000], ["M7", 258.280, 64.000], ["M7", 261.480, 56.000], ["M7", 261.480, 60.000], ["M7", 261.480, 64.000], ["M7", 264.680, 56.000], ["M7", 264.680, 60.000], ["M7", 264.680, 64.000], ["M7", 255.080, 136.000], ["M7", 255.080, 140.000], ["M7", 258.280, 136.000], ["M7", 258.280, 140.000], ["M7", 261.480, 136.000], ["M7", 261.480, 140.000], ["M7", 264.680, 136.000], ["M7", 264.680, 140.000]]
