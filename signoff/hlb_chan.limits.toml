kind = "block"
kit = "asap7"
cells = 134000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# CLOCKS
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.02856]

[[timing.clock]]
name = ["clk_div2"]
modes = ["func"]
period_ns = 1.904
uncertainty_ns = [0.008, 0.05712]

[[timing.clock]]
name = ["clk_div4"]
modes = ["func"]
period_ns = 3.808
uncertainty_ns = [0.008, 0.11424]

[[timing.clock]]
name = ["ctl_clk_div2"]
modes = ["func"]
period_ns = 1.904
uncertainty_ns = [0.008, 0.05712]
optional = true

[[timing.clock]]
name = ["ctl_clk_div4"]
modes = ["func"]
period_ns = 3.808
uncertainty_ns = [0.008, 0.11424]
optional = true

[[timing.clock]]
name = ["clk_cfg"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# PORTS
[[timing.port]]
name = ["pc*_cmd*", "pc*_cpl*"]
modes = ["func"]
input_ns = [0.0, 0.670]
output_ns = [0.0, 0.670]

[[timing.port]]
name = ["pc*_sts*"]
modes = ["func"]
input_ns = [0.0, 1.900]
output_ns = [0.0, 1.900]

[[timing.port]]
name = ["cfg_*"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# GOALS
# Outline at the starting utilization of 68%, from the frozen RTL's cell area with its scan flops
[[goal]]
figure = "die_area_um2"
max = 17700
