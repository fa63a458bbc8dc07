include = "signoff/ttd_part.limits.toml"
design = "designs/ttd_part.json"

[files]
synth = "build/ttd_part/synth.v"
odb = "build/ttd_part/final.odb"
gds = "build/ttd_part/final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["flow/ttd_part/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/ttd_part/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "register addresses are byte addresses of 32-bit words, so the two low bits are ignored"

# HAND-OFF VIEWS
# Committed for the level above, and written again by every build
[[rebuilt]]
committed = "views/ttd_part/ttd_part.lef"
built = "build/ttd_part/views/ttd_part.lef"

[[rebuilt]]
committed = "views/ttd_part/ttd_part_*.lib"
built = "build/ttd_part/views/ttd_part_*.lib"

[power]
workload = "test=workload"

# PORT BUDGETS
# The partition's own budgets from the specification, the same for every mirrored instance
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [-0.01, 0.5]
output_ns = [-0.03, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [-0.01, 3.0]
output_ns = [-0.03, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3
