include = "signoff/ceroxylon.limits.toml"
design = "design.json"

[files]
synth = "build/flow/ceroxylon/synth.v"
odb = "build/flow/ceroxylon/final.odb"
gds = "build/flow/ceroxylon/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_64x32_c2"
