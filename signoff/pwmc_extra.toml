# The kit's extra DRC rules on the final layout
# The main rules run in signoff/pwmc.toml. These run beside it, with --only drc,
# started by `make signoff` as soon as the final GDS exists; they take over two
# hours on one core for the largest deck.
include = "signoff/pwmc.limits.toml"
design = "design.json"

[files]
synth = "build/synth/pwmc_chip.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[decks]
extra_rules = true
