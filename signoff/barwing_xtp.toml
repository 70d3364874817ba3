include = "signoff/barwing_xtp.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/barwing_xtp/1_synth.v"
odb = "build/flow/barwing_xtp/6_final.odb"
gds = "build/flow/barwing_xtp/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/barwing_xtp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/barwing_xtp_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "muxed-D scan chains are inserted after synthesis by the project's own script"
