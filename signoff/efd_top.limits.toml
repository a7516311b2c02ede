# Euclase-EFD top level: the specification's limits

kind = "block"
kit = "asap7"

# twice the planned 18,000 cells of the top's own logic
cells = 36000

[limits]
# 3% per rail at 1.25 times peak is 2.4% at the peak workload; 2.0% of it is the top's share, bumps to partition pins
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 2.0

[[timing.clock]]
name = "clk"
modes = ["func", "mbist", "capture"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "axi_clk"
modes = ["func", "mbist", "capture"]
period_ns = 1.667
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "tck"
modes = ["func", "mbist", "shift", "capture"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = ["desc_*"]
modes = ["func", "mbist", "capture"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["deq_*"]
modes = ["func", "mbist", "capture"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["steer_*"]
modes = ["func", "mbist", "capture"]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["enq_in_*"]
modes = ["func", "mbist", "capture"]
input_ns = [0.0, 0.330]

[[timing.port]]
name = ["enq_out_*"]
modes = ["func", "mbist", "capture"]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func", "mbist", "capture"]
input_ns = [0.0, 0.670]
output_ns = [0.0, 0.670]

[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["func", "mbist", "shift", "capture"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_updates_per_cycle"
min = 4.0

[[goal]]
figure = "bench_decision_latency_cycles"
max = 15

[[goal]]
figure = "bench_bist_cycles"
max = 20000

# outline fixed at RTL freeze: 418.608 x 184.140 um, two partition outlines across with the spine, two up with
# a channel of 12 um at most
[[goal]]
figure = "die_area_um2"
max = 77083.0
