# Tile constraints, scan shift mode (times in ps, loads in fF)

# Shift clock on the core clock port
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the tile's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan ports
# scan_en is left free here, so both the shift and the capture edge are
# timed through the scan multiplexers and the clock gates' test enables.
# The hold budgets are those of functional mode, because the chain of the
# neighbouring tile or of the top drives scan_in through the same spine.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 350 $scan_inputs
set_input_delay {*}$outside -min 30 $scan_inputs
set_output_delay {*}$outside -max 300 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min -20 [get_ports {scan_out[*]}]

# Functional ports
# They keep their functional budgets, so capture cycles at the shift clock
# are timed with the same hold margins.
set broadcast [get_ports {w_word[*] k_bus[*] v_bus[*] c_bus[*] ctl_word[*] c_own[*] rst_n}]
set_input_delay {*}$outside -max 350 $broadcast
set_input_delay {*}$outside -min 30 $broadcast
set gathered [get_ports {k_word[*] v_word[*] x_word[*]}]
set_output_delay {*}$outside -max 300 $gathered
set_output_delay {*}$outside -min -20 $gathered
