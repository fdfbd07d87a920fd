# Mangaba-TLSRX engine top: the specification's limits
kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# receive input, west edge
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# output to the DMA engine, east edge
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# sustained AES-128 and AES-256 workloads, per slice
[[goal]]
figure = "aes128_gbps_per_slice"
value = "bench_aes128_gbps / bench_slices"
min = 13.5

[[goal]]
figure = "aes256_gbps_per_slice"
value = "bench_aes256_gbps / bench_slices"
min = 9.64

# outline at RTL freeze: six slices at 56% utilization, two rows of three
[[goal]]
figure = "die_area_um2"
max = 220486
