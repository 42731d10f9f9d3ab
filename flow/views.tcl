source flow/common.tcl

# one corner a session, so each view keeps its own clock-to-output
set corner $::env(VIEW_CORNER)
set libs [dict get [dict create ss LIBS_SS tt LIBS_TT ff LIBS_FF] $corner]
foreach lib [concat $::env($libs) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $::env(IN_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(SPEF_FILE)

set name $::env(LEVEL)
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$name.lef

    # mean clock arrival at the registers from the clock pin, which the top
    # balances its own registers against
    if {[info exists ::env(VIEW_CLOCK)]} {
        set lead [open $::env(VIEW_DIR)/${name}_clock.txt w]
        puts $lead [format %.2f [mean_clock_arrival $::env(VIEW_CLOCK)]]
        close $lead
    }
}
write_timing_model -library_name ${name}_$corner $::env(VIEW_DIR)/${name}_$corner.lib
