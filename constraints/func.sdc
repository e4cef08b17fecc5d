# Giske-TAS functional mode

# Clocks
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name HCLK -period 4000 [get_ports HCLK]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 100 [get_clocks HCLK]
set_clock_uncertainty -hold 8 [get_clocks HCLK]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan enable held low
set_case_analysis 0 [get_ports scan_en]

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

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival HCLK]

# Book deltas and reset
set delta_inputs [get_ports {delta_valid delta_data[*] rst_n}]
set_input_delay {*}$clk_outside -max 445 $delta_inputs
set_input_delay {*}$clk_outside -min 0 $delta_inputs
set_output_delay {*}$clk_outside -max 500 [get_ports delta_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports delta_ready]

# Implied updates
set_input_delay {*}$clk_outside -max 500 [get_ports upd_ready]
set_input_delay {*}$clk_outside -min 0 [get_ports upd_ready]
set_output_delay {*}$clk_outside -max 500 [get_ports {upd_valid upd_data[*]}]
set_output_delay {*}$clk_outside -min 0 [get_ports {upd_valid upd_data[*]}]

# AHB-Lite
set ahb_inputs [get_ports {HRESETn HSEL HADDR[*] HTRANS[*] HWRITE HSIZE[*] HWDATA[*] HREADY}]
set ahb_outputs [get_ports {HRDATA[*] HREADYOUT HRESP}]
set_input_delay {*}$hclk_outside -max 2200 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0 $ahb_inputs
set_output_delay {*}$hclk_outside -max 2200 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0 $ahb_outputs

# Scan ports, chains 0 to 14 on clk and chain 15 on HCLK
set clk_scan_inputs {}
set clk_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend clk_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend clk_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$clk_outside -max 445 $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max 445 $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs
set_input_delay {*}$hclk_outside -max 1600 [get_ports {scan_in[15]}]
set_input_delay {*}$hclk_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$hclk_outside -max 1600 [get_ports {scan_out[15]}]
set_output_delay {*}$hclk_outside -min 0 [get_ports {scan_out[15]}]
# scan_en is held low by case analysis in this mode, so its budgets time no path here. Its
# switching is timed in the shift mode.
set_input_delay {*}$clk_outside -max 445 [get_ports scan_en]
set_input_delay {*}$clk_outside -min 0 [get_ports scan_en]
set_input_delay {*}$hclk_outside -max 1600 -add_delay [get_ports scan_en]
set_input_delay {*}$hclk_outside -min 0 -add_delay [get_ports scan_en]

# Clock crossings
# Every crossing between HCLK and clk is a request, an acknowledge or a reset through a two-flop synchronizer, or data held stable while the request is high. Bound each path to one clk period so that held data settle before the synchronized request is seen.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks HCLK] -to [get_clocks clk]
# The acknowledge and the read data back to the AHB front end take the same bound.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks HCLK]
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks HCLK] -to [get_clocks clk]
# Likewise from clk to HCLK.
set_false_path -hold -from [get_clocks clk] -to [get_clocks HCLK]
