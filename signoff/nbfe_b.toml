include = ["signoff/nbfe_b.limits.toml", "signoff/nbfe.limits.toml", "signoff/nbfe_design.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/nbfe/1_synth.v"
odb = "build/eco_b/results/6_final.odb"
gds = "build/eco_b/results/6_final.gds"

[frozen]
start = "build/flow/results/nbfe/6_final.odb"
keep = ["ports", "logic", "clock_tree", "outline", "pins"]
except = ["demod_tvalid", "demod_tlast", "demod_tdata*", "demod_tready"]
reason = "revision B moves the demodulator pins to the south edge"

[[mode]]
name = "func"
sdc = ["constraints/nbfe_b_func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/nbfe_scan.sdc"]
