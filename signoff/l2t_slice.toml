# the 133 MHz grade of release 1.0: core_clk at the SDCs' default of 7.5 ns
include = ["signoff/l2t_slice.limits.toml", "signoff/l2t_slice.common.toml", "signoff/l2t_slice.power.toml",
  "signoff/l2t_slice.$layout.toml"]
design = "design.json"

# CI judges the placed layout's outline with -D layout=06_detail_place
[vars]
layout = "10_finish"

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
