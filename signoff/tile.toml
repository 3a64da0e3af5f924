# Tile partition
include = "signoff/tile.limits.toml"
design = "designs/tile.json"
patience = 4

[files]
synth = "build/tile/1_synth.v"
odb = "build/tile/6_final.odb"
gds = "build/tile/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tile_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement"

[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
# Each SRAM bank counts 3.0 mW at full rate (Tringa compute cluster specification, Power grid). Its
# Liberty view gives 2.651 mW, since the bank is clocked every cycle: 1.345 pJ on each clock edge, both
# edges, at 937.5 MHz (2.522 mW), and 0.129 mW of leakage. The rest is added to each bank here.
macro_mw.fakeram_256x64 = 0.349

# Port budgets derived from the cluster's paths (see the physical flow guide)
[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["tx_*", "rx_*", "ctl_*", "bist_*"]
modes = ["func"]
input_ns = [0.0, 0.747]
output_ns = [0.0, 0.747]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = ["rst_n", "scan_*"]
modes = ["func"]
input_ns = [0.0, 0.533]
output_ns = [0.0, 0.533]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.0

# Coverage exclusions
[[coverage.exclude]]
module = "int_alu"
text = ["default: result = sum[31:0];"]
reason = "the operation code is bit 30 and funct3 of a legal OP or OP-IMM word, and 0 for any other word, so the six unnamed codes never reach the ALU"
