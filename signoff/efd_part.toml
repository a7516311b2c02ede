include = "signoff/efd_part.limits.toml"
design = "designs/efd_part.json"

[files]
synth = "build/efd_part/synth.v"
def = "build/efd_part/final.def"
gds = "build/efd_part/final.gds"

[[mode]]
name = "func"
sdc = ["sdc/efd_part.sdc"]

[[mode]]
name = "mbist"
sdc = ["sdc/efd_part.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/efd_part.sdc"]

[[mode]]
name = "capture"
sdc = ["sdc/efd_part.sdc"]

# port budgets from the top's cycle plan, counted from the mean clock arrival that both levels share
[[timing.port]]
name = ["upd_*", "rst_n", "cfg_*", "drop_clear", "mbist_run", "test_mode", "enq_in_*"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["res_*", "drop_count", "init_done", "mbist_done", "mbist_fail", "enq_out_*"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_in"]
modes = ["shift"]
input_ns = [0.0, 5.5]

[[timing.port]]
name = ["scan_out"]
modes = ["shift"]
output_ns = [0.0, 4.5]

# The macro counts the specification's 2 mW alone: its view is the kit's, less the internal power groups
# (scripts/macro_power_view.py), and [power] adds the 2 mW to each instance.
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]
lib = { slow = "build/macro_views/fakeregfile_128x64.lib", typical = "build/macro_views/fakeregfile_128x64.lib", fast = "build/macro_views/fakeregfile_128x64.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added after placement; scan_en is 0 in functional mode"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch ends each chain, where it leaves the partition for the top"
