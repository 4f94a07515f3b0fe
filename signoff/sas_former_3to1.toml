include = ["signoff/sas_former_3to1.limits.toml", "signoff/sas_former_common.toml", "signoff/modes_115mhz.toml"]
design = "design_3to1.json"

[files]
synth = "build/sas_former_3to1/synth/sas_former.v"
def = "build/sas_former_3to1/final/final.def"
gds = "build/sas_former_3to1/final/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/sram_1p_512x64_model.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/sram_2p_256x32_model.sv"]

# Hand-off views of the 3:1 outline, committed as built (make views-commit LEVEL=sas_former_3to1)
[[rebuilt]]
committed = "views/3to1/sas_former.lef"
built = "build/sas_former_3to1/views/sas_former.lef"

[[rebuilt]]
committed = "views/3to1/sas_former_*.lib"
built = "build/sas_former_3to1/views/sas_former_*.lib"
