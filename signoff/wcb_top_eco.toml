include = ["signoff/wcb_top.limits.toml", "signoff/wcb_top.common.toml"]

# ECO revision: mesh port 1 on the east edge, both mesh ports at 500 ps in and
# for ready (eco/mesh_port_move.tcl on the base's routed database)
[files]
synth = "build/flow/wcb_top/synth.v"
odb = "build/flow/wcb_top_eco/final.odb"
gds = "build/flow/wcb_top_eco/final.gds"

[[mode]]
name = "func"
sdc = ["build/flow/wcb_top_eco/wcb_top.sdc"]

[[mode]]
name = "shift"
sdc = ["build/flow/wcb_top_eco/wcb_top.sdc"]

# The revised mesh stop's budgets, in both modes
[[timing.port]]
name = ["mesh0_*", "mesh1_*"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# The revision adds buffers and wires to the base's repaired routed database
# (after its slew stage) and keeps its logic, clock trees, partitions and every
# placed cell.
[frozen]
start = "build/flow/wcb_top/slew.odb"
keep = ["logic", "clock_tree", "placement", "outline"]
reason = "an ECO on the signed-off base: only port 1's pins move, reached by buffers on the existing registers"

# At most 4% of the top's cells added or moved
[[goal]]
figure = "eco_disturbed_pct"
value = "100.0 * (cells_added + cells_moved) / placed_cells"
max = 4.0

# A revision SDC that kept the base's 400 ps must fail the port budgets
[[fault]]
patch = "tests/faults/eco_mesh_budget.patch"
build = "make build/flow/wcb_top_eco/wcb_top.sdc"
fails = "sdc:input_delay/func"
