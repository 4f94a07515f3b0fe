# Modes of the 115 MHz grade. The constraints read the grade's periods and uncertainties from
# constraints/grade_115mhz.sdc, which SAS_GRADE names.

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { SAS_GRADE = "115mhz" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { SAS_GRADE = "115mhz" }

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
vars = { SAS_GRADE = "115mhz" }

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]
vars = { SAS_GRADE = "115mhz" }
