# Giske-TAS scan shift mode

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name HCLK -period 10000 [get_ports HCLK]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 100 [get_clocks HCLK]
set_clock_uncertainty -hold 8 [get_clocks HCLK]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Port drivers and loads
# The load goes on outputs only. Sourced again after the tree, a set_load on an input port
# crashes OpenSTA, and an input's load is part of the driver outside anyway.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have only a typical view, so they take twice the derate of the cells
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# Budgets from the mean clock arrival, 40% of the shift period on every port
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival HCLK]

# Ports on clk, with scan chains 0 to 14
set clk_inputs [get_ports {rst_n delta_valid delta_data[*] upd_ready}]
set clk_outputs [get_ports {delta_ready upd_valid upd_data[*]}]
for {set chain 0} {$chain < 15} {incr chain} {
  lappend clk_inputs [get_ports "scan_in\[$chain\]"]
  lappend clk_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$clk_outside -max 4000 $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max 4000 $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs

# Ports on HCLK, with scan chain 15
set hclk_inputs [get_ports {HRESETn HSEL HADDR[*] HTRANS[*] HWRITE HSIZE[*] HWDATA[*] HREADY scan_in[15]}]
set hclk_outputs [get_ports {HRDATA[*] HREADYOUT HRESP scan_out[15]}]
set_input_delay {*}$hclk_outside -max 4000 $hclk_inputs
set_input_delay {*}$hclk_outside -min 0 $hclk_inputs
set_output_delay {*}$hclk_outside -max 4000 $hclk_outputs
set_output_delay {*}$hclk_outside -min 0 $hclk_outputs

# Scan enable on both clocks
# scan_en is left free in this mode, so that its switching between shift and capture is timed
# from the port to every scan flop, clock gate and SRAM enable. The top switches it only while
# both clocks run at the shift rate.
set_input_delay {*}$clk_outside -max 4000 [get_ports scan_en]
set_input_delay {*}$clk_outside -min 0 [get_ports scan_en]
set_input_delay {*}$hclk_outside -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$hclk_outside -min 0 -add_delay [get_ports scan_en]
# Time scan_en to the loads of each clock against that clock's budget alone. Without these, the
# crossing bounds below would hold its path from one clock's budget to the other clock's loads
# to one functional clk period.
set_false_path -from [get_clocks HCLK] -through [get_ports scan_en] -to [get_clocks clk]
set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks HCLK]

# Clock crossings
# The functional crossings between HCLK and clk stay in place while scan_en is high, and no
# scan chain crosses, because each chain holds the flops of one clock. Bound each crossing
# to one clk period of the functional mode, as there.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks HCLK] -to [get_clocks clk]
# The acknowledge and the read data back to the AHB front end take the same bound.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks HCLK]
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks HCLK] -to [get_clocks clk]
# Likewise from clk to HCLK.
set_false_path -hold -from [get_clocks clk] -to [get_clocks HCLK]
