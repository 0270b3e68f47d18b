# clocks
create_clock -name clk -period 889 [get_ports clk]
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 [get_ports axi_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# the clk and axi_clk pins may arrive up to 30 ps apart at the block's boundary,
# so crossings between the two domains carry that skew on top of the uncertainty
set_clock_uncertainty -setup 55 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 55 -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 38 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 38 -from [get_clocks axi_clk] -to [get_clocks clk]

# scan_en is low in functional operation, which also keeps the clock gates' test enables low
set_case_analysis 0 [get_ports scan_en]

# boundary
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation; the macros have a typical view only, and their setup and hold
# times grow by 10% in both analyses
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_* */fakeregfile_*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_* */fakeregfile_*}]
set_timing_derate -early 1.10 -cell_check [get_lib_cells {*/fakeram7_* */fakeregfile_*}]
set_timing_derate -late 1.10 -cell_check [get_lib_cells {*/fakeram7_* */fakeregfile_*}]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival axi_clk]

# llr stream
set_input_delay {*}$core_clock -min 0 [get_ports {llr_data[*] llr_valid llr_last}]
set_input_delay {*}$core_clock -max 360 [get_ports {llr_data[*] llr_valid llr_last}]
set_output_delay {*}$core_clock -min 0 [get_ports llr_ready]
set_output_delay {*}$core_clock -max 360 [get_ports llr_ready]

# hard-decision stream
set_input_delay {*}$core_clock -min 0 [get_ports hd_ready]
set_input_delay {*}$core_clock -max 400 [get_ports hd_ready]
set_output_delay {*}$core_clock -min 0 [get_ports {hd_data[*] hd_valid hd_last}]
set_output_delay {*}$core_clock -max 400 [get_ports {hd_data[*] hd_valid hd_last}]

# core reset
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]
set_input_delay {*}$core_clock -max 445 [get_ports rst_n]

# axi4-lite, interrupt and axi reset
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
  s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready axi_rst_n}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
  s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid irq}]
set_input_delay {*}$axi_clock -min 0 $axi_inputs
set_input_delay {*}$axi_clock -max 890 $axi_inputs
set_output_delay {*}$axi_clock -min 0 $axi_outputs
set_output_delay {*}$axi_clock -max 890 $axi_outputs

# scan ports are idle in functional operation and only need a budget that keeps
# them timed; half a clk period leaves either side of the pin an even share
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -max 445 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -max 445 [get_ports {scan_out[*]}]
