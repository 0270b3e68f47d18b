include = ["signoff/ldpc_core.limits.toml", "signoff/ldpc_core.bumps.toml", "signoff/ldpc_core.common.toml"]

# the flow's build folder; another one with -D build=FOLDER
[vars]
build = "build/ldpc_core"

[files]
synth = "$build/1_synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

