# SPEED GRADE
# The 800 MHz product and its 900 MHz grade share these constraints. A run of the
# grade sets SPEED_GRADE to 900 in its environment; without it they time 800 MHz.
# At 900 MHz the bench runs hclk at 2.002 to 2.014 core periods, and the power
# analysis lets no clock run faster than its constraint, so hclk is timed at two
# core periods (450 MHz), stricter than the bus fabric's 400 MHz.
set speed_grade [expr {[info exists ::env(SPEED_GRADE)] ? $::env(SPEED_GRADE) : 800}]
switch -- $speed_grade {
    800 {
        set core_period 1250
        set bus_period 2500
        set core_setup_uncertainty 37.5
    }
    900 {
        set core_period 1111
        set bus_period 2222
        set core_setup_uncertainty 33.4
    }
    default {
        error "no speed grade $speed_grade"
    }
}

# CLOCKS
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name hclk -period $bus_period [get_ports hclk]

set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so it carries twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# MODE
# The tester holds scan_en low in functional mode. This also takes the clock gates'
# test pins and the scan gating of the SRAM enables out of the timing.
set_case_analysis 0 [get_ports scan_en]

# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# BUNDLE PORT (clk)
set clk_outside [at_mean_arrival clk]

set bundle_inputs [get_ports {bundle_valid bundle_data[*]}]
set_input_delay {*}$clk_outside -max 450 $bundle_inputs
set_input_delay {*}$clk_outside -min 0 $bundle_inputs
set_output_delay {*}$clk_outside -max 450 [get_ports bundle_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports bundle_ready]

# SAMPLE INPUT STREAM (clk)
set stream_in_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tlast}]
set_input_delay {*}$clk_outside -max 500 $stream_in_inputs
set_input_delay {*}$clk_outside -min 0 $stream_in_inputs
set_output_delay {*}$clk_outside -max 500 [get_ports s_axis_tready]
set_output_delay {*}$clk_outside -min 0 [get_ports s_axis_tready]

# SAMPLE OUTPUT STREAM (clk)
set stream_out_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast}]
set_output_delay {*}$clk_outside -max 550 $stream_out_outputs
set_output_delay {*}$clk_outside -min 0 $stream_out_outputs
set_input_delay {*}$clk_outside -max 550 [get_ports m_axis_tready]
set_input_delay {*}$clk_outside -min 0 [get_ports m_axis_tready]

# SCAN PORTS (clk)
# The chains are idle in this mode, but their ports are stitched to real flops, so
# they keep 250 ps, 20% of the 800 MHz period, as budget rather than being left
# unconstrained.
set_input_delay {*}$clk_outside -max 250 [get_ports {scan_in[*]}]
set_input_delay {*}$clk_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$clk_outside -max 250 [get_ports {scan_out[*]}]
set_output_delay {*}$clk_outside -min 0 [get_ports {scan_out[*]}]

# AHB-LITE PORT (hclk)
# hresetn is released synchronously by the bus system, so it is timed like the other
# bus inputs.
set hclk_outside [at_mean_arrival hclk]

set bus_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set bus_outputs [get_ports {hreadyout hrdata[*] hresp}]
set_input_delay {*}$hclk_outside -max 1100 $bus_inputs
set_input_delay {*}$hclk_outside -min 0 $bus_inputs
set_output_delay {*}$hclk_outside -max 1100 $bus_outputs
set_output_delay {*}$hclk_outside -min 0 $bus_outputs

# CORE RESET
# rst_n is asynchronous to clk and drives only the D pin of the reset synchronizer's
# first flop. Its timing is set by that synchronizer, so it gets a delay bound of
# 1.25 ns without clock latency, one core period at 800 MHz, and no hold check. The
# input delay of zero only gives the path a launching clock, so that its endpoint
# counts as constrained.
set_input_delay {*}$clk_outside 0 [get_ports rst_n]
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks clk]
set_false_path -hold -from [get_ports rst_n]

# CLOCK CROSSINGS
# clk and hclk are asynchronous. Every path between them ends in a synchronizer or
# in crossing FIFO words that are read only after a synchronized pointer moves, so
# the paths keep a delay bound without clock latency and no hold check.
#
# From clk to hclk the bound is one core period. The answer FIFO's write pointer
# and the request FIFO's read pointer are Gray codes that can move on every core
# edge, so their bits must arrive within one core period of each other, or the hclk
# side can sample a code that is none of the pointer's values.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# From hclk to clk the pointers move once a bus period at most, and a word is read
# two core periods after its pointer reaches the first synchronizer stage at the
# earliest. A bound of 1.25 ns is inside both at either grade.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# BUS RESET INTO THE CORE
# hresetn reaches clk only at the first stage of each crossing FIFO's reset
# synchronizer. Its budget counts from the hclk arrival at the port registers (the
# 1.1 ns input delay), so its own bound stays at 1.25 ns at either grade. One core
# period of the 900 MHz grade would leave the path 11 ps inside the block.
set_max_delay 1250 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]
