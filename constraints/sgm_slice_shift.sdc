# sgm_slice, scan shift mode

# core clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan on
# Shift holds the scan multiplexers on their scan inputs and every clock gate open.
set_case_analysis 1 [get_ports scan_en]

# port environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
# Slice outputs cross the band or reach a neighbouring slice: 0.1 pF stands for a few hundred microns of wire.
set_load 0.100 [all_outputs]
set_max_fanout 8 [current_design]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# census chain, between neighbouring slices
set_input_delay {*}$outside -max 6.5 [get_ports chain_in_census*]
set_input_delay {*}$outside -min 0.0 [get_ports chain_in_census*]
set_output_delay {*}$outside -max 6.5 [get_ports chain_out_census*]
set_output_delay {*}$outside -min 0.0 [get_ports chain_out_census*]

# left-path loop, through the pin column
set_input_delay {*}$outside -max 3.0 [get_ports {nbr_lo_in_left* nbr_hi_in_left*}]
set_input_delay {*}$outside -min 0.0 [get_ports {nbr_lo_in_left* nbr_hi_in_left*}]
set_output_delay {*}$outside -max 8.0 [get_ports {nbr_lo_out_left* nbr_hi_out_left*}]
set_output_delay {*}$outside -min 0.0 [get_ports {nbr_lo_out_left* nbr_hi_out_left*}]
set_output_delay {*}$outside -max 4.0 [get_ports min_out_left*]
set_output_delay {*}$outside -min 0.0 [get_ports min_out_left*]
set_input_delay {*}$outside -max 1.5 [get_ports min_in_left*]
set_input_delay {*}$outside -min 0.0 [get_ports min_in_left*]

# census centre, settings and reset from the top
set_input_delay {*}$outside -max 2.0 [get_ports {cen_* cfg_* rst_n}]
set_input_delay {*}$outside -min 0.0 [get_ports {cen_* cfg_* rst_n}]

# vertical paths: offsets straight from the neighbour slice, minima through the top's register. An offset leaves
# one slice and enters the next in the same cycle, so each side keeps 3.7 ns and the wire between them 2.3 ns.
set_input_delay {*}$outside -max 6.0 [get_ports {nbr_lo_in_offset* nbr_hi_in_offset*}]
set_input_delay {*}$outside -min 0.0 [get_ports {nbr_lo_in_offset* nbr_hi_in_offset*}]
set_input_delay {*}$outside -max 2.0 [get_ports min_in_up*]
set_input_delay {*}$outside -min 0.0 [get_ports min_in_up*]
set_output_delay {*}$outside -max 6.0 [get_ports {nbr_lo_out_offset* nbr_hi_out_offset* min_out_up*}]
set_output_delay {*}$outside -min 0.0 [get_ports {nbr_lo_out_offset* nbr_hi_out_offset* min_out_up*}]

# path sums to the winner select
set_output_delay {*}$outside -max 6.0 [get_ports cost_sum*]
set_output_delay {*}$outside -min 0.0 [get_ports cost_sum*]

# scan chain, from and to the tester pins at the top's west edge
set_input_delay {*}$outside -max 12.0 [get_ports scan_in]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in]
set_output_delay {*}$outside -max 12.0 [get_ports scan_out]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out]
