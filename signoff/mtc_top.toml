include = "signoff/mtc_top.limits.toml"
design = "designs/mtc_top.json"

[files]
synth = "build/mtc_top/synth/mtc_top.v"
def = "build/mtc_top/place/mtc_top.def"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]
