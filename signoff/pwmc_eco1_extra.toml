# The kit's extra DRC rules on the ECO's layout (release 1.1 on)
# The main rules run in signoff/pwmc_eco1.toml. These run beside it, with --only drc,
# started by `make signoff` as soon as the ECO's final GDS exists; they take over two
# hours on one core for the largest deck.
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
