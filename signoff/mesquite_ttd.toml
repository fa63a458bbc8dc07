include = ["signoff/mesquite_ttd.limits.toml", "signoff/mesquite_ttd.bumps.toml"]
design = "designs/mesquite_ttd.json"

[files]
synth = "build/mesquite_ttd/synth.v"
odb = "build/mesquite_ttd/final.odb"
gds = "build/mesquite_ttd/final.gds"

[[macro]]
name = "ttd_part"
lef = "build/ttd_part/views/ttd_part.lef"
gds = "build/ttd_part/final.gds"
lib = { slow = "build/ttd_part/views/ttd_part_SS.lib", typical = "build/ttd_part/views/ttd_part_TT.lib", fast = "build/ttd_part/views/ttd_part_FF.lib" }
report = "build/signoff/ttd_part/report.json"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["flow/mesquite_ttd/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/mesquite_ttd/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, in the spine and in each partition"

# HAND-OFF VIEWS
# Committed for the level above, and written again by every build
[[rebuilt]]
committed = "views/mesquite_ttd/mesquite_ttd.lef"
built = "build/mesquite_ttd/views/mesquite_ttd.lef"

[[rebuilt]]
committed = "views/mesquite_ttd/mesquite_ttd_*.lib"
built = "build/mesquite_ttd/views/mesquite_ttd_*.lib"

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_spine.u_ring_cdc.ack_level", "u_spine.u_ring_cdc.flag_ack", "u_spine.u_ring_cdc.request_level", "u_spine.u_ring_cdc.reset_flag"]
reason = "the four-phase request and acknowledge levels and the reset flag and its acknowledge cross between clk and ring_clk through two-flop synchronizers"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_spine.u_ring_reset.meta", "u_spine.u_ring_reset.sync_rst_n"]
reason = "the ring reset is asserted asynchronously and released through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_spine.u_core_reset.meta", "u_spine.u_core_reset.sync_rst_n"]
reason = "the core reset is asserted asynchronously and released through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_spine.u_ring_reset.sync_rst_n"]
reason = "the ring side's reset reaches the core side only through its own two-flop synchronizer, u_ring_live_sync"

[[crossing]]
scheme = "qualified"
from = ["u_spine.u_ring_node.request_addr", "u_spine.u_ring_node.request_we", "u_spine.u_ring_node.request_data"]
to = ["u_spine.u_cfg_ctrl.offset", "u_spine.u_cfg_ctrl.space", "u_spine.u_cfg_ctrl.cfg_we", "u_spine.u_cfg_ctrl.cfg_wdata"]
reason = "the request word is held while its request level crosses, and the core captures it only once the synchronized level has risen"

[[crossing]]
scheme = "qualified"
from = ["u_spine.u_cfg_ctrl.req_rdata"]
to = ["u_spine.u_ring_node.request_data"]
reason = "the response word is held while the acknowledge level crosses, and the ring node captures it only once the synchronized level has risen"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_part*.scan_in"]
modes = ["func"]
reason = "in functional mode scan_en is 0, so the partitions' scan inputs reach only scan multiplexers that select the functional data"

[power]
workload = "test=workload"

# PORT DRIVERS, LOADS AND SHIFT BUDGETS
# The functional budgets are the locked ones; every port has the same driver and load in both modes
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
