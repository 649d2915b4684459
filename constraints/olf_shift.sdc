# olf scan shift mode (ps, fF)

# Clocks
# The tester drives clk and hclk from one source with their rising edges aligned at the pins,
# so in this mode they are one synchronous pair and every path between them is timed at 10 ns.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 28 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test mode
# The tester holds test_mode high for the whole test, which passes rst_n straight to the core registers.
set_case_analysis 1 [get_ports test_mode]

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

# Core ports and chains 0 to 14
set core_inputs [get_ports {pi_valid pi_data[*] pi_first pi_side[*] po_ready
                            scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                            scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {pi_ready po_valid po_data[*] po_keep[*] po_x[*] po_y[*] po_chroma po_last
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                             scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_edge -max 3000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 3000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# Scan enable
# scan_en changes between shift and capture cycles and reaches the flops of both chains and the clock
# gates. Its budget is taken against clk, and the paths into the hclk registers are timed against that
# edge too, because the clocks are in phase here.
set_input_delay {*}$core_edge -max 3000 [get_ports scan_en]
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]

# AHB-Lite ports and chain 15
set_input_delay {*}$bus_edge -max 3000 [get_ports {scan_in[15]}]
set_input_delay {*}$bus_edge -min 0 [get_ports {scan_in[15]}]
set_input_delay {*}$bus_edge -max 3000 $bus_inputs
set_input_delay {*}$bus_edge -min 0 $bus_inputs
set_output_delay {*}$bus_edge -max 3000 [get_ports {scan_out[15]}]
set_output_delay {*}$bus_edge -min 0 [get_ports {scan_out[15]}]
set_output_delay {*}$bus_edge -max 3000 $bus_outputs
set_output_delay {*}$bus_edge -min 0 $bus_outputs

# Core reset
# rst_n must stay high for the whole shift, and the tester changes it only between patterns with the
# clocks stopped. Its paths are bounded to one core period as in functional mode, and hold is not checked.
# As there, its input delay is on the clock itself, so the bound carries no tree latency.
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# In test mode rst_n reaches pi_ready and po_valid through the bypassed port reset alone. The tester holds it
# high while it shifts and reads the outputs, so these two paths carry no data, and the 3 ns output budget
# would leave no room for the 943 ps bound.
set_false_path -from [get_ports rst_n] -to [get_ports {pi_ready po_valid}]

# Clock-domain crossings
# The synchronizer flops stay off the chains and keep sampling in shift, and the held words are loaded only on a
# synchronized handshake. These crossings keep their functional bound of one core period without hold, because the
# hclk tree is far shorter than the clk tree (the README gives both insertion delays of the release layout), and
# in-phase clocks would fail hold by the difference.
# The exceptions start at the launching registers, so scan_en's own paths into the other domain stay fully timed.
set hclk_crossing_sources [get_cells {u_regs.cfg_ack_hclk* u_regs.evt_ack_hclk* u_regs.cfg_held*}]
set clk_crossing_sources [get_cells {u_regs.cfg_req_clk* u_regs.cfg_first* u_regs.evt_req_clk* u_regs.evt_held*}]
set_max_delay 943 -ignore_clock_latency -from $hclk_crossing_sources -to [get_clocks clk]
set_max_delay 943 -ignore_clock_latency -from $clk_crossing_sources -to [get_clocks hclk]
set_false_path -hold -from $hclk_crossing_sources -to [get_clocks clk]
set_false_path -hold -from $clk_crossing_sources -to [get_clocks hclk]
