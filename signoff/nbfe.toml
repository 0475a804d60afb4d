include = ["signoff/nbfe.limits.toml", "signoff/nbfe_design.toml"]
design = "design.json"
patience = 4

# the final database after the timing ECO by default, or an earlier stage's or another build's while working
# (-D stage=6_final for the routed database before the ECO, -D stage=5_1_grt, -D flow=flow-r3)
[vars]
stage = "eco/6_final"
flow = "flow"

[files]
synth = "build/$flow/results/nbfe/1_synth.v"
odb = "build/$flow/results/nbfe/$stage.odb"
gds = "build/$flow/results/nbfe/$stage.gds"

[[mode]]
name = "func"
sdc = ["constraints/nbfe_func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/nbfe_scan.sdc"]
