# Release 1.2 layout (base layers and metal revision 0)

[files]
synth = "build/synth/attr_decoder.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# bump sources, regenerated from the final layout
[[rebuilt]]
committed = "signoff/bumps.toml"
built = "build/targets/bumps.toml"
