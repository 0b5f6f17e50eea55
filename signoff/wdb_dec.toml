# ==============================================================================
# wdb_dec.toml  Decode partition sign-off configuration
# ==============================================================================
include = "signoff/wdb_dec.limits.toml"
design  = "designs/wdb_dec.json"

[files]
synth = "build/wdb_dec/results/asap7/wdb_dec/base/1_2_yosys.v"
odb   = "build/wdb_dec/results/asap7/wdb_dec/eco/6_final.odb"
gds   = "build/wdb_dec/results/asap7/wdb_dec/eco/6_final.gds"

# Port budgets: every crossing of the partition edge spends 40% of the cycle
# inside the partition and 60% outside, so 600 ps of each cycle is outside
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/wdb_dec/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wdb_dec/shift.sdc"]

# Memories, with the project's own models
[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# The top's ingress buffer, in the testbench around the partition
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops after floorplan and stitched after global placement"

# Power: each 256x64 counts 3 mW, of which Liberty gives 2.82 mW
[power]
macro_mw.fakeram_256x64 = 0.18
