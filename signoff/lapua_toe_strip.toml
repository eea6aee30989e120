include = "signoff/lapua_toe_strip.limits.toml"
design = "design.json"

[files]
synth = "build/lapua_toe/synth/lapua_toe.v"
def = "build/lapua_toe_strip/final/lapua_toe_strip.def"
gds = "build/lapua_toe_strip/final/lapua_toe_strip.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.sv"]

[[mode]]
name = "func"
sdc = ["flow/constraints/lapua_toe.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/lapua_toe.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low and leaves scan_in unread"

# The strip revision is laid out again from the base's scan-inserted netlist
[frozen]
start = "build/lapua_toe/place/lapua_toe.v"
keep = ["logic", "ports"]
