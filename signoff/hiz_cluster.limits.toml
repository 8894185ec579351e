kind = "block"
kit = "asap7"
cells = 14000

[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 2.4

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "quad_in_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "result_*"
modes = ["func"]
output_ns = [0.0, 0.56]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "amb_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cpl_*"
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "l2_*"
modes = ["func"]
input_ns = [0.0, 0.61]
output_ns = [0.0, 0.61]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "s_axi_aw*"
modes = ["func"]
input_ns = [0.0, 0.89]
output_ns = [0.0, 0.89]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "s_axi_w*"
modes = ["func"]
input_ns = [0.0, 0.89]
output_ns = [0.0, 0.89]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "s_axi_b*"
modes = ["func"]
input_ns = [0.0, 0.89]
output_ns = [0.0, 0.89]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "s_axi_ar*"
modes = ["func"]
input_ns = [0.0, 0.89]
output_ns = [0.0, 0.89]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "s_axi_r*"
modes = ["func"]
input_ns = [0.0, 0.89]
output_ns = [0.0, 0.89]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_quads_per_clock"
min = 4.0

[[goal]]
figure = "bench_hit_latency_clocks"
max = 12

# outline fixed at RTL freeze: four slice outlines along the north with 2.16 um
# channels and the backing-store strip below them (299.376 x 251.91 um)
[[goal]]
figure = "die_area_um2"
max = 75416
