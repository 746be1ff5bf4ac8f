include = "signoff/cx_pair.limits.toml"
design = "designs/cx_pair.json"

[files]
synth = "build/flow/cx_pair/synth.v"
odb = "build/flow/cx_pair/final.odb"
gds = "build/flow/cx_pair/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_64x32_c2"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis; functional mode holds scan_en and test_mode low"

[[coverage.exclude]]
module = "cx_pair_update"
text = ["valid_level ? STEP_W"]
reason = "unused symbol codes are replaced by 0 at the top's input register, so the update never sees one"
