include = ["signoff/sas_former_125mhz.limits.toml", "signoff/sas_former_common.toml", "signoff/modes_125mhz.toml"]
design = "design_125mhz.json"

[files]
synth = "build/sas_former_125mhz/synth/sas_former.v"
def = "build/sas_former_125mhz/final/final.def"
gds = "build/sas_former_125mhz/final/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/sram_1p_512x64_model.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/sram_2p_256x32_model.sv"]

# Hand-off views of the 125 MHz grade, committed as built (make views-commit LEVEL=sas_former_125mhz)
[[rebuilt]]
committed = "views/125mhz/sas_former.lef"
built = "build/sas_former_125mhz/views/sas_former.lef"

[[rebuilt]]
committed = "views/125mhz/sas_former_*.lib"
built = "build/sas_former_125mhz/views/sas_former_*.lib"
