source /opt/signoff/sdc.tcl

# clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM Liberty is a typical view only, so its delays are derated 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# mode
# Functional mode keeps the scan flops on their D inputs and the clock gates on their enables.
set_case_analysis 0 [get_ports scan_en]

# ports by interface
set west_inputs [get_ports {pt_in_valid pt_in_data[*] pt_in_keep[*] pt_in_last}]
set west_outputs [get_ports pt_in_ready]
set east_inputs [get_ports {pt_out_ready node_out_ready}]
set east_outputs [get_ports {pt_out_valid pt_out_data[*] pt_out_keep[*] pt_out_last node_out_valid node_out_data[*] node_out_last}]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp irq}]
set resets [get_ports {core_rst_n fabric_rst_n}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 $west_outputs
set_load 10 $east_outputs
set_load 10 $ahb_outputs
set_load 10 [get_ports scan_out[*]]

# west edge on core_clk
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 400 $west_inputs
set_input_delay {*}$core_outside -min 0 $west_inputs
set_output_delay {*}$core_outside -max 400 $west_outputs
set_output_delay {*}$core_outside -min 0 $west_outputs

# east edge on core_clk
set_input_delay {*}$core_outside -max 500 $east_inputs
set_input_delay {*}$core_outside -min 0 $east_inputs
set_output_delay {*}$core_outside -max 500 $east_outputs
set_output_delay {*}$core_outside -min 0 $east_outputs

# ahb-lite and interrupt on fabric_clk
set fabric_outside [at_mean_arrival fabric_clk]
set_input_delay {*}$fabric_outside -max 1100 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 1100 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# resets
# Each reset pin is asynchronous and feeds only the first stage of its own reset
# synchronizer. The input delay on its own clock only starts the path, which the
# bound replaces for setup, and hold is not timed.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock fabric_clk [get_ports fabric_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports fabric_rst_n]
set_false_path -hold -from $resets

# scan ports at their shift budgets on their own chain clocks
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 2500 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 2500 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$fabric_outside -max 2500 [get_ports scan_in[7]]
set_input_delay {*}$fabric_outside -min 0 [get_ports scan_in[7]]
set_output_delay {*}$fabric_outside -max 2500 [get_ports scan_out[7]]
set_output_delay {*}$fabric_outside -min 0 [get_ports scan_out[7]]

# The chains carry data only while scan_en is high, and shift mode times them there.
set_false_path -from [get_ports scan_in[*]]
set_false_path -to [get_ports scan_out[*]]

# clock crossings
# The clocks are asynchronous. Every crossing is a toggle or handshake into a
# two-flop synchronizer, or held data qualified by one, so only the wire delay
# is bounded (one core period) and hold is not timed.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
