include = "signoff/pirita_fde_compact.limits.toml"
design = "design.json"
related_clocks = [["clk_core", "clk_axi"]]

# the compact derivative: the base's synthesis laid out on a smaller outline
[vars]
flow = "build/flow"

[files]
synth = "build/synth/pirita_fde.v"
def = "$flow/results/asap7/pirita_fde/compact/6_final.def"
gds = "$flow/results/asap7/pirita_fde/compact/6_final.gds"

# hand-off views of the derivative, committed with it
[[rebuilt]]
committed = "views/compact/pirita_fde.lef"
built = "build/compact/views/pirita_fde.lef"

[[rebuilt]]
committed = "views/compact/*.lib"
built = "build/compact/views/liberty/*.lib"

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
model = ["tb/models/fakeram7_256x32.sv", "tb/models/sram_model_sp.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv", "tb/models/sram_model_sp.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv", "tb/models/sram_model_rf.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv", "tb/models/sram_model_rf.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv", "tb/models/sram_model_rf.sv"]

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

# bumps: the chip's 40 um checkerboard, offset as flow/compact/config.mk gives it, each a 10 um landing on its
# own rail's M7 straps
# The two source lists are written by flow/bump_sources.py from the routed DEF, and CI holds them to the placed grid.
[power]
sources.VDD = [["M7", 10.280, 2.960], ["M7", 10.280, 6.960], ["M7", 10.280, 10.960], ["M7", 13.480, 2.960], ["M7", 13.480, 6.960], ["M7", 13.480, 10.960], ["M7", 16.680, 2.960], ["M7", 16.680, 6.960], ["M7", 16.680, 10.960], ["M7", 10.280, 82.960], ["M7", 10.280, 86.960], ["M7", 10.280, 90.960], ["M7", 13.480, 82.960], ["M7", 13.480, 86.960], ["M7", 13.480, 90.960], ["M7", 16.680, 82.960], ["M7", 16.680, 86.960], ["M7", 16.680, 90.960], ["M7", 51.880, 42.960], ["M7", 51.880, 46.960], ["M7", 51.880, 50.960], ["M7", 55.080, 42.960], ["M7", 55.080, 46.960], ["M7", 55.080, 50.960], ["M7", 58.280, 42.960], ["M7", 58.280, 46.960], ["M7", 58.280, 50.960], ["M7", 51.880, 122.960], ["M7", 51.880, 126.960], ["M7", 51.880, 130.960], ["M7", 55.080, 122.960], ["M7", 55.080, 126.960], ["M7", 55.080, 130.960], ["M7", 58.280, 122.960], ["M7", 58.280, 126.960], ["M7", 58.280, 130.960], ["M7", 90.280, 2.960], ["M7", 90.280, 6.960], ["M7", 90.280, 10.960], ["M7", 93.480, 2.960], ["M7", 93.480, 6.960], ["M7", 93.480, 10.960], ["M7", 96.680, 2.960], ["M7", 96.680, 6.960], ["M7", 96.680, 10.960], ["M7", 90.280, 82.960], ["M7", 90.280, 86.960], ["M7", 90.280, 90.960], ["M7", 93.480, 82.960], ["M7", 93.480, 86.960], ["M7", 93.480, 90.960], ["M7", 96.680, 82.960], ["M7", 96.680, 86.960], ["M7", 96.680, 90.960], ["M7", 131.880, 42.960], ["M7", 131.880, 46.960], ["M7", 131.880, 50.960], ["M7", 135.080, 42.960], ["M7", 135.080, 46.960], ["M7", 135.080, 50.960], ["M7", 138.280, 42.960], ["M7", 138.280, 46.960], ["M7", 138.280, 50.960], ["M7", 131.880, 122.960], ["M7", 131.880, 126.960], ["M7", 131.880, 130.960], ["M7", 135.080, 122.960], ["M7", 135.080, 126.960], ["M7", 135.080, 130.960], ["M7", 138.280, 122.960], ["M7", 138.280, 126.960], ["M7", 138.280, 130.960], ["M7", 170.280, 2.960], ["M7", 170.280, 6.960], ["M7", 170.280, 10.960], ["M7", 173.480, 2.960], ["M7", 173.480, 6.960], ["M7", 173.480, 10.960], ["M7", 176.680, 2.960], ["M7", 176.680, 6.960], ["M7", 176.680, 10.960], ["M7", 170.280, 82.960], ["M7", 170.280, 86.960], ["M7", 170.280, 90.960], ["M7", 173.480, 82.960], ["M7", 173.480, 86.960], ["M7", 173.480, 90.960], ["M7", 176.680, 82.960], ["M7", 176.680, 86.960], ["M7", 176.680, 90.960], ["M7", 211.880, 42.960], ["M7", 211.880, 46.960], ["M7", 211.880, 50.960], ["M7", 215.080, 42.960], ["M7", 215.080, 46.960], ["M7", 215.080, 50.960], ["M7", 218.280, 42.960], ["M7", 218.280, 46.960], ["M7", 218.280, 50.960], ["M7", 211.880, 122.960], ["M7", 211.880, 126.960], ["M7", 211.880, 130.960], ["M7", 215.080, 122.960], ["M7", 215.080, 126.960], ["M7", 215.080, 130.960], ["M7", 218.280, 122.960], ["M7", 218.280, 126.960], ["M7", 218.280, 130.960], ["M7", 250.280, 2.960], ["M7", 250.280, 6.960], ["M7", 250.280, 10.960], ["M7", 253.480, 2.960], ["M7", 253.480, 6.960], ["M7", 253.480, 10.960], ["M7", 256.680, 2.960], ["M7", 256.680, 6.960], ["M7", 256.680, 10.960], ["M7", 250.280, 82.960], ["M7", 250.280, 86.960], ["M7", 250.280, 90.960], ["M7", 253.480, 82.960], ["M7", 253.480, 86.960], ["M7", 253.480, 90.960], ["M7", 256.680, 82.960], ["M7", 256.680, 86.960], ["M7", 256.680, 90.960]]
sources.VSS = [["M7", 11.880, 42.960], ["M7", 11.880, 46.960], ["M7", 11.880, 50.960], ["M7", 15.080, 42.960], ["M7", 15.080, 46.960], ["M7", 15.080, 50.960], ["M7", 18.280, 42.960], ["M7", 18.280, 46.960], ["M7", 18.280, 50.960], ["M7", 11.880, 122.960], ["M7", 11.880, 126.960], ["M7", 11.880, 130.960], ["M7", 15.080, 122.960], ["M7", 15.080, 126.960], ["M7", 15.080, 130.960], ["M7", 18.280, 122.960], ["M7", 18.280, 126.960], ["M7", 18.280, 130.960], ["M7", 50.280, 2.960], ["M7", 50.280, 6.960], ["M7", 50.280, 10.960], ["M7", 53.480, 2.960], ["M7", 53.480, 6.960], ["M7", 53.480, 10.960], ["M7", 56.680, 2.960], ["M7", 56.680, 6.960], ["M7", 56.680, 10.960], ["M7", 50.280, 82.960], ["M7", 50.280, 86.960], ["M7", 50.280, 90.960], ["M7", 53.480, 82.960], ["M7", 53.480, 86.960], ["M7", 53.480, 90.960], ["M7", 56.680, 82.960], ["M7", 56.680, 86.960], ["M7", 56.680, 90.960], ["M7", 91.880, 42.960], ["M7", 91.880, 46.960], ["M7", 91.880, 50.960], ["M7", 95.080, 42.960], ["M7", 95.080, 46.960], ["M7", 95.080, 50.960], ["M7", 98.280, 42.960], ["M7", 98.280, 46.960], ["M7", 98.280, 50.960], ["M7", 91.880, 122.960], ["M7", 91.880, 126.960], ["M7", 91.880, 130.960], ["M7", 95.080, 122.960], ["M7", 95.080, 126.960], ["M7", 95.080, 130.960], ["M7", 98.280, 122.960], ["M7", 98.280, 126.960], ["M7", 98.280, 130.960], ["M7", 130.280, 2.960], ["M7", 130.280, 6.960], ["M7", 130.280, 10.960], ["M7", 133.480, 2.960], ["M7", 133.480, 6.960], ["M7", 133.480, 10.960], ["M7", 136.680, 2.960], ["M7", 136.680, 6.960], ["M7", 136.680, 10.960], ["M7", 130.280, 82.960], ["M7", 130.280, 86.960], ["M7", 130.280, 90.960], ["M7", 133.480, 82.960], ["M7", 133.480, 86.960], ["M7", 133.480, 90.960], ["M7", 136.680, 82.960], ["M7", 136.680, 86.960], ["M7", 136.680, 90.960], ["M7", 171.880, 42.960], ["M7", 171.880, 46.960], ["M7", 171.880, 50.960], ["M7", 175.080, 42.960], ["M7", 175.080, 46.960], ["M7", 175.080, 50.960], ["M7", 178.280, 42.960], ["M7", 178.280, 46.960], ["M7", 178.280, 50.960], ["M7", 171.880, 122.960], ["M7", 171.880, 126.960], ["M7", 171.880, 130.960], ["M7", 175.080, 122.960], ["M7", 175.080, 126.960], ["M7", 175.080, 130.960], ["M7", 178.280, 122.960], ["M7", 178.280, 126.960], ["M7", 178.280, 130.960], ["M7", 210.280, 2.960], ["M7", 210.280, 6.960], ["M7", 210.280, 10.960], ["M7", 213.480, 2.960], ["M7", 213.480, 6.960], ["M7", 213.480, 10.960], ["M7", 216.680, 2.960], ["M7", 216.680, 6.960], ["M7", 216.680, 10.960], ["M7", 210.280, 82.960], ["M7", 210.280, 86.960], ["M7", 210.280, 90.960], ["M7", 213.480, 82.960], ["M7", 213.480, 86.960], ["M7", 213.480, 90.960], ["M7", 216.680, 82.960], ["M7", 216.680, 86.960], ["M7", 216.680, 90.960], ["M7", 251.880, 42.960], ["M7", 251.880, 46.960], ["M7", 251.880, 50.960], ["M7", 255.080, 42.960], ["M7", 255.080, 46.960], ["M7", 255.080, 50.960], ["M7", 258.280, 42.960], ["M7", 258.280, 46.960], ["M7", 258.280, 50.960], ["M7", 251.880, 122.960], ["M7", 251.880, 126.960], ["M7", 251.880, 130.960], ["M7", 255.080, 122.960], ["M7", 255.080, 126.960], ["M7", 255.080, 130.960], ["M7", 258.280, 122.960], ["M7", 258.280, 126.960], ["M7", 258.280, 130.960]]
