include = "signoff/gaur_bte.limits.toml"
design = "design.json"
name = "gaur_bte-$variant"

[vars]
variant = "base"

[files]
synth = "build/$variant/synth/gaur_bte.v"
odb = "build/$variant/route/final.odb"
gds = "build/$variant/gds/gaur_bte.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
