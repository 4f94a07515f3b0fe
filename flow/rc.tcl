# Wire and via parasitics of the estimates and the extraction

source $platform_dir/setRC.tcl

# The platform's file sets every via a thousandth of its cut resistance, and the database then holds that
# value, so the extraction saw the vias as shorts and the clock trunks came out up to 0.16 ns faster at the
# fast corner than at sign-off. The cuts get the technology LEF's resistance back, for the estimates (in
# kilohms) and for the extraction (in ohms).
foreach {layer ohms} $via_resistance {
    if {$layer ne "Cont"} {
        set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    }
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
