# olf functional mode (ps, fF)

# Clocks
create_clock -name clk -period 943 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 28 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
# scan_en and test_mode are tied low in functional operation. Holding them at 0 takes the reset
# bypass of olf_reset_sync and the clock gates' test enables out of this mode. olf_shift.sdc times them.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set bus_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set bus_outputs [get_ports {hreadyout hresp hrdata[*] irq}]
set_load 10 $bus_outputs

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM and register-file macros come with a typical view only, so their
# delays carry 10% in place of the 5% used for the characterized cells.
set typical_only [get_lib_cells {*/fakeram7_256x256 */fakeram7_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# Port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set bus_edge [at_mean_arrival hclk]

# Pixel input
set pixel_inputs [get_ports {pi_valid pi_data[*] pi_first pi_side[*]}]
set_input_delay {*}$core_edge -max 380 $pixel_inputs
set_input_delay {*}$core_edge -min 0 $pixel_inputs
set_output_delay {*}$core_edge -max 380 [get_ports pi_ready]
set_output_delay {*}$core_edge -min 0 [get_ports pi_ready]

# Pixel output
set pixel_outputs [get_ports {po_valid po_data[*] po_keep[*] po_x[*] po_y[*] po_chroma po_last}]
set_input_delay {*}$core_edge -max 470 [get_ports po_ready]
set_input_delay {*}$core_edge -min 0 [get_ports po_ready]
set_output_delay {*}$core_edge -max 470 $pixel_outputs
set_output_delay {*}$core_edge -min 0 $pixel_outputs

# AHB-Lite slave and interrupt
# hresetn is released synchronously by the fabric, so it is timed like the other bus inputs.
set_input_delay {*}$bus_edge -max 1100 $bus_inputs
set_input_delay {*}$bus_edge -min 0 $bus_inputs
set_output_delay {*}$bus_edge -max 1100 $bus_outputs
set_output_delay {*}$bus_edge -min 0 $bus_outputs

# Scan chains
# Chains 0 to 14 are stitched on clk and chain 15 on hclk. Each scan_in gets the budget of the
# other inputs on its clock.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                             scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay {*}$core_edge -max 380 $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_input_delay {*}$bus_edge -max 1100 [get_ports {scan_in[15]}]
set_input_delay {*}$bus_edge -min 0 [get_ports {scan_in[15]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                              scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$core_edge -max 380 $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_output_delay {*}$bus_edge -max 1100 [get_ports {scan_out[15]}]
set_output_delay {*}$bus_edge -min 0 [get_ports {scan_out[15]}]
# scan_out carries only the last flop of each chain, which means nothing outside shift,
# so its paths are false here and olf_shift.sdc times them.
set_false_path -to [get_ports {scan_out[*]}]

# Core reset
# rst_n is asserted asynchronously and released through olf_reset_sync. Its edge has no relation
# to clk, so we bound its paths to one core period instead of timing them against a clock edge.
# Its input delay is on the clock itself, not on the mean arrival: the bound ignores clock latency,
# but an input delay on the tree's reference pin would still carry about 400 ps of it.
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Clock-domain crossings
# clk and hclk are asynchronous. Every crossing goes through a two-flop synchronizer or a word
# held stable for the whole handshake, so we bound each path to one core period, and hold is not checked.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
