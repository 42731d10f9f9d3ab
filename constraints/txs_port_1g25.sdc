# The partition's constraints at the 1.25 GHz grade. Every figure that
# follows the core clock period is one of the grade's figures, which
# grade_1g25.tcl derives from the period (the specification, section "The
# 1.25 GHz grade"); the rest is release 1.0's. Release 1.0's own constraints
# stay in txs_port.sdc as released.
source constraints/grade_1g25.tcl

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# core clock
if {$mode eq "shift"} {
    create_clock -name core_clk -period 10000 [get_ports core_clk]
    set_clock_uncertainty -setup 75 [get_clocks core_clk]
} else {
    create_clock -name core_clk -period $grade_core_period [get_ports core_clk]
    set_clock_uncertainty -setup $grade_core_setup_uncertainty [get_clocks core_clk]
}
set_clock_uncertainty -hold $grade_core_hold_uncertainty [get_clocks core_clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports core_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the sram views are typical only, so they take twice the logic's derate
set srams [get_lib_cells */fakeram*]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

# test controls
if {$mode eq "shift"} {
    # shift mode: the chains shift and the clock gates are forced open
    set_case_analysis 1 [get_ports scan_en]
    # shift mode: test_mode is held high by the tester throughout test
    set_case_analysis 1 [get_ports test_mode]
} elseif {$mode eq "layout"} {
    # layout: test_mode as in functional mode, and scan_en left free so
    # that hold repair covers the shift paths too
    set_case_analysis 0 [get_ports test_mode]
} else {
    # functional mode: scan_en is tied low by the chip outside test
    set_case_analysis 0 [get_ports scan_en]
    # functional mode: test_mode is tied low by the chip outside test
    set_case_analysis 0 [get_ports test_mode]
}

# drivers and loads of the top's boundary registers and wires
set boundary_inputs [get_ports {core_rst_n cfg_req cfg_write cfg_addr[*] cfg_wdata[*] now[*] dep_ready scan_in[*]}]
set boundary_outputs [get_ports {cfg_ack cfg_rdata[*] dep_valid dep_data[*] scan_out[*]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $boundary_inputs
set_load 4 $boundary_outputs

source /opt/signoff/sdc.tcl

# port budgets
# A boundary register on each side, with up to about 270 um of wire to the
# top's register in the strip. The top's side takes the grade's share of the
# period in both directions, and the partition the rest, from its pin to its
# first register and from its last register to its pin.
set outside [at_mean_arrival core_clk]
set budget [expr {$mode eq "shift" ? 3000 : $grade_partition_port_outside}]
set_input_delay {*}$outside -max $budget $boundary_inputs
set_input_delay {*}$outside -min 0 $boundary_inputs
set_output_delay {*}$outside -max $budget $boundary_outputs
set_output_delay {*}$outside -min 0 $boundary_outputs
