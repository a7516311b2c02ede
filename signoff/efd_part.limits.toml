# Euclase-EFD counting-table partition: the specification's limits

kind = "block"
kit = "asap7"

# twice the planned 23,000 cells, since synthesis settings alone move the count by half
cells = 46000

[limits]
# 3% per rail at 1.25 times peak is 2.4% at the peak workload; 0.4% of it is the partition's share
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 2.0

[[timing.clock]]
name = "clk"
modes = ["func", "mbist", "capture"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# outline fixed at RTL freeze: 158.76 x 79.38 um, the 2:1 rectangle that gives 53% utilization
[[goal]]
figure = "die_area_um2"
max = 12603.0
