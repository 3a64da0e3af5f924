# Cluster top level
include = ["signoff/cluster.limits.toml", "signoff/cluster.power.toml"]
design = "designs/cluster.json"
patience = 8

# cfg_clk is clk divided by two outside the cluster, with rising edges aligned at the ports, and the
# SDC times the paths between them.
related_clocks = [["clk", "cfg_clk"]]

[files]
synth = "build/cluster/1_synth.v"
odb = "build/cluster/6_final.odb"
gds = "build/cluster/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[macro]]
name = "tile"
lef = "build/tile/tile.lef"
gds = "build/tile/6_final.gds"
lib = { slow = "build/tile/tile_slow.lib", typical = "build/tile/tile_typical.lib", fast = "build/tile/tile_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cluster_shift.sdc"]

# The functional constraints declare setup from the scan_in ports false, so the crossing search takes
# them as asynchronous inputs. Those into the cluster's own scan flops are scan paths, which it does
# not judge; these sixteen enter the tiles' scan_in pins.
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_tile*.scan_in"]
reason = "with scan_en at 0 in functional mode every scan flop loads its D input, and each scan_in port reaches only SI pins of scan flops in the tiles, so no value on it reaches a register (Tringa physical flow, section Port budgets; proved on the final netlists of both levels by make check-scan-isolation); hold from these ports is still timed, and the shift mode times them against its clock"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement"

[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
# Each SRAM bank counts 3.0 mW at full rate (Tringa compute cluster specification, Power grid). The
# banks are not macros of the cluster's layout: each tile instance counts its own sign-off run's
# power, in which the tile's power table adds 0.349 mW to each bank's 2.651 mW Liberty figure.

# Ports that the register block leaves unread or constant
[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "registers are 32-bit words and address bits [1:0] are ignored (Tringa cluster interface, AXI4-Lite slave)"

[[allow]]
what = "unread_input"
names = [
  "axi_wdata[8]", "axi_wdata[9]", "axi_wdata[10]", "axi_wdata[11]", "axi_wdata[12]",
  "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]",
  "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]",
  "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]",
  "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[1]",
  "axi_wstrb[2]", "axi_wstrb[3]"
]
reason = "every writable field is in byte 0, so only axi_wdata[7:0] and axi_wstrb[0] have an effect (Tringa cluster interface, AXI4-Lite slave)"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers only OKAY (0) or SLVERR (2), so bit 0 of both responses is always 0"

# Drivers, loads and the project's own port budgets
[[timing.port]]
name = ["clk", "cfg_clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["mesh_*", "axi_*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["rst_n", "cfg_rst_n", "scan_en", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.533]
output_ns = [0.0, 0.533]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Coverage exclusions
[[coverage.exclude]]
module = "axi_regs"
text = ["default: begin"]
reason = "the write and read state registers hold only their three named codes after cfg_rst_n, so the fourth code of each two-bit state never occurs"

[[coverage.exclude]]
module = "bist_sequencer"
text = ["default: begin"]
reason = "the sequencer state holds only its seven named codes after rst_n, so the eighth code of the three-bit state never occurs"

[[coverage.exclude]]
module = "int_alu"
text = ["default: result = sum[31:0];"]
reason = "the operation code is bit 30 and funct3 of a legal OP or OP-IMM word, and 0 for any other word, so the six unnamed codes never reach the ALU"
