set folder $::env(IR_DIR)
set partition $::env(PARTITION)

# typical corner
foreach lib [concat $::env(LIBS_TT) $::env(MACRO_LIBS) $::env(BLOCK_LIBS)] {
    read_liberty $lib
}

# The partitions are read from an abstract whose supply straps are cut into
# pieces, each a pin of its own, so that each copy draws its current evenly
# along its straps. Its real pins are whole straps, and the analysis would put
# a macro's current for each pin at that pin's middle.
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(PIECES_LEF)] {
    read_lef $lef
}
read_def $::env(DEF_FILE)
add_global_connection -net VDD -pin_pattern {^VDD(_[0-9]+)?$} -power
add_global_connection -net VSS -pin_pattern {^VSS(_[0-9]+)?$} -ground
global_connect

# layer resistance
# The kit gives M8 and M9 no values, and the drop analysis stops on a layer
# without one. They take M7's value per square (0.401 ohm at their 40 nm
# minimum width).
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 1.0025E-02 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 1.0025E-02 -capacitance 1.47030E-01

# constraints and parasitics, as in the timing sessions
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

# workload activity
read_vcd -scope $::env(VCD_SCOPE) $::env(VCD_FILE)
report_activity_annotation > $folder/activity.rpt
report_power > $folder/power.rpt
report_power -highest_power_instances 20 > $folder/power_instances.rpt

# partitions
# Their timing views carry no power, so each copy draws the power of the
# partition's own sign-off run, shared equally between its supply pieces.
set partition_watts [expr {$::env(PARTITION_POWER_MW) / 1000.0}]
set copies {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $partition} {
        set_pdnsim_inst_power -inst [$inst getName] -power $partition_watts
        lappend copies [$inst getName]
        foreach net {VDD VSS} {
            set pieces 0
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "" && [[$iterm getNet] getName] eq $net} {
                    incr pieces
                }
            }
            dict set piece_counts $net $pieces
        }
    }
}

# drop on each supply net, fed at the bumps
foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $folder/$net.vsrc -voltage_file $folder/$net.voltage.csv \
        -error_file $folder/$net.errors.txt
}

set summary [open $folder/summary.txt w]
puts $summary "partition $partition"
puts $summary "partition_copies [llength $copies]"
puts $summary "partition_instances $copies"
puts $summary "partition_power_w $partition_watts"
puts $summary "partition_pieces [dict get $piece_counts VDD] [dict get $piece_counts VSS]"
puts $summary "voltage_files VDD.voltage.csv VSS.voltage.csv"
puts $summary "session complete"
close $summary
