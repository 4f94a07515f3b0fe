include = ["signoff/sas_former_eco1.limits.toml", "signoff/sas_former_common.toml", "signoff/modes_115mhz.toml"]
name = "sas_former_eco1"
design = "eco/design.json"

# The equivalence check takes the patched RTL as synthesized again (make eco-synth).
[files]
synth = "build/sas_former_eco1/synth/sas_former.v"
def = "build/sas_former_eco1/final/final.def"
gds = "build/sas_former_eco1/final/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["build/sas_former_eco1/src/tb/models/sram_1p_512x64_model.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["build/sas_former_eco1/src/tb/models/sram_2p_256x32_model.sv"]

# Metal-only change of the release 1.5 layout
[frozen]
start = "build/sas_former/final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
reason = "ECO 1 is made in metal alone on the spare cells of release 1.5, so its base layers, pins, outline, placement and clock tree stay those of the release 1.5 masks"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# Hand-off views of the ECO part
[[rebuilt]]
committed = "views/eco1/sas_former.lef"
built = "build/sas_former_eco1/views/sas_former.lef"

[[rebuilt]]
committed = "views/eco1/sas_former_*.lib"
built = "build/sas_former_eco1/views/sas_former_*.lib"
