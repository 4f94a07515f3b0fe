include = ["signoff/sas_former.limits.toml", "signoff/sas_former_common.toml", "signoff/modes_115mhz.toml"]
design = "design.json"

[files]
synth = "build/sas_former/synth/sas_former.v"
def = "build/sas_former/final/final.def"
gds = "build/sas_former/final/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/sram_1p_512x64_model.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/sram_2p_256x32_model.sv"]

# Hand-off views, committed as built (make views-commit)
[[rebuilt]]
committed = "views/sas_former.lef"
built = "build/sas_former/views/sas_former.lef"

[[rebuilt]]
committed = "views/sas_former_*.lib"
built = "build/sas_former/views/sas_former_*.lib"
