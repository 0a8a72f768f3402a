include = ["signoff/gae.limits.toml", "signoff/gae_common.toml"]
design = "design.json"
patience = 8

[vars]
build = "build/gae"                 # make signoff passes the build folder of its run

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"
