kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 1.5

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "clk_mesh"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_agent"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "agt_*"
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "msh_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
corner = "SS"
macro_mw.fakeram7_128x64 = 2.0

[[goal]]
figure = "bench_ingress_pct"
min = 100

[[goal]]
figure = "bench_egress_pct"
min = 100

[[goal]]
figure = "bench_request_latency_cycles"
max = 9

[[goal]]
figure = "bench_resend_latency_cycles"
max = 7

[[goal]]
figure = "die_area_um2"
max = 44426
