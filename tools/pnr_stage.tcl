# One layout stage: names the checks that end the run, then runs the stage's script
if {[llength $::env(PNR_CHECKS)]} {
    check_run $::env(PNR_CHECKS)
}
source $::env(PNR_SCRIPT)
