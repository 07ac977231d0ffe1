# The kit's extra DRC rules on the release 1.1 layout
# These rules run on one core for over an hour at this size, so they run once,
# apart from the sign-off, with `make eco-extra-rules`.
include = "signoff/pwmc.limits.toml"
design = "eco/design.json"

[files]
synth = "build/eco/synth/pwmc_chip.v"
odb = "build/eco/flow/final.odb"
gds = "build/eco/flow/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[decks]
extra_rules = true
