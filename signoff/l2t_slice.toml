include = "signoff/l2t_slice.limits.toml"
design = "design.json"

[files]
synth = "build/synth/l2t_slice.v"
def = "build/flow/06_detail_place.def"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# modes, the main one first
[[mode]]
name = "func"
sdc = ["constraints/l2t_slice.func.sdc"]

[[mode]]
name = "ring"
sdc = ["constraints/l2t_slice.ring.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l2t_slice.shift.sdc"]

# the scan and ring outputs are unused outside their own modes, but every output keeps a budget
[[timing.port]]
name = "scan_out*"
modes = ["func", "ring"]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "ring_out"
modes = ["func"]
output_pct = [0.0, 40.0]

# scan is stitched by the flow after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by the flow after the first global placement"
