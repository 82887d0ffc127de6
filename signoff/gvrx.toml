# GVRX sign-off configuration

include = "signoff/gvrx.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# timing modes
[[mode]]
name = "func"
sdc = ["constraints/gvrx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gvrx_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/gvrx_capture.sdc"]

# memories
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_32x46"

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.v"]

# scan, added after synthesis
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and chains stitched after global placement"

# power from the sustained workload
[power]
workload = "test=workload"
