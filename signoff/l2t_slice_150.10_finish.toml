# goals of the 150 MHz grade that only the routed layout's timing measures

# the limits allow core_clk up to 7.5 ns, and this grade holds it to 6.666 ns
[[goal]]
figure = "period_ns"
max = 6.666
