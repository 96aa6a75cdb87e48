include = ["signoff/fsed_top.limits.toml", "signoff/fsed_top_common.toml", "signoff/fsed_top_modes.toml"]
design = "designs/fsed_top.json"
# the decks read the lanes' layout too
patience = 3

[files]
synth = "build/fsed_top/results/1_synth.v"
odb = "build/fsed_top/results/6_final.odb"
gds = "build/fsed_top/results/6_final.gds"

