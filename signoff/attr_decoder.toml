# Attribute decoder sign-off configuration
include = ["signoff/attr_decoder.limits.toml", "signoff/bumps.toml", "signoff/power_$variant.toml"]
name = "attr_decoder-$variant"
design = "design.json"
patience = 3

# Power workload: dense (func) or shift, chosen by -D variant=NAME
[vars]
variant = "dense"

[files]
synth = "build/synth/attr_decoder.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# memories
# The Liberty copies have no power groups, so that the clock-pin energy is not
# counted beside the access power that [power] macro_mw gives each macro.
[[macro]]
name = "fakeram_256x128"
lib = "build/targets/lib/fakeram_256x128.lib"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
lib = "build/targets/lib/fakeram_256x64.lib"
model = ["tb/models/fakeram_256x64.sv"]

# bump sources, regenerated from the final layout
[[rebuilt]]
committed = "signoff/bumps.toml"
built = "build/targets/bumps.toml"

# scan added after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after global placement"
