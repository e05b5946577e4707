include = ["signoff/tsc.limits.toml", "signoff/tsc.common.toml"]
design = "design.json"

# A trial names another build folder with -D flow=..., or an earlier
# database with -D final=3_placed.
[vars]
flow = "build/flow"
final = "6_final"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/$final.odb"
gds = "$flow/$final.gds"
