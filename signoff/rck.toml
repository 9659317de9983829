include = ["signoff/rck.limits.toml", "signoff/rck_shared.toml"]
design = "designs/rck.json"

[files]
synth = "build/flow/rck/results/asap7/rck/base/1_2_yosys.v"
def = "build/flow/rck/results/asap7/rck/base/6_final.def"
gds = "build/flow/rck/results/asap7/rck/base/6_final.gds"
