# CLOCKS
# The tester drives both clock ports in phase at the shift rate, so clk and hclk are
# timed as synchronous here and the chain that runs from hclk flops into clk flops is
# checked through its lockup latch.
create_clock -name clk -period 10000 -waveform {0 5000} [get_ports clk]
create_clock -name hclk -period 10000 -waveform {0 5000} [get_ports hclk]

set_clock_uncertainty -setup 300 [get_clocks {clk hclk}]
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

# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# CORE PORTS (clk)
set clk_outside [at_mean_arrival clk]

set core_inputs [get_ports {bundle_valid bundle_data[*] s_axis_tvalid s_axis_tdata[*] s_axis_tlast m_axis_tready}]
set core_outputs [get_ports {bundle_ready s_axis_tready m_axis_tvalid m_axis_tdata[*] m_axis_tlast}]
set_input_delay {*}$clk_outside -max 2000 $core_inputs
set_input_delay {*}$clk_outside -min 0 $core_inputs
set_output_delay {*}$clk_outside -max 2000 $core_outputs
set_output_delay {*}$clk_outside -min 0 $core_outputs

# SCAN PORTS (clk)
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$clk_outside -max 2000 $scan_inputs
set_input_delay {*}$clk_outside -min 0 $scan_inputs
set_output_delay {*}$clk_outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$clk_outside -min 0 [get_ports {scan_out[*]}]

# AHB-LITE PORT (hclk)
set hclk_outside [at_mean_arrival hclk]

set bus_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set bus_outputs [get_ports {hreadyout hrdata[*] hresp}]
set_input_delay {*}$hclk_outside -max 2000 $bus_inputs
set_input_delay {*}$hclk_outside -min 0 $bus_inputs
set_output_delay {*}$hclk_outside -max 2000 $bus_outputs
set_output_delay {*}$hclk_outside -min 0 $bus_outputs

# BUS RESET
# The tester holds the bus reset inactive while it shifts. Timed as a data input
# here, hresetn would reach the clk side's reset synchronizers with the two clocks
# in phase and miss hold by the insertion difference of the two trees, although
# those flops are synchronizer first stages that functional mode bounds as a
# crossing.
set_case_analysis 1 [get_ports hresetn]

# CORE RESET
# rst_n is asynchronous in every mode and drives only the D pin of the reset
# synchronizer's first flop, which shifts like any other scan flop. It keeps the
# functional bound of one core period without clock latency and no hold check, and
# an input delay of zero that only gives the path a launching clock.
set_input_delay {*}$clk_outside 0 [get_ports rst_n]
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
