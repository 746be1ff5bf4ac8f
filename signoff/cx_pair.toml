include = "signoff/cx_pair.limits.toml"
design = "designs/cx_pair.json"

[files]
synth = "build/flow/cx_pair/synth.v"
odb = "build/flow/cx_pair/final.odb"
gds = "build/flow/cx_pair/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_64x32_c2"
