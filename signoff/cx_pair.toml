include = "signoff/cx_pair.limits.toml"
design = "designs/cx_pair.json"

[files]
synth = "build/flow/cx_pair/synth.v"
odb = "build/flow/cx_pair/final.odb"
gds = "build/flow/cx_pair/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cx_pair.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cx_pair.sdc"]

[power]
workload = "test=workload"
from_ns = "sustained_start_ns"
to_ns = "sustained_end_ns"

[[macro]]
name = "RM_IHPSG13_2P_64x32_c2"
model = ["tb/models/RM_IHPSG13_2P_64x32_c2.sv", "build/models/RM_IHPSG13_2P_64x32_c2_kit.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis; functional mode holds scan_en and test_mode low"

[[coverage.exclude]]
module = "cx_pair_update"
text = ["valid_level ? STEP_W"]
reason = "unused symbol codes are replaced by 0 at the top's input register, so the update never sees one"

# Every partition port meets a top-level flop beside the partition's edge:
# each side takes 40% of the engine period, the channel wire the rest.
[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 20
