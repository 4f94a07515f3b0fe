# Functional timing view of sas_former at one corner, and its abstract

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set out $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set_thread_count $threads

# One corner a session, because with several loaded the fast view takes the slow clock-to-output.
foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}
read_db $::env(FINAL_DIR)/final.odb
read_sdc $out/${top}_[lindex $modes 0].sdc
read_spef $::env(FINAL_DIR)/final_$corner.spef

write_timing_model -library_name ${top}_$corner -cell_name $top $out/${top}_$corner.lib
if {$corner eq [lindex $signoff_corners 0]} {
    write_abstract_lef $out/$top.lef
}
