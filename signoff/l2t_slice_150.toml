# the 150 MHz grade, judged on the same layout as the 133 MHz grade (signoff/l2t_slice.toml)
# design_150.json is design.json with core_clk at 6.666 ns, written by scripts/design_grade.py (make design-grades)
include = ["signoff/l2t_slice.limits.toml", "signoff/l2t_slice.common.toml", "signoff/l2t_slice.power.toml",
  "signoff/l2t_slice.$layout.toml", "signoff/l2t_slice_150.$layout.toml"]
design = "design_150.json"

# CI judges the placed layout's outline with -D layout=06_detail_place
[vars]
layout = "10_finish"

# modes, the main one first, with core_clk at the grade's period
[[mode]]
name = "func"
sdc = ["constraints/l2t_slice.func.sdc"]
vars = { PERIOD = "6.666" }

[[mode]]
name = "ring"
sdc = ["constraints/l2t_slice.ring.sdc"]
vars = { PERIOD = "6.666" }

[[mode]]
name = "shift"
sdc = ["constraints/l2t_slice.shift.sdc"]

