include = "signoff/wcb_slice.limits.toml"
design = "designs/wcb_slice.json"

[files]
synth = "build/flow/wcb_slice/synth.v"
odb = "build/flow/wcb_slice/final.odb"
gds = "build/flow/wcb_slice/final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/wcb_macro_writes_pkg.sv", "sim/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/wcb_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wcb_slice.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL declares the ports and ties the outputs low"

# The partition's port budgets are derived from the top's floorplan in the
# specification (Partition port budgets). They are the project's, not locked.
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["feed_*", "req_*", "map_mark*", "high_watermark*", "age_period*", "flush_*", "event_*",
        "two_mark_decode", "stale_return", "rst_n", "scan_*"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["ret_*", "drain_*"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.480]
