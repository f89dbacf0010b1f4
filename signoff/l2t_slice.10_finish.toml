# goals of the routed layout, which a run on the placed design (-D layout=06_detail_place) cannot measure

# the slice's share of the 3% drop on each rail; the chip's grid down to the TopMetal1 pins takes the other 2%
[[goal]]
figure = "ir_drop_pct"
max = 1.0
