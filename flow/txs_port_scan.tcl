source flow/common.tcl
source flow/scan.tcl

load_stage
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]

set scan_enable [port_net $block scan_en]
set swapped [swap_scan_flops $block $scan_enable]
global_connect
puts "scan: $swapped flip-flops swapped to their scan twins"
check_scan_flops $block {}

# first placement, for the chain order only
global_placement -skip_io -density $::env(PLACE_DENSITY)

set cells {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lappend cells [list $inst {*}[center $inst]]
}
set chain_count $::env(SCAN_CHAINS)
set chains [slice_chains $cells $chain_count]

# stitching
# Each flop's QN feeds the next SI, so the data inverts at every stage.
set order [open $::env(SCAN_CHAIN_FILE) w]
puts $order "chain\tposition\tinstance"
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set previous [port_net $block "scan_in\[$chain\]"]
    set position 0
    foreach inst [lindex $chains $chain] {
        [$inst findITerm SI] connect $previous
        set previous [output_net $block [$inst findITerm QN] scan_${chain}_$position]
        puts $order "$chain\t$position\t[string map {\\ {}} [$inst getName]]"
        incr position
    }
    drive_scan_out $block $chain $previous
}
close $order
puts [format "scan: %d chains of %s flops" $chain_count [join [lmap chain $chains { llength $chain }] ", "]]

write_db $::env(OUT_FILE)
