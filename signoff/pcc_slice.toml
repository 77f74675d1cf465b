# ============================================================================
# pcc_slice.toml : sign-off configuration of the slice
# ============================================================================

include = "signoff/pcc_slice.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/pcc_slice.v"
def   = "build/flow/final/pcc_slice.def"
gds   = "build/flow/final/pcc_slice.gds"

# Memories
[[macro]]
name  = "fakeram7_2048x39"
model = ["tb/macros/fakeram7_2048x39.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]
