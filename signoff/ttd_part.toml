include = "signoff/ttd_part.limits.toml"
design = "designs/ttd_part.json"

[files]
synth = "build/ttd_part/1_synth.v"
odb = "build/ttd_part/6_final.odb"
gds = "build/ttd_part/6_final.gds"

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

[power]
workload = "test=workload"
