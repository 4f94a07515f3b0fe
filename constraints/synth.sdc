# Constraints of synthesis: the functional mode, with rst_n and test_mode timed as inputs of clk
# (constraints/crossings.sdc). Layout and sign-off read the mode files func.sdc,
# shift.sdc, capture.sdc and mbist.sdc.
set sdc_synthesis 1
source [file join [file dirname [info script]] func.sdc]
