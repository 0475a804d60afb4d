include = ["signoff/nbfe_b.limits.toml", "signoff/nbfe.limits.toml", "signoff/nbfe_design.toml"]
design = "design.json"
patience = 4

# revision B's final database on revision A's by default, others while working (-D results=... -D stage=...)
[vars]
results = "build/eco_b/results"
stage = "6_final"
start = "build/flow/results/nbfe"

[files]
synth = "$start/1_synth.v"
odb = "$results/$stage.odb"
gds = "$results/6_final.gds"

[frozen]
start = "$start/eco/6_final.odb"
keep = ["ports", "logic", "clock_tree", "outline", "pins"]
except = ["demod_tvalid", "demod_tlast", "demod_tdata*", "demod_tready"]
reason = "the demodulator stream moves to the south edge (requirements, change order B)"

[[mode]]
name = "func"
sdc = ["constraints/nbfe_b_func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/nbfe_scan.sdc"]
