include = ["signoff/efd_top.limits.toml", "signoff/efd_top_bumps.toml"]
design = "design.json"
# the timing audits of the flat top take about 80 minutes a mode on one thread
patience = 8

[vars]
# the partition's views; CI judges the top early against views of the placed partition
part_views = "build/efd_part/views"

[files]
synth = "build/efd_top/synth.v"
def = "build/efd_top/final.def"
gds = "build/efd_top/final.gds"

[[mode]]
name = "func"
sdc = ["sdc/efd_top.sdc"]

[[mode]]
name = "mbist"
sdc = ["sdc/efd_top.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/efd_top.sdc"]

[[mode]]
name = "capture"
sdc = ["sdc/efd_top.sdc"]

# The macro counts the specification's 2 mW alone: its view is the kit's, less the internal power groups
# (scripts/macro_power_view.py), and [power] adds the 2 mW to each instance.
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]
lib = { slow = "build/macro_views/fakeregfile_128x64.lib", typical = "build/macro_views/fakeregfile_128x64.lib", fast = "build/macro_views/fakeregfile_128x64.lib" }

[[macro]]
name = "efd_part"
lef = "$part_views/efd_part.lef"
gds = "build/efd_part/final.gds"
lib = { slow = "$part_views/efd_part_slow.lib", typical = "$part_views/efd_part_typical.lib", fast = "$part_views/efd_part_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added after placement; scan_en is 0 in functional mode"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a chain changes clock or crosses a partition edge"

[[allow]]
what = "constant_output"
names = ["steer_flow[10]", "steer_flow[11]", "steer_flow[22]", "steer_flow[23]", "steer_flow[34]", "steer_flow[35]",
         "steer_flow[46]", "steer_flow[47]"]
reason = "the top two bits of each lane's flow index are the lane number, so lane k drives k there"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "registers are 32-bit words, so the two low byte-address bits are ignored"

[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axi_aresetn"]
modes = ["func", "mbist"]
reason = "each functional reset is released through a two-flop reset synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "s_axi_aresetn"]
modes = ["shift", "capture"]
reason = "test mode bypasses the reset synchronizers, and the tester changes the resets only between patterns"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "the TAP clears directly from trst_n as IEEE 1149.1 requires, and tms holds it in test-logic-reset while trst_n is released"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_run*"]
to = ["u_sync_bist_run.meta*"]
reason = "the BIST run bit reaches clk through a two-flop synchronizer; test mode crosses the same way, but every mode holds it by case analysis, so it shows as no crossing"

[[crossing]]
scheme = "synchroniser"
from = ["*"]
to = ["u_sync_bist_status.meta*"]
reason = "the BIST status bits reach tck through two-flop synchronizers; the fail bits and cycle count are final two clk edges before the done bits show, so a capture that sees the done bits set sees the final status, which then stays static"
