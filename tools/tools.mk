# How each step calls its tool. The Makefile names only these variables.

# Synthesis: a Tcl script that takes its settings from the environment
SYNTH = gatesyn
SYNTH_CMD = $(SYNTH) tools/synth.tcl
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)

# Place and route. A stage runs tools/pnr_stage.tcl, which names the checks that end the stage and
# sources the stage's script. --no-guess stops a stage at a constraint that matches nothing, a snapped
# outline or any other default that the router would take silently, and the run record makes the exit
# code follow the named checks. Unconstrained endpoints are left to sign-off's early run, because the
# router's own check counts the forwarded clock port cfg_aclk among them.
PNR = laypnr
PNR_CMD = $(PNR) -exit -no_init -no_splash -threads $(THREADS) --no-guess
PNR_VERSION := $(shell $(PNR) --version 2>/dev/null)
pnr_checks_pdn = power_grid
pnr_checks_place = placement power_grid clocked
pnr_checks_tree = placement power_grid clocked
pnr_checks_cts = placement power_grid clocked
pnr_checks_route = placement power_grid routed route_violations antennas
pnr_checks_eco = placement power_grid routed route_violations antennas
pnr_checks_final = placement power_grid routed route_violations antennas clocked
# Analyses read a finished layout and report on it, so they run without the end checks and the stop at
# guessed defaults (the forwarded clock port counts as an unconstrained endpoint there).
PNR_ANALYSIS_CMD = $(PNR) -exit -no_init -no_splash -threads $(THREADS)
# $(1) stage, $(2) script, $(3) folder of the run record
pnr_stage = PNR_SCRIPT=$(2) PNR_CHECKS="$(pnr_checks_$(1))" $(PNR_CMD) --run-record $(3)/run.json tools/pnr_stage.tcl

# Simulation
SIM = poppy
SIM_CMD = $(SIM) sim
SIM_VERSION := $(shell $(SIM) --version 2>/dev/null)
# Netlist benches run the kit's cell and SRAM models without their timing. The caller puts the bench's
# top and its file list in place of {top} and {files}.
SIM_NETLIST_CMD = $(SIM_CMD) -nospecify -DFUNCTIONAL --timescale 1ns/1ps --top {top} -f {files}

# Equivalence of a netlist with the RTL
EQUIV = eqcheck
EQUIV_CMD = tools/equiv.sh
EQUIV_VERSION := $(shell $(EQUIV) --version 2>/dev/null)

# Unit benches
VERILATOR = verilator

# The power trials' simulations take the thread count of the layout runs, since the simulator takes every
# core by default.
POWER_SIM_ARGS ?= --threads $(THREADS) --build-threads $(THREADS)
