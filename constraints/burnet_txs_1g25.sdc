# The top's constraints at the 1.25 GHz grade. Every figure that follows
# the core clock period is one of the grade's figures, which grade_1g25.tcl
# derives from the period (the specification, section "The 1.25 GHz
# grade"); the rest is release 1.0's. Release 1.0's own constraints stay in
# burnet_txs.sdc as released.
source constraints/grade_1g25.tcl

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# clocks
if {$mode eq "shift"} {
    create_clock -name core_clk -period 10000 [get_ports core_clk]
    create_clock -name hclk -period 10000 [get_ports hclk]
    set_clock_uncertainty -setup 75 [get_clocks {core_clk hclk}]
} else {
    create_clock -name core_clk -period $grade_core_period [get_ports core_clk]
    create_clock -name hclk -period 2500 [get_ports hclk]
    set_clock_uncertainty -setup $grade_core_setup_uncertainty [get_clocks core_clk]
    set_clock_uncertainty -setup 75 [get_clocks hclk]
}
set_clock_uncertainty -hold $grade_core_hold_uncertainty [get_clocks {core_clk hclk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk hclk}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the sram views are typical only, so they take twice the logic's derate
set srams [get_lib_cells -quiet */fakeram*]
if {[llength $srams]} {
    set_timing_derate -early 0.90 -cell_delay $srams
    set_timing_derate -late 1.10 -cell_delay $srams
}

# test controls
if {$mode eq "shift"} {
    # shift mode: the chains shift and the clock gates are forced open
    set_case_analysis 1 [get_ports scan_en]
    # shift mode: test_mode passes the reset pins through the synchronizers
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

# drivers and loads
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set dep_inputs [get_ports {dep*_ready}]
set dep_outputs [get_ports {dep*_valid dep*_data[*]}]
set tsu_inputs [get_ports {tsu_time[*] tsu_start}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $ahb_inputs
set_load 10 $ahb_outputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $dep_inputs
set_load 4 $dep_outputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $tsu_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {scan_in[*]}]
set_load 10 [get_ports {scan_out[*]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {core_rst_n hresetn}]

source /opt/signoff/sdc.tcl

# ahb-lite slave on hclk
set fabric [at_mean_arrival hclk]
set ahb_budget [expr {$mode eq "shift" ? 3000 : 1100}]
set_input_delay {*}$fabric -max $ahb_budget $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max $ahb_budget $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# departures on core_clk
set core [at_mean_arrival core_clk]
set dep_budget [expr {$mode eq "shift" ? 3000 : 350}]
set_input_delay {*}$core -max $dep_budget $dep_inputs
set_input_delay {*}$core -min 0 $dep_inputs
set_output_delay {*}$core -max $dep_budget $dep_outputs
set_output_delay {*}$core -min 0 $dep_outputs
# The frame builders count from the same mean arrival as the partitions'
# registers, which the fast corner clocks up to 20 ps after the top's own, so
# the layout gives the departures 30 ps more hold than the budget. That
# register shares only the clock's root with the output stage, so the
# departures also lose the common-path credit of the top's deeper tree (39 ps
# at the grade), which the layout keeps as 45 ps more setup, and so do the
# ready inputs. Their margin also leaves repair the room to delay the short
# branch of the output stage's credit count for hold.
if {$mode eq "layout"} {
    set_output_delay {*}$core -min -30 $dep_outputs
    set_output_delay {*}$core -max [expr {$dep_budget + 45}] $dep_outputs
    set_input_delay {*}$core -max [expr {$dep_budget + 45}] $dep_inputs
}

# time-sync unit on core_clk
set tsu_budget [expr {$mode eq "shift" ? 3000 : 435}]
set_input_delay {*}$core -max $tsu_budget $tsu_inputs
set_input_delay {*}$core -min 0 $tsu_inputs

# scan data on core_clk
# In functional mode the scan pins still reach the scan flops and the last
# lockup latches, so they stay timed. scan_in keeps half a core period. The
# last lockup latch opens on the falling edge, so scan_out leaves 100 ps
# outside, which the chip's test multiplexer can take since it passes
# scan_out only in test.
set scan_in_budget [expr {$mode eq "shift" ? 3000 : $grade_scan_in_budget}]
set scan_out_budget [expr {$mode eq "shift" ? 3000 : 100}]
set_input_delay {*}$core -max $scan_in_budget [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max $scan_out_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
# the same common-path credit as the departures', kept as setup in the layout
if {$mode eq "layout"} {
    set_output_delay {*}$core -max [expr {$scan_out_budget + 45}] [get_ports {scan_out[*]}]
    set_input_delay {*}$core -max [expr {$scan_in_budget + 45}] [get_ports {scan_in[*]}]
}

# The scan links into the partitions carry no data in functional mode: a
# partition's scan inputs reach only scan multiplexers that scan_en holds on
# their functional inputs, which the partition's sign-off RTL check proves
# with scan_en at 0. Shift mode times these links in full. The link into
# u_port0 comes from the top's hclk segment and keeps the crossing's bound.
if {$mode ne "shift"} {
    set_false_path -from [get_clocks core_clk] -through [get_pins {u_port*/scan_in[*]}]
}

# resets
# Both resets are asserted asynchronously and released through the two-flop
# synchronizers, so only the path into the synchronizers is bounded, to one
# period of the faster clock, and hold is not checked there. In shift mode
# test_mode passes the pins straight to the registers' resets, and the tester
# changes them only between shifts, so they are bounded to one shift period.
set reset_bound [expr {$mode eq "shift" ? 10000 : $grade_reset_bound}]
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports {core_rst_n hresetn}]
# asynchronous reset inputs: hold is left to the synchronizers
set_false_path -hold -from [get_ports {core_rst_n hresetn}]

# configuration bridge crossings
# In functional mode the clocks are asynchronous. The bridge holds its
# request, address and data stable until the two-flop synchronizer on the
# other side has seen the request toggle, so each crossing is bounded to one
# core period to keep the bits of a word together, and hold is not checked.
# In shift mode both clocks come from the tester's one scan clock, so paths
# between them are timed in full, hold included. The layout keeps the bound
# and repairs hold between the clocks as in shift mode, with their edges
# aligned.
if {$mode ne "shift"} {
    set_max_delay -ignore_clock_latency $grade_crossing_bound -from [get_clocks hclk] -to [get_clocks core_clk]
    set_max_delay -ignore_clock_latency $grade_crossing_bound -from [get_clocks core_clk] -to [get_clocks hclk]
}
if {$mode eq "func"} {
    set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
}
