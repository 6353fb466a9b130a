include = "signoff/mtc_channel.limits.toml"
design = "designs/mtc_channel.json"

[files]
synth = "build/mtc_channel/synth/mtc_channel.v"
def = "build/mtc_channel/place/mtc_channel.def"
