# Power report of a run by class, unit, register group, clock tree and net. The level's sign-off run is read by
# default. A trial gives its own power folder, activity and DEF, with POWER_TRIAL=1.
SIGNOFF_DIR ?= build/signoff/$(DESIGN)
POWER_DIR ?= $(SIGNOFF_DIR)/power
POWER_ACTIVITY ?= $(SIGNOFF_DIR)/activity/activity.tcl
POWER_SIGNOFF_REPORT ?= $(SIGNOFF_DIR)/report.json
POWER_DEF ?= $(BUILD)/final/final.def
POWER_REPORT ?= build/$(LEVEL)/power/report.rst
POWER_TRIAL ?=
POWER_FLAGS ?=
POWER_INPUTS = --power $(POWER_DIR) --activity $(POWER_ACTIVITY) --def $(POWER_DEF)

.PHONY: power-report power-report-faults

power-report:
	python3 flow/power_report.py $(POWER_INPUTS) $(if $(POWER_TRIAL),--trial,--report $(POWER_SIGNOFF_REPORT)) \
	    --out $(POWER_REPORT) $(POWER_FLAGS)

# The report on the sign-off run, which must pass, and on each broken input of tests/cases/power_report/, which
# it must fail on or refuse
POWER_FAULTS_OUT ?= build/$(LEVEL)/power/faults

power-report-faults:
	python3 tests/cases/power_report/faults.py $(POWER_INPUTS) --report $(POWER_SIGNOFF_REPORT) \
	    --out $(POWER_FAULTS_OUT) $(sort $(wildcard tests/cases/power_report/*.txt))
