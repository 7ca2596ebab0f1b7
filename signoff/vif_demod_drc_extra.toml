include = "signoff/vif_demod.limits.toml"
name = "vif_demod_drc_extra"
design = "design.json"
patience = 12

# The kit's extra DRC rules, which a release of this size leaves out, run on their own
# with a long time budget. The layout folder may be given with -D layout=FOLDER.
[vars]
layout = "build/flow"

[files]
synth = "$layout/synth/vif_demod.v"
def = "$layout/8_final.def"
gds = "$layout/vif_demod.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[decks]
extra_rules = true

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
