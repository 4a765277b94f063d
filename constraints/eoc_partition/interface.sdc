# Partition uncertainty, derates and port budgets

# Clock uncertainty
set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
set_clock_uncertainty -setup 0.75 [get_clocks ts_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ts_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Loads and fanout
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# Column interface, north
set column_inputs [get_ports {col_data[*] col_valid[*]}]
set_input_delay {*}$core_outside -max 4.35 $column_inputs
# The top clocks the partitions up to 0.16 ns after its own registers at the
# fast corner, while the chip's column budget allows a minimum delay of 0, so
# the column inputs keep 0.25 ns of hold margin inside the partition.
set column_hold_margin 0.25
set_input_delay {*}$core_outside -min [expr {-$column_hold_margin}] $column_inputs
set_output_delay {*}$core_outside -max 4.35 [get_ports {col_token[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {col_token[*]}]

# Time stamp feed-through
# ts_clk is virtual here. Of the top's 25 - 11 - 0.75 = 13.25 ns from the count
# register to the drop pins, 7.25 ns stay at the top and 6 ns are the partition's.
set_input_delay -clock ts_clk -max 7.25 [get_ports {ts_gray[*]}]
set_input_delay -clock ts_clk -min 0.0 [get_ports {ts_gray[*]}]
set_output_delay -clock ts_clk -max 11.0 [get_ports {ts_drop[*]}]
set_output_delay -clock ts_clk -min 0.0 [get_ports {ts_drop[*]}]

# South interface to the top
# Give the top 40% of the period outside, for its wires to the receivers and
# from the time base and configuration registers. rst_n is the top's released
# core reset, so it is timed like data and gets recovery and removal checks.
set south_budget 3.48
set south_inputs [get_ports {rst_n time_now[*] cfg_col_enable[*] cfg_window[*] cfg_bin_shift[*] sort_credit}]
set south_outputs [get_ports {sort_valid sort_word[*] sort_done[*] evt_accept evt_late evt_early evt_full}]
set_input_delay {*}$core_outside -max $south_budget $south_inputs
set_input_delay {*}$core_outside -min 0.0 $south_inputs
set_output_delay {*}$core_outside -max $south_budget $south_outputs
set_output_delay {*}$core_outside -min 0.0 $south_outputs
