include = ["signoff/wcb_top.limits.toml", "signoff/wcb_top.common.toml"]

[files]
synth = "build/flow/wcb_top/synth.v"
odb = "build/flow/wcb_top/final.odb"
gds = "build/flow/wcb_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wcb_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wcb_top.sdc"]

# The mesh ports keep their func budgets in shift mode too.
[[timing.port]]
name = ["mesh0_*", "mesh1_*"]
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

