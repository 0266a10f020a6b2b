# clocks
create_clock -name clk -period 6.667 [get_ports clk]
create_clock -name hclk -period 13.333 [get_ports hclk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -setup 0.40 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk hclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# functional mode: no scan shift, reset synchronisers in use
set_case_analysis 0 [get_ports scan_en]
# functional mode: the test-mode reset bypass is off
set_case_analysis 0 [get_ports test_mode]

# electrical
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]
# The memories' Liberty states the read-data load limit as 6.4e-14 in picofarads; their delay tables
# run to 0.064 pF, which is the limit held here.
set_max_capacitance 0.064 [get_pins -hierarchical */A_DOUT*]

source /opt/signoff/sdc.tcl

# compute clock ports
set compute [at_mean_arrival clk]

# set-point stream
set_input_delay {*}$compute -max 3.3 [get_ports {sp_valid sp_data[*]}]
set_input_delay {*}$compute -min 0.0 [get_ports {sp_valid sp_data[*]}]
set_output_delay {*}$compute -max 3.3 [get_ports sp_ready]
set_output_delay {*}$compute -min 0.0 [get_ports sp_ready]

# voltage stream
set_input_delay {*}$compute -max 3.8 [get_ports vo_ready]
set_input_delay {*}$compute -min 0.0 [get_ports vo_ready]
set_output_delay {*}$compute -max 3.8 [get_ports {vo_valid vo_data[*]}]
set_output_delay {*}$compute -min 0.0 [get_ports {vo_valid vo_data[*]}]

# step control
set_input_delay {*}$compute -max 4.2 [get_ports step_start]
set_input_delay {*}$compute -min 0.0 [get_ports step_start]
set_output_delay {*}$compute -max 4.2 [get_ports {step_busy step_done step_converged step_fault}]
set_output_delay {*}$compute -min 0.0 [get_ports {step_busy step_done step_converged step_fault}]

# scan chains 0 to 6, idle in this mode
set_input_delay {*}$compute -max 2.5 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$compute -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$compute -max 2.5 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$compute -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# compute reset
# rst_n is asynchronous to clk and enters only the reset synchroniser, and has no hold relation. Its bound is
# one clk period: the interface promises that the compute reset takes effect at the second clk edge after
# rst_n falls, or one edge later (doc/interface.rst, Resets), which holds only while the port's change reaches
# the synchroniser's first stage within one period.
set_max_delay 6.667 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# fabric clock ports
set fabric [at_mean_arrival hclk]

# AHB-Lite slave; hresetn is released synchronously to hclk and is timed by recovery and removal
set_input_delay {*}$fabric -max 6.0 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready hresetn}]
set_input_delay {*}$fabric -min 0.0 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready hresetn}]
set_output_delay {*}$fabric -max 6.7 [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_output_delay {*}$fabric -min 0.0 [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]

# scan chain 7, idle in this mode
set_input_delay {*}$fabric -max 2.5 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric -max 2.5 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[7]}]

# crossings
# clk and hclk are asynchronous. The only paths between them are the handshake's synchronised request,
# acknowledge and ready, the hold registers that these qualify, and hresetn into its clk-domain synchroniser.
# None has a hold relation.
# The handshake keeps a bound of one clk period, the shorter of the two clocks' periods: a strobe and the data
# that it qualifies then reach their first registers within one period, so held data settle before the
# synchronised strobe loads them, whichever side receives.
set_max_delay 6.667 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 6.667 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# hresetn into its clk synchroniser (u_frst_sync), which only clears FAULT.LOST: its arrival counts 6.0 ns from
# hclk at the fabric registers, so it carries hclk's insertion delay as well. The synchroniser passes a level
# that it has seen at two clk edges, and the interface holds hresetn low for at least four clk periods
# (doc/interface.rst, Resets), so a path of up to two clk periods still clears LOST before the minimum low time
# ends. The bound is those two periods, 2 x 6.667 ns, counted like the other AHB inputs from hclk's edge.
set_max_delay 13.334 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# path groups
set accumulators {}
foreach register [all_registers -cells] {
    if {[string match *u_acc*acc_re* [get_full_name $register]] || [string match *u_acc*acc_im* [get_full_name $register]]} {
        lappend accumulators $register
    }
}
# the one-cycle accumulate of the three lanes, reported on its own: every path that ends at an accumulator
# register, so the merge of the product's carry-save terms and the clear at a row start are in it too
group_path -name acc_loop -to $accumulators
